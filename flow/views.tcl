set clock_tree_built 1

# The timing model would count a port driver into every arc, and the chip
# adds its own, so the constraints must come without set_driving_cell.
set sdc_channel [open $::env(SDC_FILE)]
if {[regexp -line {^\s*set_driving_cell} [read $sdc_channel]]} {
  error "$::env(SDC_FILE) sets a driving cell; timing views are written without one"
}
close $sdc_channel

source [file join [file dirname [info script]] setup.tcl]

# One corner of the functional mode is loaded in this session.
set corner [lindex $corners 0]
read_spef $::env(SPEF_FILE)
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
