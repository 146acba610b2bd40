set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(HANDOFF_DEF)

# the technology LEF gives the cuts no resistance, so they take the kit's
# values from setRC.tcl, which counts in kohm
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "no via resistance in $platform/setRC.tcl"
}

# the rules hold one model, so both corners get the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner {ss ff} {
  write_spef $::env(HANDOFF_DIR)/orford_$corner.spef
}
