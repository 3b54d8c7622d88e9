// Chooses one word a cycle for the port among the cut-through streams and stream 4.
module output_mux
  import amadora_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  cw_valid,
  input  logic [WORD_BITS-1:0]  cw_word,
  input  logic [1:0]            cw_stream,
  input  logic                  cw_sof,
  input  logic                  cw_eof,
  input  logic [4:0]            cw_bytes,
  input  logic                  cw_error,
  input  logic                  cw_cut,         // closing word of a frame cut at its gather
  output logic [3:0]            cut_ready,

  input  logic                  s4_valid,
  input  logic [WORD_BITS-1:0]  s4_word,
  input  logic                  s4_sof,
  input  logic                  s4_eof,
  input  logic [4:0]            s4_bytes,
  input  logic                  s4_error,
  input  logic                  s4_cut,
  output logic                  s4_ready,

  output logic                  ow_valid,
  output logic [WORD_BITS-1:0]  ow_word,
  output logic [2:0]            ow_stream,
  output logic                  ow_sof,
  output logic                  ow_eof,
  output logic [4:0]            ow_bytes,
  output logic                  ow_error,
  output logic                  ow_cut,

  input  logic [9:0]            credit_add,     // 2 bits a stream
  input  logic                  tx_enabled,     // port side running, registered
  input  logic                  port_running,   // port side running, this cycle
  input  logic [STREAMS_OUT-1:0] cut_rest,      // frame cut at the pins, rest to be dropped

  output logic                  out_eof,
  output logic [2:0]            out_stream
);

  logic [3:0]  credit      [STREAMS_OUT];
  logic [3:0]  credit_next [STREAMS_OUT];
  logic [STREAMS_OUT-1:0] open_frame;     // sof has left, eof not yet
  logic [STREAMS_OUT-1:0] discard;        // drop words up to the eof
  logic [STREAMS_OUT-1:0] discard_next;
  logic [STREAMS_OUT-1:0] sent;
  logic [STREAMS_OUT-1:0] moved_on;
  logic        s4_waiting;

  logic        cw_take;
  logic        s4_take;
  logic        moved;
  logic [2:0]  stream;
  logic        sof;
  logic        eof;
  logic        drop;

  // ARBITRATION
  // cut_ready promises to take a word in the next cycle, because the merge registers
  // the word it grants, so a cut-through word is always taken. Stream 4 takes the free
  // cycles, and once it has waited it gets a turn by cut_ready going low.
  assign cw_take  = cw_valid;
  assign s4_ready = !cw_take && (discard[4] || (tx_enabled && (credit[4] != 4'd0)));
  assign s4_take  = s4_valid && s4_ready;
  assign moved    = cw_take || s4_take;
  assign stream   = cw_take ? {1'b0, cw_stream} : 3'd4;
  assign sof      = cw_take ? cw_sof : s4_sof;
  assign eof      = cw_take ? cw_eof : s4_eof;
  assign drop     = discard[stream];

  // PER STREAM
  for (genvar s = 0; s < STREAMS_OUT; s++) begin : g_stream
    logic [5:0] sum;

    assign moved_on[s] = moved && (stream == s);
    assign sent[s]     = moved_on[s] && !drop;
    assign sum         = {2'd0, credit[s]} + {4'd0, credit_add[2*s +: 2]} - {5'd0, sent[s]};

    always_comb begin
      if (!tx_enabled)
        credit_next[s] = 4'd0;
      else if (sum > 6'd15)
        credit_next[s] = 4'd15;
      else
        credit_next[s] = sum[3:0];
    end

    // Only a frame that had begun at the pins when the port stopped is dropped
    // to its eof. Every other word goes on to port_tx, which keeps it.
    assign discard_next[s] = (discard[s] || (cut_rest[s] && open_frame[s])) && !(moved_on[s] && eof);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        credit[s]     <= 4'd0;
        open_frame[s] <= 1'b0;
        discard[s]    <= 1'b0;
      end else begin
        credit[s]  <= credit_next[s];
        discard[s] <= discard_next[s];
        if (moved_on[s])
          open_frame[s] <= !eof && (sof || open_frame[s]);
      end
    end
  end

  assign s4_waiting = s4_valid && !s4_take && (discard_next[4] || (tx_enabled && (credit_next[4] != 4'd0)));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cut_ready <= 4'd0;
    end else begin
      // A word granted under the present cut_ready is still to come and uses a credit
      // first. A dropping stream is granted every other cycle, so the word after its
      // eof is never granted without a credit. port_running stops the grants one
      // cycle before tx_enabled does, which keeps the words in flight at a stop
      // within the three that port_tx can hold.
      for (int t = 0; t < 4; t++)
        cut_ready[t] <= !s4_waiting
                        && ((port_running && (credit_next[t] > {3'd0, cut_ready[t]}))
                            || (discard_next[t] && !cut_ready[t]));
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ow_valid <= 1'b0;
      out_eof  <= 1'b0;
    end else begin
      ow_valid <= moved && !drop;
      out_eof  <= moved && eof;
    end
  end

  always_ff @(posedge clk_core) begin
    ow_word    <= cw_take ? cw_word : s4_word;
    ow_stream  <= stream;
    ow_sof     <= sof;
    ow_eof     <= eof;
    ow_bytes   <= cw_take ? cw_bytes : s4_bytes;
    ow_error   <= cw_take ? cw_error : s4_error;
    ow_cut     <= cw_take ? cw_cut : s4_cut;
    out_stream <= stream;
  end

endmodule
