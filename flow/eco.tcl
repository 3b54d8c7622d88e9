set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# SWITCHES
# ECO_SCAN_PINS moves the scan pins over their chain ends, ECO_MACRO_TAPS
# lets a late macro clock buffer take its clock from further up its tree,
# ECO_HANG_AT_PINS moves each macro clock buffer beside its macro's pin, and
# ECO_MACRO_FEEDS gives a macro clock buffer on a long shared branch a feed
# of its own. The make flow turns on all but ECO_HANG_AT_PINS; with a switch
# at 0 the stage leaves that step out (run records "R18 trials in the ECO
# stage", "R19 and R20", "R23" and "R25").
proc step_enabled {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}
set eco_scan_pins [step_enabled ECO_SCAN_PINS]
set eco_macro_taps [step_enabled ECO_MACRO_TAPS]
set eco_hang_at_pins [step_enabled ECO_HANG_AT_PINS]
set eco_macro_feeds [step_enabled ECO_MACRO_FEEDS]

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

source $flow_dir/scan.tcl

# SCAN PINS OVER THE CHAIN ENDS
# The scan pins were placed on the north edge before the chains existed, so a
# chain could start or end across the die from its pin. Each scan_in and
# scan_out pin moves along the north edge to the free track nearest above its
# chain's end, outside the clock pins' span and 4 um from the corners as the
# floorplan's pin placement keeps them. The repeaters of the old way go, and
# the repair rounds below buffer the new one; nothing else moves, so the
# placement and the clock trees stay as they are. Only the nets of the moved
# pins and cells are routed again.
proc scan_path_cells {port} {
  set cells {}
  set net [port_net $port]
  if {[string match scan_in* $port]} {
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [llength [$net getITerms]] != 1} {
        return [list $cells [lindex [scan_loads_through_buffers $net] 0]]
      }
      lappend cells $next
      set net [[$next findITerm Y] getNet]
    }
  }
  while {1} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $cells $driver]
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc move_scan_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top [$die yMax]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_span [expr {10 * [$block getDbUnitsPerMicron]}]
  set corner_avoidance [expr {4 * [$block getDbUnitsPerMicron]}]
  set ports {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  # Tracks taken by the other pins on the north edge
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $ports [$bterm getName]] >= 0} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == $top} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set nets {}
  set moved 0
  set farthest 0.0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set pitch [$layer getPitch]
    lassign [scan_path_cells $port] cells end
    lassign [[$end getInst] getLocation] end_x end_y
    set grid [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    # The free track nearest above the chain's end, two pitches from any other pin
    set best ""
    foreach x $grid {
      if {abs($x - $middle) <= $clock_span || $x < [$die xMin] + $corner_avoidance || $x > [$die xMax] - $corner_avoidance} {
        continue
      }
      set free 1
      foreach other $taken {
        if {abs($x - $other) < 2 * $pitch} {
          set free 0
          break
        }
      }
      if {$free && ($best eq "" || abs($x - $end_x) < abs($best - $end_x))} {
        set best $x
      }
    }
    lappend taken $best
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$best - $width / 2}] [expr {$top - $height}] [expr {$best - $width / 2 + $width}] $top
    $bpin setPlacementStatus PLACED
    set net [$bterm getNet]
    lappend nets $net
    # The repeaters of the old way are taken out, but for the cell at the
    # port, which every port keeps, and, where the inverters taken out would
    # be odd in number, the one nearest the chain; the repair rounds buffer
    # the new way. The port's cell stands at the pin and the inverter at the
    # chain's end.
    set flow [expr {[string match scan_in* $port] ? $cells : [lreverse $cells]}]
    set port_cell [lindex $cells 0]
    set removed {}
    set inverters 0
    foreach cell $flow {
      if {![$cell isDoNotTouch] && $cell ne $port_cell} {
        lappend removed $cell
        if {[string match INV* [[$cell getMaster] getName]]} {
          incr inverters
        }
      }
    }
    if {$inverters % 2} {
      for {set index [expr {[string match scan_in* $port] ? [llength $removed] - 1 : 0}]} {$index >= 0 && $index < [llength $removed]} {incr index [expr {[string match scan_in* $port] ? -1 : 1}]} {
        if {[string match INV* [[[lindex $removed $index] getMaster] getName]]} {
          set parity [lindex $removed $index]
          set removed [lreplace $removed $index $index]
          $parity setLocation $end_x $end_y
          break
        }
      }
    }
    set old_nets {}
    foreach cell $removed {
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend old_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
    set kept {}
    foreach cell $flow {
      if {[lsearch -exact $removed $cell] < 0} {
        lappend kept $cell
      }
    }
    foreach cell $kept {
      if {[$cell isDoNotTouch] || $cell eq $port_cell} {
        set touch [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell setLocation $best [expr {$top - 2 * $height}]
        $cell setDoNotTouch $touch
      }
    }
    # The kept cells are joined in their order from the source to the sink.
    if {[string match scan_in* $port]} {
      set previous $net
      set sink $end
    } else {
      set previous [$end getNet]
      set sink ""
    }
    lappend nets $previous
    set index 0
    foreach cell $kept {
      set input [$cell findITerm A]
      if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
      }
      set output [$cell findITerm Y]
      if {[$output getNet] eq "NULL"} {
        set new [odb::dbNet_create $block "scan_pin_net_[$bterm getId]_$index"]
        $output connect $new
      }
      set previous [$output getNet]
      lappend nets $previous
      incr index
    }
    if {$sink ne ""} {
      if {[$sink getNet] ne $previous} {
        $sink disconnect
        $sink connect $previous
      }
    } elseif {$previous ne $net} {
      set driver [expr {[llength $kept] ? [[lindex $kept end] findITerm Y] : $end}]
      set old [$driver getNet]
      $driver disconnect
      $driver connect $net
      lappend old_nets $old
    }
    lappend nets $previous
    foreach old [lsort -unique $old_nets] {
      if {[$old getITermCount] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } else {
        lappend nets $old
      }
    }
    set reach [expr {(abs($best - $end_x) + abs($top - $end_y)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $reach)}]
    incr moved
  }
  # Nets are gathered as objects; those destroyed on the way are passed over.
  set names {}
  foreach net $nets {
    if {![catch {$net getName} name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "scan pins: %d moved over their chain ends, longest pin-to-chain distance %.1f um" $moved $farthest]
}

if {$eco_scan_pins} {
  remove_fillers
  global_route -start_incremental
  move_scan_pins
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/6_eco_scan_pins_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
  filler_placement $filler_cells
  global_connect
  use_extraction 6_eco_scan_pins
}

# CLOCK TRIM
# The macro clock buffers and the scan_clk taps of the clock muxes were chosen
# on the placement estimate, which reads the short branches of the tree up to
# 20 ps slow. They are chosen again on the routed wires: each mux's scan input
# moves to the scan_clk net that levels its tree with the core tree at both
# corners, and each macro buffer takes the size, and where no size serves the
# tap further up its tree, that puts its pin inside the early window at SS
# and at FF in both modes. Only the nets of the changed cells and pins are
# routed again, and the choice is repeated on the new wires.
source $flow_dir/scan.tcl
source $flow_dir/clock_queries.tcl

set trim_corners {ss ff}
set trim_scenes {ss ff shift_ss shift_ff}
set macro_window_low 12.0               ;# 10 to 30 ps early, 2 ps kept for the sign-off's extraction
set macro_window_high 28.0
set trim_tap_reach 140.0                ;# a late pin's upper tap: R17's late pins hang 44 to 58 um from their net's driver
set trim_rounds 4
set trim_tap_miss 10.0                 ;# a tap loads its upper net and delays the registers below, so only a pin this far out moves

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

set shift_scenes {shift_ss shift_ff}

# SHIFT-MODE DELAY BUFFERS
# A tree whose scan_clk taps all leave it early at both corners (R23's trunk
# tree at 11.5 and 2.6 ps before the core tree at SS and FF) can be brought
# later in shift mode alone by a buffer between its tap and its clock mux's
# scan input; functional mode never passes that input. The buffer stands
# beside the mux, so it adds its own delay and almost no wire. Once put in, a
# later choice of tap moves the buffer's input, and the buffer is resized or
# taken out again like any other choice.
set shift_delay_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc shift_delay_buffer {mux} {
  global block
  return [$block findInst scan_clock_delay_$mux]
}

# The scan_clk nets and each mux's scan input as scan_clock_taps reads them,
# with a delay buffer taken as part of its mux: its input stands for the
# mux's scan input, and its output net is no tap for any other mux.
proc shift_taps {scenes} {
  lassign [scan_clock_taps $scenes] scan_nets inputs
  set taps {}
  foreach entry $scan_nets {
    set driver [net_driver [lindex $entry 0]]
    if {$driver eq "" || ![string match scan_clock_delay_* [[$driver getInst] getName]]} {
      lappend taps $entry
    }
  }
  set shift_inputs {}
  dict for {mux entry} $inputs {
    set buffer [shift_delay_buffer $mux]
    if {$buffer ne "NULL"} {
      lset entry 0 [$buffer findITerm A]
    }
    dict set shift_inputs $mux $entry
  }
  return [list $taps $shift_inputs]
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

# The delay that a buffer of each master adds between a tap and the mux's
# scan input, read at each corner; the buffer is put in for the reading and
# left as it was found.
proc read_shift_delays {mux} {
  global block db trim_corners shift_delay_masters
  set inst [$block findInst $mux]
  set scan_input [$inst findITerm B1]
  set buffer [shift_delay_buffer $mux]
  set made 0
  if {$buffer eq "NULL"} {
    set tap [$scan_input getNet]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $shift_delay_masters 0]] scan_clock_delay_$mux]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_clock_delay_${mux}_net]
    $net setSigType CLOCK
    $scan_input disconnect
    $scan_input connect $net
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    set made 1
  }
  set original [[$buffer getMaster] getName]
  if {!$made} {
    unset_dont_touch [get_cells [$buffer getName]]
  }
  set delays {}
  foreach master $shift_delay_masters {
    $buffer swapMaster [$db findMaster $master]
    set values {}
    foreach corner $trim_corners {
      lappend values [expr {[iterm_arrival $scan_input shift_$corner] - [iterm_arrival [$buffer findITerm A] shift_$corner]}]
    }
    dict set delays $master $values
  }
  $buffer swapMaster [$db findMaster $original]
  if {$made} {
    remove_shift_delay $mux
  } else {
    set_dont_touch [get_cells [$buffer getName]]
  }
  return $delays
}

proc remove_shift_delay {mux} {
  global block
  set buffer [shift_delay_buffer $mux]
  set tap [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set scan_input [[$block findInst $mux] findITerm B1]
  $scan_input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $scan_input connect $tap
}

proc put_shift_delay {mux tap master} {
  global block db
  if {[shift_delay_buffer $mux] ne "NULL"} {
    remove_shift_delay $mux
  }
  set inst [$block findInst $mux]
  set scan_input [$inst findITerm B1]
  $scan_input disconnect
  set buffer [odb::dbInst_create $block [$db findMaster $master] scan_clock_delay_$mux]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_clock_delay_${mux}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $scan_input connect $net
}

# Each tree other than the core tree takes the tap, and the delay buffer or
# none, that brings its mean register arrival nearest the core tree's at
# SS and FF alike, judged on the worse of the two; the present choice stands
# unless another gains half a picosecond, and a new buffer must gain one.
proc level_shift_trees {} {
  global trim_corners shift_scenes
  lassign [shift_taps $shift_scenes] scan_nets inputs
  set errors [shift_errors $inputs]
  set core [[[clock_mux_input clk_core] getInst] getName]
  set moved 0
  # Every arrival on the routed wires is read before a buffer is put in for
  # a reading, since a net that changes loses its extracted parasitics; the
  # buffers' own delays are read across them, beside the mux.
  set current {}
  dict for {mux entry} $inputs {
    set iterm [lindex $entry 0]
    foreach corner $trim_corners {
      dict lappend current $mux [iterm_arrival [net_driver [$iterm getNet]] shift_$corner]
    }
  }
  set plans {}
  dict for {mux entry} $inputs {
    if {$mux eq $core} {
      continue
    }
    set iterm [lindex $entry 0]
    set buffer [shift_delay_buffer $mux]
    set present_master [expr {$buffer eq "NULL" ? "" : [[$buffer getMaster] getName]}]
    set delays [read_shift_delays $mux]
    set present_delay [expr {$present_master eq "" ? {0.0 0.0} : [dict get $delays $present_master]}]
    dict set delays "" {0.0 0.0}
    set best_net [$iterm getNet]
    set best_master $present_master
    set best_cost 1e30
    foreach candidate $scan_nets {
      lassign $candidate net arrivals
      dict for {master delay} $delays {
        set cost 0.0
        foreach corner $trim_corners now [dict get $current $mux] then $arrivals added $delay present $present_delay {
          set cost [expr {max($cost, abs([dict get $errors $mux $corner] + $then - $now + $added - $present))}]
        }
        set kept [expr {$net eq [$iterm getNet] && $master eq $present_master}]
        set margin [expr {$master ne "" && $present_master eq "" ? 1.0 : 0.5}]
        if {$cost < $best_cost - $margin || ($kept && $cost <= $best_cost + 0.5)} {
          set best_cost $cost
          set best_net $net
          set best_master $master
        }
      }
    }
    lappend plans [list $mux $best_net $best_master $present_master [format %.1f $best_cost]]
  }
  # The changes are made after every arrival has been read, since a net that
  # changes loses its extracted parasitics.
  foreach plan $plans {
    lassign $plan mux net master present_master cost
    set buffer [shift_delay_buffer $mux]
    set source [expr {$buffer eq "NULL" ? [[[ord::get_db_block] findInst $mux] findITerm B1] : [$buffer findITerm A]}]
    if {$master eq $present_master && $net eq [$source getNet]} {
      continue
    }
    puts [format "shift tree %s: tap %s to %s, delay buffer %s to %s, %s ps from the core tree at worst" $mux \
      [[$source getNet] getName] [$net getName] [expr {$present_master eq "" ? "none" : $present_master}] \
      [expr {$master eq "" ? "none" : $master}] $cost]
    if {$buffer ne "NULL"} {
      unset_dont_touch [get_cells [$buffer getName]]
      remove_shift_delay $mux
    }
    if {$master eq ""} {
      set scan_input [[[ord::get_db_block] findInst $mux] findITerm B1]
      $scan_input disconnect
      $scan_input connect $net
    } else {
      put_shift_delay $mux $net $master
      set_dont_touch [get_cells scan_clock_delay_$mux]
    }
    incr moved
  }
  return $moved
}

proc shift_report {} {
  global trim_corners shift_scenes
  lassign [shift_taps $shift_scenes] scan_nets inputs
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

# Each macro buffer with its pin and the mean register arrival that the pin
# is held against in each scene: its own tree's in functional mode, and all
# four trees' behind their clock muxes in shift mode. The means are read again
# every round, since taps further up load the upper nets.
set block [ord::get_db_block]
set db [ord::get_db]

proc read_hang_buffers {} {
  global block shift_scenes
  set shift_registers {}
  dict for {mux entry} [lindex [scan_clock_taps $shift_scenes] 1] {
    lappend shift_registers {*}[lindex $entry 1]
  }
  set shift_means [list [mean_arrival $shift_registers shift_ss] [mean_arrival $shift_registers shift_ff]]
  set tree_means {}
  set entries {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    set root [tree_root [[$inst findITerm A] getNet]]
    if {![dict exists $tree_means [$root getName]]} {
      set registers [lindex [tree_leaves $root] 1]
      dict set tree_means [$root getName] [list [mean_arrival $registers ss] [mean_arrival $registers ff] {*}$shift_means]
    }
    set pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
    lappend entries [list $inst $pin [dict get $tree_means [$root getName]]]
  }
  return $entries
}

proc pin_early {pin means} {
  global trim_scenes
  set early {}
  foreach scene $trim_scenes mean $means {
    lappend early [expr {$mean - [iterm_arrival $pin $scene]}]
  }
  return $early
}

# A pin's lead shrinks from SS to FF, so a pin inside the window is set with
# equal room under its smallest lead and over its largest, not at the
# window's middle at SS.
proc trim_cost {early} {
  global macro_window_low macro_window_high
  set miss 0.0
  foreach value $early {
    set miss [expr {max($miss, [window_miss $value])}]
  }
  set low_room [expr {[tcl::mathfunc::min {*}$early] - $macro_window_low}]
  set high_room [expr {$macro_window_high - [tcl::mathfunc::max {*}$early]}]
  return [expr {1000.0 * $miss + abs($low_room - $high_room)}]
}

# Every size of a buffer on its present tap, read on the routed wires; each
# reading is kept by buffer and tap, so that a later round can go back to a
# tap it has left. A buffer with a feed of its own (below) is read at every
# pair of its own size and the feed's, keyed "size+feed size".
proc measure_sizes {entry} {
  global macro_clock_buffer_sizes macro_feed_masters db measured
  lassign $entry buffer pin means
  set original [[$buffer getMaster] getName]
  set feed [macro_feed $buffer]
  set feed_sizes {""}
  if {$feed ne ""} {
    set feed_original [[$feed getMaster] getName]
    set feed_sizes $macro_feed_masters
    unset_dont_touch [get_cells [$feed getName]]
  }
  set early_by_size {}
  unset_dont_touch [get_cells [$buffer getName]]
  foreach feed_master $feed_sizes {
    if {$feed_master ne ""} {
      $feed swapMaster [$db findMaster $feed_master]
    }
    foreach master $macro_clock_buffer_sizes {
      $buffer swapMaster [$db findMaster $master]
      dict set early_by_size [expr {$feed_master eq "" ? $master : "$master+$feed_master"}] [pin_early $pin $means]
    }
  }
  $buffer swapMaster [$db findMaster $original]
  set_dont_touch [get_cells [$buffer getName]]
  if {$feed ne ""} {
    $feed swapMaster [$db findMaster $feed_original]
    set_dont_touch [get_cells [$feed getName]]
  }
  dict set measured [$buffer getName] [[[[tap_cell $buffer] findITerm A] getNet] getName] $early_by_size
  return $early_by_size
}

# The cell whose input is a macro buffer's tap: its feed where it has one.
proc tap_cell {buffer} {
  set feed [macro_feed $buffer]
  return [expr {$feed ne "" ? $feed : $buffer}]
}

# The key of a buffer's present sizes, as measure_sizes keys its readings.
proc size_key {buffer} {
  set feed [macro_feed $buffer]
  set key [[$buffer getMaster] getName]
  if {$feed ne ""} {
    append key "+[[$feed getMaster] getName]"
  }
  return $key
}

proc set_sizes {buffer key} {
  global db
  lassign [split $key +] master feed_master
  unset_dont_touch [get_cells [$buffer getName]]
  $buffer swapMaster [$db findMaster $master]
  set_dont_touch [get_cells [$buffer getName]]
  if {$feed_master ne ""} {
    set feed [macro_feed $buffer]
    unset_dont_touch [get_cells [$feed getName]]
    $feed swapMaster [$db findMaster $feed_master]
    set_dont_touch [get_cells [$feed getName]]
  }
}

proc best_size {early_by_size current} {
  set best $current
  set best_cost [trim_cost [dict get $early_by_size $current]]
  dict for {master early} $early_by_size {
    set cost [trim_cost $early]
    if {$cost < $best_cost - 0.5} {
      set best_cost $cost
      set best $master
    }
  }
  return [list $best $best_cost]
}

proc trim_macro_buffers {} {
  global hang_buffers db sizes_read
  set changed 0
  set sizes_read {}
  foreach entry $hang_buffers {
    set buffer [lindex $entry 0]
    set original [size_key $buffer]
    set early_by_size [measure_sizes $entry]
    lassign [best_size $early_by_size $original] best cost
    dict set sizes_read [$buffer getName] [list $early_by_size $cost]
    if {$best ne $original} {
      set_sizes $buffer $best
      incr changed
    }
  }
  return $changed
}

# A pin that every size leaves more than the tap miss outside the window is
# fed from another tap: a net one or two buffers further up its tree whose
# driver stands within the tap reach, judged on a prediction, or a tap that
# it had in an earlier round, judged on that round's reading. The prediction
# is that the pin gains what the hang buffer's input gains, read as the
# arrival at the input of the upper net's sink nearest to the hang buffer
# plus the clock wire estimate for the rest of the way. A buffer with a feed
# of its own moves its feed's input. The late branch pass takes back the
# load that such a tap adds to an upper net, which put R27's registers up
# to 33 ps from the mean.
proc upper_taps {buffer} {
  global trim_tap_reach hang_wire_delay trim_scenes
  set taps {}
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] buffer_x buffer_y
  while {[llength $taps] < 2} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [net_driver $net]
    if {$upper eq ""} {
      break
    }
    lassign [[$upper getInst] getLocation] x y
    if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0 > $trim_tap_reach} {
      break
    }
    set nearest ""
    set nearest_distance 1e30
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $iterm
      }
    }
    set gains {}
    foreach scene $trim_scenes {
      lappend gains [expr {[iterm_arrival $input $scene] - [iterm_arrival $nearest $scene] - $hang_wire_delay * $nearest_distance}]
    }
    lappend taps [list $net $gains]
  }
  return $taps
}

proc plan_macro_moves {} {
  global hang_buffers sizes_read measured block trim_tap_miss
  set moves {}
  foreach entry $hang_buffers {
    set buffer [lindex $entry 0]
    set name [$buffer getName]
    lassign [dict get $sizes_read $name] early_by_size best_cost
    if {$best_cost < 1000.0 * $trim_tap_miss} {
      continue
    }
    set present [[[[tap_cell $buffer] findITerm A] getNet] getName]
    set best_net ""
    set best_master ""
    foreach tap [upper_taps [tap_cell $buffer]] {
      lassign $tap net gains
      dict for {master early} $early_by_size {
        set predicted {}
        foreach value $early gain $gains {
          lappend predicted [expr {$value + $gain}]
        }
        set cost [trim_cost $predicted]
        if {$cost < $best_cost - 1000.0} {
          set best_cost $cost
          set best_net $net
          set best_master $master
        }
      }
    }
    dict for {net_name readings} [dict get $measured $name] {
      if {$net_name eq $present} {
        continue
      }
      dict for {master early} $readings {
        set cost [trim_cost $early]
        if {$cost < $best_cost - 1000.0} {
          set best_cost $cost
          set best_net [$block findNet $net_name]
          set best_master $master
        }
      }
    }
    if {$best_net ne ""} {
      lappend moves [list $buffer $best_net $best_master]
    }
  }
  return $moves
}

# The moves are made after every arrival has been read, since a net that
# changes loses its extracted parasitics.
proc apply_macro_moves {moves} {
  global db
  foreach move $moves {
    lassign $move buffer net master
    set cell [tap_cell $buffer]
    set input [$cell findITerm A]
    puts [format "clock trim: %s moves from %s to %s as %s" [$cell getName] [[$input getNet] getName] [$net getName] $master]
    unset_dont_touch [get_cells [$cell getName]]
    $input disconnect
    $input connect $net
    set_dont_touch [get_cells [$cell getName]]
    set_sizes $buffer $master
  }
  return [llength $moves]
}

proc macro_early_range {} {
  global hang_buffers trim_scenes
  set lines {}
  foreach scene $trim_scenes {
    set values {}
    set under 0
    set over 0
    foreach entry $hang_buffers {
      lassign $entry buffer pin means
      set value [lindex [pin_early $pin $means] [lsearch $trim_scenes $scene]]
      lappend values $value
      incr under [expr {$value < 10.0}]
      incr over [expr {$value > 30.0}]
    }
    lappend lines [format "%s %.1f to %.1f (%d under 10, %d over 30)" $scene \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $under $over]
  }
  return [join $lines {, }]
}

# HANG BUFFERS BESIDE THEIR PINS
# The tree step puts each macro clock buffer beside the tree leaf nearest to
# its macro, up to 90 um from the pin, and an SRAM's clock pin loads 25 fF.
# On R22 that wire alone took 13 ps at SS and at FF alike (the buffer 34 um
# from the pin of g_bank[0].g_slice[2]), a delay that does not shrink from SS
# to FF as the registers' buffer delay does, so a pin early enough at FF came
# too early at SS. Beside the pin, the buffer drives almost no wire, and the
# longer wire on its input carries only the buffer's own input. The buffer
# stands just outside the macro edge nearest the pin, in the rows that the
# macros leave along the die edges and the corridor.
proc place_hang_buffers_at_pins {{only {}}} {
  global block
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    if {[llength $only] && [lsearch -exact $only [$inst getName]] < 0} {
      continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      continue
    }
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set halo [expr {int($::macro_halo * [$block getDbUnitsPerMicron])}]
    if {[$box yMax] - $pin_y < $pin_y - [$box yMin]} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - $height}]
    }
    set x [expr {$pin_x - $width / 2}]
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# FEEDS OF THEIR OWN FOR MACRO CLOCK BUFFERS
# A hang buffer takes its clock from a branch of an upper tree net that also
# feeds other buffers, and that branch runs up to 70 um (R23). Its wire
# delay, 10 to 25 ps (R23's trunk pins), is the same at SS and FF, while the
# registers' lead over the pin is buffer delay that shrinks by about a third
# from SS to FF; so a pin early enough at FF comes too early at SS (run
# record "R23", trial R24). Such a buffer gets a feed of its own: a copy of
# its branch's driver, beside that driver and on the same input net, driving
# only the wire to the hang buffer. The branch's shared wire and the other
# sinks' load leave the pin's path, and its delay now lies in cells, which
# scale with the corner as the registers' do. A fed hang buffer then moves
# beside its pin, as in trial R24: the SRAM pin's 25 fF no longer hangs at
# the end of a wire of up to 45 um, and the longer wire on the buffer's
# input now loads only the feed, not a net shared with other branches,
# which is what made R24's pins late. The trim sizes the feed with its hang
# buffer, and the feed's input is the buffer's tap when the trim moves it.
set macro_feed_masters {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
set macro_feed_leg 5.0                  ;# ps of branch wire delay at FF that earns a feed

proc macro_feed {buffer} {
  set driver [net_driver [[$buffer findITerm A] getNet]]
  if {$driver ne "" && [string match macro_clock_feed_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc add_macro_feeds {} {
  global block db macro_feed_leg
  set plans {}
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]] || [macro_feed $inst] ne ""} {
      continue
    }
    set input [$inst findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [[$input getNet] getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    set leg [expr {[iterm_arrival $input ff] - [iterm_arrival $driver ff]}]
    if {$sinks > 1 && $leg > $macro_feed_leg} {
      lappend plans [list $inst [$driver getInst] $leg]
    }
  }
  # The nets change only after every leg has been read.
  foreach plan $plans {
    lassign $plan inst driver leg
    set name [string map {macro_clock_buffer_ macro_clock_feed_} [$inst getName]]
    set feed [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] $name]
    lassign [$driver getLocation] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$feed findITerm A] connect [[$driver findITerm A] getNet]
    [$feed findITerm Y] connect $net
    unset_dont_touch [get_cells [$inst getName]]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    set_dont_touch [get_cells [list [$inst getName] $name]]
    puts [format "macro clock feed: %s for %s, branch of %s with %.1f ps of wire at FF" $name [$inst getName] [$driver getName] $leg]
    lappend fed [$inst getName]
  }
  if {[llength $plans]} {
    puts "fed macro clock buffers moved beside their pins: [place_hang_buffers_at_pins $fed]"
  }
  return [llength $plans]
}

# LATE CLOCK GATES
# The tree step balances the tree to the clock gates, and a gate whose
# registers still come late (a heavily loaded leaf in the corridor) widens
# the register window. Such a gate takes the size and threshold voltage that
# bring its registers nearest the mean, read on the routed wires.
set gate_late_limit 15.0
set gate_masters {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

proc tree_gates {root} {
  set gates {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

proc speed_late_gates {} {
  global block db gate_late_limit gate_masters
  set swapped 0
  dict for {mux entry} [lindex [scan_clock_taps {}] 1] {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    set mean [mean_arrival [lindex $entry 1] ss]
    foreach gate [tree_gates $root] {
      set registers [lindex [tree_leaves [[$gate findITerm GCLK] getNet]] 1]
      if {![llength $registers]} {
        continue
      }
      set late [expr {[mean_arrival $registers ss] - $mean}]
      if {$late <= $gate_late_limit} {
        continue
      }
      set original [[$gate getMaster] getName]
      set best $original
      set best_late $late
      foreach master $gate_masters {
        $gate swapMaster [$db findMaster $master]
        set value [expr {[mean_arrival $registers ss] - $mean}]
        if {$value < $best_late - 0.5 && $value > -$gate_late_limit} {
          set best $master
          set best_late $value
        }
      }
      $gate swapMaster [$db findMaster $best]
      if {$best ne $original} {
        incr swapped
        puts [format "late gate: %s %s to %s, registers %.1f to %.1f ps after the mean" [$gate getName] $original $best $late $best_late]
      }
    }
  }
  return $swapped
}

# LATE LEAVES
# The gates' mean leaves single registers late: on R22 the latest register
# lay 25.7 ps after the mean at SS, behind a leaf buffer that drives 17 gates
# along the south edge of the corridor (run record "R23"). A leaf buffer,
# then a gate, whose latest register lies more than the limit after its
# mean in any trim scene takes the size that brings that register nearest,
# read on the routed wires, as long as its earliest register stays within
# the limit before the mean. The means are each tree's own in functional mode
# and all four trees' in shift mode, as for the macro pins. The readings carry
# the 5% late derate, so the limit stands about 4 ps inside the
# specification's 25 ps, for the difference from the clock check's readings.
# The pass runs before the trim and again at the start of every later round,
# since the trim's taps load the upper nets and delay the registers below.
set register_late_limit 22.0
set leaf_masters {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Every clock buffer whose net feeds registers or clock gates, and every
# clock gate, of the tree below a net.
proc tree_drivers {root} {
  set leaves {}
  set gates {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set feeds 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        set feeds 1
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
        set feeds 1
      }
    }
    set driver [net_driver $net]
    if {$feeds && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return [list $leaves $gates]
}

# The latest and the earliest arrival of a set of registers after the mean,
# over the trim scenes. Readings are kept until the next swap, since a gate's
# registers were read already with its leaf's.
set arrival_cache {}

proc register_spread {registers means} {
  global trim_scenes arrival_cache
  set late -1e9
  set early 1e9
  foreach scene $trim_scenes mean $means {
    foreach register $registers {
      set key "$register $scene"
      if {![dict exists $arrival_cache $key]} {
        dict set arrival_cache $key [iterm_arrival $register $scene]
      }
      set offset [expr {[dict get $arrival_cache $key] - $mean}]
      set late [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
  }
  return [list $late $early]
}

proc swap_clock_cell {inst master} {
  global db arrival_cache
  set arrival_cache {}
  set name [$inst getName]
  set held [$inst isDoNotTouch]
  if {$held} {
    unset_dont_touch [get_cells $name]
  }
  $inst swapMaster [$db findMaster $master]
  if {$held} {
    set_dont_touch [get_cells $name]
  }
}

# The size among masters that brings the latest register nearest the mean;
# the present one unless another gains half a picosecond.
proc size_for_late_registers {inst masters registers means kind} {
  global register_late_limit
  lassign [register_spread $registers $means] late early
  if {$late <= $register_late_limit} {
    return 0
  }
  set original [[$inst getMaster] getName]
  set best $original
  set best_late $late
  foreach master $masters {
    if {$master eq $original} {
      continue
    }
    swap_clock_cell $inst $master
    lassign [register_spread $registers $means] value value_early
    if {$value < $best_late - 0.5 && $value_early > -$register_late_limit} {
      set best $master
      set best_late $value
    }
  }
  swap_clock_cell $inst $best
  if {$best eq $original} {
    return 0
  }
  puts [format "late %s: %s %s to %s, latest register %.1f to %.1f ps after the mean" \
    $kind [$inst getName] $original $best $late $best_late]
  return 1
}

proc speed_late_registers {} {
  global block shift_scenes trim_scenes
  lassign [scan_clock_taps $shift_scenes] scan_nets inputs
  set shift_registers {}
  dict for {mux entry} $inputs {
    lappend shift_registers {*}[lindex $entry 1]
  }
  set shift_means [list [mean_arrival $shift_registers shift_ss] [mean_arrival $shift_registers shift_ff]]
  set leaves_sized 0
  set gates_sized 0
  dict for {mux entry} $inputs {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    set registers [lindex $entry 1]
    set means [list [mean_arrival $registers ss] [mean_arrival $registers ff] {*}$shift_means]
    lassign [tree_drivers $root] leaves gates
    foreach leaf $leaves {
      if {[string match macro_clock_buffer_* [$leaf getName]]} {
        continue
      }
      set below [lindex [tree_leaves [[$leaf findITerm Y] getNet]] 1]
      incr leaves_sized [size_for_late_registers $leaf $::leaf_masters $below $means leaf]
    }
    foreach gate $gates {
      set below [lindex [tree_leaves [[$gate findITerm GCLK] getNet]] 1]
      if {[llength $below]} {
        incr gates_sized [size_for_late_registers $gate $::gate_masters $below $means gate]
      }
    }
  }
  puts "late registers: $leaves_sized leaf buffers and $gates_sized clock gates sized"
  return [expr {$leaves_sized + $gates_sized}]
}

# LATE BRANCHES
# A macro clock feed loads the input net of its branch's driver. On R30
# fifteen feeds hang on one level-4 net of the core tree, and its 5,257
# registers came 16 ps after the tree's mean at SS, the latest 33.6 ps after
# it. Each tree buffer above the leaves, from the root down, whose registers'
# mean lies more than the limit after its tree's mean at SS or FF takes the
# size that brings that mean nearest, read on the routed wires with the
# tree's mean read again for every size. The pass runs at the start of every
# trim round, before the leaves and the macro buffers are sized.
set branch_late_limit 6.0
set branch_masters {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# The tree buffers below a net that drive further tree buffers, root first.
proc upper_tree_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] ||
          [string match macro_clock_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach load [$output getITerms] {
        set sink [$load getInst]
        if {[$load isInputSignal] && [regexp {^BUF} [[$sink getMaster] getName]] &&
            ![string match macro_clock_* [$sink getName]]} {
          lappend found $inst
          lappend nets $output
          break
        }
      }
    }
  }
  return $found
}

# How far the registers below a buffer lie after their tree's mean, the worse
# of SS and FF.
proc branch_offset {below registers} {
  set worst 0.0
  foreach scene {ss ff} {
    set offset [expr {[mean_arrival $below $scene] - [mean_arrival $registers $scene]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc speed_late_branches {} {
  global block branch_late_limit branch_masters
  set sized 0
  dict for {mux entry} [lindex [scan_clock_taps {}] 1] {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    set registers [lindex $entry 1]
    foreach buffer [upper_tree_buffers $root] {
      set below [lindex [tree_leaves [[$buffer findITerm Y] getNet]] 1]
      if {![llength $below] || [llength $below] == [llength $registers]} {
        continue
      }
      set late [branch_offset $below $registers]
      if {$late <= $branch_late_limit} {
        continue
      }
      set original [[$buffer getMaster] getName]
      set best $original
      set best_late $late
      foreach master $branch_masters {
        if {$master eq $original} {
          continue
        }
        swap_clock_cell $buffer $master
        set value [branch_offset $below $registers]
        if {abs($value) < abs($best_late) - 0.5} {
          set best $master
          set best_late $value
        }
      }
      swap_clock_cell $buffer $best
      if {$best ne $original} {
        incr sized
        puts [format "late branch: %s %s to %s, %d registers %.1f to %.1f ps after the mean" \
          [$buffer getName] $original $best [llength $below] $late $best_late]
      }
    }
  }
  puts "late branches: $sized tree buffers sized"
  return $sized
}

remove_fillers
global_route -start_incremental
set gates_swapped [speed_late_gates]
puts "late clock gates: $gates_swapped swapped"
speed_late_registers
if {$eco_macro_feeds} {
  puts "macro clock feeds: [add_macro_feeds]"
}
if {$eco_hang_at_pins} {
  puts "macro clock buffers moved beside their pins: [place_hang_buffers_at_pins]"
}
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/6_eco_gates_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
filler_placement $filler_cells
global_connect
use_extraction 6_eco_gates

set measured {}
set hang_buffers [read_hang_buffers]
puts "clock trim before: macros early [macro_early_range]"
puts "clock trim before: shift trees against the core tree: [shift_report]"
for {set round 1} {$round <= $trim_rounds} {incr round} {
  remove_fillers
  global_route -start_incremental
  if {$round > 1} {
    set hang_buffers [read_hang_buffers]
  }
  set branches_sized [speed_late_branches]
  set late_sized [expr {$round > 1 ? [speed_late_registers] : 0}]
  set resized [trim_macro_buffers]
  set moves [expr {$eco_macro_taps && $round < $trim_rounds ? [plan_macro_moves] : {}}]
  set moved [level_shift_trees]
  set tapped [apply_macro_moves $moves]
  puts "clock trim round $round: $resized macro buffers resized, $tapped fed from another tap, $moved scan inputs moved"
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/6_eco_trim${round}_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
  filler_placement $filler_cells
  global_connect
  use_extraction 6_eco_trim$round
  # A round that moved no tap and sized no branch, leaf or gate sized every
  # macro buffer on its routed wires.
  if {!$tapped && !$moved && !$late_sized && !$branches_sized} {
    break
  }
}
set hang_buffers [read_hang_buffers]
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
