// Age steps and the timeout of held frames.
module timeout_scan #(
  parameter int DEPTH = 128
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic [15:0]   timeout_step,
  output logic          step,

  // WINDOW READ PORT
  output logic [7:0]    scan_entry,
  input  logic          scan_live,
  input  logic          scan_expired,
  input  logic          scan_miss,
  input  logic [9:0]    scan_slot,
  input  logic [15:0]   scan_seq,

  // CONTEXT READ
  output logic          to_lk_req,
  output logic [9:0]    to_lk_slot,
  output logic [15:0]   to_lk_seq,
  input  logic          to_lk_ack,
  input  logic          to_res_valid,
  input  logic [15:0]   to_res_diff,     // count minus E of the slot
  input  logic [17:0]   to_res_tag,

  // BROADCAST OF THE NEW E
  output logic          to_bc_req,
  output logic [9:0]    to_bc_slot,
  output logic [17:0]   to_bc_tag,
  output logic [15:0]   to_bc_count,
  input  logic          to_bc_ack,

  output logic          ev_lost,
  output logic [15:0]   ev_lost_count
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

  // SCAN STATES
  typedef enum logic [2:0] {
    FIND,
    SCAN,
    DRAIN,
    READ,
    WAIT,
    BROADCAST
  } scan_state_t;

  scan_state_t state;
  logic [7:0]  pointer;
  logic        last_entry;

  // entry read pipeline
  logic        read_valid;
  logic        read_live;
  logic        read_expired;
  logic        read_miss;
  logic [9:0]  read_slot;
  logic [15:0] read_seq;
  logic        cmp_valid;
  logic        cmp_miss;
  logic [15:0] cmp_diff;

  logic [9:0]  target_slot;
  logic [15:0] target_seq;
  logic [15:0] best_diff;
  logic        any_miss;
  logic [15:0] lowest;
  logic [15:0] candidate_diff;
  logic        lower;

  assign scan_entry = pointer;
  assign last_entry = (pointer == 8'(DEPTH - 1));

  always_ff @(posedge clk_core) begin
    read_live    <= scan_live;
    read_expired <= scan_expired;
    read_miss    <= scan_miss;
    read_slot    <= scan_slot;
    read_seq     <= scan_seq;
  end

  assign candidate_diff = read_seq - target_seq;
  assign lower          = $signed(cmp_diff) < $signed(best_diff);
  assign lowest         = target_seq + best_diff;

  always_ff @(posedge clk_core) begin
    cmp_miss <= read_miss;
    cmp_diff <= candidate_diff;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state      <= FIND;
      pointer    <= 8'd0;
      read_valid <= 1'b0;
      cmp_valid  <= 1'b0;
      any_miss   <= 1'b0;
      to_lk_req  <= 1'b0;
      to_bc_req  <= 1'b0;
      ev_lost    <= 1'b0;
    end else begin
      ev_lost   <= 1'b0;
      cmp_valid <= 1'b0;
      case (state)
        FIND: begin
          read_valid <= 1'b1;
          pointer    <= last_entry ? 8'd0 : pointer + 8'd1;
          if (read_valid && read_live && read_expired) begin
            state      <= SCAN;
            pointer    <= 8'd0;
            read_valid <= 1'b0;
            any_miss   <= 1'b0;
          end
        end
        SCAN: begin
          read_valid <= 1'b1;
          pointer    <= pointer + 8'd1;
          cmp_valid  <= read_valid && read_live && (read_slot == target_slot);
          if (last_entry)
            state <= DRAIN;
        end
        DRAIN: begin
          read_valid <= 1'b0;
          cmp_valid  <= read_valid && read_live && (read_slot == target_slot);
          if (!read_valid && !cmp_valid) begin
            state     <= READ;
            to_lk_req <= 1'b1;
          end
        end
        READ: begin
          if (to_lk_ack) begin
            to_lk_req <= 1'b0;
            state     <= WAIT;
          end
        end
        WAIT: begin
          if (to_res_valid) begin
            ev_lost   <= !any_miss && (to_res_diff != 16'd0) && !to_res_diff[15];
            state     <= BROADCAST;
            to_bc_req <= 1'b1;
          end
        end
        default: begin
          if (to_bc_ack) begin
            to_bc_req <= 1'b0;
            state     <= FIND;
            pointer   <= 8'd0;
          end
        end
      endcase
      if (cmp_valid)
        any_miss <= any_miss || cmp_miss;
    end
  end

  // TARGET AND LOWEST COUNT
  always_ff @(posedge clk_core) begin
    if (state == FIND && read_valid && read_live && read_expired) begin
      target_slot <= read_slot;
      target_seq  <= read_seq;
      best_diff   <= 16'd0;
    end else if (cmp_valid && lower) begin
      best_diff <= cmp_diff;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == DRAIN) begin
      to_lk_slot <= target_slot;
      to_lk_seq  <= lowest;
    end
    if (state == WAIT && to_res_valid) begin
      to_bc_slot    <= target_slot;
      to_bc_tag     <= to_res_tag;
      to_bc_count   <= lowest;
      ev_lost_count <= to_res_diff;
    end
  end

endmodule
