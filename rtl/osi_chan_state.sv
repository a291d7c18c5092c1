// Channel state and IV generator, stage S2 of the slice.
// Every overhead beat of a running channel reads its state word {counter,
// frame, primed} and writes it back in the same cycle, with forwarding from
// the two beats ahead, whose writes the memory read missed. At a multiframe
// start the IV is formed and queued and a pending key switchover is applied,
// and at beat 4 of the last frame the channel's tag buffers swap. Per channel
// we also count the tags still owed by the engine and those of them that are
// stale, so that the tag writer can throw away a tag that belongs to no
// multiframe any more.
module osi_chan_state (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // beat in S1, for the forwarding compare and the channel decode
  input  logic               s1_overhead,
  input  logic [5:0]         s1_chan,

  // beat in S2 with its memory words
  input  logic               s2_overhead,
  input  logic               s2_sof,
  input  logic [2:0]         s2_beat,
  input  logic [5:0]         s2_chan,
  input  logic [52:0]        s2_state,
  input  logic [63:0]        s2_nonce,
  input  logic [1:0]         frames_code,

  // channel register writes
  input  logic [63:0]        chan_enable,
  input  logic               chan_write,
  input  logic [5:0]         chan_write_index,
  input  logic               chan_write_enable,
  output logic               chan_disable,

  // key switchover
  input  logic               ks_valid,
  input  logic [5:0]         ks_chan,
  input  logic               ks_assoc,
  input  logic [63:0]        ks_nonce,
  output logic               ks_done,

  // tag writer
  input  logic               arrived_set,
  input  logic               tag_return,
  input  logic               tag_discard,
  input  logic [63:0]        writer_select,
  output logic               swap,
  output logic [5:0]         swap_chan,
  output logic [63:0]        tag_owed,
  output logic [63:0]        tag_stale,

  // memory writes and tag read
  output logic               state_write,
  output logic [5:0]         state_write_address,
  output logic [63:0]        state_write_data,
  output logic               nonce_write,
  output logic [5:0]         nonce_write_address,
  output logic [63:0]        nonce_write_data,
  output logic               tag_read,
  output logic [6:0]         tag_read_address,

  // counter block
  output logic               iv_load,
  output logic               iv_push,
  output logic [5:0]         iv_push_chan,
  output logic               iv_push_assoc,
  output logic [63:0]        iv_push_nonce,
  output logic [47:0]        iv_push_counter,
  input  logic               iv_dropped,

  // fields for S3
  output logic               s3_insert,
  output logic [3:0]         s3_frame,
  output logic [1:0]         s3_frames_code,
  output logic               s3_assoc,
  output logic               s3_tag_select,
  output logic               s3_tag_ok,

  // status
  output logic               tag_missing,
  output logic [63:0]        running,
  output logic [63:0]        keyed,
  output logic [63:0]        exhausted,
  output logic [63:0]        tag_select,
  output logic [63:0]        tag_arrived,
  output logic [63:0]        assoc
);

  logic [63:0]        start_request;
  logic [63:0]        s2_select;
  logic               select_clk;
  logic [63:0]        tag_valid;

  // forwarding registers
  logic               match_ahead1;
  logic               match_ahead2;
  logic               forward1_valid;
  logic               forward2_valid;
  logic [5:0]         forward1_chan;
  logic [52:0]        forward1_word;
  logic [52:0]        forward2_word;
  logic               forward1_clk;
  logic               forward2_clk;

  // nonce written by the last switchover
  logic               nonce_age1;
  logic               nonce_age2;
  logic [5:0]         nonce_hold_chan;
  logic [63:0]        nonce_hold;
  logic               nonce_hold_clk;
  logic               nonce_hit;

  logic               ks_taken;
  logic               ks_pending;
  logic               ks_here;
  logic               ks_idle;
  logic               ks_apply;

  logic [2:0][52:0]   candidate_word;
  logic [2:0][47:0]   candidate_step;
  logic [2:0]         candidate_end;
  logic [2:0]         candidate_last;
  logic [1:0]         candidate;
  logic [52:0]        current_word;
  logic               counter_last;
  logic [47:0]        current_counter;
  logic [3:0]         current_frame;
  logic               current_primed;
  logic [3:0]         last_frame;
  logic               frame_last;

  logic               beat_enable;
  logic               beat_request;
  logic               beat_running;
  logic               beat_keyed;
  logic               beat_exhausted;
  logic               beat_select;
  logic               beat_arrived;
  logic               beat_tag_valid;
  logic               beat_assoc;

  logic               start;
  logic               active;
  logic               multiframe_start;
  logic               keyed_now;
  logic               exhausted_now;
  logic               counter_end;
  logic               counter_zero;
  logic [47:0]        counter_step;
  logic [47:0]        counter_next;
  logic [3:0]         frame_next;
  logic               primed_next;
  logic               tag_word;
  logic               s3_clk;

  // tags owed by the engine, and the stale ones among them. Each count stops
  // at 15, above the 13 IVs of a channel that can be outstanding at the top's
  // ports while the engine holds at most seven (four more in the slice's IV
  // queue and two in the top's IV register slice).
  logic [63:0][3:0]   owed;
  logic [63:0][3:0]   stale;
  logic [63:0]        current_iv;
  logic               iv_queued;
  logic [3:0]         beat_owed;
  logic [3:0]         beat_stale;
  logic               beat_current_iv;
  logic               writer_same;
  logic               written_same;
  logic [4:0]         not_due;
  logic               due_plain;
  logic               due_written;
  logic               stale_due;
  logic               stale_swap;

  // forward the writes of the two beats ahead
  always_ff @(posedge clk) begin
    match_ahead1 <= s1_chan == s2_chan;
    match_ahead2 <= s1_chan == forward1_chan;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward1_valid <= 1'b0;
      forward2_valid <= 1'b0;
    end else begin
      forward1_valid <= state_write;
      forward2_valid <= forward1_valid;
    end
  end

  // Every overhead beat loads the forwarding register, and only the valid
  // bit waits for the late write decision.
  osi_clock_gate u_forward1_gate (
    .clk      (clk),
    .enable   (s2_overhead),
    .scan_en  (scan_en),
    .gated_clk(forward1_clk)
  );

  osi_clock_gate u_forward2_gate (
    .clk      (clk),
    .enable   (forward1_valid),
    .scan_en  (scan_en),
    .gated_clk(forward2_clk)
  );

  always_ff @(posedge forward1_clk) begin
    forward1_chan <= s2_chan;
    forward1_word <= state_write_data[52:0];
  end

  always_ff @(posedge forward2_clk) begin
    forward2_word <= forward1_word;
  end

  always_comb begin
    case (frames_code)
      2'd0:    last_frame = 4'd3;
      2'd1:    last_frame = 4'd7;
      default: last_frame = 4'd15;
    endcase
  end

  // The counter step and the frame compare are done on all three candidate
  // words at once, so the forwarding select does not lead into the adder.
  assign candidate_word[0] = s2_state;
  assign candidate_word[1] = forward2_word;
  assign candidate_word[2] = forward1_word;

  // Each bit of the step toggles when all bits below it are set. The wide
  // ANDs are written out per bit to get a log-depth carry instead of a chain.
  for (genvar i = 0; i < 3; i++) begin : g_candidate
    logic [47:0] counter;
    logic [47:0] ones_below;
    logic        full;

    assign counter = candidate_word[i][52:5];
    assign ones_below[0] = 1'b1;
    assign full = &counter;

    for (genvar b = 1; b < 48; b++) begin : g_bit
      assign ones_below[b] = &counter[b-1:0];
    end

    assign candidate_step[i] = (counter ^ ones_below) | {48{full}};
    assign candidate_end[i] = &counter[47:1];
    assign candidate_last[i] = candidate_word[i][4:1] >= last_frame;
  end

  always_comb begin
    if (match_ahead1 && forward1_valid) begin
      candidate = 2'd2;
    end else if (match_ahead2 && forward2_valid) begin
      candidate = 2'd1;
    end else begin
      candidate = 2'd0;
    end
  end

  assign current_word = candidate_word[candidate];
  assign counter_step = candidate_step[candidate];
  assign counter_last = candidate_end[candidate];
  assign frame_last = candidate_last[candidate];
  assign current_counter = current_word[52:5];
  assign current_frame = current_word[4:1];
  assign current_primed = current_word[0];

  // channel flags of the beat, through a one-hot copy of the channel that
  // is decoded in S1
  osi_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (s1_overhead),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    s2_select <= 64'd1 << s1_chan;
  end

  assign beat_enable = |(s2_select & chan_enable);
  assign beat_request = |(s2_select & start_request);
  assign beat_running = |(s2_select & running);
  assign beat_keyed = |(s2_select & keyed);
  assign beat_exhausted = |(s2_select & exhausted);
  assign beat_select = |(s2_select & tag_select);
  assign beat_arrived = |(s2_select & tag_arrived);
  assign beat_tag_valid = |(s2_select & tag_valid);
  assign beat_assoc = |(s2_select & assoc);

  // beat decisions
  assign start = s2_overhead && s2_sof && beat_request && beat_enable;
  assign active = s2_overhead && (beat_running || start);
  assign multiframe_start = active && s2_sof && (start || frame_last);
  assign swap = active && s2_beat == 3'd4 && frame_last;
  assign swap_chan = s2_chan;
  assign tag_missing = swap && current_primed && !beat_arrived;

  // key switchover
  assign ks_pending = ks_valid && !ks_taken;
  assign ks_here = ks_pending && multiframe_start && ks_chan == s2_chan;
  assign ks_idle = ks_pending && !chan_enable[ks_chan];
  assign ks_apply = ks_here || ks_idle;

  // ks_valid falls only in the cycle after ks_done, so a taken request is
  // held off until then to apply it once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ks_taken <= 1'b0;
      ks_done <= 1'b0;
    end else begin
      ks_taken <= ks_valid && (ks_taken || ks_apply);
      ks_done <= ks_apply;
    end
  end

  assign nonce_write = ks_apply;
  assign nonce_write_address = ks_chan;
  assign nonce_write_data = ks_nonce;

  // The nonce memory read of the two beats behind a switchover missed its
  // write. Applications are at least two cycles apart, so one hold register
  // covers both. It loads while the request is pending and holds from the
  // application until ks_valid has fallen.
  osi_clock_gate u_nonce_gate (
    .clk      (clk),
    .enable   (ks_pending),
    .scan_en  (scan_en),
    .gated_clk(nonce_hold_clk)
  );

  always_ff @(posedge nonce_hold_clk) begin
    nonce_hold_chan <= ks_chan;
    nonce_hold <= ks_nonce;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonce_age1 <= 1'b0;
      nonce_age2 <= 1'b0;
    end else begin
      nonce_age1 <= ks_apply;
      nonce_age2 <= nonce_age1;
    end
  end

  assign nonce_hit = (nonce_age1 || nonce_age2) && nonce_hold_chan == s2_chan;

  // counter and frame
  assign counter_zero = start || ks_here;
  assign counter_end = multiframe_start && !counter_zero && counter_last;

  always_comb begin
    if (counter_zero) begin
      counter_next = 48'd0;
    end else if (multiframe_start) begin
      counter_next = counter_step;
    end else begin
      counter_next = current_counter;
    end
  end

  always_comb begin
    if (start || (s2_sof && frame_last)) begin
      frame_next = 4'd0;
    end else if (s2_sof) begin
      frame_next = current_frame + 4'd1;
    end else begin
      frame_next = current_frame;
    end
  end

  assign primed_next = !start && (current_primed || swap);

  assign state_write = active && (s2_sof || swap);
  assign state_write_address = s2_chan;
  assign state_write_data = {11'd0, counter_next, frame_next, primed_next};

  // counter block
  assign keyed_now = beat_keyed || ks_here;
  assign exhausted_now = beat_exhausted && !ks_here;
  assign iv_load = s2_overhead && s2_sof;
  assign iv_push = multiframe_start && keyed_now && !exhausted_now && !counter_end;
  assign iv_push_chan = s2_chan;
  assign iv_push_assoc = ks_here ? ks_assoc : beat_assoc;
  assign iv_push_counter = counter_next;

  always_comb begin
    if (ks_here) begin
      iv_push_nonce = ks_nonce;
    end else if (nonce_hit) begin
      iv_push_nonce = nonce_hold;
    end else begin
      iv_push_nonce = s2_nonce;
    end
  end

  // tag read of the frame's word, both buffers
  always_comb begin
    case (frames_code)
      2'd0:    tag_word = frame_next[1];
      2'd1:    tag_word = frame_next[2];
      default: tag_word = frame_next[3];
    endcase
  end

  assign tag_read = active;
  assign tag_read_address = {s2_chan, tag_word};

  // tag counts of the beat's channel
  always_comb begin
    beat_owed = 4'd0;
    beat_stale = 4'd0;
    for (int c = 0; c < 64; c++) begin
      beat_owed = beat_owed | (owed[c] & {4{s2_select[c]}});
      beat_stale = beat_stale | (stale[c] & {4{s2_select[c]}});
    end
  end

  assign beat_current_iv = |(s2_select & current_iv);

  // A tag decided in this cycle was taken in an earlier one, so the swap
  // sees the counts after it. A stale tag takes one from owed and stale
  // alike and leaves the compare as it is, and any other owed tag takes one
  // from owed only. Both compares come from flops, and the tag decision and
  // then the late swap only select.
  assign writer_same = |(writer_select & s2_select);
  assign written_same = tag_return && !tag_discard && writer_same;
  assign not_due = {1'b0, beat_stale} + 5'(beat_current_iv);
  assign due_plain = {1'b0, beat_owed} > not_due;
  assign due_written = {1'b0, beat_owed} > not_due + 5'd1;
  assign stale_due = written_same ? due_written : due_plain;
  assign stale_swap = swap && !beat_arrived && stale_due;

  assign iv_queued = iv_push && !iv_dropped;
  assign chan_disable = chan_write && !chan_write_enable && chan_enable[chan_write_index];

  // per-channel flags
  for (genvar c = 0; c < 64; c++) begin : g_chan
    logic beat_here;
    logic config_here;
    logic disable_here;

    logic       queue_here;
    logic       return_here;
    logic       discard_here;
    logic       stale_here;
    logic [3:0] owed_if_queued;
    logic [3:0] owed_if_not;
    logic [3:0] owed_next;
    logic [3:0] stale_if_swap;
    logic [3:0] stale_if_not;
    logic [3:0] stale_kept;

    assign beat_here = s2_select[c];
    assign config_here = chan_write && chan_write_index == 6'(c);
    assign disable_here = config_here && !chan_write_enable && chan_enable[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_request[c] <= 1'b0;
        running[c] <= 1'b0;
        keyed[c] <= 1'b0;
        exhausted[c] <= 1'b0;
        assoc[c] <= 1'b0;
      end else begin
        if (disable_here) begin
          start_request[c] <= 1'b0;
        end else if (config_here && !chan_enable[c]) begin
          start_request[c] <= 1'b1;
        end else if (beat_here && start) begin
          start_request[c] <= 1'b0;
        end

        if (disable_here) begin
          running[c] <= 1'b0;
        end else if (beat_here && start) begin
          running[c] <= 1'b1;
        end

        if (disable_here) begin
          keyed[c] <= 1'b0;
        end else if (ks_apply && ks_chan == 6'(c)) begin
          keyed[c] <= 1'b1;
        end

        if (disable_here) begin
          exhausted[c] <= 1'b0;
        end else if (ks_apply && ks_chan == 6'(c)) begin
          exhausted[c] <= 1'b0;
        end else if (beat_here && counter_end) begin
          exhausted[c] <= 1'b1;
        end

        if (ks_apply && ks_chan == 6'(c)) begin
          assoc[c] <= ks_assoc;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_select[c] <= 1'b0;
        tag_valid[c] <= 1'b0;
        tag_arrived[c] <= 1'b0;
      end else begin
        if (beat_here && swap) begin
          tag_select[c] <= !tag_select[c];
        end

        if (disable_here || (beat_here && start)) begin
          tag_valid[c] <= 1'b0;
        end else if (beat_here && swap) begin
          tag_valid[c] <= tag_arrived[c];
        end

        if (disable_here || (beat_here && (start || swap))) begin
          tag_arrived[c] <= 1'b0;
        end else if (arrived_set && writer_select[c]) begin
          tag_arrived[c] <= 1'b1;
        end
      end
    end

    // tag counts
    // The events of one cycle are taken in the order of the specification:
    // the tag being decided (taken a cycle earlier), then the beat in S2 with
    // its IV or swap, then the register write. A disable therefore makes
    // stale equal to owed as it stands after all of them. The late IV and
    // swap only select between values prepared from the early events.
    assign queue_here = beat_here && iv_queued;
    assign return_here = tag_return && writer_select[c];
    assign discard_here = tag_discard && writer_select[c];
    assign stale_here = beat_here && stale_swap;

    assign owed_if_queued = (return_here || owed[c] == 4'd15) ? owed[c] : owed[c] + 4'd1;
    assign owed_if_not = return_here ? owed[c] - 4'd1 : owed[c];
    assign owed_next = queue_here ? owed_if_queued : owed_if_not;
    assign stale_if_swap = (discard_here || stale[c] == 4'd15) ? stale[c] : stale[c] + 4'd1;
    assign stale_if_not = discard_here ? stale[c] - 4'd1 : stale[c];
    assign stale_kept = stale_here ? stale_if_swap : stale_if_not;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[c] <= 4'd0;
        stale[c] <= 4'd0;
        current_iv[c] <= 1'b0;
      end else begin
        owed[c] <= owed_next;

        if (disable_here) begin
          stale[c] <= owed_next;
        end else begin
          stale[c] <= stale_kept;
        end

        if (disable_here) begin
          current_iv[c] <= 1'b0;
        end else if (beat_here && multiframe_start) begin
          current_iv[c] <= iv_queued;
        end
      end
    end

    assign tag_owed[c] = owed[c] != 4'd0;
    assign tag_stale[c] = stale[c] != 4'd0;
  end

  // fields for S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_insert <= 1'b0;
    end else begin
      s3_insert <= active;
    end
  end

  osi_clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (s2_overhead),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_frame <= frame_next;
    s3_frames_code <= frames_code;
    s3_assoc <= iv_push_assoc;
    s3_tag_select <= beat_select;
    s3_tag_ok <= beat_tag_valid && keyed_now && !start;
  end

endmodule
