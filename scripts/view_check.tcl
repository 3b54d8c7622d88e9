set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set letters [string toupper $corner]
set role $::env(ROLE)
set output [open $::env(OUTPUT) w]
set_cmd_units -time ps -capacitance fF

# LIBRARIES
# The port driver of the constraints is an RVT buffer, needed in every role.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${letters}_nldm_220122.lib.gz
if {$role eq "views"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEWS)/amadora_rob.lef
  read_liberty $::env(VIEWS)/amadora_rob_$corner.lib
} else {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $letters]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
# In the views role the block is one cell under a top whose ports have the
# block's names, so the budgets apply to the top's ports unchanged.
if {$role eq "views"} {
  read_verilog $::env(TOP)
  link_design view_top

  # LEF and Liberty pins
  set lef_pins {}
  set supplies {}
  foreach mterm [[[ord::get_db] findMaster amadora_rob] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  set liberty_pins {}
  set ports [[lindex [get_lib_cells amadora_rob_$corner/amadora_rob] 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend liberty_pins [[$members next] name]
      }
      $members finish
    } elseif {[$port name] ni $supplies} {
      lappend liberty_pins [$port name]
    }
  }
  $ports finish
  foreach pin $lef_pins {
    if {$pin ni $liberty_pins} {
      puts $output "view_mismatch $pin in the LEF, not in the Liberty view"
    }
  }
  foreach pin $liberty_pins {
    if {$pin ni $lef_pins} {
      puts $output "view_mismatch $pin in the Liberty view, not in the LEF"
    }
  }
} else {
  read_verilog $::env(NETLIST)
  link_design amadora_rob
}
if {$role in {block flat}} {
  read_spef $::env(SPEF)
}

# CONSTRAINTS
# The block's own constraints find their reference registers on the loaded
# wires, as sign-off does. A hand-off SDC is read with nothing sourced, and
# whatever the reader says of it is kept.
if {$role eq "block"} {
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC)} message]
  set said [sta::redirect_string_end]
  if {$failed} {
    puts $output "sdc_error [string map {\n { }} $message]"
  }
  foreach line [split $said \n] {
    if {[regexp -nocase {^\[?(warning|error)} $line]} {
      puts $output "sdc_message $line"
    }
  }
}
if {$role eq "read"} {
  puts $output "end"
  close $output
  exit
}
set_operating_conditions -analysis_type on_chip_variation

# MINIMUM PERIOD
# The block's own figure covers its paths between registers; the view holds
# the same figure as a check on each clock pin.
if {$role eq "block"} {
  foreach clock [all_clocks] {
    puts $output "period [get_name $clock] [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]"
  }
} elseif {$role eq "views"} {
  sta::redirect_string_begin
  report_check_types -min_period -max_count 100
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^block/(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s} $line -> pin period]} {
      puts $output "period $pin $period"
    }
  }
}

# SLACK BY PORT GROUP
# One figure a group, direction and check: the worst path from the group's
# inputs or to its outputs, or "none" where no constrained path is found.
proc worst {side args} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {group patterns} {port_rx {port_rx_*} port_tx {port_tx_*} trunk {trunk_rx_* trunk_tx_*} ring {ring_*}} {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach side {max min} {
    puts $output "figure $group in $side [worst $side -from $inputs]"
    puts $output "figure $group out $side [worst $side -to $outputs]"
  }
}
puts $output "end"
close $output
