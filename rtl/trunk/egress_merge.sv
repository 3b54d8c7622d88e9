// Round-robin merge of the four gathers into one egress word a core cycle.
module egress_merge (
  input  logic          clk_core,
  input  logic          rst_core_n,

  // GATHERS
  input  logic [3:0]    gw_valid,
  input  logic [1023:0] gw_word,
  input  logic [3:0]    gw_sof,
  input  logic [3:0]    gw_eof,
  input  logic [19:0]   gw_bytes,
  input  logic [3:0]    gw_error,
  input  logic [3:0]    gw_cut,
  input  logic [3:0]    gw_hold,
  input  logic [31:0]   gw_entry,
  output logic [3:0]    gw_ready,

  // EGRESS WORD
  output logic          eg_valid,
  output logic [255:0]  eg_word,
  output logic [1:0]    eg_trunk,
  output logic          eg_sof,
  output logic          eg_eof,
  output logic [4:0]    eg_bytes,
  output logic          eg_error,
  output logic          eg_cut,
  output logic          eg_hold,
  output logic [7:0]    eg_entry,
  input  logic [3:0]    cut_ready,
  input  logic          hold_ready
);

  // ELIGIBLE HEADS
  logic [3:0] request;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      request[t] = gw_valid[t] && (gw_hold[t] ? hold_ready : cut_ready[t]);
    end
  end

  // ROUND ROBIN
  logic [1:0] last;
  logic [1:0] winner;
  logic       granted;

  always_comb begin
    winner  = last;
    granted = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!granted && request[2'(last + 2'(offset))]) begin
        winner  = 2'(last + 2'(offset));
        granted = 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      gw_ready[t] = granted && (winner == 2'(t));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      last <= 2'd3;
    end else if (granted) begin
      last <= winner;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      eg_valid <= 1'b0;
      eg_sof   <= 1'b0;
      eg_eof   <= 1'b0;
      eg_error <= 1'b0;
      eg_cut   <= 1'b0;
      eg_hold  <= 1'b0;
    end else begin
      eg_valid <= granted;
      eg_sof   <= granted && gw_sof[winner];
      eg_eof   <= granted && gw_eof[winner];
      eg_error <= granted && gw_error[winner];
      eg_cut   <= granted && gw_cut[winner];
      eg_hold  <= granted && gw_hold[winner];
    end
  end

  always_ff @(posedge clk_core) begin
    eg_word  <= gw_word[winner * 256 +: 256];
    eg_trunk <= winner;
    eg_bytes <= gw_bytes[winner * 5 +: 5];
    eg_entry <= gw_entry[winner * 8 +: 8];
  end

endmodule
