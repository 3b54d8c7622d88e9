`timescale 1ns/100fs

module reset_xcheck_tb #(
  parameter int WINDOW_DEPTH = 128
);

  localparam int RESET_CORE_CYCLES = 64;
  localparam int SETTLE_CORE_CYCLES = 400;  // past the 256-cycle context sweep
  localparam int CHECK_CORE_CYCLES = 800;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk_core = 0;
  logic clk_port = 0;
  logic clk_trunk = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;

  // Core and port come from one process, so that every port rise falls on a core rise.
  initial begin
    int step;
    step = 0;
    forever begin
      clk_core = step % 2 == 0;
      clk_port = step % 4 < 2;
      #0.4255;
      step++;
    end
  end

  initial begin
    #0.137;
    forever begin
      clk_trunk = !clk_trunk;
      #0.4;
    end
  end

  initial begin
    #1.29;
    forever begin
      clk_ring = !clk_ring;
      #2.5;
    end
  end

  initial begin
    forever begin
      scan_clk = !scan_clk;
      #5.0;
    end
  end

  // IDLE INPUTS
  logic         rst_core_n = 0;
  logic         rst_port_n = 0;
  logic         rst_trunk_n = 0;
  logic         rst_ring_n = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [1:0]   port_rx_valid = '0;
  logic [511:0] port_rx_data = '0;
  logic [3:0]   port_rx_stream = '0;
  logic [1:0]   port_rx_sof = '0;
  logic [1:0]   port_rx_eof = '0;
  logic [9:0]   port_rx_bytes = '0;
  logic [1:0]   port_rx_error = '0;
  logic         port_tx_ready = 1;
  logic [9:0]   port_tx_credit = '0;
  logic [3:0]   trunk_tx_ready = '1;
  logic [3:0]   trunk_tx_credit = '0;
  logic [3:0]   trunk_rx_valid = '0;
  logic [255:0] trunk_rx_data = '0;
  logic [3:0]   trunk_rx_sof = '0;
  logic [3:0]   trunk_rx_eof = '0;
  logic [11:0]  trunk_rx_bytes = '0;
  logic [3:0]   trunk_rx_error = '0;
  logic [3:0]   trunk_link_up = '1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  logic [3:0]   ring_node_id = 4'h3;

  // OUTPUTS
  logic [15:0]  scan_out;
  logic         port_rx_ready;
  logic [7:0]   port_rx_credit;
  logic [1:0]   port_tx_valid;
  logic [511:0] port_tx_data;
  logic [5:0]   port_tx_stream;
  logic [1:0]   port_tx_sof;
  logic [1:0]   port_tx_eof;
  logic [9:0]   port_tx_bytes;
  logic [1:0]   port_tx_error;
  logic [3:0]   trunk_tx_valid;
  logic [255:0] trunk_tx_data;
  logic [3:0]   trunk_tx_sof;
  logic [3:0]   trunk_tx_eof;
  logic [11:0]  trunk_tx_bytes;
  logic [3:0]   trunk_tx_error;
  logic [3:0]   trunk_rx_ready;
  logic [3:0]   trunk_rx_credit;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  amadora_rob #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_dut (
    .clk_core,
    .clk_port,
    .clk_trunk,
    .clk_ring,
    .scan_clk,
    .rst_core_n,
    .rst_port_n,
    .rst_trunk_n,
    .rst_ring_n,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .port_rx_valid,
    .port_rx_data,
    .port_rx_stream,
    .port_rx_sof,
    .port_rx_eof,
    .port_rx_bytes,
    .port_rx_error,
    .port_rx_ready,
    .port_rx_credit,
    .port_tx_valid,
    .port_tx_data,
    .port_tx_stream,
    .port_tx_sof,
    .port_tx_eof,
    .port_tx_bytes,
    .port_tx_error,
    .port_tx_ready,
    .port_tx_credit,
    .trunk_tx_valid,
    .trunk_tx_data,
    .trunk_tx_sof,
    .trunk_tx_eof,
    .trunk_tx_bytes,
    .trunk_tx_error,
    .trunk_tx_ready,
    .trunk_tx_credit,
    .trunk_rx_valid,
    .trunk_rx_data,
    .trunk_rx_sof,
    .trunk_rx_eof,
    .trunk_rx_bytes,
    .trunk_rx_error,
    .trunk_rx_ready,
    .trunk_rx_credit,
    .trunk_link_up,
    .ring_in_data,
    .ring_in_frame,
    .ring_out_data,
    .ring_out_frame,
    .ring_node_id
  );

  // CONTROL OUTPUTS
  typedef struct {
    string name;
    int    width;
  } output_t;

  output_t controls [] = '{
    '{"scan_out", 16},
    '{"port_rx_ready", 1},
    '{"port_rx_credit", 8},
    '{"port_tx_valid", 2},
    '{"port_tx_sof", 2},
    '{"port_tx_eof", 2},
    '{"port_tx_error", 2},
    '{"trunk_tx_valid", 4},
    '{"trunk_tx_sof", 4},
    '{"trunk_tx_eof", 4},
    '{"trunk_tx_error", 4},
    '{"trunk_rx_ready", 4},
    '{"trunk_rx_credit", 4},
    '{"ring_out_frame", 1}
  };

  function automatic logic [15:0] control_value(int index);
    case (index)
      0:  return scan_out;
      1:  return 16'(port_rx_ready);
      2:  return 16'(port_rx_credit);
      3:  return 16'(port_tx_valid);
      4:  return 16'(port_tx_sof);
      5:  return 16'(port_tx_eof);
      6:  return 16'(port_tx_error);
      7:  return 16'(trunk_tx_valid);
      8:  return 16'(trunk_tx_sof);
      9:  return 16'(trunk_tx_eof);
      10: return 16'(trunk_tx_error);
      11: return 16'(trunk_rx_ready);
      12: return 16'(trunk_rx_credit);
      default: return 16'(ring_out_frame);
    endcase
  endfunction

  // CHECK ON EVERY CLOCK EDGE
  bit checking = 0;
  int samples = 0;
  int failures = 0;
  bit seen_unknown [];

  initial seen_unknown = new[controls.size()];

  always @(clk_core or clk_port or clk_trunk or clk_ring) begin
    if (checking) begin
      samples++;
      foreach (controls[i]) begin
        logic [15:0] value;
        value = control_value(i) & ((17'd1 << controls[i].width) - 17'd1);
        if ($isunknown(value)) begin
          failures++;
          if (!seen_unknown[i] || failures <= REPORT_LIMIT)
            $display("reset_xcheck: %s = %b at %0.3f ns", controls[i].name, value, $realtime);
          seen_unknown[i] = 1;
        end
      end
    end
  end

  // RESET, SETTLE, CHECK
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1;
    rst_port_n = 1;
    rst_trunk_n = 1;
    rst_ring_n = 1;

    repeat (SETTLE_CORE_CYCLES) @(posedge clk_core);
    checking = 1;
    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    checking = 0;

    if (failures == 0) begin
      $display("PASS reset_xcheck: %0d control outputs known at %0d clock edges", controls.size(), samples);
      $finish;
    end
    $display("FAIL reset_xcheck: %0d unknown control output samples in %0d clock edges", failures, samples);
    $fatal(1, "control outputs unknown after reset");
  end

endmodule
