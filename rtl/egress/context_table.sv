// Four-way exchange context table with its reset sweep.
module context_table
  import amadora_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic          rd_en,          // read all four ways at addr
  input  logic          wr_en,          // write one way at addr
  input  logic [1:0]    wr_way,
  input  logic [7:0]    addr,
  input  logic [33:0]   wdata,
  output logic [135:0]  rdata,          // way w in [34w+33:34w], the cycle after rd_en

  output logic          ready
);

  logic        sweeping;
  logic [7:0]  sweep_row;
  logic [7:0]  ram_addr;
  logic [33:0] ram_wdata;

  // SWEEP
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sweeping  <= 1'b1;
      sweep_row <= 8'd0;
      ready     <= 1'b0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sweeping <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  assign ram_addr  = sweeping ? sweep_row : addr;
  assign ram_wdata = sweeping ? {TAG_INVALID, 16'd0} : wdata;

  // WAYS
  for (genvar w = 0; w < CTX_WAYS; w++) begin : g_way
    logic way_ce;
    logic way_we;

    assign way_ce = sweeping || (ready && (rd_en || (wr_en && (wr_way == w))));
    assign way_we = sweeping || !rd_en;

    ctx_way_ram u_ram (
      .clk  (clk_core),
      .ce   (way_ce),
      .we   (way_we),
      .addr (ram_addr),
      .wdata(ram_wdata),
      .rdata(rdata[34*w +: 34])
    );
  end

endmodule
