source $::env(TOP_ROOT)/flow/common/scan_stitch.tcl
