# gatesyn script: gatesyn tools/synth.tcl, settings from the environment

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir

# libraries, slow corner first since it sets the units
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_thread_count [setting NUM_CORES 8]

# cells
# Scan flops are swapped in after the floorplan and hold buffers come from
# layout repair, so synthesis maps to plain flops and logic only. The one
# flop with a set, sg13g2_sdfbbp_1, stays free, since without it a register
# that resets to 1 would be stored inverted.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written
# Sign-off pairs every register of the RTL with a flop of the layout, and
# the equivalence check pairs them by name, so none is merged or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# resets named in SYNTH_RESETS
set resets [setting SYNTH_RESETS none]
if {$resets ne "none"} { set_reset_inputs $resets }

# design
set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS none] {
  if {$parameter ne "none"} { lappend rtl_options -parameter $parameter }
}
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} { lappend rtl_options -blackbox $box }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]

read_sdc -read_dir [setting SIGNOFF_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# Black boxes are written with the parameters of their instance, which the
# layout reader refuses. The hardened block is built with the same
# parameters, so they are dropped from the netlist.
set boxes [setting SYNTH_BLACKBOXES none]
if {$boxes ne "none"} {
  set file [open $out_dir/$top.v]
  set text [read $file]
  close $file
  foreach box $boxes {
    regsub -all -line "^(\\s*$box) #\\(.*\\)\\s+(\\S+ \\()\$" $text {\1 \2} text
  }
  set file [open $out_dir/$top.v w]
  puts -nonewline $file $text
  close $file
}
