// Reads released frames out of the reorder buffer onto stream 4.
module rob_reader
  import amadora_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  rel_valid,
  input  logic [7:0]            rel_page,
  input  logic [6:0]            rel_words,
  input  logic [4:0]            rel_bytes,
  input  logic                  rel_error,
  output logic                  rel_ready,

  output logic                  rd_valid,
  output logic [2:0]            rd_bank,
  output logic [7:0]            rd_row,
  output logic                  next_rd_valid,  // rd_valid and rd_bank of the next cycle
  output logic [2:0]            next_rd_bank,
  input  logic [WORD_BITS-1:0]  rd_data,      // two cycles after the read was issued

  output logic                  link_req,     // read the page that follows link_page
  output logic [7:0]            link_page,
  input  logic                  link_data_valid,
  input  logic [7:0]            link_data,

  output logic                  free_valid,
  output logic [7:0]            free_page,

  output logic                  s4_valid,
  output logic [WORD_BITS-1:0]  s4_word,
  output logic                  s4_sof,
  output logic                  s4_eof,
  output logic [4:0]            s4_bytes,
  output logic                  s4_error,
  output logic                  s4_cut,       // closing word of a frame cut at its gather
  input  logic                  s4_ready
);

  localparam int DEPTH = 4;             // covers the three-cycle read with no bubble

  logic       running;
  logic       active;
  logic [7:0] cur_page;
  logic [2:0] word_in_page;
  logic       first;
  logic [6:0] left;                     // words still to read, the current one included
  logic [4:0] last_bytes;
  logic       frame_error;
  logic [7:0] next_page;
  logic       next_valid;

  logic       last;
  logic       room;
  logic       issue;
  logic       take;

  logic       tag1_valid;
  logic       tag1_sof;
  logic       tag1_eof;
  logic [4:0] tag1_bytes;
  logic       tag1_error;
  logic       tag2_valid;
  logic       tag2_sof;
  logic       tag2_eof;
  logic [4:0] tag2_bytes;
  logic       tag2_error;

  logic [WORD_BITS-1:0] queue_word  [DEPTH];
  logic [8:0]           queue_side  [DEPTH];   // {cut, sof, eof, error, bytes}
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [2:0]           queue_count;
  logic                 pop;

  // ISSUE
  assign last  = (left == 7'd1);
  assign room  = (queue_count + {2'd0, tag1_valid} + {2'd0, tag2_valid}) < 3'(DEPTH);
  assign issue = active && room && !((word_in_page == 3'd7) && !last && !next_valid);
  assign rel_ready = running && (!active || (issue && last));
  assign next_rd_valid = issue;
  assign next_rd_bank  = cur_page[2:0] + word_in_page;
  assign take  = rel_valid && rel_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      running    <= 1'b0;
      active     <= 1'b0;
      next_valid <= 1'b0;
      link_req   <= 1'b0;
    end else begin
      running  <= 1'b1;
      link_req <= 1'b0;
      if (link_data_valid)
        next_valid <= 1'b1;
      if (issue) begin
        if (last)
          active <= 1'b0;
        if ((word_in_page == 3'd7) && !last) begin
          next_valid <= 1'b0;
          link_req   <= (left > 7'd9);
        end
      end
      if (take) begin
        active     <= 1'b1;
        next_valid <= 1'b0;
        link_req   <= (rel_words > 7'd8);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_data_valid)
      next_page <= link_data;
    if (issue && !last) begin
      word_in_page <= word_in_page + 3'd1;
      first        <= 1'b0;
      left         <= left - 7'd1;
      if (word_in_page == 3'd7) begin
        cur_page  <= next_page;
        link_page <= next_page;
      end
    end
    if (take) begin
      cur_page     <= rel_page;
      link_page    <= rel_page;
      word_in_page <= 3'd0;
      first        <= 1'b1;
      left         <= rel_words;
      last_bytes   <= rel_bytes;
      frame_error  <= rel_error;
    end
  end

  // READ AND FREE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_valid   <= 1'b0;
      free_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      rd_valid   <= next_rd_valid;
      free_valid <= issue && ((word_in_page == 3'd7) || last);
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rd_bank    <= next_rd_bank;
    rd_row     <= cur_page;
    free_page  <= cur_page;
    tag1_sof   <= first;
    tag1_eof   <= last;
    tag1_bytes <= last_bytes;
    tag1_error <= frame_error;
    tag2_sof   <= tag1_sof;
    tag2_eof   <= tag1_eof;
    tag2_bytes <= tag1_bytes;
    tag2_error <= tag1_error;
  end

  // OUTPUT QUEUE
  assign pop = s4_valid && s4_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (tag2_valid)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, tag2_valid} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (tag2_valid) begin
      queue_word[queue_write] <= rd_data;
      queue_side[queue_write] <= {tag2_eof && (tag2_bytes == 5'd0) && rd_data[WORD_BITS-1],
                                  tag2_sof, tag2_eof, tag2_error, tag2_bytes};
    end
  end

  assign s4_valid = (queue_count != 3'd0);
  assign s4_word  = queue_word[queue_read];
  assign s4_sof   = queue_side[queue_read][7];
  assign s4_eof   = queue_side[queue_read][6];
  assign s4_error = queue_side[queue_read][5];
  assign s4_bytes = queue_side[queue_read][4:0];
  assign s4_cut   = queue_side[queue_read][8];

endmodule
