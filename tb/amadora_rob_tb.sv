`timescale 1ns/1ps

module amadora_rob_tb;
  import rob_reference::*;

  // RUN CONTROL
  string   test_name = "workload";
  realtime core_period = 0.851;
  realtime port_period = 1.702;
  realtime trunk_period = 0.8;
  realtime ring_period = 5.0;
  int      fault_count = 0;
  bit      checking = 0;
  realtime watchdog_ns = 60000.0;

  // Inputs change 100 ps after the clock edge, inside every input window, so
  // that no simulator can order them ahead of the clock muxes in the block.
  localparam realtime drive_delay = 0.1;

  random_source source;
  egress_model  model;

  function automatic void fail(string message);
    fault_count++;
    if (fault_count <= 40)
      $display("BENCH FAIL at %0.3f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  // CLOCKS
  logic clk_core = 0;
  logic clk_port = 0;
  logic clk_trunk = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  longint core_cycle = 0;

  // clk_port toggles on every clk_core rise, so its rises fall on every second core rise.
  initial begin
    realtime half_high;
    realtime half_low;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.851;
    port_period = 2.0 * core_period;
    half_high = $floor(core_period * 500.0) / 1000.0;
    half_low = core_period - half_high;
    #0.5;
    forever begin
      clk_core = 1;
      clk_port = !clk_port;
      #(half_high);
      clk_core = 0;
      #(half_low);
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // The trunk clock starts on an odd offset so that its edges drift against the core's.
  initial begin
    #0.3137;
    forever begin
      clk_trunk = 1;
      #0.4;
      clk_trunk = 0;
      #0.4;
    end
  end

  initial begin
    #1.713;
    forever begin
      clk_ring = 1;
      #2.5;
      clk_ring = 0;
      #2.5;
    end
  end

  initial begin
    #3.1;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // RESETS AND STATIC INPUTS
  logic        rst_core_n = 0;
  logic        rst_port_n = 0;
  logic        rst_trunk_n = 0;
  logic        rst_ring_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  realtime     core_reset_ns = 0;
  realtime     core_release_ns = 0;
  realtime     port_reset_ns = 0;
  realtime     trunk_reset_ns = 0;
  realtime     ring_reset_ns = 0;

  // DUT PORTS
  logic [1:0]   port_rx_valid = '0;
  logic [511:0] port_rx_data = '0;
  logic [3:0]   port_rx_stream = '0;
  logic [1:0]   port_rx_sof = '0;
  logic [1:0]   port_rx_eof = '0;
  logic [9:0]   port_rx_bytes = '0;
  logic [1:0]   port_rx_error = '0;
  logic         port_rx_ready;
  logic [7:0]   port_rx_credit;
  logic [1:0]   port_tx_valid;
  logic [511:0] port_tx_data;
  logic [5:0]   port_tx_stream;
  logic [1:0]   port_tx_sof;
  logic [1:0]   port_tx_eof;
  logic [9:0]   port_tx_bytes;
  logic [1:0]   port_tx_error;
  logic         port_tx_ready = 0;
  logic [9:0]   port_tx_credit = '0;
  logic [3:0]   trunk_tx_valid;
  logic [255:0] trunk_tx_data;
  logic [3:0]   trunk_tx_sof;
  logic [3:0]   trunk_tx_eof;
  logic [11:0]  trunk_tx_bytes;
  logic [3:0]   trunk_tx_error;
  logic [3:0]   trunk_tx_ready = '0;
  logic [3:0]   trunk_tx_credit = '0;
  logic [3:0]   trunk_rx_valid = '0;
  logic [255:0] trunk_rx_data = '0;
  logic [3:0]   trunk_rx_sof = '0;
  logic [3:0]   trunk_rx_eof = '0;
  logic [11:0]  trunk_rx_bytes = '0;
  logic [3:0]   trunk_rx_error = '0;
  logic [3:0]   trunk_rx_ready;
  logic [3:0]   trunk_rx_credit;
  logic [3:0]   trunk_link_up = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [3:0]   ring_node_id = 4'h5;

  amadora_rob dut (
    .clk_core        (clk_core),
    .clk_port        (clk_port),
    .clk_trunk       (clk_trunk),
    .clk_ring        (clk_ring),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_port_n      (rst_port_n),
    .rst_trunk_n     (rst_trunk_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .port_rx_valid   (port_rx_valid),
    .port_rx_data    (port_rx_data),
    .port_rx_stream  (port_rx_stream),
    .port_rx_sof     (port_rx_sof),
    .port_rx_eof     (port_rx_eof),
    .port_rx_bytes   (port_rx_bytes),
    .port_rx_error   (port_rx_error),
    .port_rx_ready   (port_rx_ready),
    .port_rx_credit  (port_rx_credit),
    .port_tx_valid   (port_tx_valid),
    .port_tx_data    (port_tx_data),
    .port_tx_stream  (port_tx_stream),
    .port_tx_sof     (port_tx_sof),
    .port_tx_eof     (port_tx_eof),
    .port_tx_bytes   (port_tx_bytes),
    .port_tx_error   (port_tx_error),
    .port_tx_ready   (port_tx_ready),
    .port_tx_credit  (port_tx_credit),
    .trunk_tx_valid  (trunk_tx_valid),
    .trunk_tx_data   (trunk_tx_data),
    .trunk_tx_sof    (trunk_tx_sof),
    .trunk_tx_eof    (trunk_tx_eof),
    .trunk_tx_bytes  (trunk_tx_bytes),
    .trunk_tx_error  (trunk_tx_error),
    .trunk_tx_ready  (trunk_tx_ready),
    .trunk_tx_credit (trunk_tx_credit),
    .trunk_rx_valid  (trunk_rx_valid),
    .trunk_rx_data   (trunk_rx_data),
    .trunk_rx_sof    (trunk_rx_sof),
    .trunk_rx_eof    (trunk_rx_eof),
    .trunk_rx_bytes  (trunk_rx_bytes),
    .trunk_rx_error  (trunk_rx_error),
    .trunk_rx_ready  (trunk_rx_ready),
    .trunk_rx_credit (trunk_rx_credit),
    .trunk_link_up   (trunk_link_up),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .ring_node_id    (ring_node_id)
  );

  // FRAME TABLE
  fc_frame     frame_table [int unsigned];
  int unsigned next_frame_id = 1;

  function automatic fc_frame make_frame(bit [23:0] s_id, bit [23:0] d_id, bit [15:0] ox_id,
                                         bit [15:0] seq_cnt, int length, bit first_sequence, bit sofi3);
    fc_frame f;
    f = new(next_frame_id);
    next_frame_id++;
    f.s_id = s_id;
    f.d_id = d_id;
    f.ox_id = ox_id;
    f.seq_cnt = seq_cnt;
    f.length = length;
    f.first_sequence = first_sequence;
    f.sofi3 = sofi3;
    f.build(source);
    frame_table[f.id] = f;
    return f;
  endfunction

  function automatic int random_length();
    int pick;
    pick = source.range(0, 9);
    if (pick < 2)
      return 64;
    if (pick < 4)
      return source.range(1600, 2176);
    return source.range(64, 2176);
  endfunction

  function automatic fc_frame find_frame(byte unsigned received [$]);
    int unsigned id;
    if (received.size() < 28)
      return null;
    id = {received[27], received[26], received[25], received[24]};
    if (frame_table.exists(id))
      return frame_table[id];
    return null;
  endfunction

  function automatic string header_text(byte unsigned received [$]);
    string text;
    text = "";
    for (int i = 0; i < 28 && i < received.size(); i++)
      text = {text, $sformatf("%02h", received[i])};
    return text;
  endfunction

  // A cut frame may end before bytes 24 to 27. Its header still carries the
  // low 24 bits of the frame number in R_CTL, CS_CTL and SEQ_ID.
  function automatic fc_frame find_cut_frame(byte unsigned received [$]);
    int unsigned id;
    if (received.size() < 17)
      return null;
    id = {8'h00, received[16], received[8], received[4]};
    if (frame_table.exists(id) && frame_table[id].cut_allowed)
      return frame_table[id];
    return null;
  endfunction

  // REGISTER SHADOWS
  bit [3:0]  member_enable_shadow = 4'hF;
  bit [15:0] weights_shadow = 16'h1111;
  bit [15:0] timeout_shadow = 16'd256;
  realtime   member_down_since [4];
  bit        member_changing = 0;     // a member is going down, frames may be cut

  // Called on every change of MEMBER_ENABLE or trunk_link_up.
  function automatic void update_eligibility();
    bit [3:0] eligible;
    eligible = eligible_now();
    for (int t = 0; t < 4; t++)
      if (eligible[t])
        member_down_since[t] = -1.0;
      else if (member_down_since[t] < 0)
        member_down_since[t] = $realtime;
  endfunction

  function automatic bit [3:0] eligible_now();
    bit [3:0] up;
    for (int t = 0; t < 4; t++)
      up[t] = (trunk_link_up[t] === 1'b1);
    return member_enable_shadow & up;
  endfunction

  // INGRESS SENDER (port_rx)
  frame_queue port_queue [4];
  fc_frame port_current [4];
  int      port_word [4];
  int      port_credit [4];
  int      port_sent_count [4];
  bit      port_ready_seen = 0;
  int      port_round = 0;
  bit      port_enable = 1;
  fc_frame ingress_pending [int unsigned];
  longint  ingress_words = 0;

  initial
    for (int s = 0; s < 4; s++) begin
      port_current[s] = null;
      port_word[s] = 0;
      port_credit[s] = 0;
      port_sent_count[s] = 0;
      port_queue[s] = new();
    end

  function automatic void send_port(fc_frame f, int stream);
    frame_queue queue;
    f.stream = stream;
    f.stream_index = port_sent_count[stream];
    port_sent_count[stream]++;
    queue = port_queue[stream];
    queue.items.push_back(f);
  endfunction

  function automatic int port_backlog(int s);
    frame_queue queue;
    queue = port_queue[s];
    return queue.items.size();
  endfunction

  function automatic bit port_has_word(int s);
    frame_queue queue;
    queue = port_queue[s];
    if (!present(port_current[s]) && queue.items.size() > 0) begin
      port_current[s] = queue.items.pop_front();
      port_word[s] = 0;
    end
    return present(port_current[s]);
  endfunction

  // Words sent before ready fell may be lost, so every frame still in flight may be cut.
  function automatic void port_abandon();
    for (int s = 0; s < 4; s++) begin
      if (present(port_current[s]) && port_word[s] > 0)
        port_current[s] = null;
      port_credit[s] = 0;
    end
    foreach (ingress_pending[id])
      ingress_pending[id].cut_allowed = 1;
  endfunction

  // Lanes and links are built in unpacked arrays and packed at the drive,
  // because the 5.046 release of Verilator lost writes by variable index
  // into packed locals of these blocks.
  bit         lane_valid [2];
  bit [255:0] lane_word [2];
  bit [1:0]   lane_stream [2];
  bit         lane_sof [2];
  bit         lane_eof [2];
  bit [4:0]   lane_bytes [2];
  bit         lane_error [2];

  function automatic void port_fill_lane(int lane);
    lane_valid[lane] = 0;
    lane_word[lane] = '0;
    lane_stream[lane] = '0;
    lane_sof[lane] = 0;
    lane_eof[lane] = 0;
    lane_bytes[lane] = '0;
    lane_error[lane] = 0;
    for (int k = 0; k < 4; k++) begin
      int s;
      fc_frame f;
      s = (port_round + k) % 4;
      if (port_credit[s] > 0 && port_has_word(s)) begin
        f = port_current[s];
        lane_valid[lane] = 1;
        lane_stream[lane] = 2'(s);
        lane_word[lane] = f.word(port_word[s]);
        if (port_word[s] == 0) begin
          lane_sof[lane] = 1;
          f.started = 1;
          f.cut_allowed = f.cut_allowed || member_changing;
          f.accept_ns = $realtime + port_period;
          f.eligible = eligible_now();
          f.hash_member = select_member(exchange_hash(f.s_id, f.d_id, f.ox_id), weights_shadow, f.eligible);
          ingress_pending[f.id] = f;
        end
        if (port_word[s] == f.words() - 1) begin
          lane_eof[lane] = 1;
          lane_bytes[lane] = f.last_word_code();
          lane_error[lane] = f.error;
          f.accepted = 1;
          port_current[s] = null;
        end else begin
          port_word[s]++;
        end
        port_credit[s]--;
        ingress_words++;
        return;
      end
    end
  endfunction

  always @(posedge clk_port) begin
    bit ready_now;
    ready_now = (port_rx_ready === 1'b1) && checking;
    if (ready_now && !port_ready_seen) begin
      for (int s = 0; s < 4; s++)
        port_credit[s] = 4;
    end else if (ready_now) begin
      for (int s = 0; s < 4; s++) begin
        port_credit[s] += int'(port_rx_credit[2*s +: 2]);
        if (port_credit[s] > 4)
          fail($sformatf("port_rx stream %0d: credit returned beyond the words sent (%0d)", s, port_credit[s]));
      end
    end else if (port_ready_seen) begin
      port_abandon();
    end
    port_ready_seen = ready_now;

    for (int lane = 0; lane < 2; lane++) begin
      lane_valid[lane] = 0;
      lane_word[lane] = '0;
      lane_stream[lane] = '0;
      lane_sof[lane] = 0;
      lane_eof[lane] = 0;
      lane_bytes[lane] = '0;
      lane_error[lane] = 0;
    end
    if (ready_now && port_enable) begin
      port_fill_lane(0);
      port_fill_lane(1);
      port_round = (port_round + 1) % 4;
    end
    port_rx_valid <= #(drive_delay) {lane_valid[1], lane_valid[0]};
    port_rx_data <= #(drive_delay) {lane_word[1], lane_word[0]};
    port_rx_stream <= #(drive_delay) {lane_stream[1], lane_stream[0]};
    port_rx_sof <= #(drive_delay) {lane_sof[1], lane_sof[0]};
    port_rx_eof <= #(drive_delay) {lane_eof[1], lane_eof[0]};
    port_rx_bytes <= #(drive_delay) {lane_bytes[1], lane_bytes[0]};
    port_rx_error <= #(drive_delay) {lane_error[1], lane_error[0]};
  end

  // INGRESS RECEIVER (trunk_tx)
  bit            fabric_hold_credit [4];
  int            fabric_credit_gap [4];    // trunk cycles between credits, 0 for every cycle
  longint        fabric_cycle = 0;
  int            fabric_owed [4];
  int            fabric_mirror [4];
  bit            fabric_open [4];
  byte_queue     fabric_bytes [4];
  realtime       fabric_sof_ns [4];
  int            fabric_last_index [4][4];
  longint        ingress_delivered = 0;
  longint        ingress_cut = 0;
  longint        ingress_resteered = 0;
  longint        trunk_frames [4];
  int            ingress_member [int unsigned];
  int            ingress_latency_checks = 0;
  realtime       ingress_latency_worst = 0;

  initial
    for (int t = 0; t < 4; t++) begin
      fabric_hold_credit[t] = 0;
      fabric_credit_gap[t] = 0;
      fabric_owed[t] = 0;
      fabric_mirror[t] = 64;
      fabric_open[t] = 0;
      fabric_sof_ns[t] = 0;
      fabric_bytes[t] = new();
      trunk_frames[t] = 0;
      member_down_since[t] = -1.0;
      for (int s = 0; s < 4; s++)
        fabric_last_index[s][t] = -1;
    end

  function automatic void ingress_check(int t, byte unsigned received [$], bit received_error, realtime sof_ns);
    fc_frame f;
    string message;
    f = find_frame(received);
    if (present(f) && !ingress_pending.exists(f.id))
      f = null;
    if (!present(f) && received_error) begin
      f = find_cut_frame(received);
      if (present(f) && !ingress_pending.exists(f.id))
        f = null;
    end
    if (!present(f) && received_error) begin
      foreach (ingress_pending[id])
        if (!present(f) && ingress_pending[id].cut_allowed
            && ingress_pending[id].compare(received, 1'b1, 8) == "")
          f = ingress_pending[id];
    end
    if (!present(f)) begin
      fail($sformatf("trunk_tx %0d: a frame of %0d bytes (error %0b, header %s) matches no frame in flight",
                     t, received.size(), received_error, header_text(received)));
      return;
    end
    message = f.compare(received, received_error, 8);
    if (message != "")
      fail($sformatf("trunk_tx %0d: %s", t, message));
    if (member_down_since[t] >= 0 && member_down_since[t] < f.accept_ns - 100.0)
      fail($sformatf("trunk_tx %0d: %s sent to a member that was down or disabled since %.1f ns",
                     t, f.name(), member_down_since[t]));
    if (f.stream_index <= fabric_last_index[f.stream][t])
      fail($sformatf("trunk_tx %0d: %s of port stream %0d left out of order", t, f.name(), f.stream));
    fabric_last_index[f.stream][t] = f.stream_index;
    if (t != f.hash_member)
      ingress_resteered++;
    if (f.latency_probe) begin
      realtime limit;
      limit = 8.0 * core_period + 5.0 * trunk_period;
      ingress_latency_checks++;
      if (t != f.hash_member)
        fail($sformatf("idle %s went to member %0d, hash selects %0d", f.name(), t, f.hash_member));
      if (sof_ns - f.accept_ns > limit + 0.001)
        fail($sformatf("ingress latency %.3f ns exceeds %.3f ns", sof_ns - f.accept_ns, limit));
      if (sof_ns - f.accept_ns > ingress_latency_worst)
        ingress_latency_worst = sof_ns - f.accept_ns;
    end
    if (received_error && !f.error)
      ingress_cut++;
    ingress_delivered++;
    trunk_frames[t]++;
    ingress_member[f.id] = t;
    ingress_pending.delete(f.id);
  endfunction

  bit fabric_credit_pulse [4];

  always @(posedge clk_trunk) begin
    byte_queue received;
    for (int t = 0; t < 4; t++) begin
      received = fabric_bytes[t];
      fabric_credit_pulse[t] = 0;
      if (rst_trunk_n !== 1'b1) begin
        fabric_owed[t] = 0;
        fabric_mirror[t] = 64;
        fabric_open[t] = 0;
        received.items.delete();
      end else if (checking && trunk_tx_valid[t] === 1'b1) begin
        int count;
        fabric_mirror[t]--;
        if (fabric_mirror[t] < 0)
          fail($sformatf("trunk_tx %0d: beat sent without credit", t));
        fabric_owed[t]++;
        if (trunk_tx_sof[t] === 1'b1) begin
          if (fabric_open[t])
            fail($sformatf("trunk_tx %0d: sof inside an open frame", t));
          fabric_open[t] = 1;
          received.items.delete();
          fabric_sof_ns[t] = $realtime - trunk_period;
        end
        if (!fabric_open[t]) begin
          fail($sformatf("trunk_tx %0d: beat outside a frame", t));
        end else begin
          count = (trunk_tx_eof[t] === 1'b1) ? int'(trunk_tx_bytes[3*t +: 3]) + 1 : 8;
          for (int b = 0; b < count; b++)
            received.items.push_back(trunk_tx_data[64*t + 8*b +: 8]);
          if (trunk_tx_eof[t] === 1'b1) begin
            fabric_open[t] = 0;
            ingress_check(t, received.items, trunk_tx_error[t] === 1'b1, fabric_sof_ns[t]);
          end
        end
      end
      if (fabric_owed[t] > 0 && !fabric_hold_credit[t] && rst_trunk_n === 1'b1
          && (fabric_credit_gap[t] == 0 || fabric_cycle % longint'(fabric_credit_gap[t]) == 0)) begin
        fabric_credit_pulse[t] = 1;
        fabric_owed[t]--;
        fabric_mirror[t]++;
      end
    end
    trunk_tx_credit <= #(drive_delay) {fabric_credit_pulse[3], fabric_credit_pulse[2], fabric_credit_pulse[1], fabric_credit_pulse[0]};
    fabric_cycle++;
  end

  // EGRESS SENDER (trunk_rx)
  frame_queue trunk_queue [4];
  fc_frame trunk_current [4];
  int      trunk_beat [4];
  int      trunk_credit [4];
  bit      trunk_ready_seen [4];
  bit      trunk_stop [4];
  int      trunk_idle [4];
  fc_frame egress_pending [int unsigned];

  initial
    for (int t = 0; t < 4; t++) begin
      trunk_current[t] = null;
      trunk_beat[t] = 0;
      trunk_credit[t] = 0;
      trunk_ready_seen[t] = 0;
      trunk_stop[t] = 0;
      trunk_idle[t] = 0;
      trunk_queue[t] = new();
    end

  function automatic void send_trunk(fc_frame f, int trunk);
    frame_queue queue;
    f.trunk = trunk;
    queue = trunk_queue[trunk];
    queue.items.push_back(f);
  endfunction

  function automatic int trunk_backlog(int t);
    frame_queue queue;
    queue = trunk_queue[t];
    return queue.items.size();
  endfunction

  function automatic void relax_frame(fc_frame f);
    f.cut_allowed = 1;
    if (!f.must_leave)
      f.free_order = 1;
  endfunction

  bit        link_valid [4];
  bit [63:0] link_beat [4];
  bit        link_sof [4];
  bit        link_eof [4];
  bit [2:0]  link_bytes [4];
  bit        link_error [4];

  function automatic void trunk_fill_link(int t);
    bit ready_now;
    fc_frame f;
    frame_queue queue;
    link_valid[t] = 0;
    link_beat[t] = '0;
    link_sof[t] = 0;
    link_eof[t] = 0;
    link_bytes[t] = '0;
    link_error[t] = 0;
    ready_now = (trunk_rx_ready[t] === 1'b1) && checking;
    if (ready_now && !trunk_ready_seen[t]) begin
      trunk_credit[t] = 64;
    end else if (ready_now) begin
      if (trunk_rx_credit[t] === 1'b1)
        trunk_credit[t]++;
      if (trunk_credit[t] > 64)
        fail($sformatf("trunk_rx %0d: credit returned beyond the beats sent", t));
    end else if (trunk_ready_seen[t]) begin
      if (present(trunk_current[t]) && trunk_beat[t] > 0) begin
        relax_frame(trunk_current[t]);
        trunk_current[t] = null;
      end
      trunk_credit[t] = 0;
    end
    trunk_ready_seen[t] = ready_now;
    if (!ready_now || trunk_credit[t] == 0 || trunk_stop[t])
      return;
    queue = trunk_queue[t];
    if (!present(trunk_current[t]) && queue.items.size() > 0) begin
      trunk_current[t] = queue.items.pop_front();
      trunk_beat[t] = 0;
      trunk_idle[t] = trunk_current[t].gap_beats;
    end
    if (!present(trunk_current[t]))
      return;
    if (trunk_idle[t] > 0) begin
      trunk_idle[t]--;
      return;
    end
    f = trunk_current[t];
    link_valid[t] = 1;
    link_beat[t] = f.beat(trunk_beat[t]);
    if (trunk_beat[t] == 0) begin
      link_sof[t] = 1;
      f.first_beat_ns = $realtime + trunk_period;
      egress_pending[f.id] = f;
    end
    if (trunk_beat[t] == 2) begin
      f.arrive_ns = $realtime;
      if (!f.deferred && !f.free_order && !f.own_check)
        model.arrive(f, $realtime, !model.previous_open(f));
    end
    if (trunk_beat[t] == f.beats() - 1) begin
      link_eof[t] = 1;
      link_bytes[t] = f.last_beat_code();
      link_error[t] = f.error;
      trunk_current[t] = null;
    end else begin
      trunk_beat[t]++;
    end
    trunk_credit[t]--;
  endfunction

  always @(posedge clk_trunk) begin
    for (int t = 0; t < 4; t++)
      trunk_fill_link(t);
    trunk_rx_valid <= #(drive_delay) {link_valid[3], link_valid[2], link_valid[1], link_valid[0]};
    trunk_rx_data <= #(drive_delay) {link_beat[3], link_beat[2], link_beat[1], link_beat[0]};
    trunk_rx_sof <= #(drive_delay) {link_sof[3], link_sof[2], link_sof[1], link_sof[0]};
    trunk_rx_eof <= #(drive_delay) {link_eof[3], link_eof[2], link_eof[1], link_eof[0]};
    trunk_rx_bytes <= #(drive_delay) {link_bytes[3], link_bytes[2], link_bytes[1], link_bytes[0]};
    trunk_rx_error <= #(drive_delay) {link_error[3], link_error[2], link_error[1], link_error[0]};
  end

  // EGRESS RECEIVER (port_tx)
  int           neighbor_owed [5];
  int           neighbor_mirror [5];
  bit           neighbor_hold_credit = 0;
  bit           neighbor_hold_stream [5];
  bit           neighbor_down = 0;          // the neighbor is in reset, port_tx_ready low
  int           neighbor_down_cycles = 0;
  int           cut_open [bit [63:0]];    // in-order frames of an exchange leaving on streams 0 to 3
  fc_frame      neighbor_frame [5];
  byte_queue    neighbor_bytes [5];
  longint       egress_words = 0;
  longint       egress_frames [5];
  longint       egress_cut = 0;
  longint       egress_dropped = 0;       // left unfinished when the port side was reset
  int           egress_latency_checks = 0;
  realtime      egress_latency_worst = 0;

  initial
    for (int s = 0; s < 5; s++) begin
      neighbor_owed[s] = 0;
      neighbor_mirror[s] = 8;
      neighbor_frame[s] = null;
      neighbor_bytes[s] = new();
      egress_frames[s] = 0;
      neighbor_hold_stream[s] = 0;
    end

  function automatic void egress_closed(fc_frame f);
    model.output_end(f, $realtime);
    f.out_end_ns = $realtime;
    if (f.open_in_order) begin
      f.open_in_order = 0;
      cut_open[f.key()] = cut_open[f.key()] - 1;
    end
  endfunction

  // A frame cut before its first word was whole can only be placed by its
  // stream, so the oldest frame of that trunk that may be cut is taken.
  function automatic fc_frame find_cut_egress(byte unsigned head [$], int stream);
    fc_frame f;
    f = find_cut_frame(head);
    if (present(f) && egress_pending.exists(f.id) && !f.out_started)
      return f;
    f = null;
    foreach (egress_pending[id])
      if (!present(f) && egress_pending[id].cut_allowed && !egress_pending[id].out_started
          && (stream == 4 || egress_pending[id].trunk == stream))
        f = egress_pending[id];
    return f;
  endfunction

  function automatic void egress_word(int lane);
    int s;
    bit [255:0] word;
    int count;
    byte_queue received;
    s = int'(port_tx_stream[3*lane +: 3]);
    word = port_tx_data[256*lane +: 256];
    if (s > 4) begin
      fail($sformatf("port_tx lane %0d: stream %0d", lane, s));
      return;
    end
    neighbor_mirror[s]--;
    if (neighbor_mirror[s] < 0)
      fail($sformatf("port_tx stream %0d: word sent without credit", s));
    neighbor_owed[s]++;
    egress_words++;
    if (port_tx_sof[lane] === 1'b1) begin
      byte unsigned head [$];
      fc_frame f;
      string message;
      if (present(neighbor_frame[s]))
        fail($sformatf("port_tx stream %0d: %s interrupted by a new frame", s, neighbor_frame[s].name()));
      for (int b = 0; b < 32; b++)
        head.push_back(word[8*b +: 8]);
      f = find_frame(head);
      if ((!present(f) || !egress_pending.exists(f.id)) && port_tx_eof[lane] === 1'b1 && port_tx_error[lane] === 1'b1)
        f = find_cut_egress(head, s);
      neighbor_frame[s] = f;
      received = neighbor_bytes[s];
      received.items.delete();
      if (!present(f) || !egress_pending.exists(f.id)) begin
        fail($sformatf("port_tx stream %0d: frame matches no frame in flight (word 0 %064h)", s, word));
        neighbor_frame[s] = null;
        return;
      end
      if (f.out_started)
        fail($sformatf("port_tx stream %0d: %s left twice", s, f.name()));
      f.out_started = 1;
      f.out_stream = s;
      f.out_start_ns = $realtime;
      if (s < 4 && s != f.trunk)
        fail($sformatf("port_tx stream %0d: %s came from trunk %0d", s, f.name(), f.trunk));
      if (f.deferred && !f.arrived && !f.free_order)
        model.arrive_deferred(f, $realtime, s);
      if ((f.cut_allowed && f.free_order) || f.own_check)
        message = "";
      else
        message = model.output_start(f, s, $realtime);
      if (message != "")
        fail(message);

      // release never beside an in-order frame on a cut-through stream
      if (!(f.cut_allowed && f.free_order) && !f.own_check) begin
        if (!cut_open.exists(f.key()))
          cut_open[f.key()] = 0;
        if (s == 4 && cut_open[f.key()] > 0)
          fail($sformatf("port_tx stream 4: %s started while an in-order frame of its exchange was leaving on a cut-through stream",
                         f.name()));
        if (s < 4 && !f.free_order) begin
          f.open_in_order = 1;
          cut_open[f.key()] = cut_open[f.key()] + 1;
        end
      end
      if (f.latency_probe) begin
        realtime limit;
        realtime latency;
        limit = 12.0 * core_period + 4.0 * trunk_period + 2.0 * port_period;
        latency = ($realtime - port_period) - f.first_beat_ns;
        egress_latency_checks++;
        if (latency > limit + 0.001)
          fail($sformatf("egress latency %.3f ns exceeds %.3f ns", latency, limit));
        if (latency > egress_latency_worst)
          egress_latency_worst = latency;
      end
    end else if (!present(neighbor_frame[s])) begin
      fail($sformatf("port_tx stream %0d: word outside a frame", s));
      return;
    end
    count = (port_tx_eof[lane] === 1'b1) ? int'(port_tx_bytes[5*lane +: 5]) + 1 : 32;
    received = neighbor_bytes[s];
    for (int b = 0; b < count; b++)
      received.items.push_back(word[8*b +: 8]);
    if (port_tx_eof[lane] === 1'b1) begin
      fc_frame f;
      string message;
      f = neighbor_frame[s];
      message = f.compare(received.items, port_tx_error[lane] === 1'b1, 32);
      if (message != "")
        fail($sformatf("port_tx stream %0d: %s", s, message));
      if (port_tx_error[lane] === 1'b1 && !f.error)
        egress_cut++;
      egress_closed(f);
      egress_frames[s]++;
      egress_pending.delete(f.id);
      neighbor_frame[s] = null;
    end
  endfunction

  bit [1:0] neighbor_grant [5];

  always @(posedge clk_port) begin
    for (int s = 0; s < 5; s++)
      neighbor_grant[s] = '0;
    neighbor_down_cycles = neighbor_down ? neighbor_down_cycles + 1 : 0;
    if (neighbor_down_cycles > 2 && port_tx_valid !== 2'b00)
      fail("port_tx sends while port_tx_ready is low");
    if (rst_port_n !== 1'b1 || neighbor_down) begin
      for (int s = 0; s < 5; s++) begin
        neighbor_owed[s] = 0;
        neighbor_mirror[s] = 8;
        if (present(neighbor_frame[s])) begin
          egress_dropped++;
          neighbor_frame[s].cut_allowed = 1;
          egress_closed(neighbor_frame[s]);
          egress_pending.delete(neighbor_frame[s].id);
          neighbor_frame[s] = null;
        end
      end
    end else if (checking) begin
      for (int lane = 0; lane < 2; lane++)
        if (port_tx_valid[lane] === 1'b1)
          egress_word(lane);
      for (int s = 0; s < 5; s++) begin
        int grant;
        grant = (neighbor_hold_credit || neighbor_hold_stream[s]) ? 0 : (neighbor_owed[s] > 2 ? 2 : neighbor_owed[s]);
        neighbor_grant[s] = 2'(grant);
        neighbor_owed[s] -= grant;
        neighbor_mirror[s] += grant;
      end
    end
    port_tx_credit <= #(drive_delay) {neighbor_grant[4], neighbor_grant[3], neighbor_grant[2], neighbor_grant[1], neighbor_grant[0]};
  end

  // RESET OBSERVATION
  // A domain's flops clear on the edges after assertion, so each check allows a few cycles.
  always @(posedge clk_port) begin
    if (checking) begin
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out is %04h with scan_en low", scan_out));
      if (rst_port_n !== 1'b1 && $realtime - port_reset_ns > 3.0 * port_period) begin
        if (port_rx_ready !== 1'b0)
          fail("port_rx_ready is not low during the port reset");
        if (port_rx_credit !== 8'h00)
          fail("port_rx_credit returned during the port reset");
        if (port_tx_valid !== 2'b00)
          fail("port_tx sends during the port reset");
      end
      if (rst_core_n !== 1'b1 && $realtime - core_reset_ns > 8.0 * core_period) begin
        if (port_rx_ready !== 1'b0)
          fail("port_rx_ready is not low during the core reset");
        if (port_rx_credit !== 8'h00)
          fail("port_rx_credit returned during the core reset");
      end
      if (rst_core_n === 1'b1 && $realtime - core_release_ns < 256.0 * core_period && port_rx_ready === 1'b1)
        fail($sformatf("port_rx_ready rose %.1f ns after the core reset, before the context sweep ended",
                       $realtime - core_release_ns));
    end
  end

  always @(posedge clk_trunk) begin
    if (checking) begin
      if (rst_trunk_n !== 1'b1 && $realtime - trunk_reset_ns > 3.0 * trunk_period) begin
        if (trunk_rx_ready !== 4'b0000)
          fail("trunk_rx_ready is not low during the trunk reset");
        if (trunk_rx_credit !== 4'b0000)
          fail("trunk_rx_credit returned during the trunk reset");
        if (trunk_tx_valid !== 4'b0000)
          fail("trunk_tx sends during the trunk reset");
      end
      if (rst_core_n !== 1'b1 && $realtime - core_reset_ns > 10.0 * trunk_period) begin
        if (trunk_rx_ready !== 4'b0000)
          fail("trunk_rx_ready is not low during the core reset");
        if (trunk_rx_credit !== 4'b0000)
          fail("trunk_rx_credit returned during the core reset");
      end
      if (rst_core_n === 1'b1 && $realtime - core_release_ns < 256.0 * core_period && trunk_rx_ready !== 4'b0000)
        fail("trunk_rx_ready rose before the context sweep ended");
    end
  end

  // RING MASTER AND MONITOR
  longint      ring_cycle = 0;
  bit          ring_check_on = 0;
  longint      ring_check_from = 0;
  bit          ring_hist_frame [16];
  bit [7:0]    ring_hist_data [16];
  int          ring_hist_position [16];
  bit          ring_hist_served [16];
  bit [3:0]    ring_hist_opcode [16];
  bit          ring_in_previous = 0;
  int          ring_in_position = 0;
  bit          ring_in_served = 0;
  bit [3:0]    ring_in_opcode = 0;
  bit [7:0]    ring_reply [$];
  bit [47:0]   ring_replies [$];
  int          ring_unserved = 0;
  longint      ring_out_symbols = 0;

  initial
    for (int i = 0; i < 16; i++) begin
      ring_hist_frame[i] = 0;
      ring_hist_data[i] = 0;
      ring_hist_position[i] = 0;
      ring_hist_served[i] = 0;
      ring_hist_opcode[i] = 0;
    end

  always @(posedge clk_ring) begin
    int slot;
    int old;
    slot = int'(ring_cycle % 16);
    if (ring_in_frame === 1'b1) begin
      ring_in_position = ring_in_previous ? ring_in_position + 1 : 0;
      if (ring_in_position == 0) begin
        ring_in_opcode = ring_in_data[3:0];
        ring_in_served = (ring_in_data[7:4] == ring_node_id) && (ring_in_data[3:0] == 4'h1 || ring_in_data[3:0] == 4'h2);
      end
    end
    ring_hist_frame[slot] = (ring_in_frame === 1'b1);
    ring_hist_data[slot] = ring_in_data;
    ring_hist_position[slot] = ring_in_position;
    ring_hist_served[slot] = ring_in_served;
    ring_hist_opcode[slot] = ring_in_opcode;
    ring_in_previous = (ring_in_frame === 1'b1);

    if (rst_ring_n !== 1'b1) begin
      if (checking && $realtime - ring_reset_ns > 3.0 * ring_period && ring_out_frame !== 1'b0)
        fail("ring_out_frame high during the ring reset");
      ring_reply.delete();
    end else if (ring_check_on && ring_cycle >= ring_check_from) begin
      old = int'((ring_cycle + 8) % 16);
      if (ring_out_frame !== ring_hist_frame[old]) begin
        fail($sformatf("ring: output frame %b, input 8 cycles earlier %b", ring_out_frame, ring_hist_frame[old]));
      end else if (ring_hist_frame[old]) begin
        bit [7:0] in_symbol;
        in_symbol = ring_hist_data[old];
        if (!ring_hist_served[old] || ring_hist_position[old] == 1) begin
          if (ring_out_data !== in_symbol)
            fail($sformatf("ring: symbol %02h passed as %02h", in_symbol, ring_out_data));
        end else if (ring_hist_position[old] == 0) begin
          if (ring_out_data !== {in_symbol[7:4], in_symbol[3:0] | 4'h8}
              && ring_out_data !== {in_symbol[7:4], in_symbol[3:0] | 4'hC})
            fail($sformatf("ring: served packet opcode %02h left as %02h", in_symbol, ring_out_data));
        end else if (ring_hist_opcode[old] == 4'h1) begin
          if (ring_out_data !== in_symbol)
            fail($sformatf("ring: write data %02h left as %02h", in_symbol, ring_out_data));
        end
      end
    end
    if (ring_out_frame === 1'b1) begin
      ring_out_symbols++;
      ring_reply.push_back(ring_out_data);
    end else if (ring_reply.size() > 0) begin
      if (ring_reply.size() == 6)
        ring_replies.push_back({ring_reply[0], ring_reply[1], ring_reply[2], ring_reply[3], ring_reply[4], ring_reply[5]});
      else if (ring_check_on)
        fail($sformatf("ring: packet of %0d symbols left the node", ring_reply.size()));
      ring_reply.delete();
    end
    ring_cycle++;
  end

  task automatic ring_send(input bit [3:0] node, input bit [3:0] opcode, input bit [7:0] address,
                           input bit [31:0] data);
    bit [7:0] symbols [6];
    symbols[0] = {node, opcode};
    symbols[1] = address;
    symbols[2] = data[31:24];
    symbols[3] = data[23:16];
    symbols[4] = data[15:8];
    symbols[5] = data[7:0];
    ring_replies.delete();
    for (int i = 0; i < 6; i++) begin
      @(posedge clk_ring);
      ring_in_frame <= #(drive_delay) 1'b1;
      ring_in_data <= #(drive_delay) symbols[i];
    end
    @(posedge clk_ring);
    ring_in_frame <= #(drive_delay) 1'b0;
    ring_in_data <= #(drive_delay) 8'h00;
    repeat (14)
      @(posedge clk_ring);
  endtask

  // Packets go out with gaps[p] idle cycles after packet p, then the replies are collected.
  task automatic ring_train(input bit [47:0] packets [5], input int gaps [5], input int count);
    ring_replies.delete();
    for (int p = 0; p < count; p++) begin
      for (int i = 0; i < 6; i++) begin
        @(posedge clk_ring);
        ring_in_frame <= #(drive_delay) 1'b1;
        ring_in_data <= #(drive_delay) packets[p][47 - 8*i -: 8];
      end
      @(posedge clk_ring);
      ring_in_frame <= #(drive_delay) 1'b0;
      ring_in_data <= #(drive_delay) 8'h00;
      repeat (gaps[p] - 1)
        @(posedge clk_ring);
    end
    repeat (14)
      @(posedge clk_ring);
  endtask

  // A read sent less than three idle cycles after a write to this node may
  // be answered 0xE with its data unchanged, and so may a write sent right
  // behind another access.
  function automatic bit burst_reply_ok(bit [47:0] sent, bit [47:0] reply, bit [31:0] read_value, bit may_refuse);
    if (reply[47:44] != sent[47:44] || reply[39:32] != sent[39:32])
      return 0;
    if (reply[43:40] == (sent[43:40] | 4'hC)) begin
      ring_unserved++;
      return may_refuse && reply[31:0] == sent[31:0];
    end
    if (sent[43:40] == 4'h1)
      return reply[43:40] == 4'h9 && reply[31:0] == sent[31:0];
    return reply[43:40] == 4'hA && reply[31:0] == read_value;
  endfunction

  task automatic ring_burst(output bit write_served);
    bit [47:0] packets [5];
    int gaps [5];
    bit [47:0] reply;

    // back to back, one idle cycle apart, with a deliberately early read
    packets[0] = {ring_node_id, 4'h2, 8'h00, 32'h0};
    packets[1] = {4'h3, 4'h1, 8'h02, 32'h1234_5678};
    packets[2] = {ring_node_id, 4'h1, 8'h03, 32'd50};
    packets[3] = {ring_node_id, 4'h2, 8'h02, 32'h0};
    packets[4] = '0;
    foreach (gaps[p])
      gaps[p] = 1;
    write_served = 0;
    ring_unserved = 0;
    ring_train(packets, gaps, 4);
    if (ring_replies.size() != 4) begin
      fail($sformatf("ring: %0d packets came back from a burst of 4", ring_replies.size()));
      return;
    end
    reply = ring_replies.pop_front();
    if (!burst_reply_ok(packets[0], reply, 32'h524F4201, 1'b0))
      fail($sformatf("ring: burst read of ID came back as %012h", reply));
    reply = ring_replies.pop_front();
    if (reply != packets[1])
      fail($sformatf("ring: burst packet for another node came back as %012h", reply));
    reply = ring_replies.pop_front();
    if (!burst_reply_ok(packets[2], reply, 32'h0, 1'b1))
      fail($sformatf("ring: burst write came back as %012h", reply));
    write_served = reply[43:40] == 4'h9;
    reply = ring_replies.pop_front();
    if (!burst_reply_ok(packets[3], reply, {16'h0, weights_shadow}, 1'b1))
      fail($sformatf("ring: early read of WEIGHTS came back as %012h", reply));
    $display("ring: %0d of 3 accesses in a burst were not served", ring_unserved);
  endtask

  // A read exactly three idle cycles after a write must see the new value.
  task automatic ring_spacing(input bit [7:0] congest);
    bit [47:0] packets [5];
    int gaps [5];
    bit [47:0] reply;
    packets[0] = {ring_node_id, 4'h1, 8'h03, 24'h0, congest};
    packets[1] = {ring_node_id, 4'h2, 8'h03, 32'h0};
    packets[2] = '0;
    packets[3] = '0;
    packets[4] = '0;
    foreach (gaps[p])
      gaps[p] = 1;
    gaps[0] = 3;
    ring_train(packets, gaps, 2);
    if (ring_replies.size() != 2) begin
      fail($sformatf("ring: %0d packets came back from a write and a read", ring_replies.size()));
      return;
    end
    reply = ring_replies.pop_front();
    if (!burst_reply_ok(packets[0], reply, 32'h0, 1'b0))
      fail($sformatf("ring: write of CONGEST came back as %012h", reply));
    reply = ring_replies.pop_front();
    if (!burst_reply_ok(packets[1], reply, {24'h0, congest}, 1'b0))
      fail($sformatf("ring: read of CONGEST three idle cycles after its write came back as %012h", reply));
  endtask

  task automatic ring_access(input bit [3:0] node, input bit [3:0] opcode, input bit [7:0] address,
                             input bit [31:0] data, output bit [3:0] reply_opcode, output bit [31:0] reply_data);
    bit [47:0] reply;
    ring_send(node, opcode, address, data);
    if (ring_replies.size() == 0) begin
      fail($sformatf("ring: no packet came back for opcode %0h address %02h", opcode, address));
      reply_opcode = 4'h0;
      reply_data = 32'h0;
      return;
    end
    reply = ring_replies.pop_front();
    if (reply[47:44] != node || reply[39:32] != address)
      fail($sformatf("ring: reply %012h does not match the packet sent", reply));
    reply_opcode = reply[43:40];
    reply_data = reply[31:0];
  endtask

  // A held frame times out after 15 to 16 age steps. The upper bound adds the
  // window scan at the largest depth and the way out to the pins.
  function automatic void set_timeout_bounds();
    model.timeout_min_ns = 15.0 * real'(timeout_shadow) * core_period;
    model.timeout_max_ns = (17.0 * real'(timeout_shadow) + 160.0 + 120.0) * core_period;
    model.release_way_ns = 120.0 * core_period;
  endfunction

  task automatic ring_write(input bit [7:0] address, input bit [31:0] data);
    bit [3:0] reply_opcode;
    bit [31:0] reply_data;

    // The block may apply the write at any time before the reply is out, so
    // members count as enabled from the start and as disabled from the end.
    if (address == 8'h01) begin
      member_enable_shadow = member_enable_shadow | data[3:0];
      update_eligibility();
    end
    ring_access(ring_node_id, 4'h1, address, data, reply_opcode, reply_data);
    if (reply_opcode != 4'h9)
      fail($sformatf("ring: write of %02h answered with opcode %0h", address, reply_opcode));
    if (reply_data != data)
      fail($sformatf("ring: write of %02h came back with data %08h", address, reply_data));
    if (reply_opcode != 4'h9)
      return;
    if (address == 8'h01) begin
      member_enable_shadow = data[3:0];
      update_eligibility();
    end
    if (address == 8'h02)
      weights_shadow = data[15:0];
    if (address == 8'h04) begin
      timeout_shadow = data[15:0];
      set_timeout_bounds();
    end
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] value);
    bit [3:0] reply_opcode;
    ring_access(ring_node_id, 4'h2, address, 32'h0, reply_opcode, value);
    if (reply_opcode != 4'hA)
      fail($sformatf("ring: read of %02h answered with opcode %0h", address, reply_opcode));
  endtask

  task automatic ring_expect(input bit [7:0] address, input bit [31:0] mask, input bit [31:0] expected);
    bit [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("ring: register %02h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  // COUNTERS
  bit [31:0] counter [11];

  task automatic read_counters();
    ring_write(8'h1F, 32'h1);
    for (int i = 0; i < 11; i++)
      ring_read(8'(8'h10 + i), counter[i]);
    $display("counters: FRAMES_IN %0d RESTEERED %0d DISCARDED %0d CUT_THROUGH %0d HELD %0d RELEASED %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5]);
    $display("counters: LOST %0d LATE %0d NOWAY %0d STOPS %0d CUT_OFF %0d",
             counter[6], counter[7], counter[8], counter[9], counter[10]);
  endtask

  bit [31:0] counter_start [11];

  task automatic mark_counters();
    read_counters();
    counter_start = counter;
  endtask

  // Reads one counter through a fresh snapshot, so the other copies go stale.
  task automatic read_counter(int number, output bit [31:0] value);
    ring_write(8'h1F, 32'h1);
    ring_read(8'(8'h10 + number), value);
    counter[number] = value;
  endtask

  function automatic void expect_delta(int number, longint expected, string name, string what);
    if (longint'(counter[number] - counter_start[number]) != expected)
      fail($sformatf("%s: %s rose by %0d, expected %0d", what, name, counter[number] - counter_start[number],
                     expected));
  endfunction

  function automatic void expect_counter(int number, longint expected, string name);
    if (longint'(counter[number]) != expected)
      fail($sformatf("counter %s is %0d, expected %0d", name, counter[number], expected));
  endfunction

  // Counters after the traffic has drained, with no reset or member change in between.
  task automatic check_counters(bit stops_expected);
    longint cut_streams;
    read_counters();
    cut_streams = egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3];
    expect_counter(0, ingress_delivered, "FRAMES_IN");
    expect_counter(1, ingress_resteered, "RESTEERED");
    expect_counter(2, 0, "DISCARDED");
    expect_counter(3, cut_streams - longint'(counter[7]) - longint'(counter[8]), "CUT_THROUGH");
    expect_counter(5, egress_frames[4], "RELEASED");
    expect_counter(6, model.lost, "LOST");
    expect_counter(7, model.late, "LATE");
    expect_counter(10, 0, "CUT_OFF");
    if (longint'(counter[8]) < model.noway_passes)
      fail($sformatf("%0d frames passed out of order, NOWAY counts %0d", model.noway_passes, counter[8]));
    if (counter[4] > counter[5])
      fail($sformatf("HELD %0d exceeds RELEASED %0d", counter[4], counter[5]));
    if (!stops_expected) begin
      expect_counter(9, 0, "STOPS");
      if (longint'(counter[4]) < model.held_at_least)
        fail($sformatf("HELD is %0d, at least %0d frames arrived early", counter[4], model.held_at_least));
    end else if (counter[9] == 0) begin
      fail("STOPS is 0, a trunk was expected to stop");
    end
  endtask

  // TRAFFIC GENERATORS
  bit        ingress_running = 0;
  bit        egress_running = 0;
  int        egress_fixed_length = 0;
  bit [63:0] pool_key [4][8];
  bit [15:0] pool_seq [4][8];
  int        error_every = 0;
  bit [3:0]  egress_trunk_enable = 4'hF;

  function automatic bit [63:0] random_key();
    return {24'(source.next()), 24'(source.next()), 16'(source.next())};
  endfunction

  function automatic void new_pools();
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 8; k++) begin
        pool_key[t][k] = random_key();
        pool_seq[t][k] = 0;
      end
  endfunction

  function automatic void ingress_fill();
    for (int s = 0; s < 4; s++)
      while (port_backlog(s) < 2) begin
        bit [63:0] key;
        fc_frame f;
        key = random_key();
        f = make_frame(key[63:40], key[39:16], key[15:0], 16'(source.next()), random_length(), 1'b1, 1'b0);
        if (error_every > 0 && f.id % error_every == 0)
          f.error = 1;
        send_port(f, s);
      end
  endfunction

  function automatic void egress_fill();
    for (int t = 0; t < 4; t++)
      while (egress_trunk_enable[t] && trunk_backlog(t) < 2) begin
        int k;
        fc_frame f;
        k = source.range(0, 7);
        f = make_frame(pool_key[t][k][63:40], pool_key[t][k][39:16], pool_key[t][k][15:0], pool_seq[t][k],
                       egress_fixed_length > 0 ? egress_fixed_length : random_length(), 1'b1, 1'b0);
        if (error_every > 0 && f.id % error_every == 0)
          f.error = 1;
        pool_seq[t][k]++;
        send_trunk(f, t);
      end
  endfunction

  always @(posedge clk_core) begin
    if (ingress_running)
      ingress_fill();
    if (egress_running)
      egress_fill();
  end

  // RUN STEPS
  task automatic wait_ns(realtime duration);
    #(duration);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  function automatic int permille(longint words, longint cycles);
    return int'((1000.0 * real'(words)) / real'(cycles));
  endfunction

  function automatic bit traffic_done();
    if (ingress_running || egress_running)
      return 0;
    for (int s = 0; s < 4; s++)
      if (port_backlog(s) > 0 || present(port_current[s]))
        return 0;
    for (int t = 0; t < 4; t++)
      if (trunk_backlog(t) > 0 || present(trunk_current[t]))
        return 0;
    foreach (ingress_pending[id])
      if (!ingress_pending[id].cut_allowed)
        return 0;
    foreach (egress_pending[id])
      if (!egress_pending[id].cut_allowed || egress_pending[id].must_leave)
        return 0;
    return 1;
  endfunction

  task automatic drain(realtime limit_ns);
    realtime start;
    start = $realtime;
    while (!traffic_done() && $realtime - start < limit_ns)
      wait_ns(20.0);
    // frames that may be cut get a little longer to show up whole or cut
    wait_ns(200.0);
    foreach (ingress_pending[id])
      if (!ingress_pending[id].cut_allowed)
        fail($sformatf("ingress %s from port stream %0d never left on a trunk", ingress_pending[id].name(),
                       ingress_pending[id].stream));
    foreach (egress_pending[id])
      if (!egress_pending[id].cut_allowed || egress_pending[id].must_leave)
        fail($sformatf("egress %s from trunk %0d never left on port_tx", egress_pending[id].name(),
                       egress_pending[id].trunk));
    for (int s = 0; s < 4; s++)
      if (port_backlog(s) > 0)
        fail($sformatf("port stream %0d still has %0d frames to send", s, port_backlog(s)));
    for (int t = 0; t < 4; t++)
      if (trunk_backlog(t) > 0 || present(trunk_current[t]))
        fail($sformatf("trunk_rx %0d still has frames to send", t));
  endtask

  task automatic start_up();
    int seed;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    source = new(64'h41_4D_41_44_4F_52_41 + 64'(seed));
    for (int i = 0; i < test_name.len(); i++)
      void'(source.range(0, int'(test_name[i])));
    model = new();
    set_timeout_bounds();
    #20.0;
    rst_ring_n = 1;
    #3.7;
    rst_trunk_n = 1;
    #2.9;
    rst_port_n = 1;
    #1.3;
    rst_core_n = 1;
    core_release_ns = $realtime;
    trunk_link_up = 4'hF;
    #40.0;
    trunk_tx_ready = 4'hF;
    port_tx_ready = 1;
    checking = 1;
    ring_check_on = 1;
    ring_check_from = ring_cycle + 10;
    wait_port_ready(1000.0);
  endtask

  task automatic wait_port_ready(realtime limit_ns);
    realtime start;
    start = $realtime;
    while (port_rx_ready !== 1'b1 && $realtime - start < limit_ns)
      @(posedge clk_port);
    if (port_rx_ready !== 1'b1)
      fail($sformatf("port_rx_ready did not rise within %.0f ns", limit_ns));
  endtask

  function automatic void report_pending();
    int shown;
    shown = 0;
    for (int t = 0; t < 4; t++)
      $display("trunk_rx %0d: %0d frames queued, ready %b, credit %0d", t, trunk_backlog(t), trunk_rx_ready[t],
               trunk_credit[t]);
    for (int s = 0; s < 4; s++)
      $display("port stream %0d: %0d frames queued, credit %0d", s, port_backlog(s), port_credit[s]);
    foreach (egress_pending[id])
      if (shown < 12) begin
        $display("waiting at port_tx: %s from trunk %0d, first beat at %.1f ns", egress_pending[id].name(),
                 egress_pending[id].trunk, egress_pending[id].first_beat_ns);
        shown++;
      end
    foreach (ingress_pending[id])
      if (shown < 24) begin
        $display("waiting at trunk_tx: %s from port stream %0d, accepted at %.1f ns", ingress_pending[id].name(),
                 ingress_pending[id].stream, ingress_pending[id].accept_ns);
        shown++;
      end
  endfunction

  task automatic finish_run();
    if (ingress_latency_checks > 0)
      $display("ingress latency: worst %.3f ns of %0d idle frames, limit %.3f ns", ingress_latency_worst,
               ingress_latency_checks, 8.0 * core_period + 5.0 * trunk_period);
    if (egress_latency_checks > 0)
      $display("egress latency: worst %.3f ns of %0d idle frames, limit %.3f ns", egress_latency_worst,
               egress_latency_checks, 12.0 * core_period + 4.0 * trunk_period + 2.0 * port_period);
    $display("frames: %0d ingress delivered (%0d cut), egress by stream %0d %0d %0d %0d %0d (%0d cut)",
             ingress_delivered, ingress_cut, egress_frames[0], egress_frames[1], egress_frames[2],
             egress_frames[3], egress_frames[4], egress_cut);
    if (fault_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d faults in %s", fault_count, test_name);
    $finish;
  endtask

  // IDLE PROBES
  // Single frames on an idle block must take the hash choice and meet the latency bound.
  task automatic ingress_probes(int count);
    fc_frame f;
    bit [63:0] key;
    for (int i = 0; i < count; i++) begin
      key = random_key();
      f = make_frame(key[63:40], key[39:16], key[15:0], 16'(i), source.range(64, 300), 1'b1, 1'b0);
      f.latency_probe = 1;
      send_port(f, i % 4);
      wait_ns(120.0);
    end
    wait_ns(200.0);
  endtask

  // Each hash bit is checked with keys whose member changes when that bit
  // flips, two hash values a bit and six keys a value. Long frames to member
  // 3 keep stream 0 busy meanwhile, so that the first words of the probe
  // frames come on both lanes. The probes use members 0 to 2 only, and each
  // is sent when the one before it has left.
  bit hash_probes_running = 0;

  task automatic hash_probes();
    bit [63:0] key;
    bit [63:0] long_key;
    bit [3:0]  eligible;
    int        sent;
    int        member;
    fc_frame   f;
    eligible = eligible_now();
    sent = 0;
    hash_probes_running = 1;
    fork
      while (hash_probes_running) begin
        if (port_backlog(0) == 0) begin
          long_key = random_key();
          while (select_member(exchange_hash(long_key[63:40], long_key[39:16], long_key[15:0]), weights_shadow,
                               eligible) != 3)
            long_key = random_key();
          send_port(make_frame(long_key[63:40], long_key[39:16], long_key[15:0], 16'd0, 600, 1'b1, 1'b0), 0);
        end
        wait_ns(10.0);
      end
    join_none
    wait_ns(100.0);
    for (int b = 0; b < 8; b++)
      for (int side = 0; side < 2; side++) begin
        int value;
        value = -1;
        for (int v = 0; v < 256 && value < 0; v++)
          if (((v >> b) & 1) == side && select_member(8'(v), weights_shadow, eligible) != 3
              && select_member(8'(v ^ (1 << b)), weights_shadow, eligible) != 3
              && select_member(8'(v), weights_shadow, eligible) != select_member(8'(v ^ (1 << b)), weights_shadow, eligible))
            value = v;
        if (value < 0) begin
          fail($sformatf("hash probes: WEIGHTS %04h leave bit %0d unchecked", weights_shadow, b));
          continue;
        end
        for (int k = 0; k < 6; k++) begin
          key = random_key();
          while (exchange_hash(key[63:40], key[39:16], key[15:0]) != 8'(value))
            key = random_key();
          f = make_frame(key[63:40], key[39:16], key[15:0], 16'(k), 64, 1'b1, 1'b0);
          send_port(f, 1 + sent % 3);
          sent++;
          for (int wait_step = 0; wait_step < 40 && (!f.started || ingress_pending.exists(f.id)); wait_step++)
            wait_ns(5.0);
          member = -1;
          for (int t = 0; t < 4; t++)
            if (fabric_last_index[f.stream][t] == f.stream_index)
              member = t;
          if (member != select_member(8'(value), weights_shadow, eligible))
            fail($sformatf("hash probe: %s with hash %02h went to member %0d, expected %0d", f.name(), value, member,
                           select_member(8'(value), weights_shadow, eligible)));
        end
      end
    hash_probes_running = 0;
    wait_ns(400.0);
  endtask

  // A probe's first word waits in the ingress buffer while the weight sum of
  // the eligible members passes between 0 and non-zero, and the probe leaves
  // when CONGEST rises. Member 3 holds a stalled frame, so its FIFO stays
  // full and no frame here counts as idle. Members 0 to 2 hold beats behind
  // withheld credits, so they are congested while CONGEST is 0. The probes
  // have three words on stream 0, so their first words wait at every place
  // of the stream's buffer in turn.
  function automatic bit [63:0] key_for_member(int member, bit [15:0] weights);
    bit [63:0] key;
    key = random_key();
    while (select_member(exchange_hash(key[63:40], key[39:16], key[15:0]), weights, 4'hF) != member)
      key = random_key();
    return key;
  endfunction

  task automatic weight_sum_case();
    int        fill [3];                  // beats held beyond the credits
    fc_frame   probes [$];
    int        expected [$];
    bit [63:0] key;
    fc_frame   f;
    bit [31:0] resteered_before;
    bit [31:0] resteered_after;

    // members 0 to 2 congested, member 3 occupied
    fill = '{20, 2, 4};
    for (int t = 0; t < 4; t++)
      fabric_hold_credit[t] = 1;
    key = key_for_member(3, weights_shadow);
    send_port(make_frame(key[63:40], key[39:16], key[15:0], 16'd0, 2176, 1'b1, 1'b0), 3);
    wait_ns(200.0);
    for (int m = 0; m < 3; m++) begin
      key = key_for_member(m, weights_shadow);
      send_port(make_frame(key[63:40], key[39:16], key[15:0], 16'd0, 8 * (64 + fill[m]), 1'b1, 1'b0), 1 + m % 2);
    end
    wait_ns(400.0);
    ring_write(8'h03, 32'd0);

    for (int zero_first = 1; zero_first >= 0; zero_first--) begin
      read_counter(1, resteered_before);
      for (int place = 0; place < 4; place++) begin
        int least;
        int member;
        least = 0;
        for (int m = 1; m < 3; m++)
          if (fill[m] < fill[least])
            least = m;

        // A frame that arrived at a sum of 0 goes to the least-filled member.
        // One that arrived at a non-zero sum keeps its member, here the
        // fullest one with room.
        member = least;
        if (!zero_first) begin
          member = -1;
          for (int m = 0; m < 3; m++)
            if (m != least && fill[m] + 12 <= 56 && (member < 0 || fill[m] > fill[member]))
              member = m;
          if (member < 0) begin
            fail("weight sum: no member has room for another probe");
            member = least;
          end
        end
        ring_write(8'h02, zero_first ? 32'h0 : 32'h1111);
        key = zero_first ? random_key() : key_for_member(member, 16'h1111);
        f = make_frame(key[63:40], key[39:16], key[15:0], 16'(place), 96, 1'b1, 1'b0);

        // The port is held after the probe's first port cycle and its last
        // word goes in after the change, so that the buffer takes a write
        // while the first word waits.
        send_port(f, 0);
        for (int wait_step = 0; wait_step < 400 && !f.started; wait_step++)
          wait_ns(0.1);
        port_enable = 0;
        if (!f.started)
          fail($sformatf("weight sum: %s did not enter the block", f.name()));
        ring_write(8'h02, zero_first ? 32'h1111 : 32'h0);
        port_enable = 1;
        wait_ns(20.0);
        if (!f.accepted)
          fail($sformatf("weight sum: %s was not taken whole", f.name()));
        ring_write(8'h03, 32'd255);
        ring_write(8'h03, 32'd0);
        fill[member] += 12;
        probes.push_back(f);
        expected.push_back(member);
      end
      read_counter(1, resteered_after);
      if (resteered_after - resteered_before != (zero_first ? 4 : 0))
        fail($sformatf("weight sum: RESTEERED rose by %0d for four frames that arrived at a sum %s",
                       resteered_after - resteered_before, zero_first ? "of 0, expected 4" : "above 0, expected 0"));
    end

    // every frame leaves once the credits come back
    ring_write(8'h02, 32'h1111);
    ring_write(8'h03, 32'd96);
    for (int t = 0; t < 4; t++)
      fabric_hold_credit[t] = 0;
    drain(4000.0);
    foreach (probes[i])
      if (!ingress_member.exists(probes[i].id) || ingress_member[probes[i].id] != expected[i])
        fail($sformatf("weight sum: %s went to member %0d, expected %0d", probes[i].name(),
                       ingress_member.exists(probes[i].id) ? ingress_member[probes[i].id] : -1, expected[i]));
  endtask

  // Frames of one stream that all hash to member 3 must all go to it, so
  // none is counted in RESTEERED. The next frame's first word can reach the
  // head while the last word of the one before is granted, when member 3
  // still shows the stream's own frame as unfinished. The lengths move that
  // word over both lanes and over the cycles around the grant.
  task automatic own_stream_member_case();
    int        lengths [6] = '{64, 96, 64, 128, 72, 160};
    bit [63:0] key;
    fc_frame   frames [$];
    fc_frame   f;
    bit [31:0] resteered_before;
    bit [31:0] resteered_after;

    read_counter(1, resteered_before);
    for (int stream = 0; stream < 4; stream++) begin
      foreach (lengths[i]) begin
        key = key_for_member(3, weights_shadow);
        f = make_frame(key[63:40], key[39:16], key[15:0], 16'(i), lengths[i], 1'b1, 1'b0);
        send_port(f, stream);
        frames.push_back(f);
      end
      drain(2000.0);
    end

    foreach (frames[i])
      if (!ingress_member.exists(frames[i].id) || ingress_member[frames[i].id] != 3)
        fail($sformatf("own stream: %s of port stream %0d went to member %0d, expected 3", frames[i].name(),
                       frames[i].stream, ingress_member.exists(frames[i].id) ? ingress_member[frames[i].id] : -1));
    read_counter(1, resteered_after);
    if (resteered_after != resteered_before)
      fail($sformatf("own stream: RESTEERED rose by %0d, expected 0", resteered_after - resteered_before));
  endtask

  // Frames that arrive with error set on each trunk, with the eof beat at each
  // place of its word, must leave port_tx with error at their eof.
  task automatic trunk_error_case();
    int        lengths [4] = '{64, 72, 80, 88};
    bit [63:0] key;
    fc_frame   frames [$];
    fc_frame   f;

    for (int trunk = 0; trunk < 4; trunk++)
      foreach (lengths[i]) begin
        key = random_key();
        f = make_frame(key[63:40], key[39:16], key[15:0], 16'd0, lengths[i], 1'b1, 1'b0);
        f.error = 1;
        send_trunk(f, trunk);
        frames.push_back(f);
      end
    wait_egress_idle(3000.0, "trunk error case");

    foreach (frames[i])
      if (!frames[i].out_started || frames[i].out_stream != frames[i].trunk)
        fail($sformatf("trunk error: %s from trunk %0d did not cut through", frames[i].name(), frames[i].trunk));
  endtask

  // INGRESS STEERING
  // Two-word frames with random keys on all four streams must keep the
  // ingress at one word per core cycle.
  bit two_word_ingress_running = 0;

  task automatic two_word_ingress();
    longint in_words;
    longint out_words;
    longint cycles;
    two_word_ingress_running = 1;
    fork
      while (two_word_ingress_running) begin
        for (int s = 0; s < 4; s++)
          while (port_backlog(s) < 2) begin
            bit [63:0] key;
            key = random_key();
            send_port(make_frame(key[63:40], key[39:16], key[15:0], 16'(source.next()), 64, 1'b1, 1'b0), s);
          end
        @(posedge clk_core);
      end
    join_none
    wait_core(600);
    measure_window(4200, in_words, out_words, cycles);
    two_word_ingress_running = 0;
    $display("FIGURE two_word_ingress_permille %0d", permille(in_words, cycles));
    if (permille(in_words, cycles) < 1000)
      fail($sformatf("two-word frames: ingress moved %0d per mille, expected 1000", permille(in_words, cycles)));
    drain(4000.0);
  endtask

  // Frame A of stream 1 goes to member 1, and frame B right behind it hashes
  // to member 3, which is congested at a CONGEST of 40. Member 0 carries a
  // long frame of stream 0 and member 2 holds 24 beats behind withheld
  // credits, so B must take member 1, which holds only its own stream's
  // frame A. The offsets of A's length and of its start against the long
  // frame move B's first word over the cycles around A's last one.
  task automatic freed_member_case();
    bit [31:0] congest_before;
    bit [63:0] key;
    fc_frame   long_frame;
    fc_frame   frame_a;
    fc_frame   frames_b [$];
    int        missed;
    string     seen;
    ring_read(8'h03, congest_before);
    ring_write(8'h03, 32'd40);
    fabric_hold_credit[2] = 1;
    fabric_hold_credit[3] = 1;
    key = key_for_member(2, weights_shadow);
    send_port(make_frame(key[63:40], key[39:16], key[15:0], 16'd0, 8 * (64 + 24), 1'b1, 1'b0), 2);
    key = key_for_member(3, weights_shadow);
    send_port(make_frame(key[63:40], key[39:16], key[15:0], 16'd0, 8 * (64 + 48), 1'b1, 1'b0), 3);
    wait_ns(300.0);

    for (int trial = 0; trial < 12; trial++) begin
      key = key_for_member(0, weights_shadow);
      long_frame = make_frame(key[63:40], key[39:16], key[15:0], 16'(trial), 2176, 1'b1, 1'b0);
      send_port(long_frame, 0);
      wait_ns(20.0 + core_period * (trial % 4));
      key = key_for_member(1, weights_shadow);
      frame_a = make_frame(key[63:40], key[39:16], key[15:0], 16'(trial), 64 + 32 * (trial % 3), 1'b1, 1'b0);
      send_port(frame_a, 1);
      key = key_for_member(3, weights_shadow);
      frames_b.push_back(make_frame(key[63:40], key[39:16], key[15:0], 16'(trial), 64, 1'b1, 1'b0));
      send_port(frames_b[trial], 1);
      for (int wait_step = 0; wait_step < 200 && ingress_pending.exists(long_frame.id); wait_step++)
        wait_ns(2.0);
    end

    // frames held behind the credits leave before the members are checked
    fabric_hold_credit[2] = 0;
    fabric_hold_credit[3] = 0;
    ring_write(8'h03, congest_before);
    drain(4000.0);
    missed = 0;
    seen = "";
    foreach (frames_b[trial])
      if (!ingress_member.exists(frames_b[trial].id) || ingress_member[frames_b[trial].id] != 1) begin
        missed++;
        seen = {seen, $sformatf(" %0d", ingress_member.exists(frames_b[trial].id) ? ingress_member[frames_b[trial].id] : -1)};
      end
    if (missed > 0)
      fail($sformatf("freed member: frame B went to member%s in %0d of 12 trials, expected member 1", seen, missed));
    else
      $display("freed member: frame B went to member 1 in 12 of 12 trials");
  endtask

  // With WEIGHTS at 0 every frame goes to the least-filled free member. Frame
  // X of 88 beats takes member 0 on an idle block, and member 0's credits are
  // withheld, so 24 of its beats stay there. Its last word is held back at
  // the port until the rest has drained into the FIFO, and then goes in on
  // lane 0 beside the first word of three short frames of another stream.
  // Member 0 keeps more fill than any other member whether X has ended or
  // not, so none of the three may take it. Every ordered pair of streams is
  // tried.
  task automatic freed_fuller_member_case();
    bit [15:0] weights_before;
    bit [31:0] resteered_before;
    bit [31:0] resteered_after;
    bit [63:0] key;
    fc_frame   frame_x;
    fc_frame   fills [$];
    fc_frame   three [$];
    int        frames;
    int        taken;
    int        unheld;

    weights_before = weights_shadow;
    ring_write(8'h02, 32'h0);
    read_counter(1, resteered_before);
    frames = 0;
    taken = 0;
    unheld = 0;

    // Each member in turn is the fullest, with every other stream behind it
    for (int trial = 0; trial < 16; trial++) begin
      int fullest;
      int stream_x;
      int stream_y;
      fullest = trial / 4;
      stream_x = trial % 4;
      stream_y = (stream_x + 1 + fullest % 3) % 4;
      for (int t = 0; t <= fullest; t++)
        fabric_hold_credit[t] = 1;

      // members below the fullest keep 24 beats of a finished frame
      fills.delete();
      for (int t = 0; t < fullest; t++) begin
        key = random_key();
        fills.push_back(make_frame(key[63:40], key[39:16], key[15:0], 16'(t), 8 * (64 + 24), 1'b1, 1'b0));
        send_port(fills[t], stream_x);
        for (int wait_step = 0; wait_step < 400 && !fills[t].accepted; wait_step++)
          wait_ns(1.0);
        wait_core(30);
      end

      // X waits at the port with only its last word left
      key = random_key();
      frame_x = make_frame(key[63:40], key[39:16], key[15:0], 16'(trial), 8 * (64 + 32), 1'b1, 1'b0);
      send_port(frame_x, stream_x);
      while (!frame_x.accepted && !(port_current[stream_x] == frame_x && port_word[stream_x] == frame_x.words() - 1))
        @(negedge clk_port);
      port_enable = 0;
      if (frame_x.accepted)
        unheld++;
      wait_core(40);

      three.delete();
      for (int i = 0; i < 3; i++) begin
        key = random_key();
        three.push_back(make_frame(key[63:40], key[39:16], key[15:0], 16'(i), 64 + 32 * ((trial + i) % 2), 1'b1, 1'b0));
        send_port(three[i], stream_y);
      end
      port_round = stream_x;
      port_enable = 1;
      for (int wait_step = 0; wait_step < 100 && !ingress_member.exists(three[2].id); wait_step++)
        wait_ns(5.0);
      for (int t = 0; t < 4; t++)
        fabric_hold_credit[t] = 0;
      drain(2000.0);

      frames += 4 + fullest;
      foreach (fills[t])
        if (!ingress_member.exists(fills[t].id) || ingress_member[fills[t].id] != t)
          fail($sformatf("freed fuller member, trial %0d: %s went to member %0d, expected %0d", trial,
                         fills[t].name(), ingress_member.exists(fills[t].id) ? ingress_member[fills[t].id] : -1, t));
      if (!ingress_member.exists(frame_x.id) || ingress_member[frame_x.id] != fullest)
        fail($sformatf("freed fuller member, trial %0d: %s went to member %0d, expected %0d", trial, frame_x.name(),
                       ingress_member.exists(frame_x.id) ? ingress_member[frame_x.id] : -1, fullest));
      foreach (three[i])
        if (!ingress_member.exists(three[i].id) || ingress_member[three[i].id] == fullest) begin
          taken++;
          fail($sformatf("freed fuller member, trial %0d: %s of port stream %0d went to member %0d, the fullest",
                         trial, three[i].name(), stream_y,
                         ingress_member.exists(three[i].id) ? ingress_member[three[i].id] : -1));
        end
    end

    ring_write(8'h02, {16'd0, weights_before});
    read_counter(1, resteered_after);
    if (resteered_after - resteered_before != frames)
      fail($sformatf("freed fuller member: RESTEERED rose by %0d for %0d frames that arrived at a sum of 0",
                     resteered_after - resteered_before, frames));
    $display("freed fuller member: %0d of 48 frames took the fullest member, %0d of 16 last words went in unheld",
             taken, unheld);
  endtask

  task automatic latency_probes();
    fc_frame f;
    bit [63:0] key;
    ingress_probes(17);
    for (int i = 0; i < 12; i++) begin
      key = random_key();
      f = make_frame(key[63:40], key[39:16], key[15:0], 16'd0, i % 3 == 2 ? 2176 : source.range(64, 400),
                     1'b1, i % 4 == 3);
      f.latency_probe = 1;
      send_trunk(f, i % 4);
      wait_ns(i % 3 == 2 ? 400.0 : 130.0 + 7.0 * i);
    end
    wait_ns(300.0);
    if (ingress_latency_checks < 17 || egress_latency_checks < 12)
      fail("a latency probe frame did not arrive");
  endtask

  // WORKLOAD
  task automatic measure_window(int cycles, output longint in_words, output longint out_words, output longint measured);
    longint in_start;
    longint out_start;
    longint cycle_start;

    // Both ends are read at a falling edge, when no counter moves.
    @(negedge clk_core);
    in_start = ingress_words;
    out_start = egress_words;
    cycle_start = core_cycle;
    wait_core(cycles);
    @(negedge clk_core);
    in_words = ingress_words - in_start;
    out_words = egress_words - out_start;
    measured = core_cycle - cycle_start;
  endtask

  task automatic run_workload();
    longint in_words;
    longint out_words;
    longint cycles;
    longint start_cycle;
    longint resteer_start;
    longint delivered_start;
    latency_probes();
    new_pools();
    error_every = 61;
    start_cycle = core_cycle;
    ingress_running = 1;
    egress_running = 1;
    wait_core(1500);
    resteer_start = ingress_resteered;
    delivered_start = ingress_delivered;
    measure_window(5000, in_words, out_words, cycles);
    $display("FIGURE ingress_permille %0d", permille(in_words, cycles));
    $display("FIGURE egress_permille %0d", permille(out_words, cycles));
    $display("FIGURE resteer_permille %0d",
             permille(ingress_resteered - resteer_start, ingress_delivered - delivered_start));
    ingress_running = 0;
    egress_running = 0;
    drain(20000.0);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    check_counters(0);
  endtask

  task automatic run_two_word();
    longint in_words;
    longint out_words;
    longint cycles;
    two_word_ingress();
    port_enable = 0;
    new_pools();
    egress_fixed_length = 64;
    egress_running = 1;
    wait_core(1000);
    measure_window(4200, in_words, out_words, cycles);
    $display("FIGURE two_word_egress_permille %0d", permille(out_words, cycles));

    // port_tx back-pressure, credits withheld in bursts
    for (int burst = 0; burst < 8; burst++) begin
      neighbor_hold_credit = 1;
      wait_ns(150.0 + 20.0 * burst);
      neighbor_hold_credit = 0;
      wait_ns(120.0);
    end
    egress_running = 0;
    drain(10000.0);
    check_counters(0);
  endtask

  // DIRECTED EGRESS HELPERS
  bit [63:0] exchange_key;

  function automatic fc_frame exchange_frame(bit [15:0] seq_cnt, int length);
    return make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], seq_cnt, length, 1'b1, 1'b0);
  endfunction

  task automatic send_in_order(int first, int last, int trunk, int length);
    for (int count = first; count <= last; count++)
      send_trunk(exchange_frame(16'(count), length), trunk);
  endtask

  task automatic wait_egress_idle(realtime limit_ns, string what);
    realtime start;
    start = $realtime;
    while (!traffic_done() && $realtime - start < limit_ns)
      wait_ns(10.0);
    if (!traffic_done())
      fail($sformatf("%s did not finish within %.0f ns", what, limit_ns));
  endtask

  // REORDER
  task automatic run_reorder();
    fc_frame f;
    fc_frame g;
    port_enable = 0;

    // swap of two frames across trunks
    exchange_key = random_key();
    send_in_order(0, 0, 0, 64);
    wait_ns(150.0);
    send_trunk(exchange_frame(2, 512), 1);
    wait_ns(100.0);
    send_trunk(exchange_frame(1, 256), 2);
    wait_ns(60.0);
    send_in_order(3, 5, 3, 128);
    wait_egress_idle(1500.0, "swap case");

    // O1: count E while a 68-word predecessor is leaving on stream 4
    exchange_key = random_key();
    send_in_order(0, 9, 0, 96);
    wait_egress_idle(1500.0, "O1 opening");
    send_trunk(exchange_frame(11, 2176), 1);
    wait_ns(400.0);
    send_trunk(exchange_frame(10, 64), 2);
    wait_ns(40.0);
    send_trunk(exchange_frame(12, 64), 3);
    wait_ns(5.0);
    send_trunk(exchange_frame(13, 64), 0);
    wait_egress_idle(1500.0, "O1 case");

    // O2: long held frame matched before its eof has arrived
    exchange_key = random_key();
    send_in_order(0, 0, 0, 64);
    wait_egress_idle(500.0, "O2 opening");
    send_trunk(exchange_frame(2, 2176), 1);
    wait_ns(30.0);
    send_trunk(exchange_frame(1, 64), 2);
    wait_ns(15.0);
    send_trunk(exchange_frame(3, 2176), 3);
    wait_egress_idle(2000.0, "O2 case");

    // L1: a cut-through predecessor ends around the lookup of its successor
    for (int trunk = 0; trunk < 4; trunk++)
      for (int offset = 0; offset < 20; offset++) begin
        exchange_key = random_key();
        send_in_order(0, 0, (trunk + 3) % 4, 64);
        wait_egress_idle(500.0, "L1 opening");
        send_trunk(exchange_frame(1, 320), trunk);
        wait_ns(16.0 + 2.0 * offset);
        send_trunk(exchange_frame(2, 64), (trunk + 1) % 4);
        wait_egress_idle(1000.0, $sformatf("L1 case on trunk %0d at offset %0d", trunk, offset));
      end

    // L1 on stream 4: a released predecessor ends around the lookup of its successor
    for (int offset = 0; offset < 16; offset++) begin
      exchange_key = random_key();
      send_in_order(0, 0, 0, 64);
      wait_egress_idle(500.0, "L1 opening");
      send_trunk(exchange_frame(2, 320), 1);
      wait_ns(60.0);
      send_trunk(exchange_frame(1, 64), 3);
      wait_ns(30.0 + 3.0 * offset);
      send_trunk(exchange_frame(3, 64), 0);
      wait_egress_idle(1000.0, $sformatf("stream 4 L1 case at offset %0d", offset));
    end

    // duplicates and late frames
    exchange_key = random_key();
    send_in_order(0, 3, 0, 128);
    wait_egress_idle(800.0, "late opening");
    send_trunk(exchange_frame(2, 128), 1);
    wait_ns(100.0);
    send_trunk(exchange_frame(3, 200), 2);
    wait_ns(100.0);
    send_trunk(exchange_frame(1, 64), 3);
    wait_ns(100.0);
    send_in_order(4, 6, 3, 256);
    wait_egress_idle(1000.0, "late case");

    // several exchanges interleaved across trunks, each out of order
    for (int round = 0; round < 3; round++) begin
      bit [63:0] keys [6];
      for (int k = 0; k < 6; k++) begin
        exchange_key = random_key();
        keys[k] = exchange_key;
        send_trunk(exchange_frame(0, 64), k % 4);
      end
      wait_egress_idle(800.0, "mixed opening");
      for (int count = 4; count >= 1; count--) begin
        for (int k = 0; k < 6; k++) begin
          exchange_key = keys[k];
          send_trunk(exchange_frame(16'(count), source.range(64, 700)), (k + count) % 4);
        end
        wait_ns(120.0);
      end
      wait_egress_idle(2500.0, "mixed case");
    end

    // MC6 release beside a cut-through decision
    mark_counters();
    for (int gap = 0; gap <= 24; gap++) begin
      fc_frame first;
      fc_frame second;
      fc_frame third;
      exchange_key = random_key();
      first = exchange_frame(0, 64);
      second = exchange_frame(1, 64);
      second.gap_beats = gap;
      third = exchange_frame(2, 64);
      send_trunk(first, 0);
      send_trunk(second, 0);
      wait_ns(8.0);
      send_trunk(third, 1);
      wait_egress_idle(1000.0, $sformatf("MC6 case at gap %0d", gap));
      if (second.out_stream != 0 || third.out_stream != 4 || third.out_start_ns < second.out_end_ns)
        fail($sformatf("MC6 at gap %0d: counts 1 and 2 left on streams %0d and %0d, count 2 at %.3f ns, count 1 ended at %.3f ns",
                       gap, second.out_stream, third.out_stream, third.out_start_ns, second.out_end_ns));
    end
    read_counters();
    expect_delta(5, 25, "RELEASED", "MC6");
    expect_delta(6, 0, "LOST", "MC6");
    expect_delta(7, 0, "LATE", "MC6");

    // many exchanges at once, each shuffled in blocks of four across the trunks
    fork
      begin
        for (int index = 0; index < 32; index++)
          fork
            shuffled_exchange(6);
          join_none
        wait fork;
      end
    join

    drain(5000.0);
    check_counters(0);
  endtask

  // Frames of one exchange reach trunk_rx at least 150 ns apart, more than a
  // full trunk FIFO takes to drain, so that their lookups keep that order.
  task automatic shuffled_exchange(int blocks);
    bit [63:0] key;
    int order [4];
    int pick;
    int swap;
    fc_frame f;
    key = random_key();
    f = make_frame(key[63:40], key[39:16], key[15:0], 16'd0, source.range(64, 600), 1'b1, 1'b0);
    send_trunk(f, source.range(0, 3));
    for (int block = 0; block < blocks; block++) begin
      for (int i = 0; i < 4; i++)
        order[i] = 1 + 4 * block + i;
      for (int i = 3; i > 0; i--) begin
        pick = source.range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        while (f.arrive_ns == 0)
          wait_ns(10.0);
        wait_ns(150.0 + 10.0 * source.range(0, 5));
        f = make_frame(key[63:40], key[39:16], key[15:0], 16'(order[i]), source.range(64, 600), 1'b1, 1'b0);
        send_trunk(f, source.range(0, 3));
      end
    end
  endtask

  // TIMEOUT
  // The opening frame has more words than the eight initial credits of its
  // stream, so it stays open at the pins while the credits are withheld.
  task automatic release_beside_cut(int trunk, int done_before);
    fc_frame opening;
    fc_frame early;
    bit [31:0] lost_value;
    exchange_key = random_key();
    neighbor_hold_stream[trunk] = 1;
    opening = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 16'd65534, 640, 1'b0, 1'b1);
    send_trunk(opening, trunk);
    while (opening.arrive_ns == 0)
      wait_ns(5.0);
    wait_ns(30.0);
    early = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 16'd0, 64, 1'b0, 1'b0);
    send_trunk(early, (trunk + 1) % 4);
    wait_core(560);
    read_counter(6, lost_value);
    if (lost_value != counter_start[6] + 32'(done_before) + 1)
      fail($sformatf("MC1 on trunk %0d: LOST rose by %0d at the timeout, expected 1", trunk,
                     lost_value - counter_start[6] - 32'(done_before)));
    if (early.out_started || opening.done)
      fail($sformatf("MC1 on trunk %0d: stream %0d was stalled, yet count 0 left or count 65534 ended", trunk, trunk));
    neighbor_hold_stream[trunk] = 0;
    wait_egress_idle(1500.0, "MC1 case");
    if (early.out_stream != 4 || early.out_start_ns < opening.out_end_ns)
      fail($sformatf("MC1 on trunk %0d: count 0 left on stream %0d at %.3f ns, count 65534 ended at %.3f ns",
                     trunk, early.out_stream, early.out_start_ns, opening.out_end_ns));
  endtask

  task automatic restart_after_timeout(int jumped_to);
    fc_frame early;
    fc_frame last_in_order;
    send_trunk(make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 16'd0, 64, 1'b0, 1'b1), 0);
    wait_egress_idle(500.0, "restart after loss");
    early = exchange_frame(16'(jumped_to), 64);
    send_trunk(early, 1);
    wait_ns(60.0);
    for (int count = 1; count < jumped_to; count++) begin
      last_in_order = exchange_frame(16'(count), 64);
      send_trunk(last_in_order, 2);
    end
    wait_egress_idle(800.0, "early frame after restart");
    if (early.out_stream != 4 || early.out_start_ns < last_in_order.out_end_ns)
      fail($sformatf("restart after loss: count %0d left on stream %0d at %.3f ns, count %0d ended at %.3f ns",
                     jumped_to, early.out_stream, early.out_start_ns, jumped_to - 1, last_in_order.out_end_ns));
  endtask

  task automatic run_timeout();
    fc_frame stuck;
    port_enable = 0;
    ring_write(8'h04, 32'd16);
    ring_expect(8'h04, 32'hFFFF, 32'd16);

    // one lost count
    exchange_key = random_key();
    send_in_order(0, 1, 0, 64);
    wait_egress_idle(500.0, "timeout opening");
    send_trunk(exchange_frame(3, 300), 1);
    send_trunk(exchange_frame(4, 64), 2);
    wait_ns(30.0);
    send_trunk(exchange_frame(5, 64), 1);
    wait_egress_idle(2000.0, "single loss");
    send_in_order(6, 7, 3, 64);
    wait_egress_idle(500.0, "after single loss");

    // restart after the loss, and an early frame at the count the timeout moved E to
    restart_after_timeout(3);

    // two lost counts, then a lost frame that shows up late
    exchange_key = random_key();
    send_in_order(0, 0, 2, 64);
    wait_egress_idle(500.0, "timeout opening");
    send_trunk(exchange_frame(3, 64), 0);
    send_trunk(exchange_frame(4, 1000), 3);
    wait_egress_idle(2000.0, "double loss");
    send_trunk(exchange_frame(1, 64), 1);
    wait_egress_idle(500.0, "late after loss");
    send_in_order(5, 6, 2, 64);
    wait_egress_idle(500.0, "after double loss");

    // MC1 release beside cut-through
    // Each stream keeps its frames in flight in a few places, so the case
    // runs four times on every trunk to meet each of them.
    mark_counters();
    for (int round = 0; round < 4; round++)
      for (int trunk = 0; trunk < 4; trunk++)
        release_beside_cut(trunk, 4 * round + trunk);
    read_counters();
    expect_delta(5, 16, "RELEASED", "MC1");
    expect_delta(6, 16, "LOST", "MC1");
    expect_delta(7, 0, "LATE", "MC1");

    lookup_race_case();
    restart_behind_case();
    duplicate_behind_case();
    timeouts_together();
    timeout_under_load();
    stale_broadcast_case();

    // frame stuck behind a stopped trunk past its timeout passes as late
    ring_write(8'h04, 32'd256);
    exchange_key = random_key();
    send_in_order(0, 9, 0, 64);
    wait_egress_idle(800.0, "stuck opening");
    for (int count = 12; count <= 39; count++) begin
      fc_frame f;
      f = exchange_frame(16'(count), 2176);
      send_trunk(f, 1 + (count % 3));
    end
    while (trunk_backlog(1) + trunk_backlog(2) + trunk_backlog(3) > 0)
      wait_ns(20.0);
    wait_ns(300.0);
    stuck = exchange_frame(11, 2176);
    stuck.deferred = 1;
    send_trunk(stuck, 0);
    wait_egress_idle(12000.0, "stuck frame");

    drain(3000.0);
    check_counters(1);
  endtask

  // WINDOW FULL AND PAGE EXHAUSTION
  task automatic run_window_full();
    fc_frame f;
    bit [63:0] side_key;
    port_enable = 0;

    // Timeouts stay far off, so that every release here comes from the order rules.
    ring_write(8'h04, 32'd2048);

    // as many frames held as the smallest window has entries
    // Every depth from 48 up takes them all, so none of them may stop its trunk.
    mark_counters();
    exchange_key = random_key();
    send_in_order(0, 9, 0, 64);
    wait_egress_idle(800.0, "full window opening");
    for (int count = 11; count <= 58; count++)
      send_trunk(exchange_frame(16'(count), 64), 1 + (count % 3));
    while (trunk_backlog(1) + trunk_backlog(2) + trunk_backlog(3) > 0)
      wait_ns(20.0);
    wait_ns(300.0);
    send_in_order(10, 10, 0, 64);
    wait_egress_idle(3000.0, "full window case");
    read_counters();
    expect_delta(4, 48, "HELD", "window at 48 entries");
    expect_delta(5, 48, "RELEASED", "window at 48 entries");
    expect_delta(9, 0, "STOPS", "window at 48 entries");
    timeout_every_entry();
    window_holes(0);
    restart_replay_case();

    // Twelve count 1 frames ending back to back overflowed the release
    // loop's first broadcast queue of eight. The case runs only with
    // +release_burst (make check_release_burst).
    if ($test$plusargs("release_burst"))
      window_holes(1);

    // pages run out: 28 long frames held, 11 stops trunk 0, 10 arrives on trunk 1
    exchange_key = random_key();
    send_in_order(0, 9, 0, 64);
    wait_egress_idle(800.0, "page opening");
    for (int count = 12; count <= 39; count++) begin
      f = exchange_frame(16'(count), 2176);
      f.deferred = 1;
      send_trunk(f, 1 + (count % 3));
    end
    while (trunk_backlog(1) + trunk_backlog(2) + trunk_backlog(3) > 0)
      wait_ns(20.0);
    wait_ns(300.0);
    f = exchange_frame(11, 2176);
    f.deferred = 1;
    send_trunk(f, 0);
    wait_ns(400.0);

    // other trunks keep flowing while trunk 0 waits
    side_key = exchange_key;
    exchange_key = random_key();
    send_in_order(0, 5, 3, 200);
    wait_ns(600.0);
    foreach (egress_pending[id])
      if (egress_pending[id].key() == exchange_key)
        fail($sformatf("%s on trunk 3 waited behind the stopped trunk", egress_pending[id].name()));
    exchange_key = side_key;
    f = exchange_frame(10, 64);
    send_trunk(f, 1);
    wait_egress_idle(8000.0, "page exhaustion case");

    // window entries run out: more short frames held than any window depth
    exchange_key = random_key();
    send_in_order(0, 9, 0, 64);
    wait_egress_idle(800.0, "window opening");
    for (int count = 12; count <= 191; count++) begin
      f = exchange_frame(16'(count), 64);
      f.deferred = 1;
      send_trunk(f, 1 + (count % 3));
    end
    wait_ns(1500.0);
    side_key = exchange_key;
    exchange_key = random_key();
    send_in_order(0, 3, 0, 64);
    wait_ns(500.0);
    exchange_key = side_key;
    send_in_order(10, 11, 0, 64);
    wait_egress_idle(8000.0, "window full case");

    drain(3000.0);
    check_counters(1);
  endtask

  // One held frame of each of 48 exchanges, behind a lost count, fills every
  // entry of the smallest window, and each must leave by its own timeout. The
  // timeouts come together and are served one at a time, so the case checks
  // them itself instead of the model's bound for a single timeout.
  task automatic timeout_every_entry();
    bit [63:0] keys [48];
    fc_frame   held [48];
    mark_counters();
    ring_write(8'h04, 32'd64);
    for (int k = 0; k < 48; k++) begin
      exchange_key = random_key();
      keys[k] = exchange_key;
      send_trunk(exchange_frame(0, 64), k % 4);
    end
    wait_egress_idle(2000.0, "entry openings");
    for (int k = 0; k < 48; k++) begin
      exchange_key = keys[k];
      held[k] = exchange_frame(2, 64);
      held[k].own_check = 1;
      send_trunk(held[k], k % 4);
    end
    wait_egress_idle(8000.0, "timeout in every entry");
    foreach (held[k])
      if (held[k].out_stream != 4 || held[k].out_start_ns - held[k].arrive_ns < model.timeout_min_ns)
        fail($sformatf("timeout in every entry: count 2 of exchange %0d left on stream %0d after %.1f ns", k,
                       held[k].out_stream, held[k].out_start_ns - held[k].arrive_ns));
    read_counters();
    expect_delta(4, 48, "HELD", "timeout in every entry");
    expect_delta(5, 48, "RELEASED", "timeout in every entry");
    expect_delta(6, 48, "LOST", "timeout in every entry");
    expect_delta(9, 0, "STOPS", "timeout in every entry");
    model.lost += 48;
    ring_write(8'h04, 32'd2048);
  endtask

  // The smallest window is filled with four held frames of each of 12
  // exchanges, all in order on one trunk. Then one exchange at a time is
  // released, and the four entries it frees are taken by the held frames of
  // a new exchange that arrive on all four trunks at once. A frame that
  // finds a free entry never stops its trunk. With together set, the count 1
  // frames of the 12 new exchanges arrive back to back, so their ends ask for
  // 12 broadcasts at once, and every held frame must still leave behind its
  // own predecessor's end instead of at its timeout.
  task automatic wait_frames_left(fc_frame frames [$], realtime limit_ns, string what);
    realtime start;
    bit left;
    start = $realtime;
    do begin
      wait_ns(10.0);
      left = 1;
      foreach (frames[i])
        if (egress_pending.exists(frames[i].id) || !frames[i].out_started)
          left = 0;
    end while (!left && $realtime - start < limit_ns);
    if (!left)
      fail($sformatf("%s did not finish within %.0f ns", what, limit_ns));
  endtask

  task automatic window_holes(bit together);
    bit [63:0] fillers [12];
    fc_frame   blocks [60];                  // counts 1 to 5 of each exchange
    fc_frame   frames [$];
    fc_frame   openers [12];                 // count 1 of each new exchange
    fc_frame   refills [48];                 // counts 2 to 5 of each new exchange
    string     what;
    what = together ? "window holes together" : "window holes";
    mark_counters();
    for (int k = 0; k < 12; k++) begin
      exchange_key = random_key();
      send_trunk(exchange_frame(0, 64), k % 4);
      for (int i = 0; i < 5; i++)
        blocks[5 * k + i] = exchange_frame(16'(1 + i), 64);
    end
    wait_egress_idle(1000.0, "hole openings");
    for (int k = 0; k < 12; k++)
      for (int i = 1; i < 5; i++)
        send_trunk(blocks[5 * k + i], 1);
    while (trunk_backlog(1) > 0)
      wait_ns(20.0);
    wait_ns(200.0);
    for (int k = 0; k < 12; k++) begin
      send_trunk(blocks[5 * k], 0);
      frames.delete();
      for (int i = 0; i < 5; i++)
        frames.push_back(blocks[5 * k + i]);
      wait_frames_left(frames, 1000.0, $sformatf("hole %0d release", k));
      exchange_key = random_key();
      fillers[k] = exchange_key;
      frames.delete();
      frames.push_back(exchange_frame(0, 64));
      send_trunk(frames[0], 0);
      wait_frames_left(frames, 500.0, $sformatf("hole %0d opening", k));
      for (int t = 0; t < 4; t++) begin
        refills[4 * k + t] = exchange_frame(16'(2 + t), 64);
        send_trunk(refills[4 * k + t], t);
      end
      wait_ns(150.0);
    end
    for (int k = 0; k < 12; k++) begin
      exchange_key = fillers[k];
      openers[k] = exchange_frame(1, 64);
      send_trunk(openers[k], k % 4);
      if (!together)
        wait_ns(150.0);
    end

    // A held frame left behind waits for its timeout, so the wait covers one
    // and the check below names it.
    wait_egress_idle(together ? model.timeout_min_ns + 3000.0 : 3000.0, $sformatf("%s fillers", what));
    foreach (refills[i])
      if (!refills[i].out_started || refills[i].out_start_ns - openers[i / 4].out_end_ns > 2000.0)
        fail($sformatf("%s: count %0d of new exchange %0d started %.1f ns after count 1 ended, past the 2000 ns that its release allows (timeout %.0f ns)",
                       what, 2 + i % 4, i / 4, refills[i].out_start_ns - openers[i / 4].out_end_ns,
                       model.timeout_min_ns));
    read_counters();
    expect_delta(4, 96, "HELD", what);
    expect_delta(5, 96, "RELEASED", what);
    expect_delta(9, 0, "STOPS", what);
  endtask

  // NEW EXCHANGE
  task automatic run_new_exchange();
    fc_frame f;
    fc_frame g;
    port_enable = 0;

    // frames 0 and 1 swapped across trunks
    // Frame 0 restarts the context that frame 1 made by its miss, so both
    // leave well inside the timeout.
    exchange_key = random_key();
    g = exchange_frame(1, 256);
    send_trunk(g, 1);
    wait_ns(100.0);
    f = exchange_frame(0, 64);
    f.latency_probe = 1;
    send_trunk(f, 2);
    wait_egress_idle(1500.0, "swapped opening");
    if (f.out_stream != 2 || g.out_stream != 4 || g.out_start_ns < f.out_end_ns)
      fail($sformatf("swapped opening: frames 0 and 1 left on streams %0d and %0d, frame 1 at %.3f ns, frame 0 ended at %.3f ns",
                     f.out_stream, g.out_stream, g.out_start_ns, f.out_end_ns));
    send_in_order(2, 3, 3, 64);
    wait_egress_idle(500.0, "after swapped opening");

    // miss of a non-opening frame, then its successors in order
    exchange_key = random_key();
    send_in_order(50, 52, 0, 128);
    wait_egress_idle(6000.0, "miss case");
    send_in_order(53, 54, 1, 64);
    wait_egress_idle(500.0, "after miss");

    // SEQ_CNT restarts at 0 with SOFi3 on an existing context
    exchange_key = random_key();
    send_in_order(0, 4, 2, 64);
    wait_egress_idle(500.0, "restart opening");
    f = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 0, 64, 1'b0, 1'b1);
    send_trunk(f, 3);
    wait_ns(100.0);
    f = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 1, 64, 1'b0, 1'b0);
    send_trunk(f, 0);
    wait_ns(100.0);
    f = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 2, 64, 1'b0, 1'b0);
    send_trunk(f, 1);
    wait_egress_idle(500.0, "restart case");

    // responder's first frame: SOFi3, SEQ_CNT 0, First_Sequence clear
    exchange_key = random_key();
    for (int count = 0; count < 4; count++) begin
      f = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], 16'(count), 96, 1'b0,
                     count == 0);
      send_trunk(f, count % 4);
      wait_ns(100.0);
    end
    wait_egress_idle(500.0, "responder case");
    trunk_error_case();
    drain(3000.0);
    check_counters(0);

    ring_write(8'h04, 32'd16);
    replacement_case();
    late_opening_case();
    timeout_race_case();
    drain(3000.0);
    check_counters(0);
  endtask

  // WAY REPLACEMENT
  // Keys that differ by one value in both S_ID[23:16] and OX_ID[7:0] share
  // the set index (the XOR of the eight key bytes) but not the tag. If that
  // hash changes, E no longer replaces A and the case fails.
  task automatic replacement_case();
    bit [63:0] base;
    bit [63:0] keys [9];
    fc_frame kept;
    fc_frame lost_context;
    mark_counters();
    base = random_key();
    for (int k = 0; k < 9; k++)
      keys[k] = base ^ {8'(k + 1), 48'h0, 8'(k + 1)};

    // The first four openings leave no invalid way in the set, so A to D
    // (keys 4 to 7) then take its ways in pointer order, whatever it held.
    for (int k = 0; k < 8; k++) begin
      exchange_key = keys[k];
      send_trunk(exchange_frame(0, 64), k % 4);
      wait_egress_idle(500.0, "replacement openings");
    end

    // in-order hit on A, which writes E but leaves the pointer
    exchange_key = keys[4];
    send_trunk(exchange_frame(1, 64), 1);
    wait_egress_idle(500.0, "replacement hit");

    // E (key 8) opens in the full set and takes the way at the pointer, A's
    exchange_key = keys[8];
    send_trunk(exchange_frame(0, 64), 2);
    wait_egress_idle(500.0, "replacement opening");
    model.context_replaced(keys[4]);

    // B kept its context, A misses and waits for its timeout
    exchange_key = keys[5];
    kept = exchange_frame(1, 64);
    send_trunk(kept, 3);
    wait_egress_idle(1500.0, "replacement kept context");
    exchange_key = keys[4];
    lost_context = exchange_frame(2, 64);
    send_trunk(lost_context, 0);
    wait_egress_idle(1500.0, "replacement lost context");
    if (kept.out_stream != 3 || lost_context.out_stream != 4
        || lost_context.out_start_ns - lost_context.arrive_ns < model.timeout_min_ns)
      fail($sformatf("replacement: count 1 of B left on stream %0d, count 2 of A on stream %0d after %.1f ns. %s",
                     kept.out_stream, lost_context.out_stream, lost_context.out_start_ns - lost_context.arrive_ns,
                     "E must take A's way, as hits leave the pointer, so B cuts through on 3 and A misses and leaves on 4 at its timeout"));
    read_counters();
    expect_delta(4, 1, "HELD", "replacement");
    expect_delta(5, 1, "RELEASED", "replacement");
    expect_delta(6, 0, "LOST", "replacement");
    expect_delta(8, 0, "NOWAY", "replacement");
  endtask

  // MC3 late opening restarts
  // Count 1 is longer than the eight initial credits of stream 4, so it
  // stays open at the pins while the credits are withheld.
  task automatic late_opening_case();
    fc_frame count_one;
    fc_frame count_zero;
    fc_frame count_two;
    mark_counters();
    exchange_key = random_key();
    neighbor_hold_stream[4] = 1;
    count_one = exchange_frame(1, 512);
    send_trunk(count_one, 1);
    wait_core(620);
    if (!count_one.out_started)
      fail("MC3: count 1 did not start on stream 4 after its timeout");
    count_zero = exchange_frame(0, 64);
    send_trunk(count_zero, 0);
    wait_ns(150.0);
    neighbor_hold_stream[4] = 0;
    wait_egress_idle(800.0, "MC3 restart");
    if (count_zero.out_stream != 4 || count_zero.out_start_ns < count_one.out_end_ns)
      fail($sformatf("MC3: count 0 left on stream %0d at %.3f ns, expected on stream 4 behind count 1",
                     count_zero.out_stream, count_zero.out_start_ns));
    count_two = exchange_frame(2, 64);
    send_trunk(count_two, 1);
    wait_egress_idle(1500.0, "MC3 timeout");
    if (count_two.out_stream != 4)
      fail($sformatf("MC3: count 2 left on stream %0d", count_two.out_stream));
    read_counters();
    expect_delta(5, 3, "RELEASED", "MC3");
    expect_delta(6, 1, "LOST", "MC3");
    expect_delta(7, 0, "LATE", "MC3");
  endtask

  // MC5 late frame at a timeout jump
  // Counts 5 and 6 race the timeout, so the case judges them itself and
  // hands the LOST and LATE it read on to the model.
  bit [31:0] race_lost;
  bit [31:0] race_late;

  task automatic timeout_race(int offset, output bit late);
    fc_frame count_five;
    fc_frame count_six;
    bit [31:0] lost_after;
    bit [31:0] late_after;
    exchange_key = random_key();
    send_in_order(0, 4, 0, 64);
    wait_egress_idle(500.0, "MC5 opening");
    count_six = exchange_frame(6, 64);
    count_six.own_check = 1;
    count_five = exchange_frame(5, 64);
    count_five.own_check = 1;
    send_trunk(count_six, 0);
    wait_core(offset);
    send_trunk(count_five, 1);
    wait_egress_idle(1500.0, $sformatf("MC5 case at offset %0d", offset));
    read_counter(6, lost_after);
    ring_read(8'h17, late_after);
    late = late_after != race_late;
    if (count_five.out_stream != 1 || count_six.out_stream != 4)
      fail($sformatf("MC5 at offset %0d: counts 5 and 6 left on streams %0d and %0d", offset,
                     count_five.out_stream, count_six.out_stream));
    if (lost_after - race_lost != late_after - race_late || lost_after - race_lost > 1)
      fail($sformatf("MC5 at offset %0d: LOST rose by %0d and LATE by %0d", offset, lost_after - race_lost,
                     late_after - race_late));
    else if (!late && count_six.out_start_ns < count_five.out_end_ns)
      fail($sformatf("MC5 at offset %0d: count 6 started at %.3f ns before count 5 ended at %.3f ns", offset,
                     count_six.out_start_ns, count_five.out_end_ns));
    model.lost += longint'(lost_after - race_lost);
    model.late += longint'(late_after - race_late);
    race_lost = lost_after;
    race_late = late_after;
  endtask

  // The offsets of the case come first. The timeout also waits for the
  // window scan, so the offset then grows in steps of eight until count 5
  // passes as late, and the last step is swept cycle by cycle.
  task automatic timeout_race_case();
    bit late;
    int late_runs;
    int offset;
    late_runs = 0;
    read_counter(6, race_lost);
    ring_read(8'h17, race_late);
    for (offset = 224; offset <= 272; offset++) begin
      timeout_race(offset, late);
      late_runs += int'(late);
    end
    offset = 272;
    while (late_runs == 0 && offset < 512) begin
      offset += 8;
      timeout_race(offset, late);
      late_runs += int'(late);
    end
    if (late_runs == 0)
      fail("MC5: count 5 never passed as late, the timeout was not reached");
    else if (offset > 272)
      for (int step = offset - 7; step < offset; step++) begin
        timeout_race(step, late);
        late_runs += int'(late);
      end
    $display("MC5: count 5 passed as late at %0d offsets, the first coarse one %0d", late_runs, offset);
  endtask

  // TIMEOUT JUMP AND LOOKUPS OF THE EXCHANGE
  // Count 3 is held behind lost count 1, and count 2 arrives on another trunk
  // at a moment around count 3's timeout. Either the timeout comes first (E
  // jumps to 3, count 2 passes as late, LOST + 2) or the lookup does (E jumps
  // to 2, counts 2 and 3 leave on stream 4 in order, LOST + 1). Count 4 then
  // cuts through. The counters are read once for the whole sweep.
  task automatic lookup_race(int offset, inout int timeout_first, inout int lookup_first);
    fc_frame two;
    fc_frame three;
    fc_frame four;
    fc_frame frames [$];
    exchange_key = random_key();
    send_in_order(0, 0, 0, 64);
    wait_egress_idle(500.0, "lookup race opening");
    three = exchange_frame(3, 64);
    three.own_check = 1;
    two = exchange_frame(2, 64);
    two.own_check = 1;
    send_trunk(three, 1);
    wait_core(offset);
    send_trunk(two, 2);
    frames.push_back(two);
    frames.push_back(three);
    wait_frames_left(frames, 2.0 * model.timeout_max_ns + 500.0, $sformatf("lookup race at offset %0d", offset));
    four = exchange_frame(4, 64);
    four.own_check = 1;
    send_trunk(four, 3);
    wait_egress_idle(2.0 * model.timeout_max_ns + 500.0, $sformatf("lookup race at offset %0d, count 4", offset));
    if (two.out_stream == 2 && three.out_stream == 4)
      timeout_first++;
    else if (two.out_stream == 4 && three.out_stream == 4 && two.out_start_ns < three.out_start_ns)
      lookup_first++;
    else
      fail($sformatf("lookup race at offset %0d: counts 2 and 3 left on streams %0d and %0d, at %.3f and %.3f ns",
                     offset, two.out_stream, three.out_stream, two.out_start_ns, three.out_start_ns));
    if (four.out_stream != 3)
      fail($sformatf("lookup race at offset %0d: in-order count 4 left on stream %0d after %.1f ns, it must cut through",
                     offset, four.out_stream, four.out_start_ns - four.arrive_ns));
  endtask

  task automatic lookup_race_case();
    int timeout_first;
    int lookup_first;
    bit [31:0] lost_before;
    bit [31:0] late_before;
    bit [31:0] lost_after;
    bit [31:0] late_after;
    timeout_first = 0;
    lookup_first = 0;
    ring_write(8'h04, 32'd4);
    read_counter(6, lost_before);
    ring_read(8'h17, late_before);
    for (int moment = 0; moment < 32; moment++)
      lookup_race(40 + 4 * moment, timeout_first, lookup_first);
    read_counter(6, lost_after);
    ring_read(8'h17, late_after);
    if (lost_after - lost_before != 32'(2 * timeout_first + lookup_first) || late_after - late_before != 32'(timeout_first))
      fail($sformatf("lookup race: LOST rose by %0d and LATE by %0d, expected %0d and %0d from %0d timeouts first and %0d lookups first",
                     lost_after - lost_before, late_after - late_before, 2 * timeout_first + lookup_first,
                     timeout_first, timeout_first, lookup_first));
    $display("lookup race: timeout first at %0d moments, lookup first at %0d", timeout_first, lookup_first);
    model.lost += longint'(lost_after - lost_before);
    model.late += longint'(late_after - late_before);
    ring_write(8'h04, 32'd16);
  endtask

  // A miss holds count S, and an opening frame S + 5 restarts the exchange
  // ahead of it. At its timeout S leaves on stream 4, behind E, so E and
  // LOST stay as they are and S + 8 cuts through.
  task automatic restart_behind_case();
    fc_frame missed;
    fc_frame restart;
    fc_frame next_frame;
    fc_frame frames [$];
    bit [15:0] first;
    ring_write(8'h04, 32'd8);
    for (int round = 0; round < 4; round++) begin
      exchange_key = random_key();
      first = 16'(source.range(300, 65000));
      missed = exchange_frame(first, 64);
      send_trunk(missed, 1);
      while (missed.arrive_ns == 0)
        wait_ns(5.0);
      wait_ns(15.0);
      restart = make_frame(exchange_key[63:40], exchange_key[39:16], exchange_key[15:0], first + 16'd5, 64, 1'b0, 1'b1);
      frames.delete();
      frames.push_back(missed);
      frames.push_back(restart);
      send_trunk(restart, 2);
      for (int count = 6; count <= 7; count++) begin
        frames.push_back(exchange_frame(first + 16'(count), 64));
        send_trunk(frames[frames.size() - 1], 2);
      end
      wait_frames_left(frames, model.timeout_max_ns + 500.0, $sformatf("restart behind E, round %0d", round));
      next_frame = exchange_frame(first + 16'd8, 64);
      send_trunk(next_frame, 3);
      wait_egress_idle(model.timeout_max_ns + 500.0, $sformatf("restart behind E, round %0d, count S + 8", round));
      if (missed.out_stream != 4 || next_frame.out_stream != 3)
        fail($sformatf("restart behind E, round %0d: count S left on stream %0d and S + 8 on stream %0d after %.1f ns, S + 8 must cut through",
                       round, missed.out_stream, next_frame.out_stream, next_frame.out_start_ns - next_frame.arrive_ns));
    end
    ring_write(8'h04, 32'd16);
  endtask

  // Two copies of count 3 are held, counts 1 to 4 then leave in order, and
  // the copy left behind leaves at its timeout without moving E back from 5.
  task automatic duplicate_behind_case();
    fc_frame copies [2];
    fc_frame counts [$];
    fc_frame five;
    fc_frame frames [$];
    bit [31:0] lost_before;
    bit [31:0] lost_after;
    ring_write(8'h04, 32'd8);
    read_counter(6, lost_before);
    for (int round = 0; round < 4; round++) begin
      exchange_key = random_key();
      send_in_order(0, 0, 0, 64);
      wait_egress_idle(500.0, "duplicate opening");
      frames.delete();
      for (int copy = 0; copy < 2; copy++) begin
        copies[copy] = exchange_frame(3, 64);
        copies[copy].own_check = 1;
        send_trunk(copies[copy], 1 + copy);
        frames.push_back(copies[copy]);
      end
      while (copies[1].arrive_ns == 0)
        wait_ns(5.0);
      wait_ns(15.0);
      counts.delete();
      for (int count = 1; count <= 4; count++) begin
        if (count != 3) begin
          counts.push_back(exchange_frame(16'(count), 64));
          counts[counts.size() - 1].own_check = 1;
          frames.push_back(counts[counts.size() - 1]);
          send_trunk(counts[counts.size() - 1], count == 4 ? 3 : 0);
        end
      end
      wait_frames_left(frames, model.timeout_max_ns + 500.0, $sformatf("duplicate behind E, round %0d", round));
      five = exchange_frame(5, 64);
      five.own_check = 1;
      send_trunk(five, 1);
      wait_egress_idle(model.timeout_max_ns + 500.0, $sformatf("duplicate behind E, round %0d, count 5", round));
      if (counts[1].out_start_ns < counts[0].out_start_ns || counts[2].out_start_ns < counts[1].out_start_ns
          || (copies[0].out_start_ns > counts[2].out_start_ns && copies[1].out_start_ns > counts[2].out_start_ns))
        fail($sformatf("duplicate behind E, round %0d: counts 1 to 4 did not leave in order", round));
      if (copies[0].out_stream != 4 || copies[1].out_stream != 4 || five.out_stream != 1)
        fail($sformatf("duplicate behind E, round %0d: the copies of count 3 left on streams %0d and %0d, count 5 on stream %0d after %.1f ns, count 5 must cut through",
                       round, copies[0].out_stream, copies[1].out_stream, five.out_stream, five.out_start_ns - five.arrive_ns));
    end
    read_counter(6, lost_after);
    if (lost_after != lost_before)
      fail($sformatf("duplicate behind E: LOST rose by %0d, expected 0", lost_after - lost_before));
    ring_write(8'h04, 32'd16);
  endtask

  // Forty exchanges each hold one frame behind a lost count, arriving back
  // to back, so their timeouts fall due together. Each frame must leave
  // within 16 steps of its arrival plus the latency of a release, or within
  // the service of one timeout after the frame before it.
  task automatic timeouts_together();
    localparam int exchanges = 40;
    bit [63:0] keys [exchanges];
    fc_frame   held [exchanges];
    fc_frame   frames [$];
    realtime   service_ns;
    realtime   lone_ns;
    realtime   previous_ns;
    realtime   worst_ns;
    bit [31:0] lost_before;
    bit [31:0] lost_after;
    ring_write(8'h04, 32'd8);
    read_counter(6, lost_before);
    service_ns = 16.0 * core_period;
    lone_ns = (16.0 * 8.0 + 48.0) * core_period;
    for (int k = 0; k < exchanges; k++) begin
      exchange_key = random_key();
      keys[k] = exchange_key;
      send_trunk(exchange_frame(0, 64), k % 4);
    end
    wait_egress_idle(2000.0, "openings of timeouts together");
    for (int k = 0; k < exchanges; k++) begin
      exchange_key = keys[k];
      held[k] = exchange_frame(2, 64);
      held[k].own_check = 1;
      send_trunk(held[k], k % 4);
      frames.push_back(held[k]);
    end
    wait_frames_left(frames, 20000.0, "timeouts together");
    frames.sort(f) with (f.out_start_ns);
    previous_ns = 0;
    worst_ns = 0;
    foreach (frames[i]) begin
      realtime allowed;
      allowed = frames[i].arrive_ns + lone_ns;
      if (previous_ns + service_ns > allowed)
        allowed = previous_ns + service_ns;
      if (frames[i].out_stream != 4 || frames[i].out_start_ns > allowed + 0.001
          || frames[i].out_start_ns - frames[i].arrive_ns < model.timeout_min_ns)
        fail($sformatf("timeouts together: held frame %0d left on stream %0d %.1f ns after its arrival and %.1f ns after the one before, allowed %.1f and %.1f ns",
                       i, frames[i].out_stream, frames[i].out_start_ns - frames[i].arrive_ns,
                       frames[i].out_start_ns - previous_ns, lone_ns, service_ns));
      if (frames[i].out_start_ns - frames[i].arrive_ns > worst_ns)
        worst_ns = frames[i].out_start_ns - frames[i].arrive_ns;
      previous_ns = frames[i].out_start_ns;
    end
    $display("timeouts together: last of %0d held frames left %.1f ns after its arrival", exchanges, worst_ns);
    read_counter(6, lost_after);
    if (lost_after - lost_before != 32'(exchanges))
      fail($sformatf("timeouts together: LOST rose by %0d, expected %0d", lost_after - lost_before, exchanges));
    model.lost += longint'(lost_after - lost_before);
    ring_write(8'h04, 32'd16);
  endtask

  // A held frame falls due while three exchanges of its set send in-order
  // frames on trunks 1 to 3 and a fourth exchange sends on trunk 0, so its
  // context read meets lookups of its set in the pipeline and a busy table.
  // Keys that differ by one value in both S_ID[23:16] and OX_ID[7:0] share
  // the set index.
  task automatic timeout_under_load();
    bit [63:0] keys [5];
    fc_frame   held;
    realtime   allowed_ns;
    bit [31:0] lost_before;
    bit [31:0] lost_after;
    ring_write(8'h04, 32'd8);
    read_counter(6, lost_before);
    keys[0] = random_key();
    for (int k = 1; k < 4; k++)
      keys[k] = keys[0] ^ {8'(k), 48'h0, 8'(k)};
    keys[4] = random_key();
    for (int k = 0; k < 5; k++) begin
      exchange_key = keys[k];
      send_in_order(0, 0, k % 4, 64);
      wait_egress_idle(500.0, "openings under load");
    end
    exchange_key = keys[0];
    held = exchange_frame(2, 64);
    held.own_check = 1;
    send_trunk(held, 0);
    while (held.arrive_ns == 0)
      wait_ns(5.0);
    for (int k = 1; k < 5; k++) begin
      exchange_key = keys[k];
      send_in_order(1, 48, k % 4, 64);
    end
    wait_egress_idle(3000.0, "timeout under load");
    allowed_ns = (16.0 * 8.0 + 48.0 + 32.0) * core_period;
    $display("timeout under load: held frame left %.1f ns after its arrival", held.out_start_ns - held.arrive_ns);
    if (held.out_stream != 4 || held.out_start_ns - held.arrive_ns > allowed_ns)
      fail($sformatf("timeout under load: held frame left on stream %0d %.1f ns after its arrival, allowed %.1f ns",
                     held.out_stream, held.out_start_ns - held.arrive_ns, allowed_ns));
    read_counter(6, lost_after);
    if (lost_after - lost_before != 32'd1)
      fail($sformatf("timeout under load: LOST rose by %0d, expected 1", lost_after - lost_before));
    model.lost += longint'(lost_after - lost_before);
    ring_write(8'h04, 32'd16);
  endtask

  // A copy of count 2 is held early, and count 1 cuts through on trunk 0
  // with a second copy of 2 and count 3 right behind it on the same stream.
  // The broadcast of 2 at count 1's end waits behind a chain of 32 releases
  // of another exchange, so counts 2 and 3 have ended when it is served. The
  // held copy is then behind E and must leave without moving E back from 4,
  // so count 4 cuts through and LOST stays as it is.
  task automatic stale_broadcast_case();
    bit [63:0] chain_key;
    bit [63:0] stale_key;
    fc_frame   copy;
    fc_frame   counts [$];
    fc_frame   four;
    fc_frame   frames [$];
    bit [31:0] lost_before;
    bit [31:0] lost_after;
    ring_write(8'h04, 32'd32);
    read_counter(6, lost_before);
    for (int round = 0; round < 4; round++) begin
      chain_key = random_key();
      stale_key = random_key();
      exchange_key = chain_key;
      send_trunk(exchange_frame(0, 64), 3);
      exchange_key = stale_key;
      send_trunk(exchange_frame(0, 64), 0);
      wait_egress_idle(500.0, "stale broadcast openings");

      frames.delete();
      exchange_key = chain_key;
      for (int count = 2; count <= 33; count++) begin
        frames.push_back(exchange_frame(16'(count), 64));
        send_trunk(frames[frames.size() - 1], 1 + count % 3);
      end
      exchange_key = stale_key;
      copy = exchange_frame(2, 64);
      copy.own_check = 1;
      send_trunk(copy, 1);
      frames.push_back(copy);
      while (copy.arrive_ns == 0 || trunk_backlog(1) + trunk_backlog(2) + trunk_backlog(3) > 0)
        wait_ns(5.0);
      wait_ns(20.0);

      exchange_key = chain_key;
      frames.push_back(exchange_frame(1, 64));
      send_trunk(frames[frames.size() - 1], 3);
      wait_core(4 * round);
      exchange_key = stale_key;
      counts.delete();
      for (int count = 1; count <= 3; count++) begin
        counts.push_back(exchange_frame(16'(count), count == 1 ? 128 : 64));
        counts[counts.size() - 1].own_check = 1;
        send_trunk(counts[counts.size() - 1], 0);
        frames.push_back(counts[counts.size() - 1]);
      end
      wait_frames_left(frames, model.timeout_max_ns + 1000.0, $sformatf("stale broadcast, round %0d", round));

      four = exchange_frame(4, 64);
      four.own_check = 1;
      send_trunk(four, 1);
      wait_egress_idle(model.timeout_max_ns + 500.0, $sformatf("stale broadcast, round %0d, count 4", round));
      foreach (counts[i])
        if (counts[i].out_stream != 0 || (i > 0 && counts[i].out_start_ns < counts[i - 1].out_end_ns))
          fail($sformatf("stale broadcast, round %0d: count %0d left on stream %0d, counts 1 to 3 must cut through in order",
                         round, i + 1, counts[i].out_stream));
      if (copy.out_stream != 4 || four.out_stream != 1)
        fail($sformatf("stale broadcast, round %0d: the held copy of count 2 left on stream %0d, count 4 on stream %0d after %.1f ns, count 4 must cut through",
                       round, copy.out_stream, four.out_stream, four.out_start_ns - four.arrive_ns));
    end
    read_counter(6, lost_after);
    if (lost_after != lost_before)
      fail($sformatf("stale broadcast: LOST rose by %0d, expected 0", lost_after - lost_before));
    ring_write(8'h04, 32'd16);
  endtask

  // Count 2 is released by the broadcast at the end of count 1, and the
  // exchange then restarts at count 0 and holds count 2 again. That broadcast
  // was served long before, so the new count 2 waits for the new count 1
  // however long it is held.
  task automatic restart_replay_case();
    fc_frame early;
    fc_frame one;
    for (int round = 0; round < 2; round++) begin
      exchange_key = random_key();
      send_in_order(0, 0, 0, 64);
      wait_egress_idle(500.0, "replay opening");
      send_trunk(exchange_frame(2, 64), 1);
      wait_ns(60.0);
      send_trunk(exchange_frame(1, 64), 2);
      wait_egress_idle(800.0, "replay first release");

      send_trunk(exchange_frame(0, 64), 3);
      wait_egress_idle(500.0, "replay restart");
      early = exchange_frame(2, 64);
      early.own_check = 1;
      send_trunk(early, 1);
      wait_ns(600.0);
      if (early.out_started)
        fail($sformatf("restart replay, round %0d: count 2 left on stream %0d before count 1 arrived",
                       round, early.out_stream));

      one = exchange_frame(1, 64);
      one.own_check = 1;
      send_trunk(one, 2);
      wait_egress_idle(800.0, "restart replay");
      if (one.out_stream != 2 || early.out_stream != 4 || early.out_start_ns < one.out_end_ns)
        fail($sformatf("restart replay, round %0d: count 1 left on stream %0d, count 2 on stream %0d at %.3f ns, count 1 ended at %.3f ns",
                       round, one.out_stream, early.out_stream, early.out_start_ns, one.out_end_ns));
    end
  endtask

  // LINK DOWN
  // Frames in flight when a member goes down may be cut on it.
  function automatic void allow_ingress_cuts();
    foreach (ingress_pending[id])
      ingress_pending[id].cut_allowed = 1;
  endfunction

  // One long frame is on its member when the member's link goes down, either
  // stalled by withheld trunk_tx credits or still flowing. Exactly that frame
  // is cut and counted, and nothing of its discarded rest reaches trunk_tx.
  task automatic member_cut_case(int member, bit stalled);
    bit [63:0] key;
    fc_frame f;
    longint cut_before;
    bit [31:0] discarded_before;
    bit [31:0] discarded_after;
    key = random_key();
    while (select_member(exchange_hash(key[63:40], key[39:16], key[15:0]), weights_shadow, eligible_now()) != member)
      key = random_key();
    read_counter(2, discarded_before);
    cut_before = ingress_cut;
    fabric_hold_credit[member] = stalled;
    f = make_frame(key[63:40], key[39:16], key[15:0], 16'(member), 2176, 1'b1, 1'b0);
    send_port(f, member);
    wait_ns(stalled ? 400.0 : 100.0);
    if (!f.started || !ingress_pending.exists(f.id))
      fail($sformatf("member %0d cut: %s was not in flight inside the block", member, f.name()));
    f.cut_allowed = 1;
    trunk_link_up[member] = 0;
    update_eligibility();
    wait_ns(100.0);
    fabric_hold_credit[member] = 0;
    wait_ns(300.0);
    trunk_link_up[member] = 1;
    update_eligibility();
    drain(2000.0);
    if (ingress_pending.exists(f.id) || ingress_cut != cut_before + 1)
      fail($sformatf("member %0d cut: %s did not end at trunk_tx with eof and error", member, f.name()));
    read_counter(2, discarded_after);
    if (discarded_after != discarded_before + 1)
      fail($sformatf("member %0d cut: DISCARDED rose by %0d for one frame cut", member, discarded_after - discarded_before));
    $display("member %0d cut, %s: DISCARDED went from %0d to %0d", member, stalled ? "stalled" : "flowing",
             discarded_before, discarded_after);
  endtask

  task automatic run_link_down();
    longint in_words;
    longint out_words;
    longint cycles;
    longint frames_before;
    longint delivered_before;
    bit [31:0] discarded_before;

    stalled_member_case();

    // member 1 congested: a low threshold, and its credits come back slowly
    ring_write(8'h03, 32'd16);
    fabric_credit_gap[1] = 6;
    frames_before = trunk_frames[1];
    ingress_running = 1;
    wait_core(3000);
    ingress_running = 0;
    drain(10000.0);
    fabric_credit_gap[1] = 0;
    $display("member 1 took %0d of %0d frames while slow", trunk_frames[1] - frames_before, ingress_delivered);
    if (4 * (trunk_frames[1] - frames_before) >= ingress_delivered)
      fail("member 1 took a full share of frames while congested");
    read_counters();
    expect_counter(0, ingress_delivered, "FRAMES_IN");
    expect_counter(1, ingress_resteered, "RESTEERED");
    expect_counter(2, 0, "DISCARDED");
    ring_write(8'h03, 32'd96);

    // link of member 2 goes down under four-stream traffic
    ingress_running = 1;
    wait_core(1500);
    allow_ingress_cuts();
    member_changing = 1;
    trunk_link_up[2] = 0;
    update_eligibility();
    wait_ns(50.0);
    member_changing = 0;
    allow_ingress_cuts();
    wait_core(300);
    measure_window(2500, in_words, out_words, cycles);
    $display("FIGURE link_down_ingress_permille %0d", permille(in_words, cycles));
    if (permille(in_words, cycles) < 700)
      fail($sformatf("ingress fell to %0d per mille with three members up", permille(in_words, cycles)));
    frames_before = trunk_frames[2];
    trunk_link_up[2] = 1;
    update_eligibility();
    wait_core(3000);
    if (trunk_frames[2] == frames_before)
      fail("member 2 took no frame after its link came back");

    // enable bit of member 3 cleared under traffic
    allow_ingress_cuts();
    member_changing = 1;
    ring_write(8'h01, 32'h7);
    member_changing = 0;
    allow_ingress_cuts();
    wait_core(2000);
    frames_before = trunk_frames[3];
    ring_write(8'h01, 32'hF);
    wait_core(2000);
    if (trunk_frames[3] == frames_before)
      fail("member 3 took no frame after it was enabled again");
    ingress_running = 0;
    drain(5000.0);
    read_counters();
    expect_counter(0, ingress_delivered, "FRAMES_IN");
    if (longint'(counter[2]) < ingress_cut)
      fail($sformatf("DISCARDED is %0d, but %0d frames were cut at a member going down", counter[2], ingress_cut));
    $display("frames cut at a member going down: %0d", ingress_cut);

    // every member down: frames are discarded and counted
    discarded_before = counter[2];
    delivered_before = ingress_delivered;
    trunk_link_up = 4'h0;
    update_eligibility();
    wait_ns(100.0);
    for (int s = 0; s < 4; s++) begin
      bit [63:0] key;
      fc_frame f;
      key = random_key();
      f = make_frame(key[63:40], key[39:16], key[15:0], 16'(s), 64 + 100 * s, 1'b1, 1'b0);
      f.cut_allowed = 1;
      send_port(f, s);
    end
    wait_ns(400.0);
    if (ingress_delivered != delivered_before)
      fail("a frame left on a trunk while every member was down");
    trunk_link_up = 4'hF;
    update_eligibility();
    wait_ns(100.0);
    ingress_probes(4);
    drain(2000.0);
    read_counters();
    expect_counter(2, longint'(discarded_before) + 4, "DISCARDED");
    expect_counter(0, ingress_delivered, "FRAMES_IN");

    // a frame cut on each member in turn
    for (int member = 0; member < 4; member++) begin
      member_cut_case(member, 1'b1);
      member_cut_case(member, 1'b0);
    end
    freed_member_case();
    freed_fuller_member_case();
  endtask

  // RING
  task automatic run_ring();
    bit served;
    bit [31:0] value;
    bit [31:0] first;
    bit [3:0] reply_opcode;
    bit [31:0] reply_data;

    // reset values and identity
    ring_expect(8'h00, 32'hFFFFFFFF, 32'h524F4201);
    ring_expect(8'h01, 32'hF, 32'hF);
    ring_expect(8'h02, 32'hFFFF, 32'h1111);
    ring_expect(8'h03, 32'hFF, 32'd48);
    ring_expect(8'h04, 32'hFFFF, 32'd256);
    ring_expect(8'h05, 32'h1F, 32'h1F);
    for (int a = 'h10; a <= 'h1A; a++)
      ring_expect(8'(a), 32'hFFFFFFFF, 32'h0);

    // writes and read-back
    ring_write(8'h02, 32'h0000_2131);
    ring_expect(8'h02, 32'hFFFF, 32'h2131);
    ring_write(8'h03, 32'd40);
    ring_expect(8'h03, 32'hFF, 32'd40);
    ring_write(8'h04, 32'h0000_1234);
    ring_expect(8'h04, 32'hFFFF, 32'h1234);
    ring_write(8'h01, 32'h0000_000B);
    ring_expect(8'h01, 32'hF, 32'hB);
    ring_write(8'h00, 32'h1234_5678);
    ring_expect(8'h00, 32'hFFFFFFFF, 32'h524F4201);
    ring_write(8'h07, 32'hFFFF_FFFF);
    ring_expect(8'h07, 32'hFFFFFFFF, 32'h0);
    ring_expect(8'h40, 32'hFFFFFFFF, 32'h0);
    trunk_link_up[3] = 0;
    wait_ns(50.0);
    ring_expect(8'h05, 32'h1F, 32'h17);
    trunk_link_up[3] = 1;
    ring_write(8'h01, 32'hF);
    ring_write(8'h03, 32'd96);
    ring_write(8'h04, 32'd256);

    // steering follows MEMBER_ENABLE and WEIGHTS
    ring_write(8'h01, 32'hB);
    ingress_probes(12);
    ring_write(8'h02, 32'h0000_3051);
    ingress_probes(12);
    ring_write(8'h01, 32'hF);
    ring_write(8'h02, 32'h0000_1F11);
    hash_probes();
    ring_write(8'h02, 32'h0000_1111);
    weight_sum_case();
    own_stream_member_case();

    // packets for other nodes and other opcodes pass unchanged
    ring_access(4'h3, 4'h2, 8'h00, 32'hDEAD_BEEF, reply_opcode, reply_data);
    if (reply_opcode != 4'h2 || reply_data != 32'hDEAD_BEEF)
      fail("ring: a packet for another node was changed");
    ring_access(ring_node_id, 4'h5, 8'h00, 32'h0102_0304, reply_opcode, reply_data);
    if (reply_opcode != 4'h5 || reply_data != 32'h0102_0304)
      fail("ring: a packet with an unknown opcode was changed");

    // packets back to back, and the spacing of a read behind a write
    ring_burst(served);
    ring_expect(8'h03, 32'hFF, served ? 32'd50 : 32'd96);
    ring_spacing(8'd60);
    ring_expect(8'h03, 32'hFF, 32'd60);
    ring_write(8'h03, 32'd96);

    // counters and SNAPSHOT under traffic
    new_pools();
    ingress_running = 1;
    egress_running = 1;
    wait_core(1500);
    ring_write(8'h1F, 32'h1);
    ring_read(8'h10, first);
    if (first == 0)
      fail("ring: FRAMES_IN is 0 under traffic");
    wait_core(500);
    ring_read(8'h10, value);
    if (value != first)
      fail($sformatf("ring: FRAMES_IN changed from %0d to %0d without a SNAPSHOT", first, value));
    ring_read(8'h13, value);
    if (value == 0)
      fail("ring: CUT_THROUGH is 0 under traffic");
    ring_write(8'h1F, 32'h1);
    ring_read(8'h10, value);
    if (value <= first)
      fail("ring: FRAMES_IN did not advance at the next SNAPSHOT");
    ring_write(8'h02, 32'h0000_1111);
    ring_expect(8'h02, 32'hFFFF, 32'h1111);
    ingress_running = 0;
    egress_running = 0;
    drain(10000.0);
    check_counters(0);

    // accesses during a core reset are not served
    rst_core_n = 0;
    core_reset_ns = $realtime;
    wait_ns(20.0);
    ring_access(ring_node_id, 4'h2, 8'h00, 32'h0, reply_opcode, reply_data);
    if (reply_opcode != 4'hE || reply_data != 32'h0)
      fail($sformatf("ring: read during core reset answered %0h %08h, expected E", reply_opcode, reply_data));
    ring_access(ring_node_id, 4'h1, 8'h02, 32'h0000_4444, reply_opcode, reply_data);
    if (reply_opcode != 4'hD || reply_data != 32'h0000_4444)
      fail($sformatf("ring: write during core reset answered %0h %08h, expected D", reply_opcode, reply_data));
    rst_core_n = 1;
    core_release_ns = $realtime;
    model.clear();
    wait_port_ready(2000.0);
    ring_expect(8'h02, 32'hFFFF, 32'h1111);
    ring_expect(8'h05, 32'h10, 32'h10);
    ring_core_resets();
  endtask

  // RESETS
  task automatic relax_all_in_flight();
    frame_queue queue;
    foreach (ingress_pending[id])
      ingress_pending[id].cut_allowed = 1;
    foreach (egress_pending[id])
      relax_frame(egress_pending[id]);
    for (int t = 0; t < 4; t++) begin
      if (present(trunk_current[t]))
        relax_frame(trunk_current[t]);
      queue = trunk_queue[t];
      foreach (queue.items[i])
        relax_frame(queue.items[i]);
    end
  endtask

  task automatic run_reset(string domain);
    realtime assert_ns;
    longint delivered_before;
    longint egress_before;
    longint cut_before;
    longint ingress_cut_before;
    frame_queue queue;
    fc_frame held_frame;
    ring_write(8'h03, 32'd80);
    new_pools();
    if (domain == "trunk")
      egress_trunk_enable = 4'b1101;
    exchange_key = random_key();
    send_in_order(0, 0, 0, 64);
    ingress_running = 1;
    egress_running = 1;
    wait_core(1350 + source.range(0, 300));

    // A held frame cut by the trunk reset keeps its place and leaves with error.
    if (domain == "trunk") begin
      held_frame = exchange_frame(2, 2176);
      held_frame.must_leave = 1;
      send_trunk(held_frame, 1);
    end
    wait_core(150);

    // assert in mid-traffic
    egress_running = 0;
    relax_all_in_flight();
    new_pools();
    assert_ns = $realtime;
    cut_before = egress_cut + egress_dropped;
    ingress_cut_before = ingress_cut;
    case (domain)
      "core": begin
        rst_core_n = 0;
        core_reset_ns = $realtime;
      end
      "port": begin
        rst_port_n = 0;
        port_reset_ns = $realtime;
      end
      "trunk": begin
        rst_trunk_n = 0;
        trunk_reset_ns = $realtime;
      end
      default: begin
        rst_ring_n = 0;
        ring_reset_ns = $realtime;
        ring_check_on = 0;
      end
    endcase
    if (domain == "ring") begin
      wait_ns(3.0 * ring_period);
      ring_send(ring_node_id, 4'h2, 8'h00, 32'h0);
      if (ring_replies.size() > 0)
        fail("ring: a packet passed the node during the ring reset");
    end
    wait_ns(150.0);
    relax_all_in_flight();

    // frames not yet sent are dropped, so that the first ones after the reset are checked in full
    for (int t = 0; t < 4; t++) begin
      queue = trunk_queue[t];
      queue.items.delete();
    end
    if (domain == "core") begin
      model.clear();
      member_enable_shadow = 4'hF;
      weights_shadow = 16'h1111;
      timeout_shadow = 16'd256;
      set_timeout_bounds();
    end
    delivered_before = ingress_delivered;
    egress_before = egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] + egress_frames[4];

    // release and resume
    case (domain)
      "core": begin
        rst_core_n = 1;
        core_release_ns = $realtime;
      end
      "port": rst_port_n = 1;
      "trunk": rst_trunk_n = 1;
      default: begin
        rst_ring_n = 1;
        wait_ns(3.0 * ring_period);
        ring_check_on = 1;
        ring_check_from = ring_cycle + 8;
      end
    endcase
    egress_running = 1;
    egress_trunk_enable = 4'hF;
    if (domain == "trunk") begin
      wait_ns(60.0);
      send_trunk(exchange_frame(1, 64), 2);
      wait_ns(60.0);
      send_trunk(exchange_frame(3, 64), 3);
    end
    if (domain == "ring") begin
      ring_expect(8'h03, 32'hFF, 32'd80);
      ring_expect(8'h00, 32'hFFFFFFFF, 32'h524F4201);
    end else begin
      wait_port_ready(2000.0);
      if (domain == "core") begin
        int sweep_cycles;
        sweep_cycles = int'(($realtime - core_release_ns) / core_period);
        $display("port_rx_ready rose %0d core cycles after the core reset ended", sweep_cycles);
        if (sweep_cycles > 320)
          fail($sformatf("port_rx_ready rose %0d core cycles after the core reset, the sweep takes 256", sweep_cycles));
      end
      if (domain == "core")
        ring_expect(8'h03, 32'hFF, 32'd48);
      else
        ring_expect(8'h03, 32'hFF, 32'd80);
    end
    wait_core(2500);
    ingress_running = 0;
    egress_running = 0;
    drain(15000.0);
    if (ingress_delivered == delivered_before)
      fail("no ingress frame passed after the reset");
    if (egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] + egress_frames[4] == egress_before)
      fail("no egress frame passed after the reset");
    read_counters();
    if (domain == "core" && longint'(counter[0]) > ingress_delivered - delivered_before + 8)
      fail("FRAMES_IN kept counts from before the core reset");
    if ((domain == "trunk" || domain == "port") && longint'(counter[2]) < ingress_cut - ingress_cut_before)
      fail($sformatf("DISCARDED is %0d, but %0d ingress frames were cut off by the reset", counter[2],
                     ingress_cut - ingress_cut_before));
    if ((domain == "trunk" || domain == "port") && longint'(counter[10]) < egress_cut + egress_dropped - cut_before)
      fail($sformatf("CUT_OFF is %0d, but %0d egress frames were ended with error or left unfinished by the reset",
                     counter[10], egress_cut + egress_dropped - cut_before));
    $display("reset of %s domain at %.1f ns: %0d ingress and %0d egress frames cut, %0d left unfinished",
             domain, assert_ns, ingress_cut, egress_cut, egress_dropped);
    if (domain == "trunk") begin
      overlapping_resets();
      held_frame_cut_twice();
    end
    if (domain == "core" || domain == "trunk")
      reset_together(domain);
    if (domain == "trunk")
      trunk_reset_sweep();
    if (domain == "port")
      neighbor_resets();
    if (domain == "port")
      ready_drops();
    if (domain == "ring")
      ring_release_cuts();
  endtask

  // Packets cut by the release of the ring reset. The node takes symbols
  // again from the third clk_ring edge after rst_ring_n rises. A packet with
  // one to five symbols ahead of that edge must leave nothing, and one that
  // starts at that edge must pass whole.
  task automatic ring_release_cuts();
    bit [7:0]  symbols [6];
    bit [47:0] packet;
    longint    symbols_before;
    longint    symbols_start;
    symbols_start = ring_out_symbols;
    symbols = '{8'h32, 8'h01, 8'h5A, 8'hC3, 8'h0F, 8'hF0};
    packet = {symbols[0], symbols[1], symbols[2], symbols[3], symbols[4], symbols[5]};
    for (int lead = 0; lead < 6; lead++) begin
      @(posedge clk_ring);
      #(drive_delay);
      rst_ring_n = 0;
      ring_reset_ns = $realtime;
      ring_check_on = 0;
      ring_check_from = ring_cycle + 1000;
      repeat (4)
        @(posedge clk_ring);
      symbols_before = ring_out_symbols;
      ring_replies.delete();

      // symbol i is sampled at edge 3 + i, and rst_ring_n rises 1 ns after edge lead
      for (int edge_number = 0; edge_number < 30; edge_number++) begin
        @(posedge clk_ring);
        if (edge_number == lead) begin
          rst_ring_n <= #1.0 1'b1;
          ring_check_on <= #1.0 1'b1;
        end
        if (edge_number >= 2 && edge_number < 8) begin
          ring_in_frame <= #(drive_delay) 1'b1;
          ring_in_data <= #(drive_delay) symbols[edge_number - 2];
        end else begin
          ring_in_frame <= #(drive_delay) 1'b0;
          ring_in_data <= #(drive_delay) 8'h00;
        end
      end

      if (lead == 0 && (ring_out_symbols - symbols_before != 6 || ring_replies.size() != 1
                        || ring_replies[0] != packet))
        fail($sformatf("ring: a packet that began in the first cycle after the ring reset left as %0d symbols",
                       ring_out_symbols - symbols_before));
      if (lead > 0 && ring_out_symbols != symbols_before)
        fail($sformatf("ring: a packet with %0d symbols ahead of the ring reset's release left %0d symbols",
                       lead, ring_out_symbols - symbols_before));
    end
    $display("ring reset releases: %0d symbols left the node for 6 packets, 6 expected",
             ring_out_symbols - symbols_start);
    ring_check_from = ring_cycle + 8;
    ring_expect(8'h00, 32'hFFFFFFFF, 32'h524F4201);
  endtask

  // REGISTER ACCESS ACROSS A CORE RESET
  // rst_core_n goes low for width ns, start ns after the clk_ring edge at
  // which the call is made. The release time is left alone, because
  // port_rx_ready can still be high for a few cycles after a pulse this short.
  task automatic core_reset_pulse(realtime start, realtime width);
    fork
      begin
        #(start);
        rst_core_n = 0;
        core_reset_ns = $realtime;
        #(width);
        rst_core_n = 1;
      end
    join_none
  endtask

  function automatic void core_registers_reset();
    model.clear();
    member_enable_shadow = 4'hF;
    weights_shadow = 16'h1111;
    timeout_shadow = 16'd256;
    set_timeout_bounds();
  endfunction

  // A write of TIMEOUT whose symbol 0 the node samples 4.2 to 4.8 ring
  // cycles before rst_core_n falls for 0.3 to 4 ns. A write answered 0xD must
  // leave TIMEOUT at its reset value, and one answered 0x9 may be undone by
  // the reset. A read of TIMEOUT follows ten idle cycles behind the write,
  // 10.4 to 11.8 ring cycles after rst_core_n rises, and must be served.
  task automatic ring_reset_writes();
    bit [47:0] packets [5];
    int        gaps [5];
    bit [47:0] write_reply;
    bit [47:0] read_reply;
    bit [31:0] value;
    realtime   offset;
    realtime   width;
    int        refused;
    refused = 0;
    foreach (gaps[p])
      gaps[p] = 1;
    gaps[0] = 10;
    for (int k = 0; k < 8; k++) begin
      offset = 4.2 + 0.6 * real'(k) / 7.0;
      width = 0.3 + 3.7 * real'((3 * k) % 8) / 7.0;
      value = 32'h0140 + 32'(k);
      packets = '{{ring_node_id, 4'h1, 8'h04, value}, {ring_node_id, 4'h2, 8'h04, 32'h0}, '0, '0, '0};

      // symbol 0 is sampled two clk_ring edges after this one
      @(posedge clk_ring);
      core_reset_pulse((2.0 + offset) * ring_period, width);
      ring_train(packets, gaps, 2);
      core_registers_reset();
      if (ring_replies.size() != 2) begin
        fail($sformatf("ring: %0d packets came back from a write and a read across a core reset", ring_replies.size()));
        continue;
      end
      write_reply = ring_replies.pop_front();
      read_reply = ring_replies.pop_front();
      if (read_reply[43:40] != 4'hA) begin
        fail($sformatf("ring: read of TIMEOUT after a core reset answered %0h", read_reply[43:40]));
      end else if (write_reply[43:40] == 4'hD) begin
        refused++;
        if (read_reply[15:0] != 16'd256)
          fail($sformatf("ring: write of TIMEOUT %0.2f ring cycles before a core reset answered D, but TIMEOUT reads %0d",
                         offset, read_reply[15:0]));
      end else if (write_reply[43:40] == 4'h9) begin
        if (read_reply[15:0] != value[15:0] && read_reply[15:0] != 16'd256)
          fail($sformatf("ring: write of TIMEOUT %0.2f ring cycles before a core reset answered 9, but TIMEOUT reads %0d",
                         offset, read_reply[15:0]));
      end else begin
        fail($sformatf("ring: write of TIMEOUT across a core reset answered %0h", write_reply[43:40]));
      end
    end
    $display("ring writes across a core reset: %0d of 8 refused", refused);
  endtask

  // Reads of WEIGHTS with a core reset of 0.1 to 0.7 ns that falls anywhere
  // from the sampling of symbol 0 until symbol 0 leaves. Each read must be
  // refused, or answered with the value written before it.
  task automatic ring_reset_reads();
    bit [3:0]  reply_opcode;
    bit [31:0] reply_data;
    bit [31:0] value;
    realtime   offset;
    realtime   width;
    int        served;
    served = 0;
    for (int k = 0; k < 30; k++) begin
      offset = 0.25 * real'(k);
      width = 0.1 + 0.6 * real'((7 * k) % 10) / 9.0;
      value = 32'h2009 + 32'(k % 11);
      ring_write(8'h02, value);

      @(posedge clk_ring);
      core_reset_pulse((2.0 + offset) * ring_period, width);
      ring_access(ring_node_id, 4'h2, 8'h02, 32'h0, reply_opcode, reply_data);
      core_registers_reset();
      if (reply_opcode == 4'hA) begin
        served++;
        if (reply_data != value)
          fail($sformatf("ring: read of WEIGHTS with a core reset %0.2f ring cycles after symbol 0 answered A with %08h, written %08h",
                         offset, reply_data, value));
      end else if (reply_opcode == 4'hE) begin
        if (reply_data != 32'h0)
          fail($sformatf("ring: refused read of WEIGHTS came back with data %08h", reply_data));
      end else begin
        fail($sformatf("ring: read of WEIGHTS across a core reset answered %0h", reply_opcode));
      end
    end
    $display("ring reads across a core reset: %0d of 30 served", served);
  endtask

  task automatic ring_core_resets();
    ring_reset_writes();
    ring_reset_reads();
    wait_port_ready(2000.0);
    ring_expect(8'h02, 32'hFFFF, 32'h1111);
  endtask

  // CONGESTION AT THE RESET VALUES
  // Member 2's fabric grants only its initial credits while two-word frames
  // that hash to member 2 keep coming on stream 0. The member holds at most
  // nine of them (72 beats), and the rest must be re-steered.
  task automatic stalled_member_case();
    bit [63:0] key;
    fc_frame   frames [$];
    fc_frame   f;
    int        waiting;
    fabric_hold_credit[2] = 1;
    for (int i = 0; i < 24; i++) begin
      key = key_for_member(2, weights_shadow);
      f = make_frame(key[63:40], key[39:16], key[15:0], 16'(i), 64, 1'b1, 1'b0);
      frames.push_back(f);
      send_port(f, 0);
    end
    wait_ns(1500.0);
    waiting = 0;
    foreach (frames[i])
      if (!ingress_member.exists(frames[i].id))
        waiting++;
    $display("stalled member 2: %0d of 24 frames still inside the block", waiting);
    if (waiting > 9)
      fail($sformatf("stalled member 2: %0d frames wait behind it, it holds at most 9", waiting));
    fabric_hold_credit[2] = 0;
    drain(3000.0);
  endtask

  // The neighbor on the port side resets under egress traffic, with
  // port_tx_ready low for one to four port cycles. Words sent before its
  // ready rose are lost, which includes those that it samples at the first
  // edge after the rise, and afterwards every word must belong to a frame
  // that starts with sof on its stream.
  task automatic neighbor_resets();
    longint dropped_before;
    dropped_before = egress_dropped;
    new_pools();
    egress_running = 1;
    wait_core(600);
    for (int dip = 0; dip < 16; dip++) begin
      @(posedge clk_port);
      #(drive_delay);
      relax_all_in_flight();
      new_pools();
      neighbor_down = 1;
      port_tx_ready = 0;
      repeat (1 + dip % 4)
        @(posedge clk_port);
      #(drive_delay);
      port_tx_ready = 1;
      @(posedge clk_port);
      #(drive_delay);
      neighbor_down = 0;
      wait_ns(60.0 + 7.0 * dip);
    end
    egress_running = 0;
    drain(5000.0);
    $display("neighbor resets: %0d egress frames left unfinished in 16 resets", egress_dropped - dropped_before);
  endtask

  // Short trunk resets under two-word frames on every trunk, so that the
  // resets cut frames at many different beats of a word. Each cut frame must
  // still be ended by one eof word with error, and no other frame may start
  // inside it.
  task automatic trunk_reset_sweep();
    frame_queue queue;
    longint cut_before;
    cut_before = egress_cut;
    egress_fixed_length = 64;
    for (int round = 0; round < 24; round++) begin
      new_pools();
      egress_running = 1;
      wait_ns(150.0 + 0.1 * round);
      egress_running = 0;
      relax_all_in_flight();
      rst_trunk_n = 0;
      trunk_reset_ns = $realtime;
      wait_ns(20.0);
      relax_all_in_flight();
      for (int t = 0; t < 4; t++) begin
        queue = trunk_queue[t];
        queue.items.delete();
      end
      rst_trunk_n = 1;
      drain(3000.0);
    end
    egress_fixed_length = 0;
    $display("trunk reset sweep: %0d egress frames cut in 24 resets", egress_cut - cut_before);
  endtask

  // Core and trunk reset together in mid-traffic, and the named one released
  // 120 ns before the other. Each FIFO side must wait for the other side's
  // release, so all four trunks carry traffic again afterwards.
  task automatic reset_together(string first);
    longint delivered_before;
    longint egress_before;
    frame_queue queue;
    new_pools();
    ingress_running = 1;
    egress_running = 1;
    wait_core(1000 + source.range(0, 300));

    // assert both in mid-traffic
    egress_running = 0;
    relax_all_in_flight();
    new_pools();
    rst_core_n = 0;
    core_reset_ns = $realtime;
    rst_trunk_n = 0;
    trunk_reset_ns = $realtime;
    wait_ns(150.0);
    relax_all_in_flight();
    for (int t = 0; t < 4; t++) begin
      queue = trunk_queue[t];
      queue.items.delete();
    end
    model.clear();
    member_enable_shadow = 4'hF;
    weights_shadow = 16'h1111;
    timeout_shadow = 16'd256;
    set_timeout_bounds();
    delivered_before = ingress_delivered;
    egress_before = egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] + egress_frames[4];

    // release one, then the other
    if (first == "core") begin
      rst_core_n = 1;
      core_release_ns = $realtime;
      wait_ns(120.0);
      rst_trunk_n = 1;
    end else begin
      rst_trunk_n = 1;
      wait_ns(120.0);
      rst_core_n = 1;
      core_release_ns = $realtime;
    end
    egress_running = 1;
    wait_port_ready(2000.0);
    wait_core(2500);
    ingress_running = 0;
    egress_running = 0;
    drain(15000.0);
    if (ingress_delivered == delivered_before)
      fail($sformatf("no ingress frame passed after the core and trunk reset, %s released first", first));
    if (egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] + egress_frames[4] == egress_before)
      fail($sformatf("no egress frame passed after the core and trunk reset, %s released first", first));
    read_counters();
    if (longint'(counter[0]) > ingress_delivered - delivered_before + 8)
      fail("FRAMES_IN kept counts from before the core and trunk reset");
    $display("core and trunk reset together, %s released first: %0d ingress and %0d egress frames after it",
             first, ingress_delivered - delivered_before,
             egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] + egress_frames[4] - egress_before);
  endtask

  // The port neighbor lowers port_tx_ready for one to twenty port cycles at
  // random moments, 60 times, under in-order frames on all four trunks, one
  // exchange a trunk, and then 60 times in quick succession. A frame whose sof reached the pins before ready fell may
  // lose its rest. Every other frame must leave whole and in its order, so
  // none is relaxed. The neighbor ignores words while it is down, so the sof
  // words on the pins then are watched here and their frames may be cut.
  bit     drop_watch_on = 0;
  longint drop_watch_frames = 0;

  task automatic drop_watch();
    while (drop_watch_on) begin
      @(posedge clk_port);
      if (neighbor_down && checking)
        for (int lane = 0; lane < 2; lane++)
          if (port_tx_valid[lane] === 1'b1 && port_tx_sof[lane] === 1'b1) begin
            byte unsigned head [$];
            fc_frame f;
            string message;
            for (int b = 0; b < 32; b++)
              head.push_back(port_tx_data[256*lane + 8*b +: 8]);
            f = find_frame(head);
            if (present(f) && egress_pending.exists(f.id) && !f.out_started) begin
              message = model.output_start(f, int'(port_tx_stream[3*lane +: 3]), $realtime);
              if (message != "")
                fail(message);
              f.out_started = 1;
              f.cut_allowed = 1;
              egress_closed(f);
              egress_pending.delete(f.id);
              drop_watch_frames++;
            end
          end
    end
  endtask

  task automatic ready_drops();
    bit [63:0] keys [4];
    bit [15:0] counts [4];
    longint    whole_before;
    longint    dropped_before;
    longint    whole;
    for (int t = 0; t < 4; t++) begin
      keys[t] = random_key();
      counts[t] = 0;
    end
    whole_before = egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] - egress_cut;
    dropped_before = egress_dropped;
    drop_watch_frames = 0;
    drop_watch_on = 1;
    fork
      drop_watch();
    join_none
    for (int drop = 0; drop < 60; drop++) begin
      int gap;
      gap = source.range(2, 12);
      for (int step = 0; step < gap; step++) begin
        for (int t = 0; t < 4; t++)
          while (trunk_backlog(t) < 2) begin
            send_trunk(make_frame(keys[t][63:40], keys[t][39:16], keys[t][15:0], counts[t], random_length(),
                                  1'b1, 1'b0), t);
            counts[t]++;
          end
        wait_ns(20.0);
      end
      @(posedge clk_port);
      #(drive_delay);
      neighbor_down = 1;
      port_tx_ready = 0;
      repeat (source.range(1, 20))
        @(posedge clk_port);
      #(drive_delay);
      port_tx_ready = 1;
      @(posedge clk_port);
      #(drive_delay);
      neighbor_down = 0;
    end
    drain(5000.0);

    // Four-word frames on two trunks, and ready sampled high at only two edges
    // between drops, so that ready falls again while the port still holds a
    // word of a frame whose first words it has just sent.
    for (int drop = 0; drop < 60; drop++) begin
      for (int t = 0; t < 2; t++)
        while (trunk_backlog(t) < 4) begin
          send_trunk(make_frame(keys[t][63:40], keys[t][39:16], keys[t][15:0], counts[t], 128, 1'b1, 1'b0), t);
          counts[t]++;
        end
      @(posedge clk_port);
      #(drive_delay);
      neighbor_down = 1;
      port_tx_ready = 0;
      repeat (source.range(4, 10))
        @(posedge clk_port);
      #(drive_delay);
      port_tx_ready = 1;
      @(posedge clk_port);
      #(drive_delay);
      neighbor_down = 0;
      repeat (source.range(0, 2))
        @(posedge clk_port);
    end
    drain(5000.0);
    drop_watch_on = 0;
    whole = egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] - egress_cut - whole_before;
    $display("ready drops: %0d frames whole, %0d cut after their sof reached the pins, in 120 drops",
             whole, egress_dropped - dropped_before + drop_watch_frames);
  endtask

  // One long frame on every port stream and every trunk, cut by a trunk reset
  // and a port reset 1 to 40 core cycles apart, four rounds with the trunk
  // reset first and two with the port reset first. DISCARDED and CUT_OFF must
  // count every frame that did not pass whole exactly once.
  // Held frames of earlier cases may still leave on stream 4, so whole frames
  // are counted on streams 0 to 3 only, with the cut ones counted here as the
  // neighbor takes them.
  bit     reset_watch_on = 0;
  longint reset_watch_cut = 0;

  task automatic reset_watch();
    while (reset_watch_on) begin
      @(posedge clk_port);
      if (checking && rst_port_n === 1'b1 && !neighbor_down)
        for (int lane = 0; lane < 2; lane++)
          if (port_tx_valid[lane] === 1'b1 && port_tx_eof[lane] === 1'b1 && port_tx_error[lane] === 1'b1
              && port_tx_stream[3*lane +: 3] < 3'd4)
            reset_watch_cut++;
    end
  endtask

  task automatic overlapping_resets();
    reset_watch_on = 1;
    fork
      reset_watch();
    join_none
    for (int round = 0; round < 6; round++) begin
      bit        trunk_first;
      int        apart;
      bit [31:0] discarded_before;
      bit [31:0] cut_off_before;
      bit [31:0] discarded;
      bit [31:0] cut_off;
      longint    in_before;
      longint    out_before;
      longint    in_cut;
      longint    out_cut;
      trunk_first = (round % 3) != 2;
      apart = source.range(1, 40);
      read_counter(2, discarded_before);
      read_counter(10, cut_off_before);
      in_before = ingress_delivered - ingress_cut;
      out_before = egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] - reset_watch_cut;
      for (int s = 0; s < 4; s++) begin
        bit [63:0] key;
        key = random_key();
        send_port(make_frame(key[63:40], key[39:16], key[15:0], 16'(source.next()), 2176, 1'b1, 1'b0), s);
      end
      for (int t = 0; t < 4; t++) begin
        bit [63:0] key;
        key = random_key();
        send_trunk(make_frame(key[63:40], key[39:16], key[15:0], 16'd0, 2176, 1'b1, 1'b0), t);
      end
      wait_ns(60.0 + 0.5 * real'(source.range(0, 80)));
      relax_all_in_flight();
      if (trunk_first) begin
        rst_trunk_n = 0;
        trunk_reset_ns = $realtime;
      end else begin
        rst_port_n = 0;
        port_reset_ns = $realtime;
      end
      wait_core(apart);
      if (trunk_first) begin
        rst_port_n = 0;
        port_reset_ns = $realtime;
      end else begin
        rst_trunk_n = 0;
        trunk_reset_ns = $realtime;
      end
      wait_ns(150.0);
      relax_all_in_flight();
      rst_trunk_n = 1;
      rst_port_n = 1;
      wait_port_ready(2000.0);
      drain(5000.0);
      read_counter(2, discarded);
      read_counter(10, cut_off);
      in_cut = 4 - (ingress_delivered - ingress_cut - in_before);
      out_cut = 4 - (egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3] - reset_watch_cut
                     - out_before);
      if (longint'(discarded - discarded_before) != in_cut)
        fail($sformatf("%s reset first by %0d core cycles: DISCARDED rose by %0d for %0d ingress frames cut",
                       trunk_first ? "trunk" : "port", apart, discarded - discarded_before, in_cut));
      if (longint'(cut_off - cut_off_before) != out_cut)
        fail($sformatf("%s reset first by %0d core cycles: CUT_OFF rose by %0d for %0d egress frames cut",
                       trunk_first ? "trunk" : "port", apart, cut_off - cut_off_before, out_cut));
    end
    reset_watch_on = 0;
    $display("trunk and port resets together: 6 rounds, DISCARDED and CUT_OFF checked");
  endtask

  // A held frame cut by a trunk reset keeps its place and leaves on stream 4
  // with error. A port reset two port cycles after its sof reaches the pins
  // cuts it again, and CUT_OFF must count it once.
  task automatic held_frame_cut_twice();
    fc_frame   held_frame;
    bit [31:0] discarded_before;
    bit [31:0] cut_off_before;
    bit [31:0] discarded;
    bit [31:0] cut_off;
    realtime   start;
    read_counter(2, discarded_before);
    read_counter(10, cut_off_before);
    exchange_key = random_key();
    send_in_order(0, 0, 0, 64);
    wait_egress_idle(2000.0, "opening frame of the held frame's exchange");

    // held frame cut at its trunk after its lookup
    held_frame = exchange_frame(2, 2176);
    held_frame.must_leave = 1;
    send_trunk(held_frame, 1);
    wait_ns(100.0);
    relax_all_in_flight();
    rst_trunk_n = 0;
    trunk_reset_ns = $realtime;
    wait_ns(150.0);
    rst_trunk_n = 1;

    // release it behind frame 1, and cut it again at the pins
    send_trunk(exchange_frame(1, 64), 2);
    start = $realtime;
    while (!held_frame.out_started && $realtime - start < 3000.0)
      @(posedge clk_port);
    if (!held_frame.out_started)
      fail("held frame cut by the trunk reset did not start on stream 4");
    repeat (2)
      @(posedge clk_port);
    if (!egress_pending.exists(held_frame.id))
      fail("held frame cut by the trunk reset ended before the port reset");
    rst_port_n = 0;
    port_reset_ns = $realtime;
    wait_ns(150.0);
    relax_all_in_flight();
    rst_port_n = 1;
    wait_port_ready(2000.0);
    drain(5000.0);

    read_counter(2, discarded);
    read_counter(10, cut_off);
    if (discarded != discarded_before)
      fail($sformatf("held frame cut by a trunk and a port reset: DISCARDED rose by %0d, expected 0",
                     discarded - discarded_before));
    if (cut_off - cut_off_before != 32'd1)
      fail($sformatf("held frame cut by a trunk and a port reset: CUT_OFF rose by %0d, expected 1",
                     cut_off - cut_off_before));
    $display("held frame cut by a trunk reset and then by a port reset on stream 4: CUT_OFF checked");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "new_exchange")
      watchdog_ns = 120000.0;
    fork
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog: run did not finish within %.0f ns", watchdog_ns));
        report_pending();
        finish_run();
      end
    join_none
    start_up();
    case (test_name)
      "workload":     run_workload();
      "two_word":     run_two_word();
      "reorder":      run_reorder();
      "timeout":      run_timeout();
      "window_full":  run_window_full();
      "new_exchange": run_new_exchange();
      "link_down":    run_link_down();
      "ring":         run_ring();
      "reset_core":   run_reset("core");
      "reset_port":   run_reset("port");
      "reset_trunk":  run_reset("trunk");
      "reset_ring":   run_reset("ring");
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
