// Egress path from the four trunk FIFOs to the port transmit pins.
module egress_path
  import amadora_pkg::*;
#(
  parameter int WINDOW_DEPTH = 128
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_port,
  input  logic          rst_port_n,

  // TRUNK FIFOS
  output logic [3:0]    rx_r_en,
  input  logic [255:0]  rx_r_data,
  input  logic [23:0]   rx_r_side,
  input  logic [27:0]   rx_r_count,
  input  logic [3:0]    rx_r_usable,
  input  logic [3:0]    rx_r_cleared,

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

  // REGISTERS AND COUNTERS
  input  logic [15:0]   timeout_step,
  output logic          core_ready,
  output logic          ev_cut_through,
  output logic          ev_held,
  output logic          ev_released,
  output logic          ev_late,
  output logic          ev_noway,
  output logic          ev_stops,
  output logic          ev_cut_off,
  output logic          ev_lost,
  output logic [15:0]   ev_lost_count
);

  // GATHERS
  logic [3:0]    lk_req;
  logic [31:0]   lk_index;
  logic [71:0]   lk_tag;
  logic [63:0]   lk_seq;
  logic [3:0]    lk_open;
  logic [3:0]    lk_ack;
  logic [3:0]    dec_valid;
  logic [1:0]    dec_kind;
  logic [7:0]    dec_entry;

  logic [3:0]    gw_valid;
  logic [1023:0] gw_word;
  logic [3:0]    gw_sof;
  logic [3:0]    gw_eof;
  logic [19:0]   gw_bytes;
  logic [3:0]    gw_error;
  logic [3:0]    gw_cut;
  logic [3:0]    gw_hold;
  logic [31:0]   gw_entry;
  logic [3:0]    gw_ready;
  logic [3:0]    gather_cut_off;

  for (genvar t = 0; t < TRUNKS; t++) begin : g_gather
    egress_gather u_gather (
      .clk_core    (clk_core),
      .rst_core_n  (rst_core_n),
      .rx_r_en     (rx_r_en[t]),
      .rx_r_data   (rx_r_data[64*t +: 64]),
      .rx_r_side   (rx_r_side[6*t +: 6]),
      .rx_r_count  (rx_r_count[7*t +: 7]),
      .rx_r_usable (rx_r_usable[t]),
      .rx_r_cleared(rx_r_cleared[t]),
      .lk_req      (lk_req[t]),
      .lk_index    (lk_index[8*t +: 8]),
      .lk_tag      (lk_tag[18*t +: 18]),
      .lk_seq      (lk_seq[16*t +: 16]),
      .lk_open     (lk_open[t]),
      .lk_ack      (lk_ack[t]),
      .dec_valid   (dec_valid[t]),
      .dec_kind    (dec_kind),
      .dec_entry   (dec_entry),
      .gw_valid    (gw_valid[t]),
      .gw_word     (gw_word[256*t +: 256]),
      .gw_sof      (gw_sof[t]),
      .gw_eof      (gw_eof[t]),
      .gw_bytes    (gw_bytes[5*t +: 5]),
      .gw_error    (gw_error[t]),
      .gw_cut      (gw_cut[t]),
      .gw_hold     (gw_hold[t]),
      .gw_entry    (gw_entry[8*t +: 8]),
      .gw_ready    (gw_ready[t]),
      .ev_cut_off  (gather_cut_off[t])
    );
  end

  // MERGE
  logic          eg_valid;
  logic [255:0]  eg_word;
  logic [1:0]    eg_trunk;
  logic          eg_sof;
  logic          eg_eof;
  logic [4:0]    eg_bytes;
  logic          eg_error;
  logic          eg_cut;
  logic          eg_hold;
  logic [7:0]    eg_entry;
  logic [3:0]    cut_ready;
  logic          hold_ready;

  egress_merge u_merge (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .gw_valid  (gw_valid),
    .gw_word   (gw_word),
    .gw_sof    (gw_sof),
    .gw_eof    (gw_eof),
    .gw_bytes  (gw_bytes),
    .gw_error  (gw_error),
    .gw_cut    (gw_cut),
    .gw_hold   (gw_hold),
    .gw_entry  (gw_entry),
    .gw_ready  (gw_ready),
    .eg_valid  (eg_valid),
    .eg_word   (eg_word),
    .eg_trunk  (eg_trunk),
    .eg_sof    (eg_sof),
    .eg_eof    (eg_eof),
    .eg_bytes  (eg_bytes),
    .eg_error  (eg_error),
    .eg_cut    (eg_cut),
    .eg_hold   (eg_hold),
    .eg_entry  (eg_entry),
    .cut_ready (cut_ready),
    .hold_ready(hold_ready)
  );

  // CONTEXT TABLE
  logic          tbl_rd_en;
  logic          tbl_wr_en;
  logic [1:0]    tbl_wr_way;
  logic [7:0]    tbl_addr;
  logic [33:0]   tbl_wdata;
  logic [135:0]  tbl_rdata;

  context_table u_context (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .rd_en     (tbl_rd_en),
    .wr_en     (tbl_wr_en),
    .wr_way    (tbl_wr_way),
    .addr      (tbl_addr),
    .wdata     (tbl_wdata),
    .rdata     (tbl_rdata),
    .ready     (core_ready)
  );

  // LOOKUP AND DECISION
  logic          to_lk_req;
  logic [9:0]    to_lk_slot;
  logic [15:0]   to_lk_seq;
  logic          to_lk_ack;
  logic          to_res_valid;
  logic [15:0]   to_res_diff;
  logic [17:0]   to_res_tag;
  logic [7:0]    probe_set;
  logic [3:0]    win_busy;
  logic [3:0]    win_matched;
  logic [3:0]    win_miss;
  logic          free_first_valid;
  logic [7:0]    free_first;
  logic          free_last_valid;
  logic [7:0]    free_last;
  logic          log_valid;
  logic [7:0]    log_entry;
  logic [9:0]    log_slot;
  logic [15:0]   log_seq;
  logic          log_matched;
  logic          log_miss;
  logic          log_at_next;
  logic          log_passed;
  logic [15:0]   trk_cut;
  logic [3:0]    trk_release;
  logic [3:0]    cut_full;
  logic          trk_push;
  logic [1:0]    trk_stream;
  logic          trk_has_slot;
  logic [9:0]    trk_slot;
  logic [17:0]   trk_tag;
  logic [15:0]   trk_next;
  logic          trk_wanted;
  logic          sel_active;
  logic [9:0]    sel_slot;
  logic [15:0]   sel_count;
  logic          cw_valid;
  logic [9:0]    cw_slot;
  logic [17:0]   cw_tag;
  logic [15:0]   cw_next;
  logic          q4_push;
  logic [7:0]    q4_entry;
  logic          dec_bc_req;
  logic [9:0]    dec_bc_slot;
  logic [17:0]   dec_bc_tag;
  logic [15:0]   dec_bc_count;
  logic          rob_can_hold;
  logic          rob_reserve;

  context_lookup u_lookup (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .lk_req          (lk_req),
    .lk_index        (lk_index),
    .lk_tag          (lk_tag),
    .lk_seq          (lk_seq),
    .lk_open         (lk_open),
    .lk_ack          (lk_ack),
    .dec_valid       (dec_valid),
    .dec_kind        (dec_kind),
    .dec_entry       (dec_entry),
    .to_lk_req       (to_lk_req),
    .to_lk_slot      (to_lk_slot),
    .to_lk_seq       (to_lk_seq),
    .to_lk_ack       (to_lk_ack),
    .to_res_valid    (to_res_valid),
    .to_res_diff     (to_res_diff),
    .to_res_tag      (to_res_tag),
    .table_ready     (core_ready),
    .tbl_rd_en       (tbl_rd_en),
    .tbl_wr_en       (tbl_wr_en),
    .tbl_wr_way      (tbl_wr_way),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .probe_set       (probe_set),
    .win_busy        (win_busy),
    .win_matched     (win_matched),
    .win_miss        (win_miss),
    .free_first_valid(free_first_valid),
    .free_first      (free_first),
    .free_last_valid (free_last_valid),
    .free_last       (free_last),
    .log_valid       (log_valid),
    .log_entry       (log_entry),
    .log_slot        (log_slot),
    .log_seq         (log_seq),
    .log_matched     (log_matched),
    .log_miss        (log_miss),
    .log_at_next     (log_at_next),
    .log_passed      (log_passed),
    .trk_cut         (trk_cut),
    .trk_release     (trk_release),
    .cut_full        (cut_full),
    .trk_push        (trk_push),
    .trk_stream      (trk_stream),
    .trk_has_slot    (trk_has_slot),
    .trk_slot        (trk_slot),
    .trk_tag         (trk_tag),
    .trk_next        (trk_next),
    .trk_wanted      (trk_wanted),
    .sel_active      (sel_active),
    .sel_slot        (sel_slot),
    .sel_count       (sel_count),
    .cw_valid        (cw_valid),
    .cw_slot         (cw_slot),
    .cw_tag          (cw_tag),
    .cw_next         (cw_next),
    .q4_push         (q4_push),
    .q4_entry        (q4_entry),
    .dec_bc_req      (dec_bc_req),
    .dec_bc_slot     (dec_bc_slot),
    .dec_bc_tag      (dec_bc_tag),
    .dec_bc_count    (dec_bc_count),
    .rob_can_hold    (rob_can_hold),
    .rob_reserve     (rob_reserve),
    .ev_cut_through  (ev_cut_through),
    .ev_held         (ev_held),
    .ev_late         (ev_late),
    .ev_noway        (ev_noway),
    .ev_stops        (ev_stops)
  );

  // FLIGHT TRACKER
  logic          out_eof;
  logic [2:0]    out_stream;
  logic          s4_push;
  logic [9:0]    s4_slot;
  logic          s4_full;
  logic          trk_bc_req;
  logic          sel_on_cut;
  logic [9:0]    trk_bc_slot;
  logic [17:0]   trk_bc_tag;
  logic [15:0]   trk_bc_count;

  flight_tracker u_tracker (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .trk_push     (trk_push),
    .trk_stream   (trk_stream),
    .trk_has_slot (trk_has_slot),
    .trk_slot     (trk_slot),
    .trk_tag      (trk_tag),
    .trk_next     (trk_next),
    .trk_wanted   (trk_wanted),
    .hold_valid   (log_valid),
    .hold_slot    (log_slot),
    .hold_at_next (log_at_next),
    .hold_count   (log_seq),
    .cut_full     (cut_full),
    .rel_push     (s4_push),
    .rel_slot     (s4_slot),
    .rel_full     (s4_full),
    .out_eof      (out_eof),
    .out_stream   (out_stream),
    .probe_set    (probe_set),
    .probe_cut    (trk_cut),
    .probe_release(trk_release),
    .probe_slot   (sel_slot),
    .slot_on_cut  (sel_on_cut),
    .bc_req       (trk_bc_req),
    .bc_slot      (trk_bc_slot),
    .bc_tag       (trk_bc_tag),
    .bc_count     (trk_bc_count)
  );

  // REORDER WINDOW
  logic                    bc_valid;
  logic [9:0]              bc_slot;
  logic [15:0]             bc_count;
  logic [WINDOW_DEPTH-1:0] match_vec;
  logic [WINDOW_DEPTH-1:0] mark_vec;
  logic [WINDOW_DEPTH-1:0] behind_vec;
  logic [WINDOW_DEPTH-1:0] entry_behind;
  logic [7:0]              head_entry;
  logic                    head_complete;
  logic [9:0]              head_slot;
  logic [7:0]              head_page;
  logic [6:0]              head_words;
  logic [4:0]              head_bytes;
  logic                    head_error;
  logic                    free_valid;
  logic [7:0]              free_entry;
  logic                      step;
  logic [WINDOW_DEPTH-1:0]    entry_live;
  logic [WINDOW_DEPTH-1:0]    entry_expired;
  logic [WINDOW_DEPTH-1:0]    entry_miss;
  logic [10*WINDOW_DEPTH-1:0] entry_slot;
  logic [16*WINDOW_DEPTH-1:0] entry_seq;

  logic                    wr_head_valid;
  logic [7:0]              wr_head_entry;
  logic [7:0]              wr_head_page;
  logic                    wr_done_valid;
  logic [7:0]              wr_done_entry;
  logic [6:0]              wr_done_words;
  logic [4:0]              wr_done_bytes;
  logic                    wr_done_error;

  reorder_window #(
    .DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .log_valid       (log_valid),
    .log_entry       (log_entry),
    .log_slot        (log_slot),
    .log_seq         (log_seq),
    .log_matched     (log_matched),
    .log_miss        (log_miss),
    .log_passed      (log_passed),
    .wr_head_valid   (wr_head_valid),
    .wr_head_entry   (wr_head_entry),
    .wr_head_page    (wr_head_page),
    .wr_done_valid   (wr_done_valid),
    .wr_done_entry   (wr_done_entry),
    .wr_done_words   (wr_done_words),
    .wr_done_bytes   (wr_done_bytes),
    .wr_done_error   (wr_done_error),
    .bc_valid        (bc_valid),
    .bc_slot         (bc_slot),
    .bc_count        (bc_count),
    .match_vec       (match_vec),
    .mark_vec        (mark_vec),
    .behind_vec      (behind_vec),
    .entry_behind    (entry_behind),
    .head_entry      (head_entry),
    .head_complete   (head_complete),
    .head_slot       (head_slot),
    .head_page       (head_page),
    .head_words      (head_words),
    .head_bytes      (head_bytes),
    .head_error      (head_error),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .step            (step),
    .entry_live      (entry_live),
    .entry_expired   (entry_expired),
    .entry_miss      (entry_miss),
    .entry_slot      (entry_slot),
    .entry_seq       (entry_seq),
    .probe_set       (probe_set),
    .probe_busy      (win_busy),
    .probe_matched   (win_matched),
    .probe_miss      (win_miss),
    .free_first_valid(free_first_valid),
    .free_first      (free_first),
    .free_last_valid (free_last_valid),
    .free_last       (free_last)
  );

  // RELEASE LOOP
  logic          to_bc_req;
  logic [9:0]    to_bc_slot;
  logic [17:0]   to_bc_tag;
  logic [15:0]   to_bc_count;
  logic          to_bc_behind;
  logic          to_bc_ack;
  logic          rel_valid;
  logic [7:0]    rel_page;
  logic [6:0]    rel_words;
  logic [4:0]    rel_bytes;
  logic          rel_error;
  logic          rel_ready;

  // The broadcast queue must hold every request that can wait, at most
  // WINDOW_DEPTH + 13, because a dropped one leaves its frame to the timeout.
  // Its pointers wrap, so the depth is a power of two.
  release_loop #(
    .DEPTH   (WINDOW_DEPTH),
    .BC_DEPTH(2 ** $clog2(WINDOW_DEPTH + 16))
  ) u_release (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .trk_bc_req   (trk_bc_req),
    .trk_bc_slot  (trk_bc_slot),
    .trk_bc_tag   (trk_bc_tag),
    .trk_bc_count (trk_bc_count),
    .dec_bc_req   (dec_bc_req),
    .dec_bc_slot  (dec_bc_slot),
    .dec_bc_tag   (dec_bc_tag),
    .dec_bc_count (dec_bc_count),
    .to_bc_req    (to_bc_req),
    .to_bc_slot   (to_bc_slot),
    .to_bc_tag    (to_bc_tag),
    .to_bc_count  (to_bc_count),
    .to_bc_behind (to_bc_behind),
    .to_bc_ack    (to_bc_ack),
    .bc_valid     (bc_valid),
    .bc_slot      (bc_slot),
    .bc_count     (bc_count),
    .match_vec    (match_vec),
    .sel_on_cut   (sel_on_cut),
    .entry_behind (entry_behind),
    .log_passed   (log_passed),
    .log_slot     (log_slot),
    .mark_vec     (mark_vec),
    .behind_vec   (behind_vec),
    .sel_active   (sel_active),
    .sel_slot     (sel_slot),
    .sel_count    (sel_count),
    .cw_valid     (cw_valid),
    .cw_slot      (cw_slot),
    .cw_tag       (cw_tag),
    .cw_next      (cw_next),
    .q4_push      (q4_push),
    .q4_entry     (q4_entry),
    .head_entry   (head_entry),
    .head_complete(head_complete),
    .head_slot    (head_slot),
    .head_page    (head_page),
    .head_words   (head_words),
    .head_bytes   (head_bytes),
    .head_error   (head_error),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .rel_valid    (rel_valid),
    .rel_page     (rel_page),
    .rel_words    (rel_words),
    .rel_bytes    (rel_bytes),
    .rel_error    (rel_error),
    .rel_ready    (rel_ready),
    .s4_push      (s4_push),
    .s4_slot      (s4_slot),
    .s4_full      (s4_full),
    .ev_released  (ev_released)
  );

  // TIMEOUT
  timeout_scan #(
    .DEPTH(WINDOW_DEPTH)
  ) u_timeout (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .timeout_step (timeout_step),
    .step         (step),
    .entry_live   (entry_live),
    .entry_expired(entry_expired),
    .entry_miss   (entry_miss),
    .entry_slot   (entry_slot),
    .entry_seq    (entry_seq),
    .log_valid    (log_valid),
    .log_slot     (log_slot),
    .log_seq      (log_seq),
    .log_matched  (log_matched),
    .log_miss     (log_miss),
    .to_lk_req    (to_lk_req),
    .to_lk_slot   (to_lk_slot),
    .to_lk_seq    (to_lk_seq),
    .to_lk_ack    (to_lk_ack),
    .to_res_valid (to_res_valid),
    .to_res_diff  (to_res_diff),
    .to_res_tag   (to_res_tag),
    .to_bc_req    (to_bc_req),
    .to_bc_slot   (to_bc_slot),
    .to_bc_tag    (to_bc_tag),
    .to_bc_count  (to_bc_count),
    .to_bc_behind (to_bc_behind),
    .to_bc_ack    (to_bc_ack),
    .ev_lost      (ev_lost),
    .ev_lost_count(ev_lost_count)
  );

  // REORDER BUFFER
  logic          s4_valid;
  logic [255:0]  s4_word;
  logic          s4_sof;
  logic          s4_eof;
  logic [4:0]    s4_bytes;
  logic          s4_error;
  logic          s4_cut;
  logic          s4_ready;

  reorder_buffer u_rob (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .hw_valid     (eg_valid && eg_hold),
    .hw_word      (eg_word),
    .hw_trunk     (eg_trunk),
    .hw_sof       (eg_sof),
    .hw_eof       (eg_eof),
    .hw_bytes     (eg_bytes),
    .hw_error     (eg_error),
    .hw_cut       (eg_cut),
    .hw_entry     (eg_entry),
    .hw_ready     (hold_ready),
    .rob_can_hold (rob_can_hold),
    .rob_reserve  (rob_reserve),
    .wr_head_valid(wr_head_valid),
    .wr_head_entry(wr_head_entry),
    .wr_head_page (wr_head_page),
    .wr_done_valid(wr_done_valid),
    .wr_done_entry(wr_done_entry),
    .wr_done_words(wr_done_words),
    .wr_done_bytes(wr_done_bytes),
    .wr_done_error(wr_done_error),
    .rel_valid    (rel_valid),
    .rel_page     (rel_page),
    .rel_words    (rel_words),
    .rel_bytes    (rel_bytes),
    .rel_error    (rel_error),
    .rel_ready    (rel_ready),
    .s4_valid     (s4_valid),
    .s4_word      (s4_word),
    .s4_sof       (s4_sof),
    .s4_eof       (s4_eof),
    .s4_bytes     (s4_bytes),
    .s4_error     (s4_error),
    .s4_cut       (s4_cut),
    .s4_ready     (s4_ready)
  );

  // OUTPUT MUX AND PORT TRANSMIT
  logic          ow_valid;
  logic [255:0]  ow_word;
  logic [2:0]    ow_stream;
  logic          ow_sof;
  logic          ow_eof;
  logic [4:0]    ow_bytes;
  logic          ow_error;
  logic          ow_cut;
  logic [9:0]    credit_add;
  logic          tx_enabled;
  logic          port_running;
  logic [STREAMS_OUT-1:0] cut_rest;
  logic [3:0]    port_cut_off;

  output_mux u_mux (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .cw_valid     (eg_valid && !eg_hold),
    .cw_word      (eg_word),
    .cw_stream    (eg_trunk),
    .cw_sof       (eg_sof),
    .cw_eof       (eg_eof),
    .cw_bytes     (eg_bytes),
    .cw_error     (eg_error),
    .cw_cut       (eg_cut),
    .cut_ready    (cut_ready),
    .s4_valid     (s4_valid),
    .s4_word      (s4_word),
    .s4_sof       (s4_sof),
    .s4_eof       (s4_eof),
    .s4_bytes     (s4_bytes),
    .s4_error     (s4_error),
    .s4_cut       (s4_cut),
    .s4_ready     (s4_ready),
    .ow_valid     (ow_valid),
    .ow_word      (ow_word),
    .ow_stream    (ow_stream),
    .ow_sof       (ow_sof),
    .ow_eof       (ow_eof),
    .ow_bytes     (ow_bytes),
    .ow_error     (ow_error),
    .ow_cut       (ow_cut),
    .credit_add   (credit_add),
    .tx_enabled   (tx_enabled),
    .port_running (port_running),
    .cut_rest     (cut_rest),
    .out_eof      (out_eof),
    .out_stream   (out_stream)
  );

  port_tx u_port_tx (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_port      (clk_port),
    .rst_port_n    (rst_port_n),
    .ow_valid      (ow_valid),
    .ow_word       (ow_word),
    .ow_stream     (ow_stream),
    .ow_sof        (ow_sof),
    .ow_eof        (ow_eof),
    .ow_bytes      (ow_bytes),
    .ow_error      (ow_error),
    .ow_cut        (ow_cut),
    .out_eof       (out_eof),
    .credit_add    (credit_add),
    .tx_enabled    (tx_enabled),
    .port_running  (port_running),
    .cut_rest      (cut_rest),
    .port_tx_valid (port_tx_valid),
    .port_tx_data  (port_tx_data),
    .port_tx_stream(port_tx_stream),
    .port_tx_sof   (port_tx_sof),
    .port_tx_eof   (port_tx_eof),
    .port_tx_bytes (port_tx_bytes),
    .port_tx_error (port_tx_error),
    .port_tx_ready (port_tx_ready),
    .port_tx_credit(port_tx_credit),
    .ev_cut_off    (port_cut_off)
  );

  // CUT-OFF EVENTS
  // A reset can cut a frame on every gather and every stream in one cycle,
  // while the counter takes one event a cycle, so the others wait here. A
  // frame ended by its gather is counted by its closing word in port_tx, also
  // when it was held and leaves on stream 4.
  logic [5:0] cut_off_pending;
  logic [5:0] cut_off_sum;

  always_comb begin
    cut_off_sum = cut_off_pending + {2'b00, port_cut_off};
    for (int t = 0; t < TRUNKS; t++)
      cut_off_sum = cut_off_sum + 6'(gather_cut_off[t]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cut_off_pending <= 6'd0;
      ev_cut_off      <= 1'b0;
    end else begin
      cut_off_pending <= cut_off_sum - 6'(cut_off_sum != 6'd0);
      ev_cut_off      <= (cut_off_sum != 6'd0);
    end
  end

endmodule
