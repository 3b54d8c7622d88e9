// Port input register, lane capture into the core and ingress credit return.
module port_rx (
  input  logic         clk_port,
  input  logic         rst_port_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_ready,

  // PORT PINS
  input  logic [1:0]   port_rx_valid,
  input  logic [511:0] port_rx_data,
  input  logic [3:0]   port_rx_stream,
  input  logic [1:0]   port_rx_sof,
  input  logic [1:0]   port_rx_eof,
  input  logic [9:0]   port_rx_bytes,
  input  logic [1:0]   port_rx_error,
  output logic         port_rx_ready,
  output logic [7:0]   port_rx_credit,

  // EXCHANGE KEYS TO THE PARSER
  output logic [127:0] lane_key,         // {S_ID, D_ID, OX_ID} of each lane
  output logic         capture,          // first core cycle after a port edge

  // WRITE TO THE BUFFER
  output logic         write_valid,
  output logic         write_second,     // lane 1 word
  output logic [1:0]   write_stream,
  output logic [255:0] write_word,
  output logic         write_sof,
  output logic         write_eof,
  output logic [4:0]   write_bytes,
  output logic         write_error,
  output logic         late_select,      // lane 0 sof written in the last cycle
  output logic         cut,              // port side went down

  input  logic         buffer_empty,
  input  logic [3:0]   word_freed
);

  // PORT INPUT REGISTER
  logic [1:0]   rx_valid;
  logic [511:0] rx_data;
  logic [3:0]   rx_stream;
  logic [1:0]   rx_sof;
  logic [1:0]   rx_eof;
  logic [9:0]   rx_bytes;
  logic [1:0]   rx_error;
  logic         ready;
  logic         port_toggle;
  logic [7:0]   credit;
  logic         core_open;               // core side takes traffic
  logic [7:0]   credit_count;

  always_ff @(posedge clk_port) begin
    if (!rst_port_n) begin
      rx_valid    <= '0;
      ready       <= 1'b0;
      port_toggle <= 1'b0;
      credit      <= '0;
    end else begin
      rx_valid    <= port_rx_valid & {2{ready}};
      ready       <= core_open;
      port_toggle <= ~port_toggle;
      credit      <= (ready & core_open) ? credit_count : 8'd0;
    end
  end

  always_ff @(posedge clk_port) begin
    rx_data   <= port_rx_data;
    rx_stream <= port_rx_stream;
    rx_sof    <= port_rx_sof;
    rx_eof    <= port_rx_eof;
    rx_bytes  <= port_rx_bytes;
    rx_error  <= port_rx_error;
  end

  assign port_rx_ready  = ready;
  assign port_rx_credit = credit;

  // header bytes 9 to 11, 5 to 7 and 20 to 21 of each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_key[64*lane +: 64] = {rx_data[256*lane + 8*9 +: 8],
                                 rx_data[256*lane + 8*10 +: 8],
                                 rx_data[256*lane + 8*11 +: 8],
                                 rx_data[256*lane + 8*5 +: 8],
                                 rx_data[256*lane + 8*6 +: 8],
                                 rx_data[256*lane + 8*7 +: 8],
                                 rx_data[256*lane + 8*20 +: 8],
                                 rx_data[256*lane + 8*21 +: 8]};
    end
  end

  // PORT PHASE
  // The toggle crosses as a timed single-cycle path. A port word is fresh in
  // the core cycle where the toggle and its core copy differ.
  logic toggle_seen;
  logic fresh;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= port_toggle;
    end
  end

  assign fresh   = port_toggle ^ toggle_seen;
  assign capture = fresh;

  // LANE CAPTURE
  logic [1:0]   lane_pending;
  logic [255:0] lane_word [2];
  logic [1:0]   lane_stream [2];
  logic [1:0]   lane_sof;
  logic [1:0]   lane_eof;
  logic [4:0]   lane_bytes [2];
  logic [1:0]   lane_error;
  logic         first_cycle;             // lane 0 slot
  logic         lane0_sof_written;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_pending      <= '0;
      first_cycle       <= 1'b0;
      lane0_sof_written <= 1'b0;
    end else begin
      first_cycle       <= fresh;
      lane0_sof_written <= first_cycle & lane_pending[0] & lane_sof[0];
      if (fresh) begin
        lane_pending <= rx_valid & {2{core_open}};
      end else if (first_cycle) begin
        lane_pending[0] <= 1'b0;
      end else begin
        lane_pending[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fresh) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_word[lane]   <= rx_data[256*lane +: 256];
        lane_stream[lane] <= rx_stream[2*lane +: 2];
        lane_bytes[lane]  <= rx_bytes[5*lane +: 5];
      end
      lane_sof   <= rx_sof;
      lane_eof   <= rx_eof;
      lane_error <= rx_error;
    end
  end

  // BUFFER WRITE, LANE 0 THEN LANE 1
  logic second_slot;

  assign second_slot  = ~first_cycle;
  assign write_valid  = first_cycle ? lane_pending[0] : lane_pending[1];
  assign write_second = second_slot;
  assign write_stream = lane_stream[second_slot];
  assign write_word   = lane_word[second_slot];
  assign write_sof    = lane_sof[second_slot];
  assign write_eof    = lane_eof[second_slot];
  assign write_bytes  = lane_bytes[second_slot];
  assign write_error  = lane_error[second_slot];
  assign late_select  = lane0_sof_written;

  // PORT RESET SEEN BY THE CORE
  // The cut comes two cycles after the synchronizer so that the words
  // captured before the port reset are in the buffer when it is trimmed.
  logic       port_up_sync;
  logic [1:0] port_up_delay;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_port_up (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (rst_port_n),
    .q    (port_up_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_up_delay <= '0;
      cut           <= 1'b0;
    end else begin
      port_up_delay <= {port_up_delay[0], port_up_sync};
      cut           <= port_up_delay[1] & ~port_up_delay[0];
    end
  end

  // READY
  // Ready rises only on an empty buffer because the sender reloads four
  // credits a stream when it sees ready rise.
  logic all_empty;

  assign all_empty = buffer_empty & ~|lane_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= port_up_delay[0] & core_ready & (core_open | all_empty);
    end
  end

  // CREDIT COUNT
  // The port register takes the count at the core edge that ends a cycle
  // without a fresh port word, so the count restarts there.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credit_count <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        credit_count[2*stream +: 2] <= (fresh ? credit_count[2*stream +: 2] : 2'd0)
                                       + {1'b0, word_freed[stream]};
      end
    end
  end

endmodule
