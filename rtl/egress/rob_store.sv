// Eight 256-bit reorder buffer banks with their write queues and read mux.
module rob_store
  import amadora_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  wr_valid,
  input  logic [2:0]            wr_bank,
  input  logic [7:0]            wr_row,
  input  logic [WORD_BITS-1:0]  wr_data,

  input  logic                  rd_valid,
  input  logic [2:0]            rd_bank,
  input  logic [7:0]            rd_row,
  output logic [WORD_BITS-1:0]  rd_data,      // word read in the previous cycle
  input  logic                  next_rd_valid,  // the read of the next cycle
  input  logic [2:0]            next_rd_bank,

  output logic                  room          // a word granted now will fit
);

  localparam int BANKS = PAGE_WORDS;

  logic [WORD_BITS-1:0] bank_rdata [BANKS];
  logic [BANKS-1:0]     bank_fits;
  logic [2:0]           rd_bank_q;

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]           count;              // queued writes, 0 to 2
    logic [7:0]           head_row;
    logic [7:0]           tail_row;
    logic [WORD_BITS-1:0] head_data;
    logic [WORD_BITS-1:0] tail_data;
    logic                 read_here;
    logic                 push;
    logic                 pop;
    logic [1:0]           left;
    logic                 next_read;
    logic                 fits_push;
    logic                 fits_idle;
    logic                 ram_ce;
    logic                 ram_we;
    logic [7:0]           ram_addr;

    assign read_here = rd_valid && (rd_bank == b);
    assign push      = wr_valid && (wr_bank == b);
    assign pop       = (count != 2'd0) && !read_here;

    // WRITE QUEUE
    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        count <= 2'd0;
      else
        count <= count + {1'b0, push} - {1'b0, pop};
    end

    always_ff @(posedge clk_core) begin
      if (push && ((count == 2'd0) || ((count == 2'd1) && pop))) begin
        head_row  <= wr_row;
        head_data <= wr_data;
      end else if (pop) begin
        head_row  <= tail_row;
        head_data <= tail_data;
      end
      if (push) begin
        tail_row  <= wr_row;
        tail_data <= wr_data;
      end
    end

    // ROOM
    // The merge sees room a cycle after it is formed here, and the word it grants comes
    // a cycle later still. The word of the cycle between can land in any bank, so a bank
    // fits only when its queue will be empty after that cycle. The late bank decode of
    // this cycle's write only selects between two early answers.
    assign left      = count - {1'b0, pop};
    assign next_read = next_rd_valid && (next_rd_bank == b);
    assign fits_push = (left == 2'd0) && !next_read;
    assign fits_idle = (left == 2'd0) || ((left == 2'd1) && !next_read);
    assign bank_fits[b] = push ? fits_push : fits_idle;

    // SLICES
    assign ram_ce   = read_here || (count != 2'd0);
    assign ram_we   = !read_here;
    assign ram_addr = read_here ? rd_row : head_row;

    for (genvar s = 0; s < 4; s++) begin : g_slice
      rob_slice_ram u_ram (
        .clk  (clk_core),
        .ce   (ram_ce),
        .we   (ram_we),
        .addr (ram_addr),
        .wdata(head_data[64*s +: 64]),
        .rdata(bank_rdata[b][64*s +: 64])
      );
    end
  end

  // READ MUX
  always_ff @(posedge clk_core) begin
    rd_bank_q <= rd_bank;
  end

  assign rd_data = bank_rdata[rd_bank_q];

  // ROOM
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      room <= 1'b0;
    else
      room <= &bank_fits;
  end

endmodule
