// Reorder window with one entry for every held frame.
module reorder_window #(
  parameter int DEPTH = 128
) (
  input  logic               clk_core,
  input  logic               rst_core_n,

  // LOGGING AT THE HOLD DECISION
  input  logic               log_valid,
  input  logic [7:0]         log_entry,
  input  logic [9:0]         log_slot,
  input  logic [15:0]        log_seq,
  input  logic               log_matched,
  input  logic               log_miss,
  input  logic               log_passed,

  // REORDER BUFFER WRITER
  input  logic               wr_head_valid,
  input  logic [7:0]         wr_head_entry,
  input  logic [7:0]         wr_head_page,
  input  logic               wr_done_valid,
  input  logic [7:0]         wr_done_entry,
  input  logic [6:0]         wr_done_words,
  input  logic [4:0]         wr_done_bytes,
  input  logic               wr_done_error,

  // BROADCAST AND SELECT
  input  logic               bc_valid,
  input  logic [9:0]         bc_slot,
  input  logic [15:0]        bc_count,
  output logic [DEPTH-1:0]   match_vec,
  input  logic [DEPTH-1:0]   mark_vec,
  input  logic [DEPTH-1:0]   behind_vec,
  output logic [DEPTH-1:0]   entry_behind,

  // RELEASE QUEUE HEAD
  input  logic [7:0]         head_entry,
  output logic               head_complete,
  output logic [9:0]         head_slot,
  output logic [7:0]         head_page,
  output logic [6:0]         head_words,
  output logic [4:0]         head_bytes,
  output logic               head_error,
  input  logic               free_valid,
  input  logic [7:0]         free_entry,

  // TIMEOUT
  input  logic               step,
  output logic [DEPTH-1:0]   entry_live,
  output logic [DEPTH-1:0]   entry_expired,
  output logic [DEPTH-1:0]   entry_miss,
  output logic [10*DEPTH-1:0] entry_slot,
  output logic [16*DEPTH-1:0] entry_seq,

  // PROBE OF ONE SET
  input  logic [7:0]         probe_set,
  output logic [3:0]         probe_busy,
  output logic [3:0]         probe_matched,
  output logic [3:0]         probe_miss,      // way holds a frame that made its context by a miss

  // FREE ENTRIES
  output logic               free_first_valid,
  output logic [7:0]         free_first,
  output logic               free_last_valid,
  output logic [7:0]         free_last
);

  logic        valid    [DEPTH];
  logic [9:0]  slot     [DEPTH];
  logic [15:0] seq      [DEPTH];
  logic [7:0]  page     [DEPTH];
  logic [6:0]  words    [DEPTH];
  logic [4:0]  bytes    [DEPTH];
  logic        error    [DEPTH];
  logic        complete [DEPTH];
  logic        matched  [DEPTH];
  logic        miss     [DEPTH];
  logic [3:0]  age      [DEPTH];
  logic        expired  [DEPTH];
  logic        behind   [DEPTH];     // count behind E, left to its timeout

  logic             log_hits_broadcast;
  logic [DEPTH-1:0] avail;

  // ENTRY STATE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic logged;
    logic freed;
    logic passed;

    assign logged = log_valid && (log_entry == i);
    assign freed  = free_valid && (free_entry == i);
    assign passed = log_passed && valid[i] && (slot[i] == log_slot) && (seq[i] == log_seq);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        valid[i] <= 1'b0;
      else if (logged)
        valid[i] <= 1'b1;
      else if (freed)
        valid[i] <= 1'b0;
    end

    always_ff @(posedge clk_core) begin
      if (logged) begin
        slot[i]     <= log_slot;
        seq[i]      <= log_seq;
        miss[i]     <= log_miss;
        matched[i]  <= log_matched;
        complete[i] <= 1'b0;
        age[i]      <= 4'd0;
        expired[i]  <= 1'b0;
        behind[i]   <= 1'b0;
      end else begin
        if (mark_vec[i])
          matched[i] <= 1'b1;
        if (passed || behind_vec[i])
          behind[i] <= 1'b1;
        if (wr_done_valid && (wr_done_entry == i))
          complete[i] <= 1'b1;
        if (step && valid[i] && !matched[i]) begin
          if (age[i] == 4'd15)
            expired[i] <= 1'b1;
          else
            age[i] <= age[i] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (wr_head_valid && (wr_head_entry == i))
        page[i] <= wr_head_page;
      if (wr_done_valid && (wr_done_entry == i)) begin
        words[i] <= wr_done_words;
        bytes[i] <= wr_done_bytes;
        error[i] <= wr_done_error;
      end
    end

    // broadcast compare, with the entry being logged in this cycle
    assign match_vec[i] = (bc_valid && valid[i] && !matched[i] &&
                           (slot[i] == bc_slot) && (seq[i] == bc_count)) ||
                          (logged && log_hits_broadcast);

    assign avail[i] = !valid[i] && !logged;

    // entry state for the timeout search
    assign entry_live[i]            = valid[i] && !matched[i];
    assign entry_behind[i]          = valid[i] && behind[i];
    assign entry_expired[i]         = expired[i];
    assign entry_miss[i]            = miss[i];
    assign entry_slot[10*i +: 10]   = slot[i];
    assign entry_seq[16*i +: 16]    = seq[i];
  end

  assign log_hits_broadcast = bc_valid && !log_matched &&
                              (log_slot == bc_slot) && (log_seq == bc_count);

  // PROBE
  always_comb begin
    probe_busy    = 4'd0;
    probe_matched = 4'd0;
    probe_miss    = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && (slot[i][9:2] == probe_set)) begin
        probe_busy[slot[i][1:0]] = 1'b1;
        if (matched[i])
          probe_matched[slot[i][1:0]] = 1'b1;
        if (miss[i] && !matched[i])
          probe_miss[slot[i][1:0]] = 1'b1;
      end
    end
  end

  // INDEXED READS
  always_comb begin
    head_complete = 1'b0;
    head_slot     = 10'd0;
    head_page     = 8'd0;
    head_words    = 7'd0;
    head_bytes    = 5'd0;
    head_error    = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head_entry == 8'(i)) begin
        head_complete = complete[i];
        head_slot     = slot[i];
        head_page     = page[i];
        head_words    = words[i];
        head_bytes    = bytes[i];
        head_error    = error[i];
      end
    end
  end

  // FREE ENTRY SEARCH
  // Two candidates are kept because the decision after this one can take
  // an entry before the search sees it.
  logic       first_found;
  logic [7:0] first_index;
  logic       last_found;
  logic [7:0] last_index;

  always_comb begin
    logic       found_up   [256];
    logic [7:0] index_up   [256];
    logic       found_down [256];
    logic [7:0] index_down [256];
    for (int i = 0; i < 256; i++) begin
      found_up[i]   = (i < DEPTH) && avail[i % DEPTH];
      index_up[i]   = 8'(i);
      found_down[i] = found_up[i];
      index_down[i] = 8'(i);
    end
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index_up[i]   = found_up[2*i] ? index_up[2*i] : index_up[2*i+1];
        found_up[i]   = found_up[2*i] || found_up[2*i+1];
        index_down[i] = found_down[2*i+1] ? index_down[2*i+1] : index_down[2*i];
        found_down[i] = found_down[2*i] || found_down[2*i+1];
      end
    end
    first_found = found_up[0];
    first_index = index_up[0];
    last_found  = found_down[0];
    last_index  = index_down[0];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_first_valid <= 1'b0;
      free_last_valid  <= 1'b0;
    end else begin
      free_first_valid <= first_found;
      free_last_valid  <= last_found;
    end
  end

  always_ff @(posedge clk_core) begin
    free_first <= first_index;
    free_last  <= last_index;
  end

endmodule
