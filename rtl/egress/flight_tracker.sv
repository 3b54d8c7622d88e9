// Frames decided onto an output stream that have not yet ended at the port output.
module flight_tracker #(
  parameter int CUT_DEPTH     = 4,
  parameter int RELEASE_DEPTH = 8
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  // CUT-THROUGH DECISIONS
  input  logic          trk_push,
  input  logic [1:0]    trk_stream,
  input  logic          trk_has_slot,
  input  logic [9:0]    trk_slot,
  input  logic [17:0]   trk_tag,
  input  logic [15:0]   trk_next,
  input  logic          trk_wanted,      // the exchange may have a frame held behind this one
  output logic [3:0]    cut_full,

  // HOLD DECISIONS
  input  logic          hold_valid,
  input  logic [9:0]    hold_slot,
  input  logic          hold_at_next,    // held with the count E, behind a frame still leaving
  input  logic [15:0]   hold_count,

  // STREAM 4, FROM THE RELEASE QUEUE HEAD
  input  logic          rel_push,
  input  logic [9:0]    rel_slot,
  output logic          rel_full,

  // END AT THE PORT OUTPUT
  input  logic          out_eof,
  input  logic [2:0]    out_stream,

  // PROBE OF ONE SET
  input  logic [7:0]    probe_set,
  output logic [15:0]   probe_cut,       // bit 4s+w for way w in flight on stream s
  output logic [3:0]    probe_release,   // way in flight on stream 4
  input  logic [9:0]    probe_slot,
  output logic          slot_on_cut,

  // BROADCAST REQUEST
  output logic          bc_req,
  output logic [9:0]    bc_slot,
  output logic [17:0]   bc_tag,
  output logic [15:0]   bc_count
);

  localparam int CUT_BITS     = $clog2(CUT_DEPTH);
  localparam int RELEASE_BITS = $clog2(RELEASE_DEPTH);

  // CUT-THROUGH STREAMS
  logic [3:0]  slot_hit;
  logic [3:0]  pop_valid;
  logic [3:0]  pop_has_slot;
  logic [3:0]  pop_wanted;
  logic [9:0]  pop_slot  [4];
  logic [17:0] pop_tag   [4];
  logic [15:0] pop_next  [4];

  for (genvar s = 0; s < 4; s++) begin : g_cut
    logic                has_slot [CUT_DEPTH];
    logic [9:0]          slot     [CUT_DEPTH];
    logic [17:0]         tag      [CUT_DEPTH];
    logic [15:0]         next     [CUT_DEPTH];
    logic [CUT_DEPTH-1:0] live;
    logic [CUT_DEPTH-1:0] wanted;
    logic [CUT_BITS-1:0] head;
    logic [CUT_BITS-1:0] tail;
    logic [CUT_BITS:0]   count;
    logic                push;
    logic                pop;

    assign push = trk_push && (trk_stream == s) && (count != (CUT_BITS+1)'(CUT_DEPTH));
    assign pop  = out_eof && (out_stream == s) && (count != 0);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
        live  <= '0;
      end else begin
        if (push) begin
          tail       <= tail + 1'b1;
          live[tail] <= 1'b1;
        end
        if (pop) begin
          head       <= head + 1'b1;
          live[head] <= 1'b0;
        end
        count <= count + {{CUT_BITS{1'b0}}, push} - {{CUT_BITS{1'b0}}, pop};
      end
    end

    // A frame ending with nothing of its exchange held requests no broadcast,
    // which keeps in-order traffic out of the release loop.
    // A frame held with the count E makes the frames ahead of it broadcast
    // that count, which differs from their own after a restart.
    always_ff @(posedge clk_core) begin
      for (int i = 0; i < CUT_DEPTH; i++) begin
        if (hold_valid && live[i] && (slot[i] == hold_slot)) begin
          wanted[i] <= 1'b1;
          if (hold_at_next)
            next[i] <= hold_count;
        end
      end
      if (push) begin
        wanted[tail]   <= trk_wanted;
        has_slot[tail] <= trk_has_slot;
        slot[tail]     <= trk_slot;
        tag[tail]      <= trk_tag;
        next[tail]     <= trk_next;
      end
    end

    assign cut_full[s]     = (count == (CUT_BITS+1)'(CUT_DEPTH));
    assign pop_valid[s]    = pop;
    assign pop_has_slot[s] = has_slot[head];
    assign pop_wanted[s]   = wanted[head];
    assign pop_slot[s]     = slot[head];
    assign pop_tag[s]      = tag[head];
    assign pop_next[s]     = next[head];

    // Each stream's probe is formed in its own variable and then assigned to
    // its slice, because a shared vector written by several processes is read
    // by synthesis as one driver per process.
    logic       stream_hit;
    logic [3:0] stream_ways;

    always_comb begin
      stream_hit  = 1'b0;
      stream_ways = 4'd0;
      for (int i = 0; i < CUT_DEPTH; i++) begin
        if (live[i] && has_slot[i] && (slot[i] == probe_slot))
          stream_hit = 1'b1;
        if (live[i] && has_slot[i] && (slot[i][9:2] == probe_set))
          stream_ways[slot[i][1:0]] = 1'b1;
      end
    end

    assign slot_hit[s]         = stream_hit;
    assign probe_cut[4*s +: 4] = stream_ways;
  end

  assign slot_on_cut = |slot_hit;

  // STREAM 4
  logic [9:0]              release_slot [RELEASE_DEPTH];
  logic [RELEASE_DEPTH-1:0] release_live;
  logic [RELEASE_BITS-1:0] release_head;
  logic [RELEASE_BITS-1:0] release_tail;
  logic [RELEASE_BITS:0]   release_count;
  logic                    release_push;
  logic                    release_pop;

  assign release_push = rel_push && (release_count != (RELEASE_BITS+1)'(RELEASE_DEPTH));
  assign release_pop  = out_eof && (out_stream == 3'd4) && (release_count != 0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_head  <= '0;
      release_tail  <= '0;
      release_count <= '0;
      release_live  <= '0;
    end else begin
      if (release_push) begin
        release_tail               <= release_tail + 1'b1;
        release_live[release_tail] <= 1'b1;
      end
      if (release_pop) begin
        release_head               <= release_head + 1'b1;
        release_live[release_head] <= 1'b0;
      end
      release_count <= release_count + {{RELEASE_BITS{1'b0}}, release_push}
                                     - {{RELEASE_BITS{1'b0}}, release_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (release_push)
      release_slot[release_tail] <= rel_slot;
  end

  assign rel_full = (release_count == (RELEASE_BITS+1)'(RELEASE_DEPTH));

  always_comb begin
    probe_release = 4'd0;
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      if (release_live[i] && (release_slot[i][9:2] == probe_set))
        probe_release[release_slot[i][1:0]] = 1'b1;
    end
  end

  // BROADCAST ON END OF A CUT-THROUGH FRAME
  // The output mux ends at most one frame a cycle. An ended frame waits two
  // cycles before its request, because a hold decided on a tracker view
  // older than the end may still mark it.
  logic        end_found;
  logic [1:0]  end_stream;
  logic        end_wanted;
  logic        late_valid  [2];
  logic        late_wanted [2];
  logic [9:0]  late_slot   [2];
  logic [17:0] late_tag    [2];
  logic [15:0] late_next   [2];

  always_comb begin
    end_found  = 1'b0;
    end_stream = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (pop_valid[s] && pop_has_slot[s]) begin
        end_found  = 1'b1;
        end_stream = 2'(s);
      end
    end
    end_wanted = pop_wanted[end_stream] ||
                 (hold_valid && (pop_slot[end_stream] == hold_slot));
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      late_valid[0] <= 1'b0;
      late_valid[1] <= 1'b0;
      bc_req        <= 1'b0;
    end else begin
      late_valid[0] <= end_found;
      late_valid[1] <= late_valid[0];
      bc_req        <= late_valid[1] &&
                       (late_wanted[1] || (hold_valid && (late_slot[1] == hold_slot)));
    end
  end

  logic       end_marked;
  logic [1:0] late_marked;

  assign end_marked     = hold_valid && hold_at_next && (pop_slot[end_stream] == hold_slot);
  assign late_marked[0] = hold_valid && hold_at_next && (late_slot[0] == hold_slot);
  assign late_marked[1] = hold_valid && hold_at_next && (late_slot[1] == hold_slot);

  always_ff @(posedge clk_core) begin
    late_wanted[0] <= end_wanted;
    late_slot[0]   <= pop_slot[end_stream];
    late_tag[0]    <= pop_tag[end_stream];
    late_next[0]   <= end_marked ? hold_count : pop_next[end_stream];
    late_wanted[1] <= late_wanted[0] || (hold_valid && (late_slot[0] == hold_slot));
    late_slot[1]   <= late_slot[0];
    late_tag[1]    <= late_tag[0];
    late_next[1]   <= late_marked[0] ? hold_count : late_next[0];
    bc_slot        <= late_slot[1];
    bc_tag         <= late_tag[1];
    bc_count       <= late_marked[1] ? hold_count : late_next[1];
  end

endmodule
