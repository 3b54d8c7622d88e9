// Receive link of one trunk member, which writes trunk_rx beats into the egress FIFO and returns credits.
module trunk_rx_link
  import amadora_pkg::*;
(
  input  logic        clk_trunk,
  input  logic        rst_trunk_n,
  input  logic        core_ready,       // core domain

  // LINK PINS
  input  logic        trunk_rx_valid,
  input  logic        trunk_rx_sof,
  input  logic        trunk_rx_eof,
  input  logic        trunk_rx_error,
  input  logic [63:0] trunk_rx_data,
  input  logic [2:0]  trunk_rx_bytes,
  output logic        trunk_rx_ready,
  output logic        trunk_rx_credit,

  // FIFO WRITE SIDE
  output logic        w_en,
  output logic [63:0] w_data,
  output logic [5:0]  w_side,
  input  logic [6:0]  w_free,
  input  logic        w_usable
);

  // INPUT REGISTERS
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_side;

  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= trunk_rx_valid;
    end
  end

  always_ff @(posedge clk_trunk) begin
    beat_data <= trunk_rx_data;
    beat_side <= {trunk_rx_sof, trunk_rx_eof, trunk_rx_error, trunk_rx_bytes};
  end

  // FIFO WRITE
  // A beat that lands after ready has fallen was sent before the fabric saw
  // it fall, and is dropped as the credit rules allow.
  assign w_en   = beat_valid && trunk_rx_ready && w_usable;
  assign w_data = beat_data;
  assign w_side = beat_side;

  // READY
  // Ready rises only on an empty FIFO, because the fabric then holds the
  // full initial credit of 64 beats.
  logic core_ready_seen;
  logic ready_next;

  sync_bit u_sync_core_ready (
    .clk  (clk_trunk),
    .rst_n(rst_trunk_n),
    .d    (core_ready),
    .q    (core_ready_seen)
  );

  assign ready_next = w_usable && core_ready_seen
                   && (trunk_rx_ready || (w_free == 7'(TRUNK_RX_CREDITS)));

  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      trunk_rx_ready <= 1'b0;
    end else begin
      trunk_rx_ready <= ready_next;
    end
  end

  // CREDIT RETURN
  // Beats read by the core are counted as writes minus the FIFO fill. All
  // counts restart at zero while ready is low.
  logic [6:0] written;
  logic [6:0] read_total;
  logic [6:0] returned;
  logic       credit_next;

  assign credit_next = trunk_rx_ready && w_usable && (read_total != returned);

  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      written         <= 7'd0;
      read_total      <= 7'd0;
      returned        <= 7'd0;
      trunk_rx_credit <= 1'b0;
    end else if (!trunk_rx_ready) begin
      written         <= 7'd0;
      read_total      <= 7'd0;
      returned        <= 7'd0;
      trunk_rx_credit <= 1'b0;
    end else begin
      written         <= written + {6'd0, w_en};
      read_total      <= written + w_free - 7'(TRUNK_RX_CREDITS);
      returned        <= returned + {6'd0, credit_next};
      trunk_rx_credit <= credit_next;
    end
  end

endmodule
