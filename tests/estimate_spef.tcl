# Parasitics of a placed level estimated from its placement, written as SPEF
# so that the flat timing can be tried before routing.
foreach name {SPEF_LEFS SPEF_LIBS SPEF_DEF SPEF_RC SPEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate_spef: $name is not set"
  }
}
foreach lef $::env(SPEF_LEFS) { read_lef $lef }
foreach lib $::env(SPEF_LIBS) { read_liberty $lib }
read_def $::env(SPEF_DEF)
source $::env(SPEF_RC)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
