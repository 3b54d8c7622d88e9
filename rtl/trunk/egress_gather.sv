// Gather of one trunk, which packs egress FIFO beats into 256-bit words and looks up each frame's context.
module egress_gather
  import amadora_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  // FIFO READ SIDE
  output logic         rx_r_en,
  input  logic [63:0]  rx_r_data,
  input  logic [5:0]   rx_r_side,
  input  logic [6:0]   rx_r_count,
  input  logic         rx_r_usable,
  input  logic         rx_r_cleared,

  // LOOKUP
  output logic         lk_req,
  output logic [7:0]   lk_index,
  output logic [17:0]  lk_tag,
  output logic [15:0]  lk_seq,
  output logic         lk_open,
  input  logic         lk_ack,
  input  logic         dec_valid,
  input  logic [1:0]   dec_kind,
  input  logic [7:0]   dec_entry,

  // WORDS TO THE MERGE
  output logic         gw_valid,
  output logic [255:0] gw_word,
  output logic         gw_sof,
  output logic         gw_eof,
  output logic [4:0]   gw_bytes,
  output logic         gw_error,
  output logic         gw_cut,
  output logic         gw_hold,
  output logic [7:0]   gw_entry,
  input  logic         gw_ready,

  // EVENTS
  output logic         ev_cut_off
);

  localparam int WORDS = 3;
  localparam int RETRY_WAIT = 7;   // lk_req stays low for eight cycles

  typedef enum logic [1:0] {
    LOOK_IDLE,
    LOOK_REQUEST,
    LOOK_WAIT,
    LOOK_BACKOFF
  } look_state_t;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] back_slot(input logic [1:0] slot, input logic [1:0] count);
    logic [2:0] sum;
    sum = {1'b0, slot} + 3'd3 - {1'b0, count};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // STATE
  logic         in_flight;          // read issued last cycle
  logic [1:0]   beat_index;         // frame beat of the next landing, held at 3
  logic [1:0]   lane;               // beat position in the tail word
  logic         in_frame;
  logic [1:0]   open_words;         // complete words of the open frame

  logic [255:0] word_data  [WORDS];
  logic         word_sof   [WORDS];
  logic         word_eof   [WORDS];
  logic         word_error [WORDS];
  logic [4:0]   word_bytes [WORDS];
  logic         word_cut   [WORDS];
  logic [1:0]   head;
  logic [1:0]   fill;
  logic [1:0]   complete;           // complete words waiting

  look_state_t  look_state;
  logic [2:0]   backoff;
  logic         look_open;          // the lookup belongs to the open frame

  logic         decision_hold  [2];
  logic [7:0]   decision_entry [2];
  logic [1:0]   decisions;

  logic [23:0]  d_id;
  logic [23:0]  s_id;
  logic         first_sequence;
  logic         sof_i3;

  // LANDING BEAT
  logic       side_sof;
  logic       side_eof;
  logic       side_error;
  logic [2:0] side_bytes;
  logic       landing;
  logic       take;
  logic       word_done;
  logic       short_frame;
  logic       header_done;
  logic [1:0] beat_index_next;

  assign side_sof   = rx_r_side[5];
  assign side_eof   = rx_r_side[4];
  assign side_error = rx_r_side[3];
  assign side_bytes = rx_r_side[2:0];

  // Beats up to the next sof are dropped, which happens only after a reset.
  // A frame that ends before its header is complete cannot be given a
  // context and is dropped too.
  assign landing     = in_flight && !rx_r_cleared;
  assign take        = landing && ((beat_index != 2'd0) || side_sof);
  assign short_frame = take && side_eof && (beat_index < 2'd2);
  assign word_done   = take && ((lane == 2'd3) || side_eof) && !short_frame;
  assign header_done = take && (beat_index == 2'd2);

  always_comb begin
    beat_index_next = beat_index;
    if (landing) begin
      if (!take || side_eof) begin
        beat_index_next = 2'd0;
      end else if (beat_index != 2'd3) begin
        beat_index_next = beat_index + 2'd1;
      end
    end
  end

  // DECISIONS
  logic decision_now;               // decision taken from the lookup this cycle
  logic decision_now_hold;
  logic pop;
  logic pop_frame;

  assign decision_now      = (look_state == LOOK_WAIT) && dec_valid && (dec_kind != DEC_RETRY);
  assign decision_now_hold = dec_kind == DEC_HOLD;

  // HEAD WORD
  // A decision is passed straight to the head word in the cycle it arrives,
  // which saves a stage on the egress latency.
  assign gw_valid = (complete != 2'd0) && ((decisions != 2'd0) || decision_now);

  always_comb begin
    case (head)
      2'd1: begin
        gw_word  = word_data[1];
        gw_sof   = word_sof[1];
        gw_eof   = word_eof[1];
        gw_bytes = word_bytes[1];
        gw_error = word_error[1];
        gw_cut   = word_cut[1];
      end
      2'd2: begin
        gw_word  = word_data[2];
        gw_sof   = word_sof[2];
        gw_eof   = word_eof[2];
        gw_bytes = word_bytes[2];
        gw_error = word_error[2];
        gw_cut   = word_cut[2];
      end
      default: begin
        gw_word  = word_data[0];
        gw_sof   = word_sof[0];
        gw_eof   = word_eof[0];
        gw_bytes = word_bytes[0];
        gw_error = word_error[0];
        gw_cut   = word_cut[0];
      end
    endcase
  end

  assign gw_hold  = (decisions != 2'd0) ? decision_hold[0] : decision_now_hold;
  assign gw_entry = (decisions != 2'd0) ? decision_entry[0] : dec_entry;

  assign pop       = gw_valid && gw_ready;
  assign pop_frame = pop && gw_eof;

  // READ
  // A new lookup starts only from the idle state with a free decision slot,
  // and the read of beat 2 waits for both.
  logic header_blocked;

  assign header_blocked = (beat_index_next == 2'd2)
                       && ((look_state != LOOK_IDLE) || (decisions == 2'd2));

  // A read starts while one complete word at most waits. A word completed
  // in the same cycle still leaves the third entry free, because the beat
  // read now is the first of a new word, and only an eof can complete it.
  // The eof word of a cut frame goes into the entry being packed.
  logic buffer_open;

  assign buffer_open = (complete <= 2'd1);

  assign rx_r_en = rx_r_usable && (rx_r_count != 7'd0) && buffer_open && !header_blocked;

  // CUT OFF
  // A frame that the context has not seen is dropped and counted here. A frame
  // whose lookup has been taken has already changed the context, and it is
  // ended with a marked eof word instead, which is counted where it ends up,
  // so that a port reset that also cuts the frame does not count it again.
  logic cut;
  logic cut_drop;
  logic cut_end;
  logic withdraw;

  assign cut      = rx_r_cleared && in_frame;
  assign withdraw = look_open && (((look_state == LOOK_REQUEST) && !lk_ack)
                                  || (look_state == LOOK_BACKOFF));
  assign cut_drop = cut && ((beat_index != 2'd3) || withdraw);
  assign cut_end  = cut && !cut_drop;

  // FRAME TRACKING
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_flight     <= 1'b0;
      beat_index    <= 2'd0;
      lane          <= 2'd0;
      in_frame      <= 1'b0;
      open_words    <= 2'd0;
      ev_cut_off    <= 1'b0;
    end else begin
      in_flight  <= rx_r_en;
      ev_cut_off <= cut_drop;
      if (cut) begin
        beat_index <= 2'd0;
        lane       <= 2'd0;
        in_frame   <= 1'b0;
        open_words <= 2'd0;
      end else begin
        beat_index <= beat_index_next;
        if (take) begin
          lane     <= (word_done || short_frame) ? 2'd0 : lane + 2'd1;
          in_frame <= !side_eof;
          if (beat_index == 2'd0) begin
            open_words <= 2'd0;
          end else if (word_done && (open_words != 2'd3)) begin
            open_words <= open_words + 2'd1;
          end
        end
      end
    end
  end

  // WORD BUFFER
  always_ff @(posedge clk_core) begin
    for (int w = 0; w < WORDS; w++) begin
      for (int l = 0; l < 4; l++) begin
        if (take && (fill == 2'(w)) && (lane == 2'(l))) begin
          word_data[w][l * 64 +: 64] <= rx_r_data;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take && (lane == 2'd0)) begin
      word_sof[fill] <= beat_index == 2'd0;
    end
    if (word_done) begin
      word_eof[fill]   <= side_eof;
      word_error[fill] <= side_eof && side_error;
      word_bytes[fill] <= side_eof ? {lane, side_bytes} : 5'd31;
      word_cut[fill]   <= 1'b0;
    end else if (cut_end) begin
      // The closing word carries no data. It is the first word of the
      // frame only when beat 0 sits in it.
      word_sof[fill]   <= (lane != 2'd0) && (open_words == 2'd0);
      word_eof[fill]   <= 1'b1;
      word_error[fill] <= 1'b1;
      word_bytes[fill] <= 5'd0;
      word_cut[fill]   <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head     <= 2'd0;
      fill     <= 2'd0;
      complete <= 2'd0;
    end else begin
      if (pop) begin
        head <= next_slot(head);
      end
      if (cut_drop) begin
        fill     <= back_slot(fill, open_words);
        complete <= complete - {1'b0, pop} - open_words;
      end else if (word_done || cut_end) begin
        fill     <= next_slot(fill);
        complete <= complete - {1'b0, pop} + 2'd1;
      end else begin
        complete <= complete - {1'b0, pop};
      end
    end
  end

  // HEADER FIELDS
  // Byte k of a beat is on bits 8k+7 to 8k, and the first byte of a field is
  // its most significant.
  logic [15:0] seq_count;
  logic [15:0] ox_id;
  logic [63:0] key;
  logic [17:0] tag;

  always_ff @(posedge clk_core) begin
    if (take && (beat_index == 2'd0)) begin
      sof_i3 <= rx_r_data[31:0] == SOFI3;
      d_id   <= {rx_r_data[47:40], rx_r_data[55:48], rx_r_data[63:56]};
    end
    if (take && (beat_index == 2'd1)) begin
      s_id           <= {rx_r_data[15:8], rx_r_data[23:16], rx_r_data[31:24]};
      first_sequence <= rx_r_data[45];
    end
  end

  assign seq_count = {rx_r_data[23:16], rx_r_data[31:24]};
  assign ox_id     = {rx_r_data[39:32], rx_r_data[47:40]};
  assign key       = {s_id, d_id, ox_id};
  assign tag       = key[17:0] ^ key[35:18] ^ key[53:36] ^ {key[63:54], 8'h00};

  always_ff @(posedge clk_core) begin
    if (header_done) begin
      lk_index <= key[63:56] ^ key[55:48] ^ key[47:40] ^ key[39:32]
                ^ key[31:24] ^ key[23:16] ^ key[15:8] ^ key[7:0];
      lk_tag   <= (tag == TAG_INVALID) ? (TAG_INVALID - 18'd1) : tag;
      lk_seq   <= seq_count;
      lk_open  <= sof_i3 || (first_sequence && (seq_count == 16'd0));
    end
  end

  // LOOKUP
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      look_state <= LOOK_IDLE;
      backoff    <= 3'd0;
      look_open  <= 1'b0;
    end else begin
      case (look_state)
        LOOK_IDLE: begin
          if (header_done) begin
            look_state <= LOOK_REQUEST;
          end
        end
        LOOK_REQUEST: begin
          if (lk_ack) begin
            look_state <= LOOK_WAIT;
          end else if (cut && withdraw) begin
            look_state <= LOOK_IDLE;
          end
        end
        LOOK_WAIT: begin
          if (dec_valid && (dec_kind == DEC_RETRY)) begin
            look_state <= LOOK_BACKOFF;
            backoff    <= 3'(RETRY_WAIT);
          end else if (dec_valid) begin
            look_state <= LOOK_IDLE;
          end
        end
        LOOK_BACKOFF: begin
          if (cut && withdraw) begin
            look_state <= LOOK_IDLE;
          end else if (backoff == 3'd0) begin
            look_state <= LOOK_REQUEST;
          end else begin
            backoff <= backoff - 3'd1;
          end
        end
        default: begin
          look_state <= LOOK_IDLE;
        end
      endcase
      if (header_done) begin
        look_open <= !side_eof;
      end else if (cut || (take && side_eof) || decision_now) begin
        look_open <= 1'b0;
      end
    end
  end

  assign lk_req = look_state == LOOK_REQUEST;

  // DECISION QUEUE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      decisions <= 2'd0;
    end else begin
      decisions <= decisions + {1'b0, decision_now} - {1'b0, pop_frame};
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop_frame) begin
      decision_hold[0]  <= decision_hold[1];
      decision_entry[0] <= decision_entry[1];
    end
    if (decision_now && !((decisions == 2'd0) && pop_frame)) begin
      if ((decisions == 2'd0) || ((decisions == 2'd1) && pop_frame)) begin
        decision_hold[0]  <= decision_now_hold;
        decision_entry[0] <= dec_entry;
      end else begin
        decision_hold[1]  <= decision_now_hold;
        decision_entry[1] <= dec_entry;
      end
    end
  end

endmodule
