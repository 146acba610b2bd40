set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# DFFHQN to SDFH of the same drive and vt, SI open until stitching
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# the scan flops are new instances and exceptions do not follow a pin to
# its replacement, so the constraints are read again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
