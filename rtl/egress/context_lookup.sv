// Context lookup pipeline, in-order decision and write-back queue.
module context_lookup
  import amadora_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,

  // GATHERS
  input  logic [3:0]    lk_req,
  input  logic [31:0]   lk_index,
  input  logic [71:0]   lk_tag,
  input  logic [63:0]   lk_seq,
  input  logic [3:0]    lk_open,
  output logic [3:0]    lk_ack,
  output logic [3:0]    dec_valid,
  output logic [1:0]    dec_kind,
  output logic [7:0]    dec_entry,

  // TIMEOUT READ
  input  logic          to_lk_req,
  input  logic [9:0]    to_lk_slot,
  input  logic [15:0]   to_lk_seq,
  output logic          to_lk_ack,
  output logic          to_res_valid,
  output logic [15:0]   to_res_diff,
  output logic [17:0]   to_res_tag,

  // CONTEXT TABLE
  input  logic          table_ready,
  output logic          tbl_rd_en,
  output logic          tbl_wr_en,
  output logic [1:0]    tbl_wr_way,
  output logic [7:0]    tbl_addr,
  output logic [33:0]   tbl_wdata,
  input  logic [135:0]  tbl_rdata,

  // WINDOW
  output logic [7:0]    probe_set,
  input  logic [3:0]    win_busy,
  input  logic [3:0]    win_matched,
  input  logic [3:0]    win_miss,
  input  logic          free_first_valid,
  input  logic [7:0]    free_first,
  input  logic          free_last_valid,
  input  logic [7:0]    free_last,
  output logic          log_valid,
  output logic [7:0]    log_entry,
  output logic [9:0]    log_slot,
  output logic [15:0]   log_seq,
  output logic          log_matched,
  output logic          log_miss,
  output logic          log_at_next,
  output logic          log_passed,      // E moves past log_seq of log_slot

  // FLIGHT TRACKER
  input  logic [15:0]   trk_cut,
  input  logic [3:0]    trk_release,
  input  logic [3:0]    cut_full,
  output logic          trk_push,
  output logic [1:0]    trk_stream,
  output logic          trk_has_slot,
  output logic [9:0]    trk_slot,
  output logic [17:0]   trk_tag,
  output logic [15:0]   trk_next,
  output logic          trk_wanted,

  // RELEASE LOOP
  input  logic          sel_active,
  input  logic [9:0]    sel_slot,
  input  logic [15:0]   sel_count,
  input  logic          cw_valid,
  input  logic [9:0]    cw_slot,
  input  logic [17:0]   cw_tag,
  input  logic [15:0]   cw_next,
  output logic          q4_push,
  output logic [7:0]    q4_entry,
  output logic          dec_bc_req,
  output logic [9:0]    dec_bc_slot,
  output logic [17:0]   dec_bc_tag,
  output logic [15:0]   dec_bc_count,

  // REORDER BUFFER
  input  logic          rob_can_hold,
  output logic          rob_reserve,

  // EVENTS
  output logic          ev_cut_through,
  output logic          ev_held,
  output logic          ev_late,
  output logic          ev_noway,
  output logic          ev_stops
);

  localparam int WBQ_DEPTH = 8;

  // E written by a decision, relative to the frame's count
  localparam logic [1:0] NEXT_AFTER = 2'd0;   // SEQ_CNT + 1
  localparam logic [1:0] NEXT_SAME  = 2'd1;   // SEQ_CNT
  localparam logic [1:0] NEXT_MISS  = 2'd2;   // SEQ_CNT - 255

  // DECISION STAGE
  logic        d_valid;
  logic        d_lookup;
  logic [1:0]  d_trunk;
  logic [1:0]  d_kind;
  logic [7:0]  d_entry;
  logic [7:0]  d_set;
  logic [1:0]  d_way;
  logic [17:0] d_tag;
  logic [15:0] d_seq;
  logic [15:0] d_seq_next;
  logic        d_write;
  logic [1:0]  d_variant;
  logic [15:0] d_write_next;
  logic        d_log;
  logic        d_log_matched;
  logic        d_log_miss;
  logic        d_log_at_next;
  logic        d_touch;         // slot has a frame held or in flight after this decision
  logic        d_cut_slot;      // in-order frame in flight on stream d_trunk
  logic        d_queued;        // queued on stream 4
  logic        d_trk_push;
  logic        d_trk_has_slot;
  logic        d_trk_wanted;
  logic        d_cut_through;
  logic        d_late;
  logic        d_noway;
  logic        d_stop;
  logic        d_timeout;
  logic [15:0] d_timeout_diff;
  logic [17:0] d_timeout_tag;

  // WRITE-BACK QUEUE
  logic [7:0]  wbq_set  [WBQ_DEPTH];
  logic [1:0]  wbq_way  [WBQ_DEPTH];
  logic [17:0] wbq_tag  [WBQ_DEPTH];
  logic [15:0] wbq_next [WBQ_DEPTH];
  logic [3:0]  wbq_fill;

  // ARBITER
  logic [1:0]  arb_pointer;
  logic [3:0]  eligible;
  logic        grant_any;
  logic [1:0]  grant_trunk;
  logic        grant_timeout;
  logic        drain;
  logic [7:0]  grant_index;

  // TIMEOUT ORDER
  // A timeout read enters only when no lookup of its set is ahead of it in
  // the pipeline, so every frame held before its jump is in its lowest count.
  // After 16 cycles of waiting it goes ahead of the gathers, and those of its
  // set wait, so that a busy exchange cannot hold it back.
  logic       to_set_busy;
  logic [3:0] to_wait;
  logic       to_urgent;
  logic [3:0] to_set_match;

  assign to_urgent = (to_wait == 4'd15);
  assign eligible  = lk_req & ~cut_full & ~(to_urgent ? to_set_match : 4'd0);

  always_comb begin
    grant_any   = 1'b0;
    grant_trunk = arb_pointer;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(arb_pointer + 2'(k))]) begin
        grant_any   = 1'b1;
        grant_trunk = 2'(arb_pointer + 2'(k));
      end
    end
  end

  // Lookups stop while the queue is half full. Four lookups in the pipeline
  // and the release loop can still push after that, so eight entries hold them.
  logic lookup_slot;
  logic grant_gather;

  assign lookup_slot   = table_ready && (wbq_fill < 4'd4);
  assign grant_timeout = lookup_slot && to_lk_req && !to_set_busy && (!grant_any || to_urgent);
  assign grant_gather  = lookup_slot && grant_any && !grant_timeout;
  assign tbl_rd_en     = grant_gather || grant_timeout;
  assign drain         = table_ready && !tbl_rd_en && (wbq_fill != 4'd0);

  always_comb begin
    lk_ack = 4'd0;
    if (grant_gather)
      lk_ack[grant_trunk] = 1'b1;
  end

  assign to_lk_ack   = grant_timeout;
  assign grant_index = grant_timeout ? to_lk_slot[9:2] : lk_index[8*grant_trunk +: 8];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      arb_pointer <= 2'd0;
    else if (grant_gather)
      arb_pointer <= grant_trunk + 2'd1;
  end

  assign tbl_addr   = tbl_rd_en ? grant_index : wbq_set[0];
  assign tbl_wr_en  = drain;
  assign tbl_wr_way = wbq_way[0];
  assign tbl_wdata  = {wbq_tag[0], wbq_next[0]};

  // L1 STAGE
  logic        l1_valid;
  logic        l1_timeout;
  logic [1:0]  l1_trunk;
  logic [7:0]  l1_set;
  logic [1:0]  l1_way;
  logic [17:0] l1_tag;
  logic [15:0] l1_seq;
  logic        l1_open;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= tbl_rd_en;
  end

  always_ff @(posedge clk_core) begin
    l1_timeout <= grant_timeout;
    l1_trunk   <= grant_trunk;
    l1_set     <= grant_index;
    l1_way     <= to_lk_slot[1:0];
    l1_tag     <= lk_tag[18*grant_trunk +: 18];
    l1_seq     <= grant_timeout ? to_lk_seq : lk_seq[16*grant_trunk +: 16];
    l1_open    <= lk_open[grant_trunk];
  end

  // L1 WRITE OVERRIDE
  // The read does not see writes still in the queue, nor the two pushed in
  // this cycle, so the newest of those wins over the macro output.
  logic [17:0] l1_way_tag  [4];
  logic [15:0] l1_way_next [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic        found;
      logic [17:0] found_tag;
      logic [15:0] found_next;
      found      = 1'b0;
      found_tag  = 18'd0;
      found_next = 16'd0;
      for (int q = 0; q < WBQ_DEPTH; q++) begin
        if ((4'(q) < wbq_fill) && (wbq_set[q] == l1_set) && (wbq_way[q] == 2'(w))) begin
          found      = 1'b1;
          found_tag  = wbq_tag[q];
          found_next = wbq_next[q];
        end
      end
      if (d_write && (d_set == l1_set) && (d_way == 2'(w))) begin
        found      = 1'b1;
        found_tag  = d_tag;
        found_next = d_write_next;
      end
      if (cw_valid && (cw_slot == {l1_set, 2'(w)})) begin
        found      = 1'b1;
        found_tag  = cw_tag;
        found_next = cw_next;
      end
      l1_way_tag[w]  = found ? found_tag  : tbl_rdata[34*w+16 +: 18];
      l1_way_next[w] = found ? found_next : tbl_rdata[34*w +: 16];
    end
  end

  // L2 STAGE
  logic        l2_valid;
  logic        l2_timeout;
  logic [1:0]  l2_trunk;
  logic [7:0]  l2_set;
  logic [1:0]  l2_way;
  logic [17:0] l2_tag;
  logic [15:0] l2_seq;
  logic        l2_open;
  logic [17:0] l2_way_tag  [4];
  logic [15:0] l2_way_next [4];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  always_ff @(posedge clk_core) begin
    l2_timeout  <= l1_timeout;
    l2_trunk    <= l1_trunk;
    l2_set      <= l1_set;
    l2_way      <= l1_way;
    l2_tag      <= l1_tag;
    l2_seq      <= l1_seq;
    l2_open     <= l1_open;
    l2_way_tag  <= l1_way_tag;
    l2_way_next <= l1_way_next;
  end

  assign probe_set = l2_set;

  // L2 COMPARE AND DIFFERENCES
  // Differences against the values that the two decisions and the release
  // ahead of this lookup may write are formed here, and L3 picks among them.
  logic        l3_valid;
  logic        l3_timeout;
  logic [1:0]  l3_trunk;
  logic [7:0]  l3_set;
  logic [1:0]  l3_way;
  logic [17:0] l3_tag;
  logic [15:0] l3_seq;
  logic [15:0] l3_seq_next;
  logic [15:0] l3_seq_miss;
  logic        l3_open;
  logic [17:0] l3_way_tag;       // tag of the way a timeout reads

  logic [3:0]  c_tag_eq;
  logic [3:0]  c_invalid;
  logic [15:0] c_diff [4];
  logic [3:0]  c_busy;
  logic [3:0]  c_on_release;
  logic [3:0]  c_on_other;
  logic [3:0]  c_miss_held;        // way holds the frame whose miss made the context
  logic        c_ahead_set;        // lookup now in L3 is on the same set
  logic        c_ahead_tag_eq;
  logic [15:0] c_ahead_diff [3];   // by NEXT_AFTER, NEXT_SAME, NEXT_MISS
  logic        c_sel_set;
  logic [15:0] c_sel_diff;

  always_comb begin
    c_busy       = win_busy | trk_release;
    c_on_release = win_matched | trk_release;
    c_on_other   = 4'd0;
    c_miss_held  = win_miss;
    for (int s = 0; s < 4; s++) begin
      c_busy = c_busy | trk_cut[4*s +: 4];
      if (2'(s) != l2_trunk)
        c_on_other = c_on_other | trk_cut[4*s +: 4];
    end
    for (int w = 0; w < 4; w++) begin
      c_tag_eq[w]  = (l2_way_tag[w] == l2_tag);
      c_invalid[w] = (l2_way_tag[w] == TAG_INVALID);
      c_diff[w]    = l2_seq - l2_way_next[w];
    end

    // decision now in the D stage, its write and flight not yet visible
    if (d_valid && (d_set == l2_set)) begin
      if (d_write) begin
        c_tag_eq[d_way]  = (d_tag == l2_tag);
        c_invalid[d_way] = 1'b0;
        c_diff[d_way]    = l2_seq - d_write_next;
      end
      if (d_touch)
        c_busy[d_way] = 1'b1;
      if (d_queued)
        c_on_release[d_way] = 1'b1;
      if (d_cut_slot && (d_trunk != l2_trunk))
        c_on_other[d_way] = 1'b1;
      if (d_log && d_log_miss)
        c_miss_held[d_way] = 1'b1;
    end

    // release write pushed in this cycle
    if (cw_valid && (cw_slot[9:2] == l2_set))
      c_diff[cw_slot[1:0]] = l2_seq - cw_next;

    c_ahead_set     = l3_valid && (l3_set == l2_set);
    c_ahead_tag_eq  = ((l3_timeout ? l3_way_tag : l3_tag) == l2_tag);
    c_ahead_diff[0] = l2_seq - l3_seq_next;
    c_ahead_diff[1] = l2_seq - l3_seq;
    c_ahead_diff[2] = l2_seq - l3_seq_miss;

    c_sel_set  = sel_active && (sel_slot[9:2] == l2_set);
    c_sel_diff = l2_seq - sel_count - 16'd1;
  end

  // L3 STAGE
  logic [3:0]  l3_tag_eq;
  logic [3:0]  l3_invalid;
  logic [15:0] l3_diff [4];
  logic [3:0]  l3_busy;
  logic [3:0]  l3_on_release;
  logic [3:0]  l3_on_other;
  logic [3:0]  l3_miss_held;
  logic        l3_ahead_set;
  logic        l3_ahead_tag_eq;
  logic [15:0] l3_ahead_diff [3];
  logic        l3_sel_set;
  logic [1:0]  l3_sel_way;
  logic [15:0] l3_sel_diff;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      l3_valid <= 1'b0;
    else
      l3_valid <= l2_valid;
  end

  always_ff @(posedge clk_core) begin
    l3_timeout      <= l2_timeout;
    l3_trunk        <= l2_trunk;
    l3_set          <= l2_set;
    l3_way          <= l2_way;
    l3_tag          <= l2_tag;
    l3_seq          <= l2_seq;
    l3_seq_next     <= l2_seq + 16'd1;
    l3_seq_miss     <= l2_seq - 16'd255;
    l3_open         <= l2_open;
    l3_tag_eq       <= c_tag_eq;
    l3_invalid      <= c_invalid;
    l3_diff         <= c_diff;
    l3_busy         <= c_busy;
    l3_on_release   <= c_on_release;
    l3_on_other     <= c_on_other;
    l3_miss_held    <= c_miss_held;
    l3_ahead_set    <= c_ahead_set;
    l3_ahead_tag_eq <= c_ahead_tag_eq;
    l3_ahead_diff   <= c_ahead_diff;
    l3_sel_set      <= c_sel_set;
    l3_sel_way      <= sel_slot[1:0];
    l3_sel_diff     <= c_sel_diff;
    l3_way_tag      <= l2_way_tag[l2_way];
  end

  // newest state of the four ways
  logic [3:0]  e_tag_eq;
  logic [3:0]  e_invalid;
  logic [3:0]  e_busy;
  logic [3:0]  e_on_release;
  logic [3:0]  e_on_other;
  logic [3:0]  e_miss_held;
  logic [15:0] e_diff [4];

  always_comb begin
    e_tag_eq     = l3_tag_eq;
    e_invalid    = l3_invalid;
    e_busy       = l3_busy;
    e_on_release = l3_on_release;
    e_on_other   = l3_on_other;
    e_miss_held  = l3_miss_held;
    e_diff       = l3_diff;

    // release selected in the last cycle
    if (l3_sel_set && cw_valid) begin
      e_diff[l3_sel_way]       = l3_sel_diff;
      e_on_release[l3_sel_way] = 1'b1;
    end

    // decision made in the last cycle
    if (l3_ahead_set && d_valid) begin
      if (d_write) begin
        e_tag_eq[d_way]  = l3_ahead_tag_eq;
        e_invalid[d_way] = 1'b0;
        e_diff[d_way]    = d_variant[1] ? l3_ahead_diff[2] :
                           d_variant[0] ? l3_ahead_diff[1] : l3_ahead_diff[0];
      end
      if (d_touch)
        e_busy[d_way] = 1'b1;
      if (d_queued)
        e_on_release[d_way] = 1'b1;
      if (d_cut_slot && (d_trunk != l3_trunk))
        e_on_other[d_way] = 1'b1;
      if (d_log && d_log_miss)
        e_miss_held[d_way] = 1'b1;
    end
  end

  logic        hit;
  logic [1:0]  hit_way;
  logic [15:0] hit_diff;
  logic        in_order;
  logic        behind;            // count 32768 or more behind E
  logic        hit_on_release;
  logic        hit_on_other;
  logic        hit_miss_held;

  always_comb begin
    hit     = 1'b0;
    hit_way = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (e_tag_eq[w]) begin
        hit     = 1'b1;
        hit_way = 2'(w);
      end
    end
    if (l3_timeout)
      hit_way = l3_way;
    hit_diff       = e_diff[hit_way];
    in_order       = (hit_diff == 16'd0);
    behind         = hit_diff[15];
    hit_on_release = e_on_release[hit_way];
    hit_on_other   = e_on_other[hit_way];
    hit_miss_held  = e_miss_held[hit_way];
  end

  // victim way
  logic [1:0] victim_pointer;
  logic [3:0] victim_choice;
  logic       victim_found;
  logic [1:0] victim_way;

  assign victim_choice = (e_invalid != 4'd0) ? e_invalid : ~e_busy;

  always_comb begin
    victim_found = 1'b0;
    victim_way   = victim_pointer;
    for (int k = 3; k >= 0; k--) begin
      if (victim_choice[2'(victim_pointer + 2'(k))]) begin
        victim_found = 1'b1;
        victim_way   = 2'(victim_pointer + 2'(k));
      end
    end
  end

  // window entry and pages
  // The entry taken by the decision in the D stage is not yet in the
  // window's search, so the second candidate stands in for it.
  logic       entry_found;
  logic [7:0] entry_index;
  logic       hold_room;
  logic       hold_short;
  logic       cut_room;

  always_comb begin
    entry_found = 1'b0;
    entry_index = free_first;
    if (free_first_valid && !(d_log && (d_entry == free_first))) begin
      entry_found = 1'b1;
    end else if (free_last_valid && !(d_log && (d_entry == free_last))) begin
      entry_found = 1'b1;
      entry_index = free_last;
    end
  end

  // A reserve in the D stage may not be counted in rob_can_hold yet, so
  // that frame retries without counting a stop.
  assign hold_room  = entry_found && rob_can_hold && !(d_valid && d_log);
  assign hold_short = !entry_found || !rob_can_hold;
  assign cut_room  = !cut_full[l3_trunk];

  // decision
  logic        x_lookup;
  logic [1:0]  x_kind;
  logic [1:0]  x_way;
  logic        x_write;
  logic [1:0]  x_variant;
  logic        x_log;
  logic        x_log_matched;
  logic        x_log_miss;
  logic        x_log_at_next;
  logic        x_trk_push;
  logic        x_trk_has_slot;
  logic        x_cut_slot;
  logic        x_cut_through;
  logic        x_late;
  logic        x_noway;
  logic        x_stop;
  logic        restart;
  logic        jump;

  assign restart = l3_open && (!hit || behind || hit_miss_held);

  // A timeout read also moves E up to the lowest held count, so that a
  // skipped frame arriving now is taken as late.
  assign jump = l3_valid && l3_timeout && !in_order && !behind;

  always_comb begin
    x_lookup       = l3_valid && !l3_timeout;
    x_kind         = DEC_CUT;
    x_way          = hit_way;
    x_write        = 1'b0;
    x_variant      = NEXT_AFTER;
    x_log          = 1'b0;
    x_log_matched  = 1'b0;
    x_log_miss     = 1'b0;
    x_log_at_next  = 1'b0;
    x_trk_push     = 1'b0;
    x_trk_has_slot = 1'b0;
    x_cut_slot     = 1'b0;
    x_cut_through  = 1'b0;
    x_late         = 1'b0;
    x_noway        = 1'b0;
    x_stop         = 1'b0;

    if (!hit && !victim_found) begin
      // no free way: pass through
      x_kind         = cut_room ? DEC_CUT : DEC_RETRY;
      x_trk_push     = cut_room;
      x_noway        = cut_room;
    end else if (!hit && l3_open) begin
      // opening frame on a new way
      x_way          = victim_way;
      x_kind         = cut_room ? DEC_CUT : DEC_RETRY;
      x_write        = cut_room;
      x_trk_push     = cut_room;
      x_trk_has_slot = 1'b1;
      x_cut_slot     = cut_room;
      x_cut_through  = cut_room;
    end else if (!hit) begin
      // miss of a later frame: E placed 255 counts behind it
      x_way          = victim_way;
      x_kind         = hold_room ? DEC_HOLD : DEC_RETRY;
      x_write        = hold_room;
      x_variant      = NEXT_MISS;
      x_log          = hold_room;
      x_log_miss     = 1'b1;
      x_stop         = hold_short;
    end else if (in_order || restart) begin
      if (hit_on_release) begin
        // queued on stream 4 behind its predecessor
        x_kind         = hold_room ? DEC_HOLD : DEC_RETRY;
        x_write        = hold_room;
        x_log          = hold_room;
        x_log_matched  = 1'b1;
        x_stop         = hold_short;
      end else if (hit_on_other) begin
        // predecessor still on another cut-through stream
        x_kind         = hold_room ? DEC_HOLD : DEC_RETRY;
        x_write        = hold_room && restart;
        x_variant      = NEXT_SAME;
        x_log          = hold_room;
        x_log_at_next  = 1'b1;
        x_stop         = hold_short;
      end else begin
        x_kind         = cut_room ? DEC_CUT : DEC_RETRY;
        x_write        = cut_room;
        x_trk_push     = cut_room;
        x_trk_has_slot = 1'b1;
        x_cut_slot     = cut_room;
        x_cut_through  = cut_room;
      end
    end else if (!behind) begin
      // early
      x_kind         = hold_room ? DEC_HOLD : DEC_RETRY;
      x_log          = hold_room;
      x_stop         = hold_short;
    end else begin
      // late
      x_kind         = cut_room ? DEC_CUT : DEC_RETRY;
      x_trk_push     = cut_room;
      x_late         = cut_room;
    end
  end

  // D STAGE
  logic [3:0] stopped;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      d_valid        <= 1'b0;
      d_lookup       <= 1'b0;
      d_write        <= 1'b0;
      d_log          <= 1'b0;
      d_touch        <= 1'b0;
      d_cut_slot     <= 1'b0;
      d_queued       <= 1'b0;
      d_trk_push     <= 1'b0;
      d_cut_through  <= 1'b0;
      d_late         <= 1'b0;
      d_noway        <= 1'b0;
      d_stop         <= 1'b0;
      d_timeout      <= 1'b0;
      stopped        <= 4'd0;
      victim_pointer <= 2'd0;
    end else begin
      d_valid       <= l3_valid;
      d_lookup      <= x_lookup;
      d_write       <= (x_lookup && x_write) || jump;
      d_log         <= x_lookup && x_log;
      d_touch       <= x_lookup && (x_log || x_write || x_cut_slot);
      d_cut_slot    <= x_lookup && x_cut_slot;
      d_queued      <= x_lookup && x_log && x_log_matched;
      d_trk_push    <= x_lookup && x_trk_push;
      d_cut_through <= x_lookup && x_cut_through;
      d_late        <= x_lookup && x_late;
      d_noway       <= x_lookup && x_noway;
      d_stop        <= x_lookup && x_stop && !stopped[l3_trunk];
      d_timeout     <= l3_valid && l3_timeout;
      if (x_lookup)
        stopped[l3_trunk] <= x_stop;
      if (x_lookup && x_write && !hit)
        victim_pointer <= victim_way + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    d_trunk        <= l3_trunk;
    d_kind         <= x_kind;
    d_entry        <= entry_index;
    d_set          <= l3_set;
    d_way          <= l3_timeout ? l3_way : x_way;
    d_tag          <= l3_timeout ? l3_way_tag : l3_tag;
    d_seq          <= l3_seq;
    d_seq_next     <= l3_seq_next;
    d_variant      <= jump ? NEXT_SAME : x_variant;
    d_log_matched  <= x_log_matched;
    d_log_miss     <= x_log_miss;
    d_log_at_next  <= x_log_at_next;
    d_trk_has_slot <= x_trk_has_slot;
    d_trk_wanted   <= e_busy[x_way];
    d_timeout_diff <= hit_diff;
    d_timeout_tag  <= l3_way_tag;
    case (jump ? NEXT_SAME : x_variant)
      NEXT_SAME: d_write_next <= l3_seq;
      NEXT_MISS: d_write_next <= l3_seq_miss;
      default:   d_write_next <= l3_seq_next;
    endcase
  end

  // TIMEOUT SET IN FLIGHT
  // Formed a cycle ahead from the stages that will be L1 to D at the grant,
  // and from the decision now logging, which the timeout sees a cycle late.
  // The timeout's slot is set several cycles before its request rises.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      to_set_busy <= 1'b0;
      to_wait     <= 4'd0;
    end else begin
      to_set_busy <= (grant_gather && (grant_index == to_lk_slot[9:2])) ||
                     (l1_valid && !l1_timeout && (l1_set == to_lk_slot[9:2])) ||
                     (l2_valid && !l2_timeout && (l2_set == to_lk_slot[9:2])) ||
                     (l3_valid && !l3_timeout && (l3_set == to_lk_slot[9:2])) ||
                     (d_log && (d_set == to_lk_slot[9:2]));
      if (!to_lk_req || grant_timeout)
        to_wait <= 4'd0;
      else if (!to_urgent)
        to_wait <= to_wait + 4'd1;
    end
  end

  always_ff @(posedge clk_core)
    for (int t = 0; t < 4; t++)
      to_set_match[t] <= (lk_index[8*t +: 8] == to_lk_slot[9:2]);

  // D STAGE OUTPUTS
  always_comb begin
    dec_valid = 4'd0;
    if (d_lookup)
      dec_valid[d_trunk] = 1'b1;
  end

  assign dec_kind  = d_kind;
  assign dec_entry = d_entry;

  assign log_valid   = d_log;
  assign log_entry   = d_entry;
  assign log_slot    = {d_set, d_way};
  assign log_seq     = d_seq;
  assign log_matched = d_log_matched;
  assign log_miss    = d_log_miss;
  assign log_at_next = d_log_at_next;
  assign log_passed  = d_lookup && d_write && (d_variant == NEXT_AFTER);

  assign trk_push     = d_trk_push;
  assign trk_stream   = d_trunk;
  assign trk_has_slot = d_trk_has_slot;
  assign trk_slot     = {d_set, d_way};
  assign trk_tag      = d_tag;
  assign trk_next     = d_seq_next;
  assign trk_wanted   = d_trk_wanted;

  assign q4_push      = d_queued;
  assign q4_entry     = d_entry;
  assign dec_bc_req   = d_queued;
  assign dec_bc_slot  = {d_set, d_way};
  assign dec_bc_tag   = d_tag;
  assign dec_bc_count = d_seq_next;

  assign rob_reserve    = d_log;
  assign ev_cut_through = d_cut_through;
  assign ev_held        = d_log;
  assign ev_late        = d_late;
  assign ev_noway       = d_noway;
  assign ev_stops       = d_stop;

  assign to_res_valid = d_timeout;
  assign to_res_diff  = d_timeout_diff;
  assign to_res_tag   = d_timeout_tag;

  // WRITE-BACK QUEUE UPDATE
  // Up to two pushes a cycle, the decision first and the release second.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wbq_fill <= 4'd0;
    end else begin
      wbq_fill <= wbq_fill - {3'd0, drain} + {3'd0, d_write} + {3'd0, cw_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    logic [7:0]  set_next  [WBQ_DEPTH];
    logic [1:0]  way_next  [WBQ_DEPTH];
    logic [17:0] tag_next  [WBQ_DEPTH];
    logic [15:0] val_next  [WBQ_DEPTH];
    logic [3:0]  position;
    for (int q = 0; q < WBQ_DEPTH; q++) begin
      if (drain && (q < WBQ_DEPTH - 1)) begin
        set_next[q] = wbq_set[q+1];
        way_next[q] = wbq_way[q+1];
        tag_next[q] = wbq_tag[q+1];
        val_next[q] = wbq_next[q+1];
      end else begin
        set_next[q] = wbq_set[q];
        way_next[q] = wbq_way[q];
        tag_next[q] = wbq_tag[q];
        val_next[q] = wbq_next[q];
      end
    end
    position = wbq_fill - {3'd0, drain};
    if (d_write) begin
      set_next[position[2:0]] = d_set;
      way_next[position[2:0]] = d_way;
      tag_next[position[2:0]] = d_tag;
      val_next[position[2:0]] = d_write_next;
      position = position + 4'd1;
    end
    if (cw_valid) begin
      set_next[position[2:0]] = cw_slot[9:2];
      way_next[position[2:0]] = cw_slot[1:0];
      tag_next[position[2:0]] = cw_tag;
      val_next[position[2:0]] = cw_next;
    end
    wbq_set  <= set_next;
    wbq_way  <= way_next;
    wbq_tag  <= tag_next;
    wbq_next <= val_next;
  end

endmodule
