// Free page bitmap, find-first allocator and page reservations of the reorder buffer.
module page_allocator
  import amadora_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic [7:0]  alloc_page,
  input  logic        alloc_take,       // the writer takes alloc_page this cycle

  input  logic        free_valid,
  input  logic [7:0]  free_page,

  input  logic        reserve,          // a held frame reserves FRAME_PAGES pages
  input  logic        return_valid,     // a held frame ended, giving back return_pages
  input  logic [3:0]  return_pages,

  input  logic        word_may_come,    // a word can arrive next cycle
  output logic        page_ok,          // a page will be ready for the word after it
  output logic        can_hold
);

  localparam int HALF   = PAGES / 2;
  localparam int GROUPS = 8;            // groups of 16 pages in a half

  logic [1:0]      out_valid;
  logic [7:0]      out_page [2];
  logic [1:0]      take;
  logic [1:0]      move;
  logic [1:0]      out_valid_next;
  logic [1:0]      has_page;            // ready next cycle, or found with no take
  logic [8:0]      free_count;          // pages in the bitmap or ready, 0 to 256
  logic [8:0]      free_count_next;
  logic [9:0]      spare;               // free pages not reserved
  logic [9:0]      spare_next;

  // TAKE
  assign alloc_page  = out_valid[0] ? out_page[0] : out_page[1];
  assign take[0]     = alloc_take && out_valid[0];
  assign take[1]     = alloc_take && !out_valid[0];

  // ENGINES
  // Each half runs its own two-stage search. A half never searches in the cycle
  // its found page leaves the bitmap, so a search never sees a page twice.
  for (genvar e = 0; e < 2; e++) begin : g_half
    logic [HALF-1:0]   bitmap;          // 1 = free
    logic              found_valid;
    logic [GROUPS-1:0] group_any;
    logic [3:0]        group_first [GROUPS];
    logic [GROUPS-1:0] any_now;
    logic [3:0]        first_now [GROUPS];
    logic [2:0]        group_pick;
    logic [7:0]        pick_page;
    logic              free_here;

    // FIRST FREE PAGE OF EACH GROUP
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [15:0] bits;

      assign bits       = bitmap[16*g +: 16];
      assign any_now[g] = |bits;

      always_comb begin
        first_now[g] = 4'd0;
        for (int i = 15; i >= 0; i--) begin
          if (bits[i])
            first_now[g] = 4'(i);
        end
      end
    end

    // FIRST GROUP
    always_comb begin
      group_pick = 3'd0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_any[g])
          group_pick = 3'(g);
      end
    end

    assign pick_page = {1'(e), group_pick, group_first[group_pick]};
    assign move[e]   = found_valid && (|group_any) && (!out_valid[e] || take[e]);
    assign free_here = free_valid && (free_page[7] == 1'(e));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        found_valid <= 1'b0;
      end else begin
        found_valid <= !move[e];
      end
    end

    always_ff @(posedge clk_core) begin
      group_any   <= any_now;
      group_first <= first_now;
    end

    // BITMAP
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        bitmap <= '1;
      end else begin
        if (move[e])
          bitmap[pick_page[6:0]] <= 1'b0;
        if (free_here)
          bitmap[free_page[6:0]] <= 1'b1;
      end
    end

    // READY PAGE
    assign out_valid_next[e] = (out_valid[e] && !take[e]) || move[e];
    assign has_page[e]       = out_valid_next[e] || (!move[e] && (|any_now));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n)
        out_valid[e] <= 1'b0;
      else
        out_valid[e] <= out_valid_next[e];
    end

    always_ff @(posedge clk_core) begin
      if (move[e])
        out_page[e] <= pick_page;
    end
  end

  // COUNTS
  assign free_count_next = free_count + {8'd0, free_valid} - {8'd0, alloc_take};
  assign spare_next      = spare + {9'd0, free_valid} + (return_valid ? {6'd0, return_pages} : 10'd0)
                         - (reserve ? 10'(FRAME_PAGES) : 10'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_count <= 9'(PAGES);
      spare      <= 10'(PAGES);
      page_ok    <= 1'b0;
      can_hold   <= 1'b0;
    end else begin
      free_count <= free_count_next;
      spare      <= spare_next;
      // page_ok covers the word two cycles on, so a page must outlast the word that
      // may come in between. With no free page left at all, the reservations guarantee
      // that no frame still being written needs one, so words may keep coming.
      page_ok    <= (word_may_come ? (&has_page) : (|has_page)) || (free_count_next == 9'd0);
      can_hold   <= spare_next >= 10'(FRAME_PAGES);
    end
  end

endmodule
