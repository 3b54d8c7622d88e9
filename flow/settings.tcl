# GENERAL
set design amadora_rob
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# CORNERS
# Setup is closed at SS, hold at FF and TT; the derates come with the SDC.
set corners {ss tt ff}

# LIBRARIES
set vt_order {LVT SLVT}                ;# the first Vt gives the flops and clock buffers

# FLOORPLAN
# The outline is fixed at RTL freeze. core_width and core_height are derived
# in the floorplan notes from the scan netlist's area and the expected growth.
set core_width 365.472
set core_height 203.040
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
set macro_m5_pitch 1.080               ;# over the register-file macros
set dense_macro_masters {fakeregfile_64x64}
set m6_width 0.288
set m6_pitch 5.400
set m7_width 0.544
set m7_pitch 10.800
set mesh_width 1.600
set mesh_pitch 7.000                   ;# one VDD and one VSS strap in each pitch
set bump_pitch 35.0
set bump_pad 16.0
set bump_points 5                      ;# source points along the strap under one pad

# SCAN
set scan_chains 16
set scan_twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set scan_domain_order {clk_trunk clk_core clk_ring clk_core clk_port}
set lockup_master DLLx1_ASAP7_75t_L
set scan_out_master AND2x2_ASAP7_75t_L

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
set hang_buffer_delay 18.0             ;# estimate of a macro clock buffer, ps
set hang_wire_delay 0.3                ;# estimate of clock wire delay, ps per um
set hang_tap_reach 70.0                ;# furthest tree buffer whose input net feeds a macro buffer
set tree_delay_buffer BUFx2_ASAP7_75t_SL

# TIMING REPAIR
set setup_margin 10
set hold_margin 5                      ;# at the tree, where hold is first repaired
set route_hold_margin -0.1             ;# just under 0: on global routes only true misses get buffers
set eco_hold_margin 5                  ;# on extracted wires, room for the sign-off's own extraction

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
