source [file join [file dirname [info script]] setup.tcl]

# OUTLINE
# The core is snapped so that rows (0.27 um) and the M4 tracks (0.048 um) meet
# at its edges, which keeps macros flush with the core on track.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set core_width [snap_up $core_width 0.432]
set core_height [snap_up $core_height 2.160]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source $flow_dir/macros.tcl

# TAPS
# Rows left shorter than the tap rule allows beside a macro are removed, so
# no cell can land out of reach of a tap.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $short_row_min

# PINS
source $flow_dir/pins.tcl

source $flow_dir/clock_muxes.tcl

# CLOCK MUXES
# The four clock muxes stand side by side in the top row under the clock
# pins, so scan_clk reaches them together and the trees start level.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set mux_y [expr {[$core yMax] - round($row_height * $dbu)}]
set mux_x [expr {([$core xMin] + [$core xMax]) / 2}]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box yMax] > $mux_y && [$box yMin] < $mux_y + round($row_height * $dbu)} {
      lappend occupied [list [$box xMin] [$box xMax]]
    }
  }
}
set mux_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $mux_y} {
    set mux_orient [$row getOrient]
  }
}
set site [expr {round($site_width * $dbu)}]
set mux_x [expr {$mux_x - ($mux_x - [$core xMin]) % $site}]
foreach port {clk_core clk_port clk_trunk clk_ring} {
  set mux ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set mux [$iterm getInst]
  }
  set width [[$mux getMaster] getWidth]
  while {1} {
    set clash 0
    foreach span $occupied {
      if {$mux_x < [lindex $span 1] && $mux_x + $width > [lindex $span 0]} {
        set clash 1
      }
    }
    if {!$clash} {
      break
    }
    incr mux_x $site
  }
  $mux setOrient $mux_orient
  $mux setLocation $mux_x $mux_y
  $mux setPlacementStatus FIRM
  lappend occupied [list $mux_x [expr {$mux_x + $width}]]
  incr mux_x [expr {$width + 2 * $site}]
}

# SCAN FLOPS
source $flow_dir/scan.tcl
scan_swap

# POWER GRID
source $flow_dir/pdn.tcl

report_design_area
save_stage 2_floorplan 1
