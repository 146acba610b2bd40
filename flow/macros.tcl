set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros by role, in name order
set window {}
set store {}
set line_low {}
set line_high {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp {window|col} $name]} {
        lappend window $name
      } else {
        lappend store $name
      }
    }
    fakeram_256x64 {
      lappend line_low $name
    }
    fakeram7_256x32 {
      lappend line_high $name
    }
  }
}
set window [lsort -dictionary $window]
set store [lsort -dictionary $store]
set line_low [lsort -dictionary $line_low]
set line_high [lsort -dictionary $line_high]
set contexts [expr {[llength $window] / 2}]
if {[llength $store] != 4 * $contexts || [llength $line_low] != 8 || [llength $line_high] != 8} {
  utl::error FLW 2 "expected 2 window and 4 store macros a context and 8 + 8 line buffer macros,\
    found [llength $window], [llength $store], [llength $line_low] + [llength $line_high]"
}

proc place_at {name x y orientation dbu} {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
}

# the memories' M4 pins sit on the track grid only where the origin is on a
# multiple of the 48 nm pitch
set track_pitch [expr {round(0.048 * $dbu)}]
set width [expr {round(16.72 * $dbu)}]
set pair_width [expr {$width + round(8.36 * $dbu)}]
# stacked banks stand 0.96 um apart, a multiple of the 48 nm pitch and more than
# one, because the lower bank's top pin breaks M4 spacing to an abutting
# obstruction
set bank_height [expr {round((42.0 + 0.96) * $dbu)}]
set x0 [$core xMin]
set x1 [$core xMax]

if {$contexts == 1} {
  # one row along the south edge, under a logic band that reaches the axi
  # pins: a window flush with each end, pins inward, then two line-buffer
  # columns, the stores as two back-to-back pairs in the middle, and two
  # more line-buffer columns. a line-buffer column has pins on both sides.
  set groups [list \
    [list window [lindex $window 0] MY] [list line 0] [list line 1] \
    [list pair [lindex $store 0] [lindex $store 1]] [list pair [lindex $store 2] [lindex $store 3]] \
    [list line 2] [list line 3] [list window [lindex $window 1] R0]]
  set used [expr {2 * $width + 4 * $pair_width + 2 * 2 * $width}]
  set channel [expr {($x1 - $x0 - $used) / ([llength $groups] - 1)}]
  set y [$core yMin]
  set y [expr {$y + ($track_pitch - $y % $track_pitch) % $track_pitch}]
  set x $x0
  foreach group $groups {
    switch [lindex $group 0] {
      window {
        place_at [lindex $group 1] $x $y [lindex $group 2] $dbu
        set x [expr {$x + $width}]
      }
      pair {
        place_at [lindex $group 1] $x $y R0 $dbu
        place_at [lindex $group 2] [expr {$x + $width}] $y MY $dbu
        set x [expr {$x + 2 * $width}]
      }
      line {
        set column [lindex $group 1]
        foreach bank [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
          set bank_y [expr {$y + ($bank % 2) * $bank_height}]
          place_at [lindex $line_low $bank] $x $bank_y R0 $dbu
          place_at [lindex $line_high $bank] [expr {$x + $width}] $bank_y MY $dbu
        }
        set x [expr {$x + $pair_width}]
      }
    }
    set x [expr {$x + $channel}]
  }
  puts [format "macros: one south row, %d groups, channel %.3f um" [llength $groups] [expr {double($channel) / $dbu}]]
  return
}

# north: window, then the stores of the first half of the contexts
# south: the other stores under the last north columns, line buffer west
set north_stores [expr {4 * (($contexts + 1) / 2)}]
set north [concat $window [lrange $store 0 [expr {$north_stores - 1}]]]
set south [lrange $store $north_stores end]
set count [llength $north]

# columns MY, R0 MY, ..., R0 MY, R0, so that every pin edge (M4, west at
# R0) faces a channel and both ends stand flush with the core edge, pins in
# positions in database units, so that the pairs abut exactly
set width [expr {round(16.72 * $dbu)}]
set height [expr {round(84.0 * $dbu)}]
set x0 [$core xMin]
set x1 [$core xMax]
set channel [expr {($x1 - $x0 - $count * $width) / ($count / 2)}]
set columns [list [list $x0 MY]]
for {set pair 1} {$pair < $count / 2} {incr pair} {
  set x [expr {$x0 + (2 * $pair - 1) * $width + $pair * $channel}]
  lappend columns [list $x R0] [list [expr {$x + $width}] MY]
}
lappend columns [list [expr {$x1 - $width}] R0]
puts [format "macros: %d columns, channel %.3f um" $count [expr {double($channel) / $dbu}]]


# the memories' M4 pins sit on the track grid only where the origin is on a
# multiple of the 48 nm pitch, so the north row steps down to one
set track_pitch [expr {round(0.048 * $dbu)}]
set north_y [expr {[$core yMax] - $height}]
set north_y [expr {$north_y - $north_y % $track_pitch}]
foreach name $north column $columns {
  lassign $column x orientation
  place_at $name $x $north_y $orientation $dbu
}

set south_y [$core yMin]
set south_y [expr {$south_y + ($track_pitch - $south_y % $track_pitch) % $track_pitch}]
set south_columns [lrange $columns [expr {$count - [llength $south]}] end]
foreach name $south column $south_columns {
  lassign $column x orientation
  place_at $name $x $south_y $orientation $dbu
}

# line buffer: four columns of two banks, each 256x64 back to back with its
# 256x32, pins on both sides, so the west column keeps a channel to the edge
set pair_width [expr {$width + round(8.36 * $dbu)}]
# with no store in the south row, the line buffer spans it with a channel
# at each end
if {[llength $south] > 0} {
  set west_end [lindex $south_columns 0 0]
  set line_channel [expr {($west_end - $x0 - 4 * $pair_width) / 4}]
} else {
  set line_channel [expr {($x1 - $x0 - 4 * $pair_width) / 5}]
}
for {set bank 0} {$bank < 8} {incr bank} {
  set x [expr {$x0 + $line_channel + ($bank / 2) * ($pair_width + $line_channel)}]
  set y [expr {$south_y + ($bank % 2) * $bank_height}]
  place_at [lindex $line_low $bank] $x $y R0 $dbu
  place_at [lindex $line_high $bank] [expr {$x + $width}] $y MY $dbu
}
puts [format "macros: line buffer channel %.3f um" [expr {double($line_channel) / $dbu}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
