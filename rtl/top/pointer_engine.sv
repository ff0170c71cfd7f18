// ============================================================================
// pointer_engine.sv       Group release, read strobe and resize control
// ============================================================================

module pointer_engine #(
  parameter int MEMBERS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [7:0]             sts_word,
  input  logic [7:0]             sts_marker,
  input  logic [7:0][7:0]        sts_mfn,
  input  logic [7:0]             sts_lock,
  input  logic [7:0]             sts_id_error,
  input  logic [7:0]             sts_frame_error,
  input  logic [7:0]             sts_release_error,
  output logic [7:0]             ctl_strobe,
  output logic [7:0][1:0]        ctl_command,
  output logic [7:0][7:0]        ctl_mfn,
  output logic [7:0]             set_strobe,
  output logic [2:0]             set_address,
  output logic [15:0]            set_data,
  input  logic                   commit_request,
  input  caliban_pkg::settings_t commit_settings,
  output logic                   commit_ack,
  output logic [2:0]             commit_result,
  output logic [7:0][2:0]        map_member,
  output logic [15:0]            map_slice_enable,
  output caliban_pkg::status_t   status
);

  import caliban_pkg::*;

  // Commit steps
  typedef enum logic [3:0] {
    STEP_WAIT,
    STEP_TAKE,
    STEP_CHECK,
    STEP_FULL,
    STEP_FULL_DONE,
    STEP_ADMIT,
    STEP_LOCK,
    STEP_NEXT,
    STEP_NAME,
    STEP_SWITCH,
    STEP_RETIRE,
    STEP_UNDO,
    STEP_ACK
  } step_t;

  localparam logic [7:0] BUILT = 8'((1 << MEMBERS) - 1);

  // Words past the common marker that the latest member may hold at release
  localparam int RELEASE_BACKLOG = 64;

  // ==========================================================================
  // Member tables
  // ==========================================================================

  logic [7:0]             lock;
  logic [7:0]             marker_seen;
  logic [7:0][7:0]        last_mfn;
  logic [7:0][7:0]        last_mfn_next;
  logic [7:0][15:0]       since;
  logic [7:0][15:0]       since_next;
  logic [7:0][9:0]        since_count;
  logic [7:0]             missed;
  logic [7:0][9:0]        count;
  logic [7:0]             count_many;
  logic [7:0]             count_one;
  logic [7:0]             count_over;
  logic [7:0]             holds_word;
  logic [7:0]             ready;
  logic [7:0][2:0]        prime_timer;
  logic [7:0]             start_count;
  logic                   marker_missed;
  logic [7:0]             read_now;

  for (genvar m = 0; m < 8; m++) begin : g_since
    always_comb begin
      since_next[m] = since[m];
      if (sts_word[m] & sts_marker[m]) begin
        since_next[m] = 16'd1;
      end else if (sts_word[m] & (since[m] != 16'hFFFF)) begin
        since_next[m] = since[m] + 16'd1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      last_mfn_next[m] = sts_marker[m] ? sts_mfn[m] : last_mfn[m];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock        <= '0;
      marker_seen <= '0;
      last_mfn    <= '0;
      since       <= '0;
    end else begin
      lock     <= sts_lock & BUILT;
      since    <= since_next;
      last_mfn <= last_mfn_next;
      for (int m = 0; m < 8; m++) begin
        if (sts_marker[m]) begin
          marker_seen[m] <= 1'b1;
        end
        if (!sts_lock[m]) begin
          marker_seen[m] <= sts_marker[m];
        end
      end
    end
  end

  // A count starts from the words since the marker, held at the count's
  // width, so that a late start ends in a drop.
  for (genvar m = 0; m < 8; m++) begin : g_since_count
    assign since_count[m] = (since_next[m][15:10] != 6'd0) ? 10'h3FF : since_next[m][9:0];
  end

  // Counts of words not yet read. The count takes the strobe from the
  // decision register, a cycle late, so that no adder follows the decision.
  // The flags then tell whether the count, less a strobe still to be taken,
  // holds the next word.
  // The over flag holds until the next start, because an admitted member
  // that leads by more than the store keeps counting until the switch
  // strobe and would wrap the count. A member that is over holds no word,
  // so no strobe reads its overwritten store.
  // The word flag arrives late from the status transport, so both sums and
  // their flags are formed from the registers and the flag only selects.
  logic [7:0][9:0] count_kept;
  logic [7:0][9:0] count_added;
  logic [7:0][9:0] count_next;
  logic [7:0]      over_next;
  logic [7:0]      many_next;
  logic [7:0]      one_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      count_kept[m]  = count[m] - 10'(ctl_strobe[m]);
      count_added[m] = count_kept[m] + 10'd1;
      if (sts_word[m]) begin
        count_next[m] = count_added[m];
        over_next[m]  = count_over[m] | (count_added[m] > 10'(DROP_LIMIT));
        many_next[m]  = count_added[m] > 10'd1;
        one_next[m]   = count_added[m] == 10'd1;
      end else begin
        count_next[m] = count_kept[m];
        over_next[m]  = count_over[m] | (count_kept[m] > 10'(DROP_LIMIT));
        many_next[m]  = count_kept[m] > 10'd1;
        one_next[m]   = count_kept[m] == 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= '0;
      count_many <= '0;
      count_one  <= '0;
      count_over <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (start_count[m]) begin
          count[m]      <= since_count[m];
          count_many[m] <= (since_next[m] > 16'd1) & (since_count[m] <= 10'(DROP_LIMIT));
          count_one[m]  <= since_next[m] == 16'd1;
          count_over[m] <= since_count[m] > 10'(DROP_LIMIT);
        end else begin
          count[m]      <= count_next[m];
          count_many[m] <= many_next[m] & !over_next[m];
          count_one[m]  <= one_next[m] & !over_next[m];
          count_over[m] <= over_next[m];
        end
      end
    end
  end

  assign holds_word = count_many | (count_one & ~ctl_strobe);

  // ==========================================================================
  // Applied settings
  // ==========================================================================

  settings_t       applied;
  settings_t       pending;
  logic [7:0]      active;
  logic [7:0][2:0] position_member;
  logic [15:0]     slice_enable;
  logic [15:0]     multiframe_words;
  logic [15:0]     multiframe_last;
  logic [3:0]      active_members;

  always_ff @(posedge clk) begin
    multiframe_words <= 16'(applied.frame_words) * 16'(applied.multiframe_frames);
    multiframe_last  <= multiframe_words - 16'd1;
  end

  // A member that has not reported its marker within a multiframe has missed
  // it, and its last MFN no longer names the multiframe it is in.
  // The compares are made on the count and its increment, ahead of the
  // late word and marker flags.
  logic [7:0] missed_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      if (sts_word[m] & sts_marker[m]) begin
        missed_next[m] = 16'd1 > multiframe_words;
      end else if (sts_word[m] & (since[m] != 16'hFFFF)) begin
        missed_next[m] = since[m] >= multiframe_words;
      end else begin
        missed_next[m] = since[m] > multiframe_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      missed <= '0;
    end else begin
      missed <= missed_next;
    end
  end

  assign marker_missed = (missed & active) != 8'd0;

  // ==========================================================================
  // Group state and read position
  // ==========================================================================

  logic [1:0]  group_state;
  logic [15:0] read_position;
  logic [7:0]  read_mfn;
  logic        switch_armed;
  logic [7:0]  switch_mfn;
  logic [7:0]  new_set;
  logic [7:0]  admitted;
  logic [7:0]  retired;
  logic        at_switch;
  logic [7:0]  test_set;
  logic        strobe;
  logic        release_group;
  logic [7:0]  reference_mfn;
  logic        common_marker;
  logic        fresh_marker;
  logic        drop;
  logic        switch_now;
  step_t       step;

  // The next strobe is the switch strobe. The flag is registered with the
  // read position, since it is needed in the cycle after the strobe that
  // ends multiframe N - 1.
  always_ff @(posedge clk) begin
    if (reset) begin
      at_switch <= 1'b0;
    end else if (drop | switch_now | release_group | !switch_armed) begin
      at_switch <= 1'b0;
    end else if (strobe) begin
      at_switch <= (read_position == multiframe_last) & ((read_mfn + 8'd1) == switch_mfn);
    end
  end
  assign test_set  = at_switch ? new_set : active;

  // One decision for the whole group
  always_comb begin
    strobe = (group_state == GROUP_RUNNING) & (test_set != 8'd0);
    for (int m = 0; m < 8; m++) begin
      if (test_set[m] & !(ready[m] & holds_word[m])) begin
        strobe = 1'b0;
      end
    end
  end

  assign switch_now = strobe & at_switch;
  assign read_now   = {8{strobe}} & test_set;

  // Hunt for a marker that every active member reports
  // The reference is the MFN of the lowest active member, registered to keep
  // the priority select out of the release and command paths. It is taken
  // from the next value of the member's last MFN, so that it stands in the
  // same cycle as the tables that it is compared with.
  always_ff @(posedge clk) begin
    if (reset) begin
      reference_mfn <= '0;
    end else begin
      for (int m = 7; m >= 0; m--) begin
        if (active[m]) begin
          reference_mfn <= last_mfn_next[m];
        end
      end
    end
  end

  // The release also waits for a marker that the latest member has just
  // reported. Words that it holds past the marker at release stay as a
  // backlog in every store, and only idle input cycles drain it.
  always_comb begin
    common_marker = (active != 8'd0);
    fresh_marker  = 1'b0;
    for (int m = 0; m < 8; m++) begin
      if (active[m]) begin
        if (!lock[m] | !marker_seen[m] | (last_mfn[m] != reference_mfn) | (since[m] > 16'(RELEASE_LIMIT))) begin
          common_marker = 1'b0;
        end
        if (since[m] <= 16'(RELEASE_BACKLOG)) begin
          fresh_marker = 1'b1;
        end
      end
    end
  end

  assign release_group = (group_state == GROUP_IDLE) & common_marker & fresh_marker & (step == STEP_WAIT);

  // Loss of lock, a count past the store, or a release that missed. The
  // count's drop test is registered with the count, which keeps the
  // comparator off the path from the count to the commands. An admitted
  // member joins the count test once it is ready while the switch flag is
  // set, since the switch strobe would read it next.
  always_comb begin
    drop = 1'b0;
    for (int m = 0; m < 8; m++) begin
      if (active[m] & ((ready[m] & !lock[m]) | sts_release_error[m])) begin
        drop = 1'b1;
      end
      if ((active[m] | (test_set[m] & ready[m])) & count_over[m]) begin
        drop = 1'b1;
      end
    end
    drop = drop & (group_state == GROUP_RUNNING);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_state   <= GROUP_IDLE;
      read_position <= '0;
      read_mfn      <= '0;
    end else if (drop) begin
      group_state <= GROUP_DROP;
    end else if (group_state == GROUP_DROP) begin
      group_state <= GROUP_IDLE;
    end else if (release_group) begin
      group_state   <= GROUP_RUNNING;
      read_position <= '0;
      read_mfn      <= reference_mfn;
    end else if ((step == STEP_FULL) & (group_state == GROUP_RUNNING)) begin
      group_state <= GROUP_IDLE;
    end else if (strobe) begin
      if (read_position == multiframe_last) begin
        read_position <= '0;
        read_mfn      <= read_mfn + 8'd1;
      end else begin
        read_position <= read_position + 16'd1;
      end
    end
  end

  // Readiness after a release or prime. A member leaves the test when it
  // is retired, so that a later admission waits for its own prime.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready       <= '0;
      prime_timer <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (start_count[m]) begin
          ready[m]       <= 1'b0;
          prime_timer[m] <= 3'(PRIME_DELAY - 1);
        end else if (prime_timer[m] != 3'd0) begin
          prime_timer[m] <= prime_timer[m] - 3'd1;
          ready[m]       <= prime_timer[m] == 3'd1;
        end
        if ((group_state != GROUP_RUNNING) | drop | (switch_now & !new_set[m])) begin
          ready[m] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic        request_seen_low;
  logic        settings_valid;
  logic        bank_valid;
  logic [3:0]  enabled_count;
  logic [4:0]  least_words_index;
  logic [11:0] least_words;
  logic        frames_change;
  logic        writer_start;
  logic [1:0]  writer_kind;
  logic [7:0]  writer_mask;
  logic        writer_busy;
  logic [2:0]  admit_markers;
  logic [7:0]  reference_member;
  logic        name_late;
  logic [7:0]  named_mfn;
  logic [7:0]  named_mfn_next;
  logic        name_wait;
  logic        admit_lost;

  // Least words per frame for a multiframe of 512 words
  always_comb begin
    least_words_index = pending.multiframe_frames;
    case (least_words_index)
      5'd1:    least_words = 12'd512;
      5'd2:    least_words = 12'd256;
      5'd3:    least_words = 12'd171;
      5'd4:    least_words = 12'd128;
      5'd5:    least_words = 12'd103;
      5'd6:    least_words = 12'd86;
      5'd7:    least_words = 12'd74;
      5'd8:    least_words = 12'd64;
      5'd9:    least_words = 12'd57;
      5'd10:   least_words = 12'd52;
      5'd11:   least_words = 12'd47;
      5'd12:   least_words = 12'd43;
      5'd13:   least_words = 12'd40;
      5'd14:   least_words = 12'd37;
      5'd15:   least_words = 12'd35;
      5'd16:   least_words = 12'd32;
      default: least_words = 12'hFFF;
    endcase
  end

  // Checks of interface section 4.4
  always_comb begin
    enabled_count = '0;
    for (int m = 0; m < 8; m++) begin
      enabled_count = enabled_count + 4'(pending.member_enable[m]);
    end
    settings_valid = ((pending.member_enable & ~BUILT) == 8'd0);
    if ((enabled_count != 4'd0) & ((enabled_count < 4'd5) | (enabled_count > 4'(MEMBERS)))) begin
      settings_valid = 1'b0;
    end
    for (int m = 0; m < 8; m++) begin
      if (pending.member_enable[m] & ({1'b0, pending.position[m]} >= enabled_count)) begin
        settings_valid = 1'b0;
      end
      for (int n = m + 1; n < 8; n++) begin
        if (pending.member_enable[m] & pending.member_enable[n] & (pending.position[m] == pending.position[n])) begin
          settings_valid = 1'b0;
        end
      end
    end
    if ((pending.frame_words < 12'd16) | (pending.frame_words < least_words)) begin
      settings_valid = 1'b0;
    end
  end

  // The checks are deep, so their verdict is registered, and the commit
  // step that reads it follows one cycle after the settings are taken.
  always_ff @(posedge clk) begin
    bank_valid <= settings_valid;
  end

  assign frames_change = (pending.frame_words != applied.frame_words) |
                         (pending.multiframe_frames != applied.multiframe_frames);

  // Lowest active member, whose markers time an admission
  always_comb begin
    reference_member = '0;
    for (int m = 7; m >= 0; m--) begin
      if (active[m]) begin
        reference_member = 8'(1 << m);
      end
    end
  end

  // Multiframe N: one past the group's last marker, or two past it when a
  // member that reported that marker is within the guard of its next one.
  // Both cases of the group's last marker are judged side by side, so that
  // no compare waits for the other.
  logic [7:0] near_marker;
  logic [7:0] at_reference;
  logic [7:0] past_reference;
  logic       group_ahead;
  logic       late_at_reference;
  logic       late_past_reference;

  always_comb begin
    group_ahead         = 1'b0;
    late_at_reference   = 1'b0;
    late_past_reference = 1'b0;
    for (int m = 0; m < 8; m++) begin
      near_marker[m]    = (17'(since[m]) + 17'(SWITCH_GUARD)) >= 17'(multiframe_words);
      at_reference[m]   = active[m] & (last_mfn[m] == reference_mfn);
      past_reference[m] = active[m] & (last_mfn[m] == reference_mfn + 8'd1);
      if (past_reference[m]) begin
        group_ahead = 1'b1;
      end
      if (at_reference[m] & near_marker[m]) begin
        late_at_reference = 1'b1;
      end
      if (past_reference[m] & near_marker[m]) begin
        late_past_reference = 1'b1;
      end
    end
    name_late      = group_ahead ? late_past_reference : late_at_reference;
    named_mfn_next = reference_mfn + {6'd0, group_ahead & name_late, group_ahead ^ name_late} + 8'd1;
  end

  // The named MFN is registered, so it stands one cycle behind the tables.
  // The wait for a missed marker is registered with it, so that naming
  // judges both from the same tables: when a missed member reports a good
  // marker again, N is named from the tables that hold that marker.
  always_ff @(posedge clk) begin
    named_mfn <= named_mfn_next;
    name_wait <= marker_missed;
  end

  // The commit result is data of the acknowledge's crossing, which the
  // configuration side takes on its synchronized acknowledge. The core's
  // reset clears the acknowledge and leaves the result as it is, so that a
  // reset during the handshake changes no bit that may still be sampled.
  // The result changes only when a commit ends, before the acknowledge rises.
  always_ff @(posedge clk) begin
    if (reset) begin
      step             <= STEP_WAIT;
      request_seen_low <= 1'b0;
      pending          <= '0;
      applied          <= '0;
      active           <= '0;
      new_set          <= '0;
      admitted         <= '0;
      retired          <= '0;
      switch_armed     <= 1'b0;
      switch_mfn       <= '0;
      admit_markers    <= '0;
      commit_ack       <= 1'b0;
      writer_start     <= 1'b0;
      writer_kind      <= JOB_FULL;
      writer_mask      <= '0;
    end else begin
      writer_start <= 1'b0;
      if (!commit_request) begin
        request_seen_low <= 1'b1;
      end
      if (switch_now) begin
        active       <= new_set;
        switch_armed <= 1'b0;
      end
      if (drop) begin
        active       <= active;
        switch_armed <= 1'b0;
      end
      case (step)
        STEP_WAIT: begin
          if (commit_request & request_seen_low) begin
            pending          <= commit_settings;
            request_seen_low <= 1'b0;
            step             <= STEP_TAKE;
          end
        end
        STEP_TAKE: begin
          step <= STEP_CHECK;
        end
        STEP_CHECK: begin
          new_set  <= pending.member_enable & BUILT;
          admitted <= pending.member_enable & BUILT & ~active;
          retired  <= active & ~pending.member_enable;
          if (!bank_valid) begin
            commit_result <= RESULT_INVALID;
            step          <= STEP_ACK;
          end else if ((group_state != GROUP_RUNNING) | drop | (pending.member_enable == 8'd0)) begin
            writer_start <= 1'b1;
            writer_kind  <= JOB_FULL;
            writer_mask  <= BUILT;
            step         <= STEP_FULL;
          end else if (frames_change) begin
            commit_result <= RESULT_REFUSED;
            step          <= STEP_ACK;
          end else if ((pending.member_enable & ~active) != 8'd0) begin
            writer_start <= 1'b1;
            writer_kind  <= JOB_ADMIT;
            writer_mask  <= pending.member_enable & ~active;
            step         <= STEP_ADMIT;
          end else begin
            writer_start <= 1'b1;
            writer_kind  <= JOB_NEXT;
            writer_mask  <= pending.member_enable;
            step         <= STEP_NEXT;
          end
        end
        STEP_FULL: begin
          if (!writer_start & !writer_busy) begin
            applied <= pending;
            active  <= pending.member_enable & BUILT;
            step    <= STEP_FULL_DONE;
          end
        end
        STEP_FULL_DONE: begin
          commit_result <= RESULT_APPLIED;
          step          <= STEP_ACK;
        end
        STEP_ADMIT: begin
          admit_markers <= '0;
          if (!writer_start & !writer_busy) begin
            step <= (group_state == GROUP_RUNNING) ? STEP_LOCK : STEP_CHECK;
          end
        end
        STEP_LOCK: begin
          if ((sts_marker & sts_word & reference_member) != 8'd0) begin
            admit_markers <= admit_markers + 3'd1;
          end
          if (group_state != GROUP_RUNNING) begin
            step <= STEP_CHECK;
          end else if ((admitted & ~lock) == 8'd0) begin
            writer_start <= 1'b1;
            writer_kind  <= JOB_NEXT;
            writer_mask  <= pending.member_enable;
            step         <= STEP_NEXT;
          end else if (admit_markers > 3'(ADMIT_MARKERS)) begin
            writer_start <= 1'b1;
            writer_kind  <= JOB_DISABLE;
            writer_mask  <= admitted;
            step         <= STEP_UNDO;
          end
        end
        STEP_UNDO: begin
          if (!writer_start & !writer_busy) begin
            commit_result <= RESULT_ADMIT_TIMEOUT;
            step          <= STEP_ACK;
          end
        end
        STEP_NEXT: begin
          if (!writer_start & !writer_busy) begin
            step <= (group_state == GROUP_RUNNING) ? STEP_NAME : STEP_CHECK;
          end
        end
        STEP_NAME: begin
          if (group_state != GROUP_RUNNING) begin
            step <= STEP_CHECK;
          end else if (!name_wait) begin
            switch_armed <= 1'b1;
            switch_mfn   <= named_mfn;
            step         <= STEP_SWITCH;
          end
        end
        STEP_SWITCH: begin
          if (group_state != GROUP_RUNNING) begin
            step <= STEP_CHECK;
          end else if (switch_now) begin
            applied <= pending;
            writer_start <= 1'b1;
            writer_kind  <= JOB_DISABLE;
            writer_mask  <= retired;
            step         <= STEP_RETIRE;
          end else if (admit_lost) begin
            switch_armed <= 1'b0;
            writer_start <= 1'b1;
            writer_kind  <= JOB_DISABLE;
            writer_mask  <= admitted;
            step         <= STEP_UNDO;
          end
        end
        STEP_RETIRE: begin
          if (!writer_start & !writer_busy) begin
            commit_result <= RESULT_APPLIED;
            step          <= STEP_ACK;
          end
        end
        default: begin
          commit_ack <= 1'b1;
          if (commit_ack & !commit_request) begin
            commit_ack <= 1'b0;
            step       <= STEP_WAIT;
          end
        end
      endcase
    end
  end

  settings_writer #(
    .MEMBERS (MEMBERS)
  ) u_writer (
    .clk           (clk),
    .reset         (reset),
    .start         (writer_start),
    .kind          (writer_kind),
    .member_mask   (writer_mask),
    .frames_change (frames_change),
    .target        (pending),
    .busy          (writer_busy),
    .set_strobe    (set_strobe),
    .set_address   (set_address),
    .set_data      (set_data)
  );

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic [7:0] prime_ready;
  logic [7:0] prime_due;
  logic [7:0] primed;
  logic       send_switch;

  // An admitted member is primed once its marker N is in its store.
  always_ff @(posedge clk) begin
    if (reset | (step == STEP_CHECK)) begin
      primed <= '0;
    end else begin
      primed <= primed | prime_due;
    end
  end

  // An admitted member that loses lock or misses a marker after N is named
  // and before its prime can no longer be primed at N, since its partition
  // releases only at a good marker N. The admission then ends without it.
  always_comb begin
    admit_lost = 1'b0;
    for (int m = 0; m < 8; m++) begin
      if (admitted[m] & !primed[m] & (!lock[m] | missed[m])) begin
        admit_lost = 1'b1;
      end
    end
  end

  assign send_switch = (step == STEP_NAME) & (group_state == GROUP_RUNNING) & !name_wait;

  always_comb begin
    prime_ready = '0;
    start_count = '0;
    for (int m = 0; m < 8; m++) begin
      if ((step == STEP_SWITCH) & admitted[m] & !primed[m] & marker_seen[m] & (last_mfn[m] == switch_mfn)) begin
        prime_ready[m] = 1'b1;
      end
      if (release_group & active[m]) begin
        start_count[m] = 1'b1;
      end
    end
    prime_due   = prime_ready & {8{!drop}};
    start_count = start_count | prime_due;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_strobe  <= '0;
      ctl_command <= '0;
    end else begin
      ctl_strobe <= read_now;
      for (int m = 0; m < 8; m++) begin
        ctl_command[m] <= COMMAND_NONE;
        if (drop | ((step == STEP_FULL_DONE) & (m < MEMBERS))) begin
          ctl_command[m] <= COMMAND_STOP;
        end else if (start_count[m]) begin
          ctl_command[m] <= COMMAND_RELEASE;
        end else if (send_switch & active[m] & new_set[m]) begin
          ctl_command[m] <= COMMAND_SWITCH;
        end else if ((step == STEP_RETIRE) & !writer_busy & !writer_start & retired[m]) begin
          ctl_command[m] <= COMMAND_STOP;
        end
      end
    end
  end

  // The MFN is read only with a release or a switch, so it loads without
  // the late drop test. A stop sent in its place ignores it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_mfn <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if ((release_group & active[m]) | prime_ready[m]) begin
          ctl_mfn[m] <= release_group ? reference_mfn : switch_mfn;
        end else if (send_switch & active[m] & new_set[m]) begin
          ctl_mfn[m] <= named_mfn;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar map
  // ==========================================================================

  // The map of the pending settings is registered ahead of its use, which
  // keeps the position decode off the switch strobe's path. At a full
  // commit the applied settings equal the pending ones.
  logic [7:0][2:0] pending_member;
  logic [15:0]     pending_slice_enable;

  always_comb begin
    active_members = '0;
    for (int m = 0; m < 8; m++) begin
      active_members = active_members + 4'(pending.member_enable[m] & BUILT[m]);
    end
    position_member = '0;
    for (int p = 0; p < 8; p++) begin
      for (int m = 0; m < 8; m++) begin
        if (pending.member_enable[m] & BUILT[m] & (pending.position[m] == 3'(p))) begin
          position_member[p] = 3'(m);
        end
      end
    end
    slice_enable = '0;
    for (int p = 0; p < 8; p++) begin
      if (4'(p) < active_members) begin
        slice_enable[2 * p]     = 1'b1;
        slice_enable[2 * p + 1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_member       <= position_member;
    pending_slice_enable <= slice_enable;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_member       <= '0;
      map_slice_enable <= '0;
    end else if (switch_now | (step == STEP_FULL_DONE)) begin
      map_member       <= pending_member;
      map_slice_enable <= pending_slice_enable;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [7:0]      lock_before;
  logic [7:0]      lane_on;
  logic [7:0][3:0] lane_off_wait;

  // A lane that the engine disables loses lock by intent, which is no loss.
  // Its lock falls 8 cycles after the write of enable 0 has left the bus
  // register (two settings transport stages, the partition's pin and
  // settings registers, its lock register, two status transport stages and
  // the engine's lock register), also when enable 1 is written sooner, as
  // for new frame sizes. A loss is therefore counted only when the lane is
  // on and 15 cycles have passed since its last write of enable 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_on       <= '0;
      lane_off_wait <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (lane_off_wait[m] != 4'd0) begin
          lane_off_wait[m] <= lane_off_wait[m] - 4'd1;
        end
        if (set_strobe[m] & (set_address == LANE_ENABLE)) begin
          lane_on[m] <= set_data[0];
          if (!set_data[0]) begin
            lane_off_wait[m] <= 4'd15;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status      <= '0;
      lock_before <= '0;
    end else begin
      lock_before                <= lock;
      status.group_state         <= group_state;
      status.active              <= active;
      status.lock                <= lock;
      status.slice_enable        <= map_slice_enable;
      status.position_map        <= map_member;
      if (drop) begin
        status.drop_count <= status.drop_count + 16'd1;
      end
      for (int m = 0; m < 8; m++) begin
        if (sts_id_error[m]) begin
          status.id_error_count[4 * m +: 4] <= status.id_error_count[4 * m +: 4] + 4'd1;
        end
        if (lock_before[m] & !lock[m] & lane_on[m] & (lane_off_wait[m] == 4'd0)) begin
          status.lock_loss_count[4 * m +: 4] <= status.lock_loss_count[4 * m +: 4] + 4'd1;
        end
        if (sts_frame_error[m]) begin
          status.frame_error_count[4 * m +: 4] <= status.frame_error_count[4 * m +: 4] + 4'd1;
        end
      end
    end
  end

endmodule
