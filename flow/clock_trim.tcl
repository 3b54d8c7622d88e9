# REGISTER WINDOW TRIM
# The tree builder balances gated against free branches only coarsely, and a
# branch that crosses an SRAM column comes out late. Each tree cell whose
# registers arrive off the domain mean by more than the tolerance is resized,
# highest level first: a cell is taken when all of its sub-branches err the
# same way, else the choice falls to the sub-branches. Arrivals are the slow
# corner's, read from a few registers below each cell.

# Tree cells below a root net, in level order: inst, parent inst, register
# clock pins driven directly.
proc trim_tree {root} {
  set nodes {}
  set queue [list [list $root ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^BUF} $name] && ![string match tree_delay* [$inst getName]]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        if {[$master isSequential] && [$master getType] ne "BLOCK"} {
          lappend registers $iterm
        }
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $inst]
      }
    }
    if {$parent ne ""} {
      lappend nodes [list $parent $registers]
    }
  }
  return $nodes
}

proc trim_sample {registers} {
  set step [expr {max(1, [llength $registers] / 3)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index $step} {
    set sum [expr {$sum + [iterm_arrival [lindex $registers $index]]}]
    incr count
  }
  return [list $sum $count]
}

# Mean arrival below every cell, as register-weighted sums of samples.
proc trim_errors {nodes mean} {
  set parent_of {}
  set own {}
  foreach node $nodes {
    lassign $node inst registers
    set name [$inst getName]
    set driver [net_driver [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]]
    dict set parent_of $name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    if {[llength $registers]} {
      lassign [trim_sample $registers] sum count
      dict set own $name [list [expr {$sum / $count * [llength $registers]}] [llength $registers]]
    } else {
      dict set own $name {0.0 0}
    }
  }
  set total $own
  foreach node [lreverse $nodes] {
    set name [[lindex $node 0] getName]
    set parent [dict get $parent_of $name]
    if {$parent ne "" && [dict exists $total $parent]} {
      lassign [dict get $total $parent] parent_sum parent_count
      lassign [dict get $total $name] sum count
      dict set total $parent [list [expr {$parent_sum + $sum}] [expr {$parent_count + $count}]]
    }
  }
  set errors {}
  set own_errors {}
  foreach kind {total own} {
    dict for {name entry} [set $kind] {
      lassign $entry sum count
      if {$count} {
        dict set [expr {$kind eq "total" ? "errors" : "own_errors"}] $name [expr {$sum / $count - $mean}]
      }
    }
  }
  return [list $errors $own_errors $parent_of]
}

proc trim_candidates {master} {
  global trim_buffers trim_gates
  return [expr {[string match ICG* $master] ? $trim_gates : $trim_buffers}]
}

# One step along the cell's own ladder for each few picoseconds of error,
# at most two; faster when late, slower when early.
proc trim_resize {inst error} {
  global db trim_step
  set start [[$inst getMaster] getName]
  set ladder [trim_candidates $start]
  set index [lsearch -exact $ladder $start]
  if {$index < 0} {
    return 0
  }
  set steps [expr {min(2, max(1, int(abs($error) / $trim_step)))}]
  set target [expr {$error > 0 ? min([llength $ladder] - 1, $index + $steps) : max(0, $index - $steps)}]
  if {$target == $index} {
    return 0
  }
  $inst swapMaster [$db findMaster [lindex $ladder $target]]
  return 1
}

set db [ord::get_db]
set trim_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trim_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_SL
  ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}

foreach port $trim_clock_ports {
  set root [[[clock_mux_input $port] getInst] findITerm Y]
  set root [$root getNet]
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set nodes [trim_tree $root]
    set registers_below {}
    set all_registers {}
    foreach node $nodes {
      lassign $node inst registers
      dict set registers_below [$inst getName] $registers
      lappend all_registers {*}$registers
    }
    set mean [mean_arrival $all_registers]
    lassign [trim_errors $nodes $mean] errors own_errors parent_of
    set children {}
    dict for {name parent} $parent_of {
      dict lappend children $parent $name
    }
    set taken {}
    set resized 0
    set worst 0.0
    foreach node $nodes {
      lassign $node inst registers
      set name [$inst getName]
      if {![dict exists $errors $name]} {
        continue
      }
      set error [dict get $errors $name]
      set worst [expr {max($worst, abs($error))}]
      set parent [dict get $parent_of $name]
      if {$parent ne "" && [dict exists $taken $parent]} {
        dict set taken $name 1
        continue
      }
      if {abs($error) <= $trim_tolerance} {
        continue
      }
      set branches {}
      if {[dict exists $own_errors $name]} {
        lappend branches [dict get $own_errors $name]
      }
      if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
          if {[dict exists $errors $child]} {
            lappend branches [dict get $errors $child]
          }
        }
      }
      set uniform 1
      foreach branch $branches {
        if {$branch * $error < ($trim_tolerance / 2.0) * abs($error)} {
          set uniform 0
        }
      }
      if {!$uniform} {
        continue
      }
      if {[trim_resize $inst $error]} {
        incr resized
        dict set taken $name 1
      }
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "trim %s round %d: mean %.1f ps, worst cell %.1f ps off, %d cells resized" \
      $port $round $mean $worst $resized]
    if {!$resized} {
      break
    }
  }
}
