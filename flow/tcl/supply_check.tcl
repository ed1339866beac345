# supply check
# Every supply pin must reach the grid before placement starts, so a cell
# or macro left off the grid stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
