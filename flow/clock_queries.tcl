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
