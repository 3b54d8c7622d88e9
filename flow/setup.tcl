set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $threads

# LIBRARIES
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64}
set vt_tags {LVT L SLVT SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_order {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

proc corner_libraries {corner} {
  global platform vt_order macro_masters
  set letters [string toupper $corner]
  set files {}
  foreach vt $vt_order {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $letters]
    }
  }
  # The port driver that the constraints name is an RVT buffer; RVT cells are
  # never placed.
  lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${letters}_nldm_220122.lib.gz
  # The SRAM views are typical only and serve every corner under a wider derate.
  foreach macro $macro_masters {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(STAGE_IN)
  link_design $design
}

# DON'T USE
# The fractional drives crowd the pins, DFFHQx4 has no scan twin, the
# decap-style clock gates are left to the tree and RVT is not in the mix.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_* SDFL* *_ASAP7_75t_R}]

# The delay cells are freed for hold repair: one gives the delay of several
# buffers, which keeps the hold buffers inside their share of the area.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}]

# CONSTRAINTS
# Both modes are timed at every corner, so hold repair also covers the scan
# chains. The constraints carry their own derates. Behind the clock tree the
# port budgets count from the mean register arrival, which the SDC finds when
# clock_tree_built is set.
set sdc_file $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)
proc read_constraints {} {
  global sdc_file shift_sdc_file corners
  read_sdc -mode func $sdc_file
  set modes func
  if {$shift_sdc_file ne ""} {
    read_sdc -mode shift $shift_sdc_file
    if {![llength [get_scenes -modes shift *]]} {
      foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
      }
    }
    lappend modes shift
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
read_constraints

# The mean register arrival that the port budgets count from is only right
# with the tree's wires known, so behind the tree the constraints are read
# again once parasitics are estimated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_constraints
}

# WIRE RC
# The kit's clock wire estimate assumes thin layers; the tree is routed on M5
# and above, so it is estimated on M5. M8 and M9 carry only power but need a
# resistance for the grid analysis.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# TOOL HOOKS
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# SHARED STEPS
proc save_stage {name {def 0}} {
  global results
  write_db $results/$name.odb
  if {$def} {
    write_def $results/$name.def
  }
}

# Worst setup (max) or hold (min) slack over every corner of both modes.
proc worst_over_scenes {kind} {
  global corners
  set worst 1e30
  foreach corner $corners {
    foreach scene [list $corner shift_$corner] {
      if {$kind eq "max" && $scene ne $corner} {
        continue
      }
      set worst [expr {min($worst, [worst_slack -$kind -scene $scene])}]
    }
  }
  return $worst
}

# The timer takes extracted parasitics through a SPEF file.
proc use_extraction {name} {
  global platform results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

proc report_stage {name} {
  global reports corners
  set file [open $reports/$name.rpt w]
  puts $file "stage $name"
  foreach corner $corners {
    puts $file [format "func %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  foreach corner $corners {
    puts $file [format "shift %s hold_wns %.1f hold_tns %.1f" $corner \
      [worst_slack -min -scene shift_$corner] [total_negative_slack -min -scene shift_$corner]]
  }

  # Hold buffers are the repair's own (named hold*); their budget is a share
  # of standard-cell area. SLVT is capped as a share of the cell count.
  set cells 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr slvt
    }
  }
  puts $file [format "cells %d cell_area %.1f hold_buffers %d hold_area %.1f hold_share %.2f%% slvt %d slvt_share %.1f%%" \
    $cells $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / max(1.0, $cell_area)}] \
    $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  close $file
  report_design_area >> $reports/$name.rpt
  report_cell_usage >> $reports/$name.rpt
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance} > $reports/${name}_setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/${name}_hold.rpt
  report_checks -path_delay min -scenes shift_ff -group_path_count 10 -format full_clock_expanded > $reports/${name}_shift_hold.rpt
}
