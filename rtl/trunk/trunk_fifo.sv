// Two-clock FIFO of 64 trunk beats with Gray pointers and a reset handshake between its sides.
module trunk_fifo (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  // WRITE SIDE
  input  logic        w_en,
  input  logic [63:0] w_data,
  input  logic [5:0]  w_side,     // sof, eof, error, bytes
  output logic [6:0]  w_free,
  output logic        w_usable,
  output logic        w_cleared,

  // READ SIDE
  input  logic        r_en,
  output logic [63:0] r_data,
  output logic [5:0]  r_side,
  output logic [6:0]  r_count,
  output logic        r_usable,
  output logic        r_cleared
);

  localparam int DEPTH = 64;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // POINTERS
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;         // exported to the read side
  logic [6:0] read_gray_seen;
  logic       write_accept;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;          // exported to the write side
  logic [6:0] write_gray_seen;
  logic       read_accept;

  // RESET HANDSHAKE
  logic write_request;
  logic write_echo;
  logic write_freeze;
  logic write_clear;
  logic read_request;
  logic read_echo;
  logic read_freeze;
  logic read_clear;

  trunk_fifo_handshake u_write_handshake (
    .clk         (wclk),
    .rst_n       (wrst_n),
    .peer_request(read_request),
    .peer_echo   (read_echo),
    .request     (write_request),
    .echo        (write_echo),
    .freeze      (write_freeze),
    .clear       (write_clear),
    .usable      (w_usable),
    .cleared     (w_cleared)
  );

  trunk_fifo_handshake u_read_handshake (
    .clk         (rclk),
    .rst_n       (rrst_n),
    .peer_request(write_request),
    .peer_echo   (write_echo),
    .request     (read_request),
    .echo        (read_echo),
    .freeze      (read_freeze),
    .clear       (read_clear),
    .usable      (r_usable),
    .cleared     (r_cleared)
  );

  // WRITE POINTER
  assign write_accept = w_en && w_usable && (w_free != 7'd0);
  assign write_pointer_next = write_clear ? 7'd0 : write_pointer + {6'd0, write_accept};

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_pointer <= 7'd0;
      w_free        <= 7'd0;
    end else begin
      write_pointer <= write_pointer_next;
      if (write_clear) begin
        w_free <= 7'd0;
      end else begin
        w_free <= 7'(DEPTH) - (write_pointer_next - from_gray(read_gray_seen));
      end
    end
  end

  // No reset here. The exported pointer must hold its value until the read
  // side has seen the reset request.
  always_ff @(posedge wclk) begin
    if (!write_freeze) begin
      write_gray <= to_gray(write_pointer_next);
    end
  end

  sync_gray #(.WIDTH(7)) u_sync_read_pointer (
    .clk  (wclk),
    .rst_n(!write_clear),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

  // READ POINTER
  assign read_accept = r_en && r_usable && (r_count != 7'd0);
  assign read_pointer_next = read_clear ? 7'd0 : read_pointer + {6'd0, read_accept};

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_pointer <= 7'd0;
      r_count      <= 7'd0;
    end else begin
      read_pointer <= read_pointer_next;
      if (read_clear) begin
        r_count <= 7'd0;
      end else begin
        r_count <= from_gray(write_gray_seen) - read_pointer_next;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (!read_freeze) begin
      read_gray <= to_gray(read_pointer_next);
    end
  end

  sync_gray #(.WIDTH(7)) u_sync_write_pointer (
    .clk  (rclk),
    .rst_n(!read_clear),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  // STORAGE
  fifo_ram u_ram (
    .wclk (wclk),
    .wen  (write_accept),
    .waddr(write_pointer[5:0]),
    .wdata(w_data),
    .rclk (rclk),
    .ren  (read_accept),
    .raddr(read_pointer[5:0]),
    .rdata(r_data)
  );

  // Sideband beside the macro, read with the same registered timing.
  logic [5:0] side_store [DEPTH];

  always_ff @(posedge wclk) begin
    if (write_accept) begin
      side_store[write_pointer[5:0]] <= w_side;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      r_side <= 6'd0;
    end else if (read_accept) begin
      r_side <= side_store[read_pointer[5:0]];
    end
  end

endmodule
