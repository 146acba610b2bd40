source $::env(ORFORD_ROOT)/flow/scan_stitch.tcl
source $::env(ORFORD_ROOT)/flow/spares.tcl
