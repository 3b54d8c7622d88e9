// Ingress path from the port receive pins to the four trunk tx FIFOs.
module ingress_path (
  input  logic         clk_port,
  input  logic         rst_port_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_ready,

  // PORT RECEIVE
  input  logic [1:0]   port_rx_valid,
  input  logic [511:0] port_rx_data,
  input  logic [3:0]   port_rx_stream,
  input  logic [1:0]   port_rx_sof,
  input  logic [1:0]   port_rx_eof,
  input  logic [9:0]   port_rx_bytes,
  input  logic [1:0]   port_rx_error,
  output logic         port_rx_ready,
  output logic [7:0]   port_rx_credit,

  // TRUNK TX FIFOS
  output logic [3:0]   tx_w_en,
  output logic [255:0] tx_w_data,
  output logic [23:0]  tx_w_side,
  input  logic [27:0]  tx_w_free,
  input  logic [3:0]   tx_w_usable,
  input  logic [3:0]   tx_w_cleared,

  // CONFIGURATION
  input  logic [3:0]   member_enable,
  input  logic [15:0]  weights,
  input  logic [7:0]   congest,
  input  logic [3:0]   link_up,

  // EVENTS
  output logic         ev_frame_in,
  output logic         ev_resteered,
  output logic         ev_discarded
);

  // PORT RECEIVE
  logic [127:0] lane_key;
  logic         capture;
  logic         write_valid;
  logic         write_second;
  logic [1:0]   write_stream;
  logic [255:0] write_word;
  logic         write_sof;
  logic         write_eof;
  logic [4:0]   write_bytes;
  logic         write_error;
  logic         late_select;
  logic         cut;
  logic         buffer_empty;
  logic [3:0]   read_advance;

  port_rx u_port_rx (
    .clk_port      (clk_port),
    .rst_port_n    (rst_port_n),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .core_ready    (core_ready),
    .port_rx_valid (port_rx_valid),
    .port_rx_data  (port_rx_data),
    .port_rx_stream(port_rx_stream),
    .port_rx_sof   (port_rx_sof),
    .port_rx_eof   (port_rx_eof),
    .port_rx_bytes (port_rx_bytes),
    .port_rx_error (port_rx_error),
    .port_rx_ready (port_rx_ready),
    .port_rx_credit(port_rx_credit),
    .lane_key      (lane_key),
    .capture       (capture),
    .write_valid   (write_valid),
    .write_second  (write_second),
    .write_stream  (write_stream),
    .write_word    (write_word),
    .write_sof     (write_sof),
    .write_eof     (write_eof),
    .write_bytes   (write_bytes),
    .write_error   (write_error),
    .late_select   (late_select),
    .cut           (cut),
    .buffer_empty  (buffer_empty),
    .word_freed    (read_advance)
  );

  // PARSER
  logic [3:0] eligible;
  logic [1:0] select0;
  logic       select0_none;
  logic [1:0] select1;
  logic       select1_none;

  ingress_parser u_parser (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .member_enable(member_enable),
    .weights      (weights),
    .link_up      (link_up),
    .eligible     (eligible),
    .capture      (capture),
    .lane_key     (lane_key),
    .select0      (select0),
    .select0_none (select0_none),
    .select1      (select1),
    .select1_none (select1_none)
  );

  // BUFFER
  logic [3:0]   head_valid;
  logic [3:0]   head_sof;
  logic [3:0]   head_eof;
  logic [7:0]   head_member;
  logic [3:0]   head_known;
  logic [3:0]   head_none;
  logic [7:0]   head_index;
  logic [3:0]   cut_pending;
  logic [3:0]   cut_done;
  logic [15:0]  read_select;
  logic [255:0] read_word;
  logic         read_sof;
  logic         read_eof;
  logic [4:0]   read_bytes;
  logic         read_error;

  ingress_buffer u_buffer (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .write_valid (write_valid),
    .write_second(write_second),
    .write_stream(write_stream),
    .write_word  (write_word),
    .write_sof   (write_sof),
    .write_eof   (write_eof),
    .write_bytes (write_bytes),
    .write_error (write_error),
    .select1     (select1),
    .select1_none(select1_none),
    .late_select (late_select),
    .select0     (select0),
    .select0_none(select0_none),
    .cut         (cut),
    .head_valid  (head_valid),
    .head_sof    (head_sof),
    .head_eof    (head_eof),
    .head_member (head_member),
    .head_known  (head_known),
    .head_none   (head_none),
    .head_index  (head_index),
    .cut_pending (cut_pending),
    .empty       (buffer_empty),
    .read_advance(read_advance),
    .cut_done    (cut_done),
    .read_select (read_select),
    .read_word   (read_word),
    .read_sof    (read_sof),
    .read_eof    (read_eof),
    .read_bytes  (read_bytes),
    .read_error  (read_error)
  );

  // STEER
  logic [7:0]   stage_free;
  logic [31:0]  stage_fill;
  logic [3:0]   stage_valid;
  logic [255:0] stage_word;
  logic         stage_sof;
  logic         stage_eof;
  logic [4:0]   stage_bytes;
  logic         stage_error;
  logic         steer_discard;

  ingress_steer u_steer (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .head_valid  (head_valid),
    .head_sof    (head_sof),
    .head_eof    (head_eof),
    .head_member (head_member),
    .head_known  (head_known),
    .head_none   (head_none),
    .head_index  (head_index),
    .cut_pending (cut_pending),
    .cut         (cut),
    .read_advance(read_advance),
    .cut_done    (cut_done),
    .read_select (read_select),
    .read_word   (read_word),
    .read_sof    (read_sof),
    .read_eof    (read_eof),
    .read_bytes  (read_bytes),
    .read_error  (read_error),
    .eligible    (eligible),
    .congest     (congest),
    .stage_free  (stage_free),
    .stage_fill  (stage_fill),
    .stage_valid (stage_valid),
    .stage_word  (stage_word),
    .stage_sof   (stage_sof),
    .stage_eof   (stage_eof),
    .stage_bytes (stage_bytes),
    .stage_error (stage_error),
    .ev_frame_in (ev_frame_in),
    .ev_resteered(ev_resteered),
    .ev_discard  (steer_discard)
  );

  // TRUNK STAGINGS
  logic [3:0] staging_discard;

  for (genvar trunk = 0; trunk < 4; trunk++) begin : g_staging
    trunk_staging u_staging (
      .clk_core    (clk_core),
      .rst_core_n  (rst_core_n),
      .member_down (~eligible[trunk]),
      .stage_valid (stage_valid[trunk]),
      .stage_word  (stage_word),
      .stage_sof   (stage_sof),
      .stage_eof   (stage_eof),
      .stage_bytes (stage_bytes),
      .stage_error (stage_error),
      .stage_free  (stage_free[2*trunk +: 2]),
      .stage_fill  (stage_fill[8*trunk +: 8]),
      .ev_discard  (staging_discard[trunk]),
      .tx_w_en     (tx_w_en[trunk]),
      .tx_w_data   (tx_w_data[64*trunk +: 64]),
      .tx_w_side   (tx_w_side[6*trunk +: 6]),
      .tx_w_free   (tx_w_free[7*trunk +: 7]),
      .tx_w_usable (tx_w_usable[trunk]),
      .tx_w_cleared(tx_w_cleared[trunk])
    );
  end

  // DISCARD EVENTS
  // A frame can be cut at the port side, which the steer counts and ends with
  // an eof word to its member, and at the trunk side, which the staging counts.
  // Each frame is counted once. The steer's event is taken one cycle late,
  // when its eof word reaches the staging. It is not counted if that staging
  // has cut the frame, or will cut it because its member is down or its FIFO
  // unusable. A staging cut is not counted while the steer's eof word, already
  // counted, waits in that staging.
  logic [3:0] staging_cut;              // the staging has cut the steer's open frame
  logic [3:0] end_owed;                 // counted eof word from the steer not yet written
  logic       steer_late;
  logic [3:0] steer_end;
  logic [3:0] steer_twice;
  logic [3:0] staging_count;

  always_comb begin
    for (int trunk = 0; trunk < 4; trunk++) begin
      steer_end[trunk]     = steer_late && stage_valid[trunk];
      steer_twice[trunk]   = steer_end[trunk] && (staging_cut[trunk] || staging_discard[trunk]
                                                  || !tx_w_usable[trunk] || !eligible[trunk]);
      staging_count[trunk] = staging_discard[trunk] && !end_owed[trunk];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      steer_late  <= 1'b0;
      staging_cut <= '0;
      end_owed    <= '0;
    end else begin
      steer_late <= steer_discard;
      for (int trunk = 0; trunk < 4; trunk++) begin
        if (stage_valid[trunk] && (stage_sof || stage_eof))
          staging_cut[trunk] <= 1'b0;
        else if (staging_discard[trunk])
          staging_cut[trunk] <= 1'b1;
        if (steer_end[trunk] && !steer_twice[trunk])
          end_owed[trunk] <= 1'b1;
        else if (staging_discard[trunk] || (tx_w_en[trunk] && tx_w_side[6*trunk + 4]))
          end_owed[trunk] <= 1'b0;
      end
    end
  end

  // Up to five units can discard in one cycle and the counter takes one
  // pulse a cycle, so the events queue in a small count.
  logic [2:0] discard_sum;
  logic [3:0] discard_queue;

  always_comb begin
    discard_sum = {2'b00, steer_late && !(|steer_twice)};
    for (int trunk = 0; trunk < 4; trunk++) begin
      discard_sum = discard_sum + {2'b00, staging_count[trunk]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      discard_queue <= '0;
      ev_discarded  <= 1'b0;
    end else begin
      discard_queue <= discard_queue + {1'b0, discard_sum} - {3'd0, discard_queue != 4'd0};
      ev_discarded  <= discard_queue != 4'd0;
    end
  end

endmodule
