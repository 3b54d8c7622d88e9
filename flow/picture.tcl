set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# UNITS
# The highlight colours are fixed by the viewer, one for each group number.
# The first pattern that matches a name decides its group.
set colours {green yellow cyan magenta red dark_green dark_magenta blue}
set units {
  0 {^u_ingress\.}                                             "ingress"
  1 {^g_trunk}                                                 "trunk members"
  2 {^u_egress\.(g_gather|u_merge)}                            "gather and merge"
  3 {^u_egress\.u_rob\.}                                       "reorder buffer"
  4 {^u_egress\.}                                              "egress control and output"
  5 {^(u_ring|u_registers|g_link_sync|u_\w+_reset)}            "ring, registers, resets"
  7 {^(clkbuf_|clockgate|macro_clock_buffer|u_\w+_clock_mux)}  "clock tree and gates"
}

set open {}
set macros 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE BLOCK}} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed in $::env(PICTURE_DEF)"
  }
  if {$type eq "BLOCK"} {
    incr macros
  }
  set name [$inst getName]
  foreach {number pattern label} $units {
    if {[regexp $pattern $name]} {
      set unit($inst) $number
      break
    }
  }
  if {![info exists unit($inst)]} {
    lappend open $inst
  }
}
if {[array size unit] == 0} {
  error "no instance of a known unit in $::env(PICTURE_DEF)"
}

# UNNAMED CELLS
# Synthesis and repair leave most gates without a hierarchical name, so each
# one takes the unit most of its neighbours belong to. Wide nets (resets,
# scan enable, buffer trees) carry no vote because they span every unit.
while {[llength $open] > 0} {
  set decided {}
  set rest {}
  foreach inst $open {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set neighbours [$net getITerms]
      if {[llength $neighbours] > 40} continue
      foreach neighbour $neighbours {
        set other [$neighbour getInst]
        if {[info exists unit($other)]} {
          incr votes($unit($other))
        }
      }
    }
    if {[array size votes] == 0} {
      lappend rest $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
    lappend decided $inst $best
  }
  if {[llength $decided] == 0} break
  array set unit $decided
  set open $rest
}

# COLOUR KEY
foreach {number pattern label} $units {
  set count($number) 0
}
foreach {inst number} [array get unit] {
  incr count($number)
}
set key {}
foreach {number pattern label} $units {
  lappend key [lindex $colours $number] $label $count($number)
}
lappend key gray "buffers spanning units" [llength $open]
puts "Colour key for [file tail $::env(PICTURE_DEF)] (colour, group, cells):"
foreach {colour label cells} $key {
  puts [format "  %-12s %-26s %6d" $colour $label $cells]
}
puts [format "  %-12s %-26s %6d" "dark" "macros in unit colour" $macros]

set total [expr {[array size unit] + [llength $open]}]
if {[llength $open] > 0.05 * $total} {
  error "[llength $open] of $total cells left without a unit"
}

# PICTURE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set resolution $::env(PICTURE_RESOLUTION)
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
file delete $::env(PICTURE_PNG)

gui::show {
  foreach {inst number} [array get unit] {
    gui::highlight_inst [$inst getName] $number
  }

  # DISPLAY
  # Hiding the signal nets would hide their pins too, so only the wires go.
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible $routing
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  if {$routing} {
    gui::set_display_controls "Layers/*" color "#404040"
  }
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false

  # Cells under a few pixels are skipped at coarse resolutions unless the
  # detailed view is on.
  gui::set_display_controls "Misc/Detailed view" visible true

  # CORE OUTLINE
  set left [ord::dbu_to_microns [$core xMin]]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set right [ord::dbu_to_microns [$core xMax]]
  set top [ord::dbu_to_microns [$core yMax]]
  gui::add_ruler $left $top $right $top "core" core_top
  gui::add_ruler $left $bottom $right $bottom "" core_bottom
  gui::add_ruler $left $bottom $left $top "" core_left
  gui::add_ruler $right $bottom $right $top "" core_right

  # KEY BELOW THE DIE
  lappend key white "macros, dark in unit colour" $macros
  set columns [expr {max(1, min(3, int($die_width / $resolution / 600)))}]
  set line [expr {30 * $resolution}]
  set index 0
  foreach {colour label cells} $key {
    set x [expr {($index % $columns) * $die_width / $columns}]
    set y [expr {-(1 + $index / $columns) * $line}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 18 "$label ($cells)"
    incr index
  }

  set margin [expr {40 * $resolution}]
  set legend [expr {($index + $columns - 1) / $columns * $line + $line / 2}]
  set area [list -$margin [expr {-$legend - $margin}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]]
  save_image -resolution $resolution -area $area $::env(PICTURE_PNG)
} false

# CHECK
# Drawn cells take about 0.8 bytes a pixel in the PNG, and outlines, pins
# and the key alone about 0.06, so a picture under 0.2 lost its cells.
set pixels [expr {([lindex $area 2] - [lindex $area 0]) * ([lindex $area 3] - [lindex $area 1]) / $resolution ** 2}]
if {![file exists $::env(PICTURE_PNG)] || [file size $::env(PICTURE_PNG)] < 0.2 * $pixels} {
  error "no layout drawn in $::env(PICTURE_PNG)"
}
