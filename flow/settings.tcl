# GENERAL
set design amadora_rob
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set grid 0.004                         ;# manufacturing grid of the kit

# CORNERS
# Setup is closed at SS, hold at FF and TT. The SRAM views are typical only.
set corners {ss tt ff}
set setup_corner ss
set hold_corners {ff tt}
set cell_derate 0.05
set net_derate 0.05
set macro_derate 0.10

# SYNTHESIS
set vt_order {LVT SLVT}                ;# the first Vt gives the flops and clock buffers
set slvt_share_max 0.28

# FLOORPLAN
# The outline is fixed at RTL freeze. core_width and core_height are derived
# in the floorplan notes from the scan netlist's area and the expected growth.
set core_width 377.568
set core_height 209.520
set core_margin 2.160                  ;# die edge to core, eight rows
set utilization_target 0.62
set utilization_tolerance 0.03
set macro_halo 1.0
set macro_gap 0.144                     ;# between macros back to back, over the wide-metal spacing
set short_row_min 14.0                 ;# rows shorter than this get no taps, so they are removed
set tap_distance 25

# Bands, as shares of the core width
set west_band_end 0.118
set rob_start 0.397
set rob_end 0.838
set fifo_channel 18.0                  ;# between the two FIFOs of a trunk, holds both pointer halves
set context_channel 16.0               ;# between the face-to-face context ways
set rob_channel_min 3.0                ;# shared pin channel of a face-to-face pair
set rob_edge_strip 4.32                ;# rows between the core edge and the macro rows, for their clock buffers

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# POWER
set rail_width 0.018
set m5_width 0.120
set m5_pitch 5.400
set m6_width 0.288
set m6_pitch 5.400
set m7_width 0.544
set m7_pitch 10.800
set mesh_width 1.600
set mesh_pitch 17.500                  ;# one VDD and one VSS strap in each pitch
set bump_pitch 35.0
set bump_pad 16.0
set bump_points 5                      ;# source points along the strap under one pad

# PLACEMENT
set place_density 0.68
set east_band_density 0.45

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx4_ASAP7_75t_SL
set macro_clock_buffer_sizes {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_max_skew 30
set macro_clock_early 40               ;# macros are clocked this much ahead of the flops
set balance_tolerance 8
set tree_delay_buffer BUFx2_ASAP7_75t_SL

# TIMING REPAIR
set setup_margin 10
set hold_margin 5
set hold_buffer_share_max 0.06
set hold_buffer_cell BUFx2_ASAP7_75t_L

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.50 M3 0.35 M4 0.30 M5 0.25 M6 0.20 M7 0.20}
set route_end_iteration 64
set filler_cells {}
foreach vt {L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$vt
  }
}
