set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# FINAL DATABASE
# The DEF is written before extraction, which drops the router's patches.
write_def $results/6_final.def
write_db $results/6_final.odb
write_verilog $results/6_final.v

# CHECKS
check_placement
drt::check_drc -output_file $reports/7_final_drc.rpt
check_antennas -report_file $reports/7_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# PARASITICS AND TIMING
use_extraction 6_final
report_stage 7_final
report_clock_latency > $reports/7_final_latency.rpt
report_power -scene tt > $reports/7_final_power.rpt

# HAND-OFF VIEWS
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
write_sdc $results/views/$design.sdc

# DESIGN RULES
# Sign-off holds the test_mode and scan_en nets to the limits too, although
# both modes hold them constant. They are reported with that case analysis
# lifted, so this comes after the views.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_limits.rpt
