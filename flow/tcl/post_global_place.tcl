set stage 3_3_place_gp
source $::env(PBUF_ROOT)/flow/tcl/place_report.tcl
