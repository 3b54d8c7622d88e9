// Exchange load-balancing and frame-reordering block between a port group and four trunk members.
module amadora_rob
  import amadora_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48
) (
  // CLOCKS, RESETS AND TEST
  input  logic          clk_core,
  input  logic          clk_port,
  input  logic          clk_trunk,
  input  logic          clk_ring,
  input  logic          scan_clk,
  input  logic          rst_core_n,
  input  logic          rst_port_n,
  input  logic          rst_trunk_n,
  input  logic          rst_ring_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // PORT RECEIVE
  input  logic [1:0]    port_rx_valid,
  input  logic [511:0]  port_rx_data,
  input  logic [3:0]    port_rx_stream,
  input  logic [1:0]    port_rx_sof,
  input  logic [1:0]    port_rx_eof,
  input  logic [9:0]    port_rx_bytes,
  input  logic [1:0]    port_rx_error,
  output logic          port_rx_ready,
  output logic [7:0]    port_rx_credit,

  // PORT TRANSMIT
  output logic [1:0]    port_tx_valid,
  output logic [511:0]  port_tx_data,
  output logic [5:0]    port_tx_stream,
  output logic [1:0]    port_tx_sof,
  output logic [1:0]    port_tx_eof,
  output logic [9:0]    port_tx_bytes,
  output logic [1:0]    port_tx_error,
  input  logic          port_tx_ready,
  input  logic [9:0]    port_tx_credit,

  // TRUNK TRANSMIT
  output logic [3:0]    trunk_tx_valid,
  output logic [255:0]  trunk_tx_data,
  output logic [3:0]    trunk_tx_sof,
  output logic [3:0]    trunk_tx_eof,
  output logic [11:0]   trunk_tx_bytes,
  output logic [3:0]    trunk_tx_error,
  input  logic [3:0]    trunk_tx_ready,
  input  logic [3:0]    trunk_tx_credit,

  // TRUNK RECEIVE
  input  logic [3:0]    trunk_rx_valid,
  input  logic [255:0]  trunk_rx_data,
  input  logic [3:0]    trunk_rx_sof,
  input  logic [3:0]    trunk_rx_eof,
  input  logic [11:0]   trunk_rx_bytes,
  input  logic [3:0]    trunk_rx_error,
  output logic [3:0]    trunk_rx_ready,
  output logic [3:0]    trunk_rx_credit,
  input  logic [3:0]    trunk_link_up,

  // REGISTER RING
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_frame,
  input  logic [3:0]    ring_node_id
);

  // CLOCK MUXES
  logic core_clock;
  logic port_clock;
  logic trunk_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux  (.clk_in(clk_core),  .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(core_clock));
  clock_mux u_port_clock_mux  (.clk_in(clk_port),  .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(port_clock));
  clock_mux u_trunk_clock_mux (.clk_in(clk_trunk), .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(trunk_clock));
  clock_mux u_ring_clock_mux  (.clk_in(clk_ring),  .scan_clk(scan_clk), .test_mode(test_mode), .clk_out(ring_clock));

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic port_reset_n;
  logic trunk_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset  (.clk(core_clock),  .rst_pin_n(rst_core_n),  .test_mode(test_mode), .rst_n(core_reset_n));
  reset_sync u_port_reset  (.clk(port_clock),  .rst_pin_n(rst_port_n),  .test_mode(test_mode), .rst_n(port_reset_n));
  reset_sync u_trunk_reset (.clk(trunk_clock), .rst_pin_n(rst_trunk_n), .test_mode(test_mode), .rst_n(trunk_reset_n));
  reset_sync u_ring_reset  (.clk(ring_clock),  .rst_pin_n(rst_ring_n),  .test_mode(test_mode), .rst_n(ring_reset_n));

  // LINK STATUS INTO THE CORE
  logic [3:0] link_up_core;

  for (genvar t = 0; t < TRUNKS; t++) begin : g_link_sync
    sync_bit u_sync (.clk(core_clock), .rst_n(core_reset_n), .d(trunk_link_up[t]), .q(link_up_core[t]));
  end

  // CONFIGURATION AND EVENTS
  logic [3:0]  member_enable;
  logic [15:0] weights;
  logic [7:0]  congest;
  logic [15:0] timeout_step;
  logic        core_ready;
  logic        ev_frame_in;
  logic        ev_resteered;
  logic        ev_discarded;
  logic        ev_cut_through;
  logic        ev_held;
  logic        ev_released;
  logic        ev_late;
  logic        ev_noway;
  logic        ev_stops;
  logic        ev_cut_off;
  logic        ev_lost;
  logic [15:0] ev_lost_count;

  // INGRESS
  logic [3:0]   tx_w_en;
  logic [255:0] tx_w_data;
  logic [23:0]  tx_w_side;
  logic [27:0]  tx_w_free;
  logic [3:0]   tx_w_usable;
  logic [3:0]   tx_w_cleared;

  ingress_path u_ingress (
    .clk_port      (port_clock),
    .rst_port_n    (port_reset_n),
    .clk_core      (core_clock),
    .rst_core_n    (core_reset_n),
    .core_ready    (core_ready),
    .port_rx_valid (port_rx_valid),
    .port_rx_data  (port_rx_data),
    .port_rx_stream(port_rx_stream),
    .port_rx_sof   (port_rx_sof),
    .port_rx_eof   (port_rx_eof),
    .port_rx_bytes (port_rx_bytes),
    .port_rx_error (port_rx_error),
    .port_rx_ready (port_rx_ready),
    .port_rx_credit(port_rx_credit),
    .tx_w_en       (tx_w_en),
    .tx_w_data     (tx_w_data),
    .tx_w_side     (tx_w_side),
    .tx_w_free     (tx_w_free),
    .tx_w_usable   (tx_w_usable),
    .tx_w_cleared  (tx_w_cleared),
    .member_enable (member_enable),
    .weights       (weights),
    .congest       (congest),
    .link_up       (link_up_core),
    .ev_frame_in   (ev_frame_in),
    .ev_resteered  (ev_resteered),
    .ev_discarded  (ev_discarded)
  );

  // TRUNK MEMBERS
  logic [3:0]   rx_r_en;
  logic [255:0] rx_r_data;
  logic [23:0]  rx_r_side;
  logic [27:0]  rx_r_count;
  logic [3:0]   rx_r_usable;
  logic [3:0]   rx_r_cleared;

  for (genvar t = 0; t < TRUNKS; t++) begin : g_trunk
    trunk_member u_member (
      .clk_core       (core_clock),
      .rst_core_n     (core_reset_n),
      .clk_trunk      (trunk_clock),
      .rst_trunk_n    (trunk_reset_n),
      .core_ready     (core_ready),
      .tx_w_en        (tx_w_en[t]),
      .tx_w_data      (tx_w_data[64*t +: 64]),
      .tx_w_side      (tx_w_side[6*t +: 6]),
      .tx_w_free      (tx_w_free[7*t +: 7]),
      .tx_w_usable    (tx_w_usable[t]),
      .tx_w_cleared   (tx_w_cleared[t]),
      .rx_r_en        (rx_r_en[t]),
      .rx_r_data      (rx_r_data[64*t +: 64]),
      .rx_r_side      (rx_r_side[6*t +: 6]),
      .rx_r_count     (rx_r_count[7*t +: 7]),
      .rx_r_usable    (rx_r_usable[t]),
      .rx_r_cleared   (rx_r_cleared[t]),
      .trunk_tx_valid (trunk_tx_valid[t]),
      .trunk_tx_sof   (trunk_tx_sof[t]),
      .trunk_tx_eof   (trunk_tx_eof[t]),
      .trunk_tx_error (trunk_tx_error[t]),
      .trunk_tx_data  (trunk_tx_data[64*t +: 64]),
      .trunk_tx_bytes (trunk_tx_bytes[3*t +: 3]),
      .trunk_tx_ready (trunk_tx_ready[t]),
      .trunk_tx_credit(trunk_tx_credit[t]),
      .trunk_rx_valid (trunk_rx_valid[t]),
      .trunk_rx_sof   (trunk_rx_sof[t]),
      .trunk_rx_eof   (trunk_rx_eof[t]),
      .trunk_rx_error (trunk_rx_error[t]),
      .trunk_rx_data  (trunk_rx_data[64*t +: 64]),
      .trunk_rx_bytes (trunk_rx_bytes[3*t +: 3]),
      .trunk_rx_ready (trunk_rx_ready[t]),
      .trunk_rx_credit(trunk_rx_credit[t])
    );
  end

  // EGRESS
  egress_path #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_egress (
    .clk_core      (core_clock),
    .rst_core_n    (core_reset_n),
    .clk_port      (port_clock),
    .rst_port_n    (port_reset_n),
    .rx_r_en       (rx_r_en),
    .rx_r_data     (rx_r_data),
    .rx_r_side     (rx_r_side),
    .rx_r_count    (rx_r_count),
    .rx_r_usable   (rx_r_usable),
    .rx_r_cleared  (rx_r_cleared),
    .port_tx_valid (port_tx_valid),
    .port_tx_data  (port_tx_data),
    .port_tx_stream(port_tx_stream),
    .port_tx_sof   (port_tx_sof),
    .port_tx_eof   (port_tx_eof),
    .port_tx_bytes (port_tx_bytes),
    .port_tx_error (port_tx_error),
    .port_tx_ready (port_tx_ready),
    .port_tx_credit(port_tx_credit),
    .timeout_step  (timeout_step),
    .core_ready    (core_ready),
    .ev_cut_through(ev_cut_through),
    .ev_held       (ev_held),
    .ev_released   (ev_released),
    .ev_late       (ev_late),
    .ev_noway      (ev_noway),
    .ev_stops      (ev_stops),
    .ev_cut_off    (ev_cut_off),
    .ev_lost       (ev_lost),
    .ev_lost_count (ev_lost_count)
  );

  // REGISTER RING
  logic        acc_req;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        reset_request;   // core reset, held until the node echoes it
  logic        reset_echo;

  ring_node u_ring (
    .clk_ring      (ring_clock),
    .rst_ring_n    (ring_reset_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .ring_node_id  (ring_node_id),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .reset_request (reset_request),
    .reset_echo    (reset_echo)
  );

  reg_file u_registers (
    .clk_core      (core_clock),
    .rst_core_n    (core_reset_n),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .reset_request (reset_request),
    .reset_echo    (reset_echo),
    .member_enable (member_enable),
    .weights       (weights),
    .congest       (congest),
    .timeout_step  (timeout_step),
    .link_up_core  (link_up_core),
    .core_ready    (core_ready),
    .ev_frame_in   (ev_frame_in),
    .ev_resteered  (ev_resteered),
    .ev_discarded  (ev_discarded),
    .ev_cut_through(ev_cut_through),
    .ev_held       (ev_held),
    .ev_released   (ev_released),
    .ev_late       (ev_late),
    .ev_noway      (ev_noway),
    .ev_stops      (ev_stops),
    .ev_cut_off    (ev_cut_off),
    .ev_lost       (ev_lost),
    .ev_lost_count (ev_lost_count)
  );

  // SCAN
  // The chains are stitched after placement, which also gates each scan_out with scan_en.
  assign scan_out = '0;

endmodule
