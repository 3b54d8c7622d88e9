set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING ON EXTRACTED WIRES
use_extraction 6_eco_before
report_stage 6_eco_before

# Every switching port must reach the logic through a buffer. Setup repair at
# placement removes some of the port buffers again (port_rx_valid), so the ones
# missing are put back here and kept from later repairs.
proc unbuffered_ports {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_pin [sta::get_port_pin $port]
    if {[sta::is_clock $port_pin] || [sta::pin_sim_logic_value $port_pin] in {0 1}} {
      continue
    }
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Sign-off holds the test_mode and scan_en nets to the slew limit too, but
# both modes hold them constant, so the timer skips them. Design rules are
# checked and repaired with that case analysis lifted, and the constraints are
# read again after.
proc with_test_ports_free {body} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  set_mode func
  set result [uplevel 1 $body]
  read_constraints
  return $result
}

proc limit_misses {} {
  with_test_ports_free {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
  }
}

# REPAIR ROUND
set port_buffer BUFx2_ASAP7_75t_L
set eco_slew_margin 10                 ;# percent of the limits, room for the sign-off's own extraction
set eco_cap_margin 10
set eco_rounds 3

# Fillers make way for the new cells, the changed nets are routed again and
# everything else keeps its wires. A round ends on new extracted parasitics.
proc repair_round {name} {
  global eco_hold_margin eco_slew_margin eco_cap_margin port_buffer reports route_end_iteration filler_cells
  set ports [unbuffered_ports]
  set setup_misses [expr {[worst_over_scenes max] < 0}]
  set hold_misses [expr {[worst_over_scenes min] < $eco_hold_margin}]
  set limits [limit_misses]
  puts "$name: unbuffered ports [llength $ports], setup [worst_over_scenes max], hold [worst_over_scenes min], limit misses $limits"
  if {![llength $ports] && !$setup_misses && !$hold_misses && !$limits} {
    return 0
  }

  remove_fillers
  global_route -start_incremental

  foreach port $ports {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name port_buffer -net_name port_net
    foreach iterm [[[ord::get_db_block] findNet [get_full_name $port]] getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "$name: buffered port [get_full_name $port]"
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0
  }

  # The hold buffers of a round are sized on estimated loads and can break the
  # slew limit once routed, so design rules are repaired on every round and
  # hold is repaired after them.
  with_test_ports_free {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {[worst_over_scenes min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20 -warn_on_max_buffer_count
  }

  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
  filler_placement $filler_cells
  global_connect
  use_extraction $name
  return 1
}

# CLOCK TRIM
# The macro clock buffers and the scan_clk taps of the clock muxes were chosen
# on the placement estimate, which reads the short branches of the tree up to
# 20 ps slow. They are chosen again on the routed wires: each macro buffer
# takes the size that puts its pin inside the early window at SS and at FF,
# and each mux's scan input moves to the scan_clk net that levels its tree
# with the core tree at both corners. Only the nets of the changed cells and
# pins are routed again.
source $flow_dir/scan.tcl
source $flow_dir/clock_queries.tcl

set trim_corners {ss ff}
set macro_window_low 12.0               ;# 10 to 30 ps early, 2 ps kept for the sign-off's extraction
set macro_window_high 28.0

proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc window_miss {early} {
  global macro_window_low macro_window_high
  return [expr {max(0.0, $macro_window_low - $early, $early - $macro_window_high)}]
}

# Mean register arrival of each macro's tree, at each corner
set block [ord::get_db_block]
set db [ord::get_db]
set hang_buffers {}
set tree_means {}
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} {
    continue
  }
  set root [tree_root [[$inst findITerm A] getNet]]
  if {![dict exists $tree_means [$root getName]]} {
    set registers [lindex [tree_leaves $root] 1]
    set means {}
    foreach corner $trim_corners {
      lappend means [mean_arrival $registers $corner]
    }
    dict set tree_means [$root getName] $means
  }
  set pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  lappend hang_buffers [list $inst $pin [dict get $tree_means [$root getName]]]
}

proc pin_early {pin means} {
  global trim_corners
  set early {}
  foreach corner $trim_corners mean $means {
    lappend early [expr {$mean - [iterm_arrival $pin $corner]}]
  }
  return $early
}

proc trim_cost {early} {
  global macro_window_low macro_window_high
  set miss 0.0
  foreach value $early {
    set miss [expr {max($miss, [window_miss $value])}]
  }
  set middle [expr {($macro_window_low + $macro_window_high) / 2.0}]
  return [expr {1000.0 * $miss + abs([lindex $early 0] - $middle)}]
}

proc trim_macro_buffers {} {
  global hang_buffers macro_clock_buffer_sizes db
  set changed 0
  foreach entry $hang_buffers {
    lassign $entry buffer pin means
    set original [[$buffer getMaster] getName]
    set best $original
    set best_cost [trim_cost [pin_early $pin $means]]
    unset_dont_touch [get_cells [$buffer getName]]
    foreach master $macro_clock_buffer_sizes {
      $buffer swapMaster [$db findMaster $master]
      set cost [trim_cost [pin_early $pin $means]]
      if {$cost < $best_cost - 0.5} {
        set best_cost $cost
        set best $master
      }
    }
    $buffer swapMaster [$db findMaster $best]
    set_dont_touch [get_cells [$buffer getName]]
    if {$best ne $original} {
      incr changed
    }
  }
  return $changed
}

proc macro_early_range {} {
  global hang_buffers trim_corners
  set lines {}
  foreach corner $trim_corners {
    set values {}
    foreach entry $hang_buffers {
      lassign $entry buffer pin means
      lappend values [lindex [pin_early $pin $means] [lsearch $trim_corners $corner]]
    }
    lappend lines [format "%s %.1f to %.1f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $lines {, }]
}

# Each clock mux's scan input and the registers of its tree; the scan_clk
# nets with the arrival at their driver, at each corner in shift mode.
proc shift_taps {} {
  global block trim_corners
  set scan_nets {}
  set nets [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    set arrivals {}
    foreach corner $trim_corners {
      lappend arrivals [expr {$driver eq "" ? 0.0 : [iterm_arrival $driver shift_$corner]}]
    }
    lappend scan_nets [list $net $arrivals]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set inputs {}
  foreach entry $scan_nets {
    foreach iterm [[lindex $entry 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![regexp {^BUF} [[$inst getMaster] getName]]} {
        dict set inputs [$inst getName] [list $iterm [lindex [tree_leaves [[$inst findITerm Y] getNet]] 1]]
      }
    }
  }
  return [list $scan_nets $inputs]
}

proc shift_errors {inputs} {
  global trim_corners
  set core [[[clock_mux_input clk_core] getInst] getName]
  set errors {}
  foreach corner $trim_corners {
    set reference [mean_arrival [lindex [dict get $inputs $core] 1] shift_$corner]
    dict for {mux entry} $inputs {
      dict set errors $mux $corner [expr {[mean_arrival [lindex $entry 1] shift_$corner] - $reference}]
    }
  }
  return $errors
}

proc level_shift_trees {} {
  global trim_corners
  lassign [shift_taps] scan_nets inputs
  set errors [shift_errors $inputs]
  set moved 0
  dict for {mux entry} $inputs {
    lassign $entry iterm registers
    set current {}
    foreach corner $trim_corners {
      lappend current [iterm_arrival [net_driver [$iterm getNet]] shift_$corner]
    }
    set best [$iterm getNet]
    set best_cost 1e30
    foreach candidate $scan_nets {
      lassign $candidate net arrivals
      set cost 0.0
      foreach corner $trim_corners now $current then $arrivals {
        set cost [expr {max($cost, abs([dict get $errors $mux $corner] + $then - $now))}]
      }
      if {$cost < $best_cost - 0.5 || ($net eq [$iterm getNet] && $cost <= $best_cost + 0.5)} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

proc shift_report {} {
  global trim_corners
  lassign [shift_taps] scan_nets inputs
  set errors [shift_errors $inputs]
  set lines {}
  dict for {mux values} $errors {
    set text $mux
    foreach corner $trim_corners {
      append text [format " %s %.1f" $corner [dict get $values $corner]]
    }
    lappend lines $text
  }
  return [join $lines {; }]
}

puts "clock trim before: macros early [macro_early_range]"
puts "clock trim before: shift trees against the core tree: [shift_report]"
remove_fillers
global_route -start_incremental
set resized [trim_macro_buffers]
set moved [level_shift_trees]
puts "clock trim: $resized macro buffers resized, $moved scan inputs moved"
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/6_eco_trim_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
filler_placement $filler_cells
global_connect
use_extraction 6_eco_trim
puts "clock trim after: macros early [macro_early_range]"
puts "clock trim after: shift trees against the core tree: [shift_report]"
report_stage 6_eco_trim

# REPAIR
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {![repair_round 6_eco_round$round]} {
    break
  }
}
puts "after repair: unbuffered ports [llength [unbuffered_ports]], limit misses [limit_misses]"
use_extraction 6_eco

report_stage 6_eco
save_stage 6_eco
