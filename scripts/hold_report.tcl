# LIBRARIES AND LAYOUT
# The sign-off's own set-up: its library list, its export of the layout and
# its extraction, read again once the constraints have asked for clock
# arrivals, because the timer keeps the reduced net models of that first read.
foreach library [split [string trim [read [open $::env(LIBERTY_LIST)]]] \n] {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)
set_cmd_units -time ps

# OUTPUT
set output [open $::env(OUTPUT).part w]
proc emit {args} {
  global output
  puts $output [join $args \t]
}

proc owner {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_full_name $clock]
}

set check $::env(CHECK)
set hold_buffers [get_cells -quiet hold*]
emit worst $check [worst_slack -$check]

# ENDPOINTS
# One path an endpoint, the worst, with its clocks and the cells at both ends.
if {$check eq "min"} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    emit endpoint [$path_end check_role] [get_property $path_end slack] \
      [get_full_name $end_pin] [owner $end_pin] [get_full_name $start_pin] [owner $start_pin] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]
  }
}

# HOLD BUFFERS
# At SS each buffer's output pin carries the worst setup slack of the paths
# through it.
foreach cell $hold_buffers {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {$check eq "max"} {
    emit buffer [get_full_name $cell] [get_property $pin slack_max]
  }
}

# FANOUT CONES
if {[info exists ::env(CONES)] && $::env(CONES)} {
  foreach cell $hold_buffers {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    emit cone [get_full_name $cell] {*}[lmap sink [get_fanout -from $pin -endpoints_only -flat] { get_full_name $sink }]
  }
}

emit end
close $output
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
