source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EAST BAND DENSITY
# The port registers, ingress buffer and pairing fan out to 512-bit buses, so
# the band is held well under the average density to leave room for wires.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set east_band [create_blockage -region [list [expr {$core_x + $rob_end * $core_width}] $core_margin $core_right $core_top] \
  -max_density [expr {round($east_band_density * 100)}] -soft]

# FIRST PLACEMENT
# The density blockage serves the placer only; the taps under it would fail
# the legality check.
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
scan_stitch

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
