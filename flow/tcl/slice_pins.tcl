# pins by side
# Egress leaves on the south edge towards the top's eg pins, and everything
# else enters on the north edge, which faces the top's band.
set south {}
set north {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match eg_* $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
