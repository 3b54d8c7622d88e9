set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(CORNER)]
set output [open $::env(OUTPUT) w]

# LIBRARIES
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design amadora_rob
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, which would leave shift mode's gated registers without a clock.
# scan_en is released here, since it steers no clock mux.
unset_case_analysis [get_ports scan_en]

# Arrivals are nominal: the constraints' derates are for paths, not for the
# tree targets.
unset_timing_derate

# SINKS
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# One line a sink: sink CLOCK KIND PIN ARRIVAL_PS, with KIND flop, latch,
# gate or macro.
proc emit {clock kind pin} {
  global output
  set value [arrival $pin]
  if {$value eq ""} {
    puts $output "unreached $clock $kind [get_full_name $pin]"
  } else {
    puts $output [format "sink %s %s %s %.2f" $clock $kind [get_full_name $pin] $value]
  }
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      emit $name flop $pin
    }
  }
  foreach pin [all_registers -clock $name -clock_pins -level_sensitive] {
    emit $name latch $pin
  }
  puts $output "clock $name"
}

# Clock gates take the clock of the tree that feeds them.
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  set clocks [get_property $pin clocks]
  foreach clock $clocks {
    emit [get_name $clock] gate $pin
  }
  if {![llength $clocks]} {
    puts $output "unreached none gate [get_full_name $pin]"
  }
}

# Macro clock pins by name, since a two-port macro has two.
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![regexp {^[rw]?clk$} [get_name $pin]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    foreach clock $clocks {
      emit [get_name $clock] macro $pin
    }
    if {![llength $clocks]} {
      puts $output "unreached none macro [get_full_name $pin]"
    }
  }
}
puts $output "end"
close $output
