set platform $env(PLATFORM_DIR)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $env(THREADS)

# LIBRARIES
# The first Vt read gives the flops and the clock buffers, and the first file
# sets the units, so LVT comes first and the macros last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)

# SOURCES
set parameters {}
foreach {name value} $env(SYNTH_PARAMS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $env(TOP) -include $env(RTL_INCLUDE) {*}$parameters {*}$env(SYNTH_FILES)

# REGISTERS
# The window and the ingress buffer are flop arrays well over the default
# memory limit. Every register keeps its name and its polarity, so that the scan swap, the
# equivalence check and the clock-domain check all pair the same flops.
set_memory_limit 262144
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# CONSTRAINTS AND ESTIMATE
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)
set_layout_estimate -figures [list derate 0.05 leak_price $env(LEAK_PRICE)]

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# The equivalence check finds the registers that clock gating and the keep
# policy moved only with these hints; without them it ran out of budget.
write_hints $out_dir/hints

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
