// Configuration registers and event counters of the block, reached from the ring node.
module reg_file
  import amadora_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  // ACCESS FROM THE RING NODE
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  output logic        reset_request,
  input  logic        reset_echo,

  // CONFIGURATION
  output logic [3:0]  member_enable,
  output logic [15:0] weights,
  output logic [7:0]  congest,
  output logic [15:0] timeout_step,

  // STATUS
  input  logic [3:0]  link_up_core,
  input  logic        core_ready,

  // COUNTER EVENTS
  input  logic        ev_frame_in,
  input  logic        ev_resteered,
  input  logic        ev_discarded,
  input  logic        ev_cut_through,
  input  logic        ev_held,
  input  logic        ev_released,
  input  logic        ev_late,
  input  logic        ev_noway,
  input  logic        ev_stops,
  input  logic        ev_cut_off,
  input  logic        ev_lost,
  input  logic [15:0] ev_lost_count
);

  localparam logic [3:0]  MEMBER_ENABLE_RESET = 4'hF;
  localparam logic [15:0] WEIGHTS_RESET       = 16'h1111;
  localparam logic [7:0]  CONGEST_RESET       = 8'd48;
  localparam logic [15:0] TIMEOUT_RESET       = 16'd256;

  // HANDSHAKE
  logic req_seen;
  logic echo_seen;
  logic access;

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_req (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (acc_req),
    .q     (req_seen)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_echo (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (reset_echo),
    .q     (echo_seen)
  );

  // acc_write, acc_addr and acc_wdata are held by the ring node while acc_req is high
  assign access = req_seen && !acc_ack && !reset_request;

  // A core reset raises reset_request and holds it until the node echoes
  // it, so the node sees even a reset shorter than a ring cycle. Nothing is
  // served meanwhile. The node drops the open access before it echoes, so a
  // request that stood before the reset is never served after it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acc_ack       <= 1'b0;
      reset_request <= 1'b1;
    end else begin
      if (echo_seen) begin
        reset_request <= 1'b0;
      end
      if (access) begin
        acc_ack <= 1'b1;
      end else if (!req_seen) begin
        acc_ack <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic write_access;
  logic take_snapshot;

  assign write_access  = access && acc_write;
  assign take_snapshot = write_access && acc_addr == REG_SNAPSHOT;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      member_enable <= MEMBER_ENABLE_RESET;
      weights       <= WEIGHTS_RESET;
      congest       <= CONGEST_RESET;
      timeout_step  <= TIMEOUT_RESET;
    end else if (write_access) begin
      case (acc_addr)
        REG_MEMBER_ENABLE: member_enable <= acc_wdata[3:0];
        REG_WEIGHTS:       weights       <= acc_wdata[15:0];
        REG_CONGEST:       congest       <= acc_wdata[7:0];
        REG_TIMEOUT:       timeout_step  <= acc_wdata[15:0];
        default: ;
      endcase
    end
  end

  // EVENT REGISTERS
  logic [COUNTERS-1:0] event_q;
  logic [15:0]         lost_count_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_q <= '0;
    end else begin
      event_q[CNT_FRAMES_IN]   <= ev_frame_in;
      event_q[CNT_RESTEERED]   <= ev_resteered;
      event_q[CNT_DISCARDED]   <= ev_discarded;
      event_q[CNT_CUT_THROUGH] <= ev_cut_through;
      event_q[CNT_HELD]        <= ev_held;
      event_q[CNT_RELEASED]    <= ev_released;
      event_q[CNT_LOST]        <= ev_lost;
      event_q[CNT_LATE]        <= ev_late;
      event_q[CNT_NOWAY]       <= ev_noway;
      event_q[CNT_STOPS]       <= ev_stops;
      event_q[CNT_CUT_OFF]     <= ev_cut_off;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ev_lost) begin
      lost_count_q <= ev_lost_count;
    end
  end

  // COUNTERS
  // Each counter adds into its low half and carries into the high half a cycle later, to
  // keep the adders short. The snapshot takes the low half at the copy and the high half
  // one cycle after, when that carry has landed.
  logic [COUNTERS-1:0][31:0] snapshot_value;
  logic        take_snapshot_high;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      take_snapshot_high <= 1'b0;
    end else begin
      take_snapshot_high <= take_snapshot;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [15:0] amount;

    if (c == CNT_LOST) begin : g_lost
      assign amount = event_q[c] ? lost_count_q : 16'd0;
    end else begin : g_single
      assign amount = {15'd0, event_q[c]};
    end

    // Each counter keeps its registers inside its own block, so that no variable is written
    // from several processes.
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        count_carry;
    logic [15:0] snapshot_low;
    logic [15:0] snapshot_high;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        count_low   <= '0;
        count_high  <= '0;
        count_carry <= 1'b0;
      end else begin
        {count_carry, count_low} <= {1'b0, count_low} + {1'b0, amount};
        count_high <= count_high + {15'd0, count_carry};
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        snapshot_low  <= '0;
        snapshot_high <= '0;
      end else begin
        if (take_snapshot) begin
          snapshot_low <= count_low;
        end
        if (take_snapshot_high) begin
          snapshot_high <= count_high;
        end
      end
    end

    assign snapshot_value[c] = {snapshot_high, snapshot_low};
  end

  // READ DATA
  logic [31:0] read_value;
  logic [7:0]  counter_index;

  assign counter_index = acc_addr - REG_COUNTER_BASE;

  always_comb begin
    read_value = '0;
    case (acc_addr)
      REG_ID:            read_value = BLOCK_ID;
      REG_MEMBER_ENABLE: read_value = {28'd0, member_enable};
      REG_WEIGHTS:       read_value = {16'd0, weights};
      REG_CONGEST:       read_value = {24'd0, congest};
      REG_TIMEOUT:       read_value = {16'd0, timeout_step};
      REG_STATUS:        read_value = {27'd0, core_ready, link_up_core};
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (counter_index == 8'(c)) begin
            read_value = snapshot_value[c];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (access && !acc_write) begin
      acc_rdata <= read_value;
    end
  end

endmodule
