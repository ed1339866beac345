# input ports kept behind their buffers
# Sign-off requires every input port to meet a buffer (or inverter) before
# any logic. The timing repair after the tree may rebuild the logic behind
# a port's buffer onto the port's own net: in the release 1.3 outline's
# first clean build, it put an sg13g2_nor2b_2 on the slice's eg_ready. Each
# input port's net whose loads are all buffers, inverters or antenna diodes
# is therefore kept from the repairs that follow.
set kept 0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffered 1
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    incr loads
    if {[$master getName] eq "sg13g2_antennanp"} continue
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set buffered 0
      break
    }
  }
  if {$buffered && $loads > 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "port_nets.tcl: $kept input port nets kept behind their buffers"
