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
