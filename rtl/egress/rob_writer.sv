// Places the words of held frames into reorder buffer pages, one frame per trunk at a time.
module rob_writer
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
  input  logic                  hw_cut,       // closing word of a frame cut at its gather
  input  logic [7:0]            hw_entry,
  output logic                  hw_ready,

  input  logic                  store_room,
  input  logic                  link_room,
  input  logic                  page_ok,

  input  logic [7:0]            alloc_page,
  output logic                  alloc_take,

  output logic                  st_valid,
  output logic [2:0]            st_bank,
  output logic [7:0]            st_row,
  output logic [WORD_BITS-1:0]  st_data,

  output logic                  link_valid,   // page link_page continues in page link_next
  output logic [7:0]            link_page,
  output logic [7:0]            link_next,

  output logic                  wr_head_valid,
  output logic [7:0]            wr_head_entry,
  output logic [7:0]            wr_head_page,

  output logic                  wr_done_valid,
  output logic [7:0]            wr_done_entry,
  output logic [6:0]            wr_done_words,
  output logic [4:0]            wr_done_bytes,
  output logic                  wr_done_error,

  output logic                  return_valid,
  output logic [3:0]            return_pages
);

  // The done report is held back six cycles, as long as a word can wait in a bank write
  // queue, so the window cannot release a frame before all of it is in the banks. A bank
  // is read at most three cycles in a row (a page crossing on the last word of a frame,
  // then the first word of the next), and runs that long are never close together.
  localparam int DONE_DELAY = 5;

  logic [7:0] trunk_page    [TRUNKS];
  logic [2:0] trunk_bank    [TRUNKS];   // bank of the next word if it stays in the page
  logic       trunk_cross   [TRUNKS];   // the next word starts a page
  logic [6:0] trunk_words   [TRUNKS];   // words written of the open frame
  logic [3:0] trunk_used    [TRUNKS];   // pages taken by the open frame
  logic [7:0] trunk_entry   [TRUNKS];

  logic       accept;
  logic [7:0] cur_page;
  logic [6:0] cur_words;
  logic [2:0] bank;
  logic [6:0] word_index;
  logic       new_page;
  logic [7:0] page;
  logic [3:0] used;
  logic [7:0] entry;

  // ACCEPT
  // hw_ready is a promise for the word that arrives in the next cycle, as the merge
  // registers the word it grants. A word that arrives is always taken.
  assign hw_ready = store_room && link_room && page_ok;
  assign accept   = hw_valid;

  // PLACE THE WORD
  assign cur_page   = trunk_page[hw_trunk];
  assign cur_words  = trunk_words[hw_trunk];
  assign word_index = hw_sof ? 7'd0 : cur_words;
  assign new_page   = hw_sof || trunk_cross[hw_trunk];
  assign page       = new_page ? alloc_page : cur_page;
  assign bank       = new_page ? alloc_page[2:0] : trunk_bank[hw_trunk];
  assign used       = hw_sof ? 4'd1 : trunk_used[hw_trunk] + {3'd0, new_page};
  assign entry      = hw_sof ? hw_entry : trunk_entry[hw_trunk];

  assign alloc_take = accept && new_page;

  assign st_valid = accept;
  assign st_bank  = bank;
  assign st_row   = page;

  // CUT MARK
  // The window has no field for the cut mark, so it is stored in bit 255 of an eof
  // word whose byte count is 1, where byte 31 is don't-care. The reader takes it
  // back, and port_tx counts the held frame as it counts a cut-through one.
  assign st_data = {(hw_eof && (hw_bytes == 5'd0)) ? hw_cut : hw_word[WORD_BITS-1], hw_word[WORD_BITS-2:0]};

  // TRUNK STATE
  always_ff @(posedge clk_core) begin
    if (accept) begin
      trunk_page[hw_trunk]  <= page;
      trunk_bank[hw_trunk]  <= bank + 3'd1;
      trunk_cross[hw_trunk] <= (word_index[2:0] == 3'd7);
      trunk_words[hw_trunk] <= word_index + 7'd1;
      trunk_used[hw_trunk]  <= used;
      trunk_entry[hw_trunk] <= entry;
    end
  end

  // LINKS AND HEAD
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_valid    <= 1'b0;
      wr_head_valid <= 1'b0;
      return_valid  <= 1'b0;
    end else begin
      link_valid    <= accept && new_page && !hw_sof;
      wr_head_valid <= accept && hw_sof;
      return_valid  <= accept && hw_eof;
    end
  end

  always_ff @(posedge clk_core) begin
    link_page     <= cur_page;
    link_next     <= alloc_page;
    wr_head_entry <= hw_entry;
    wr_head_page  <= alloc_page;
    return_pages  <= 4'(FRAME_PAGES) - used;
  end

  // DONE, HELD BACK
  logic       done_valid [DONE_DELAY+1];
  logic [7:0] done_entry [DONE_DELAY+1];
  logic [6:0] done_words [DONE_DELAY+1];
  logic [4:0] done_bytes [DONE_DELAY+1];
  logic       done_error [DONE_DELAY+1];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i <= DONE_DELAY; i++)
        done_valid[i] <= 1'b0;
    end else begin
      done_valid[0] <= accept && hw_eof;
      for (int i = 1; i <= DONE_DELAY; i++)
        done_valid[i] <= done_valid[i-1];
    end
  end

  always_ff @(posedge clk_core) begin
    done_entry[0] <= entry;
    done_words[0] <= word_index + 7'd1;
    done_bytes[0] <= hw_bytes;
    done_error[0] <= hw_error;
    for (int i = 1; i <= DONE_DELAY; i++) begin
      done_entry[i] <= done_entry[i-1];
      done_words[i] <= done_words[i-1];
      done_bytes[i] <= done_bytes[i-1];
      done_error[i] <= done_error[i-1];
    end
  end

  assign wr_done_valid = done_valid[DONE_DELAY];
  assign wr_done_entry = done_entry[DONE_DELAY];
  assign wr_done_words = done_words[DONE_DELAY];
  assign wr_done_bytes = done_bytes[DONE_DELAY];
  assign wr_done_error = done_error[DONE_DELAY];

endmodule
