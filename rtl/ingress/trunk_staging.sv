// Two-word staging of one trunk member, serialized into 64-bit beats.
module trunk_staging (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         member_down,

  // FROM THE TRANSIT REGISTER
  input  logic         stage_valid,
  input  logic [255:0] stage_word,
  input  logic         stage_sof,
  input  logic         stage_eof,
  input  logic [4:0]   stage_bytes,
  input  logic         stage_error,
  output logic [1:0]   stage_free,
  output logic [7:0]   stage_fill,
  output logic         ev_discard,

  // TRUNK TX FIFO WRITE
  output logic         tx_w_en,
  output logic [63:0]  tx_w_data,
  output logic [5:0]   tx_w_side,        // sof, eof, error, bytes - 1
  input  logic [6:0]   tx_w_free,
  input  logic         tx_w_usable,
  input  logic         tx_w_cleared
);

  // SLOTS
  logic [255:0] slot_word [2];
  logic [4:0]   slot_bytes [2];
  logic [1:0]   slot_sof;
  logic [1:0]   slot_eof;
  logic [1:0]   slot_error;
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   held;

  // FRAME STATE
  logic [1:0] beat;
  logic       frame_open;                // sof beat written, eof beat not yet
  logic       dropping;
  logic       end_pending;               // eof and error beat still owed
  logic       wrote;

  // HEAD
  logic         head_valid;
  logic [255:0] head_word;
  logic [4:0]   head_bytes;
  logic         head_sof;
  logic         head_eof;
  logic         head_error;
  logic [1:0]   last_beat;
  logic         fifo_room;

  assign head_valid = held != 2'd0;
  assign head_word  = slot_word[read_slot];
  assign head_bytes = slot_bytes[read_slot];
  assign head_sof   = slot_sof[read_slot];
  assign head_eof   = slot_eof[read_slot];
  assign head_error = slot_error[read_slot];
  assign last_beat  = head_eof ? head_bytes[4:3] : 2'd3;

  // One entry is kept back after a write in case the free count lags it.
  assign fifo_room = tx_w_usable & (tx_w_free > {6'd0, wrote});

  // CUT CONDITIONS
  logic cut_open;
  logic cut_start;
  logic cut_now;
  logic discard;

  assign cut_open  = frame_open & (member_down | ~tx_w_usable | tx_w_cleared);
  assign cut_start = ~frame_open & head_valid & head_sof & (member_down | ~tx_w_usable);
  assign cut_now   = ~dropping & (cut_open | cut_start);
  assign discard   = dropping | cut_now;

  // BEAT SELECTION
  logic send_end;
  logic send_beat;
  logic stray;
  logic pop;
  logic beat_eof;

  assign stray     = head_valid & ~discard & ~frame_open & ~head_sof;
  assign send_end  = end_pending & fifo_room;
  assign send_beat = head_valid & ~discard & ~stray & ~end_pending & fifo_room;
  assign beat_eof  = head_eof & (beat == last_beat);
  assign pop       = head_valid & (discard | stray | (send_beat & (beat == last_beat)));

  // The owed eof beat carries one byte of whatever word is at the head.
  assign tx_w_en   = send_end | send_beat;
  assign tx_w_data = head_word[64*beat +: 64];
  assign tx_w_side = send_end ? 6'b011000
                              : {head_sof & (beat == 2'd0), beat_eof, head_error & beat_eof,
                                 beat_eof ? head_bytes[2:0] : 3'd7};

  // SLOT WRITE
  always_ff @(posedge clk_core) begin
    if (stage_valid) begin
      slot_word[write_slot]  <= stage_word;
      slot_bytes[write_slot] <= stage_bytes;
      slot_sof[write_slot]   <= stage_sof;
      slot_eof[write_slot]   <= stage_eof;
      slot_error[write_slot] <= stage_error;
    end
  end

  // CONTROL
  logic [1:0] held_next;
  logic       end_next;
  logic       early;

  assign held_next = held + {1'b0, stage_valid} - {1'b0, pop};
  assign end_next  = (end_pending & ~send_end & tx_w_usable)
                     | (cut_now & frame_open & member_down & tx_w_usable & ~tx_w_cleared);

  // The head is counted free while it still has beats to send when the FIFO
  // can take all of them, because the steer needs four cycles to put a new
  // word here. Without this the member loop has no slack at full rate.
  assign early = (held_next != 2'd0) & tx_w_usable & (tx_w_free >= 7'd8) & ~end_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      held        <= '0;
      beat        <= '0;
      frame_open  <= 1'b0;
      dropping    <= 1'b0;
      end_pending <= 1'b0;
      wrote       <= 1'b0;
      stage_free  <= 2'd2;
      ev_discard  <= 1'b0;
    end else begin
      held        <= held_next;
      end_pending <= end_next;
      wrote       <= tx_w_en;
      stage_free  <= 2'd2 - held_next + {1'b0, early};
      ev_discard  <= cut_now;

      if (stage_valid) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
        beat      <= '0;
      end else if (send_beat) begin
        beat <= beat + 2'd1;
      end

      if (cut_now) begin
        frame_open <= 1'b0;
      end else if (send_beat && beat_eof) begin
        frame_open <= 1'b0;
      end else if (send_beat && head_sof && beat == 2'd0) begin
        frame_open <= 1'b1;
      end else if (send_end) begin
        frame_open <= 1'b0;
      end

      if (discard && head_valid && head_eof) begin
        dropping <= 1'b0;
      end else if (cut_now) begin
        dropping <= 1'b1;
      end
    end
  end

  // FILL FOR CONGESTION
  logic [3:0] staged_beats;
  logic [6:0] fifo_held;
  logic [3:0] staged_count;
  logic [6:0] fifo_count;
  logic       fifo_down;

  always_comb begin
    staged_beats = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (held > 2'(slot)) begin
        staged_beats = staged_beats
                       + (slot_eof[read_slot ^ 1'(slot)]
                          ? {1'b0, 1'b0, slot_bytes[read_slot ^ 1'(slot)][4:3]} + 4'd1
                          : 4'd4);
      end
    end
    staged_beats = staged_beats - {2'b00, head_valid ? beat : 2'd0};
    fifo_held    = 7'd64 - tx_w_free;
  end

  // An unusable FIFO reads as full, so new frames are steered away from it
  // instead of being dropped here. The sum is registered in two steps
  // because congestion can wait a cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      staged_count <= '0;
      fifo_count   <= '0;
      fifo_down    <= 1'b1;
      stage_fill   <= '0;
    end else begin
      staged_count <= staged_beats;
      fifo_count   <= fifo_held;
      fifo_down    <= ~tx_w_usable;
      stage_fill   <= fifo_down ? 8'hFF : {1'b0, fifo_count} + {4'd0, staged_count};
    end
  end

endmodule
