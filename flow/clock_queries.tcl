# Late rising arrival at a pin, in functional mode at the slow corner unless
# another scene is named; the pin property would give the worst of all.
proc iterm_arrival {iterm {scene ss}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins [$iterm getName]]}
  if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return 0.0
}

# Leaves and register clock pins below a clock net, through buffers,
# inverters and clock gates.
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

proc mean_arrival {registers {scene ss}} {
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $registers]} {incr index [expr {max(1, [llength $registers] / 200)}]} {
    set sum [expr {$sum + [iterm_arrival [lindex $registers $index] $scene]}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

# The clock mux input that a clock port reaches through the tree's buffers.
proc clock_mux_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        break
      }
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $iterm
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# The scan_clk nets down to the clock muxes, each with the arrival at its
# driver in each scene named, and each clock mux's scan input with the
# registers of its tree.
proc scan_clock_taps {scenes} {
  set scan_nets {}
  set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    set arrivals {}
    foreach scene $scenes {
      lappend arrivals [expr {$driver eq "" ? 0.0 : [iterm_arrival $driver $scene]}]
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
