`timescale 1ns/1ps

// INGRESS
// A frame is counted from the core cycle in which its sof word is first in
// the port input register to the core cycle in which its first beat is
// written into a trunk FIFO. Only frames on an idle path are held to the
// limit: from the sof word to the first beat, no other stream's word enters
// the port input register, no other beat is written into any trunk FIFO,
// the set of eligible members stays the same and every FIFO has room.
module ingress_latency_probe (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         capture,         // first core cycle of a port cycle
  input logic         port_open,
  input logic [1:0]   rx_valid,
  input logic [3:0]   rx_stream,
  input logic [1:0]   rx_sof,
  input logic [511:0] rx_data,
  input logic [3:0]   tx_w_en,
  input logic [255:0] tx_w_data,
  input logic [23:0]  tx_w_side,
  input logic [27:0]  tx_w_free,
  input logic [3:0]   tx_w_usable,
  input logic [3:0]   member_enable,
  input logic [3:0]   link_up
);

  localparam longint FORGET = 256;     // cycles after which a disturbed frame is dropped

  int          limit = 8;
  longint      cycle = 0;
  int          worst = 0;
  int          frames = 0;
  logic [3:0]  eligible_last = '0;
  bit          pending [4];
  bit          quiet [4];
  bit          reported [4];
  longint      start [4];
  logic [63:0] first_beat [4];

  initial begin
    void'($value$plusargs("ingress_latency_limit=%d", limit));
    for (int s = 0; s < 4; s++)
      pending[s] = 0;
  end

  function automatic void disturb(int except);
    for (int s = 0; s < 4; s++)
      if (s != except)
        quiet[s] = 0;
  endfunction

  function automatic void account(int count);
    frames++;
    if (count > worst)
      worst = count;
  endfunction

  always @(posedge clk_core) begin
    logic [3:0] written;
    logic [3:0] eligible;
    bit         matched;
    bit         path_ready;
    int         count;

    if (rst_core_n !== 1'b1) begin
      for (int s = 0; s < 4; s++)
        pending[s] = 0;
    end else begin

      // FIFO WRITES
      for (int m = 0; m < 4; m++)
        written[m] = tx_w_en[m] && tx_w_usable[m] && (tx_w_free[7*m +: 7] != 7'd0);
      for (int m = 0; m < 4; m++) begin
        if (written[m]) begin
          matched = 0;
          if (tx_w_side[6*m + 5])
            for (int s = 0; s < 4; s++)
              if (!matched && pending[s] && first_beat[s] == tx_w_data[64*m +: 64]) begin
                matched = 1;
                count = int'(cycle - start[s]);
                pending[s] = 0;
                disturb(s);
                if (quiet[s] && !reported[s] && count > limit)
                  $error("ingress latency: frame of port stream %0d took %0d core cycles from the port input register to the trunk %0d FIFO write, limit %0d",
                         s, count, m, limit);
                if (quiet[s] || reported[s])
                  account(count);
              end
          if (!matched)
            disturb(-1);
        end
      end

      // PATH STATE
      // A frame caught by a change of members may be discarded without a
      // first beat, so it is dropped rather than left to wait.
      eligible = member_enable & link_up;
      if (eligible != eligible_last || eligible == 4'd0)
        for (int s = 0; s < 4; s++)
          pending[s] = 0;
      path_ready = port_open && eligible != 4'd0 && eligible == eligible_last;
      for (int m = 0; m < 4; m++)
        if (!tx_w_usable[m] || tx_w_free[7*m +: 7] == 7'd0)
          path_ready = 0;
      if (!path_ready)
        disturb(-1);

      // PORT INPUT REGISTER
      if (capture) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (rx_valid[lane]) begin
            int stream;
            stream = int'(rx_stream[2*lane +: 2]);
            disturb(stream);
            if (rx_sof[lane]) begin
              pending[stream] = 1;
              reported[stream] = 0;
              start[stream] = cycle;
              first_beat[stream] = rx_data[256*lane +: 64];
              quiet[stream] = path_ready;
              for (int s = 0; s < 4; s++)
                if (s != stream && pending[s])
                  quiet[stream] = 0;
            end
          end
        end
      end

      // WAITING FRAMES
      for (int s = 0; s < 4; s++) begin
        if (pending[s] && quiet[s] && !reported[s] && cycle - start[s] > limit) begin
          reported[s] = 1;
          $error("ingress latency: frame of port stream %0d waited over %0d core cycles from the port input register without its first beat being written into a trunk FIFO",
                 s, limit);
        end
        if (pending[s] && !quiet[s] && !reported[s] && cycle - start[s] > FORGET)
          pending[s] = 0;
      end
    end
    eligible_last = member_enable & link_up;
    cycle++;
  end

  final begin
    $display("ingress latency: worst %0d core cycles of %0d idle frames, limit %0d", worst, frames, limit);
  end

endmodule

// EGRESS
// A frame is counted from the core cycle in which its first beat is read from
// a trunk FIFO to the core cycle in which its sof word is first in the port
// output register. Only frames decided in order onto their own cut-through
// stream, on an idle path, are held to the limit: no beat is read from
// another trunk, no other frame is decided, merged, multiplexed or in the
// port output register, and the port has credits for the stream, from the
// first beat to the sof word.
module egress_latency_probe
  import amadora_pkg::*;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic [3:0]   rx_r_en,
  input logic [255:0] rx_r_data,
  input logic [23:0]  rx_r_side,
  input logic [27:0]  rx_r_count,
  input logic [3:0]   rx_r_usable,
  input logic [3:0]   dec_valid,
  input logic [1:0]   dec_kind,
  input logic         in_order,        // the decision is an in-order cut-through
  input logic         eg_valid,
  input logic [1:0]   eg_trunk,
  input logic         eg_hold,
  input logic         ow_valid,
  input logic [2:0]   ow_stream,
  input logic         tx_enabled,
  input logic [19:0]  credit,          // output mux credits, 4 bits a stream
  input logic [1:0]   port_tx_valid,
  input logic [511:0] port_tx_data,
  input logic [5:0]   port_tx_stream,
  input logic [1:0]   port_tx_sof
);

  localparam longint FORGET = 256;     // cycles after which a disturbed frame is dropped

  int          limit = 12;
  longint      cycle = 0;
  int          worst = 0;
  int          frames = 0;
  logic [3:0]  read_last = '0;
  bit          busy_last [4];
  bit          pending [4];
  bit          quiet [4];
  bit          decided [4];
  bit          reported [4];
  longint      start [4];
  logic [63:0] first_beat [4];

  initial begin
    void'($value$plusargs("egress_latency_limit=%d", limit));
    for (int t = 0; t < 4; t++) begin
      pending[t] = 0;
      busy_last[t] = 1;
    end
  end

  function automatic void account(int count);
    frames++;
    if (count > worst)
      worst = count;
  endfunction

  always @(posedge clk_core) begin
    logic [3:0] read_now;
    bit         busy [4];
    bit         path_busy;

    for (int t = 0; t < 4; t++)
      read_now[t] = rx_r_en[t] && rx_r_usable[t] && (rx_r_count[7*t +: 7] != 7'd0);
    path_busy = (|dec_valid) || eg_valid || ow_valid || (|port_tx_valid);
    for (int t = 0; t < 4; t++)
      busy[t] = path_busy || ((read_now & ~(4'd1 << t)) != 4'd0) || !tx_enabled
                || credit[4*t +: 4] == 4'd0 || !rx_r_usable[t];

    if (rst_core_n !== 1'b1) begin
      for (int t = 0; t < 4; t++)
        pending[t] = 0;
    end else begin

      // PORT OUTPUT REGISTER
      for (int lane = 0; lane < 2; lane++) begin
        if (port_tx_valid[lane]) begin
          int  stream;
          bit  ours;
          stream = int'(port_tx_stream[3*lane +: 3]);
          ours = 0;
          if (stream < 4 && pending[stream] && port_tx_sof[lane]
              && port_tx_data[256*lane +: 64] == first_beat[stream]) begin
            int count;
            ours = 1;
            pending[stream] = 0;
            count = int'(cycle - start[stream]);
            if (decided[stream] && quiet[stream] && !reported[stream] && count > limit)
              $error("egress latency: in-order frame of trunk %0d took %0d core cycles from the FIFO read of its first beat to the port output register, limit %0d",
                     stream, count, limit);
            if (decided[stream] && (quiet[stream] || reported[stream]))
              account(count);
          end
          for (int t = 0; t < 4; t++)
            if (!ours || t != stream)
              quiet[t] = 0;
        end
      end

      // DECISIONS, MERGE AND OUTPUT MUX
      for (int t = 0; t < 4; t++) begin
        if (pending[t]) begin
          if (dec_valid[t]) begin
            if (dec_kind == DEC_RETRY)
              quiet[t] = 0;
            else if (dec_kind == DEC_CUT && in_order)
              decided[t] = 1;
            else
              pending[t] = 0;
          end
          if ((dec_valid & ~(4'd1 << t)) != 4'd0)
            quiet[t] = 0;
          if (eg_valid && (eg_hold || eg_trunk != 2'(t)))
            quiet[t] = 0;
          if (ow_valid && ow_stream != 3'(t))
            quiet[t] = 0;
          if (((read_now & ~(4'd1 << t)) != 4'd0) || !tx_enabled || credit[4*t +: 4] == 4'd0
              || !rx_r_usable[t])
            quiet[t] = 0;
        end
      end

      // FIFO READS
      // Sideband comes out one cycle after the read, so the frame starts in
      // the cycle before its sof is seen.
      for (int t = 0; t < 4; t++) begin
        if (read_last[t] && rx_r_side[6*t + 5]) begin
          pending[t] = 1;
          decided[t] = 0;
          reported[t] = 0;
          start[t] = cycle - 1;
          first_beat[t] = rx_r_data[64*t +: 64];
          quiet[t] = !busy_last[t];
          for (int u = 0; u < 4; u++)
            if (u != t && pending[u]) begin
              quiet[t] = 0;
              quiet[u] = 0;
            end
        end
      end

      // WAITING FRAMES
      for (int t = 0; t < 4; t++) begin
        if (pending[t] && decided[t] && quiet[t] && !reported[t] && cycle - start[t] > limit) begin
          reported[t] = 1;
          $error("egress latency: in-order frame of trunk %0d waited over %0d core cycles from the read of its first beat without its sof word reaching the port output register",
                 t, limit);
        end
        if (pending[t] && !quiet[t] && !reported[t] && cycle - start[t] > FORGET)
          pending[t] = 0;
      end
    end

    read_last = read_now;
    for (int t = 0; t < 4; t++)
      busy_last[t] = busy[t];
    cycle++;
  end

  final begin
    $display("egress latency: worst %0d core cycles of %0d idle in-order frames, limit %0d", worst, frames, limit);
  end

endmodule

// Both targets exist only in the RTL. A flattened netlist has neither, so a
// netlist run that took this file would elaborate no probe.
bind ingress_path ingress_latency_probe u_ingress_latency (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .capture      (capture),
  .port_open    (u_port_rx.core_open),
  .rx_valid     (u_port_rx.rx_valid),
  .rx_stream    (u_port_rx.rx_stream),
  .rx_sof       (u_port_rx.rx_sof),
  .rx_data      (u_port_rx.rx_data),
  .tx_w_en      (tx_w_en),
  .tx_w_data    (tx_w_data),
  .tx_w_side    (tx_w_side),
  .tx_w_free    (tx_w_free),
  .tx_w_usable  (tx_w_usable),
  .member_enable(member_enable),
  .link_up      (link_up)
);

bind egress_path egress_latency_probe u_egress_latency (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .rx_r_en       (rx_r_en),
  .rx_r_data     (rx_r_data),
  .rx_r_side     (rx_r_side),
  .rx_r_count    (rx_r_count),
  .rx_r_usable   (rx_r_usable),
  .dec_valid     (dec_valid),
  .dec_kind      (dec_kind),
  .in_order      (ev_cut_through),
  .eg_valid      (eg_valid),
  .eg_trunk      (eg_trunk),
  .eg_hold       (eg_hold),
  .ow_valid      (ow_valid),
  .ow_stream     (ow_stream),
  .tx_enabled    (tx_enabled),
  .credit        ({u_mux.credit[4], u_mux.credit[3], u_mux.credit[2], u_mux.credit[1], u_mux.credit[0]}),
  .port_tx_valid (port_tx_valid),
  .port_tx_data  (port_tx_data),
  .port_tx_stream(port_tx_stream),
  .port_tx_sof   (port_tx_sof)
);
