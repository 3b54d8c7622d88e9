set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# TRUNKS, WEST
# Each bus is four equal slices, one per trunk member; trunk 0 is north.
set trunk_pins {{} {} {} {}}
foreach name [port_names trunk_*] {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    error "trunk port without a member index: $name"
  }
  set width [llength [get_ports "$bus\[*\]"]]
  set trunk [expr {$bit / ($width / 4)}]
  lset trunk_pins $trunk [concat [lindex $trunk_pins $trunk] [list $name]]
}
set trunk_pitch [expr {$core_height / 4.0}]
for {set trunk 0} {$trunk < 4} {incr trunk} {
  set top [expr {$core_y + $core_height - $trunk * $trunk_pitch}]
  set bottom [expr {$top - $trunk_pitch}]
  set_io_pin_constraint -pin_names [lindex $trunk_pins $trunk] \
    -region left:[format %.3f $bottom]-[format %.3f $top]
}

# PORT GROUP, EAST
set_io_pin_constraint -pin_names [port_names {port_rx_* port_tx_*}] -region right:*

# RING, CLOCKS, RESETS AND TEST, NORTH
# The clocks enter at the middle of the north edge, which shortens the trunk
# of each tree to the far corners.
set middle [expr {$die_right / 2.0}]
set_io_pin_constraint -pin_names [port_names {clk_* scan_clk}] \
  -region top:[format %.3f [expr {$middle - 10.0}]]-[format %.3f [expr {$middle + 10.0}]]
set north [port_names {ring_* scan_in* scan_out* scan_en rst_* test_mode}]
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 4.0 -min_distance 2 -min_distance_in_tracks
