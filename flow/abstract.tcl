source [file join [file dirname [info script]] setup.tcl]

file mkdir [file dirname $::env(LEF_FILE)]
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
