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
  input  logic                  ow_cut,
  input  logic                  out_eof,

  output logic [9:0]            credit_add,
  output logic                  tx_enabled,
  output logic                  port_running,
  output logic [STREAMS_OUT-1:0] cut_rest,

  output logic [1:0]            port_tx_valid,
  output logic [511:0]          port_tx_data,
  output logic [5:0]            port_tx_stream,
  output logic [1:0]            port_tx_sof,
  output logic [1:0]            port_tx_eof,
  output logic [9:0]            port_tx_bytes,
  output logic [1:0]            port_tx_error,
  input  logic                  port_tx_ready,
  input  logic [9:0]            port_tx_credit,

  output logic [3:0]            ev_cut_off      // frames cut off, counted this cycle
);

  // CORE DOMAIN

  logic                 core_alive;
  logic                 phase_toggle;       // port toggle as sampled by the core
  logic                 phase_toggle_q;
  logic                 last_half;          // this core cycle ends on a port edge

  logic [1:0]           lane_valid;
  logic [WORD_BITS-1:0] lane_word   [2];
  logic [2:0]           lane_stream [2];
  logic [1:0]           lane_sof;
  logic [1:0]           lane_eof;
  logic [4:0]           lane_bytes  [2];
  logic [1:0]           lane_error;
  logic [1:0]           lane_cut;

  logic [WORD_BITS-1:0] queue_word   [3];
  logic [2:0]           queue_stream [3];
  logic [4:0]           queue_bytes  [3];
  logic [3:0]           queue_side   [3];   // sof, eof, error, cut
  logic [2:0]           queue_held;
  logic [2:0]           queue_dead;         // word of a cut frame, dropped at the head

  logic                 port_toggle;
  logic                 ready_q;
  logic                 ready_d;
  logic                 port_reset_seen;    // the last port edge was in reset
  logic [STREAMS_OUT-1:0] open_frame;
  logic                 credit_live;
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

  // STOP AND RESTART
  // When ready_q falls, up to three words are still on their way from the mux,
  // and the lanes of that port cycle are not sent. They all wait in the queue
  // below and leave first once ready has been high for a port cycle. The mux
  // gets no credit until the queue is empty.
  logic ready_seen;
  logic restart;
  logic stopped;
  logic stop_start;
  logic steady;

  assign stopped      = restart || !ready_q;
  assign stop_start   = ready_seen && !ready_q;
  assign steady       = ready_q && ready_d;
  assign port_running = !stopped;

  // CUT FRAMES
  // A frame that had begun at the pins when the port stopped is dropped to its
  // eof, here for the words already past the mux and in the mux for the rest.
  logic [STREAMS_OUT-1:0] eof_queued;
  logic [STREAMS_OUT-1:0] set_rest;
  logic [STREAMS_OUT-1:0] drop_now;
  logic [STREAMS_OUT-1:0] reset_cut;    // cut by a port reset, which counts the frame
  logic [STREAMS_OUT-1:0] reset_cut_now;
  logic                   ow_live;

  always_comb begin
    eof_queued = '0;
    for (int i = 0; i < 3; i++)
      if (queue_held > 3'(i) && queue_side[i][2])
        eof_queued[queue_stream[i]] = 1'b1;
  end

  assign set_rest      = (stop_start ? open_frame : '0) & ~eof_queued;
  assign drop_now      = cut_rest | set_rest;
  assign reset_cut_now = reset_cut | (port_reset_seen ? set_rest : '0);
  assign ow_live       = ow_valid && !drop_now[ow_stream];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready_seen <= 1'b0;
      cut_rest   <= '0;
      reset_cut  <= '0;
    end else begin
      ready_seen <= ready_q;
      for (int s = 0; s < STREAMS_OUT; s++) begin
        if (out_eof && (ow_stream == 3'(s))) begin
          cut_rest[s]  <= 1'b0;
          reset_cut[s] <= 1'b0;
        end else begin
          cut_rest[s]  <= drop_now[s];
          reset_cut[s] <= reset_cut_now[s];
        end
      end
    end
  end

  // QUEUE
  // In normal running entry 0 is the hold register of the pairing. The word of
  // the first half of a port cycle waits there, and the port register takes it
  // with the word of the second half straight from the mux output.
  logic [3:0]           ow_side;
  logic [1:0]           send_core;
  logic [1:0]           popped;
  logic                 pushed;
  logic [2:0]           held_next;
  logic [2:0]           dead_mark;

  assign ow_side = {ow_sof, ow_eof, ow_error, ow_cut};

  assign lane_word[0]   = (queue_held != 3'd0) ? queue_word[0] : ow_word;
  assign lane_stream[0] = (queue_held != 3'd0) ? queue_stream[0] : ow_stream;
  assign lane_bytes[0]  = (queue_held != 3'd0) ? queue_bytes[0] : ow_bytes;
  assign {lane_sof[0], lane_eof[0], lane_error[0], lane_cut[0]} = (queue_held != 3'd0) ? queue_side[0] : ow_side;
  assign lane_word[1]   = (queue_held >= 3'd2) ? queue_word[1] : ow_word;
  assign lane_stream[1] = (queue_held >= 3'd2) ? queue_stream[1] : ow_stream;
  assign lane_bytes[1]  = (queue_held >= 3'd2) ? queue_bytes[1] : ow_bytes;
  assign {lane_sof[1], lane_eof[1], lane_error[1], lane_cut[1]} = (queue_held >= 3'd2) ? queue_side[1] : ow_side;

  always_comb begin
    if (queue_held == 3'd0) begin
      lane_valid = {1'b0, ow_live};
    end else if (queue_held == 3'd1) begin
      lane_valid = queue_dead[0] ? 2'b00 : {ow_live, 1'b1};
    end else begin
      lane_valid = queue_dead[0] ? 2'b00 : {!queue_dead[1], 1'b1};
    end
  end

  // lanes that the port register takes at the coming port edge
  assign send_core = (last_half && steady) ? lane_valid : 2'b00;

  always_comb begin
    popped = 2'd0;
    if (queue_held != 3'd0 && queue_dead[0])
      popped = 2'd1;
    else if (queue_held == 3'd1)
      popped = {1'b0, send_core[0]};
    else if (queue_held >= 3'd2)
      popped = {1'b0, send_core[0]} + {1'b0, send_core[1]};
    pushed = ow_live && !((queue_held == 3'd0 && send_core[0]) || (queue_held == 3'd1 && send_core[1]));
    held_next = queue_held - {1'b0, popped} + {2'b00, pushed};
  end

  // At a stop, queued words of a frame that has begun at the pins up to its eof
  // are dropped from the head.
  always_comb begin
    logic [STREAMS_OUT-1:0] ended_before;
    ended_before = '0;
    for (int i = 0; i < 3; i++) begin
      dead_mark[i] = queue_dead[i]
                     || (stop_start && open_frame[queue_stream[i]] && !ended_before[queue_stream[i]]);
      if (queue_side[i][2])
        ended_before[queue_stream[i]] = 1'b1;
    end
  end

  // Each entry takes the entry popped places behind it, or the pushed word.
  logic [WORD_BITS-1:0] shift_word   [3];
  logic [2:0]           shift_stream [3];
  logic [4:0]           shift_bytes  [3];
  logic [3:0]           shift_side   [3];
  logic [2:0]           shift_dead;
  logic [2:0]           shift_keep;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift_word[i]   = ow_word;
      shift_stream[i] = ow_stream;
      shift_bytes[i]  = ow_bytes;
      shift_side[i]   = ow_side;
      shift_dead[i]   = 1'b0;
      shift_keep[i]   = 3'(i) + {1'b0, popped} < queue_held;
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = i; j < 3; j++) begin
        if (shift_keep[i] && (j == i + int'(popped))) begin
          shift_word[i]   = queue_word[j];
          shift_stream[i] = queue_stream[j];
          shift_bytes[i]  = queue_bytes[j];
          shift_side[i]   = queue_side[j];
          shift_dead[i]   = dead_mark[j];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 3; i++) begin
      if (shift_keep[i] || (pushed && (3'(i) == queue_held - {1'b0, popped}))) begin
        queue_word[i]   <= shift_word[i];
        queue_stream[i] <= shift_stream[i];
        queue_bytes[i]  <= shift_bytes[i];
        queue_side[i]   <= shift_side[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_held <= 3'd0;
      queue_dead <= '0;
      restart    <= 1'b0;
    end else begin
      queue_held <= held_next;
      queue_dead <= shift_dead;
      restart <= !ready_q || (restart && !(last_half && steady && (held_next == 3'd0)));
    end
  end

  // CREDIT EVENTS
  // Port-side events hold for a whole port cycle, so they are taken at its middle edge only.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tx_enabled <= 1'b0;
      credit_add <= 10'd0;
    end else begin
      tx_enabled <= !stopped;
      for (int s = 0; s < STREAMS_OUT; s++)
        credit_add[2*s +: 2] <= last_half ? 2'd0 : report_now[s];
    end
  end

  // CUT-OFF EVENTS
  // A closing word that the core drops counts here unless a port reset has
  // counted its frame. One that is sent counts in the port domain once the
  // neighbor has taken it. The count of a port reset is held for one port
  // cycle, and the core takes it in the first cycle it shows.
  logic [1:0] closing_taken;
  logic [3:0] reset_count;
  logic [3:0] reset_count_q;
  logic       reset_count_d;
  logic       closing_dropped;

  assign closing_dropped = out_eof && ow_cut && drop_now[ow_stream] && !reset_cut_now[ow_stream];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_count_q <= 4'd0;
      reset_count_d <= 1'b0;
      ev_cut_off    <= 4'd0;
    end else begin
      reset_count_q <= reset_count;
      reset_count_d <= reset_count_q != 4'd0;
      ev_cut_off    <= (reset_count_d ? 4'd0 : reset_count_q)
                       + (last_half ? 4'd0 : {2'b00, closing_taken})
                       + {3'd0, closing_dropped};
    end
  end

  // PORT DOMAIN

  logic                   rise;
  logic [1:0]             grant_q  [STREAMS_OUT];
  logic                   core_up;
  logic                   core_live;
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

  always_ff @(posedge clk_port)
    port_reset_seen <= !rst_port_n;

  assign rise        = ready_q && !ready_d;
  assign core_live   = core_up && !(|cut);
  assign credit_live = core_live && !stopped;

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
      send[0] = steady && lane_valid[0];
      send[1] = steady && lane_valid[1];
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
  // open_frame is not cleared by the port reset. At the reset edge it takes the
  // lanes as sent, as the core has let them go, and the core reads it in the
  // next port cycle to find the frames it must cut.
  always_ff @(posedge clk_port) begin
    if (!ready_q)
      open_frame <= '0;
    else
      open_frame <= open_next;
  end

  always_ff @(posedge clk_port) begin
    if (!rst_port_n || !ready_q)
      cut <= '0;
    else
      cut <= (cut | (core_up ? '0 : open_frame)) & ~ended;
  end

  // RESET COUNT
  // The neighbor takes no word at the reset edge, nor the one on the pins then.
  // A port reset counts every frame whose eof is in those lanes and every frame
  // still open after them. The count is formed one port cycle after the reset
  // edge from registers, to keep it off the lane selection path.
  logic [1:0] eof_sent;
  logic [1:0] eof_sent_d;
  logic [1:0] closing_sent;
  logic       reset_first;                // the last edge was the first in reset

  always_ff @(posedge clk_port) begin
    eof_sent    <= send & send_eof;
    eof_sent_d  <= eof_sent;
    reset_first <= !rst_port_n && ready_q;
  end

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      closing_sent  <= 2'b00;
      closing_taken <= 2'd0;
    end else begin
      closing_sent  <= send & lane_cut & ~send_end;
      closing_taken <= {1'b0, closing_sent[0]} + {1'b0, closing_sent[1]};
    end
  end

  logic [3:0] reset_sum;

  always_comb begin
    reset_sum = 4'd0;
    for (int s = 0; s < STREAMS_OUT; s++)
      reset_sum = reset_sum + {3'd0, open_frame[s]};
    for (int l = 0; l < 2; l++)
      reset_sum = reset_sum + {3'd0, eof_sent[l]} + {3'd0, eof_sent_d[l]};
  end

  always_ff @(posedge clk_port)
    reset_count <= reset_first ? reset_sum : 4'd0;

  // CREDITS
  // count is what the neighbor has granted less what left the pins. pending is the
  // part the core has not been told of yet. While the core is down, closing frames
  // or restarting after a stop, pending follows count, so the core starts again
  // from the true figure.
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
    assign report_now[s] = credit_live ? ((pending_sum > 6'd3) ? 2'd3 : pending_sum[1:0]) : 2'd0;

    always_ff @(posedge clk_port) begin
      if (!rst_port_n) begin
        count[s]   <= 4'd0;
        pending[s] <= 4'd0;
      end else begin
        count[s] <= count_next;
        if (!ready_q)
          pending[s] <= 4'd0;
        else if (!credit_live)
          pending[s] <= count_next;
        else if (pending_sum - {4'd0, report_now[s]} > 6'd15)
          pending[s] <= 4'd15;
        else
          pending[s] <= 4'(pending_sum - {4'd0, report_now[s]});
      end
    end
  end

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
