// Timed sequences of the Nantucket-CMP testbench, included inside nantucket_tb

  // Module tasks get copied into each caller when the bench is verilated, so we keep the timed
  // sequences in a class, where each is compiled once.
  class bench_sequences;

    // Stimulus content

    epoch_dictionary source_dictionary;
    int good_lines[$];
    bit [7:0] text_bytes[$];

    function void use_dictionary(epoch_dictionary lines);
      source_dictionary = lines;
      good_lines.delete();
      if (lines != null)
        for (int l = 0; l < int'(lines.line_count); l++)
          if (lines.self_found(l))
            good_lines.push_back(l);
    endfunction

    function int any_good_line();
      if (good_lines.size() == 0)
        return -1;
      return good_lines[stimulus.below(good_lines.size())];
    endfunction

    function bit [127:0] line_text(int line);
      if (line < 0 || source_dictionary == null)
        return stimulus.next128();
      return source_dictionary.lines[line];
    endfunction

    function bit [255:0] random_beat();
      return stimulus.next256();
    endfunction

    function bit [255:0] pattern_beat(int period);
      bit [255:0] beat;
      bit [255:0] unit;
      unit = stimulus.next256();
      for (int i = 0; i < 32; i++)
        beat[8*i +: 8] = unit[8*(i % period) +: 8];
      return beat;
    endfunction

    // two matched dictionary lines
    function bit [255:0] compressible_beat();
      bit [255:0] best;
      bit [255:0] trial;
      prediction_t result;
      int best_count;
      hold_state_t none;
      none = '{valid: 1'b0, line: '0, data: '0};
      best = random_beat();
      best_count = 33;
      if (good_lines.size() == 0)
        return best;
      for (int attempt = 0; attempt < 8 && best_count > 8; attempt++) begin
        trial = {line_text(any_good_line()), line_text(any_good_line())};
        result = beat_codec::encode_beat(source_dictionary, 1'b1, trial, 1'b0, none, 4'h0, 8'h00);
        if (result.page_count < best_count) begin
          best = trial;
          best_count = result.page_count;
        end
      end
      return best;
    endfunction

    // Lines are laid end to end in 8-byte steps, and some are altered, so that matches start at
    // every position, cross beats and end early.
    function void append_text_piece();
      bit [127:0] text;
      int choice;
      int altered;
      choice = int'(stimulus.below(12));
      if (choice < 6 || good_lines.size() == 0) begin
        text = line_text(any_good_line());
        for (int i = 0; i < 16; i++)
          text_bytes.push_back(text[8*i +: 8]);
      end else if (choice < 9) begin
        text = line_text(any_good_line());
        altered = 8 + int'(stimulus.below(8));
        text[8*altered +: 8] = text[8*altered +: 8] ^ 8'(1 + stimulus.below(255));
        for (int i = 0; i < 16; i++)
          text_bytes.push_back(text[8*i +: 8]);
      end else if (choice < 11) begin
        text = stimulus.next128();
        for (int i = 0; i < 8; i++)
          text_bytes.push_back(text[8*i +: 8]);
      end else begin
        for (int i = 0; i < 8; i++)
          text_bytes.push_back(8'h00);
      end
    endfunction

    function bit [255:0] text_beat();
      bit [255:0] beat;
      while (text_bytes.size() < 32)
        append_text_piece();
      for (int i = 0; i < 32; i++)
        beat[8*i +: 8] = text_bytes.pop_front();
      return beat;
    endfunction

    function bit [255:0] content_beat(content_t kind);
      int choice;
      case (kind)
        CONTENT_RANDOM: return random_beat();
        CONTENT_ZERO: return '0;
        CONTENT_LINES: return compressible_beat();
        CONTENT_TEXT: return text_beat();
        default: begin
          choice = int'(stimulus.below(20));
          if (choice < 10)
            return text_beat();
          if (choice < 14)
            return compressible_beat();
          if (choice < 16)
            return random_beat();
          if (choice < 17)
            return '0;
          return pattern_beat(1 << stimulus.below(6));
        end
      endcase
    endfunction

    function void queue_page(content_t kind, int beats);
      for (int i = 0; i < beats; i++)
        queue_beat(content_beat(kind), i == beats - 1);
    endfunction

    // Returns at a posedge of ring_clk, so that a frame set now reaches the node at the next one.
    task ring_wait_turn();
      forever begin
        @(posedge ring_clk);
        if (ring_rst_n && ring_reset_drive && ring_cycle + 1 >= ring_first_allowed_edge)
          break;
      end
    endtask

    // one frame and its answer
    task ring_exchange(input bit [47:0] frame, output bit [47:0] response, output bit answered);
      ring_wait_turn();
      ring_drive_valid = 1'b1;
      ring_drive_frame = frame;
      @(posedge ring_clk);
      ring_drive_valid = 1'b0;
      ring_drive_frame = port_noise.next64()[47:0];
      @(negedge ring_clk);
      answered = ring_out_valid;
      response = ring_out_frame;
    endtask

    task ring_read(input bit [7:0] address, output bit [31:0] value, output bit busy);
      bit [47:0] response;
      bit answered;
      ring_exchange(make_frame(1'b0, 1'b0, 4'd0, OP_READ, address, 32'h0), response, answered);
      if (!answered)
        fail($sformatf("read of register %02h got no answer", address));
      value = response[31:0];
      busy = response[46];
    endtask

    task ring_write_once(input bit [7:0] address, input bit [31:0] value, output bit accepted);
      bit [47:0] response;
      bit answered;
      ring_exchange(make_frame(1'b0, 1'b0, 4'd0, OP_WRITE, address, value), response, answered);
      if (!answered)
        fail($sformatf("write of register %02h got no answer", address));
      accepted = answered && !response[46];
      if (accepted)
        note_accepted_write(address, value);
    endtask

    task wait_crossing_idle();
      bit [31:0] status;
      bit busy;
      repeat (100) begin
        ring_read(ADDRESS_STATUS, status, busy);
        if (!status[1])
          return;
      end
      fail("the crossing stayed busy for 100 ring cycles");
    endtask

    task write_register(input bit [7:0] address, input bit [31:0] value);
      bit accepted;
      accepted = 1'b0;
      for (int attempt = 0; attempt < 100 && !accepted; attempt++)
        ring_write_once(address, value, accepted);
      if (!accepted)
        fail($sformatf("write of %08h to register %02h was refused 100 times", value, address));
      wait_crossing_idle();
    endtask

    task expect_read(input bit [7:0] address, input bit [31:0] expected, input bit expected_busy,
                               input string what);
      bit [31:0] value;
      bit busy;
      ring_read(address, value, busy);
      if (value != expected || busy != expected_busy)
        fail($sformatf("%s: register %02h reads %08h busy %0d, expected %08h busy %0d", what, address, value, busy,
                       expected, expected_busy));
    endtask

    task take_snapshot(output bit [31:0] values [12]);
      write_register(ADDRESS_COMMAND, 32'h2);
      read_snapshot(values);
    endtask

    task read_snapshot(output bit [31:0] values [12]);
      bit busy;
      snapshot_held_model = 1'b1;
      for (int i = 0; i < 12; i++) begin
        ring_read(ADDRESS_COUNTERS + 8'(i), values[i], busy);
        if (busy)
          fail($sformatf("snapshot register %02h answered busy with the core running", ADDRESS_COUNTERS + i));
        ring_copy[i] = values[i];
      end
    endtask

    task wait_cycles(int count);
      repeat (count)
        @(negedge clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count)
        @(negedge ring_clk);
    endtask

    task wait_input_ready(int limit);
      for (int i = 0; i < limit; i++) begin
        @(negedge clk);
        if (rst_n && in_tready)
          return;
      end
      fail($sformatf("in_tready stayed low for %0d cycles", limit));
    endtask

    // drain, then idle
    task wait_quiet(int idle_cycles);
      longint start;
      start = cycle;
      while (send_queue.size() > 0 || in_tvalid || in_flight.size() > 0) begin
        @(negedge clk);
        if (cycle - start > 200000) begin
          fail("traffic did not drain");
          return;
        end
      end
      wait_cycles(idle_cycles);
    endtask

    task wait_beats(int count);
      int target;
      target = input_index + count;
      while (input_index < target)
        @(negedge clk);
    endtask

    task wait_record(int previous, int limit_cycles, input string what);
      longint start;
      start = cycle;
      while (records_completed <= previous) begin
        @(negedge clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%s: no record completed within %0d cycles", what, limit_cycles));
          return;
        end
      end
    endtask

    task pulse_core_reset(real length_ns);
      core_reset_drive = 1'b0;
      #(length_ns);
      core_reset_drive = 1'b1;
    endtask

    task pulse_ring_reset(real length_ns);
      ring_reset_drive = 1'b0;
      #(length_ns);
      ring_reset_drive = 1'b1;
    endtask

    // both resets at once, then first accesses
    task both_resets_with_access(real core_ns, real ring_ns, input string what);
      fork
        core_reset_with_access(core_ns, what);
        begin
          pulse_ring_reset(ring_ns);
          expect_read(ADDRESS_ID, ID_VALUE, 1'b0, what);
        end
      join
    endtask

    task power_on();
      #(0.1);
      core_reset_drive = 1'b0;
      ring_reset_drive = 1'b0;
      #(50.0);
      ring_reset_drive = 1'b1;
      #(7.3);
      core_reset_drive = 1'b1;
      wait_input_ready(2000);
    endtask

    task feeder();
      while (feeding) begin
        if (send_queue.size() < 64)
          queue_page(feed_kind, feed_page_beats);
        @(negedge clk);
      end
    endtask

    task start_feeding(content_t kind, int page_beats);
      feed_kind = kind;
      feed_page_beats = page_beats;
      feeding = 1'b1;
      fork
        feeder();
      join_none
    endtask

    task stop_feeding();
      feeding = 1'b0;
      @(negedge clk);
    endtask

    // Each phrase fills both halves of twelve beats, so that three samples in a row see it at
    // positions 0, 8 and 16.
    task queue_training(int phrases, int page_beats);
      bit [127:0] phrase;
      int in_page;
      in_page = 0;
      for (int p = 0; p < phrases; p++) begin
        phrase = stimulus.next128();
        for (int r = 0; r < 12; r++) begin
          in_page++;
          queue_beat({phrase, phrase}, in_page == page_beats || (p == phrases - 1 && r == 11));
          if (in_page == page_beats)
            in_page = 0;
        end
      end
    endtask

    task configure_training(int threshold, int shift, int base);
      write_register(ADDRESS_THRESHOLD, 32'(threshold));
      write_register(ADDRESS_SAMPLE_SHIFT, 32'(shift));
      if (base >= 0)
        write_register(ADDRESS_EPOCH_BASE, 32'(base));
    endtask

    task command_swap(bit refused, input string reason);
      if (!refused)
        trainer_paused = 1'b1;
      write_register(ADDRESS_COMMAND, 32'h1);
      if (refused) begin
        count_refused++;
        $display("NOTE swap command, refused: %s", reason);
      end
    endtask

    // Exact training

    int plan_position = 0;

    function void exact_arm();
      if (trainer_count != 0)
        fail($sformatf("trainer prediction armed after %0d beats", trainer_count));
      trainer_exact = 1'b1;
      trainer_paused = 1'b0;
      trainer_stale = 1'b0;
      trainer_clearing = 1'b0;
      trainer_clear_sketch();
      plan_position = 0;
    endfunction

    // The clear after a record zeros the sketch, and the position goes on where it was.
    function void exact_resume();
      if (trainer_stale)
        trainer_exact = 1'b0;
      trainer_clear_sketch();
      trainer_paused = 1'b0;
      trainer_clearing = 1'b0;
      plan_position = trainer_position;
    endfunction

    // 8 bytes whose window hash is the given value
    function bit [63:0] window_with_hash(bit [15:0] hash);
      bit [15:0] chunks [4];
      for (int i = 1; i < 4; i++)
        chunks[i] = stimulus.next64()[15:0];
      chunks[0] = hash ^ rotl16(chunks[1], 5) ^ rotl16(chunks[2], 10) ^ rotl16(chunks[3], 15);
      return {chunks[3], chunks[2], chunks[1], chunks[0]};
    endfunction

    // A 16-byte string with the given sketch indices. The hash is linear, so we choose the first
    // half's hash a and then solve for the second half's hash b.
    function bit [127:0] string_with_indices(bit [9:0] row0, bit [9:0] row1);
      bit [15:0] a;
      bit [15:0] b;
      bit [127:0] text;
      a = stimulus.next64()[15:0];
      a[15:8] = row1[9:2] ^ row0[7:0] ^ a[7:0];
      b = stimulus.next64()[15:0];
      b[9:0] = row0 ^ a[9:0];
      b[15:14] = row1[1:0] ^ a[7:6];
      text = {window_with_hash(b), window_with_hash(a)};
      if (sketch_indices(text) != {row1, row0})
        fail($sformatf("bench string for sketch indices %0d and %0d came out as %05h", row0, row1, sketch_indices(text)));
      return text;
    endfunction

    // One group of 2^k beats whose first is sampled, with the string at the sample position,
    // then a gap in which the promotion gets its banks.
    task queue_sampled(bit [127:0] text, int gap);
      int group;
      bit [255:0] beat;
      group = 1 << (trainer_shift < 2 ? 2 : trainer_shift);
      for (int r = 0; r < group; r++) begin
        beat = random_beat();
        if (r == 0)
          beat[64*plan_position +: 128] = text;
        queue_beat(beat, r == group - 1);
      end
      queue_idle(gap);
      plan_position = (plan_position + 1) % 3;
    endtask

    // Groups start on a sampled beat
    task exact_align();
      longint group;
      wait_quiet(20);
      group = 64'd1 << (trainer_shift < 2 ? 2 : trainer_shift);
      while (trainer_count % group != 0) begin
        queue_beat(random_beat(), 1'b1);
        wait_quiet(2);
      end
      plan_position = trainer_position;
    endtask

    // Strings that go in and strings that stay out at a threshold of 1: fresh ones, repeats, ones
    // that share a row-0 counter with an earlier string, ones whose two counters were both raised
    // by two other strings, and ones whose counter in one row sits beside an earlier string's in
    // the same sketch word while the other row's counter was raised. The last kind goes in only if
    // the earlier write of that word kept its other counters.
    task exact_training(int groups);
      bit [127:0] sampled[$];
      bit [127:0] text;
      bit [19:0] first;
      bit [19:0] second;
      bit [1:0] beside;
      int choice;
      exact_align();
      for (int g = 0; g < groups; g++) begin
        choice = sampled.size() < 4 ? 0 : int'(stimulus.below(12));
        if (choice < 6) begin
          text = stimulus.next128();
        end else if (choice < 7) begin
          text = sampled[stimulus.below(sampled.size())];
        end else if (choice < 8) begin
          first = sketch_indices(sampled[stimulus.below(sampled.size())]);
          text = string_with_indices(first[9:0], 10'(stimulus.below(1024)));
        end else if (choice < 10) begin
          first = sketch_indices(sampled[stimulus.below(sampled.size())]);
          second = sketch_indices(sampled[stimulus.below(sampled.size())]);
          text = string_with_indices(first[9:0], second[19:10]);
        end else begin
          first = sketch_indices(sampled[stimulus.below(sampled.size())]);
          second = sketch_indices(sampled[stimulus.below(sampled.size())]);
          beside = 2'(1 + stimulus.below(3));
          if (choice == 10)
            text = string_with_indices({first[9:2], first[1:0] ^ beside}, second[19:10]);
          else
            text = string_with_indices(second[9:0], {first[19:12], first[11:10] ^ beside});
        end
        sampled.push_back(text);
        queue_sampled(text, 12);
      end
      wait_quiet(300);
    endtask

    task exact_train_and_swap(int groups);
      int previous;
      int checked;
      checked = exact_records;
      exact_training(groups);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after exact training");
      if (exact_records != checked + 1)
        fail("the record after exact training was not checked against the trainer prediction");
      wait_cycles(20);
    endtask

    // train, swap, drain in a gap
    task train_and_swap(int phrases);
      int previous;
      queue_training(phrases, 32);
      wait_quiet(300);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after training");
      wait_cycles(20);
    endtask

    // Sampling pauses while the sketch and the idle bucket halves are cleared after a swap, so we
    // wait for the clear before training again.
    task wait_clear();
      wait_cycles(1500);
    endtask

    // directed beats are all checked once they are out
    task check_directed(int checked_before, int excused_before, int queued, input string what);
      int checked;
      int excused;
      wait_quiet(20);
      checked = expect_passed + expect_excused + expect_failed - checked_before;
      excused = expect_excused - excused_before;
      if (checked != queued)
        fail($sformatf("%s: %0d of %0d directed beats were checked", what, checked, queued));
      if (2 * excused > queued)
        fail($sformatf("%s: %0d of %0d directed beats excused by a possible takeover", what, excused, queued));
    endtask

    // Every line that its own bucket entry still names must give a 16-byte token when it starts a
    // beat, so that a promotion whose bucket insert was lost shows up even where the encoder's
    // random stimulus never picks that line.
    task probe_lines(input string what);
      epoch_dictionary lines;
      int found[$];
      int checked_before;
      int excused_before;
      wait_quiet(20);
      lines = current_dictionary;
      if (lines == null || !model_epoch_valid) begin
        fail($sformatf("%s: no epoch in use to probe", what));
        return;
      end
      for (int l = 0; l < int'(lines.line_count); l++)
        if (lines.self_found(l))
          found.push_back(l);
      if (found.size() == 0) begin
        fail($sformatf("%s: no line of epoch %0d is named by its own bucket entry", what, lines.epoch));
        return;
      end
      checked_before = expect_passed + expect_excused + expect_failed;
      excused_before = expect_excused;
      foreach (found[i])
        queue_expecting({stimulus.next128(), lines.lines[found[i]]}, i % 32 == 31 || i == found.size() - 1,
                        EXPECT_TOKEN, token_word(10'(found[i]), 1'b0, 16), lines.epoch);
      check_directed(checked_before, excused_before, found.size(), what);
      $display("NOTE %s: probed %0d of the %0d lines of epoch %0d", what, found.size(), lines.line_count, lines.epoch);
    endtask

    // An 8-byte window that finds no candidate and stays off one bucket bank. The first draw comes
    // before the loop, because Verilator returned the constant start value when every draw was inside it.
    function bit [63:0] quiet_window(bit [1:0] bank);
      bit [63:0] text;
      bit [15:0] hash;
      int attempt;
      text = stimulus.next64();
      hash = window_hash(text);
      attempt = 0;
      while ((hash[1:0] == bank || source_dictionary.candidate(hash) >= 0) && attempt < 1000) begin
        text = stimulus.next64();
        hash = window_hash(text);
        attempt++;
      end
      return text;
    endfunction

    // A line that starts at byte 24 goes on into the next beat of its page, in a two-beat page, when
    // a window sits at byte 24, and never into a beat after tlast, in two one-beat pages. The other
    // windows find nothing and keep off the line's bucket bank, so that byte 24 gets its lookups.
    task queue_continuations(int pairs);
      int line;
      bit continues;
      bit [127:0] text;
      bit [15:0] hash;
      bit [63:0] quiet [6];
      continues = ((32 / POSITIONS) / 8) * 8 * (POSITIONS - 1) == 24;
      for (int i = 0; i < pairs; i++) begin
        line = any_good_line();
        text = line_text(line);
        hash = window_hash(text[63:0]);
        foreach (quiet[q])
          quiet[q] = quiet_window(hash[1:0]);
        queue_beat({text[63:0], quiet[0], quiet[1], quiet[2]}, i % 2 == 1);
        if (i % 2 == 0 && continues)
          queue_expecting({quiet[3], quiet[4], quiet[5], text[127:64]}, 1'b1, EXPECT_TOKEN, token_word(10'(line), 1'b1, 8),
                          source_dictionary.epoch);
        else
          queue_expecting({quiet[3], quiet[4], quiet[5], text[127:64]}, 1'b1, EXPECT_NO_CONTINUATION, '0, 0);
      end
    endtask

    // The first record drains in one-cycle gaps between two-beat pages made of its own lines, so
    // that the first page with an epoch starts two cycles after a page without one ends, and must
    // still read its buckets.
    task exact_train_and_swap_in_traffic(int groups);
      epoch_dictionary coming;
      int found[$];
      int previous;
      int checked;
      checked = exact_records;
      exact_training(groups);
      coming = new(0);
      coming.line_count = predicted_lines.size();
      foreach (predicted_lines[l])
        coming.lines[l] = predicted_lines[l];
      coming.rebuild();
      for (int l = 0; l < int'(coming.line_count); l++)
        if (coming.self_found(l))
          found.push_back(l);
      if (found.size() == 0) begin
        fail("exact training left no line that its bucket entry names");
        return;
      end
      previous = records_completed;
      command_swap(1'b0, "");
      for (int i = 0; i < 320; i++) begin
        queue_beat({coming.lines[found[stimulus.below(found.size())]], coming.lines[found[stimulus.below(found.size())]]},
                   i % 2 == 1);
        if (i % 2 == 1)
          queue_idle(1);
      end
      wait_record(previous, 20000, "swap after exact training");
      wait_quiet(20);
      if (exact_records != checked + 1)
        fail("the record after exact training was not checked against the trainer prediction");
      wait_cycles(20);
    endtask

    task bring_up(int base);
      power_on();
      exact_arm();
      configure_training(1, 2, base);
      exact_train_and_swap_in_traffic(120);
      wait_clear();
      use_dictionary(current_dictionary);
      probe_lines("bring-up record");
    endtask

    task check_counters(input string where);
      bit [31:0] values [12];
      longint unsigned lines_now;
      wait_quiet(400);
      take_snapshot(values);
      if (values[COUNTER_PAGES] != 32'(count_pages))
        fail($sformatf("%s: pages counter %0d, bench counted %0d", where, values[COUNTER_PAGES], count_pages));
      if (values[COUNTER_BEATS] != 32'(count_beats))
        fail($sformatf("%s: beats counter %0d, bench counted %0d", where, values[COUNTER_BEATS], count_beats));
      if (values[COUNTER_TOKENS] != 32'(count_tokens))
        fail($sformatf("%s: tokens counter %0d, bench counted %0d", where, values[COUNTER_TOKENS], count_tokens));
      if (values[COUNTER_MATCHED] != 32'(count_matched))
        fail($sformatf("%s: matched bytes counter %0d, bench counted %0d", where, values[COUNTER_MATCHED],
                       count_matched));
      if (values[COUNTER_LITERALS] != 32'(count_literals))
        fail($sformatf("%s: literal bytes counter %0d, bench counted %0d", where, values[COUNTER_LITERALS],
                       count_literals));
      if (values[COUNTER_DROPPED] < 32'(count_dropped) || values[COUNTER_DROPPED] > 32'(count_dropped + dropped_slack))
        fail($sformatf("%s: dropped candidates counter %0d, bench counted %0d with %0d more possible from takeovers",
                       where, values[COUNTER_DROPPED], count_dropped, dropped_slack));
      lines_now = values[SNAPSHOT_EPOCH_STATE][28:18];
      if (values[COUNTER_PROMOTIONS] != 32'(sum_record_lines + lines_now)
          && values[COUNTER_PROMOTIONS] != 32'(sum_record_lines - last_record_lines + lines_now))
        fail($sformatf("%s: promotions counter %0d, records held %0d lines and wp is %0d", where,
                       values[COUNTER_PROMOTIONS], sum_record_lines, lines_now));
      if (refused_known && values[COUNTER_REFUSED] != 32'(count_refused))
        fail($sformatf("%s: refused swaps counter %0d, bench expected %0d", where, values[COUNTER_REFUSED],
                       count_refused));
      if (values[COUNTER_SWAPS] != 32'(count_swaps))
        fail($sformatf("%s: swaps counter %0d, bench saw %0d records", where, values[COUNTER_SWAPS], count_swaps));
      if (values[SNAPSHOT_EPOCH_STATE][16] != model_epoch_valid
          || (model_epoch_valid && values[SNAPSHOT_EPOCH_STATE][15:0] != 16'(model_current_epoch)))
        fail($sformatf("%s: epoch state %08h, bench expects epoch %0d valid %0d", where, values[SNAPSHOT_EPOCH_STATE],
                       model_current_epoch, model_epoch_valid));
      if (values[SNAPSHOT_EPOCH_STATE][17] != model_base_loaded)
        fail($sformatf("%s: base-loaded flag %0d, bench expects %0d", where, values[SNAPSHOT_EPOCH_STATE][17],
                       model_base_loaded));
      if (lines_now > LINES)
        fail($sformatf("%s: wp reads %0d", where, lines_now));
      if (next_epoch_known && values[SNAPSHOT_NEXT_EPOCH][15:0] != 16'(model_next_epoch))
        fail($sformatf("%s: next epoch %0d, bench expects %0d", where, values[SNAPSHOT_NEXT_EPOCH][15:0],
                       model_next_epoch));
      counter_check_edge = cycle;
      $display("NOTE counters at %s: pages %0d beats %0d tokens %0d matched %0d literals %0d dropped %0d samples lost %0d promotions %0d refused %0d swaps %0d",
               where, values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8],
               values[9]);
    endtask

    task read_lines_written(output int lines);
      bit [31:0] values [12];
      take_snapshot(values);
      lines = int'(values[SNAPSHOT_EPOCH_STATE][28:18]);
    endtask

    // The beat that waited through the reset must go in on the first edge with in_tready high.
    task core_reset_with_access(real length_ns, input string what);
      longint ready_edge;
      bit offered;
      pulse_core_reset(length_ns);
      wait_input_ready(2000);
      ready_edge = cycle;
      offered = in_tvalid;
      @(negedge clk);
      if (offered && last_input_edge != ready_edge)
        fail($sformatf("%s: no beat was taken in the first cycle after the core reset (ready at edge %0d, last beat at %0d)",
                       what, ready_edge, last_input_edge));
      if (offered)
        first_accesses++;
    endtask

    task ring_burst(input bit [47:0] frames[$], output bit [47:0] responses[$], output bit [31:0] answered);
      responses.delete();
      answered = '0;
      ring_wait_turn();
      ring_drive_valid = 1'b1;
      ring_drive_frame = frames[0];
      foreach (frames[i]) begin
        @(posedge ring_clk);
        ring_drive_valid = i + 1 < frames.size();
        ring_drive_frame = i + 1 < frames.size() ? frames[i + 1] : '0;
        @(negedge ring_clk);
        answered[i] = ring_out_valid;
        responses.push_back(ring_out_frame);
      end
    endtask

    task check_register_defaults(input string what);
      expect_read(ADDRESS_ID, ID_VALUE, 1'b0, what);
      expect_read(ADDRESS_THRESHOLD, 32'd8, 1'b0, what);
      expect_read(ADDRESS_SAMPLE_SHIFT, 32'd4, 1'b0, what);
      expect_read(ADDRESS_EPOCH_BASE, 32'd0, 1'b0, what);
      expect_read(ADDRESS_EPOCH_LIMIT, 32'h0000_FFFF, 1'b0, what);
      expect_read(ADDRESS_CONTROL, 32'd0, 1'b0, what);
      expect_read(ADDRESS_COMMAND, 32'd0, 1'b0, what);
    endtask

    // Sustained workload with a swap
    task test_workload();
      int lines;
      int previous;
      real bytes_per_cycle;
      bring_up('h0100);
      measuring = 1'b1;
      start_feeding(CONTENT_LINES, 128);
      wait_beats(1200);
      lines = 0;
      for (int poll = 0; poll < 20 && lines < 32; poll++) begin
        read_lines_written(lines);
        if (lines < 32)
          wait_beats(200);
      end
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 12000, "swap during the sustained workload");
      wait_beats(300);
      stop_feeding();
      wait_quiet(20);
      measuring = 1'b0;
      if (measure_first_edge < 0) begin
        fail("the sustained workload sent no beat");
        return;
      end
      bytes_per_cycle = real'(measure_beats * 32) / real'(measure_last_edge - measure_first_edge + 1);
      $display("FIGURE bytes_per_cycle %0.3f", bytes_per_cycle);
      $display("NOTE sustained workload: %0d beats over edges %0d to %0d, %0d input stalls", measure_beats,
               measure_first_edge, measure_last_edge, measure_stalls);
      if (measure_stalls != 0)
        fail($sformatf("in_tready was low in %0d cycles of the sustained workload", measure_stalls));
      if (last_record_edge < measure_first_edge || last_record_edge > measure_last_edge + LATENCY)
        fail("the swap record did not drain inside the sustained workload");
      probe_lines("record commanded during the sustained workload");
      check_counters("end of the sustained workload");
    endtask

    // Stall dips at every phase of a beat pair

    function bit sharing_pair(output bit [255:0] first, output bit [255:0] second);
      int line_a;
      int line_b;
      bit [15:0] hash_a;
      bit [15:0] hash_b;
      prediction_t result_a;
      prediction_t result_b;
      hold_state_t none;
      none = '{valid: 1'b0, line: '0, data: '0};
      for (int attempt = 0; attempt < 4000; attempt++) begin
        line_a = any_good_line();
        line_b = any_good_line();
        if (line_a < 0 || line_a == line_b || line_a % 8 != line_b % 8)
          continue;
        hash_a = window_hash(line_text(line_a)[63:0]);
        hash_b = window_hash(line_text(line_b)[63:0]);
        if (hash_a[1:0] != hash_b[1:0] || hash_a[9:2] == hash_b[9:2])
          continue;
        first = {line_text(any_good_line()), line_text(line_a)};
        second = {line_text(any_good_line()), line_text(line_b)};
        result_a = beat_codec::encode_beat(source_dictionary, 1'b1, first, 1'b0, none, 4'h0, 8'h00);
        result_b = beat_codec::encode_beat(source_dictionary, 1'b1, second, 1'b0, none, 4'h0, 8'h00);
        if (result_a.tokens > 0 && result_b.tokens > 0)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit separate_pair(output bit [255:0] first, output bit [255:0] second);
      prediction_t result_a;
      prediction_t result_b;
      hold_state_t none;
      none = '{valid: 1'b0, line: '0, data: '0};
      for (int attempt = 0; attempt < 4000; attempt++) begin
        first = compressible_beat();
        second = compressible_beat();
        result_a = beat_codec::encode_beat(source_dictionary, 1'b1, first, 1'b0, none, 4'h0, 8'h00);
        result_b = beat_codec::encode_beat(source_dictionary, 1'b1, second, 1'b0, none, 4'h0, 8'h00);
        if (result_a.tokens == 0 || result_b.tokens == 0 || (result_a.dict_banks & result_b.dict_banks) != 0)
          continue;
        if ((result_a.bucket_banks & result_b.bucket_banks) == 0 || attempt > 2000)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    task test_dips();
      int lengths [6] = '{1, 2, 3, 4, 7, 20};
      bit [255:0] first;
      bit [255:0] second;
      bit found;
      int missed;
      bring_up('h0200);
      missed = 0;
      foreach (lengths[l])
        for (int kind = 0; kind < 2; kind++)
          for (int offset = 0; offset <= 14; offset++) begin
            found = kind == 0 ? sharing_pair(first, second) : separate_pair(first, second);
            if (!found) begin
              fail($sformatf("no %s beat pair found in a dictionary of %0d usable lines", kind == 0 ? "sharing" : "separate",
                             good_lines.size()));
              return;
            end
            wait_quiet(3);
            for (int i = 0; i < 5; i++)
              queue_beat(content_beat(CONTENT_TEXT), 1'b0);
            queue_beat(first, 1'b0, offset, lengths[l]);
            queue_beat(second, 1'b0);
            for (int i = 0; i < 12; i++)
              queue_beat(content_beat(CONTENT_TEXT), i == 11);
            wait_quiet(3);
            if (dip_transfer_edge != dip_presented_edge + 1)
              missed++;
          end
      if (missed != 0)
        fail($sformatf("%0d planned dips missed their phase because the first beat of the pair waited", missed));

      // random dips over the same kind of traffic
      ready_low_percent = 15;
      for (int page = 0; page < 12; page++)
        queue_page(CONTENT_MIXED, 20);
      wait_quiet(50);
      ready_low_percent = 0;
      check_takeovers();
      check_promotion_under_stall();
      check_counters("end of the stall dips");
    endtask

    // Trainer takeovers on every bank

    // fresh lines for the next record, each sampled once in a gap
    task train_lines(int count);
      wait_quiet(20);
      for (int g = 0; g < count; g++)
        queue_sampled(stimulus.next128(), 12);
      wait_quiet(300);
    endtask

    task read_dropped(output bit [31:0] value);
      bit [31:0] values [12];
      take_snapshot(values);
      value = values[COUNTER_DROPPED];
    endtask

    // Two current lines, in dictionary banks bank and bank + 1, that one beat reads together, each
    // giving a token
    function bit dictionary_pair(int bank, output bit [255:0] beat);
      int first_lines[$];
      int second_lines[$];
      prediction_t result;
      hold_state_t none;
      none = '{valid: 1'b0, line: '0, data: '0};
      foreach (good_lines[i]) begin
        if (good_lines[i] % 8 == bank)
          first_lines.push_back(good_lines[i]);
        if (good_lines[i] % 8 == bank + 1)
          second_lines.push_back(good_lines[i]);
      end
      foreach (first_lines[i])
        foreach (second_lines[k]) begin
          beat = {source_dictionary.lines[second_lines[k]], source_dictionary.lines[first_lines[i]]};
          result = beat_codec::encode_beat(source_dictionary, 1'b1, beat, 1'b0, none, 4'h0, 8'h00);
          if (result.tokens == 2 && result.dict_banks[bank] && result.dict_banks[bank + 1])
            return 1'b1;
        end
      return 1'b0;
    endfunction

    // A trainer request that has waited 16 moving cycles on a busy bank takes it, and the lookup it
    // displaces counts as dropped. In each round the record is read while every beat needs two
    // dictionary banks, and then the bucket clear runs while every beat needs one bucket bank, on
    // one word, with all three windows.
    task check_takeovers();
      bit [255:0] hog;
      bit [63:0] window;
      bit [31:0] dropped_first;
      bit [31:0] dropped_middle;
      bit [31:0] dropped_last;
      longint bench_first;
      longint bench_middle;
      int previous;
      int extra;
      int lines_in_banks;
      for (int round = 0; round < 4; round++) begin
        use_dictionary(current_dictionary);
        if (!dictionary_pair(2 * round, hog)) begin
          fail($sformatf("takeovers: no line pair for dictionary banks %0d and %0d", 2 * round, 2 * round + 1));
          return;
        end
        train_lines(48);

        // dictionary banks during the record
        read_dropped(dropped_first);
        bench_first = count_dropped;
        previous = records_completed;
        for (int i = 0; i < 40; i++)
          queue_beat(hog, 1'b0);
        wait_beats(20);
        fork
          command_swap(1'b0, "");
          while (records_completed == previous) begin
            if (send_queue.size() < 8)
              queue_beat(hog, 1'b0);
            @(negedge clk);
          end
        join
        queue_beat(hog, 1'b1);
        wait_quiet(20);
        read_dropped(dropped_middle);
        bench_middle = count_dropped;
        $display("NOTE takeovers on dictionary banks %0d and %0d during a record of %0d lines: %0d dropped candidates beyond the %0d that the bench counted",
                 2 * round, 2 * round + 1, current_dictionary.line_count,
                 int'(dropped_middle - dropped_first) - int'(bench_middle - bench_first), int'(bench_middle - bench_first));

        // Every record line in the two busy banks was read by a takeover.
        lines_in_banks = 0;
        for (int l = 0; l < int'(current_dictionary.line_count); l++)
          if (l % 8 == 2 * round || l % 8 == 2 * round + 1)
            lines_in_banks++;
        if (int'(dropped_middle - dropped_first) < lines_in_banks)
          fail($sformatf("takeovers on dictionary banks %0d and %0d: %0d dropped candidates while the record read %0d lines there",
                         2 * round, 2 * round + 1, int'(dropped_middle - dropped_first), lines_in_banks));

        // The bucket clear of bank r takes at least 256 accesses. We assume that the trainer, in
        // whatever order it clears, reaches bank r within 2500 beats. From then on it takes the
        // bank every 17 cycles, and each takeover drops all three windows.
        window = window_with_hash({14'(stimulus.below(1 << 14)), 2'(round)});
        for (int beats = 0; beats < 3000; beats++)
          queue_beat({4{window}}, beats % 100 == 99);
        wait_quiet(50);
        read_dropped(dropped_last);
        extra = int'(dropped_last - dropped_middle) - int'(count_dropped - bench_middle);
        if (extra < 3 * 25)
          fail($sformatf("takeovers on bucket bank %0d during the clear: %0d dropped candidates beyond the %0d that the bench counted, at least %0d expected",
                         round, extra, int'(count_dropped - bench_middle), 3 * 25));
        else
          $display("NOTE takeovers on bucket bank %0d during the clear: %0d dropped candidates beyond the %0d that the bench counted",
                   round, extra, int'(count_dropped - bench_middle));
        wait_clear();
      end
    endtask

    // A promotion is a line write and then a read-modify-write of its bucket word, and wp counts it
    // once the word is written back. While every moving cycle has a lookup on the word's bank, the
    // read and the write-back each take the bank only after waiting 16 moving cycles, so the
    // write-back cannot land within 33 moving edges of the sampled beat's edge. A long stall at about
    // 30 such edges must find wp and the promotions counter as they were, and both go up by 1 after it.
    task check_promotion_under_stall();
      int line;
      bit [127:0] text;
      bit [127:0] fresh;
      bit [255:0] hog;
      bit [15:0] hash;
      bit [19:0] taken [2];
      bit [19:0] indices;
      bit [31:0] values [12];
      int lines_before;
      int promotions_before;
      int index;
      int moves;
      longint sampled;
      use_dictionary(current_dictionary);
      line = any_good_line();
      if (line < 0) begin
        fail("promotion under a stall: no usable line in the current epoch");
        return;
      end
      text = line_text(line);
      hog = {text, text};
      hash = window_hash(text[63:0]);

      // The hog beats' own samples are the line and its two halves swapped, so they are counted
      // first and promote nothing later.
      wait_quiet(20);
      for (int g = 0; g < 3; g++) begin
        for (int r = 0; r < 4; r++)
          queue_beat(hog, r == 3);
        queue_idle(12);
      end
      wait_quiet(300);
      take_snapshot(values);
      lines_before = int'(values[SNAPSHOT_EPOCH_STATE][28:18]);
      promotions_before = int'(values[COUNTER_PROMOTIONS]);

      // A fresh string whose halves both hash to the line's bucket bank, so that whichever of its
      // two forms is sampled, the promotion needs that bank. Its row-0 counter is one that no string
      // sampled since the clear has raised: strings of two equal halves all use counter 0.
      taken[0] = sketch_indices(text);
      taken[1] = sketch_indices({text[63:0], text[127:64]});
      do begin
        fresh = {window_with_hash({14'(stimulus.below(1 << 14)), hash[1:0]}),
                 window_with_hash({14'(stimulus.below(1 << 14)), hash[1:0]})};
        indices = sketch_indices(fresh);
      end while (indices[9:0] == 0 || indices[9:0] == taken[0][9:0] || indices[9:0] == taken[1][9:0]);

      index = input_index;
      for (int b = 0; b < 20; b++)
        queue_beat(hog, b % 8 == 7);
      for (int b = 0; b < 4; b++)
        queue_beat({fresh, fresh}, 1'b0);
      for (int b = 0; b < 60; b++)
        queue_beat(hog, b % 8 == 7 || b == 59);
      while (input_index < index + 24)
        @(negedge clk);
      sampled = sample_slot_edge;
      if (sampled <= last_input_edge - 4) begin
        fail("promotion under a stall: the sampled beat was not one of the fresh string's");
        return;
      end
      hold_ready(sampled + 30, sampled + 2500);

      // moving edges since the sampled beat
      moves = 0;
      while (cycle <= sampled + 60) begin
        if (in_tready && cycle > sampled)
          moves++;
        @(negedge clk);
      end
      if (moves > 33) begin
        fail($sformatf("promotion under a stall: %0d moving edges passed before the stall", moves));
      end else begin
        take_snapshot(values);
        if (int'(values[SNAPSHOT_EPOCH_STATE][28:18]) != lines_before
            || int'(values[COUNTER_PROMOTIONS]) != promotions_before)
          fail($sformatf("promotion under a stall: wp %0d and %0d promotions %0d moving edges after the sample, before the write-back could land (wp was %0d, promotions %0d)",
                         values[SNAPSHOT_EPOCH_STATE][28:18], values[COUNTER_PROMOTIONS], moves, lines_before,
                         promotions_before));
      end
      while (cycle <= sampled + 2500)
        @(negedge clk);
      wait_quiet(300);
      take_snapshot(values);
      if (int'(values[SNAPSHOT_EPOCH_STATE][28:18]) != lines_before + 1)
        fail($sformatf("promotion under a stall: wp %0d after it, expected %0d", values[SNAPSHOT_EPOCH_STATE][28:18],
                       lines_before + 1));
    endtask

    // Random backpressure and odd page lengths
    task test_stalls();
      int length;
      int previous;
      int checked_before;
      int excused_before;
      bring_up('h0300);
      ready_low_percent = 8;
      ready_burst_percent = 2;
      ready_burst_max = 24;
      source_gap_percent = 10;
      previous = records_completed;
      for (int page = 0; page < 140; page++) begin
        case (stimulus.below(8))
          0, 1: length = 1;
          2: length = 2;
          3, 4: length = 3 + int'(stimulus.below(14));
          5, 6: length = 17 + int'(stimulus.below(48));
          default: length = page % 40 == 7 ? 300 : 1 + int'(stimulus.below(5));
        endcase
        queue_page(CONTENT_MIXED, length);
        if (page == 60) begin
          wait_quiet(10);
          command_swap(1'b0, "");
        end
        if (send_queue.size() > 400)
          wait_quiet(0);
      end
      wait_quiet(50);
      if (records_completed <= previous)
        wait_record(previous, 20000, "swap under backpressure");
      use_dictionary(current_dictionary);
      checked_before = expect_passed + expect_excused + expect_failed;
      excused_before = expect_excused;
      queue_continuations(32);
      check_directed(checked_before, excused_before, 32, "continuations at page ends");
      probe_lines("record under backpressure");
      ready_low_percent = 0;
      ready_burst_percent = 0;
      source_gap_percent = 0;
      for (int page = 0; page < 6; page++)
        queue_page(CONTENT_TEXT, 16);
      check_counters("end of the random stalls");
    endtask

    // Zero pages, patterns and sketch counts
    task test_patterns();
      int previous;
      int lines;
      bit [255:0] units [6];
      bit [63:0] strings [3];
      int repeats [3] = '{8, 12, 16};
      bit [19:0] indices [2];
      bit [127:0] line;
      bring_up('h0400);

      // zero pages against a dictionary without a zero line
      start_feeding(CONTENT_ZERO, 64);
      wait_beats(200);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_beats(200);
      stop_feeding();
      wait_record(previous, 20000, "swap after zero pages");
      wait_clear();
      probe_lines("record after zero pages");

      // Zero pages need bucket bank 0 and the zero line's bank in every beat, so the clear and the
      // promotion get them only by taking over.
      start_feeding(CONTENT_ZERO, 64);
      lines = 0;
      for (int poll = 0; poll < 40 && lines == 0; poll++) begin
        wait_beats(1000);
        read_lines_written(lines);
      end
      if (lines == 0)
        fail("no promotion during 40000 beats of zero pages");
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 40000, "swap during zero pages");
      wait_beats(300);
      stop_feeding();
      wait_quiet(20);
      wait_clear();
      probe_lines("record trained on zero pages");

      // repeated patterns, learned and then matched
      foreach (units[i])
        units[i] = pattern_beat(1 << i);
      for (int round = 0; round < 2; round++) begin
        for (int page = 0; page < 12; page++)
          for (int b = 0; b < 16; b++)
            queue_beat(b % 3 == 2 ? content_beat(CONTENT_ZERO) : units[stimulus.below(6)], b == 15);
        wait_quiet(300);
        if (round == 0) begin
          previous = records_completed;
          command_swap(1'b0, "");
          wait_record(previous, 20000, "swap after patterns");
          wait_clear();
          probe_lines("record of repeated patterns");
        end
      end

      // At a threshold of 3, a string sampled twice stays out and one sampled three times goes in.
      // SAMPLE_SHIFT is written as 0, which acts as 2.
      write_register(ADDRESS_THRESHOLD, 32'd3);
      write_register(ADDRESS_SAMPLE_SHIFT, 32'd0);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap before the sketch check");
      wait_clear();
      foreach (strings[s])
        strings[s] = stimulus.next64();
      foreach (strings[s])
        for (int r = 0; r < repeats[s]; r++)
          queue_beat({4{strings[s]}}, s == 2 && r == repeats[s] - 1);
      wait_quiet(300);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after the sketch check");
      if (current_dictionary != null) begin
        if (current_dictionary.line_count != 2)
          fail($sformatf("sketch check: %0d lines promoted, expected 2", current_dictionary.line_count));
        for (int s = 1; s <= 2; s++) begin
          line = {strings[s], strings[s]};
          if (current_dictionary.lines[s - 1] != line)
            fail($sformatf("sketch check: line %0d is %032h, expected %032h", s - 1, current_dictionary.lines[s - 1],
                           line));
        end
      end
      wait_clear();
      probe_lines("record of the threshold-3 check");

      // At a threshold of 255, with SAMPLE_SHIFT written as 1 (acting as 2), a string sampled 254
      // times stays out and one sampled 300 times goes in once. A string of two equal halves always
      // has row-0 counter 0, so the two strings must differ in row 1.
      read_lines_written(lines);
      if (lines != 0)
        fail($sformatf("threshold-3 probes promoted %0d lines", lines));
      write_register(ADDRESS_THRESHOLD, 32'd255);
      write_register(ADDRESS_SAMPLE_SHIFT, 32'd1);
      do begin
        strings[0] = stimulus.next64();
        strings[1] = stimulus.next64();
        indices[0] = sketch_indices({2{strings[0]}});
        indices[1] = sketch_indices({2{strings[1]}});
      end while (indices[0][19:10] == indices[1][19:10]);
      for (int r = 0; r < 4 * 254; r++)
        queue_beat({4{strings[0]}}, r % 64 == 63);
      for (int r = 0; r < 4 * 300; r++)
        queue_beat({4{strings[1]}}, r % 64 == 63 || r == 4 * 300 - 1);
      wait_quiet(300);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after the threshold-255 check");
      if (current_dictionary != null) begin
        if (current_dictionary.line_count != 1)
          fail($sformatf("threshold-255 check: %0d lines promoted, expected 1", current_dictionary.line_count));
        else if (current_dictionary.lines[0] != {2{strings[1]}})
          fail($sformatf("threshold-255 check: line 0 is %032h, expected %032h", current_dictionary.lines[0],
                         {2{strings[1]}}));
      end
      wait_clear();
      probe_lines("record of the threshold-255 check");

      // A threshold of 0 promotes nothing, so a swap is then refused at wp = 0.
      write_register(ADDRESS_THRESHOLD, 32'd0);
      write_register(ADDRESS_SAMPLE_SHIFT, 32'd2);
      for (int s = 0; s < 3; s++) begin
        strings[2] = stimulus.next64();
        for (int r = 0; r < 16; r++)
          queue_beat({4{strings[2]}}, r == 15);
      end
      wait_quiet(300);
      read_lines_written(lines);
      if (lines != 0)
        fail($sformatf("a threshold of 0 promoted %0d lines", lines));
      previous = records_started;
      command_swap(1'b1, "wp = 0 at a threshold of 0");
      wait_cycles(300);
      if (records_started != previous)
        fail("a swap went ahead with no line promoted at a threshold of 0");
      check_counters("end of the pattern run");
    endtask

    // Records held back by incompressible pages
    task test_record();
      int previous;
      longint bytes_before;
      longint stalls_before;
      int old_epoch;
      bring_up('h0500);
      old_epoch = last_record_epoch;
      start_feeding(CONTENT_RANDOM, 64);
      wait_beats(400);
      previous = records_completed;
      command_swap(1'b0, "");
      bytes_before = record_bytes_seen;
      stalls_before = input_stall_edges;
      wait_beats(800);
      if (records_completed != previous || record_bytes_seen != bytes_before)
        fail($sformatf("record bytes left with no free output byte and no input gap (%0d bytes)",
                       record_bytes_seen - bytes_before));
      if (input_stall_edges != stalls_before)
        fail($sformatf("the input was held for %0d cycles for a record with record_hold clear",
                       input_stall_edges - stalls_before));
      if (page_event == null || !page_event.valid || int'(page_event.epoch) != old_epoch)
        fail("pages stopped using the old epoch while its successor's record waited");
      command_swap(1'b1, "a swap is in progress");

      // record_hold stops the input at the next page boundary until the record is out
      hold_stall_edge = -1;
      hold_resume_edge = -1;
      hold_watch_tlasts = 0;
      hold_watch_armed = 1'b1;
      write_register(ADDRESS_CONTROL, 32'h1);
      hold_watch_tlasts = 0;
      if (hold_stall_edge >= 0)
        hold_stall_tlasts = 0;
      wait_record(previous, 20000, "record with record_hold set");
      wait_beats(50);
      hold_watch_armed = 1'b0;
      if (hold_stall_edge < 0)
        fail("record_hold never held the input");
      else begin
        if (!hold_stall_after_tlast || hold_stall_tlasts > 1)
          fail($sformatf("record_hold held the input at edge %0d, not at the first page boundary (%0d tlasts before)",
                         hold_stall_edge, hold_stall_tlasts));
        if (hold_resume_edge >= 0 && hold_resume_edge < last_record_edge - 1)
          fail($sformatf("input resumed at edge %0d before the record's last byte left at edge %0d", hold_resume_edge,
                         last_record_edge));
        $display("NOTE record_hold: input held from edge %0d to %0d, record done at edge %0d", hold_stall_edge,
                 hold_resume_edge, last_record_edge);
      end
      write_register(ADDRESS_CONTROL, 32'h0);
      stop_feeding();
      probe_lines("record drained under record_hold");
      start_feeding(CONTENT_RANDOM, 64);

      // a later record waits again and drains in an input gap
      wait_beats(3000);
      previous = records_completed;
      command_swap(1'b0, "");
      bytes_before = record_bytes_seen;
      wait_beats(300);
      if (records_completed != previous || record_bytes_seen != bytes_before)
        fail("record bytes left with no free output byte and no input gap");
      stop_feeding();
      wait_record(previous, 20000, "record in an input gap");
      probe_lines("record drained in an input gap");
      check_counters("end of the record run");
    endtask

    // out_tready low at the edges from first_edge to last_edge
    function void hold_ready(longint first_edge, longint last_edge);
      dip_first.push_back(first_edge);
      dip_final.push_back(last_edge);
    endfunction

    // The old epoch's last page ends with a beat that a long stall holds in dictionary read, behind
    // a beat of the same page that waits in the output register. The stall register samples
    // out_tready with that beat waiting and stops the stages from the next edge, and in_tready shows
    // each edge on which they moved. After four moves the last beat is in dictionary read, so the
    // clear of the old half must not have started and wp still holds the record's line count.
    task close_page_under_stall();
      int index;
      int lines;
      int moves;
      longint held_edge;
      index = input_index;
      queue_beat(random_beat(), 1'b0);
      queue_idle(7);
      queue_beat(random_beat(), 1'b1);
      while (input_index == index)
        @(negedge clk);
      held_edge = last_input_edge;
      hold_ready(held_edge + 12, held_edge + 3000);
      while (input_index == index + 1)
        @(negedge clk);

      // moves of the last beat
      moves = 0;
      while (cycle <= held_edge + 40) begin
        if (in_tready)
          moves++;
        @(negedge clk);
      end
      if (moves > 4) begin
        fail($sformatf("the stall let the old page's last beat move %0d times, past dictionary read", moves));
      end else begin
        read_lines_written(lines);
        if (lines != int'(last_record_lines))
          fail($sformatf("wp reads %0d with the old page's last beat held after %0d moves, not the record's %0d lines",
                         lines, moves, last_record_lines));
      end
      while (cycle <= held_edge + 3000)
        @(negedge clk);
    endtask

    // Swap refusals and epoch numbering
    task test_epochs();
      int previous;
      int base;
      int lines;
      base = 'h1230;
      power_on();
      configure_training(1, 2, -1);
      previous = records_started;
      command_swap(1'b1, "no base and wp = 0");
      write_register(ADDRESS_EPOCH_BASE, 32'(base));
      command_swap(1'b1, "wp = 0");
      wait_cycles(300);
      if (records_started != previous)
        fail("a refused swap sent a record");

      // a core reset clears the base-loaded flag
      queue_training(8, 32);
      wait_quiet(300);
      core_reset_with_access(40.0, "core reset before training");
      configure_training(1, 2, -1);
      queue_training(8, 32);
      wait_quiet(300);
      read_lines_written(lines);
      if (lines == 0)
        fail("no line promoted before the swap without a base");
      command_swap(1'b1, "no base after a core reset");
      wait_cycles(300);
      if (records_started != previous)
        fail("a swap went ahead without a base after a core reset");
      check_counters("refusals");

      // base, then other registers
      write_register(ADDRESS_EPOCH_BASE, 32'(base));
      write_register(ADDRESS_EPOCH_LIMIT, 32'(base + 3));
      write_register(ADDRESS_THRESHOLD, 32'd1);
      write_register(ADDRESS_CONTROL, 32'd0);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap to the base epoch");
      if (last_record_epoch != base)
        fail($sformatf("first record after the base carries epoch %0d, not %0d", last_record_epoch, base));
      wait_clear();
      probe_lines("record of the base epoch");
      write_register(ADDRESS_THRESHOLD, 32'd1);
      write_register(ADDRESS_SAMPLE_SHIFT, 32'd2);
      queue_training(8, 32);
      wait_quiet(300);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "second swap");
      if (last_record_epoch != base + 1)
        fail($sformatf("second record carries epoch %0d, not %0d", last_record_epoch, base + 1));
      wait_clear();
      probe_lines("second record");

      // a swap command while a record waits
      start_feeding(CONTENT_RANDOM, 32);
      wait_beats(200);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_beats(100);
      command_swap(1'b1, "a swap is in progress");
      stop_feeding();

      // The record then drains behind a page left open, so that the old half stays in use and its
      // clear cannot start. The swap is still in progress, and a command is refused.
      for (int i = 0; i < 6; i++)
        queue_beat(random_beat(), 1'b0);
      wait_record(previous, 20000, "third swap");
      if (!page_open)
        fail("the page meant to stay open through the record had ended");
      previous = records_started;
      command_swap(1'b1, "the clear of the old half has not started");
      wait_cycles(300);
      if (records_started != previous)
        fail("a swap started before the clear of the old half");
      close_page_under_stall();
      wait_quiet(20);
      wait_clear();
      probe_lines("third record");

      // next epoch equals the limit
      queue_training(4, 32);
      wait_quiet(300);
      read_lines_written(lines);
      if (lines == 0)
        fail("no line promoted before the swap at the epoch limit");
      previous = records_started;
      command_swap(1'b1, "epoch limit");
      wait_cycles(600);
      if (records_started != previous)
        fail("a swap went ahead at the epoch limit");
      check_counters("epoch limit");

      write_register(ADDRESS_EPOCH_LIMIT, 32'(base + 10));
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after the limit was raised");
      if (last_record_epoch != base + 3)
        fail($sformatf("record after the limit was raised carries epoch %0d, not %0d", last_record_epoch, base + 3));
      probe_lines("record after the limit was raised");
      check_counters("end of the epoch run");
    endtask

    // Each string fills four beats, so that its group holds exactly one sample, and a gap follows
    // in which the trainer gets the bucket banks. While the row-0 counters last, each string has a
    // fresh one, so that its sample is promoted at whatever position it is taken. After that the
    // strings are random, and a dropped sample only costs another group. The last 64 lines come
    // without gaps, so that promotions are still queued when wp reaches 1024 and must then wait.
    // We stop once wp reaches 1024 or a record starts.
    task fill_dictionary(output int lines, output int groups);
      bit row0_used [1024];
      bit [127:0] phrase;
      bit placed;
      int started;
      int since_poll;
      foreach (row0_used[i])
        row0_used[i] = 1'b0;
      started = records_started;
      lines = 0;
      groups = 0;
      since_poll = 0;
      for (int page = 0; page < 80 && lines < LINES && records_started == started; page++) begin
        for (int g = 0; g < 32; g++) begin
          placed = 1'b0;
          for (int attempt = 0; attempt < 4000 && !placed; attempt++) begin
            phrase = stimulus.next128();
            placed = !row0_used[sketch_indices(phrase) % 1024];
          end
          row0_used[sketch_indices(phrase) % 1024] = 1'b1;
          for (int r = 0; r < 4; r++)
            queue_beat({phrase, phrase}, g == 31 && r == 3);
          if (lines < 960)
            queue_idle(4);
          groups++;
          since_poll++;
        end
        if (page % 8 == 7 || lines + since_poll >= 960) begin
          wait_quiet(200);
          read_lines_written(lines);
          since_poll = 0;
          $display("NOTE %0d string groups sent, wp %0d", groups, lines);
        end
      end
      wait_quiet(500);
      read_lines_written(lines);
    endtask

    // Automatic swap at 1024 lines, refused at the limit and then going ahead
    task test_swap_auto();
      int base;
      int lines;
      int previous;
      int started;
      int groups;
      base = 'h7000;
      power_on();
      configure_training(1, 2, base);
      write_register(ADDRESS_EPOCH_LIMIT, 32'(base));
      fill_dictionary(lines, groups);
      if (lines != LINES)
        fail($sformatf("wp is %0d after %0d string groups, expected 1024", lines, groups));
      count_refused++;
      wait_cycles(1000);
      if (records_started != 0)
        fail("the automatic swap went ahead although next epoch equals the limit");
      check_counters("automatic swap refused at the limit");

      write_register(ADDRESS_EPOCH_LIMIT, 32'(base + 16));
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 40000, "swap of a full dictionary");
      if (current_dictionary == null || current_dictionary.line_count != LINES)
        fail("the full dictionary's record does not hold 1024 lines");
      wait_clear();
      use_dictionary(current_dictionary);
      probe_lines("full dictionary after a ring swap");
      for (int page = 0; page < 24; page++)
        queue_page(page % 2 == 0 ? CONTENT_LINES : CONTENT_TEXT, 32);
      check_counters("after the ring swap of a full dictionary");

      // with the limit clear, wp reaching 1024 starts the swap with no command
      previous = records_completed;
      started = records_started;
      fill_dictionary(lines, groups);
      if (records_started == started) begin
        fail($sformatf("no automatic swap after %0d string groups, wp %0d", groups, lines));
        return;
      end
      wait_record(previous, 40000, "automatic swap at 1024 lines");
      if (current_dictionary == null || current_dictionary.line_count != LINES)
        fail("the automatic swap's record does not hold 1024 lines");
      if (last_record_epoch != base + 1)
        fail($sformatf("the automatic swap's record carries epoch %0d, not %0d", last_record_epoch, base + 1));
      wait_clear();
      probe_lines("full dictionary after an automatic swap");
      check_counters("end of the automatic swap run");
    endtask

    // Ring node and registers
    task test_ring();
      bit [47:0] frames[$];
      bit [47:0] responses[$];
      bit [31:0] answered;
      bit [47:0] frame;
      bit [47:0] response;
      bit got;
      bit [31:0] value;
      bit busy;
      bit [31:0] values [12];
      power_on();

      // reset values
      check_register_defaults("after reset");
      expect_read(ADDRESS_STATUS, 32'd0, 1'b0, "status after reset");
      for (int i = 0; i < 12; i++)
        expect_read(ADDRESS_COUNTERS + 8'(i), 32'd0, 1'b0, "snapshot before any snapshot");
      expect_read(8'h08, 32'd0, 1'b0, "unmapped");
      expect_read(8'h0F, 32'd0, 1'b0, "unmapped");
      expect_read(8'h1C, 32'd0, 1'b0, "unmapped");
      expect_read(8'hFF, 32'd0, 1'b0, "unmapped");

      // frames for later nodes and frames already done pass unchanged but for the hop count
      for (int hop = 1; hop < 16; hop++) begin
        ring_exchange(make_frame(1'b0, hop % 2 == 1, 4'(hop), OP_WRITE, ADDRESS_EPOCH_BASE, 32'h0000_5A5A), response,
                      got);
        ring_exchange(make_frame(1'b0, 1'b0, 4'(hop), OP_READ, ADDRESS_ID, port_noise.next64()[31:0]), response, got);
      end
      for (int i = 0; i < 8; i++) begin
        frame = port_noise.next64()[47:0];
        frame[47] = 1'b1;
        ring_exchange(frame, response, got);
      end
      ring_exchange(make_frame(1'b0, 1'b0, 4'd0, OP_NOP, ADDRESS_THRESHOLD, 32'h0000_0077), response, got);
      ring_exchange(make_frame(1'b0, 1'b0, 4'd0, 2'd3, ADDRESS_THRESHOLD, 32'h0000_0077), response, got);
      check_register_defaults("after frames for other nodes");

      // a frame in every ring cycle
      frames.delete();
      for (int i = 0; i < 24; i++)
        frames.push_back(make_frame(i % 3 == 2, 1'b0, 4'(i % 4 == 1 ? 2 : 0), OP_READ, 8'(i % 8), 32'h0));
      ring_burst(frames, responses, answered);
      if (answered != 32'h00FF_FFFF)
        fail($sformatf("back-to-back frames answered %08h", answered));

      // read-write registers read back the last accepted write
      write_register(ADDRESS_THRESHOLD, 32'h0000_00C3);
      write_register(ADDRESS_SAMPLE_SHIFT, 32'h0000_0009);
      write_register(ADDRESS_EPOCH_LIMIT, 32'h0000_BEEF);
      write_register(ADDRESS_CONTROL, 32'h0000_0001);
      write_register(ADDRESS_CONTROL, 32'h0000_0000);
      expect_read(ADDRESS_THRESHOLD, 32'h0000_00C3, 1'b0, "read-back");
      expect_read(ADDRESS_SAMPLE_SHIFT, 32'h0000_0009, 1'b0, "read-back");
      expect_read(ADDRESS_EPOCH_LIMIT, 32'h0000_BEEF, 1'b0, "read-back");
      expect_read(ADDRESS_CONTROL, 32'h0000_0000, 1'b0, "read-back");
      expect_read(ADDRESS_COMMAND, 32'h0000_0000, 1'b0, "command reads zero");
      write_register(8'h0C, 32'h1234_5678);
      expect_read(8'h0C, 32'd0, 1'b0, "unmapped after a write");

      // busy crossing, then the repeat
      frames.delete();
      frames.push_back(make_frame(1'b0, 1'b0, 4'd0, OP_WRITE, ADDRESS_THRESHOLD, 32'h0000_0011));
      frames.push_back(make_frame(1'b0, 1'b0, 4'd0, OP_WRITE, ADDRESS_EPOCH_BASE, 32'h0000_4321));
      frames.push_back(make_frame(1'b0, 1'b0, 4'd0, OP_READ, ADDRESS_STATUS, 32'h0));
      ring_burst(frames, responses, answered);
      if (answered[2:0] != 3'b111)
        fail("a frame of the busy test got no answer");
      if (responses[0][46])
        fail("a write to an idle crossing was answered busy");
      else
        note_accepted_write(ADDRESS_THRESHOLD, 32'h0000_0011);
      if (!responses[1][46])
        fail("a write one ring cycle after another was not answered busy");
      if (!responses[2][1])
        fail("STATUS did not show the crossing busy during a write");
      wait_crossing_idle();
      expect_read(ADDRESS_EPOCH_BASE, 32'h0, 1'b0, "base after a busy write");
      expect_read(ADDRESS_THRESHOLD, 32'h0000_0011, 1'b0, "threshold accepted before the busy write");
      check_counters("after a busy write of the base");
      write_register(ADDRESS_EPOCH_BASE, 32'h0000_4321);
      expect_read(ADDRESS_EPOCH_BASE, 32'h0000_4321, 1'b0, "base after the repeat");
      write_register(ADDRESS_THRESHOLD, 32'd8);

      // counters after traffic
      for (int page = 0; page < 6; page++)
        queue_page(CONTENT_RANDOM, 1 + page * 3);
      check_counters("ring snapshot");
      expect_read(ADDRESS_STATUS, {29'd0, snapshot_held_model, 2'b00}, 1'b0, "status after a snapshot");

      // the core in reset, seen from the ring
      fork
        pulse_core_reset(400.0);
        begin
          wait_ring_cycles(8);
          ring_read(ADDRESS_STATUS, value, busy);
          if (!value[0])
            fail($sformatf("STATUS %08h during a core reset", value));
          for (int i = 0; i < 12; i++)
            expect_read(ADDRESS_COUNTERS + 8'(i), 32'd0, 1'b1, "snapshot register during a core reset");
          ring_write_once(ADDRESS_THRESHOLD, 32'h0000_0033, got);
          if (got)
            fail("a write during a core reset was accepted");
          expect_read(ADDRESS_THRESHOLD, 32'd8, 1'b0, "threshold after a write during a core reset");
        end
      join
      wait_input_ready(2000);
      wait_ring_cycles(4);
      ring_read(ADDRESS_STATUS, value, busy);
      if (value[0])
        fail($sformatf("STATUS %08h after the core reset ended", value));
      for (int i = 0; i < 12; i++)
        expect_read(ADDRESS_COUNTERS + 8'(i), ring_copy[i], 1'b0, "snapshot register after a core reset");
      check_counters("after a core reset");

      // test mode with literal traffic
      test_mode_drive = 1'b1;
      wait_cycles(2);
      core_reset_with_access(40.0, "core reset in test mode");
      for (int page = 0; page < 4; page++)
        queue_page(CONTENT_RANDOM, 5);
      wait_quiet(20);
      pulse_ring_reset(30.0);
      expect_read(ADDRESS_ID, ID_VALUE, 1'b0, "first ring access after a ring reset in test mode");
      test_mode_drive = 1'b0;
      wait_cycles(2);
      core_reset_with_access(40.0, "core reset after test mode");
      for (int page = 0; page < 4; page++)
        queue_page(CONTENT_RANDOM, 5);
      check_counters("after test mode");
      check_test_mode_writes();
    endtask

    // whether a string shares a sketch counter, in either row, with one of the others
    function bit shares_counter(bit [127:0] text, bit [127:0] others[$]);
      bit [19:0] mine;
      bit [19:0] theirs;
      mine = sketch_indices(text);
      foreach (others[i]) begin
        theirs = sketch_indices(others[i]);
        if (mine[9:0] == theirs[9:0] || mine[19:10] == theirs[19:10])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [127:0] unshared_string(bit [127:0] others[$]);
      bit [127:0] text;
      text = stimulus.next128();
      while (shares_counter(text, others))
        text = stimulus.next128();
      return text;
    endfunction

    // test_mode blocks every macro write. We train two epochs, so that the idle half then holds the
    // first epoch's lines, and promote strings with test_mode high: their record shows the lines'
    // earlier content, and their bucket entries are missing. Sketch counts raised in test mode must
    // not help a later string over the threshold, in either row.
    task check_test_mode_writes();
      epoch_dictionary early;
      bit [127:0] again[$];
      bit [127:0] others[$];
      bit [127:0] raise_row0;
      bit [127:0] raise_row1;
      bit [127:0] blocked_row0;
      bit [127:0] blocked_row1;
      bit [127:0] late_row0;
      bit [127:0] late_row1;
      bit [19:0] first;
      bit [19:0] second;
      int keep;
      int previous;
      pulse_core_reset(40.0);
      wait_input_ready(2000);
      exact_arm();
      configure_training(1, 2, 'h0800);
      exact_train_and_swap(40);
      wait_clear();
      exact_resume();
      early = current_dictionary;

      // Half 0 holds only the reset clear's zeros, so the first lines promoted in test mode read as
      // zero. Seventeen lines reach two words of every dictionary bank, so a word that the clear
      // skipped would show its power-up content.
      exact_align();
      test_mode_drive = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 17; i++)
        queue_sampled(stimulus.next128(), 12);
      wait_quiet(50);
      test_mode_drive = 1'b0;
      wait_cycles(4);
      exact_train_and_swap(24);
      wait_clear();
      exact_resume();
      if (early == null || early.line_count < 12) begin
        fail("test mode check: the first epoch has too few lines");
        return;
      end

      // Strings for the test-mode promotions, each sampled once before. No two of these strings
      // share a sketch counter, so that each count below is the string's own.
      for (int l = 0; l < int'(early.line_count) - 6 && again.size() < 12; l++)
        if (!shares_counter(early.lines[l], again))
          again.push_back(early.lines[l]);
      keep = again.size();
      while (again.size() < keep + 6)
        again.push_back(unshared_string(again));
      others = again;
      raise_row0 = unshared_string(others);
      others.push_back(raise_row0);
      raise_row1 = unshared_string(others);
      others.push_back(raise_row1);
      blocked_row0 = unshared_string(others);
      others.push_back(blocked_row0);
      blocked_row1 = unshared_string(others);
      first = sketch_indices(raise_row0);
      second = sketch_indices(blocked_row1);
      late_row1 = string_with_indices(first[9:0], second[19:10]);
      first = sketch_indices(blocked_row0);
      second = sketch_indices(raise_row1);
      late_row0 = string_with_indices(first[9:0], second[19:10]);

      write_register(ADDRESS_THRESHOLD, 32'd2);
      exact_align();
      queue_sampled(raise_row0, 12);
      queue_sampled(raise_row1, 12);
      foreach (again[i])
        queue_sampled(again[i], 12);
      wait_quiet(50);
      test_mode_drive = 1'b1;
      wait_cycles(4);
      queue_sampled(blocked_row0, 12);
      queue_sampled(blocked_row1, 12);
      foreach (again[i])
        queue_sampled(again[i], 12);
      wait_quiet(50);
      test_mode_drive = 1'b0;
      wait_cycles(4);
      queue_sampled(late_row0, 12);
      queue_sampled(late_row1, 12);
      wait_quiet(300);
      if (predicted_lines.size() != again.size())
        fail($sformatf("test mode check: the trainer prediction holds %0d lines, the check meant %0d",
                       predicted_lines.size(), again.size()));
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after promotions in test mode");
      wait_clear();

      // The first epoch's lines are back in their places but have no bucket entries.
      for (int l = 0; l < keep; l++)
        queue_beat({stimulus.next128(), early.lines[l]}, l == keep - 1);
      check_counters("after promotions in test mode");
    endtask

    // Core reset alone
    task test_reset_core();
      int previous;
      int lines;
      int accesses;
      bit [31:0] earlier [12];
      bit [31:0] later [12];
      bit [31:0] expected [12];
      bit busy;
      bit got;
      bit old_set;
      bit new_set;
      bring_up('h0600);
      start_feeding(CONTENT_LINES, 32);
      accesses = first_accesses;
      for (int stage = 0; stage <= 12; stage++) begin
        wait_beats(40);
        while (!(in_tvalid && in_tready && in_tlast))
          @(posedge clk);
        repeat (stage)
          @(posedge clk);
        core_reset_with_access(40.0, $sformatf("core reset at stage %0d", stage));
        if (stage == 6) begin
          configure_training(1, 2, 'h0600);
          wait_beats(600);
          previous = records_completed;
          command_swap(1'b0, "");
          stop_feeding();
          wait_record(previous, 20000, "swap between core resets");
          wait_clear();
          use_dictionary(current_dictionary);
          probe_lines("record between core resets");
          start_feeding(CONTENT_LINES, 32);
        end
      end
      stop_feeding();
      if (first_accesses - accesses != 13)
        fail($sformatf("only %0d of 13 core resets in traffic had a beat waiting for the first cycle",
                       first_accesses - accesses));
      check_counters("after core resets in traffic");

      // after a reset the base must be written again before a swap
      configure_training(1, 2, -1);
      queue_training(6, 32);
      wait_quiet(300);
      read_lines_written(lines);
      if (lines == 0)
        fail("no line promoted before the swap without a base");
      previous = records_started;
      command_swap(1'b1, "no base after a core reset");
      wait_cycles(400);
      if (records_started != previous)
        fail("a swap went ahead without a base after a core reset");
      write_register(ADDRESS_EPOCH_BASE, 32'h0000_0610);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after the base was restored");
      if (last_record_epoch != 'h0610)
        fail($sformatf("record after the base was restored carries epoch %0d", last_record_epoch));

      // a core reset while a record waits for free bytes
      wait_clear();
      probe_lines("record after the base was restored");
      start_feeding(CONTENT_RANDOM, 32);
      wait_beats(300);
      command_swap(1'b0, "");
      wait_beats(100);
      stop_feeding();
      core_reset_with_access(40.0, "core reset with a record waiting");
      wait_cycles(2000);
      if (record_length != 0)
        fail("record bytes followed a core reset");

      // A snapshot hit by a core reset must read all old or all new values, never a mix.
      take_snapshot(earlier);
      for (int k = 0; k < 8; k++) begin
        queue_page(CONTENT_RANDOM, 3 + k);
        wait_quiet(300);
        expected[COUNTER_PAGES] = 32'(count_pages);
        expected[COUNTER_BEATS] = 32'(count_beats);
        expected[COUNTER_TOKENS] = 32'(count_tokens);
        expected[COUNTER_MATCHED] = 32'(count_matched);
        expected[COUNTER_LITERALS] = 32'(count_literals);
        ring_write_once(ADDRESS_COMMAND, 32'h2, got);
        if (!got)
          fail("snapshot command refused with an idle crossing");
        wait_ring_cycles(k);
        pulse_core_reset(40.0);
        wait_input_ready(2000);
        wait_ring_cycles(4);
        for (int i = 0; i < 12; i++) begin
          ring_read(ADDRESS_COUNTERS + 8'(i), later[i], busy);
          if (busy)
            fail("snapshot register answered busy after the core reset ended");
        end
        old_set = 1'b1;
        foreach (later[i])
          if (later[i] != earlier[i])
            old_set = 1'b0;
        new_set = later[COUNTER_PAGES] == expected[COUNTER_PAGES] && later[COUNTER_BEATS] == expected[COUNTER_BEATS]
                  && later[COUNTER_TOKENS] == expected[COUNTER_TOKENS]
                  && later[COUNTER_MATCHED] == expected[COUNTER_MATCHED]
                  && later[COUNTER_LITERALS] == expected[COUNTER_LITERALS];
        if (!old_set && !new_set)
          fail($sformatf("snapshot torn by a core reset %0d ring cycles after the command: pages %0d beats %0d", k,
                         later[COUNTER_PAGES], later[COUNTER_BEATS]));
        $display("NOTE snapshot with a core reset %0d ring cycles after the command: %s", k,
                 new_set ? "new values" : "old values");
        foreach (ring_copy[i])
          ring_copy[i] = later[i];
        take_snapshot(earlier);
      end

      // a configuration write under a core reset in each ring cycle of the crossing
      for (int k = 0; k < 8; k++) begin
        ring_write_once(ADDRESS_EPOCH_BASE, 32'('h0620 + k), got);
        if (!got)
          fail("write refused with an idle crossing");
        wait_ring_cycles(k);
        pulse_core_reset(40.0);
        wait_input_ready(2000);
        model_base_loaded = 1'b0;
        next_epoch_known = 1'b0;
        wait_ring_cycles(3);
        check_counters($sformatf("core reset %0d ring cycles into a write", k));
      end
      write_register(ADDRESS_EPOCH_BASE, 32'h0000_0630);
      check_counters("end of the core reset run");
    endtask

    // Ring reset alone and both resets
    task test_reset_ring();
      bit got;
      bit [47:0] response;
      bit [31:0] values [12];
      int unsigned expected_next;
      bring_up('h0700);
      start_feeding(CONTENT_LINES, 64);

      // ring reset in each ring cycle of a configuration write
      for (int k = 0; k < 8; k++) begin
        expected_next = model_next_epoch;
        ring_write_once(ADDRESS_EPOCH_BASE, 32'('h0710 + k), got);
        if (!got)
          fail("write refused with an idle crossing");
        wait_ring_cycles(k);
        pulse_ring_reset(30.0);
        expect_read(ADDRESS_ID, ID_VALUE, 1'b0, "first ring access after a ring reset");
        check_register_defaults($sformatf("after a ring reset %0d ring cycles into a write", k));
        expect_read(ADDRESS_STATUS, {29'd0, snapshot_held_model, 2'b00}, 1'b0, "status after a ring reset");
        for (int i = 0; i < 12; i++)
          expect_read(ADDRESS_COUNTERS + 8'(i), 32'd0, 1'b0, "ring copy after a ring reset");
        take_snapshot(values);
        if (values[SNAPSHOT_NEXT_EPOCH][15:0] != 16'('h0710 + k) && values[SNAPSHOT_NEXT_EPOCH][15:0] != 16'(expected_next))
          fail($sformatf("next epoch %0d after a ring reset during the base write", values[SNAPSHOT_NEXT_EPOCH][15:0]));
        if (!values[SNAPSHOT_EPOCH_STATE][17])
          fail("base-loaded flag lost by a ring reset");
        model_next_epoch = values[SNAPSHOT_NEXT_EPOCH][15:0];
        $display("NOTE ring reset %0d ring cycles into a base write: the write %s", k,
                 model_next_epoch == 'h0710 + k ? "took effect" : "was lost");
      end

      // a frame in the node is lost
      ring_wait_turn();
      ring_drive_valid = 1'b1;
      ring_drive_frame = make_frame(1'b0, 1'b0, 4'd0, OP_READ, ADDRESS_ID, 32'h0);
      @(posedge ring_clk);
      ring_drive_valid = 1'b0;
      fork
        pulse_ring_reset(30.0);
        begin
          @(negedge ring_clk);
          if (ring_out_valid)
            fail("a frame in the node survived a ring reset");
        end
      join
      expect_read(ADDRESS_ID, ID_VALUE, 1'b0, "first ring access after a ring reset");

      // both resets together in each ring cycle of a write
      for (int k = 0; k < 8; k++) begin
        ring_write_once(ADDRESS_THRESHOLD, 32'(k + 1), got);
        wait_ring_cycles(k);
        both_resets_with_access(40.0, 30.0, "first accesses after both resets");
        check_register_defaults("after both resets");
      end
      stop_feeding();
      configure_training(1, 2, 'h0720);
      check_counters("end of the ring reset run");
    endtask

    // Random start state and random resets
    task test_reset_random();
      bit [47:0] response;
      bit got;
      int event_kind;
      int base;
      real core_length;
      real ring_length;
      int previous;

      // inputs wander before any reset
      source_gap_percent = 50;
      ready_low_percent = 50;
      for (int i = 0; i < 40; i++)
        queue_beat(random_beat(), stimulus.percent(20));
      fork
        begin
          for (int i = 0; i < 4; i++)
            ring_exchange(port_noise.next64()[47:0], response, got);
        end
      join_none
      wait_cycles(20 + int'(stimulus.below(200)));
      core_length = 40.0 + real'(stimulus.below(20));
      ring_length = 30.0 + real'(stimulus.below(20));
      fork
        pulse_core_reset(core_length);
        begin
          #(real'(stimulus.below(15)));
          pulse_ring_reset(ring_length);
        end
      join
      send_queue.delete();
      wait_input_ready(2000);
      source_gap_percent = 5;
      ready_low_percent = 5;
      base = 'h2000 + int'(stimulus.below('h1000));
      configure_training(1, 2, base);
      queue_training(24, 32);
      wait_quiet(300);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "first swap of the random run");
      wait_clear();
      use_dictionary(current_dictionary);
      probe_lines("first record of the random run");
      start_feeding(CONTENT_MIXED, 24);

      for (int step = 0; step < 10; step++) begin
        wait_beats(100 + int'(stimulus.below(400)));
        event_kind = int'(stimulus.below(4));
        core_length = 40.0 + real'(stimulus.below(30));
        ring_length = 30.0 + real'(stimulus.below(30));
        case (event_kind)
          0: begin
            $display("NOTE random core reset of %0.1f ns", core_length);
            core_reset_with_access(core_length, "random core reset");
            configure_training(1, 2, base);
          end
          1: begin
            $display("NOTE random ring reset of %0.1f ns", ring_length);
            pulse_ring_reset(ring_length);
            expect_read(ADDRESS_ID, ID_VALUE, 1'b0, "first ring access after a random ring reset");
            check_register_defaults("after a random ring reset");
          end
          2: begin
            $display("NOTE both resets, %0.1f and %0.1f ns", core_length, ring_length);
            both_resets_with_access(core_length, ring_length, "first accesses after both random resets");
            configure_training(1, 2, base);
          end
          default: begin
            $display("NOTE random swap command");
            refused_known = 1'b0;
            write_register(ADDRESS_COMMAND, 32'h1);
          end
        endcase
      end
      stop_feeding();
      source_gap_percent = 0;
      ready_low_percent = 0;
      wait_quiet(2000);
      refused_known = 1'b0;
      check_counters("end of the random reset run");
    endtask

    // Snapshots against promotions and the ends of records

    // With n swaps counted, a snapshot shows the n-th record's epoch, and its promotions counter
    // less wp is the lines of the first n records. From the end of a record until the clear after
    // it, wp still holds that record's line count.
    function void check_snapshot_state(bit [31:0] values [12], int fewest_swaps, string where);
      int swaps;
      int wp;
      longint lines;
      longint last_lines;
      epoch_event state;
      swaps = int'(values[COUNTER_SWAPS]);
      if (swaps < fewest_swaps || swaps >= epoch_events.size()) begin
        fail($sformatf("%s: snapshot counts %0d swaps, the bench saw %0d to %0d", where, swaps, fewest_swaps,
                       epoch_events.size() - 1));
        return;
      end
      state = epoch_events[swaps];
      if (values[SNAPSHOT_EPOCH_STATE][16] != state.valid
          || (state.valid && values[SNAPSHOT_EPOCH_STATE][15:0] != 16'(state.epoch)))
        fail($sformatf("%s: snapshot counts %0d swaps and shows epoch %0d valid %0d, where %0d swaps leave %s", where,
                       swaps, values[SNAPSHOT_EPOCH_STATE][15:0], values[SNAPSHOT_EPOCH_STATE][16], swaps,
                       state.valid ? $sformatf("epoch %0d", state.epoch) : "no epoch"));
      lines = 0;
      last_lines = 0;
      for (int i = 1; i <= swaps; i++) begin
        last_lines = epoch_events[i].dictionary.line_count;
        lines += last_lines;
      end
      wp = int'(values[SNAPSHOT_EPOCH_STATE][28:18]);
      if (longint'(values[COUNTER_PROMOTIONS]) != lines + wp
          && !(swaps > 0 && wp == last_lines && longint'(values[COUNTER_PROMOTIONS]) == lines))
        fail($sformatf("%s: promotions %0d with wp %0d, where the %0d swaps counted hold %0d lines", where,
                       values[COUNTER_PROMOTIONS], wp, swaps, lines));
    endfunction

    // The group of a sampled string, queued so that its sampled beat goes in at the given edge
    task sample_at(longint core_edge, bit [127:0] text);
      @(negedge clk);
      if (cycle > core_edge - 1 || in_tvalid || send_queue.size() != 0) begin
        fail($sformatf("no idle input to place a sampled beat at edge %0d", core_edge));
        return;
      end
      while (cycle < core_edge - 1)
        @(negedge clk);
      queue_sampled(text, 12);
      while (cycle <= core_edge)
        @(negedge clk);
      if (sample_slot_edge != core_edge)
        fail($sformatf("the sampled beat went in at edge %0d, not %0d", sample_slot_edge, core_edge));
    endtask

    // A one-cycle gap at the given edge in input running at full rate. With in_tready high, queue
    // entry i goes in at edge cycle + i, counted from a negedge.
    task gap_at(longint core_edge);
      int ahead;
      stop_feeding();
      ahead = int'(core_edge - cycle);
      if (!in_tvalid || !in_tready || ahead < 1) begin
        fail($sformatf("no running input to leave a gap at edge %0d", core_edge));
        return;
      end
      while (send_queue.size() > ahead)
        void'(send_queue.pop_back());
      while (send_queue.size() < ahead)
        queue_beat(random_beat(), 1'b0);
      queue_idle(1);
      for (int i = 0; i < 40; i++)
        queue_beat(random_beat(), i == 39);
      while (cycle <= core_edge)
        @(negedge clk);
      if (last_input_edge != core_edge - 1)
        fail($sformatf("the input gap meant for edge %0d came elsewhere (last beat at edge %0d)", core_edge,
                       last_input_edge));
    endtask

    // A COMMAND write that the node takes three ring edges from now. The core edge that the beats
    // are placed at is offset from the first core edge after that ring edge.
    task command_at_offset(input bit [31:0] command, input int offset, input bit gap, input bit [127:0] text);
      real take_time;
      longint core_edge;
      bit [47:0] response;
      bit answered;
      ring_wait_turn();
      take_time = $realtime + 3.0 * RING_PERIOD_NS;
      core_edge = longint'($floor(take_time / period_ns - 0.5)) + 1 + longint'(offset);
      fork
        begin
          repeat (2)
            @(posedge ring_clk);
          ring_drive_valid = 1'b1;
          ring_drive_frame = make_frame(1'b0, 1'b0, 4'd0, OP_WRITE, ADDRESS_COMMAND, command);
          @(posedge ring_clk);
          ring_drive_valid = 1'b0;
          ring_drive_frame = port_noise.next64()[47:0];
          @(negedge ring_clk);
          answered = ring_out_valid;
          response = ring_out_frame;
        end
        if (gap)
          gap_at(core_edge);
        else
          sample_at(core_edge, text);
      join
      if (!answered || response[46])
        fail($sformatf("COMMAND write of %0d to an idle crossing %s", command,
                       answered ? "answered busy" : "got no answer"));
      wait_crossing_idle();
    endtask

    task test_snapshot_phase();
      bit [31:0] values [12];
      bit [127:0] sampled[$];
      bit [127:0] text;
      int lines_before;
      int lines_after;
      int wp;
      int swaps;
      int seen;
      int missed;
      int previous;
      int unsigned next_epoch;
      string where;
      power_on();
      exact_arm();
      configure_training(1, 2, 'h0900);
      exact_train_and_swap(6);
      wait_clear();
      exact_resume();

      // With a record of one line, a promotions count one short would pass as a clear not yet done.
      if (last_record_lines < 2)
        fail($sformatf("the first record holds %0d lines, too few for the promotion sweep", last_record_lines));

      // a fresh string sampled at each offset, promoted with the input idle
      exact_align();
      seen = 0;
      missed = 0;
      for (int offset = -18; offset <= 0; offset++) begin
        text = unshared_string(sampled);
        sampled.push_back(text);
        lines_before = predicted_lines.size();
        command_at_offset(32'h2, offset, 1'b0, text);
        read_snapshot(values);
        lines_after = predicted_lines.size();
        where = $sformatf("snapshot with a sample at offset %0d", offset);
        check_snapshot_state(values, count_swaps, where);
        wp = int'(values[SNAPSHOT_EPOCH_STATE][28:18]);
        if (lines_after != lines_before + 1)
          fail($sformatf("%s: the trainer prediction promoted %0d strings, not 1", where, lines_after - lines_before));
        else if (wp == lines_after)
          seen++;
        else if (wp == lines_before)
          missed++;
        else
          fail($sformatf("%s: wp %0d, expected %0d or %0d", where, wp, lines_before, lines_after));
        $display("NOTE %s: wp %0d, promotions %0d", where, wp, values[COUNTER_PROMOTIONS]);
        wait_quiet(20);
      end
      if (seen == 0 || missed == 0)
        fail($sformatf("promotion sweep: %0d snapshots came after the promotion and %0d before it", seen, missed));
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after the promotion sweep");
      wait_clear();
      exact_resume();

      // A record of one line waits behind incompressible beats at full rate, and a one-cycle gap
      // at each offset lets it out. THRESHOLD is 0 meanwhile, so that no sample adds a line.
      seen = 0;
      missed = 0;
      for (int offset = -16; offset <= 0; offset++) begin
        write_register(ADDRESS_THRESHOLD, 32'd1);
        exact_align();
        queue_sampled(stimulus.next128(), 12);
        wait_quiet(300);
        write_register(ADDRESS_THRESHOLD, 32'd0);
        start_feeding(CONTENT_RANDOM, 32);
        wait_cycles(20);

        // swap and snapshot in one write
        where = $sformatf("snapshot in the write that starts swap %0d", count_swaps + 1);
        swaps = int'(count_swaps);
        next_epoch = model_next_epoch;
        trainer_paused = 1'b1;
        write_register(ADDRESS_COMMAND, 32'h3);
        read_snapshot(values);
        check_snapshot_state(values, swaps, where);
        if (int'(values[COUNTER_SWAPS]) != swaps || values[SNAPSHOT_EPOCH_STATE][28:18] != 11'd1
            || values[SNAPSHOT_NEXT_EPOCH][15:0] != 16'(next_epoch + 1) || values[COUNTER_REFUSED] != 32'(count_refused))
          fail($sformatf("%s: swaps %0d, wp %0d, next epoch %0d and refused swaps %0d, expected %0d, 1, %0d and %0d",
                         where, values[COUNTER_SWAPS], values[SNAPSHOT_EPOCH_STATE][28:18],
                         values[SNAPSHOT_NEXT_EPOCH][15:0], values[COUNTER_REFUSED], swaps, 16'(next_epoch + 1),
                         count_refused));

        // snapshot and a swap refused as in progress, in one write, with the gap at the offset
        where = $sformatf("snapshot with a gap at offset %0d", offset);
        count_refused++;
        previous = records_completed;
        command_at_offset(32'h3, offset, 1'b1, '0);
        read_snapshot(values);
        check_snapshot_state(values, swaps, where);
        if (values[COUNTER_REFUSED] != 32'(count_refused))
          fail($sformatf("%s: refused swaps %0d, expected %0d with the swap refused by the same write", where,
                         values[COUNTER_REFUSED], count_refused));
        if (values[SNAPSHOT_NEXT_EPOCH][15:0] != 16'(next_epoch + 1))
          fail($sformatf("%s: next epoch %0d, expected %0d", where, values[SNAPSHOT_NEXT_EPOCH][15:0],
                         16'(next_epoch + 1)));
        if (int'(values[COUNTER_SWAPS]) > swaps)
          seen++;
        else
          missed++;
        $display("NOTE %s: swaps %0d, epoch state %08h, promotions %0d", where, values[COUNTER_SWAPS],
                 values[SNAPSHOT_EPOCH_STATE], values[COUNTER_PROMOTIONS]);
        wait_quiet(20);
        wait_record(previous, 2000, where);
        wait_clear();
        exact_resume();
      end
      if (seen == 0 || missed == 0)
        fail($sformatf("record sweep: %0d snapshots came after the end of the record and %0d before it", seen, missed));
      check_counters("end of the snapshot sweeps");
    endtask

    // Ring accesses at each offset into a core reset

    // The node takes the frame at a ring edge offset_ns to offset_ns + 1 ns after rst_n falls.
    // rst_n moves only at a clk negedge, so it falls at the last one before that time, and it
    // stays low for the minimum of 40 ns.
    task access_in_core_reset(input bit [47:0] frame, input int offset_ns, output bit [47:0] response);
      real take_time;
      real fall_time;
      bit answered;
      ring_wait_turn();
      take_time = $realtime + 4.0 * RING_PERIOD_NS;
      fork
        begin
          while ($realtime + 1.5 * period_ns <= take_time - real'(offset_ns))
            @(posedge clk);
          core_reset_drive = 1'b0;
          @(negedge clk);
          fall_time = $realtime;
          #(40.0 - 0.5 * period_ns);
          core_reset_drive = 1'b1;
        end
        begin
          repeat (3)
            @(posedge ring_clk);
          ring_drive_valid = 1'b1;
          ring_drive_frame = frame;
          @(posedge ring_clk);
          ring_drive_valid = 1'b0;
          ring_drive_frame = port_noise.next64()[47:0];
          @(negedge ring_clk);
          answered = ring_out_valid;
          response = ring_out_frame;
        end
      join
      if (take_time - fall_time < real'(offset_ns) || take_time - fall_time >= real'(offset_ns) + period_ns)
        fail($sformatf("frame taken %0.3f ns after rst_n fell, meant %0d ns", take_time - fall_time, offset_ns));
      if (!answered)
        fail($sformatf("frame %012h in a core reset got no answer", frame));
    endtask

    task wait_core_running();
      bit [31:0] status;
      bit busy;
      for (int i = 0; i < 8; i++) begin
        ring_read(ADDRESS_STATUS, status, busy);
        if (!status[0])
          return;
      end
      fail("STATUS[0] still set 8 ring cycles after rst_n rose");
    endtask

    // A write or a counter read taken in a core reset is answered busy and changes nothing, and
    // STATUS[0] reads 1 all through the reset.
    task check_access_in_core_reset(input bit [1:0] op, input bit [7:0] address, input bit [31:0] data,
                                    input int offset_ns);
      bit [47:0] frame;
      bit [47:0] response;
      bit [47:0] expected;
      bit [31:0] value;
      bit busy;
      int index;
      string what;
      frame = make_frame(1'b0, 1'b0, 4'd0, op, address, data);
      if (op == OP_WRITE)
        what = $sformatf("write to %02h taken %0d ns into a core reset", address, offset_ns);
      else
        what = $sformatf("read of %02h taken %0d ns into a core reset", address, offset_ns);
      access_in_core_reset(frame, offset_ns, response);
      expected = frame;
      expected[47] = 1'b1;
      if (op == OP_READ && address == ADDRESS_STATUS) begin
        if (response[47:46] != 2'b10 || !response[0])
          fail($sformatf("%s: answered %012h, expected STATUS[0] set and busy 0", what, response));
      end else begin
        expected[46] = 1'b1;
        if (op == OP_READ)
          expected[31:0] = '0;
        if (response != expected)
          fail($sformatf("%s: answered %012h, expected %012h", what, response, expected));
      end
      wait_core_running();

      // The ring copy is taken as read after a mismatch, so that each lost write is reported once.
      if (op == OP_WRITE && address != ADDRESS_COMMAND) begin
        ring_read(address, value, busy);
        if (value != ring_shadow[address] || busy) begin
          fail($sformatf("%s: register %02h reads %08h busy %0d after the reset, expected %08h busy 0", what, address,
                         value, busy, ring_shadow[address]));
          ring_shadow[address] = value;
        end
      end else if (op == OP_WRITE || address >= ADDRESS_COUNTERS) begin
        index = address >= ADDRESS_COUNTERS ? int'(address - ADDRESS_COUNTERS) : COUNTER_PAGES;
        ring_read(ADDRESS_COUNTERS + 8'(index), value, busy);
        if (value != ring_copy[index] || busy) begin
          fail($sformatf("%s: register %02h reads %08h busy %0d after the reset, expected %08h busy 0", what,
                         ADDRESS_COUNTERS + index, value, busy, ring_copy[index]));
          ring_copy[index] = value;
        end
      end
    endtask

    task test_reset_core_ring();
      bit [7:0] registers [5] = '{ADDRESS_SAMPLE_SHIFT, ADDRESS_EPOCH_BASE, ADDRESS_EPOCH_LIMIT, ADDRESS_CONTROL,
                                  ADDRESS_COMMAND};
      bit [31:0] written [5] = '{32'h7, 32'h0A50, 32'h0A51, 32'h1, 32'h3};
      bit [127:0] strings[$];
      bit [127:0] promoted;
      bit [127:0] short_of;
      int previous;
      int held;
      bring_up('h0A00);

      // a swap refused at the epoch limit, so that the refused swaps count is not 0 either
      write_register(ADDRESS_EPOCH_LIMIT, 32'(model_next_epoch));
      command_swap(1'b1, "epoch limit");
      write_register(ADDRESS_EPOCH_LIMIT, 32'h0000_FFFF);
      check_counters("before the core resets");
      held = 0;
      foreach (ring_copy[i])
        if (ring_copy[i] != 0)
          held++;
      $display("NOTE %0d of the 12 snapshot registers hold a value other than 0", held);

      // writes, counter reads and STATUS at each offset
      for (int offset = 1; offset <= 34; offset++) begin
        check_access_in_core_reset(OP_WRITE, ADDRESS_THRESHOLD, 32'h30, offset);
        check_access_in_core_reset(OP_READ, ADDRESS_COUNTERS, 32'h0, offset);
        check_access_in_core_reset(OP_WRITE, registers[offset % 5], written[offset % 5], offset);
        check_access_in_core_reset(OP_READ, ADDRESS_COUNTERS + 8'(1 + (offset - 1) % 11), 32'h0, offset);
        check_access_in_core_reset(OP_READ, ADDRESS_STATUS, 32'h0, offset);
      end

      // A base or a command that reached the core would show in its base-loaded flag, its next
      // epoch number or its refused swaps. A core reset leaves the next epoch number at 0.
      for (int offset = 2; offset <= 34; offset += 8) begin
        check_access_in_core_reset(OP_WRITE, ADDRESS_EPOCH_BASE, 32'h0000_0A70, offset);
        next_epoch_known = 1'b1;
        model_next_epoch = 0;
        check_counters($sformatf("after a base write %0d ns into a core reset", offset));
        check_access_in_core_reset(OP_WRITE, ADDRESS_COMMAND, 32'h3, offset);
        next_epoch_known = 1'b1;
        model_next_epoch = 0;
        check_counters($sformatf("after a command write %0d ns into a core reset", offset));
      end

      // The core keeps its reset threshold of 8 and sampling rate of 4 after a refused write of
      // 0x30, so a string sampled eight times is promoted and one sampled seven times is not.
      check_access_in_core_reset(OP_WRITE, ADDRESS_THRESHOLD, 32'h30, 5);
      wait_input_ready(2000);
      exact_arm();
      promoted = unshared_string(strings);
      strings.push_back(promoted);
      short_of = unshared_string(strings);
      for (int i = 0; i < 8; i++) begin
        queue_sampled(promoted, 4);
        if (i < 7)
          queue_sampled(short_of, 4);
      end
      wait_quiet(300);
      write_register(ADDRESS_EPOCH_BASE, 32'h0000_0A60);
      previous = records_completed;
      command_swap(1'b0, "");
      wait_record(previous, 20000, "swap after the threshold check");
      if (current_dictionary == null || current_dictionary.line_count != 1 || current_dictionary.lines[0] != promoted)
        fail("the record after the core resets does not hold exactly the string sampled eight times");
      wait_clear();
      check_counters("end of the ring accesses in core resets");
    endtask

  endclass
