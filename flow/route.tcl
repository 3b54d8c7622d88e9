set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/5_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage 5_global_route

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20 -warn_on_max_buffer_count
detailed_placement
check_placement
# The detailed router only starts on a design that the global router could
# route without overflow.
global_route -start_incremental
set overflow [catch {global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt} message]
estimate_parasitics -global_routing
report_stage 5_global_route_repaired
if {$overflow && ![info exists ::env(ROUTE_ANYWAY)]} {
  save_stage 5_global_route
  error "global route overflow, no detailed route: $message"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 0

# FILL
filler_placement $filler_cells
global_connect
check_placement

save_stage 5_route 1
