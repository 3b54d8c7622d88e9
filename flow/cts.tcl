source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, clocked far from
# the flops. Their clock pins are taken off now and hung back on the register
# tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival, which the SDC finds
# only once the tree exists; the arrivals below are read in the same state.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# TREE QUERIES
source $flow_dir/clock_queries.tcl

# CORE AND PORT TREES LEVEL
# In functional mode clk_core and clk_port come in on pins of their own, and
# paths between them must see only the residual skew, so the earlier of the
# two gets buffers on its functional input of the clock mux. Trunk and ring
# are asynchronous in this mode.
set means {}
foreach port {clk_core clk_port} {
  set input [clock_mux_input $port]
  set registers [lindex [tree_leaves [[[$input getInst] findITerm Y] getNet]] 1]
  dict set means $port [list $input $registers [mean_arrival $registers]]
}
lassign [dict get $means clk_core] core_input core_registers core_mean
lassign [dict get $means clk_port] port_input port_registers port_mean
if {$core_mean < $port_mean} {
  lassign [list $core_input $core_registers $core_mean $port_mean] input registers mean latest
} else {
  lassign [list $port_input $port_registers $port_mean $core_mean] input registers mean latest
}
set delays 0
while {$mean < $latest - $balance_tolerance && $delays < 32} {
  lassign [[$input getInst] getLocation] x y
  insert_buffer -buffer_cell $tree_delay_buffer -load_pins [list [get_pins [$input getName]]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name tree_delay -net_name tree_delay_net
  incr delays
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_arrival $registers]
}
puts [format "functional mean register arrival: clk_core %.1f ps, clk_port %.1f ps, %d delay buffers, then %.1f ps" \
  $core_mean $port_mean $delays $mean]
set_dont_touch [get_cells -quiet tree_delay*]

# SHIFT TREES LEVEL
# The tree builder evens out the four trees in shift mode through the
# scan_clk branches to the clock muxes, but the delay added above and the
# fast corner leave them apart. Each mux's scan input moves to the scan_clk
# net that brings its registers nearest the core tree's at the fast corner,
# where the tester inputs and the paths between trees need hold.
lassign [scan_clock_taps shift_ff] scan_nets scan_inputs
set reference [mean_arrival [lindex [dict get $scan_inputs [[[clock_mux_input clk_core] getInst] getName]] 1] shift_ff]
set moved 0
dict for {mux entry} $scan_inputs {
  lassign $entry iterm registers
  set error [expr {[mean_arrival $registers shift_ff] - $reference}]
  if {abs($error) <= $balance_tolerance} {
    continue
  }
  set wanted [expr {[iterm_arrival [net_driver [$iterm getNet]] shift_ff] - $error}]
  set best [$iterm getNet]
  set best_gap 1e30
  foreach candidate $scan_nets {
    lassign $candidate net arrivals
    set arrival [lindex $arrivals 0]
    if {abs($arrival - $wanted) < $best_gap} {
      set best_gap [expr {abs($arrival - $wanted)}]
      set best $net
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
estimate_parasitics -placement
set spread {}
dict for {mux entry} $scan_inputs {
  lappend spread [format "%s %.1f" $mux [expr {[mean_arrival [lindex $entry 1] shift_ff] - $reference}]]
}
puts "shift mode at the fast corner, against the core tree: [join $spread {, }] ps; $moved scan inputs moved"

# MACROS BACK ON THE TREE
# Each macro clock pin gets a buffer of its own beside the register-tree leaf
# nearest to the pin. The buffer is fed from the leaf's input net, or from
# the net one level up where that buffer stands close by, whichever puts the
# pin nearer the mean register arrival less the early offset; its size takes
# up the rest. Taps further up the tree would need long branches of the
# upper nets, which slow the registers below them.

# The leaf's input net and the one above it, each with the arrival at the
# input of the tree buffer that it feeds and the wire from there to the leaf.
proc tap_points {leaf root} {
  global hang_tap_reach
  set points {}
  set inst $leaf
  lassign [$leaf getLocation] leaf_x leaf_y
  while {[llength $points] < 2} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    lassign [$inst getLocation] x y
    set branch [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]
    if {$branch > $hang_tap_reach} {
      break
    }
    lappend points [list [$input getNet] [iterm_arrival $input] $branch]
    if {[$input getNet] eq $root} {
      break
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  return $points
}

# A macro takes its clock only from a leaf that plain buffers join to the
# root: a leaf behind a clock gate carries a gated clock.
proc ungated {leaf root} {
  set inst $leaf
  while {1} {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $root} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
  }
}

proc predicted_arrival {point distance} {
  global hang_buffer_delay hang_wire_delay
  lassign $point net arrival branch
  return [expr {$arrival + $hang_buffer_delay + $hang_wire_delay * ($branch + $distance)}]
}

proc best_tap {points target distance} {
  set best 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    if {abs([predicted_arrival [lindex $points $index] $distance] - $target) <
        abs([predicted_arrival [lindex $points $best] $distance] - $target)} {
      set best $index
    }
  }
  return $best
}

proc size_buffer {buffer iterm target} {
  global db macro_clock_buffer_sizes
  set best ""
  set best_error 1e30
  foreach master $macro_clock_buffer_sizes {
    $buffer swapMaster [$db findMaster $master]
    set error [expr {abs([iterm_arrival $iterm] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $master
    }
  }
  $buffer swapMaster [$db findMaster $best]
}

set domains {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {[dict exists $domains [$root getName]]} {
    continue
  }
  lassign [tree_leaves $root] leaves registers
  set places {}
  foreach leaf $leaves {
    if {[ungated $leaf $root]} {
      lappend places [list $leaf {*}[$leaf getLocation]]
    }
  }
  set mean [mean_arrival $registers]
  dict set domains [$root getName] [list $mean $places]
  puts [format "clock root %s: %d registers, %d leaves, mean arrival %.1f ps" [$root getName] [llength $registers] [llength $leaves] $mean]
}

# All arrivals are read before the netlist changes.
set plans {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [dict get $domains [$root getName]] mean places
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e30
  foreach place $places {
    lassign $place leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  set points [tap_points $nearest $root]
  set target [expr {$mean - $macro_clock_early}]
  set distance [expr {$nearest_distance / 1000.0}]
  lappend plans [list $iterm $nearest [lindex $points [best_tap $points $target $distance]] $target]
}

set db [ord::get_db]
set hang_master [$db findMaster $macro_clock_buffer]
set hang_buffers {}
set index 0
foreach plan $plans {
  lassign $plan iterm leaf point target
  set buffer [odb::dbInst_create $block $hang_master macro_clock_buffer_$index]
  set output [odb::dbNet_create $block macro_clock_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [lindex $point 0]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  lappend hang_buffers [list $buffer $iterm $target]
  incr index
}
detailed_placement
estimate_parasitics -placement
foreach entry $hang_buffers {
  lassign $entry buffer iterm target
  size_buffer $buffer $iterm $target
}
set_dont_touch [get_cells macro_clock_buffer_*]

set early {}
set macro_report [open $reports/4_cts_macro_clocks.rpt w]
foreach entry $hang_buffers {
  lassign $entry buffer iterm target
  set offset [expr {$target + $macro_clock_early - [iterm_arrival $iterm]}]
  lappend early $offset
  lassign [$iterm getAvgXY] found x y
  lassign [$buffer getLocation] buffer_x buffer_y
  puts $macro_report [format "%-70s early %6.1f ps, buffer %s %5.1f um away" [$iterm getName] $offset \
    [[$buffer getMaster] getName] [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double([$block getDbUnitsPerMicron])}]]
}
close $macro_report
puts [format "macro clock pins: %d, early by %.1f to %.1f ps" [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# SCAN LINKS BY CLOCK LEAF
scan_restitch
estimate_parasitics -placement

# The tree has changed, so the mean arrivals are read again.
read_constraints
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_latency > $reports/4_cts_latency.rpt
report_stage 4_cts_tree

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -warn_on_max_buffer_count
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
