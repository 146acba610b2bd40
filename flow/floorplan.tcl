# the kept points first: the floorplan's own setup repair, which runs before the later
# hooks, may otherwise swap or size them
source $::env(ORFORD_ROOT)/flow/kept_points.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# placed area: std cells with flops at their scan twin's size, and macros
set cell_area 0.0
set macro_area 0.0
set wide_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram_256x128"} {
      incr wide_macros
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core outline, snapped to sites and an even number of rows
set site_width 0.054
set row_height 0.27
set utilization $::env(TARGET_UTILIZATION)
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_width / $aspect / (2 * $row_height))}]

# macro rows: channels of at least 8 um, 30 um between the rows. one context
# has a single south row of eight groups and a logic band of at least 60 um
set contexts [expr {$wide_macros / 6}]
if {$contexts == 1} {
  set least_width [expr {6 * 16.72 + 4 * 25.08 + 7 * 8.0}]
  set least_height [expr {84.0 + 60.0}]
} else {
  set north_columns [expr {2 * $contexts + 4 * (($contexts + 1) / 2)}]
  set least_width [expr {$north_columns * 16.72 + $north_columns / 2 * 8.0}]
  set least_height [expr {2 * 84.0 + 30.0}]
}
if {$core_width < $least_width} {
  utl::warn FLW 1 [format "core width %.2f um leaves channels under 8 um, widened to %.2f um" $core_width $least_width]
  set core_width [expr {$site_width * ceil($least_width / $site_width)}]
  set core_height [expr {2 * $row_height * round($core_width / $aspect / (2 * $row_height))}]
}
if {$core_height < $least_height} {
  utl::warn FLW 4 [format "core height %.2f um leaves under 30 um between the macro rows, raised to %.2f um" $core_height $least_height]
  set core_height [expr {2 * $row_height * ceil($least_height / (2 * $row_height))}]
  set core_width [expr {$site_width * round($core_height * $aspect / $site_width)}]
}

# the outline is fixed at rtl freeze (commit 965335c, run r06) and the derivation above
# is only compared with it from then on
set frozen_width 279.018
set frozen_height 174.420
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
  utl::warn FLW 5 [format "derived core %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
    $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2 (flops as scan flops), macros %.1f um2, utilization %.3f" $cell_area $macro_area $utilization]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
