# Netlists of a routed level, read from its DEF. The plain netlist leaves out
# the cells without signal pins (fill), which timing and simulation don't
# need; the netlist with supply pins keeps every instance.
set design $::env(VIEWS_DESIGN)
set def $::env(VIEWS_DEF)
set out $::env(VIEWS_LEVEL_DIR)
foreach file [concat $::env(VIEWS_LEFS) $def] {
  if {![file exists $file]} {
    error "views_netlists.tcl: no $file"
  }
}

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "views_netlists.tcl: $def holds [$block getName], not $design"
}

# physical cells
set used {}
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
set physical {}
dict for {master count} $used {
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}

write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
puts "views_netlists.tcl: $design, [llength [$block getInsts]] instances, without supply pins\
  leaving out [join [lsort $physical] {, }]"
