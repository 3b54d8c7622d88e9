set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING ON EXTRACTED WIRES
use_extraction 6_eco_before
report_stage 6_eco_before

# REPAIR
# Only the last misses are left here, and the ends that meet hold by less
# than eco_hold_margin. Fillers make way for the new cells, the changed nets
# are routed again and everything else keeps its wires.
set setup_misses [expr {[worst_over_scenes max] < 0}]
set hold_misses [expr {[worst_over_scenes min] < $eco_hold_margin}]
if {$setup_misses || $hold_misses} {
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20 -warn_on_max_buffer_count
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
  filler_placement $filler_cells
  global_connect
  use_extraction 6_eco
}

report_stage 6_eco
save_stage 6_eco
