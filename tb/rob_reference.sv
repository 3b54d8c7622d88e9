`timescale 1ns/1ps

package rob_reference;

  // RANDOM SOURCE
  // A local xorshift generator keeps every run the same on every simulator,
  // including gate-level runs that reseed $urandom.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  // EXCHANGE HASH AND MEMBER SELECTION
  function automatic bit [7:0] exchange_hash(bit [23:0] s_id, bit [23:0] d_id, bit [15:0] ox_id);
    bit [7:0] h;
    h = d_id[23:16] ^ d_id[15:8] ^ d_id[7:0];
    h = h ^ s_id[23:16] ^ s_id[15:8] ^ s_id[7:0];
    h = h ^ ox_id[15:8] ^ ox_id[7:0];
    h = h ^ 8'(d_id[7:0] + s_id[7:0]);
    h = h ^ 8'(ox_id[7:0] + d_id[15:8]);
    h = h ^ 8'(ox_id[15:8] + s_id[15:8]);
    return h;
  endfunction

  // Returns -1 when no member is eligible.
  function automatic int select_member(bit [7:0] h, bit [15:0] weights, bit [3:0] eligible);
    int weight [4];
    int total;
    int limit;
    int sum;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      weight[i] = eligible[i] ? int'(weights[4*i +: 4]) : 0;
      total += weight[i];
    end
    if (total == 0)
      return -1;
    limit = (int'(h) * total) >> 8;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      sum += weight[i];
      if (limit < sum)
        return i;
    end
    return -1;
  endfunction

  // FRAME
  class fc_frame;
    int unsigned id;
    bit [23:0]   s_id;
    bit [23:0]   d_id;
    bit [15:0]   ox_id;
    bit [15:0]   seq_cnt;
    bit          sofi3;
    bit          first_sequence;
    bit          error;
    int          length;                // bytes, 64 to 2176
    byte unsigned data [];

    // ingress
    int          stream;
    int          stream_index;          // position in its port stream
    bit          started;               // sof word sent
    bit          accepted;              // eof word sent
    realtime     accept_ns;             // clk_port edge that sampled the sof word
    bit [3:0]    eligible;              // members eligible at acceptance
    int          hash_member;
    bit          cut_allowed;           // may be cut off, missing or whole
    bit          latency_probe;

    // egress
    int          trunk;
    int          gap_beats;             // idle trunk cycles ahead of beat 0
    bit          own_check;             // outcome checked by its directed case, not the model
    bit          deferred;              // arrival applied by the test or at output
    bit          arrived;
    realtime     arrive_ns;             // beat 2 driven at trunk_rx
    realtime     first_beat_ns;         // clk_trunk edge that sampled beat 0
    bit [4:0]    allowed_streams;
    bit          free_order;            // late frame, outside the exchange order
    bit          missed;                // found no context at its lookup
    bit          must_leave;            // cut by a reset but must still leave in order
    bit          out_started;
    bit          done;
    int          out_stream;
    realtime     out_start_ns;
    realtime     out_end_ns;
    bit          open_in_order;         // in-order frame still leaving on a cut-through stream

    function new(int unsigned frame_id);
      id = frame_id;
      s_id = 0;
      d_id = 0;
      ox_id = 0;
      seq_cnt = 0;
      sofi3 = 0;
      first_sequence = 0;
      error = 0;
      length = 64;
      stream = 0;
      stream_index = 0;
      started = 0;
      accepted = 0;
      accept_ns = 0;
      eligible = 0;
      hash_member = -1;
      cut_allowed = 0;
      latency_probe = 0;
      trunk = 0;
      gap_beats = 0;
      own_check = 0;
      deferred = 0;
      arrived = 0;
      arrive_ns = 0;
      first_beat_ns = 0;
      allowed_streams = 0;
      free_order = 0;
      missed = 0;
      must_leave = 0;
      out_started = 0;
      done = 0;
      out_stream = -1;
      out_start_ns = 0;
      out_end_ns = 0;
      open_in_order = 0;
    endfunction

    function bit [63:0] key();
      return {s_id, d_id, ox_id};
    endfunction

    function bit opens();
      return sofi3 || (first_sequence && seq_cnt == 0);
    endfunction

    function int words();
      return (length + 31) / 32;
    endfunction

    function int beats();
      return (length + 7) / 8;
    endfunction

    // Header per the frame format, payload random, frame number at bytes 24 to 27.
    function void build(random_source source);
      data = new[length];
      foreach (data[i])
        data[i] = 8'(source.next());
      if (sofi3) begin
        data[0] = 8'hBC;
        data[1] = 8'hB5;
        data[2] = 8'h56;
        data[3] = 8'h56;
      end else begin
        data[0] = 8'hBC;
        data[1] = 8'hB5;
        data[2] = 8'h36;
        data[3] = 8'h36;
      end
      data[4] = 8'(id);
      data[5] = d_id[23:16];
      data[6] = d_id[15:8];
      data[7] = d_id[7:0];
      data[8] = 8'(id >> 8);
      data[9] = s_id[23:16];
      data[10] = s_id[15:8];
      data[11] = s_id[7:0];
      data[12] = 8'h08;
      data[13] = first_sequence ? 8'h20 : 8'h00;
      data[14] = 8'h00;
      data[15] = 8'h00;
      data[16] = 8'(id >> 16);
      data[17] = 8'h00;
      data[18] = seq_cnt[15:8];
      data[19] = seq_cnt[7:0];
      data[20] = ox_id[15:8];
      data[21] = ox_id[7:0];
      data[22] = 8'hFF;
      data[23] = 8'hFF;
      data[24] = 8'(id);
      data[25] = 8'(id >> 8);
      data[26] = 8'(id >> 16);
      data[27] = 8'(id >> 24);
    endfunction

    function bit [255:0] word(int index);
      bit [255:0] value;
      value = '0;
      for (int b = 0; b < 32; b++)
        if (32*index + b < length)
          value[8*b +: 8] = data[32*index + b];
      return value;
    endfunction

    function bit [63:0] beat(int index);
      bit [63:0] value;
      value = '0;
      for (int b = 0; b < 8; b++)
        if (8*index + b < length)
          value[8*b +: 8] = data[8*index + b];
      return value;
    endfunction

    function bit [4:0] last_word_code();
      return 5'(length - 32*(words() - 1) - 1);
    endfunction

    function bit [2:0] last_beat_code();
      return 3'(length - 8*(beats() - 1) - 1);
    endfunction

    function string name();
      return $sformatf("frame %0d (S_ID %06h D_ID %06h OX_ID %04h SEQ_CNT %0d, %0d bytes)",
                       id, s_id, d_id, ox_id, seq_cnt, length);
    endfunction

    // Compares received bytes. A cut frame (error set where none was sent)
    // is checked on every unit but the last one, whose contents are free.
    function string compare(byte unsigned received [$], bit received_error, int unit_bytes);
      int checked;
      if (received_error && !error) begin
        if (!cut_allowed)
          return $sformatf("%s ended with error but was not cut off", name());
        checked = ((received.size() - 1) / unit_bytes) * unit_bytes;
        if (checked > length)
          return $sformatf("%s cut off after %0d bytes, longer than the frame", name(), received.size());
        for (int i = 0; i < checked; i++)
          if (received[i] != data[i])
            return $sformatf("%s cut off: byte %0d is %02h, expected %02h", name(), i, received[i], data[i]);
        return "";
      end
      if (received_error != error)
        return $sformatf("%s error flag %0b, expected %0b", name(), received_error, error);
      if (received.size() != length)
        return $sformatf("%s has %0d bytes, expected %0d", name(), received.size(), length);
      for (int i = 0; i < length; i++)
        if (received[i] != data[i])
          return $sformatf("%s byte %0d is %02h, expected %02h", name(), i, received[i], data[i]);
      return "";
    endfunction
  endclass

  // Every null test of a frame handle goes through this function, because the
  // 5.046 release of Verilator folds "handle == null && flag" to flag.
  function automatic bit present(fc_frame f);
    return f != null;
  endfunction

  // QUEUES
  // Arrays of queues are kept as arrays of these handles, and queue methods
  // are called through a handle variable, because Verilator 5.046
  // miscompiles methods called on an indexed queue.
  class frame_queue;
    fc_frame items [$];
  endclass

  class byte_queue;
    byte unsigned items [$];
  endclass

  // EGRESS EXCHANGE STATE
  class exchange_state;
    bit       valid;
    bit [15:0] expected;
    bit       miss_gap;                 // E was set by a miss, its gap is not lost
    bit       bound_unknown;            // a held frame may have been stopped first
    fc_frame  held [int];               // by SEQ_CNT
    realtime  held_since [int];
    fc_frame  order [$];                // decided frames in output order
    fc_frame  last_decided;
    fc_frame  out_frame;                // ordered frame open at the port output
    int       out_stream;
    fc_frame  miss_frame;               // frame whose miss made the context
    realtime  cut_end_ns;               // last in-order frame ended on a cut-through stream

    function new();
      valid = 0;
      expected = 0;
      miss_gap = 0;
      bound_unknown = 0;
      last_decided = null;
      out_frame = null;
      out_stream = -1;
      miss_frame = null;
      cut_end_ns = 0;
    endfunction
  endclass

  // EGRESS REFERENCE MODEL
  // Applies ordering rules 1 to 7 per exchange in the order of arrival that
  // the testbench declares. Rule 2 cannot know from the pins whether the
  // predecessor has ended inside the block, so such a frame may leave on its
  // trunk's stream or on stream 4. Timeouts are applied when the frame that a
  // timeout releases is seen, after checking that the timeout was due.
  class egress_model;
    exchange_state exchanges [bit [63:0]];
    longint        lost;
    longint        late;
    longint        noway_passes;
    longint        held_at_least;
    realtime       timeout_min_ns;
    realtime       timeout_max_ns;
    realtime       release_way_ns;

    function new();
      lost = 0;
      late = 0;
      noway_passes = 0;
      held_at_least = 0;
      timeout_min_ns = 0;
      timeout_max_ns = 0;
      release_way_ns = 0;
    endfunction

    function exchange_state state(bit [63:0] key);
      if (!exchanges.exists(key))
        exchanges[key] = new();
      return exchanges[key];
    endfunction

    function void clear();
      exchanges.delete();
    endfunction

    // A deferred frame may have waited at the head of a stopped trunk, so its
    // wait is counted from its arrival and only the lower timeout bound holds.
    function void hold(exchange_state x, fc_frame f, realtime now);
      f.allowed_streams = 5'b10000;
      x.held[int'(f.seq_cnt)] = f;
      x.held_since[int'(f.seq_cnt)] = f.deferred ? f.arrive_ns : now;
      if (f.deferred)
        x.bound_unknown = 1;
      held_at_least++;
    endfunction

    function void release_chain(exchange_state x);
      while (x.held.exists(int'(x.expected))) begin
        fc_frame next_frame;
        next_frame = x.held[int'(x.expected)];
        x.held.delete(int'(x.expected));
        x.held_since.delete(int'(x.expected));
        x.order.push_back(next_frame);
        x.last_decided = next_frame;
        x.expected = x.expected + 1;
      end
    endfunction

    function bit miss_still_held(exchange_state x);
      if (!present(x.miss_frame))
        return 0;
      if (!x.held.exists(int'(x.miss_frame.seq_cnt)))
        return 0;
      return x.held[int'(x.miss_frame.seq_cnt)] == x.miss_frame;
    endfunction

    // Arrival at the lookup. previous_ended tells whether the exchange's
    // last decided frame had already left the port output.
    function void arrive(fc_frame f, realtime now, bit previous_ended);
      exchange_state x;
      bit [15:0] distance;
      x = state(f.key());
      f.arrived = 1;
      if (f.opens() && (!x.valid || (16'(f.seq_cnt - x.expected) >= 16'd32768) || miss_still_held(x))) begin
        x.valid = 1;
        x.expected = f.seq_cnt;
        x.miss_gap = 0;
        x.miss_frame = null;
      end
      if (!x.valid) begin
        f.missed = 1;
        x.valid = 1;
        x.expected = f.seq_cnt - 16'd255;
        x.miss_gap = 1;
        x.miss_frame = f;
        hold(x, f, now);
        return;
      end
      distance = f.seq_cnt - x.expected;
      if (distance == 0) begin
        if (!present(x.last_decided) || previous_ended
            || (x.last_decided.allowed_streams == 5'(1 << f.trunk)))
          f.allowed_streams = 5'(1 << f.trunk);
        else
          f.allowed_streams = 5'(1 << f.trunk) | 5'b10000;
        x.order.push_back(f);
        x.last_decided = f;
        x.expected = x.expected + 1;
        x.miss_gap = 0;
        release_chain(x);
      end else if (distance < 16'd32768) begin
        hold(x, f, now);
      end else begin
        f.allowed_streams = 5'(1 << f.trunk);
        f.free_order = 1;
        late++;
      end
    endfunction

    // Another exchange's miss took the context, so the next frame misses.
    function void context_replaced(bit [63:0] key);
      exchange_state x;
      x = state(key);
      x.valid = 0;
      x.miss_gap = 0;
      x.miss_frame = null;
    endfunction

    function bit previous_open(fc_frame f);
      exchange_state x;
      x = state(f.key());
      return present(x.last_decided) && !x.last_decided.done;
    endfunction

    // A frame starts at the port output. Returns a message on a fault.
    function string output_start(fc_frame f, int stream, realtime now);
      exchange_state x;
      x = state(f.key());
      if (f.free_order) begin
        if (stream != f.trunk)
          return $sformatf("late %s left on stream %0d, expected %0d", f.name(), stream, f.trunk);
        return "";
      end
      if (x.order.size() > 0 && x.order[0] == f) begin
        void'(x.order.pop_front());
      end else if (x.held.exists(int'(f.seq_cnt)) && x.held[int'(f.seq_cnt)] == f) begin
        string message;
        if (stream != 4)
          return $sformatf("%s left on stream %0d, but it arrived early and must be held (expected count %0d)",
                           f.name(), stream, x.expected);
        message = apply_timeout(x, f, now);
        if (message != "")
          return message;
      end else begin
        // A frame that missed in a full set passes through on its own stream.
        // The context that its miss seemed to make was never written.
        if (stream == f.trunk && f.missed) begin
          noway_passes++;
          remove(x, f);
          f.free_order = 1;
          if (x.miss_frame == f) begin
            x.miss_frame = null;
            if (x.held.size() == 0 && x.order.size() == 0)
              x.valid = 0;
          end
          return "";
        end
        if (x.order.size() > 0)
          return $sformatf("%s left on stream %0d out of order, expected %s first",
                           f.name(), stream, x.order[0].name());
        return $sformatf("%s left on stream %0d out of order (expected count %0d)",
                         f.name(), stream, x.expected);
      end
      if (!f.allowed_streams[stream])
        return $sformatf("%s left on stream %0d, allowed streams %05b", f.name(), stream, f.allowed_streams);
      if (present(x.out_frame) && x.out_stream != stream)
        return $sformatf("%s started on stream %0d before %s ended on stream %0d",
                         f.name(), stream, x.out_frame.name(), x.out_stream);
      x.out_frame = f;
      x.out_stream = stream;
      return "";
    endfunction

    function void output_end(fc_frame f, realtime now);
      exchange_state x;
      x = state(f.key());
      f.done = 1;
      if (x.out_frame == f) begin
        if (x.out_stream < 4)
          x.cut_end_ns = now;
        x.out_frame = null;
      end
    endfunction

    function void remove(exchange_state x, fc_frame f);
      if (x.held.exists(int'(f.seq_cnt)) && x.held[int'(f.seq_cnt)] == f) begin
        x.held.delete(int'(f.seq_cnt));
        x.held_since.delete(int'(f.seq_cnt));
      end
      foreach (x.order[i])
        if (x.order[i] == f) begin
          x.order.delete(i);
          break;
        end
    endfunction

    function void smallest_held(exchange_state x, realtime now, output int smallest,
                                output bit [15:0] smallest_distance, output realtime oldest);
      smallest = -1;
      smallest_distance = 16'hFFFF;
      oldest = now;
      foreach (x.held[count]) begin
        if (16'(count - int'(x.expected)) < smallest_distance) begin
          smallest_distance = 16'(count - int'(x.expected));
          smallest = count;
        end
        if (x.held_since[count] < oldest)
          oldest = x.held_since[count];
      end
    endfunction

    // A deferred frame waited at the head of a stopped trunk. When it leaves
    // on its own stream below the smallest held count after a timeout was
    // due, the timeout moved E past it and it passed as late.
    function void arrive_deferred(fc_frame f, realtime now, int stream);
      exchange_state x;
      int smallest;
      bit [15:0] smallest_distance;
      realtime oldest;
      bit [15:0] distance;
      x = state(f.key());
      distance = f.seq_cnt - x.expected;
      if (stream == f.trunk && x.valid && x.held.size() > 0 && distance != 0 && distance < 16'd32768) begin
        smallest_held(x, now, smallest, smallest_distance, oldest);
        if (distance < smallest_distance && now - oldest >= timeout_min_ns) begin
          if (!x.miss_gap)
            lost += longint'(smallest_distance);
          x.expected = 16'(smallest);
          x.miss_gap = 0;
          x.bound_unknown = 0;
          release_chain(x);
          f.arrived = 1;
          f.allowed_streams = 5'(1 << f.trunk);
          f.free_order = 1;
          late++;
          return;
        end
      end
      arrive(f, now, 1'b0);
    endfunction

    // Timeout: E jumps to the smallest held count. A release that the timeout
    // brings waits for an in-order frame still leaving on a cut-through
    // stream, so its deadline runs from that frame's end when it is later.
    // A held count behind E leaves alone, and E and LOST stay as they are.
    function string apply_timeout(exchange_state x, fc_frame f, realtime now);
      int smallest;
      bit [15:0] smallest_distance;
      realtime oldest;
      realtime deadline;
      smallest_held(x, now, smallest, smallest_distance, oldest);
      deadline = oldest + timeout_max_ns;
      if (x.cut_end_ns + release_way_ns > deadline)
        deadline = x.cut_end_ns + release_way_ns;
      if (16'(f.seq_cnt - x.expected) >= 16'd32768) begin
        if (now - oldest < timeout_min_ns)
          return $sformatf("%s behind E released by a timeout after %.1f ns, sooner than %.1f ns",
                           f.name(), now - oldest, timeout_min_ns);
        if (now > deadline && !x.bound_unknown)
          return $sformatf("%s behind E released by a timeout after %.1f ns, %.1f ns past its deadline",
                           f.name(), now - oldest, now - deadline);
        remove(x, f);
        if (x.miss_frame == f)
          x.miss_frame = null;
        return "";
      end
      if (smallest != int'(f.seq_cnt))
        return $sformatf("%s released past a timeout, but count %0d is held below it", f.name(), smallest);
      if (x.order.size() > 0)
        return $sformatf("%s released past a timeout while %s was still to leave", f.name(), x.order[0].name());
      if (now - oldest < timeout_min_ns)
        return $sformatf("%s released by a timeout after %.1f ns, sooner than %.1f ns",
                         f.name(), now - oldest, timeout_min_ns);
      if (now > deadline && !x.bound_unknown)
        return $sformatf("%s released by a timeout after %.1f ns, %.1f ns past its deadline",
                         f.name(), now - oldest, now - deadline);
      if (!x.miss_gap)
        lost += longint'(smallest_distance);
      x.expected = f.seq_cnt;
      x.miss_gap = 0;
      x.bound_unknown = 0;
      release_chain(x);
      void'(x.order.pop_front());
      return "";
    endfunction
  endclass

endpackage
