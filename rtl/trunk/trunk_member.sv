// One trunk member with its ingress and egress two-clock FIFOs and trunk links.
module trunk_member (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_trunk,
  input  logic        rst_trunk_n,
  input  logic        core_ready,

  // INGRESS, CORE SIDE
  input  logic        tx_w_en,
  input  logic [63:0] tx_w_data,
  input  logic [5:0]  tx_w_side,
  output logic [6:0]  tx_w_free,
  output logic        tx_w_usable,
  output logic        tx_w_cleared,

  // EGRESS, CORE SIDE
  input  logic        rx_r_en,
  output logic [63:0] rx_r_data,
  output logic [5:0]  rx_r_side,
  output logic [6:0]  rx_r_count,
  output logic        rx_r_usable,
  output logic        rx_r_cleared,

  // TRUNK TRANSMIT
  output logic        trunk_tx_valid,
  output logic        trunk_tx_sof,
  output logic        trunk_tx_eof,
  output logic        trunk_tx_error,
  output logic [63:0] trunk_tx_data,
  output logic [2:0]  trunk_tx_bytes,
  input  logic        trunk_tx_ready,
  input  logic        trunk_tx_credit,

  // TRUNK RECEIVE
  input  logic        trunk_rx_valid,
  input  logic        trunk_rx_sof,
  input  logic        trunk_rx_eof,
  input  logic        trunk_rx_error,
  input  logic [63:0] trunk_rx_data,
  input  logic [2:0]  trunk_rx_bytes,
  output logic        trunk_rx_ready,
  output logic        trunk_rx_credit
);

  // INGRESS
  logic        tx_r_en;
  logic [63:0] tx_r_data;
  logic [5:0]  tx_r_side;
  logic [6:0]  tx_r_count;
  logic        tx_r_usable;
  logic        tx_r_cleared;

  trunk_fifo u_tx_fifo (
    .wclk     (clk_core),
    .wrst_n   (rst_core_n),
    .rclk     (clk_trunk),
    .rrst_n   (rst_trunk_n),
    .w_en     (tx_w_en),
    .w_data   (tx_w_data),
    .w_side   (tx_w_side),
    .w_free   (tx_w_free),
    .w_usable (tx_w_usable),
    .w_cleared(tx_w_cleared),
    .r_en     (tx_r_en),
    .r_data   (tx_r_data),
    .r_side   (tx_r_side),
    .r_count  (tx_r_count),
    .r_usable (tx_r_usable),
    .r_cleared(tx_r_cleared)
  );

  trunk_tx_link u_tx_link (
    .clk_trunk      (clk_trunk),
    .rst_trunk_n    (rst_trunk_n),
    .r_en           (tx_r_en),
    .r_data         (tx_r_data),
    .r_side         (tx_r_side),
    .r_count        (tx_r_count),
    .r_usable       (tx_r_usable),
    .r_cleared      (tx_r_cleared),
    .trunk_tx_valid (trunk_tx_valid),
    .trunk_tx_sof   (trunk_tx_sof),
    .trunk_tx_eof   (trunk_tx_eof),
    .trunk_tx_error (trunk_tx_error),
    .trunk_tx_data  (trunk_tx_data),
    .trunk_tx_bytes (trunk_tx_bytes),
    .trunk_tx_ready (trunk_tx_ready),
    .trunk_tx_credit(trunk_tx_credit)
  );

  // EGRESS
  logic        rx_w_en;
  logic [63:0] rx_w_data;
  logic [5:0]  rx_w_side;
  logic [6:0]  rx_w_free;
  logic        rx_w_usable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rx_w_cleared;    // ready falls with usable
  /* verilator lint_on UNUSEDSIGNAL */

  trunk_rx_link u_rx_link (
    .clk_trunk      (clk_trunk),
    .rst_trunk_n    (rst_trunk_n),
    .core_ready     (core_ready),
    .trunk_rx_valid (trunk_rx_valid),
    .trunk_rx_sof   (trunk_rx_sof),
    .trunk_rx_eof   (trunk_rx_eof),
    .trunk_rx_error (trunk_rx_error),
    .trunk_rx_data  (trunk_rx_data),
    .trunk_rx_bytes (trunk_rx_bytes),
    .trunk_rx_ready (trunk_rx_ready),
    .trunk_rx_credit(trunk_rx_credit),
    .w_en           (rx_w_en),
    .w_data         (rx_w_data),
    .w_side         (rx_w_side),
    .w_free         (rx_w_free),
    .w_usable       (rx_w_usable)
  );

  trunk_fifo u_rx_fifo (
    .wclk     (clk_trunk),
    .wrst_n   (rst_trunk_n),
    .rclk     (clk_core),
    .rrst_n   (rst_core_n),
    .w_en     (rx_w_en),
    .w_data   (rx_w_data),
    .w_side   (rx_w_side),
    .w_free   (rx_w_free),
    .w_usable (rx_w_usable),
    .w_cleared(rx_w_cleared),
    .r_en     (rx_r_en),
    .r_data   (rx_r_data),
    .r_side   (rx_r_side),
    .r_count  (rx_r_count),
    .r_usable (rx_r_usable),
    .r_cleared(rx_r_cleared)
  );

endmodule
