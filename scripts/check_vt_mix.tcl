set layout_def $::env(LAYOUT_DEF)
set slvt_limit_pct 35.0

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
  fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$lef.lef
}
read_def $layout_def

# count by flavour
# Fill, decap and tap cells are left out because they carry no logic, and tie cells because they only
# hold constants (one per clock gate test pin until stitching); any of them would dilute the SLVT share.
set counted [dict create R 0 L 0 SL 0 SRAM 0]
set left_out [dict create macro 0 fill 0 tap 0 tie 0]
set all_cells 0
set all_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macro
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    puts "check-vt FAIL: no Vt flavour in the master name $name ([$inst getName])"
    exit 1
  }
  incr all_cells
  if {$flavour eq "SL"} {
    incr all_slvt
  }
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr left_out fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr left_out tap
  } elseif {[string match TIE* $name]} {
    dict incr left_out tie
  } else {
    dict incr counted $flavour
  }
}

set total [tcl::mathop::+ {*}[dict values $counted]]
if {$total == 0} {
  puts "check-vt FAIL: no standard cells in $layout_def"
  exit 1
}
puts "check-vt: $layout_def"
puts [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $counted {
  puts [format "%-6s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "left out: [dict get $left_out fill] fill and decap, [dict get $left_out tap] taps,\
  [dict get $left_out tie] tie cells, [dict get $left_out macro] macros"
puts [format "with fill, taps and ties counted: SLVT %.1f%% of %d cells" \
  [expr {100.0 * $all_slvt / $all_cells}] $all_cells]

set slvt_pct [expr {100.0 * [dict get $counted SL] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "check-vt FAIL: SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "check-vt PASS: SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
