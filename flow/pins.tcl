set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# evenly from first to last, on the layer's tracks
proc place_side {names layer first last fixed} {
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    set along [expr {$track_offset + $track_pitch * round(($along - $track_offset) / $track_pitch)}]
    if {$layer eq "M4"} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -force_to_die_boundary
    }
    incr index
  }
}

# cu syntax in, west, and motion out, east, both in the logic band: between
# the macro rows, or above the one south row of a single context
set wide_macros [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeram_256x128]]
set band_y0 [expr {$core_y0 + 84.0 + 2.0}]
if {$wide_macros == 6} {
  set band_y1 [expr {$core_y1 - 2.0}]
} else {
  set band_y1 [expr {$core_y1 - 84.0 - 2.0}]
}
place_side [concat cu_valid cu_ready [bus cu_data 128]] M4 $band_y1 $band_y0 0.0
place_side [concat mo_valid mo_ready [bus mo_data 128]] M4 $band_y1 $band_y0 $die_x1

# axi, north: read data over the collocated window, write data towards the stores
set axi_read [concat [bus axi_rdata 128] [bus axi_rresp 2] axi_rlast axi_rvalid axi_rready]
set axi_read_address [concat [bus axi_araddr 40] [bus axi_arlen 8] [bus axi_arsize 3] [bus axi_arburst 2] axi_arvalid axi_arready]
set axi_write_address [concat [bus axi_awaddr 40] [bus axi_awlen 8] [bus axi_awsize 3] [bus axi_awburst 2] axi_awvalid axi_awready]
set axi_write_response [concat [bus axi_bresp 2] axi_bvalid axi_bready]
set axi_write [concat [bus axi_wdata 128] [bus axi_wstrb 16] axi_wlast axi_wvalid axi_wready]
place_side [concat $axi_read $axi_read_address $axi_write_address $axi_write_response $axi_write] M5 \
  [expr {$core_x0 + 2.0}] [expr {$core_x1 - 2.0}] $die_y1

# clocks, resets and scan, south, with the clocks near the middle
set scan_west [concat [bus scan_in 16] scan_en]
set clocks [list axi_rst_n axi_clk clk core_rst_n]
set scan_east [bus scan_out 16]
set middle [expr {($core_x0 + $core_x1) / 2}]
place_side $scan_west M5 [expr {$middle - 60.0}] [expr {$middle - 12.0}] 0.0
place_side $clocks M5 [expr {$middle - 6.0}] [expr {$middle + 6.0}] 0.0
place_side $scan_east M5 [expr {$middle + 12.0}] [expr {$middle + 60.0}] 0.0
