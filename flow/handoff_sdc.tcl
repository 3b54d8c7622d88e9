set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# EXTRACTED WIRES
# The budgets' reference registers are picked by their clock arrival, so the
# constraints are read once more with the hand-off parasitics loaded.
read_spef $::env(SPEF_FILE)
read_constraints

set corner [lindex $corners 0]
set sdc_out $::env(HANDOFF_SDC)
file mkdir [file dirname $sdc_out]
write_sdc -digits 4 $sdc_out.raw

# PORT BUDGETS
# Each budget counts from a register clock pin inside the block, which the
# chip cannot see. It is written against the clock at the block's pin, moved
# by that register's arrival at this corner: added to an input's delay and
# taken from an output's. As the timer does with a reference pin, -max takes
# the late arrival and -min the early one, in both directions.
proc clock_arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at $pin"
  }
  return $value
}

set raw [open $sdc_out.raw]
set sdc [open $sdc_out w]
puts $sdc "# Mode [file rootname [file tail $sdc_file]], corner $corner. Port delays count from the clock at the block's pins and hold the block's own clock arrival."
set references {}
while {[gets $raw line] >= 0} {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
          -> command direction value options pin ports]} {
    if {[string match *-reference_pin* $line]} {
      error "reference pin left in: $line"
    }
    puts $sdc $line
    continue
  }
  set sides [lmap side {min max} { if {[regexp -- "-$side\\M" $options]} { set side } else { continue } }]
  if {![llength $sides]} {
    set sides {min max}
    set options "$options -min"
  }
  foreach side $sides {
    if {![dict exists $references $pin]} {
      dict set references $pin [list [clock_arrival $pin min] [clock_arrival $pin max]]
    }
    set arrival [lindex [dict get $references $pin] [expr {$side eq "max"}]]
    regsub -- {-(min|max)\M} $options "-$side" options
    set shifted [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    puts $sdc [format "%s %.4f %s %s" $command $shifted $options $ports]
  }
}
close $raw
close $sdc
file delete $sdc_out.raw

dict for {pin arrivals} $references {
  puts "reference $corner $pin early [lindex $arrivals 0] late [lindex $arrivals 1]"
}
