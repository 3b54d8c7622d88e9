# NETS
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SWAP
# The router has no scan commands, so scan is inserted on the database. Only
# plain flops are swapped, by a new instance of the same name since the scan
# twin has more pins. The reset synchronizers' asynchronous flops
# have no scan twin and stay out of the chains. Instance names are kept.
proc scan_swap {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $master -> kind vt]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates that synthesis tied off get the scan enable, so every gate is
  # open during shift.
  set tied 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$net eq "NULL" || ($driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
      if {$net ne "NULL"} {
        $enable disconnect
      }
      $enable connect $scan_enable
      incr tied
    }
  }
  puts "scan swap: $swapped flops, $tied clock gate test enables joined to scan_en"
}

# The clock domain of a flop is named by the functional clock port at the
# root of its tree, found by walking back through clock gates, buffers and
# inverters to the clock mux.
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          foreach bterm [$input getBTerms] {
            if {[string match clk_* [$bterm getName]]} {
              return [$bterm getName]
            }
          }
        }
      }
      return [$net getName]
    }
  }
}

proc remove_port_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set source ""
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set source [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  if {$source ne "" && $source ne "NULL"} {
    set tie [net_driver $source]
    if {$tie ne "" && [llength [$source getITerms]] == 1 && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $source
    }
  }
}

# STITCH
# Each chain crosses the domains in the order trunk, core, ring, core, port,
# so that every change of domain in a chain lies between clocks that the
# functional constraints relate or bound; trunk and port, or ring and trunk,
# never meet. Each domain's flops are ordered in a serpentine over horizontal
# bands and cut into equal pieces, one per chain and visit, so the chains are
# balanced within a flop per visit. A lockup latch on the launching clock sits
# at each change of domain.
proc scan_stitch {} {
  global scan_chains scan_domain_order lockup_master scan_out_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {([$die yMax] - [$die yMin]) / 48.0}]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $root [list $row $key $inst]
  }

  set order {}
  foreach root $scan_domain_order {
    if {[dict exists $domains $root]} {
      lappend order $root
    }
  }
  foreach root [dict keys $domains] {
    if {[lsearch -exact $order $root] < 0} {
      lappend order $root
    }
  }

  set chains [lrepeat $scan_chains {}]
  foreach root [lsort -unique $order] {
    set visits [llength [lsearch -all -exact $order $root]]
    set flops [lsort -index 1 -integer [dict get $domains $root]]
    set flops [lsort -index 0 -integer $flops]
    set count [llength $flops]
    set pieces [expr {$scan_chains * $visits}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set first [expr {$piece * $count / $pieces}]
      set last [expr {($piece + 1) * $count / $pieces - 1}]
      set insts {}
      foreach entry [lrange $flops $first $last] {
        lappend insts [lindex $entry 2]
      }
      dict set pieces_of $root [expr {$piece / $visits}] [expr {$piece % $visits}] $insts
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set seen {}
    set flops {}
    foreach root $order {
      set visit [llength [lsearch -all -exact $seen $root]]
      lappend seen $root
      set flops [concat $flops [dict get $pieces_of $root $chain $visit]]
    }
    lset chains $chain $flops
  }

  set scan_enable [port_net scan_en]
  set lockups 0
  set lengths {}
  set chain_file [open $::results/scan_chains.txt w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]

    # A chain must not end on a synchronizer's first stage, which the
    # crossing check rejects; such a tail trades places with the flop before.
    set tail [lindex $flops end]
    if {[string match *stage1* [$tail getName]] && [llength $flops] > 1} {
      set flops [lreplace $flops end-1 end $tail [lindex $flops end-1]]
    }

    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_root ""
    set previous_clock ""
    set previous_inst ""
    foreach inst $flops {
      set clock [[$inst findITerm CLK] getNet]
      set root [clock_root $clock]
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${chain}_$lockups"]
        lassign [$previous_inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $previous_clock
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockups"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_[$inst getId]"]
        $output connect $previous_net
      }
      set previous_root $root
      set previous_clock $clock
      set previous_inst $inst
      puts $chain_file "$chain [$inst getName] $root"
    }

    # scan_out is held low outside shift by an AND with scan_en.
    set out_net [port_net "scan_out\[$chain\]"]
    remove_port_driver $out_net
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_master] "scan_out_gate_$chain"]
    lassign [$previous_inst getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $previous_net
    [$gate findITerm Y] connect $out_net
    lappend lengths [llength $flops]
  }
  close $chain_file
  puts "scan chains: $scan_chains, flops [tcl::mathop::+ {*}$lengths], lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], lockup latches $lockups, domain order $order"
}

# RESTITCH BY CLOCK LEAF
# Behind the clock tree, the flops of each single-domain piece of a chain are
# regrouped by the tree net that clocks them, keeping the placement order
# among and within the groups. Neighbours in a chain then share a leaf, and
# their links need no hold buffers but at the few changes of leaf. Buffers
# and inverters that only served the old links are removed.
proc scan_loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* $name]) || ($pin eq "B" && [string match scan_out_gate_* $name])} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc scan_restitch {} {
  global scan_chains
  set block [ord::get_db_block]
  set moved 0

  # The chain list is written again in the new order, with each flop's clock
  # root as the first stitch found it.
  set roots {}
  set chain_file [open $::results/scan_chains.txt r]
  while {[gets $chain_file line] >= 0} {
    set fields [split $line " "]
    dict set roots [lindex $fields 1] [lindex $fields 2]
  }
  close $chain_file
  set chain_lines {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    set net [port_net "scan_in\[$chain\]"]
    while {1} {
      set loads [scan_loads_through_buffers $net]
      if {[llength $loads] != 1} {
        error "chain $chain: [llength $loads] scan loads on [$net getName]"
      }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      lappend elements $inst
      if {[string match scan_out_gate_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]] getNet]
    }

    set order {}
    set piece {}
    foreach inst $elements {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend piece $inst
        continue
      }
      set groups {}
      set index 0
      foreach flop $piece {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend groups $leaf [list $index $flop]
        incr index
      }
      # The scan_out gate was placed beside the piece's last flop, and the
      # ECO stage puts the scan_out pin over the gate, so the group of that
      # flop goes last. The flop is last within its group already.
      set last_leaf ""
      if {[string match scan_out_gate_* [$inst getName]] && [llength $piece]} {
        set last_leaf [[[[lindex $piece end] findITerm CLK] getNet] getName]
      }
      set ranked {}
      dict for {leaf members} $groups {
        set first [expr {$leaf eq $last_leaf ? [llength $piece] : [lindex $members 0 0]}]
        lappend ranked [list $first $members]
      }
      foreach entry [lsort -index 0 -integer $ranked] {
        foreach member [lindex $entry 1] {
          lappend order [lindex $member 1]
        }
      }
      # A lockup latch's data pin is a functional load, so a synchronizer's
      # first stage must not be the last flop before one.
      if {[string match scan_lockup_* [$inst getName]] && [string match *stage1* [[lindex $order end] getName]]} {
        set first_of_piece [expr {[llength $order] - [llength $piece]}]
        for {set index [expr {[llength $order] - 2}]} {$index >= $first_of_piece} {incr index -1} {
          if {![string match *stage1* [[lindex $order $index] getName]]} {
            set moved_flop [lindex $order $index]
            set order [linsert [lreplace $order $index $index] end $moved_flop]
            break
          }
        }
      }
      lappend order $inst
      set piece {}
    }
    if {[string match *stage1* [[lindex $order end-1] getName]]} {
      set order [lreplace $order end-2 end-1 [lindex $order end-1] [lindex $order end-2]]
    }

    # The chain starts on the net that fed it, behind the scan_in buffer.
    set first [lindex $elements 0]
    set previous [[$first findITerm [expr {[string match scan_lockup_* [$first getName]] ? "D" : "SI"}]] getNet]
    foreach inst $order {
      set name [$inst getName]
      if {[string match scan_out_gate_* $name]} {
        set input [$inst findITerm B]
      } elseif {[string match scan_lockup_* $name]} {
        set input [$inst findITerm D]
      } else {
        set input [$inst findITerm SI]
      }
      if {[$input getNet] ne $previous} {
        $input disconnect
        $input connect $previous
        incr moved
      }
      if {[string match scan_out_gate_* $name]} {
        break
      }
      if {[dict exists $roots $name]} {
        lappend chain_lines "$chain $name [dict get $roots $name]"
      }
      set previous [[$inst findITerm [expr {[string match scan_lockup_* $name] ? "Q" : "QN"}]] getNet]
    }
  }
  set chain_file [open $::results/scan_chains.txt w]
  foreach line $chain_lines {
    puts $chain_file $line
  }
  close $chain_file

  # Buffers and inverters left without loads served only the old links.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan restitch: $moved links changed, $removed buffers removed"
}
