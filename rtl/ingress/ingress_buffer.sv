// Ingress buffer of four words for each port stream.
module ingress_buffer (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // WRITE
  input  logic         write_valid,
  input  logic         write_second,
  input  logic [1:0]   write_stream,
  input  logic [255:0] write_word,
  input  logic         write_sof,
  input  logic         write_eof,
  input  logic [4:0]   write_bytes,
  input  logic         write_error,
  input  logic [1:0]   select1,          // member of the lane 1 word
  input  logic         select1_none,
  input  logic         late_select,
  input  logic [1:0]   select0,          // member of the lane 0 word written last cycle
  input  logic         select0_none,
  input  logic         cut,

  // HEAD OF EACH STREAM
  output logic [3:0]   head_valid,
  output logic [3:0]   head_sof,
  output logic [3:0]   head_eof,
  output logic [7:0]   head_member,
  output logic [3:0]   head_known,       // member selection has landed
  output logic [3:0]   head_none,        // no member was eligible
  output logic [7:0]   head_index,
  output logic [3:0]   cut_pending,
  output logic         empty,

  // READ
  input  logic [3:0]   read_advance,
  input  logic [3:0]   cut_done,
  input  logic [15:0]  read_select,      // one-hot entry, registered by the steer
  output logic [255:0] read_word,
  output logic         read_sof,
  output logic         read_eof,
  output logic [4:0]   read_bytes,
  output logic         read_error
);

  // ENTRIES
  logic [255:0] entry_word [16];         // stream s owns entries 4s to 4s+3
  logic [4:0]   entry_bytes [16];
  logic [15:0]  entry_sof;
  logic [15:0]  entry_eof;
  logic [15:0]  entry_error;
  logic [1:0]   entry_member [16];
  logic [15:0]  entry_known;
  logic [15:0]  entry_none;

  // POINTERS
  logic [2:0] write_ptr [4];
  logic [2:0] read_ptr [4];
  logic [3:0] head_slot [4];             // read_ptr[1:0] one-hot, for the head view
  logic [2:0] open_words [4];            // words of the unfinished frame held here
  logic [3:0] open_frame;                // sof written, eof not yet
  logic [3:0] pending_cut;
  logic [3:0] last_entry;

  logic [3:0] write_entry;

  assign write_entry = {write_stream, write_ptr[write_stream][1:0]};

  // ENTRY WRITE
  always_ff @(posedge clk_core) begin
    if (write_valid) begin
      entry_word[write_entry]  <= write_word;
      entry_bytes[write_entry] <= write_bytes;
      entry_error[write_entry] <= write_error;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      entry_sof  <= '0;
      entry_eof  <= '0;
      last_entry <= '0;
    end else if (write_valid) begin
      entry_sof[write_entry] <= write_sof;
      entry_eof[write_entry] <= write_eof;
      last_entry             <= write_entry;
    end
  end

  // MEMBER SELECTION
  // A lane 0 word is written one cycle before its selection is ready, so
  // the selection lands on the entry recorded at the write.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      entry_known <= '0;
    end else begin
      if (write_valid) begin
        entry_known[write_entry] <= write_second;
      end
      if (late_select) begin
        entry_known[last_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_valid) begin
      entry_member[write_entry] <= select1;
      entry_none[write_entry]   <= select1_none;
    end
    if (late_select) begin
      entry_member[last_entry] <= select0;
      entry_none[last_entry]   <= select0_none;
    end
  end

  // POINTER UPDATE
  // The steer grants nothing while cut is high, so the cut frame is trimmed
  // from the write pointer without looking at this cycle's read.
  logic [2:0] words_held [4];
  logic       head_in_open [4];
  logic [2:0] open_kept [4];             // open word count when the head stays
  logic [2:0] open_read [4];             // open word count when the head is read
  logic [3:0] stream_write;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      words_held[stream]   = write_ptr[stream] - read_ptr[stream];
      head_in_open[stream] = (open_words[stream] != 3'd0)
                             && (open_words[stream] == words_held[stream]);
      stream_write[stream] = write_valid && (write_stream == 2'(stream));
      if (stream_write[stream] && write_eof) begin
        open_kept[stream] = '0;
        open_read[stream] = '0;
      end else if (stream_write[stream] && write_sof) begin
        open_kept[stream] = 3'd1;
        open_read[stream] = 3'd1;
      end else if (stream_write[stream]) begin
        open_kept[stream] = open_words[stream] + 3'd1;
        open_read[stream] = open_words[stream];
      end else begin
        open_kept[stream] = open_words[stream];
        open_read[stream] = open_words[stream] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int stream = 0; stream < 4; stream++) begin
        write_ptr[stream]  <= '0;
        read_ptr[stream]   <= '0;
        head_slot[stream]  <= 4'b0001;
        open_words[stream] <= '0;
      end
      open_frame  <= '0;
      pending_cut <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        read_ptr[stream] <= read_ptr[stream] + {2'b00, read_advance[stream]};
        if (read_advance[stream]) begin
          head_slot[stream] <= {head_slot[stream][2:0], head_slot[stream][3]};
        end

        if (stream_write[stream]) begin
          write_ptr[stream] <= write_ptr[stream] + 3'd1;
        end else if (cut && open_frame[stream]) begin
          write_ptr[stream] <= write_ptr[stream] - open_words[stream];
        end

        if (cut && open_frame[stream] && !stream_write[stream]) begin
          open_words[stream] <= '0;
        end else if (read_advance[stream] && head_in_open[stream]) begin
          open_words[stream] <= open_read[stream];
        end else begin
          open_words[stream] <= open_kept[stream];
        end

        if (stream_write[stream] && write_eof) begin
          open_frame[stream] <= 1'b0;
        end else if (stream_write[stream] && write_sof) begin
          open_frame[stream] <= 1'b1;
        end else if (cut) begin
          open_frame[stream] <= 1'b0;
        end

        if (cut && open_frame[stream] && !stream_write[stream]) begin
          pending_cut[stream] <= 1'b1;
        end else if (cut_done[stream]) begin
          pending_cut[stream] <= 1'b0;
        end
      end
    end
  end

  // HEAD VIEW
  // The entry fields are selected by a one-hot copy of the read pointer,
  // because the steer's requests are formed from them in the same cycle.
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      head_valid[stream]         = words_held[stream] != 3'd0;
      head_index[2*stream +: 2]  = read_ptr[stream][1:0];
      head_sof[stream]           = 1'b0;
      head_eof[stream]           = 1'b0;
      head_member[2*stream +: 2] = '0;
      head_known[stream]         = 1'b0;
      head_none[stream]          = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (head_slot[stream][slot]) begin
          head_sof[stream]           = head_sof[stream] | entry_sof[4*stream + slot];
          head_eof[stream]           = head_eof[stream] | entry_eof[4*stream + slot];
          head_member[2*stream +: 2] = head_member[2*stream +: 2] | entry_member[4*stream + slot];
          head_known[stream]         = head_known[stream] | entry_known[4*stream + slot];
          head_none[stream]          = head_none[stream] | entry_none[4*stream + slot];
        end
      end
    end
  end

  assign cut_pending = pending_cut;
  assign empty       = ~|head_valid & ~|pending_cut;

  // READ MUX
  always_comb begin
    read_word  = '0;
    read_sof   = 1'b0;
    read_eof   = 1'b0;
    read_bytes = '0;
    read_error = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      read_word  = read_word  | (entry_word[entry]  & {256{read_select[entry]}});
      read_sof   = read_sof   | (entry_sof[entry]   & read_select[entry]);
      read_eof   = read_eof   | (entry_eof[entry]   & read_select[entry]);
      read_bytes = read_bytes | (entry_bytes[entry] & {5{read_select[entry]}});
      read_error = read_error | (entry_error[entry] & read_select[entry]);
    end
  end

endmodule
