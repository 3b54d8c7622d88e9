// Count broadcast, release selection and release queue of the reorder window.
module release_loop #(
  parameter int DEPTH    = 128,
  parameter int BC_DEPTH = 2 ** $clog2(DEPTH + 16)
) (
  input  logic               clk_core,
  input  logic               rst_core_n,

  // BROADCAST SOURCES
  input  logic               trk_bc_req,
  input  logic [9:0]         trk_bc_slot,
  input  logic [17:0]        trk_bc_tag,
  input  logic [15:0]        trk_bc_count,
  input  logic               dec_bc_req,
  input  logic [9:0]         dec_bc_slot,
  input  logic [17:0]        dec_bc_tag,
  input  logic [15:0]        dec_bc_count,
  input  logic               to_bc_req,
  input  logic [9:0]         to_bc_slot,
  input  logic [17:0]        to_bc_tag,
  input  logic [15:0]        to_bc_count,
  input  logic               to_bc_behind,
  output logic               to_bc_ack,

  // WINDOW COMPARE AND SELECT
  output logic               bc_valid,
  output logic [9:0]         bc_slot,
  output logic [15:0]        bc_count,
  input  logic [DEPTH-1:0]   match_vec,
  input  logic               sel_on_cut,      // slot of the select stage in flight on a cut-through stream
  input  logic [DEPTH-1:0]   entry_behind,
  input  logic               log_passed,
  input  logic [9:0]         log_slot,
  output logic [DEPTH-1:0]   mark_vec,
  output logic [DEPTH-1:0]   behind_vec,

  // SELECT STAGE AND CONTEXT WRITE, FOR THE LOOKUP BYPASS
  output logic               sel_active,
  output logic [9:0]         sel_slot,
  output logic [15:0]        sel_count,
  output logic               cw_valid,
  output logic [9:0]         cw_slot,
  output logic [17:0]        cw_tag,
  output logic [15:0]        cw_next,

  // QUEUED DECISIONS
  input  logic               q4_push,
  input  logic [7:0]         q4_entry,

  // RELEASE QUEUE HEAD
  output logic [7:0]         head_entry,
  input  logic               head_complete,
  input  logic [9:0]         head_slot,
  input  logic [7:0]         head_page,
  input  logic [6:0]         head_words,
  input  logic [4:0]         head_bytes,
  input  logic               head_error,
  output logic               free_valid,
  output logic [7:0]         free_entry,

  output logic               rel_valid,
  output logic [7:0]         rel_page,
  output logic [6:0]         rel_words,
  output logic [4:0]         rel_bytes,
  output logic               rel_error,
  input  logic               rel_ready,

  output logic               s4_push,
  output logic [9:0]         s4_slot,
  input  logic               s4_full,

  output logic               ev_released
);

  localparam int BC_BITS = $clog2(BC_DEPTH);
  localparam int RQ_BITS = $clog2(DEPTH);

  // BROADCAST QUEUE
  // BC_DEPTH must be at least DEPTH + 13, the most requests that can wait.
  // A request that finds the queue full is dropped, and the frame behind it
  // then waits for its timeout.
  logic [9:0]       bq_slot  [BC_DEPTH];
  logic [17:0]      bq_tag   [BC_DEPTH];
  logic [15:0]      bq_count [BC_DEPTH];
  logic [BC_BITS-1:0] bq_head;
  logic [BC_BITS-1:0] bq_tail;
  logic [BC_BITS:0] bq_fill;
  logic             bq_pop;
  logic             bq_push_trk;
  logic             bq_push_dec;
  logic [BC_BITS-1:0] bq_tail_next;

  localparam logic [BC_BITS:0] BC_FULL = (BC_BITS+1)'(BC_DEPTH);

  assign bq_push_trk  = trk_bc_req && (bq_fill != BC_FULL);
  assign bq_push_dec  = dec_bc_req &&
                        ((bq_fill + {{BC_BITS{1'b0}}, bq_push_trk}) != BC_FULL);
  assign bq_tail_next = bq_tail + {{(BC_BITS-1){1'b0}}, bq_push_trk};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bq_head <= '0;
      bq_tail <= '0;
      bq_fill <= '0;
    end else begin
      bq_tail <= bq_tail + {{(BC_BITS-1){1'b0}}, bq_push_trk}
                         + {{(BC_BITS-1){1'b0}}, bq_push_dec};
      if (bq_pop)
        bq_head <= bq_head + 1'b1;
      bq_fill <= bq_fill + {{BC_BITS{1'b0}}, bq_push_trk}
                         + {{BC_BITS{1'b0}}, bq_push_dec}
                         - {{BC_BITS{1'b0}}, bq_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (bq_push_trk) begin
      bq_slot[bq_tail]  <= trk_bc_slot;
      bq_tag[bq_tail]   <= trk_bc_tag;
      bq_count[bq_tail] <= trk_bc_count;
    end
    if (bq_push_dec) begin
      bq_slot[bq_tail_next]  <= dec_bc_slot;
      bq_tag[bq_tail_next]   <= dec_bc_tag;
      bq_count[bq_tail_next] <= dec_bc_count;
    end
  end

  // LOOP STATE
  // Cycle one broadcasts and compares, cycle two selects and starts, so a
  // chained broadcast follows two cycles after the one that found a match.
  logic             compare_stage;
  logic             select_stage;
  logic [DEPTH-1:0] match_q;
  logic             sel_found;
  logic [DEPTH-1:0] sel_first;
  logic [7:0]       sel_index;
  logic [17:0]      bc_tag;
  logic [17:0]      sel_tag;
  logic             loop_free;
  logic             take_chain;
  logic             take_queue;
  logic             take_timeout;
  logic             bc_behind;
  logic             sel_behind;
  logic             bc_timeout;
  logic             sel_timeout;

  // A timeout goes ahead of the queue, which keeps its delay to the two
  // cycles of a chain step. A count behind E is released alone, with no
  // context write and no chain, so that E never moves back.
  assign loop_free    = !compare_stage && (!select_stage || !sel_found || sel_behind);
  assign take_chain   = select_stage && sel_found && !sel_behind;
  assign take_timeout = loop_free && to_bc_req;
  assign take_queue   = loop_free && !to_bc_req && (bq_fill != 0);
  assign bq_pop       = take_queue;
  assign to_bc_ack    = take_timeout;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      compare_stage <= 1'b0;
      select_stage  <= 1'b0;
    end else begin
      compare_stage <= take_chain || take_queue || take_timeout;
      select_stage  <= compare_stage;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bc_behind  <= 1'b0;
      bc_timeout <= 1'b0;
    end else begin
      bc_behind  <= take_timeout && to_bc_behind;
      bc_timeout <= take_timeout;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_chain) begin
      bc_slot  <= sel_slot;
      bc_tag   <= sel_tag;
      bc_count <= sel_count + 16'd1;
    end else if (take_queue) begin
      bc_slot  <= bq_slot[bq_head];
      bc_tag   <= bq_tag[bq_head];
      bc_count <= bq_count[bq_head];
    end else if (take_timeout) begin
      bc_slot  <= to_bc_slot;
      bc_tag   <= to_bc_tag;
      bc_count <= to_bc_count;
    end
  end

  assign bc_valid = compare_stage;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sel_behind  <= 1'b0;
      sel_timeout <= 1'b0;
    end else begin
      sel_behind  <= compare_stage && bc_behind;
      sel_timeout <= compare_stage && bc_timeout;
    end
  end

  always_ff @(posedge clk_core) begin
    if (compare_stage) begin
      match_q   <= match_vec;
      sel_slot  <= bc_slot;
      sel_tag   <= bc_tag;
      sel_count <= bc_count;
    end
  end

  assign sel_active = select_stage;

  // SELECT FIRST MATCH
  // A match is dropped while a cut-through frame of the exchange is still
  // leaving. The end of that frame broadcasts again, and a timeout that finds
  // nothing else to release tries again later.
  // Entries whose count E has passed are left to a timeout broadcast, since a
  // queued broadcast can be served behind E, and a timeout reads E afresh. A
  // decision passing the slot in this cycle also drops the match, because the
  // window marks a cycle late.
  logic [DEPTH-1:0] match_live;
  logic             slot_passed;

  assign match_live  = sel_timeout ? match_q : (match_q & ~entry_behind);
  assign slot_passed = log_passed && (log_slot == sel_slot);

  always_comb begin
    logic [DEPTH-1:0] earlier;
    earlier = match_live;
    for (int shift = 1; shift < DEPTH; shift = shift * 2)
      earlier = earlier | (earlier << shift);
    sel_first = match_live & ~(earlier << 1);
    sel_found = select_stage && (match_live != '0) && !sel_on_cut && !slot_passed;
  end

  always_comb begin
    sel_index = 8'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (sel_first[i])
        sel_index = sel_index | 8'(i);
    end
  end

  assign mark_vec   = sel_found ? sel_first : '0;
  assign behind_vec = (sel_found && !sel_behind) ? (match_live & ~sel_first) : '0;

  // CONTEXT WRITE OF THE RELEASED FRAME
  // The write is queued one cycle after the select, and the lookup bypass
  // counts on that timing.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      cw_valid <= 1'b0;
    else
      cw_valid <= sel_found && !sel_behind;
  end

  always_ff @(posedge clk_core) begin
    if (sel_found) begin
      cw_slot <= sel_slot;
      cw_tag  <= sel_tag;
      cw_next <= sel_count + 16'd1;
    end
  end

  // RELEASE QUEUE
  logic [7:0]         rq_entry [DEPTH];
  logic [RQ_BITS-1:0] rq_head;
  logic [RQ_BITS-1:0] rq_tail;
  logic [RQ_BITS-1:0] rq_tail_next;
  logic [RQ_BITS:0]   rq_fill;
  logic               rq_pop;

  function automatic logic [RQ_BITS-1:0] rq_step(input logic [RQ_BITS-1:0] pointer);
    rq_step = (pointer == RQ_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign rq_tail_next = sel_found ? rq_step(rq_tail) : rq_tail;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rq_head <= '0;
      rq_tail <= '0;
      rq_fill <= '0;
    end else begin
      rq_tail <= q4_push ? rq_step(rq_tail_next) : rq_tail_next;
      if (rq_pop)
        rq_head <= rq_step(rq_head);
      rq_fill <= rq_fill + {{RQ_BITS{1'b0}}, sel_found}
                         + {{RQ_BITS{1'b0}}, q4_push}
                         - {{RQ_BITS{1'b0}}, rq_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (sel_found)
      rq_entry[rq_tail] <= sel_index;
    if (q4_push)
      rq_entry[rq_tail_next] <= q4_entry;
  end

  // HEAD AND OUTPUT STAGES
  // The head waits here until its last word is in the buffer, so the read
  // never overtakes the write of a long frame.
  logic head_valid;
  logic head_move;
  logic out_valid;
  logic [7:0] out_entry;
  logic accept;

  assign accept    = rel_valid && rel_ready;
  assign head_move = head_valid && head_complete && (!out_valid || accept);
  assign rq_pop    = (rq_fill != 0) && (!head_valid || head_move);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      head_valid <= 1'b0;
    else if (rq_pop)
      head_valid <= 1'b1;
    else if (head_move)
      head_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (rq_pop)
      head_entry <= rq_entry[rq_head];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      out_valid <= 1'b0;
    else if (head_move)
      out_valid <= 1'b1;
    else if (accept)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (head_move) begin
      out_entry <= head_entry;
      s4_slot   <= head_slot;
      rel_page  <= head_page;
      rel_words <= head_words;
      rel_bytes <= head_bytes;
      rel_error <= head_error;
    end
  end

  assign rel_valid   = out_valid && !s4_full;
  assign free_valid  = accept;
  assign free_entry  = out_entry;
  assign s4_push     = accept;
  assign ev_released = accept;

endmodule
