// The reorder buffer with its page store, page-link table, allocator, writer and reader.
module reorder_buffer
  import amadora_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  hw_valid,
  input  logic [WORD_BITS-1:0]  hw_word,
  input  logic [1:0]            hw_trunk,
  input  logic                  hw_sof,
  input  logic                  hw_eof,
  input  logic [4:0]            hw_bytes,
  input  logic                  hw_error,
  input  logic                  hw_cut,
  input  logic [7:0]            hw_entry,
  output logic                  hw_ready,

  output logic                  rob_can_hold,
  input  logic                  rob_reserve,

  output logic                  wr_head_valid,
  output logic [7:0]            wr_head_entry,
  output logic [7:0]            wr_head_page,

  output logic                  wr_done_valid,
  output logic [7:0]            wr_done_entry,
  output logic [6:0]            wr_done_words,
  output logic [4:0]            wr_done_bytes,
  output logic                  wr_done_error,

  input  logic                  rel_valid,
  input  logic [7:0]            rel_page,
  input  logic [6:0]            rel_words,
  input  logic [4:0]            rel_bytes,
  input  logic                  rel_error,
  output logic                  rel_ready,

  output logic                  s4_valid,
  output logic [WORD_BITS-1:0]  s4_word,
  output logic                  s4_sof,
  output logic                  s4_eof,
  output logic [4:0]            s4_bytes,
  output logic                  s4_error,
  output logic                  s4_cut,
  input  logic                  s4_ready
);

  localparam int LINK_QUEUE = 4;

  logic                 store_room;
  logic                 st_valid;
  logic [2:0]           st_bank;
  logic [7:0]           st_row;
  logic [WORD_BITS-1:0] st_data;
  logic                 rd_valid;
  logic [2:0]           rd_bank;
  logic [7:0]           rd_row;
  logic [WORD_BITS-1:0] rd_data;
  logic                 next_rd_valid;
  logic [2:0]           next_rd_bank;

  logic [7:0]           alloc_page;
  logic                 alloc_take;
  logic                 free_valid;
  logic [7:0]           free_page;
  logic                 return_valid;
  logic [3:0]           return_pages;
  logic                 page_ok;

  logic                 link_valid;
  logic [7:0]           link_page;
  logic [7:0]           link_next;
  logic                 link_room;
  logic                 link_req;
  logic [7:0]           link_req_page;
  logic                 link_data_valid;
  logic [7:0]           link_data;

  // STORE
  rob_store u_store (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .wr_valid     (st_valid),
    .wr_bank      (st_bank),
    .wr_row       (st_row),
    .wr_data      (st_data),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .next_rd_valid(next_rd_valid),
    .next_rd_bank (next_rd_bank),
    .room         (store_room)
  );

  // ALLOCATOR
  page_allocator u_alloc (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .alloc_page   (alloc_page),
    .alloc_take   (alloc_take),
    .free_valid   (free_valid),
    .free_page    (free_page),
    .reserve      (rob_reserve),
    .return_valid (return_valid),
    .return_pages (return_pages),
    .word_may_come(hw_ready),
    .page_ok      (page_ok),
    .can_hold     (rob_can_hold)
  );

  // WRITER
  rob_writer u_writer (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .hw_valid     (hw_valid),
    .hw_word      (hw_word),
    .hw_trunk     (hw_trunk),
    .hw_sof       (hw_sof),
    .hw_eof       (hw_eof),
    .hw_bytes     (hw_bytes),
    .hw_error     (hw_error),
    .hw_cut       (hw_cut),
    .hw_entry     (hw_entry),
    .hw_ready     (hw_ready),
    .store_room   (store_room),
    .link_room    (link_room),
    .page_ok      (page_ok),
    .alloc_page   (alloc_page),
    .alloc_take   (alloc_take),
    .st_valid     (st_valid),
    .st_bank      (st_bank),
    .st_row       (st_row),
    .st_data      (st_data),
    .link_valid   (link_valid),
    .link_page    (link_page),
    .link_next    (link_next),
    .wr_head_valid(wr_head_valid),
    .wr_head_entry(wr_head_entry),
    .wr_head_page (wr_head_page),
    .wr_done_valid(wr_done_valid),
    .wr_done_entry(wr_done_entry),
    .wr_done_words(wr_done_words),
    .wr_done_bytes(wr_done_bytes),
    .wr_done_error(wr_done_error),
    .return_valid (return_valid),
    .return_pages (return_pages)
  );

  // READER
  rob_reader u_reader (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rel_valid      (rel_valid),
    .rel_page       (rel_page),
    .rel_words      (rel_words),
    .rel_bytes      (rel_bytes),
    .rel_error      (rel_error),
    .rel_ready      (rel_ready),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .next_rd_valid  (next_rd_valid),
    .next_rd_bank   (next_rd_bank),
    .link_req       (link_req),
    .link_page      (link_req_page),
    .link_data_valid(link_data_valid),
    .link_data      (link_data),
    .free_valid     (free_valid),
    .free_page      (free_page),
    .s4_valid       (s4_valid),
    .s4_word        (s4_word),
    .s4_sof         (s4_sof),
    .s4_eof         (s4_eof),
    .s4_bytes       (s4_bytes),
    .s4_error       (s4_error),
    .s4_cut         (s4_cut),
    .s4_ready       (s4_ready)
  );

  // PAGE LINK QUEUE
  logic [7:0] queue_page [LINK_QUEUE];
  logic [7:0] queue_next [LINK_QUEUE];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_pop;

  assign queue_pop        = (queue_count != 3'd0) && !link_req;
  assign queue_count_next = queue_count + {2'd0, link_valid} - {2'd0, queue_pop};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
      link_room   <= 1'b0;
    end else begin
      if (link_valid)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count_next;
      // Two more links can still come from words accepted before this flop is seen.
      link_room   <= queue_count_next <= 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_valid) begin
      queue_page[queue_write] <= link_page;
      queue_next[queue_write] <= link_next;
    end
  end

  // PAGE LINK TABLE
  // The reader goes first. It reads at most one link in eight cycles, so a link waits
  // in the queue two cycles at most, well inside the six by which the writer holds
  // back the frame's done report. The reader therefore never asks for a queued link.
  logic [31:0] ram_rdata;

  page_link_ram u_link_ram (
    .clk  (clk_core),
    .ce   (link_req || queue_pop),
    .we   (!link_req),
    .addr (link_req ? link_req_page : queue_page[queue_read]),
    .wdata({24'd0, queue_next[queue_read]}),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      link_data_valid <= 1'b0;
    else
      link_data_valid <= link_req;
  end

  assign link_data = ram_rdata[7:0];

endmodule
