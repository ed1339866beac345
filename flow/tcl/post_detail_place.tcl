set stage 3_5_place_dp
source $::env(PBUF_ROOT)/flow/tcl/place_report.tcl
