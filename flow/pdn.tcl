# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the mesh on M7 to M9 that the
# bumps feed. M8 and M9 are as resistive as M7 on this kit, so the mesh is
# dense; it carries no signals. The M6-M7 and M8-M9 vias get a wider cut
# pitch than the default arrays, which break the V6 spacing rule and the GDS
# check on V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -pitch $mesh_pitch -offset 2.000 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -pitch $mesh_pitch -offset 2.000 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across each macro; the core M5 straps run
# over them and take them down. The trunk FIFO register files draw twice an
# SRAM's current through a macro half as wide, which two core straps a rail
# cannot carry within the drop limit, so they get M5 straps of their own at
# a fifth of the core pitch.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $dense_macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# BUMPS
# Flip-chip pads on a square array for each net at the bump pitch. The VSS
# array is offset from the VDD array by half the bump pitch in y and by one
# mesh strap in x, so that pads of the two nets stay 17.9 um apart and both
# nets have a column over the trunk FIFO register files at the west edge,
# which draw the densest current. Each pad is modelled as source points along
# the M9 strap under it, those off the die left out; the sign-off takes them
# from bumps.csv.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set strap_x {}
foreach net {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      }
    }
  }
  dict set strap_x $net [lsort -real -unique $xs]
}
set bumps [open $results/bumps.csv w]
puts $bumps "net,layer,x,y"
set bump_count {VDD 0 VSS 0}
set first [lindex [dict get $strap_x VDD] 0]
foreach net {VDD VSS} x_shift [list 0.0 [expr {-$mesh_pitch / 2.0}]] y_first [list [expr {$bump_pitch / 4.0}] [expr {3.0 * $bump_pitch / 4.0}]] {
  set xs [dict get $strap_x $net]
  for {set target [expr {$first + $x_shift - $bump_pitch}]} {$target <= $die_width} {set target [expr {$target + $bump_pitch}]} {
    if {$target < 0} {
      continue
    }
    set x [lindex $xs 0]
    foreach strap $xs {
      if {abs($strap - $target) < abs($x - $target)} {
        set x $strap
      }
    }
    for {set y $y_first} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set point 0} {$point < $bump_points} {incr point} {
        set point_y [expr {$y + ($point - ($bump_points - 1) / 2.0) * $bump_pad / ($bump_points - 1)}]
        if {$point_y >= 1.0 && $point_y <= $die_height - 1.0} {
          puts $bumps [format "%s,M9,%.3f,%.3f" $net $x $point_y]
        }
      }
      dict incr bump_count $net
    }
  }
}
close $bumps
puts "bumps: [dict get $bump_count VDD] VDD, [dict get $bump_count VSS] VSS at $bump_pitch um"
