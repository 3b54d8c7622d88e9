// Pairs core words into the two port lanes and keeps the port_tx credits.
module port_tx
  import amadora_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_port,
  input  logic                  rst_port_n,

  input  logic                  ow_valid,
  input  logic [WORD_BITS-1:0]  ow_word,
  input  logic [2:0]            ow_stream,
  input  logic                  ow_sof,
  input  logic                  ow_eof,
  input  logic [4:0]            ow_bytes,
  input  logic                  ow_error,

  output logic [9:0]            credit_add,
  output logic                  credit_reload,
  output logic                  tx_enabled,

  output logic [1:0]            port_tx_valid,
  output logic [511:0]          port_tx_data,
  output logic [5:0]            port_tx_stream,
  output logic [1:0]            port_tx_sof,
  output logic [1:0]            port_tx_eof,
  output logic [9:0]            port_tx_bytes,
  output logic [1:0]            port_tx_error,
  input  logic                  port_tx_ready,
  input  logic [9:0]            port_tx_credit,

  output logic [STREAMS_OUT-1:0] ev_cut_off     // frame left open at the pins by a port reset
);

  // CORE DOMAIN

  logic                 core_alive;
  logic                 phase_toggle;       // port toggle as sampled by the core
  logic                 phase_toggle_q;
  logic                 last_half;          // this core cycle ends on a port edge

  logic                 hold_valid;
  logic [WORD_BITS-1:0] hold_word;
  logic [2:0]           hold_stream;
  logic                 hold_sof;
  logic                 hold_eof;
  logic [4:0]           hold_bytes;
  logic                 hold_error;

  logic [1:0]           lane_valid;
  logic [WORD_BITS-1:0] lane_word   [2];
  logic [2:0]           lane_stream [2];
  logic [1:0]           lane_sof;
  logic [1:0]           lane_eof;
  logic [4:0]           lane_bytes  [2];
  logic [1:0]           lane_error;

  logic                 port_toggle;
  logic                 ready_q;
  logic                 reload_now;
  logic [1:0]           report_now  [STREAMS_OUT];

  // PORT PHASE
  // The toggle is sampled as a timed synchronous path, as both clocks come from one PLL.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_alive     <= 1'b0;
      phase_toggle   <= 1'b0;
      phase_toggle_q <= 1'b0;
    end else begin
      core_alive     <= 1'b1;
      phase_toggle   <= port_toggle;
      phase_toggle_q <= phase_toggle;
    end
  end

  assign last_half = phase_toggle ^ phase_toggle_q;

  // PAIRING
  // The word of the first half of a port cycle waits in the hold register. The port
  // register takes it with the word of the second half straight from the mux output.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= ow_valid && !last_half;
  end

  always_ff @(posedge clk_core) begin
    if (!last_half) begin
      hold_word   <= ow_word;
      hold_stream <= ow_stream;
      hold_sof    <= ow_sof;
      hold_eof    <= ow_eof;
      hold_bytes  <= ow_bytes;
      hold_error  <= ow_error;
    end
  end

  assign lane_valid[0]  = hold_valid || ow_valid;
  assign lane_valid[1]  = hold_valid && ow_valid;
  assign lane_word[0]   = hold_valid ? hold_word : ow_word;
  assign lane_stream[0] = hold_valid ? hold_stream : ow_stream;
  assign lane_sof[0]    = hold_valid ? hold_sof : ow_sof;
  assign lane_eof[0]    = hold_valid ? hold_eof : ow_eof;
  assign lane_bytes[0]  = hold_valid ? hold_bytes : ow_bytes;
  assign lane_error[0]  = hold_valid ? hold_error : ow_error;
  assign lane_word[1]   = ow_word;
  assign lane_stream[1] = ow_stream;
  assign lane_sof[1]    = ow_sof;
  assign lane_eof[1]    = ow_eof;
  assign lane_bytes[1]  = ow_bytes;
  assign lane_error[1]  = ow_error;

  // CREDIT EVENTS
  // Port-side events hold for a whole port cycle, so they are taken at its middle edge only.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_enabled    <= 1'b0;
      credit_reload <= 1'b0;
      credit_add    <= 10'd0;
    end else begin
      tx_enabled    <= ready_q;
      credit_reload <= reload_now && !last_half;
      for (int s = 0; s < STREAMS_OUT; s++)
        credit_add[2*s +: 2] <= last_half ? 2'd0 : report_now[s];
    end
  end

  // CUT-OFF EVENTS
  // The port side marks for one port cycle the streams whose frame it leaves
  // open, and the core counts each rising bit once.
  logic [STREAMS_OUT-1:0] reset_open;
  logic [STREAMS_OUT-1:0] reset_open_q;
  logic [STREAMS_OUT-1:0] reset_open_d;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_open_q <= '0;
      reset_open_d <= '0;
    end else begin
      reset_open_q <= reset_open;
      reset_open_d <= reset_open_q;
    end
  end

  assign ev_cut_off = reset_open_q & ~reset_open_d;

  // PORT DOMAIN

  logic                   ready_d;
  logic                   rise;
  logic [1:0]             grant_q  [STREAMS_OUT];
  logic                   core_up;
  logic                   core_live;
  logic [STREAMS_OUT-1:0] open_frame;
  logic [STREAMS_OUT-1:0] cut;          // open frame whose core side was reset
  logic [3:0]             count    [STREAMS_OUT];
  logic [3:0]             pending  [STREAMS_OUT];

  logic [1:0]             send;
  logic [STREAMS_OUT-1:0] lane_hot    [2];
  logic [STREAMS_OUT-1:0] send_hot    [2];
  logic [2:0]             send_stream [2];
  logic [1:0]             send_sof;
  logic [1:0]             send_eof;
  logic [4:0]             send_bytes  [2];
  logic [1:0]             send_error;
  logic [1:0]             send_end;     // lane carries a closing eof with error
  logic [STREAMS_OUT-1:0] open_mid;     // open after lane 0
  logic [STREAMS_OUT-1:0] open_next;
  logic [STREAMS_OUT-1:0] ended;
  logic [STREAMS_OUT-1:0] end_want;
  logic [STREAMS_OUT-1:0] end_first_hot;
  logic [STREAMS_OUT-1:0] end_second_hot;
  logic [2:0]             end_first;
  logic [2:0]             end_second;
  logic                   end_first_valid;
  logic                   end_second_valid;

  // INPUT REGISTERS
  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      port_toggle <= 1'b0;
      ready_q     <= 1'b0;
      ready_d     <= 1'b0;
      core_up     <= 1'b0;
      for (int s = 0; s < STREAMS_OUT; s++)
        grant_q[s] <= 2'd0;
    end else begin
      port_toggle <= !port_toggle;
      ready_q     <= port_tx_ready;
      ready_d     <= ready_q;
      core_up     <= core_alive;
      for (int s = 0; s < STREAMS_OUT; s++)
        grant_q[s] <= port_tx_credit[2*s +: 2];
    end
  end

  assign rise      = ready_q && !ready_d;
  assign core_live = core_up && !(|cut);

  // CLOSING WORDS
  // After a core reset each frame left open gets an eof with error, as soon as it has
  // a credit. The core gets no credit back until all of them are out, so the lanes are free.
  always_comb begin
    for (int s = 0; s < STREAMS_OUT; s++)
      end_want[s] = cut[s] && (count[s] != 4'd0);
    end_first        = 3'd0;
    end_first_hot    = '0;
    end_first_valid  = 1'b0;
    end_second       = 3'd0;
    end_second_hot   = '0;
    end_second_valid = 1'b0;
    for (int s = STREAMS_OUT - 1; s >= 0; s--) begin
      if (end_want[s]) begin
        end_second       = end_first;
        end_second_hot   = end_first_hot;
        end_second_valid = end_first_valid;
        end_first        = 3'(s);
        end_first_hot    = 5'(1 << s);
        end_first_valid  = 1'b1;
      end
    end
  end

  // LANE SELECTION
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < STREAMS_OUT; s++)
        lane_hot[l][s] = (lane_stream[l] == 3'(s));
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      send[l]        = 1'b0;
      send_hot[l]    = lane_hot[l];
      send_stream[l] = lane_stream[l];
      send_sof[l]    = lane_sof[l];
      send_eof[l]    = lane_eof[l];
      send_bytes[l]  = lane_bytes[l];
      send_error[l]  = lane_error[l];
      send_end[l]    = 1'b0;
    end
    open_mid = open_frame;
    if (!core_live && (lane_valid == 2'b00)) begin
      send[0]        = ready_q && end_first_valid;
      send_hot[0]    = end_first_hot;
      send_stream[0] = end_first;
      send[1]        = ready_q && end_second_valid;
      send_hot[1]    = end_second_hot;
      send_stream[1] = end_second;
      for (int l = 0; l < 2; l++) begin
        send_sof[l]   = 1'b0;
        send_eof[l]   = 1'b1;
        send_bytes[l] = 5'd0;
        send_error[l] = 1'b1;
        send_end[l]   = 1'b1;
      end
    end else begin
      send[0] = ready_q && lane_valid[0];
      send[1] = ready_q && lane_valid[1];
      if (send[0])
        open_mid = lane_eof[0] ? (open_frame & ~lane_hot[0]) : (open_frame | lane_hot[0]);
    end
  end

  always_comb begin
    open_next = open_mid;
    if (send[1])
      open_next = send_eof[1] ? (open_mid & ~send_hot[1]) : (open_mid | send_hot[1]);
    ended = '0;
    for (int l = 0; l < 2; l++) begin
      if (send[l] && send_end[l])
        ended = ended | send_hot[l];
    end
    open_next = open_next & ~ended;
  end

  // FRAME STATE
  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      open_frame <= '0;
      cut        <= '0;
    end else if (!ready_q) begin
      open_frame <= '0;
      cut        <= '0;
    end else begin
      open_frame <= open_next;
      cut        <= (cut | (core_up ? '0 : open_frame)) & ~ended;
    end
  end

  // The word on the pins at the reset edge is not taken, so the frames left
  // open are those that were open one port cycle before it.
  logic [STREAMS_OUT-1:0] open_taken;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n)
      open_taken <= '0;
    else
      open_taken <= open_frame;
  end

  always_ff @(posedge clk_port)
    reset_open <= (!rst_port_n && ready_q) ? open_taken : '0;

  // CREDITS
  // count is what the neighbor has granted less what left the pins. pending is the
  // part the core has not been told of yet. While the core is down or closing
  // frames, pending follows count, so the core starts again from the true figure.
  for (genvar s = 0; s < STREAMS_OUT; s++) begin : g_credit
    logic [1:0] lanes_out;
    logic [5:0] count_sum;
    logic [3:0] count_next;
    logic [5:0] pending_sum;

    assign lanes_out = {1'b0, send[0] && send_hot[0][s]} + {1'b0, send[1] && send_hot[1][s]};
    assign count_sum = {2'd0, count[s]} + {4'd0, grant_q[s]} - {4'd0, lanes_out};

    always_comb begin
      if (!ready_q)
        count_next = 4'd0;
      else if (rise)
        count_next = 4'(PORT_TX_CREDITS);
      else if (count_sum > 6'd15)
        count_next = 4'd15;
      else
        count_next = count_sum[3:0];
    end

    assign pending_sum = {2'd0, pending[s]} + {4'd0, grant_q[s]};
    assign report_now[s] = (core_live && !rise) ? ((pending_sum > 6'd3) ? 2'd3 : pending_sum[1:0]) : 2'd0;

    always_ff @(posedge clk_port) begin
      if (!rst_port_n) begin
        count[s]   <= 4'd0;
        pending[s] <= 4'd0;
      end else begin
        count[s] <= count_next;
        if (!ready_q)
          pending[s] <= 4'd0;
        else if (!core_live)
          pending[s] <= count_next;
        else if (rise)
          pending[s] <= 4'd0;
        else if (pending_sum - {4'd0, report_now[s]} > 6'd15)
          pending[s] <= 4'd15;
        else
          pending[s] <= 4'(pending_sum - {4'd0, report_now[s]});
      end
    end
  end

  assign reload_now = rise && core_live;

  // OUTPUT REGISTER
  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      port_tx_valid  <= 2'b00;
      port_tx_stream <= 6'd0;
      port_tx_sof    <= 2'b00;
      port_tx_eof    <= 2'b00;
      port_tx_bytes  <= 10'd0;
      port_tx_error  <= 2'b00;
    end else begin
      // Sideband is zero on an empty lane, so no pin but the data is ever unknown.
      port_tx_valid <= send;
      for (int l = 0; l < 2; l++) begin
        port_tx_stream[3*l +: 3] <= send[l] ? send_stream[l] : 3'd0;
        port_tx_sof[l]           <= send[l] && send_sof[l];
        port_tx_eof[l]           <= send[l] && send_eof[l];
        port_tx_bytes[5*l +: 5]  <= send[l] ? send_bytes[l] : 5'd0;
        port_tx_error[l]         <= send[l] && send_error[l];
      end
    end
  end

  always_ff @(posedge clk_port) begin
    for (int l = 0; l < 2; l++)
      port_tx_data[WORD_BITS*l +: WORD_BITS] <= send_end[l] ? '0 : lane_word[l];
  end

endmodule
