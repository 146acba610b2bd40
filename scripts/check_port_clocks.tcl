set layout_def $::env(LAYOUT_DEF)
set corner $::env(TIMING_CORNER)
set sdc_file $::env(TIMING_SDC)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$lef.lef
}

# one corner a run, so that no view of the other corner is mixed in
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  slow {
    set libraries [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz]
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
  }
  fast {
    set libraries [glob $lib_dir/asap7sc7p5t_*_LVT_FF_nldm_2*.lib.gz $lib_dir/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib.gz]
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
  }
  default {
    puts "check-port-clocks FAIL: unknown corner $corner"
    exit 1
  }
}
foreach liberty $libraries {
  read_liberty $liberty
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_def $layout_def
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics from the layout's own extraction where there is one, else from placement
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted ($::env(LAYOUT_SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

proc clock_pins_of {instance} {
  global register_clock_pins
  set found {}
  foreach pin [get_pins -of_objects $instance] {
    if {[dict exists $register_clock_pins [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# buffers and inverters between the clock port and a clock pin; clock gates are passed through
proc tree_cells {pin} {
  set count 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return $count
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $count
    }
    set instance [get_cells -of_objects [lindex $driver 0]]
    set master [get_property $instance ref_name]
    if {[string match ICG* $master]} {
      foreach input [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $input lib_pin_name] eq "CLK"} {
          set pin $input
        }
      }
    } else {
      incr count
      set pin [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
    }
  }
  return $count
}

set groups {
  cu_ {cu_valid cu_data*} {cu_ready}
  mo_ {mo_ready} {mo_valid mo_data*}
  axi_ {axi_arready axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_awready axi_wready axi_bresp* axi_bvalid}
       {axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready axi_awaddr* axi_awlen* axi_awsize*
        axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast* axi_wvalid axi_bready}
}

puts "check-port-clocks: $layout_def, corner $corner, clocks propagated, parasitics $parasitics"
puts [format "%-5s %-8s %-5s %9s %9s %9s %9s" group clock side registers min_ps mean_ps max_ps]
set problems {}
set by_clock [dict create]
foreach {group inputs outputs} $groups {
  set sides [dict create]
  dict set sides first [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat]
  dict set sides last [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]
  dict for {side instances} $sides {
    set arrivals [dict create]
    foreach instance $instances {
      if {[regexp {_p_Port$} $instance]} {
        continue
      }
      set name [get_full_name $instance]
      set pins [clock_pins_of $instance]
      if {$pins eq ""} {
        continue
      }
      foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {$clocks eq ""} {
          lappend problems "$group $side register $name has no clock at [get_full_name $pin]"
          continue
        }
        if {[tree_cells $pin] == 0} {
          lappend problems "$group $side register $name is clocked straight from the port, with no tree"
        }
        set arrival [get_property $pin arrival_max_rise]
        foreach clock $clocks {
          dict lappend arrivals [get_name $clock] $arrival
          dict lappend by_clock [get_name $clock] $arrival
        }
      }
    }
    if {[dict size $arrivals] == 0} {
      lappend problems "$group $side: no registers found on the port paths"
    }
    dict for {clock values} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-5s %-8s %-5s %9d %9.1f %9.1f %9.1f" $group $clock $side [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }
}
dict for {clock values} $by_clock {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-5s %-8s %-5s %9d %9.1f %9.1f %9.1f" all $clock both [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "check-port-clocks: $problem"
  }
  puts "check-port-clocks FAIL: [llength $problems] problems at the $corner corner"
  exit 1
}
puts "check-port-clocks PASS: every port register is clocked through a built tree at the $corner corner"
