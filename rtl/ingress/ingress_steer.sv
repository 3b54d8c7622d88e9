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
  // The least-filled choice lags by one cycle, so it is checked against the
  // live occupied bits before use.
  logic [3:0] congested;
  logic [1:0] least;
  logic       least_valid;
  logic [3:0] candidate_member;
  logic [3:0] least_wins;
  logic [7:0] fill [4];

  always_comb begin
    for (int trunk = 0; trunk < 4; trunk++) begin
      fill[trunk] = stage_fill[8*trunk +: 8];
    end
    candidate_member = eligible & ~occupied & ~congested;
    for (int trunk = 0; trunk < 4; trunk++) begin
      least_wins[trunk] = candidate_member[trunk];
      for (int other = 0; other < 4; other++) begin
        if (other < trunk) begin
          least_wins[trunk] = least_wins[trunk]
                              & (~candidate_member[other] | (fill[trunk] < fill[other]));
        end else if (other > trunk) begin
          least_wins[trunk] = least_wins[trunk]
                              & (~candidate_member[other] | (fill[trunk] <= fill[other]));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      congested   <= '0;
      least       <= '0;
      least_valid <= 1'b0;
    end else begin
      for (int trunk = 0; trunk < 4; trunk++) begin
        congested[trunk] <= fill[trunk] > congest;
      end
      least       <= {least_wins[3] | least_wins[2], least_wins[3] | least_wins[1]};
      least_valid <= |candidate_member;
    end
  end

  // ROOM AT EACH STAGING
  // At most one word is in flight to a member, because a member that took
  // the last grant is masked from the next one.
  logic       grant_send;
  logic [1:0] grant_dest;
  logic       grant_end;
  logic       transit_valid;
  logic [1:0] transit_dest;
  logic [3:0] in_flight;
  logic [3:0] room;
  logic       least_ok;

  always_comb begin
    for (int trunk = 0; trunk < 4; trunk++) begin
      in_flight[trunk] = (grant_send & (grant_dest == 2'(trunk)))
                         | (transit_valid & (transit_dest == 2'(trunk)));
      room[trunk]      = in_flight[trunk] ? stage_free[2*trunk + 1]
                                          : |stage_free[2*trunk +: 2];
    end
  end

  assign least_ok = least_valid & ~occupied[least];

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

  // Room is looked up for the hashed, least-filled and committed member in
  // parallel to keep the choice of member off the room path.
  logic least_room;

  assign least_room = least_ok & room[least];

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [1:0] hashed;
      logic       hashed_ok;
      logic       member_room;
      logic       start_room;
      logic       terminate;

      hashed      = head_member[2*stream +: 2];
      hashed_ok   = ~head_none[stream] & candidate_member[hashed];
      member_room = room[member[stream]];
      start_room  = hashed_ok ? room[hashed] : least_room;
      terminate   = ~head_valid[stream] & cut_pending[stream];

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
      want_target[stream]  = active[stream] ? member[stream] : (hashed_ok ? hashed : least);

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
          want_resteer[stream] = head_none[stream] | (~hashed_ok & (least != hashed));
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

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request <= '0;
    end else begin
      request <= want;
    end
  end

  always_ff @(posedge clk_core) begin
    request_consume <= want_consume;
    request_send    <= want_send;
    request_start   <= want_start;
    request_drop    <= want_drop;
    request_finish  <= want_finish;
    request_count   <= want_count;
    request_resteer <= want_resteer;
    request_end     <= want_end;
    request_eof     <= want_eof;
    request_target  <= want_target;
    for (int stream = 0; stream < 4; stream++) begin
      request_onehot[stream] <= 4'b0001 << want_target[stream];
    end
    request_hold    <= want_start & ~want_eof;
    request_release <= want_send & want_finish & ~want_start;
  end

  // ARBITRATION
  // Requests are one cycle old, so the stream and the member of the last
  // grant are blocked because their state had not yet moved when they asked.
  // No grant is made while the buffer trims a cut frame or in the cycle after.
  logic [3:0] blocked;
  logic [3:0] last_member;
  logic [3:0] priority_mask;             // streams after the last grant
  logic [3:0] contender;
  logic [3:0] upper;
  logic [3:0] grant;
  logic [1:0] granted;
  logic       any_grant;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      contender[stream] = request[stream] & ~blocked[stream] & ~cut
                          & ~(request_send[stream] & |(request_onehot[stream] & last_member));
    end
    upper     = contender & priority_mask;
    if (upper != 4'd0) begin
      grant = upper & ~(upper - 4'd1);
    end else begin
      grant = contender & ~(contender - 4'd1);
    end
    any_grant = contender != 4'd0;
    granted   = {grant[3] | grant[2], grant[3] | grant[1]};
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
  assign grant_target   = request_target[granted];

  always_comb begin
    target_onehot = '0;
    occupy        = '0;
    vacate        = '0;
    for (int stream = 0; stream < 4; stream++) begin
      target_onehot = target_onehot | (request_onehot[stream] & {4{grant[stream]}});
      occupy        = occupy
                      | (request_onehot[stream] & {4{grant[stream] & request_hold[stream]}});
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
      last_member   <= '0;
      priority_mask <= 4'b1111;
    end else begin
      blocked     <= grant | {4{cut}};
      last_member <= grant_is_send ? target_onehot : 4'd0;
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
        member[stream] <= request_target[stream];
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
      ev_resteered <= |(grant & request_start & request_resteer);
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
