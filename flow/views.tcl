set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# One corner of the functional mode is loaded in this session. The port
# driver is left out, since the timing model would count it into every arc.
set corner [lindex $corners 0]
read_spef $results/6_final.spef
set_drive 0 [all_inputs]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
