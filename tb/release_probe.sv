`timescale 1ns/1ps

// BROADCAST QUEUE
// A broadcast request that finds the release loop's queue full is lost, and
// the held frame behind it then waits for its timeout. The probe fails on
// every such request and reports the peak fill.
module broadcast_queue_probe #(
  parameter int DEPTH = 8
) (
  input logic                       clk_core,
  input logic                       rst_core_n,
  input logic                       trk_req,
  input logic                       trk_push,
  input logic                       dec_req,
  input logic                       dec_push,
  input logic [$clog2(DEPTH):0]     fill
);

  longint cycle = 0;
  int     peak = 0;
  int     dropped = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (int'(fill) > peak)
        peak = int'(fill);
      if (trk_req && !trk_push) begin
        dropped++;
        $error("release loop: broadcast request of a cut-through end dropped at core cycle %0d, queue full at %0d entries",
               cycle, DEPTH);
      end
      if (dec_req && !dec_push) begin
        dropped++;
        $error("release loop: broadcast request of a queued decision dropped at core cycle %0d, queue full at %0d entries",
               cycle, DEPTH);
      end
    end
    cycle++;
  end

  final begin
    $display("release loop: broadcast queue peak %0d of %0d entries, %0d requests dropped", peak, DEPTH, dropped);
  end

endmodule

// The queue exists only in the RTL, like the targets of the latency probes.
bind release_loop broadcast_queue_probe #(
  .DEPTH(BC_DEPTH)
) u_broadcast_probe (
  .clk_core  (clk_core),
  .rst_core_n(rst_core_n),
  .trk_req   (trk_bc_req),
  .trk_push  (bq_push_trk),
  .dec_req   (dec_bc_req),
  .dec_push  (bq_push_dec),
  .fill      (bq_fill)
);
