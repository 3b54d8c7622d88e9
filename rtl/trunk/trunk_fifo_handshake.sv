// Reset handshake of one side of a two-clock FIFO.
module trunk_fifo_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,   // other domain
  input  logic peer_echo,      // other domain
  output logic request,
  output logic echo,
  output logic freeze,
  output logic clear,
  output logic usable,
  output logic cleared
);

  logic peer_request_seen;
  logic acknowledged;
  logic waiting;

  // SYNCHRONIZERS
  sync_bit u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (peer_request),
    .q    (peer_request_seen)
  );

  sync_bit u_sync_echo (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (peer_echo),
    .q    (acknowledged)
  );

  // REQUEST AND RELEASE
  // The request stays up until the other side echoes it, and a reset shorter
  // than the other side's synchronizer is never missed. An echo left over
  // from an earlier request may end a new one early. Both pointers are still
  // zero then, because neither side has left its clear state since.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b1;
      waiting <= 1'b0;
    end else if (request && acknowledged) begin
      request <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting && !acknowledged) begin
      waiting <= 1'b0;
    end
  end

  assign echo = peer_request_seen;

  // The exported pointer holds its value until the other side has seen the
  // request and cleared its own copy. That side never samples the jump.
  assign freeze = request && !acknowledged;

  assign clear = !rst_n || request || waiting || peer_request_seen;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usable  <= 1'b0;
      cleared <= 1'b0;
    end else begin
      usable  <= !clear;
      cleared <= usable && peer_request_seen;
    end
  end

endmodule
