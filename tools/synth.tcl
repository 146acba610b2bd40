lassign $argv file_list sdc_file netlist report_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# slow corner, lvt ahead of slvt
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# srams last, as their liberty counts in ns and pF and the first read sets the units
read_liberty [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_256x32.lib]

# no scan twin for DFFHQx4 and the falling-edge flops, scan flops only from the swap
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# every register keeps its own flop, so that checks can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the arithmetic that the ECO revision does not change is built alone, with the ports of the
# text, so that the ECO's resynthesis gives the same netlist of it as the base (the Orford
# specification, ECO readiness)
set_keep_hierarchy -ports {orford_temporal_scale orford_col_reciprocal}

set files {}
foreach line [split [read [open $file_list]] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend files $line
  }
}
read_rtl -top orford -parameter NUM_CONTEXTS=$::env(NUM_CONTEXTS) {*}$files
read_sdc -read_dir /opt/signoff $sdc_file

# enabled registers get an lvt gate in place of their hold multiplexer.
# gatesyn ties the gate's SE low, so the scan stitching must move SE to scan_en.
# the port's late mo_ready selects the hold of mo_data, and a gate's enable setup
# and its subtree cost more than the port budget leaves
set_clock_gating -cells ICGx1_ASAP7_75t_L -except {u_motion_out.mo_data_q*}

file mkdir $report_dir
# the stages guide the equivalence proof of the layout's netlist and leave the
# netlist as it is
synthesize -effort high -stages $report_dir/stages

# one flat module, so that the kept modules' names join their path with a dot as all
# others do. As modules they came out of the layout as INSTANCE/NAME, and a timer at the
# top reads that slash in the SPEF as a hierarchy divider.
write_netlist -flat -paths $netlist
write_hints $report_dir/hints
report_cell_usage

set cells [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
set macros [llength [get_cells -filter "ref_name =~ fakeram*"]]
puts [format "cells %d, macros %d, slvt %d (%.1f%%)" $cells $macros $slvt [expr {100.0 * $slvt / ($cells - $macros)}]]
report_wns
report_tns
report_checks -path_count 5 -format end
