// Age steps and the timeout of held frames.
module timeout_scan #(
  parameter int DEPTH = 128
) (
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic [15:0]         timeout_step,
  output logic                step,

  // WINDOW ENTRIES
  input  logic [DEPTH-1:0]    entry_live,
  input  logic [DEPTH-1:0]    entry_expired,
  input  logic [DEPTH-1:0]    entry_miss,
  input  logic [10*DEPTH-1:0] entry_slot,
  input  logic [16*DEPTH-1:0] entry_seq,

  // ENTRY BEING LOGGED
  input  logic                log_valid,
  input  logic [9:0]          log_slot,
  input  logic [15:0]         log_seq,
  input  logic                log_matched,
  input  logic                log_miss,

  // CONTEXT READ
  output logic                to_lk_req,
  output logic [9:0]          to_lk_slot,
  output logic [15:0]         to_lk_seq,
  input  logic                to_lk_ack,
  input  logic                to_res_valid,
  input  logic [15:0]         to_res_diff,     // count minus E of the slot
  input  logic [17:0]         to_res_tag,

  // BROADCAST OF THE NEW E
  output logic                to_bc_req,
  output logic [9:0]          to_bc_slot,
  output logic [17:0]         to_bc_tag,
  output logic [15:0]         to_bc_count,
  output logic                to_bc_behind,    // count behind E, released without moving E
  input  logic                to_bc_ack,

  output logic                ev_lost,
  output logic [15:0]         ev_lost_count
);

  // STEP COUNTER
  // The compare is not an equality, so a smaller TIMEOUT written in the
  // middle of a step takes effect at once.
  logic [15:0] step_timer;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      step_timer <= 16'd0;
      step       <= 1'b0;
    end else if (step_timer >= timeout_step - 16'd1) begin
      step_timer <= 16'd0;
      step       <= 1'b1;
    end else begin
      step_timer <= step_timer + 16'd1;
      step       <= 1'b0;
    end
  end

  // DUE ENTRY SEARCH
  // Expired entries are taken in turn from the one after the last target,
  // so an entry whose release keeps failing does not hold back the others.
  localparam int INDEX_LEVELS = $clog2(DEPTH);
  localparam int INDEX_WIDTH  = 1 << INDEX_LEVELS;

  logic [DEPTH-1:0] due;
  logic [7:0]       pointer;
  logic             due_found;
  logic [7:0]       due_index;

  assign due = entry_live & entry_expired;

  always_comb begin
    logic       found_after [INDEX_WIDTH];
    logic [7:0] index_after [INDEX_WIDTH];
    logic       found_any   [INDEX_WIDTH];
    logic [7:0] index_any   [INDEX_WIDTH];
    for (int i = 0; i < INDEX_WIDTH; i++) begin
      found_any[i]   = 1'b0;
      found_after[i] = 1'b0;
      index_any[i]   = 8'(i);
      index_after[i] = 8'(i);
    end
    for (int i = 0; i < DEPTH; i++) begin
      found_any[i]   = due[i];
      found_after[i] = due[i] && (8'(i) > pointer);
    end
    for (int level = 0; level < INDEX_LEVELS; level++) begin
      for (int i = 0; i < (INDEX_WIDTH >> (level + 1)); i++) begin
        index_after[i] = found_after[2*i] ? index_after[2*i] : index_after[2*i+1];
        found_after[i] = found_after[2*i] || found_after[2*i+1];
        index_any[i]   = found_any[2*i] ? index_any[2*i] : index_any[2*i+1];
        found_any[i]   = found_any[2*i] || found_any[2*i+1];
      end
    end
    due_found = found_any[0];
    due_index = found_after[0] ? index_after[0] : index_any[0];
  end

  logic       next_found;
  logic [7:0] next_index;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      next_found <= 1'b0;
    else
      next_found <= due_found;
  end

  always_ff @(posedge clk_core)
    next_index <= due_index;

  // SMALLEST HELD COUNT
  // Counts are ordered from 32768 below the target's count, so the key of an
  // entry is its count with a top bit set where it lies below that base.
  typedef struct packed {
    logic        valid;
    logic        miss;
    logic [16:0] key;
  } candidate_t;

  function automatic candidate_t lower(candidate_t a, candidate_t b);
    candidate_t pick;
    pick       = (!b.valid || (a.valid && (a.key <= b.key))) ? a : b;
    pick.valid = a.valid || b.valid;
    pick.miss  = a.miss || b.miss;
    return pick;
  endfunction

  // Only the nodes that cover an entry are registered, because a register
  // kept for a node of the padding would hold a constant.
  localparam int LEVELS        = $clog2(DEPTH);
  localparam int WIDTH         = 1 << LEVELS;
  localparam int FIRST_LEVELS  = 2;
  localparam int MIDDLE_LEVELS = (LEVELS - FIRST_LEVELS > 3) ? 3 : LEVELS - FIRST_LEVELS;
  localparam int LAST_LEVELS   = LEVELS - FIRST_LEVELS - MIDDLE_LEVELS;
  localparam int FIRST_NODES   = WIDTH >> FIRST_LEVELS;
  localparam int MIDDLE_NODES  = FIRST_NODES >> MIDDLE_LEVELS;
  localparam int FIRST_USED    = (DEPTH + (1 << FIRST_LEVELS) - 1) >> FIRST_LEVELS;
  localparam int MIDDLE_USED   = (FIRST_USED + (1 << MIDDLE_LEVELS) - 1) >> MIDDLE_LEVELS;

  logic [7:0]  target_index;
  logic [9:0]  target_slot;
  logic [15:0] base;
  candidate_t  first_node  [FIRST_NODES];
  candidate_t  tree_lowest;
  candidate_t  logged;
  candidate_t  logged_lowest;
  candidate_t  best;

  // entries of the target slot
  // The compare with the target is registered ahead of the tree. An entry
  // live in that cycle keeps its count in the next, because only a free
  // entry is logged.
  logic [DEPTH-1:0] slot_match;
  logic [DEPTH-1:0] below_base;

  always_ff @(posedge clk_core)
    for (int i = 0; i < DEPTH; i++) begin
      slot_match[i] <= entry_live[i] && (entry_slot[10*i +: 10] == target_slot);
      below_base[i] <= entry_seq[16*i +: 16] < base;
    end

  // first two levels
  always_comb begin
    candidate_t node [WIDTH];
    for (int i = 0; i < WIDTH; i++)
      node[i] = '0;
    for (int i = 0; i < DEPTH; i++) begin
      node[i].valid = slot_match[i];
      node[i].miss  = slot_match[i] && entry_miss[i];
      node[i].key   = {below_base[i], entry_seq[16*i +: 16]};
    end
    for (int level = 0; level < FIRST_LEVELS; level++)
      for (int i = 0; i < (WIDTH >> (level + 1)); i++)
        node[i] = lower(node[2*i], node[2*i+1]);
    for (int i = 0; i < FIRST_NODES; i++)
      first_node[i] = node[i];
  end

  logic [FIRST_USED*$bits(candidate_t)-1:0] first_bits;
  logic [FIRST_USED*$bits(candidate_t)-1:0] first_bits_q;

  always_comb
    for (int i = 0; i < FIRST_USED; i++)
      first_bits[$bits(candidate_t)*i +: $bits(candidate_t)] = first_node[i];

  always_ff @(posedge clk_core)
    first_bits_q <= first_bits;

  // middle levels
  logic [MIDDLE_USED*$bits(candidate_t)-1:0] middle_bits;
  logic [MIDDLE_USED*$bits(candidate_t)-1:0] middle_bits_q;

  always_comb begin
    candidate_t node [FIRST_NODES];
    for (int i = 0; i < FIRST_NODES; i++)
      node[i] = '0;
    for (int i = 0; i < FIRST_USED; i++)
      node[i] = first_bits_q[$bits(candidate_t)*i +: $bits(candidate_t)];
    for (int level = 0; level < MIDDLE_LEVELS; level++)
      for (int i = 0; i < (FIRST_NODES >> (level + 1)); i++)
        node[i] = lower(node[2*i], node[2*i+1]);
    for (int i = 0; i < MIDDLE_USED; i++)
      middle_bits[$bits(candidate_t)*i +: $bits(candidate_t)] = node[i];
  end

  always_ff @(posedge clk_core)
    middle_bits_q <= middle_bits;

  // last levels
  logic [$bits(candidate_t)-1:0] tree_bits;

  always_comb begin
    candidate_t node [MIDDLE_NODES];
    for (int i = 0; i < MIDDLE_NODES; i++)
      node[i] = '0;
    for (int i = 0; i < MIDDLE_USED; i++)
      node[i] = middle_bits_q[$bits(candidate_t)*i +: $bits(candidate_t)];
    for (int level = 0; level < LAST_LEVELS; level++)
      for (int i = 0; i < (MIDDLE_NODES >> (level + 1)); i++)
        node[i] = lower(node[2*i], node[2*i+1]);
    tree_bits = node[0];
  end

  always_ff @(posedge clk_core)
    tree_lowest <= tree_bits;

  // An entry logged from the cycle of the match on is not in the tree, so
  // the logged frames of the slot are kept aside and joined to its result.
  // The log is taken through a register for timing, and the lookup holds
  // back the read for a cycle after a log of its set to cover that cycle.
  logic        log_valid_q;
  logic [9:0]  log_slot_q;
  logic [15:0] log_seq_q;
  logic        log_miss_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      log_valid_q <= 1'b0;
    else
      log_valid_q <= log_valid && !log_matched;
  end

  always_ff @(posedge clk_core) begin
    log_slot_q <= log_slot;
    log_seq_q  <= log_seq;
    log_miss_q <= log_miss;
  end

  always_comb begin
    logged.valid = log_valid_q && (log_slot_q == target_slot);
    logged.miss  = logged.valid && log_miss_q;
    logged.key   = {log_seq_q < base, log_seq_q};
  end

  // SEARCH STATES
  typedef enum logic [3:0] {
    IDLE,
    MATCH,
    COMPARE,
    TREE_MIDDLE,
    TREE_LAST,
    JOIN,
    READ,
    WAIT,
    BROADCAST
  } search_state_t;

  search_state_t state;
  logic          target_due;

  assign target_due = due[target_index];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state     <= IDLE;
      pointer   <= 8'(DEPTH - 1);
      to_lk_req <= 1'b0;
      to_bc_req <= 1'b0;
      ev_lost   <= 1'b0;
    end else begin
      ev_lost <= 1'b0;
      case (state)
        IDLE: begin
          if (next_found) begin
            state   <= MATCH;
            pointer <= next_index;
          end
        end
        MATCH: begin
          state <= target_due ? COMPARE : IDLE;
        end
        COMPARE: begin
          state <= TREE_MIDDLE;
        end
        TREE_MIDDLE: begin
          state <= TREE_LAST;
        end
        TREE_LAST: begin
          state <= JOIN;
        end
        JOIN: begin
          state     <= READ;
          to_lk_req <= 1'b1;
        end
        READ: begin
          if (to_lk_ack) begin
            to_lk_req <= 1'b0;
            state     <= WAIT;
          end
        end
        WAIT: begin
          if (to_res_valid) begin
            ev_lost   <= !best.miss && (to_res_diff != 16'd0) && !to_res_diff[15];
            state     <= BROADCAST;
            to_bc_req <= 1'b1;
          end
        end
        default: begin
          if (to_bc_ack) begin
            to_bc_req <= 1'b0;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // TARGET AND LOWEST COUNT
  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      target_index <= next_index;
      target_slot  <= entry_slot[10*next_index +: 10];
      base         <= entry_seq[16*next_index +: 16] ^ 16'h8000;
    end
  end

  always_ff @(posedge clk_core) begin
    case (state)
      MATCH:       logged_lowest <= logged;
      COMPARE:     logged_lowest <= lower(logged_lowest, logged);
      TREE_MIDDLE: logged_lowest <= lower(logged_lowest, logged);
      TREE_LAST:   logged_lowest <= lower(logged_lowest, logged);
      JOIN:        best          <= lower(tree_lowest, lower(logged_lowest, logged));
      READ:        if (!to_lk_ack) best <= lower(best, logged);
      default:     ;
    endcase
  end

  assign to_lk_slot = target_slot;
  assign to_lk_seq  = best.key[15:0];

  always_ff @(posedge clk_core) begin
    if (state == WAIT && to_res_valid) begin
      to_bc_slot    <= target_slot;
      to_bc_tag     <= to_res_tag;
      to_bc_count   <= best.key[15:0];
      to_bc_behind  <= to_res_diff[15];
      ev_lost_count <= to_res_diff;
    end
  end

endmodule
