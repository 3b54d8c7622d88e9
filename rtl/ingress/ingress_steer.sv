// Frame steering from the ingress buffer to the trunk stagings.
module ingress_steer (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // BUFFER HEADS
  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_sof,
  input  logic [3:0]   head_eof,
  input  logic [7:0]   head_member,
  input  logic [3:0]   head_known,
  input  logic [3:0]   head_none,
  input  logic [7:0]   head_index,
  input  logic [3:0]   cut_pending,
  input  logic         cut,

  // BUFFER READ
  output logic [3:0]   read_advance,
  output logic [3:0]   cut_done,
  output logic [15:0]  read_select,
  input  logic [255:0] read_word,
  input  logic         read_sof,
  input  logic         read_eof,
  input  logic [4:0]   read_bytes,
  input  logic         read_error,

  // MEMBERS
  input  logic [3:0]   eligible,
  input  logic [7:0]   congest,
  input  logic [7:0]   stage_free,
  input  logic [31:0]  stage_fill,

  // TRANSIT TO THE STAGINGS
  output logic [3:0]   stage_valid,
  output logic [255:0] stage_word,
  output logic         stage_sof,
  output logic         stage_eof,
  output logic [4:0]   stage_bytes,
  output logic         stage_error,

  // EVENTS
  output logic         ev_frame_in,
  output logic         ev_resteered,
  output logic         ev_discard
);

  // FRAME STATE PER STREAM
  logic [3:0] active;                    // frame committed to member[s]
  logic [3:0] dropping;                  // frame being discarded
  logic [1:0] member [4];
  logic [3:0] occupied;                  // member holds an unfinished frame

  // MEMBER STATE
  // Only the fill comparisons are registered. Every choice of member is made
  // from the live candidate bits.
  localparam logic [11:0] PAIR_LOW  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [3:0]  congested;
  logic [5:0]  low_first;                // lower member of the pair has no more fill
  logic [15:0] ahead;                    // ahead[4t+o]: t is taken before o
  logic [3:0]  candidate_member;
  logic [3:0]  least_wins;
  logic [7:0]  fill [4];

  // least-filled member of a set, lowest number on a tie
  function automatic logic [3:0] least_of(input logic [3:0] members, input logic [15:0] order);
    for (int trunk = 0; trunk < 4; trunk++) begin
      least_of[trunk] = members[trunk] & (&(order[4*trunk +: 4] | ~members));
    end
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  always_comb begin
    for (int trunk = 0; trunk < 4; trunk++) begin
      fill[trunk] = stage_fill[8*trunk +: 8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      congested <= '0;
      low_first <= '1;
    end else begin
      for (int trunk = 0; trunk < 4; trunk++) begin
        congested[trunk] <= fill[trunk] > congest;
      end
      for (int pair = 0; pair < 6; pair++) begin
        low_first[pair] <= fill[PAIR_LOW[2*pair +: 2]] <= fill[PAIR_HIGH[2*pair +: 2]];
      end
    end
  end

  always_comb begin
    ahead = 16'b1000_0100_0010_0001;
    for (int pair = 0; pair < 6; pair++) begin
      ahead[4*PAIR_LOW[2*pair +: 2] + PAIR_HIGH[2*pair +: 2]] = low_first[pair];
      ahead[4*PAIR_HIGH[2*pair +: 2] + PAIR_LOW[2*pair +: 2]] = ~low_first[pair];
    end
    candidate_member = eligible & ~occupied & ~congested;
    least_wins       = least_of(candidate_member, ahead);
  end

  // ROOM AT EACH STAGING
  // Up to two words can be in flight to a member. A spare slot is one more
  // than the words in flight need, and lets a request stand when the grant
  // made in the cycle it was formed went to the same member.
  logic       grant_send;
  logic [1:0] grant_dest;
  logic       grant_end;
  logic       transit_valid;
  logic [1:0] transit_dest;
  logic [3:0] granted_to;
  logic [3:0] transit_to;
  logic [3:0] room;
  logic [3:0] spare;

  always_comb begin
    for (int trunk = 0; trunk < 4; trunk++) begin
      granted_to[trunk] = grant_send & (grant_dest == 2'(trunk));
      transit_to[trunk] = transit_valid & (transit_dest == 2'(trunk));
      if (granted_to[trunk] && transit_to[trunk]) begin
        room[trunk] = 1'b0;
      end else if (granted_to[trunk] || transit_to[trunk]) begin
        room[trunk] = stage_free[2*trunk + 1];
      end else begin
        room[trunk] = |stage_free[2*trunk +: 2];
      end
      spare[trunk] = ~granted_to[trunk] & ~transit_to[trunk] & stage_free[2*trunk + 1];
    end
  end

  // REQUESTS
  logic [3:0] want;
  logic [3:0] want_consume;
  logic [3:0] want_send;
  logic [3:0] want_start;
  logic [3:0] want_drop;
  logic [3:0] want_finish;
  logic [3:0] want_count;
  logic [3:0] want_resteer;
  logic [3:0] want_end;
  logic [3:0] want_eof;
  logic [1:0] want_target [4];
  logic [1:0] want_other_target [4];
  logic [3:0] want_move [4];
  logic [3:0] want_hashed [4];
  logic [3:0] want_plain [4];
  logic [3:0] want_occupy [4];
  logic [3:0] want_vacate [4];

  // Room is looked up for the hashed, least-filled and committed member in
  // parallel to keep the choice of member off the room path.
  logic       least_room;
  logic       least_spare;
  logic [3:0] second_wins;               // least-filled candidate after the least
  logic       second_room;

  assign least_room  = |(least_wins & room);
  assign least_spare = |(least_wins & spare);
  assign second_wins = least_of(candidate_member & ~least_wins, ahead);
  assign second_room = |(second_wins & room);

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [1:0] hashed;
      logic       hashed_ok;
      logic       member_room;
      logic       start_room;
      logic       target_spare;
      logic       terminate;
      logic       other_ok;
      logic [3:0] move_ok;
      logic [3:0] target_onehot;

      hashed      = head_member[2*stream +: 2];
      hashed_ok   = ~head_none[stream] & candidate_member[hashed];
      member_room = room[member[stream]];
      start_room  = hashed_ok ? room[hashed] : least_room;
      terminate   = ~head_valid[stream] & cut_pending[stream];
      if (active[stream]) begin
        target_spare = spare[member[stream]];
      end else begin
        target_spare = hashed_ok ? spare[hashed] : least_spare;
      end

      want[stream]         = 1'b0;
      want_consume[stream] = 1'b0;
      want_send[stream]    = 1'b0;
      want_start[stream]   = 1'b0;
      want_drop[stream]    = 1'b0;
      want_finish[stream]  = 1'b0;
      want_count[stream]   = 1'b0;
      want_resteer[stream] = 1'b0;
      want_end[stream]     = terminate;
      want_eof[stream]     = head_eof[stream];
      want_target[stream]  = active[stream] ? member[stream] : (hashed_ok ? hashed : encode(least_wins));

      if (terminate) begin
        // frame cut off at the port
        want[stream]        = ~active[stream] | member_room;
        want_send[stream]   = active[stream];
        want_finish[stream] = 1'b1;
        want_count[stream]  = ~dropping[stream];
      end else if (head_valid[stream]) begin
        want_consume[stream] = 1'b1;
        want_finish[stream]  = head_eof[stream];
        if (dropping[stream]) begin
          want[stream] = 1'b1;
        end else if (active[stream]) begin
          want[stream]      = member_room;
          want_send[stream] = 1'b1;
        end else if (!head_sof[stream]) begin
          want[stream] = 1'b1;
        end else if (eligible == 4'd0) begin
          want[stream]       = 1'b1;
          want_drop[stream]  = 1'b1;
          want_count[stream] = 1'b1;
        end else begin
          want[stream]         = head_known[stream] & start_room;
          want_send[stream]    = 1'b1;
          want_start[stream]   = 1'b1;
          want_resteer[stream] = head_none[stream] | (~hashed_ok & (encode(least_wins) != hashed));
        end
      end

      // next-best member, should the last grant occupy the target
      if (hashed_ok && !least_wins[hashed]) begin
        other_ok                  = want_start[stream] & head_known[stream] & least_room;
        want_other_target[stream] = encode(least_wins);
      end else begin
        other_ok                  = want_start[stream] & head_known[stream] & second_room;
        want_other_target[stream] = encode(second_wins);
      end

      // A member that the last grant frees takes the start if it is the
      // hashed member, or if the start is re-steered and it has less fill.
      // The last grant's word goes to that member, so it needs the spare slot.
      want_hashed[stream] = head_none[stream] ? 4'd0 : 4'b0001 << hashed;
      for (int trunk = 0; trunk < 4; trunk++) begin
        want_move[stream][trunk] = want_start[stream] & ~hashed_ok & eligible[trunk] & ~congested[trunk]
                                   & occupied[trunk]
                                   & (want_hashed[stream][trunk] | ~|least_wins
                                      | |(least_wins & ahead[4*trunk +: 4]));
      end
      move_ok = spare & {4{head_known[stream]}};

      // The request as it stands after a last grant that sent a word to a
      // member and neither occupied nor freed it (plain), occupied it, or
      // freed it. A send to the member of the last grant needs the spare slot.
      if (active[stream]) begin
        target_onehot = 4'b0001 << member[stream];
      end else begin
        target_onehot = hashed_ok ? 4'b0001 << hashed : least_wins;
      end
      for (int trunk = 0; trunk < 4; trunk++) begin
        if (want_send[stream] && target_onehot[trunk]) begin
          want_plain[stream][trunk] = want[stream] & target_spare;
        end else begin
          want_plain[stream][trunk] = want[stream];
        end
        if (want_start[stream] && target_onehot[trunk]) begin
          want_occupy[stream][trunk] = other_ok;
        end else begin
          want_occupy[stream][trunk] = want_plain[stream][trunk];
        end
        if (want_move[stream][trunk]) begin
          want_vacate[stream][trunk] = move_ok[trunk];
        end else begin
          want_vacate[stream][trunk] = want_plain[stream][trunk];
        end
      end
    end
  end

  // REQUEST REGISTER
  logic [3:0] request;
  logic [3:0] request_consume;
  logic [3:0] request_send;
  logic [3:0] request_start;
  logic [3:0] request_drop;
  logic [3:0] request_finish;
  logic [3:0] request_count;
  logic [3:0] request_resteer;
  logic [3:0] request_end;
  logic [3:0] request_eof;
  logic [1:0] request_target [4];
  logic [3:0] request_onehot [4];
  logic [3:0] request_hold;              // start of a frame that stays open
  logic [3:0] request_release;           // end of a frame sent to a member
  logic [1:0] request_other_target [4];
  logic [3:0] request_move [4];
  logic [3:0] request_hashed [4];        // member selected by the hash, one-hot
  logic [3:0] request_plain [4];
  logic [3:0] request_occupy [4];
  logic [3:0] request_vacate [4];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request <= '0;
    end else begin
      request <= want;
    end
  end

  always_ff @(posedge clk_core) begin
    request_consume      <= want_consume;
    request_send         <= want_send;
    request_start        <= want_start;
    request_drop         <= want_drop;
    request_finish       <= want_finish;
    request_count        <= want_count;
    request_resteer      <= want_resteer;
    request_end          <= want_end;
    request_eof          <= want_eof;
    request_target       <= want_target;
    request_other_target <= want_other_target;
    request_move         <= want_move;
    request_hashed       <= want_hashed;
    request_plain        <= want_plain;
    request_occupy       <= want_occupy;
    request_vacate       <= want_vacate;
    for (int stream = 0; stream < 4; stream++) begin
      request_onehot[stream] <= 4'b0001 << want_target[stream];
    end
    request_hold    <= want_start & ~want_eof;
    request_release <= want_send & want_finish & ~want_start;
  end

  // ARBITRATION
  // Requests are one cycle old, so the stream of the last grant is blocked
  // because its head had not yet moved when it asked, and the others take
  // the form that fits what the last grant did to its member. The last grant
  // can only have occupied a start's target or freed one other member, so
  // the member of a start is settled here from those. No grant is made while
  // the buffer trims a cut frame or in the cycle after. The member state of
  // the last grant is held twice to keep the load on the contender's copy low.
  logic [3:0] blocked;
  logic [3:0] last_plain;                // member of the last grant, by what it did
  logic [3:0] last_occupy;
  logic [3:0] last_vacate;
  logic       last_quiet;                // the last grant sent no word
  logic [3:0] occupy_copy;               // copies of last_occupy and last_vacate
  logic [3:0] vacate_copy;
  logic [3:0] priority_mask;             // streams after the last grant
  logic [3:0] displaced;                 // the last grant occupied the target
  logic [3:0] reclaimed;                 // the last grant freed a better member
  logic [3:0] contender;
  logic [3:0] upper;
  logic [3:0] grant;
  logic [1:0] granted;
  logic       any_grant;
  logic [1:0] final_target [4];
  logic [3:0] final_onehot [4];
  logic [3:0] final_resteer;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      contender[stream] = ~blocked[stream] & ~cut
                          & ((request[stream] & last_quiet)
                             | |(request_plain[stream] & last_plain)
                             | |(request_occupy[stream] & last_occupy)
                             | |(request_vacate[stream] & last_vacate));

      displaced[stream] = request_start[stream] & |(request_onehot[stream] & occupy_copy);
      reclaimed[stream] = |(request_move[stream] & vacate_copy);
      if (displaced[stream]) begin
        final_target[stream]  = request_other_target[stream];
        final_onehot[stream]  = 4'b0001 << request_other_target[stream];
        final_resteer[stream] = 1'b1;
      end else if (reclaimed[stream]) begin
        final_target[stream]  = encode(vacate_copy);
        final_onehot[stream]  = vacate_copy;
        final_resteer[stream] = ~|(request_hashed[stream] & vacate_copy);
      end else begin
        final_target[stream]  = request_target[stream];
        final_onehot[stream]  = request_onehot[stream];
        final_resteer[stream] = request_resteer[stream];
      end
    end
    upper     = contender & priority_mask;
    if (upper != 4'd0) begin
      grant = upper & ~(upper - 4'd1);
    end else begin
      grant = contender & ~(contender - 4'd1);
    end
    any_grant = contender != 4'd0;
    granted   = encode(grant);
  end

  // GRANT DECODE
  logic       grant_is_send;
  logic       grant_is_start;
  logic       grant_is_end;
  logic [1:0] grant_target;
  logic [3:0] target_onehot;
  logic [3:0] occupy;
  logic [3:0] vacate;

  assign grant_is_send  = |(grant & request_send);
  assign grant_is_start = |(grant & request_start);
  assign grant_is_end   = |(grant & request_end);
  assign grant_target   = final_target[granted];

  always_comb begin
    target_onehot = '0;
    occupy        = '0;
    vacate        = '0;
    for (int stream = 0; stream < 4; stream++) begin
      target_onehot = target_onehot | (final_onehot[stream] & {4{grant[stream]}});
      occupy        = occupy
                      | (final_onehot[stream] & {4{grant[stream] & request_hold[stream]}});
      vacate        = vacate
                      | (request_onehot[stream] & {4{grant[stream] & request_release[stream]}});
    end
  end

  assign read_advance = grant & request_consume;
  assign cut_done     = grant & request_end;

  // STATE UPDATE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active        <= '0;
      dropping      <= '0;
      occupied      <= '0;
      blocked       <= '0;
      last_plain    <= '0;
      last_occupy   <= '0;
      last_vacate   <= '0;
      last_quiet    <= 1'b1;
      occupy_copy   <= '0;
      vacate_copy   <= '0;
      priority_mask <= 4'b1111;
    end else begin
      blocked     <= grant | {4{cut}};
      last_plain  <= grant_is_send ? target_onehot & ~occupy & ~vacate : 4'd0;
      last_occupy <= occupy;
      last_vacate <= vacate;
      last_quiet  <= ~grant_is_send;
      occupy_copy <= occupy;
      vacate_copy <= vacate;
      occupied    <= (occupied & ~vacate) | occupy;
      if (any_grant) begin
        priority_mask <= ~((grant << 1) - 4'd1);
      end

      for (int stream = 0; stream < 4; stream++) begin
        if (grant[stream] && request_start[stream]) begin
          active[stream] <= ~request_eof[stream];
        end else if (grant[stream] && request_drop[stream]) begin
          dropping[stream] <= ~request_eof[stream];
        end else if (grant[stream] && request_finish[stream]) begin
          active[stream]   <= 1'b0;
          dropping[stream] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (grant[stream] && request_start[stream]) begin
        member[stream] <= final_target[stream];
      end
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      grant_send   <= 1'b0;
      grant_dest   <= '0;
      grant_end    <= 1'b0;
      read_select  <= '0;
      ev_frame_in  <= 1'b0;
      ev_resteered <= 1'b0;
      ev_discard   <= 1'b0;
    end else begin
      grant_send   <= grant_is_send;
      grant_dest   <= grant_target;
      grant_end    <= grant_is_end;
      for (int stream = 0; stream < 4; stream++) begin
        for (int slot = 0; slot < 4; slot++) begin
          read_select[4*stream + slot] <= grant[stream] & request_send[stream]
                                          & request_consume[stream]
                                          & (head_index[2*stream +: 2] == 2'(slot));
        end
      end
      ev_frame_in  <= grant_is_start;
      ev_resteered <= |(grant & request_start & final_resteer);
      ev_discard   <= |(grant & request_count);
    end
  end

  // TRANSIT REGISTER
  logic [255:0] transit_word;
  logic         transit_sof;
  logic         transit_eof;
  logic [4:0]   transit_bytes;
  logic         transit_error;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      transit_valid <= 1'b0;
      transit_dest  <= '0;
    end else begin
      transit_valid <= grant_send;
      transit_dest  <= grant_dest;
    end
  end

  // A cut-off word selects no entry and reads as zero data and count.
  always_ff @(posedge clk_core) begin
    transit_word  <= read_word;
    transit_sof   <= read_sof;
    transit_eof   <= read_eof | grant_end;
    transit_bytes <= read_bytes;
    transit_error <= read_error | grant_end;
  end

  always_comb begin
    for (int trunk = 0; trunk < 4; trunk++) begin
      stage_valid[trunk] = transit_valid & (transit_dest == 2'(trunk));
    end
  end

  assign stage_word  = transit_word;
  assign stage_sof   = transit_sof;
  assign stage_eof   = transit_eof;
  assign stage_bytes = transit_bytes;
  assign stage_error = transit_error;

endmodule
