// Transmit link of one trunk member, which drains the ingress FIFO onto trunk_tx under the fabric's credits.
module trunk_tx_link
  import amadora_pkg::*;
(
  input  logic        clk_trunk,
  input  logic        rst_trunk_n,

  // FIFO READ SIDE
  output logic        r_en,
  input  logic [63:0] r_data,
  input  logic [5:0]  r_side,
  input  logic [6:0]  r_count,
  input  logic        r_usable,
  input  logic        r_cleared,

  // LINK PINS
  output logic        trunk_tx_valid,
  output logic        trunk_tx_sof,
  output logic        trunk_tx_eof,
  output logic        trunk_tx_error,
  output logic [63:0] trunk_tx_data,
  output logic [2:0]  trunk_tx_bytes,
  input  logic        trunk_tx_ready,
  input  logic        trunk_tx_credit
);

  localparam int SKID = 2;

  // INPUT REGISTERS
  logic ready_seen;
  logic credit_seen;

  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      ready_seen  <= 1'b0;
      credit_seen <= 1'b0;
    end else begin
      ready_seen  <= trunk_tx_ready;
      credit_seen <= trunk_tx_credit;
    end
  end

  // SKID BUFFER
  // The read decision uses registered state only, so that the ready pin
  // reaches a few control flops and not the macro. Two beats cover the read
  // in flight, because a beat that lands on an empty buffer may leave in the
  // same cycle.
  logic [63:0] skid_data [SKID];
  logic [5:0]  skid_side [SKID];
  logic        head;
  logic        tail;
  logic [1:0]  held;
  logic        in_flight;
  logic        landing;
  logic        end_pending;      // cut frame still owes its eof beat
  logic        frame_open;
  logic [6:0]  credit;
  logic        send;
  logic        send_end;
  logic        consume;
  logic        direct;
  logic        sent_sof;
  logic        sent_eof;
  logic        frame_open_next;

  assign r_en = r_usable && (r_count != 7'd0) && ({1'b0, held} + {2'b0, in_flight} <= 3'd1)
             && !end_pending;
  assign landing = in_flight && !r_cleared;

  always_ff @(posedge clk_trunk) begin
    if (landing) begin
      skid_data[tail] <= r_data;
      skid_side[tail] <= r_side;
    end
  end

  // HEAD BEAT
  logic [63:0] head_data;
  logic [5:0]  head_side;

  assign direct = held == 2'd0;

  assign head_data = direct ? r_data : skid_data[head];
  assign head_side = direct ? r_side : skid_side[head];

  // SEND DECISION
  // The ready pin gates the send without a register, so that no beat is
  // driven after an edge that sampled ready low.
  assign send     = (end_pending || !direct || landing) && trunk_tx_ready && (credit != 7'd0);
  assign send_end = send && end_pending;
  assign consume  = send && !end_pending;
  assign sent_sof = !end_pending && head_side[5];
  assign sent_eof = end_pending || head_side[4];
  assign frame_open_next = send ? (!sent_eof && (sent_sof || frame_open)) : frame_open;

  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      head        <= 1'b0;
      tail        <= 1'b0;
      held        <= 2'd0;
      in_flight   <= 1'b0;
      end_pending <= 1'b0;
      frame_open  <= 1'b0;
    end else begin
      in_flight  <= r_en;
      frame_open <= frame_open_next;
      if (r_cleared) begin
        head        <= 1'b0;
        tail        <= 1'b0;
        held        <= 2'd0;
        end_pending <= frame_open_next;
      end else begin
        if (consume && !direct) begin
          head <= !head;
        end
        if (landing && !(consume && direct)) begin
          tail <= !tail;
        end
        held <= held + {1'b0, landing} - {1'b0, consume};
        if (send_end) begin
          end_pending <= 1'b0;
        end
      end
    end
  end

  // CREDITS
  // A ready that is high when the trunk domain leaves reset counts as a rise,
  // and the count restarts from the initial credits.
  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      credit <= 7'd0;
    end else if (!trunk_tx_ready) begin
      credit <= 7'd0;
    end else if (!ready_seen) begin
      credit <= 7'(TRUNK_TX_CREDITS);
    end else if (credit_seen && !send) begin
      if (credit != 7'd127) begin
        credit <= credit + 7'd1;
      end
    end else if (!credit_seen && send) begin
      credit <= credit - 7'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_trunk) begin
    if (!rst_trunk_n) begin
      trunk_tx_valid <= 1'b0;
      trunk_tx_sof   <= 1'b0;
      trunk_tx_eof   <= 1'b0;
      trunk_tx_error <= 1'b0;
    end else begin
      trunk_tx_valid <= send;
      trunk_tx_sof   <= send && sent_sof;
      trunk_tx_eof   <= send && sent_eof;
      trunk_tx_error <= send && (end_pending || (head_side[4] && head_side[3]));
    end
  end

  always_ff @(posedge clk_trunk) begin
    trunk_tx_data  <= head_data;
    trunk_tx_bytes <= end_pending ? 3'd0 : head_side[2:0];
  end

endmodule
