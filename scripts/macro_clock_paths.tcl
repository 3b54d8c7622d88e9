# Probe of the macro clock paths on a routed database: for each hang buffer
# (macro_clock_buffer_*), its tap net and driver, the distances from the
# driver to the buffer and from the buffer to the SRAM pin, and in each of
# the ECO trim's scenes the pin's lead over its tree's mean register arrival
# and the delay of each piece: driver to buffer input (leg), the buffer, and
# buffer to pin (wire). Readings are the ECO stage's, with its derates.
# Run in the router with the flow's environment, for example:
#   FLOW_DIR=flow PLATFORM_DIR=... RESULTS_DIR=/tmp/probe REPORTS_DIR=/tmp/probe \
#   STAGE_IN=build/amadora_rob/6_eco.odb SPEF_FILE=build/amadora_rob/6_eco.spef \
#   SDC_FILE=constraints/func.sdc SHIFT_SDC_FILE=constraints/shift.sdc OUT=paths.txt <router> -exit THIS
# The router's command is in tools/README.rst. Run record "R25 to R28".
set clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock_queries.tcl
read_spef $::env(SPEF_FILE)

# A reading that the timer does not give stops the probe, rather than
# counting as zero as the flow's own iterm_arrival does.
proc strict_arrival {iterm scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins [$iterm getName]]}
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival at [$iterm getName] in scene $scene"
  }
  return $late
}
set block [ord::get_db_block]
set trim_scenes {ss ff shift_ss shift_ff}
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc loc {inst} { set b [$inst getBBox]; return [list [expr {([$b xMin]+[$b xMax])/2000.0}] [expr {([$b yMin]+[$b yMax])/2000.0}]] }
proc iloc {iterm} { set r [$iterm getAvgXY]; if {[lindex $r 0]} {return [list [expr {[lindex $r 1]/1000.0}] [expr {[lindex $r 2]/1000.0}]]}; return [loc [$iterm getInst]] }
proc dist {a b} { return [expr {abs([lindex $a 0]-[lindex $b 0])+abs([lindex $a 1]-[lindex $b 1])}] }
set shift_registers {}
dict for {mux entry} [lindex [scan_clock_taps {shift_ss shift_ff}] 1] { lappend shift_registers {*}[lindex $entry 1] }
set shift_means [list [mean_arrival $shift_registers shift_ss] [mean_arrival $shift_registers shift_ff]]
set tree_means {}
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} continue
  set root [tree_root [[$inst findITerm A] getNet]]
  if {![dict exists $tree_means [$root getName]]} {
    set registers [lindex [tree_leaves $root] 1]
    dict set tree_means [$root getName] [list [mean_arrival $registers ss] [mean_arrival $registers ff] {*}$shift_means]
  }
  set means [dict get $tree_means [$root getName]]
  set pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set pin $iterm } }
  set innet [[$inst findITerm A] getNet]
  set drv [net_driver $innet]
  set line [format "%s %s root %s tapnet %s drv %s %s fanout %d" [$inst getName] [[$inst getMaster] getName] [$root getName] [$innet getName] [[$drv getInst] getName] [[[$drv getInst] getMaster] getName] [expr {[llength [$innet getITerms]]-1}]]
  append line [format " d_in %.1f d_out %.1f" [dist [loc [$drv getInst]] [loc $inst]] [dist [loc $inst] [iloc $pin]]]
  foreach scene $trim_scenes mean $means {
    set a_drv [strict_arrival $drv $scene]
    set a_in [strict_arrival [$inst findITerm A] $scene]
    set a_out [strict_arrival [$inst findITerm Y] $scene]
    set a_pin [strict_arrival $pin $scene]
    append line [format " | %s early %.1f drv %.1f leg %.1f buf %.1f wire %.1f" $scene [expr {$mean-$a_pin}] $a_drv [expr {$a_in-$a_drv}] [expr {$a_out-$a_in}] [expr {$a_pin-$a_out}]]
  }
  puts $out "$line [$pin getName]"
}
close $out
