// Register ring node: forwards ring symbols and serves accesses to this block's registers.
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [3:0]  ring_node_id,

  // ACCESS TO THE CORE
  output logic        acc_req,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata,
  input  logic        reset_request,
  output logic        reset_echo
);

  localparam int STAGES = 8;

  localparam logic [2:0] POSITION_OUTSIDE = 3'd7;  // no frame
  localparam logic [2:0] POSITION_BEYOND  = 3'd6;  // past symbol 5

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;

  // The core may still raise acc_ack after a dropped request, so the node waits this long.
  localparam logic [2:0] GUARD_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    ACC_IDLE,
    ACC_BUSY,
    ACC_DRAIN
  } access_state_t;

  // SYNCHRONIZERS
  logic ack_seen;
  logic core_reset_seen;
  logic core_ok;

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (acc_ack),
    .q     (ack_seen)
  );

  // The core counts as in reset until the node has seen otherwise.
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_core_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (reset_request),
    .q     (core_reset_seen)
  );

  // SYMBOL PIPELINE
  logic [7:0] stage_data     [STAGES];
  logic       stage_frame    [STAGES];
  logic [2:0] stage0_position;             // symbol number within its packet
  logic [2:0] stage_position [1:STAGES-2];
  logic       stage_hit      [1:STAGES-2]; // symbol of a packet served here
  logic       stage_write    [1:STAGES-2];

  logic       armed;
  logic       in_frame;
  logic [2:0] in_position;

  // The tail of a packet that began during a ring reset is dropped, so that no later node takes
  // it for a packet. A packet that begins in the first cycle after the reset still passes.
  assign in_frame = ring_in_frame & armed;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      armed <= !ring_in_frame;
    end else if (!ring_in_frame) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (!ring_in_frame || !armed) begin
      in_position = POSITION_OUTSIDE;
    end else if (!stage_frame[0]) begin
      in_position = 3'd0;
    end else if (stage0_position >= POSITION_BEYOND) begin
      in_position = POSITION_BEYOND;
    end else begin
      in_position = stage0_position + 3'd1;
    end
  end

  // packet decode at symbol 0
  logic       head_hit;
  logic       head_write;
  logic       packet_hit;
  logic       packet_write;
  logic       hit_first;
  logic       write_first;

  assign head_hit   = stage_data[0][7:4] == ring_node_id
                    && (stage_data[0][3:0] == OP_WRITE || stage_data[0][3:0] == OP_READ);
  assign head_write = stage_data[0][3:0] == OP_WRITE;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      packet_hit   <= 1'b0;
      packet_write <= 1'b0;
    end else if (stage_frame[0] && stage0_position == 3'd0) begin
      packet_hit   <= head_hit;
      packet_write <= head_write;
    end
  end

  assign hit_first   = stage_frame[0] && stage0_position < POSITION_BEYOND
                       && (stage0_position == 3'd0 ? head_hit : packet_hit);
  assign write_first = stage0_position == 3'd0 ? head_write : packet_write;

  // verdict and read data, applied as symbols enter the last stage
  logic        served_now;
  logic        out_served;
  logic        out_read;
  logic [31:0] read_data;
  logic [7:0]  out_symbol;
  logic [2:0]  position_last;
  logic        hit_last;

  assign position_last = stage_position[STAGES-2];
  assign hit_last = stage_hit[STAGES-2];

  always_comb begin
    out_symbol = stage_data[STAGES-2];
    if (hit_last && position_last == 3'd0) begin
      out_symbol[3] = 1'b1;
      out_symbol[2] = ~served_now;
    end else if (hit_last && out_served && out_read) begin
      case (position_last)
        3'd2: out_symbol = read_data[31:24];
        3'd3: out_symbol = read_data[23:16];
        3'd4: out_symbol = read_data[15:8];
        3'd5: out_symbol = read_data[7:0];
        default: out_symbol = stage_data[STAGES-2];
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    stage_data[0] <= ring_in_data;
    for (int i = 1; i < STAGES - 1; i++) begin
      stage_data[i] <= stage_data[i-1];
    end
    stage_data[STAGES-1] <= out_symbol;
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_frame[i] <= 1'b0;
      end
      stage0_position <= POSITION_OUTSIDE;
      for (int i = 1; i < STAGES - 1; i++) begin
        stage_hit[i] <= 1'b0;
      end
    end else begin
      stage_frame[0] <= in_frame;
      stage0_position <= in_position;
      for (int i = 1; i < STAGES; i++) begin
        stage_frame[i] <= stage_frame[i-1];
      end
      stage_hit[1] <= hit_first;
      for (int i = 2; i < STAGES - 1; i++) begin
        stage_hit[i] <= stage_hit[i-1];
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    stage_position[1] <= stage0_position;
    stage_write[1]    <= write_first;
    for (int i = 2; i < STAGES - 1; i++) begin
      stage_position[i] <= stage_position[i-1];
    end
    for (int i = 2; i < STAGES - 1; i++) begin
      stage_write[i] <= stage_write[i-1];
    end
  end

  assign ring_out_data  = stage_data[STAGES-1];
  assign ring_out_frame = stage_frame[STAGES-1];

  // PACKET EVENTS
  logic read_arrive;
  logic write_arrive;
  logic read_verdict;
  logic write_verdict;

  assign read_arrive   = hit_first && !write_first && stage0_position == 3'd1;
  assign write_arrive  = hit_first && write_first && stage0_position == 3'd5;
  assign read_verdict  = hit_last && !stage_write[STAGES-2] && position_last == 3'd0;
  assign write_verdict = hit_last && stage_write[STAGES-2] && position_last == 3'd0;

  // HANDSHAKE
  // A read that misses its verdict is refused but its handshake runs to the end, and the late
  // answer is dropped. Only a core reset makes the node drop acc_req without an answer.
  access_state_t state;
  logic [2:0]    guard;
  logic          read_pending;
  logic [7:0]    pending_addr;
  logic          read_owned;  // open read still belongs to the packet in flight
  logic          read_done;
  logic          write_issued;
  logic          answered;
  logic          abandon;
  logic          issue_read;
  logic          issue_write;
  logic          read_answered;

  // CORE RESET
  // The echo rises a cycle after an open access has dropped acc_req, so the
  // core sees the request fall before it serves again. The node issues
  // nothing until the core has dropped its reset request and the echo is
  // down again.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      reset_echo <= 1'b0;
    end else begin
      reset_echo <= core_reset_seen && state != ACC_BUSY;
    end
  end

  assign core_ok = !core_reset_seen && !reset_echo;

  assign answered      = state == ACC_BUSY && ack_seen;
  assign abandon       = state == ACC_BUSY && !ack_seen && !core_ok;
  assign read_answered = answered && !acc_write && read_owned;
  assign issue_read    = state == ACC_IDLE && core_ok && (read_arrive || read_pending) && !read_verdict;
  assign issue_write   = state == ACC_IDLE && core_ok && write_arrive;

  always_comb begin
    served_now = 1'b0;
    if (read_verdict) begin
      served_now = core_ok && (read_done || read_answered);
    end else if (write_verdict) begin
      served_now = core_ok && write_issued;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      state        <= ACC_IDLE;
      guard        <= '0;
      acc_req      <= 1'b0;
      read_pending <= 1'b0;
      read_owned   <= 1'b0;
      read_done    <= 1'b0;
      write_issued <= 1'b0;
      out_served   <= 1'b0;
      out_read     <= 1'b0;
    end else begin
      case (state)
        ACC_IDLE: begin
          if (issue_read || issue_write) begin
            state   <= ACC_BUSY;
            acc_req <= 1'b1;
          end
        end
        ACC_BUSY: begin
          if (answered) begin
            state   <= ACC_DRAIN;
            guard   <= '0;
            acc_req <= 1'b0;
          end else if (abandon) begin
            state   <= ACC_DRAIN;
            guard   <= GUARD_CYCLES;
            acc_req <= 1'b0;
          end
        end
        default: begin
          if (guard != '0) begin
            guard <= guard - 3'd1;
          end else if (!ack_seen) begin
            state <= ACC_IDLE;
          end
        end
      endcase

      // read bookkeeping
      if (read_verdict || issue_read) begin
        read_pending <= 1'b0;
      end else if (read_arrive) begin
        read_pending <= 1'b1;
      end

      if (read_verdict) begin
        read_owned <= 1'b0;
      end else if (issue_read) begin
        read_owned <= 1'b1;
      end

      if (read_verdict) begin
        read_done <= 1'b0;
      end else if (read_answered) begin
        read_done <= 1'b1;
      end

      if (write_verdict) begin
        write_issued <= 1'b0;
      end else if (issue_write) begin
        write_issued <= 1'b1;
      end

      if (read_verdict || write_verdict) begin
        out_served <= served_now;
        out_read   <= read_verdict;
      end
    end
  end

  // request data, held while acc_req is high
  always_ff @(posedge clk_ring) begin
    if (issue_write) begin
      acc_write <= 1'b1;
      acc_addr  <= stage_data[4];
      acc_wdata <= {stage_data[3], stage_data[2], stage_data[1], stage_data[0]};
    end else if (issue_read) begin
      acc_write <= 1'b0;
      acc_addr  <= read_arrive ? stage_data[0] : pending_addr;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (read_arrive) begin
      pending_addr <= stage_data[0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (read_answered) begin
      read_data <= acc_rdata;
    end
  end

endmodule
