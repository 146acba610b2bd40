set layout_def $::env(LAYOUT_DEF)
set stage $::env(LAYOUT_STAGE)

# the outline was derived from this figure at the first placement
set start_pct 62.0
set start_tolerance_pct 2.0

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
  fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$lef.lef
}
read_def $layout_def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "check-utilization FAIL: $layout_def has no core area"
  exit 1
}

# area by kind; fill and decap only take the space that is left, so they are not counted
set cell_area 0.0
set tap_area 0.0
set tie_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[string match TIE* $name]} {
      set tie_area [expr {$tie_area + $area}]
    }
  }
}

set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "check-utilization: $stage, $layout_def"
puts [format "core %.2f x %.2f um, %.1f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "%d standard cells %.1f um2 (taps %.1f, ties %.1f), %d macros %.1f um2, fill and decap %.1f um2" \
  $cells $cell_area $tap_area $tie_area $macros $macro_area $fill_area]
puts [format "utilization %.2f%% of the core" $utilization_pct]

# a miss stays open only while signoff/pending lists it as start_utilization
proc listed_pending {key} {
  if {![info exists ::env(PENDING)] || ![file exists $::env(PENDING)]} {
    return 0
  }
  set handle [open $::env(PENDING)]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[lindex $line 0] eq $key} {
      return 1
    }
  }
  return 0
}

if {$stage eq "start"} {
  if {abs($utilization_pct - $start_pct) > $start_tolerance_pct} {
    if {[listed_pending start_utilization]} {
      puts [format "check-utilization OPEN: starting utilization %.2f%%, %.0f%% +-%.0f wanted, listed as start_utilization in %s" \
        $utilization_pct $start_pct $start_tolerance_pct $::env(PENDING)]
      exit 0
    }
    puts [format "check-utilization FAIL: starting utilization %.2f%%, %.0f%% +-%.0f wanted" \
      $utilization_pct $start_pct $start_tolerance_pct]
    exit 1
  }
  puts [format "check-utilization PASS: starting utilization %.2f%%, %.0f%% +-%.0f wanted" \
    $utilization_pct $start_pct $start_tolerance_pct]
}
