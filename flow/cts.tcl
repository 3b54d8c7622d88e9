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

# MACROS BACK ON THE TREE
# Each macro clock pin gets a buffer of its own beside the register-tree leaf
# nearest to the pin. The buffer is fed from the leaf's input net, or from
# the net one level up where that buffer stands close by, whichever puts the
# pin nearer the mean register arrival less the early offset; its size takes
# up the rest. Taps further up the tree would need long branches of the
# upper nets, which slow the registers below them.
proc iterm_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc tree_leaves {root} {
  set leaves {}
  set registers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
        lappend registers $iterm
        set driver [net_driver $net]
        if {$driver ne ""} {
          dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
        continue
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return [list [dict values $leaves] $registers]
}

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
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  return $points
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
  return [expr {[iterm_arrival $iterm] - $target}]
}

# TREES LEVEL WITH EACH OTHER
# In shift mode scan_clk drives all four trees, so a tree that is faster than
# the slowest gets buffers at its root until its mean register arrival is
# within balance_tolerance of it. In functional mode this keeps clk_core and
# clk_port level; the trunk and ring clocks are asynchronous there.
proc mean_arrival {registers} {
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index [expr {max(1, [llength $registers] / 400)}]} {
    set sum [expr {$sum + [iterm_arrival [lindex $registers $index]]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

set tree_roots {}
foreach port {clk_core clk_port clk_trunk clk_ring} {
  set net [[$block findBTerm $port] getNet]
  set mux ""
  while {$mux eq ""} {
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set inst [$load getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set mux $inst
    }
  }
  set root [[$mux findITerm Y] getNet]
  dict set tree_roots $port [list $mux $root [lindex [tree_leaves $root] 1]]
}
set latest 0.0
dict for {port entry} $tree_roots {
  lassign $entry mux root registers
  set mean [mean_arrival $registers]
  dict set tree_means $port $mean
  set latest [expr {max($latest, $mean)}]
}
set delays 0
dict for {port entry} $tree_roots {
  lassign $entry mux root registers
  set mean [dict get $tree_means $port]
  while {$mean < $latest - $balance_tolerance && $delays < 64} {
    lassign [$mux getLocation] x y
    insert_buffer -buffer_cell $tree_delay_buffer -net [$root getName] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name tree_delay_$port -net_name tree_delay_net_$port
    incr delays
    detailed_placement
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $registers]
    if {$mean <= $previous} {
      break
    }
  }
  puts [format "tree %s: mean register arrival %.1f ps, latest %.1f ps" $port $mean $latest]
}
puts "tree delay buffers: $delays"
set_dont_touch [get_cells tree_delay_*]

set hang_buffer_delay 18.0
set hang_wire_delay 0.3
set hang_tap_reach 40.0
set domains {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  if {[dict exists $domains [$root getName]]} {
    continue
  }
  lassign [tree_leaves $root] leaves registers
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [iterm_arrival $register]}]
  }
  set mean [expr {$sum / max(1, [llength $registers])}]
  set places {}
  foreach leaf $leaves {
    lappend places [list $leaf {*}[$leaf getLocation]]
  }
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

set early {}
set macro_report [open $reports/4_cts_macro_clocks.rpt w]
foreach entry $hang_buffers {
  lassign $entry buffer iterm target
  set offset [expr {$target + $macro_clock_early - [iterm_arrival $iterm]}]
  lappend early $offset
  lassign [$iterm getAvgXY] found x y
  lassign [$buffer getLocation] buffer_x buffer_y
  set source [net_driver [[$buffer findITerm A] getNet]]
  puts $macro_report [format "%-70s early %6.1f ps, source %6.1f ps, buffer %5.1f um away" [$iterm getName] $offset \
    [iterm_arrival $source] [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double([$block getDbUnitsPerMicron])}]]
}
close $macro_report
puts [format "macro clock pins: %d, early by %.1f to %.1f ps" [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# Repair keeps its hands off the buffers that set the tree and macro offsets.
set_dont_touch [get_cells macro_clock_buffer_*]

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
