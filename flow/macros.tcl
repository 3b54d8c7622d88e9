set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# MACRO PLACEMENT
# Macro origins sit on the M4 tracks in y and on the M5 tracks in x, so every
# left-edge pin is on track whether the macro is mirrored or not. Macros that
# would abut keep macro_gap apart, since their M4 obstructions count as wide
# metal for the spacing rules.
proc place_on_track {inst x y orientation} {
  global core_x core_y
  set track 0.048
  set x [expr {round(($core_x + $x) / $track) * $track}]
  if {$orientation in {MX R180}} {
    # A macro flipped in y has its pins half a track off unless its origin
    # sits half a track off too.
    set y [expr {round(($core_y + $y - $track / 2) / $track) * $track + $track / 2}]
  } else {
    set y [expr {round(($core_y + $y) / $track) * $track}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc track_up {value} {
  return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Names read from the netlist keep the escapes of their brackets.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# TRUNK FIFOS
# Trunk 0 is north. The transmit FIFO sits flush with the west core edge and
# is mirrored, so both FIFOs of a trunk face one channel of pointer logic.
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set trunk_pitch [expr {$core_height / 4.0}]
set fifo_count 0
foreach inst [instances_of fakeregfile_64x64] {
  if {![regexp {g_trunk\[(\d+)\].*u_(tx|rx)_fifo} [plain_name $inst] -> trunk direction]} {
    error "unexpected FIFO instance [$inst getName]"
  }
  set y [expr {$core_height - ($trunk + 1) * $trunk_pitch + ($trunk_pitch - $fifo_height) / 2.0}]
  if {$direction eq "tx"} {
    place_on_track $inst 0 $y MY
  } else {
    place_on_track $inst [track_up [expr {$fifo_width + $fifo_channel}]] $y R0
  }
  incr fifo_count
}

# CONTEXT WAYS AND PAGE-LINK TABLE
# One row on the north side, below the strip of rows that also serves the
# reorder buffer's clock pins. Ways 0 and 1, and ways 2 and 3, face each other
# across a channel that holds the tag compare. The page-link table faces east
# towards the reorder buffer.
lassign [master_size fakeram7_256x34] way_width way_height
lassign [master_size fakeram7_256x32] link_width link_height
set west_end [expr {$west_band_end * $core_width}]
set rob_x [expr {$rob_start * $core_width}]
set way_step [track_up [expr {$way_width + $context_channel}]]
set way_pitch [track_up [expr {$way_step + $way_width + $macro_gap}]]
set row_width [expr {2 * $way_pitch + $link_width}]
set row_x [track_up [expr {$west_end + ($rob_x - $west_end - $row_width) / 2.0}]]
set row_y [expr {$core_height - $rob_edge_strip - $way_height}]
set context_count 0
foreach inst [instances_of fakeram7_256x34] {
  if {![regexp {g_way\[(\d+)\]} [plain_name $inst] -> way]} {
    error "unexpected context instance [$inst getName]"
  }
  set pair [expr {$way / 2}]
  set x [expr {$row_x + $pair * $way_pitch}]
  if {$way % 2 == 0} {
    place_on_track $inst $x $row_y MY
  } else {
    place_on_track $inst [expr {$x + $way_step}] $row_y R0
  }
  incr context_count
}
foreach inst [instances_of fakeram7_256x32] {
  place_on_track $inst [expr {$row_x + 2 * $way_pitch}] $row_y MY
  incr context_count
}

# REORDER BUFFER
# Column pair s holds slice s of every bank, so the read mux of each 64-bit
# lane sits in the corridor right below or above its column. Banks 0 to 3
# form the north block, 4 to 7 the south block, and banks 2, 3, 6 and 7 take
# the rows next to the corridor. The clock pin is at the top of a
# macro, so the rows that face away from the corridor are flipped and a
# strip of rows runs along the core edge: every clock pin then has rows
# within a few microns for its buffer.
lassign [master_size fakeram_256x64] rob_width rob_height
set rob_end_x [expr {$rob_end * $core_width}]
set rob_x [track_up $rob_x]
set channel [expr {($rob_end_x - $rob_x - 8 * $rob_width - 3 * $macro_gap) / 4.0}]
if {$channel < $rob_channel_min} {
  error "reorder buffer field too narrow: pin channel $channel um"
}
set rob_step [expr {[track_up [expr {$rob_width + $channel}]] - 0.048}]
set rob_pitch [track_up [expr {$rob_step + $rob_width + $macro_gap}]]
set channel [expr {$rob_step - $rob_width}]
set rob_count 0
foreach inst [instances_of fakeram_256x64] {
  if {![regexp {g_bank\[(\d+)\]\.g_slice\[(\d+)\]} [plain_name $inst] -> bank slice]} {
    error "unexpected reorder buffer instance [plain_name $inst]"
  }
  set north [expr {$bank < 4}]
  set inner [expr {($bank % 4) / 2}]
  set side [expr {$bank % 2}]
  if {$north} {
    set y [expr {$core_height - $rob_edge_strip - (1 + $inner) * $rob_height - $inner * $macro_gap}]
    set flipped $inner
  } else {
    set y [expr {$rob_edge_strip + $inner * ($rob_height + $macro_gap)}]
    set flipped [expr {1 - $inner}]
  }
  set x [expr {$rob_x + $slice * $rob_pitch}]
  if {$side == 0} {
    place_on_track $inst $x $y [expr {$flipped ? "R180" : "MY"}]
  } else {
    place_on_track $inst [expr {$x + $rob_step}] $y [expr {$flipped ? "MX" : "R0"}]
  }
  incr rob_count
}

puts "macros placed: $fifo_count FIFOs, $context_count context and link, $rob_count reorder buffer, pin channel [format %.2f $channel] um"
if {$fifo_count != 8 || $context_count != 5 || $rob_count != 32} {
  error "macro count differs from the floorplan"
}
