// Exchange hash and weighted member selection for both port lanes.
module ingress_parser (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // CONFIGURATION
  input  logic [3:0]   member_enable,
  input  logic [15:0]  weights,
  input  logic [3:0]   link_up,
  output logic [3:0]   eligible,

  // LANES
  input  logic         capture,
  input  logic [127:0] lane_key,         // {S_ID, D_ID, OX_ID} from the port input register

  // SELECTION, SECOND CORE CYCLE AFTER CAPTURE
  output logic [1:0]   select0,
  output logic         select0_none,
  output logic [1:0]   select1,
  output logic         select1_none
);

  // EXCHANGE HASH
  function automatic logic [7:0] exchange_hash(input logic [63:0] key);
    logic [7:0] s_id_high;
    logic [7:0] s_id_mid;
    logic [7:0] s_id_low;
    logic [7:0] d_id_high;
    logic [7:0] d_id_mid;
    logic [7:0] d_id_low;
    logic [7:0] ox_id_high;
    logic [7:0] ox_id_low;
    s_id_high  = key[63:56];
    s_id_mid   = key[55:48];
    s_id_low   = key[47:40];
    d_id_high  = key[39:32];
    d_id_mid   = key[31:24];
    d_id_low   = key[23:16];
    ox_id_high = key[15:8];
    ox_id_low  = key[7:0];
    return d_id_high ^ d_id_mid ^ d_id_low
         ^ s_id_high ^ s_id_mid ^ s_id_low
         ^ ox_id_high ^ ox_id_low
         ^ (d_id_low + s_id_low)
         ^ (ox_id_low + d_id_mid)
         ^ (ox_id_high + s_id_mid);
  endfunction

  // WEIGHTS OF ELIGIBLE MEMBERS
  logic [3:0] eligible_q;
  logic [5:0] prefix_q [4];              // running sums, the last is the total

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      eligible_q <= '0;
      for (int member = 0; member < 4; member++) begin
        prefix_q[member] <= '0;
      end
    end else begin
      eligible_q  <= member_enable & link_up;
      prefix_q[0] <= {2'b00, eligible_q[0] ? weights[3:0] : 4'd0};
      prefix_q[1] <= {2'b00, eligible_q[0] ? weights[3:0] : 4'd0}
                   + {2'b00, eligible_q[1] ? weights[7:4] : 4'd0};
      prefix_q[2] <= {2'b00, eligible_q[0] ? weights[3:0] : 4'd0}
                   + {2'b00, eligible_q[1] ? weights[7:4] : 4'd0}
                   + {2'b00, eligible_q[2] ? weights[11:8] : 4'd0};
      prefix_q[3] <= {2'b00, eligible_q[0] ? weights[3:0] : 4'd0}
                   + {2'b00, eligible_q[1] ? weights[7:4] : 4'd0}
                   + {2'b00, eligible_q[2] ? weights[11:8] : 4'd0}
                   + {2'b00, eligible_q[3] ? weights[15:12] : 4'd0};
    end
  end

  assign eligible = eligible_q;

  // HASH STAGE
  // The hash is taken straight from the port input register, a timed
  // port-to-core path of one core cycle.
  logic [7:0] hash [2];

  always_ff @(posedge clk_core) begin
    if (capture) begin
      hash[0] <= exchange_hash(lane_key[63:0]);
      hash[1] <= exchange_hash(lane_key[127:64]);
    end
  end

  // PRODUCT STAGE
  logic [5:0] scaled [2];                // (h * T) >> 8
  logic [5:0] bound [4];

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      scaled[lane] <= 6'(({6'd0, hash[lane]} * {8'd0, prefix_q[3]}) >> 8);
    end
    for (int member = 0; member < 4; member++) begin
      bound[member] <= prefix_q[member];
    end
  end

  // SELECT STAGE
  logic [1:0] choice [2];
  logic [1:0] none;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      choice[lane] = 2'd0;
      none[lane]   = 1'b1;
      for (int member = 3; member >= 0; member--) begin
        if (scaled[lane] < bound[member]) begin
          choice[lane] = 2'(member);
          none[lane]   = 1'b0;
        end
      end
    end
  end

  assign select0      = choice[0];
  assign select0_none = none[0];
  assign select1      = choice[1];
  assign select1_none = none[1];

endmodule
