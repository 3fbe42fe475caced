// Self-checking top-level testbench of Nantucket-CMP
module nantucket_tb;
  import nantucket_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 10.014;
  localparam int LATENCY = 12;
  localparam int MAX_ERRORS = 20;
  localparam bit [31:0] ID_VALUE = 32'h4E54_0001;

  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_STATUS = 8'h01;
  localparam bit [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam bit [7:0] ADDRESS_SAMPLE_SHIFT = 8'h03;
  localparam bit [7:0] ADDRESS_EPOCH_BASE = 8'h04;
  localparam bit [7:0] ADDRESS_EPOCH_LIMIT = 8'h05;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h06;
  localparam bit [7:0] ADDRESS_COMMAND = 8'h07;
  localparam bit [7:0] ADDRESS_COUNTERS = 8'h10;

  localparam bit [1:0] OP_NOP = 2'd0;
  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;

  localparam int COUNTER_PAGES = 0;
  localparam int COUNTER_BEATS = 1;
  localparam int COUNTER_TOKENS = 2;
  localparam int COUNTER_MATCHED = 3;
  localparam int COUNTER_LITERALS = 4;
  localparam int COUNTER_DROPPED = 5;
  localparam int COUNTER_PROMOTIONS = 7;
  localparam int COUNTER_REFUSED = 8;
  localparam int COUNTER_SWAPS = 9;
  localparam int SNAPSHOT_EPOCH_STATE = 10;
  localparam int SNAPSHOT_NEXT_EPOCH = 11;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic [255:0] in_tdata = '0;
  logic in_tvalid = 1'b0;
  logic in_tlast = 1'b0;
  wire in_tready;
  wire [255:0] out_tdata;
  wire [31:0] out_tkeep;
  wire [55:0] out_tuser;
  wire out_tvalid;
  wire out_tlast;
  logic out_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_frame;

  nantucket dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tlast(in_tlast),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame)
  );

  // The sequences set these variables and the processes below copy them to the ports on a fixed
  // edge, because the simulator schedules the logic behind a port only for writes made by a module
  // process. Resets therefore change at a negedge of clk, in the middle of a core cycle.
  logic core_reset_drive = 1'b1;
  logic ring_reset_drive = 1'b1;
  logic test_mode_drive = 1'b0;
  logic ring_drive_valid = 1'b0;
  logic [47:0] ring_drive_frame = '0;

  always @(negedge clk) begin
    rst_n <= core_reset_drive;
    ring_rst_n <= ring_reset_drive;
    test_mode <= test_mode_drive;
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= ring_drive_valid;
    ring_in_frame <= ring_drive_frame;
  end

  // run arguments
  string test_name = "workload";
  int unsigned seed = 1;
  bit trace = 1'b0;
  real period_ns = 1.0;
  prng stimulus = new(64'd1);
  prng port_noise = new(64'd2);

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(2.3);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // At a posedge these hold the number of that edge, and between edges the number of the next one.
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // errors and figures
  int error_count = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  longint latency_beats = 0;
  int takeover_beats = 0;
  int ring_frames_checked = 0;
  int first_accesses = 0;
  longint counter_check_edge = -1;
  int expect_passed = 0;
  int expect_excused = 0;
  int expect_failed = 0;
  bit finished = 1'b0;

  function automatic void report_figures();
    if (latency_beats > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end else begin
      $display("ERROR %s: no beat crossed without backpressure, so no latency was measured", test_name);
    end
    $display("NOTE %0d beats timed, %0d beats explained by a trainer takeover, %0d ring frames checked", latency_beats,
             takeover_beats, ring_frames_checked);
    $display("NOTE directed beats: %0d met their expectation, %0d excused by a possible takeover, %0d failed",
             expect_passed, expect_excused, expect_failed);
  endfunction

  function automatic void finish_now();
    if (finished)
      return;
    finished = 1'b1;
    report_figures();
    if (latency_beats == 0)
      error_count++;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %s @%0t edge %0d: %s", test_name, $time, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("ERROR %s: stopping after %0d errors", test_name, error_count);
      finish_now();
    end
  endfunction

  function automatic string bytes_hex(bit [255:0] data, int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++)
      text = {text, $sformatf("%02h", data[8*i +: 8])};
    return text;
  endfunction

  // Stream stimulus

  // A directed beat can carry an expectation of its output's first bytes, which the monitor checks
  // on top of the encoder's prediction.
  typedef enum int {
    EXPECT_NONE,
    EXPECT_TOKEN,
    EXPECT_NO_CONTINUATION
  } expect_t;

  typedef struct {
    bit idle;
    bit [255:0] data;
    bit last;
    int dip_offset;
    int dip_length;
    expect_t expect_kind;
    bit [31:0] expect_token;
    int unsigned expect_epoch;
  } stream_item_t;

  stream_item_t send_queue[$];
  int source_gap_percent = 0;
  int ready_low_percent = 0;
  int ready_burst_percent = 0;
  int ready_burst_max = 1;
  int ready_burst_left = 0;
  longint dip_first[$];
  longint dip_final[$];
  longint dip_presented_edge = -1;
  longint dip_transfer_edge = -1;
  bit dip_beat_waiting = 1'b0;
  expect_t in_expect_kind = EXPECT_NONE;
  bit [31:0] in_expect_token = '0;
  int unsigned in_expect_epoch = 0;

  function automatic void queue_beat(bit [255:0] data, bit last, int dip_offset = -1, int dip_length = 0);
    stream_item_t item;
    item.idle = 1'b0;
    item.data = data;
    item.last = last;
    item.dip_offset = dip_offset;
    item.dip_length = dip_length;
    item.expect_kind = EXPECT_NONE;
    item.expect_token = '0;
    item.expect_epoch = 0;
    send_queue.push_back(item);
  endfunction

  function automatic void queue_expecting(bit [255:0] data, bit last, expect_t kind, bit [31:0] token,
                                          int unsigned epoch);
    stream_item_t item;
    item.idle = 1'b0;
    item.data = data;
    item.last = last;
    item.dip_offset = -1;
    item.dip_length = 0;
    item.expect_kind = kind;
    item.expect_token = token;
    item.expect_epoch = epoch;
    send_queue.push_back(item);
  endfunction

  function automatic void queue_idle(int count);
    stream_item_t item;
    item.idle = 1'b1;
    item.data = '0;
    item.last = 1'b0;
    item.dip_offset = -1;
    item.dip_length = 0;
    item.expect_kind = EXPECT_NONE;
    item.expect_token = '0;
    item.expect_epoch = 0;
    repeat (count)
      send_queue.push_back(item);
  endfunction

  // source and sink
  always @(posedge clk) begin
    bit moved;
    bit next_ready;
    moved = in_tvalid && in_tready;
    if (moved && send_queue.size() > 0)
      void'(send_queue.pop_front());
    if (!in_tvalid || moved) begin
      if (send_queue.size() > 0 && send_queue[0].idle) begin
        void'(send_queue.pop_front());
        in_tvalid <= 1'b0;
        in_tdata <= port_noise.next256();
        in_tlast <= port_noise.next64() % 2 == 1;
        in_expect_kind <= EXPECT_NONE;
      end else if (send_queue.size() > 0 && !(source_gap_percent > 0 && port_noise.percent(source_gap_percent))) begin
        in_tvalid <= 1'b1;
        in_tdata <= send_queue[0].data;
        in_tlast <= send_queue[0].last;
        in_expect_kind <= send_queue[0].expect_kind;
        in_expect_token <= send_queue[0].expect_token;
        in_expect_epoch <= send_queue[0].expect_epoch;
        if (send_queue[0].dip_offset >= 0) begin
          dip_first.push_back(cycle + 1 + send_queue[0].dip_offset);
          dip_final.push_back(cycle + send_queue[0].dip_offset + send_queue[0].dip_length);
          dip_presented_edge = cycle;
          dip_beat_waiting = 1'b1;
        end
      end else begin
        in_tvalid <= 1'b0;
        in_tdata <= port_noise.next256();
        in_tlast <= port_noise.next64() % 2 == 1;
        in_expect_kind <= EXPECT_NONE;
      end
    end

    next_ready = 1'b1;
    if (ready_burst_left > 0) begin
      ready_burst_left--;
      next_ready = 1'b0;
    end else if (ready_burst_percent > 0 && port_noise.percent(ready_burst_percent)) begin
      ready_burst_left = int'(port_noise.below(ready_burst_max));
      next_ready = 1'b0;
    end
    if (ready_low_percent > 0 && port_noise.percent(ready_low_percent))
      next_ready = 1'b0;
    while (dip_final.size() > 0 && dip_final[0] < cycle + 1) begin
      void'(dip_first.pop_front());
      void'(dip_final.pop_front());
    end
    foreach (dip_first[i])
      if (cycle + 1 >= dip_first[i] && cycle + 1 <= dip_final[i])
        next_ready = 1'b0;
    out_tready <= next_ready;
  end

  // Design state seen from the ports

  typedef struct {
    bit [255:0] data;
    bit last;
    longint in_edge;
    int index;
    expect_t expect_kind;
    bit [31:0] expect_token;
    int unsigned expect_epoch;
  } accepted_beat_t;

  accepted_beat_t in_flight[$];
  int input_index = 0;
  int output_index = 0;
  int page_index = 0;

  bit page_open = 1'b0;
  epoch_event page_event;
  hold_state_t hold_options[$];
  int bucket_run [4];
  int dict_run [8];
  epoch_event epoch_events[$];
  epoch_dictionary current_dictionary;
  bit seen_strings [longint unsigned];

  // record parser
  int record_length = 0;
  int record_expected = 0;
  bit [7:0] record_header [4];
  epoch_dictionary record_target;
  int records_completed = 0;
  int records_started = 0;
  longint record_bytes_seen = 0;
  longint last_record_edge = -1;
  int last_record_epoch = -1;

  // counters since the last core reset
  longint count_pages = 0;
  longint count_beats = 0;
  longint count_tokens = 0;
  longint count_matched = 0;
  longint count_literals = 0;
  longint count_dropped = 0;
  longint count_refused = 0;
  longint count_swaps = 0;
  longint sum_record_lines = 0;
  longint last_record_lines = 0;
  longint dropped_slack = 0;
  bit refused_known = 1'b1;

  // epoch control as the bench expects it
  bit model_epoch_valid = 1'b0;
  int unsigned model_current_epoch = 0;
  bit model_base_loaded = 1'b0;
  bit next_epoch_known = 1'b0;
  int unsigned model_next_epoch = 0;

  // Trainer prediction. A sequence arms it right after a core reset and
  // keeps the input quiet from each swap command until the clear after the record has ended.
  bit trainer_exact = 1'b0;
  bit trainer_paused = 1'b0;
  bit trainer_stale = 1'b0;
  bit trainer_clearing = 1'b0;
  longint trainer_count = 0;
  longint sample_slot_edge = -1;
  int trainer_position = 0;
  int trainer_threshold = 8;
  int trainer_shift = 4;
  bit trainer_idle_half = 1'b1;
  bit half_lines_known = 1'b1;
  bit [7:0] sketch_rows [2][1024];
  bit [127:0] predicted_lines[$];
  bit predicted_written[$];
  bit [127:0] half_lines [2][LINES];
  int exact_records = 0;

  function automatic void trainer_clear_sketch();
    foreach (sketch_rows[r, i])
      sketch_rows[r][i] = '0;
    predicted_lines.delete();
    predicted_written.delete();
  endfunction

  // one accepted beat: every 2^k-th is sampled while the trainer fills
  function automatic void trainer_take_beat(bit [255:0] data);
    longint group;
    bit [127:0] text;
    bit [19:0] index;
    int old_count [2];
    int new_count [2];
    int old_min;
    int new_min;
    // The record in progress is still predicted, but the clear's end is not known to the cycle.
    if (trainer_exact && trainer_clearing) begin
      trainer_exact = 1'b0;
      $display("NOTE trainer prediction off: a beat went in during a clear");
    end
    if (trainer_exact && trainer_paused && !trainer_stale) begin
      trainer_stale = 1'b1;
      $display("NOTE trainer prediction ends with this record: a beat went in during a swap or a clear");
    end
    group = 64'd1 << (trainer_shift < 2 ? 2 : trainer_shift);
    if (trainer_count % group == 0)
      sample_slot_edge = cycle;
    if (trainer_exact && !trainer_paused && trainer_count % group == 0) begin
      text = data[64*trainer_position +: 128];
      trainer_position = (trainer_position + 1) % 3;
      index = sketch_indices(text);
      old_count[0] = sketch_rows[0][index[9:0]];
      old_count[1] = sketch_rows[1][index[19:10]];
      foreach (new_count[r])
        new_count[r] = old_count[r] == 255 ? 255 : old_count[r] + 1;
      // test_mode blocks the sketch writes, so the counters keep their old values
      if (!test_mode) begin
        sketch_rows[0][index[9:0]] = 8'(new_count[0]);
        sketch_rows[1][index[19:10]] = 8'(new_count[1]);
      end
      old_min = old_count[0] < old_count[1] ? old_count[0] : old_count[1];
      new_min = new_count[0] < new_count[1] ? new_count[0] : new_count[1];
      if (old_min < trainer_threshold && new_min >= trainer_threshold) begin
        predicted_lines.push_back(text);
        predicted_written.push_back(!test_mode);
        if (predicted_lines.size() >= LINES) begin
          trainer_exact = 1'b0;
          $display("NOTE trainer prediction off: the idle half is full");
        end
      end
    end
    trainer_count++;
  endfunction

  // A line promoted in test mode keeps what that half's line held before.
  function automatic void check_record_prediction(epoch_dictionary record);
    bit [127:0] expected;
    int errors;
    exact_records++;
    if (int'(record.line_count) != predicted_lines.size()) begin
      fail($sformatf("record of epoch %0d holds %0d lines, the trainer prediction %0d", record.epoch,
                     record.line_count, predicted_lines.size()));
      for (int l = 0; l < predicted_lines.size() && l < 8; l++)
        $display("NOTE predicted line %0d %032h%s", l, predicted_lines[l], predicted_written[l] ? "" : " (unwritten)");
    end
    errors = 0;
    for (int l = 0; l < int'(record.line_count) && l < predicted_lines.size(); l++) begin
      if (!predicted_written[l] && !half_lines_known) begin
        fail($sformatf("record line %0d was promoted in test mode over a half of unknown content", l));
        continue;
      end
      expected = predicted_written[l] ? predicted_lines[l] : half_lines[trainer_idle_half][l];
      record.inserted[l] = predicted_written[l];
      if (record.lines[l] != expected && errors < 4) begin
        errors++;
        fail($sformatf("record of epoch %0d: line %0d is %032h, the trainer prediction %032h%s", record.epoch, l,
                       record.lines[l], expected, predicted_written[l] ? "" : " (promoted in test mode)"));
      end
    end
    $display("NOTE record of epoch %0d checked against the trainer prediction (%0d lines)", record.epoch,
             predicted_lines.size());
  endfunction

  // port history
  longint last_ready_low_edge = -1;
  longint ready_low_total = 0;
  longint ready_low_history [256];
  bit out_held = 1'b0;
  bit [255:0] held_data;
  bit [31:0] held_keep;
  bit [55:0] held_user;
  bit held_last;
  longint last_input_edge = -1;
  bit last_input_tlast = 1'b0;
  longint input_stall_edges = 0;

  // record_hold observation
  bit hold_watch_armed = 1'b0;
  int hold_watch_tlasts = 0;
  longint hold_stall_edge = -1;
  bit hold_stall_after_tlast = 1'b0;
  int hold_stall_tlasts = 0;
  longint hold_resume_edge = -1;

  // sustained-workload measurement
  bit measuring = 1'b0;
  longint measure_first_edge = -1;
  longint measure_last_edge = -1;
  longint measure_beats = 0;
  longint measure_stalls = 0;

  // core reset tracking
  bit core_checks_on = 1'b0;
  bit core_reset_fell = 1'b0;
  bit core_in_reset = 1'b0;
  bit clear_watch = 1'b0;
  longint core_release_edge = 0;

  always @(negedge rst_n) begin
    core_reset_fell = 1'b1;
    core_checks_on = 1'b1;
  end

  always @(posedge rst_n)
    core_release_edge = cycle;

  function automatic longint unsigned string_key(bit [127:0] text);
    return text[63:0] ^ {text[100:64], text[127:101]};
  endfunction

  function automatic void core_reset_model();
    in_flight.delete();
    page_open = 1'b0;
    hold_options.delete();
    foreach (bucket_run[b])
      bucket_run[b] = 0;
    foreach (dict_run[b])
      dict_run[b] = 0;
    epoch_events.delete();
    current_dictionary = null;
    record_length = 0;
    count_pages = 0;
    count_beats = 0;
    count_tokens = 0;
    count_matched = 0;
    count_literals = 0;
    count_dropped = 0;
    count_refused = 0;
    count_swaps = 0;
    sum_record_lines = 0;
    last_record_lines = 0;
    dropped_slack = 0;
    refused_known = 1'b1;
    model_epoch_valid = 1'b0;
    model_base_loaded = 1'b0;
    next_epoch_known = 1'b0;
    out_held = 1'b0;
    hold_watch_armed = 1'b0;
    trainer_exact = 1'b0;
    trainer_paused = 1'b0;
    trainer_stale = 1'b0;
    trainer_clearing = 1'b0;
    trainer_count = 0;
    trainer_position = 0;
    trainer_threshold = 8;
    trainer_shift = 4;
    trainer_idle_half = 1'b1;
  endfunction

  function automatic void start_after_reset(longint clock_edge);
    epoch_event reset_state;
    reset_state = new(clock_edge, clock_edge, 1'b0, 0, null);
    epoch_events.push_back(reset_state);
    clear_watch = 1'b1;
    trainer_clear_sketch();
    foreach (half_lines[h, l])
      half_lines[h][l] = '0;
    half_lines_known = !test_mode;
  endfunction

  // A page uses the epoch in force when its first beat passed dictionary arbitration.
  function automatic epoch_event page_epoch(accepted_beat_t beat, longint out_edge, bit steady, bit valid,
                                            int unsigned epoch);
    longint arrive_min;
    longint arrive_max;
    int settled;
    string allowed;
    arrive_min = beat.in_edge + 4;
    arrive_max = steady ? beat.in_edge + 4 : out_edge - 8;
    settled = 0;
    foreach (epoch_events[i])
      if (arrive_min >= epoch_events[i].pack_max + 3)
        settled = i;
    allowed = "";
    for (int i = settled; i < epoch_events.size(); i++) begin
      if (i > settled && arrive_max < epoch_events[i].pack_min + 1)
        break;
      if (epoch_events[i].valid == valid && (!valid || epoch_events[i].epoch == epoch))
        return epoch_events[i];
      allowed = {allowed, epoch_events[i].valid ? $sformatf(" %0d", epoch_events[i].epoch) : " none"};
    end
    fail($sformatf("page %0d (first beat %0d in at edge %0d) shows epoch %s, allowed:%s", page_index, beat.index,
                   beat.in_edge, valid ? $sformatf("%0d", epoch) : "none", allowed));
    for (int i = epoch_events.size() - 1; i >= 0; i--)
      if (epoch_events[i].valid == valid && (!valid || epoch_events[i].epoch == epoch))
        return epoch_events[i];
    return epoch_events.size() > 0 ? epoch_events[epoch_events.size() - 1] : null;
  endfunction

  function automatic bit beat_matches(prediction_t expected, bit [255:0] data, int keep_count, bit [31:0] token_map,
                                      int record_start);
    if (keep_count < expected.page_count)
      return 1'b0;
    if (token_map != expected.token_map)
      return 1'b0;
    for (int i = 0; i < expected.page_count; i++)
      if (data[8*i +: 8] != expected.page_data[8*i +: 8])
        return 1'b0;
    if (keep_count > expected.page_count)
      return record_start == expected.page_count;
    return record_start == 32;
  endfunction

  function automatic void add_hold_option(ref hold_state_t options[$], hold_state_t hold);
    // fields compared one by one, since Verilator's struct equality let copies through
    foreach (options[i])
      if (options[i].valid == hold.valid && options[i].line == hold.line && options[i].data == hold.data)
        return;
    options.push_back(hold);
  endfunction

  function automatic void complete_record(longint clock_edge);
    longint lows;
    longint earliest;
    epoch_event swap_state;
    bit lines_seen [longint unsigned];
    longint unsigned key;
    if (trainer_exact)
      check_record_prediction(record_target);
    for (int l = 0; l < int'(record_target.line_count); l++)
      half_lines[trainer_idle_half][l] = record_target.lines[l];
    trainer_idle_half = !trainer_idle_half;
    trainer_paused = 1'b1;
    trainer_clearing = 1'b1;
    if (trainer_stale)
      trainer_exact = 1'b0;
    record_target.rebuild();
    for (int l = 0; l < int'(record_target.line_count); l++) begin
      if (!record_target.inserted[l])
        continue;
      key = string_key(record_target.lines[l]);
      if (!seen_strings.exists(key))
        fail($sformatf("record of epoch %0d: line %0d (%032h) never appeared in the input", record_target.epoch, l,
                       record_target.lines[l]));
      if (lines_seen.exists(key))
        fail($sformatf("record of epoch %0d: line %0d repeats an earlier line", record_target.epoch, l));
      lines_seen[key] = 1'b1;
    end
    lows = clock_edge >= 200 ? ready_low_total - ready_low_history[(clock_edge - 200) % 256] : ready_low_total;
    earliest = (last_ready_low_edge < clock_edge - 6) ? clock_edge - 1 : clock_edge - 8 - lows;
    swap_state = new(earliest, clock_edge - 1, 1'b1, record_target.epoch, record_target);
    epoch_events.push_back(swap_state);
    current_dictionary = record_target;
    records_completed++;
    last_record_edge = clock_edge;
    last_record_epoch = int'(record_target.epoch);
    count_swaps++;
    sum_record_lines += record_target.line_count;
    last_record_lines = record_target.line_count;
    model_epoch_valid = 1'b1;
    model_current_epoch = record_target.epoch;
    if (next_epoch_known)
      model_next_epoch = (record_target.epoch + 1) % 65536;
    $display("NOTE record of epoch %0d with %0d lines complete at edge %0d", record_target.epoch,
             record_target.line_count, clock_edge);
    record_length = 0;
  endfunction

  function automatic void record_byte(bit [7:0] value, longint clock_edge);
    int unsigned epoch;
    int unsigned lines;
    int position;
    record_bytes_seen++;
    if (record_length < 4) begin
      record_header[record_length] = value;
      record_length++;
      if (record_length == 4) begin
        epoch = {record_header[1], record_header[0]};
        lines = {record_header[3], record_header[2]};
        records_started++;
        $display("NOTE record header: epoch %0d, %0d lines, at edge %0d", epoch, lines, clock_edge);
        if (lines == 0 || lines > LINES) begin
          fail($sformatf("record header gives %0d lines", lines));
          lines = lines == 0 ? 1 : LINES;
        end
        if (next_epoch_known && epoch != model_next_epoch)
          fail($sformatf("record carries epoch %0d where %0d is next", epoch, model_next_epoch));
        record_target = new(epoch);
        record_target.line_count = lines;
        record_expected = 4 + 16 * int'(lines);
      end
    end else begin
      position = record_length - 4;
      record_target.lines[position / 16][8*(position % 16) +: 8] = value;
      record_length++;
      if (record_length == record_expected)
        complete_record(clock_edge);
    end
  endfunction

  // A directed beat is excused only where the encoder allows a trainer takeover of the bank it
  // needs, or, for a continuation, where the previous beat's line at position 24 was not held.
  function automatic void check_expectation(accepted_beat_t beat, longint clock_edge, bit [255:0] data,
                                            bit [31:0] token_map, bit valid, int unsigned epoch,
                                            hold_state_t holds[$], bit [3:0] bucket_allowed, bit [7:0] dict_allowed);
    bit [15:0] hash;
    bit [9:0] line;
    bit held;
    bit excused;
    string where;
    where = $sformatf("directed beat %0d (page %0d, in edge %0d, out edge %0d)", beat.index, page_index, beat.in_edge,
                      clock_edge);
    if (beat.expect_kind == EXPECT_NO_CONTINUATION) begin
      if (token_map[0] && data[10]) begin
        expect_failed++;
        fail($sformatf("%s: first beat of a page starts with continuation token %08h", where, data[31:0]));
      end else begin
        expect_passed++;
      end
      return;
    end

    if (!valid || epoch != beat.expect_epoch) begin
      expect_failed++;
      fail($sformatf("%s: page uses epoch %s, expected %0d", where, valid ? $sformatf("%0d", epoch) : "none",
                     beat.expect_epoch));
      return;
    end
    if (token_map[3:0] == 4'hF && data[31:0] == beat.expect_token) begin
      expect_passed++;
      return;
    end

    line = beat.expect_token[9:0];
    if (beat.expect_token[10]) begin
      held = 1'b0;
      foreach (holds[h])
        if (holds[h].valid && holds[h].line == line)
          held = 1'b1;
      excused = !held;
    end else begin
      hash = window_hash(beat.data[63:0]);
      excused = bucket_allowed[hash[1:0]] || dict_allowed[line % 8];
    end
    if (excused) begin
      expect_excused++;
      return;
    end
    expect_failed++;
    fail($sformatf("%s, epoch %0d: line %0d should give token %08h at output byte 0, seen %08h with token map %08h",
                   where, epoch, line, beat.expect_token, data[31:0], token_map));
  endfunction

  function automatic void take_page_beat(longint clock_edge, bit [255:0] data, int keep_count, bit [55:0] user, bit last);
    accepted_beat_t beat;
    bit steady;
    bit valid;
    int unsigned epoch;
    int record_start;
    epoch_dictionary dictionary;
    prediction_t exact;
    prediction_t found;
    prediction_t trial;
    hold_state_t next_options[$];
    hold_state_t none;
    bit matched;
    bit explained;
    bit [3:0] bucket_allowed;
    bit [7:0] dict_allowed;
    bit [3:0] bucket_taken;
    bit [7:0] dict_taken;
    bit bucket_done;
    bit dict_done;
    int page_count;
    bit [255:0] plain;
    int plain_count;
    string problem;

    if (in_flight.size() == 0) begin
      fail($sformatf("output page beat %0d with no accepted input beat in flight", output_index));
      return;
    end
    beat = in_flight.pop_front();
    valid = user[54];
    epoch = user[53:38];
    record_start = int'(user[37:32]);
    none = '{valid: 1'b0, line: '0, data: '0};

    // latency
    steady = last_ready_low_edge < beat.in_edge;
    if (steady) begin
      if (int'(clock_edge - beat.in_edge) > latency_max)
        latency_max = int'(clock_edge - beat.in_edge);
      if (int'(clock_edge - beat.in_edge) < latency_min)
        latency_min = int'(clock_edge - beat.in_edge);
      latency_beats++;
      if (clock_edge - beat.in_edge != LATENCY)
        fail($sformatf("beat %0d: latency %0d cycles without backpressure (in edge %0d, out edge %0d)", beat.index,
                       clock_edge - beat.in_edge, beat.in_edge, clock_edge));
    end

    // epoch of the page
    if (!valid && epoch != 0)
      fail($sformatf("beat %0d: epoch field %0d with epoch valid low", beat.index, epoch));
    if (!page_open) begin
      page_event = page_epoch(beat, clock_edge, steady, valid, epoch);
      page_open = 1'b1;
      hold_options.delete();
      hold_options.push_back(none);
    end else if (page_event != null && (valid != page_event.valid || (valid && epoch != page_event.epoch))) begin
      fail($sformatf("beat %0d: epoch changed inside page %0d", beat.index, page_index));
    end
    dictionary = (page_event != null && page_event.valid) ? page_event.dictionary : null;
    if (last != beat.last)
      fail($sformatf("beat %0d: out_tlast %0d for input tlast %0d", beat.index, last, beat.last));

    // We allow one lost lookup per bank only where a trainer request can have waited 16 moving
    // cycles, which needs that bank requested by each of the previous 15 beats.
    bucket_allowed = '0;
    dict_allowed = '0;
    foreach (bucket_run[b])
      if (bucket_run[b] >= 15)
        bucket_allowed[b] = 1'b1;
    foreach (dict_run[b])
      if (dict_run[b] >= 15)
        dict_allowed[b] = 1'b1;
    matched = 1'b0;
    explained = 1'b0;
    foreach (hold_options[h]) begin
      trial = beat_codec::encode_beat(dictionary, valid && dictionary != null, beat.data, beat.last, hold_options[h], 4'h0, 8'h00);
      if (h == 0)
        exact = trial;
      if (beat_matches(trial, data, keep_count, user[31:0], record_start)) begin
        add_hold_option(next_options, trial.hold);
        if (!matched)
          found = trial;
        matched = 1'b1;
      end
    end
    bucket_allowed &= exact.bucket_banks;
    dict_allowed &= exact.dict_banks;
    // A takeover that changes no output byte still adds to the dropped-candidate counter.
    if (valid && (bucket_allowed != 0 || dict_allowed != 0))
      dropped_slack += POSITIONS;
    if (!matched && (bucket_allowed != 0 || dict_allowed != 0)) begin
      foreach (hold_options[h]) begin
        bucket_taken = bucket_allowed;
        bucket_done = 1'b0;
        while (!bucket_done) begin
          dict_taken = dict_allowed;
          dict_done = 1'b0;
          while (!dict_done) begin
            if (bucket_taken != 0 || dict_taken != 0) begin
              trial = beat_codec::encode_beat(dictionary, valid && dictionary != null, beat.data, beat.last, hold_options[h],
                                  bucket_taken, dict_taken);
              if (beat_matches(trial, data, keep_count, user[31:0], record_start)) begin
                add_hold_option(next_options, trial.hold);
                // The counters take the fewest drops that explain the beat, and the slack the rest.
                if (!matched || trial.dropped < found.dropped)
                  found = trial;
                matched = 1'b1;
                explained = 1'b1;
              end
            end
            if (dict_taken == 0)
              dict_done = 1'b1;
            else
              dict_taken = (dict_taken - 1) & dict_allowed;
          end
          if (bucket_taken == 0)
            bucket_done = 1'b1;
          else
            bucket_taken = (bucket_taken - 1) & bucket_allowed;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("beat %0d (page %0d, in edge %0d, out edge %0d, epoch %s): expected %0d page bytes %s map %08h; seen keep %08h user %014h data %s",
                     beat.index, page_index, beat.in_edge, clock_edge, valid ? $sformatf("%0d", epoch) : "none",
                     exact.page_count, bytes_hex(exact.page_data, exact.page_count), exact.token_map, out_tkeep, user,
                     bytes_hex(data, keep_count)));
      found = exact;
      next_options.delete();
      next_options.push_back(exact.hold);
    end
    if (explained)
      takeover_beats++;
    if (beat.expect_kind != EXPECT_NONE)
      check_expectation(beat, clock_edge, data, user[31:0], valid, epoch, hold_options, bucket_allowed, dict_allowed);
    hold_options = next_options;
    foreach (bucket_run[b])
      bucket_run[b] = exact.bucket_banks[b] ? bucket_run[b] + 1 : 0;
    foreach (dict_run[b])
      dict_run[b] = exact.dict_banks[b] ? dict_run[b] + 1 : 0;

    // decoder
    page_count = record_start < 32 ? record_start : keep_count;
    if (page_count > keep_count) begin
      fail($sformatf("beat %0d: record_start %0d beyond the %0d kept bytes", beat.index, record_start, keep_count));
      page_count = keep_count;
    end
    problem = beat_codec::decode_beat(dictionary, valid, data, page_count, user[31:0], plain, plain_count);
    if (problem != "")
      fail($sformatf("beat %0d does not decode: %s", beat.index, problem));
    else if (plain_count != 32 || plain != beat.data)
      fail($sformatf("beat %0d decodes to %0d bytes %s, input was %s", beat.index, plain_count,
                     bytes_hex(plain, plain_count), bytes_hex(beat.data, 32)));

    // counters
    count_beats++;
    count_tokens += found.tokens;
    count_matched += found.matched;
    count_literals += found.literals;
    count_dropped += found.dropped;
    if (beat.last) begin
      count_pages++;
      page_open = 1'b0;
      page_index++;
    end

    // record bytes
    if (record_start < 32)
      for (int i = record_start; i < keep_count; i++)
        record_byte(data[8*i +: 8], clock_edge);
  endfunction

  function automatic void take_output(longint clock_edge);
    bit [255:0] data;
    bit [31:0] keep;
    bit [55:0] user;
    int keep_count;
    data = out_tdata;
    keep = out_tkeep;
    user = out_tuser;
    keep_count = 0;
    while (keep_count < 32 && keep[keep_count])
      keep_count++;
    if (trace)
      $display("OUT %064h %08h %014h %0d", data, keep, user, out_tlast);
    if (!user[55]) begin
      if (int'(user[37:32]) != 0 || user[53:38] != 0 || out_tlast || user[31:0] != 0 || keep_count == 0)
        fail($sformatf("record-only beat %0d: keep %08h user %014h last %0d", output_index, keep, user, out_tlast));
      for (int i = 0; i < keep_count; i++)
        record_byte(data[8*i +: 8], clock_edge);
    end else begin
      take_page_beat(clock_edge, data, keep_count, user, out_tlast);
    end
    output_index++;
  endfunction

  // core-side monitor
  always @(posedge clk) begin
    bit reset_now;
    reset_now = !rst_n || core_reset_fell;
    core_reset_fell = 1'b0;
    if (core_checks_on) begin
      if (reset_now) begin
        if (in_tready)
          fail("in_tready high in a cycle of core reset");
        if (out_tvalid)
          fail("out_tvalid high in a cycle of core reset");
        if (!core_in_reset && trace)
          $display("RESET core");
        core_in_reset = 1'b1;
        core_reset_model();
      end else begin
        if (core_in_reset) begin
          core_in_reset = 1'b0;
          start_after_reset(cycle);
        end

        if (clear_watch && in_tready) begin
          clear_watch = 1'b0;
          if (cycle - core_release_edge < 256)
            fail($sformatf("in_tready rose %0d edges after the core reset ended, before the macro clear",
                           cycle - core_release_edge));
        end

        // input side
        if (in_tvalid && !in_tready) begin
          input_stall_edges++;
          if (measuring && measure_first_edge >= 0)
            measure_stalls++;
          if (hold_watch_armed && hold_stall_edge < 0) begin
            hold_stall_edge = cycle;
            hold_stall_after_tlast = last_input_tlast && last_input_edge == cycle - 1;
            hold_stall_tlasts = hold_watch_tlasts;
          end
        end
        if (in_tvalid && in_tready) begin
          accepted_beat_t beat;
          beat.data = in_tdata;
          beat.last = in_tlast;
          beat.in_edge = cycle;
          beat.index = input_index;
          beat.expect_kind = in_expect_kind;
          beat.expect_token = in_expect_token;
          beat.expect_epoch = in_expect_epoch;
          input_index++;
          in_flight.push_back(beat);
          trainer_take_beat(in_tdata);
          for (int p = 0; p <= 16; p += 8)
            seen_strings[string_key(in_tdata[8*p +: 128])] = 1'b1;
          if (trace)
            $display("IN %064h %0d", in_tdata, in_tlast);
          if (hold_watch_armed) begin
            if (hold_stall_edge >= 0 && hold_resume_edge < 0)
              hold_resume_edge = cycle;
            if (in_tlast)
              hold_watch_tlasts++;
          end
          last_input_edge = cycle;
          last_input_tlast = in_tlast;
          if (dip_beat_waiting) begin
            dip_beat_waiting = 1'b0;
            dip_transfer_edge = cycle;
          end
          if (measuring) begin
            if (measure_first_edge < 0)
              measure_first_edge = cycle;
            measure_last_edge = cycle;
            measure_beats++;
          end
        end

        // output side
        if (out_held) begin
          if (!out_tvalid)
            fail("out_tvalid fell before the beat was taken");
          else if (out_tdata != held_data || out_tkeep != held_keep || out_tuser != held_user || out_tlast != held_last)
            fail("output beat changed while out_tvalid was high and out_tready low");
        end
        if (out_tvalid && (out_tkeep & (out_tkeep + 32'd1)) != 0)
          fail($sformatf("out_tkeep %08h is not contiguous from byte 0", out_tkeep));
        if (out_tvalid && out_tready)
          take_output(cycle);
        out_held = out_tvalid && !out_tready;
        held_data = out_tdata;
        held_keep = out_tkeep;
        held_user = out_tuser;
        held_last = out_tlast;
      end
    end
    if (!out_tready) begin
      last_ready_low_edge = cycle;
      ready_low_total++;
    end
    ready_low_history[cycle % 256] = ready_low_total;
  end

  // Ring side

  bit ring_checks_on = 1'b0;
  bit ring_reset_fell = 1'b0;
  bit ring_prev_reset = 1'b1;
  bit ring_prev_in_valid = 1'b0;
  bit [47:0] ring_prev_in_frame = '0;
  longint ring_first_allowed_edge = 0;

  bit [31:0] ring_shadow [8];
  bit [31:0] ring_copy [12];
  bit snapshot_held_model = 1'b0;

  function automatic void ring_side_reset_model();
    foreach (ring_shadow[i])
      ring_shadow[i] = '0;
    ring_shadow[ADDRESS_THRESHOLD] = 32'd8;
    ring_shadow[ADDRESS_SAMPLE_SHIFT] = 32'd4;
    ring_shadow[ADDRESS_EPOCH_LIMIT] = 32'h0000_FFFF;
    foreach (ring_copy[i])
      ring_copy[i] = '0;
    snapshot_held_model = 1'b0;
  endfunction

  always @(negedge ring_rst_n) begin
    ring_reset_fell = 1'b1;
    ring_checks_on = 1'b1;
  end

  always @(posedge ring_rst_n)
    ring_first_allowed_edge = ring_cycle + 3;

  function automatic void check_forwarding(bit [47:0] sent, bit [47:0] seen);
    bit [47:0] expected;
    ring_frames_checked++;
    if (sent[47]) begin
      if (seen != sent)
        fail($sformatf("done frame %012h forwarded as %012h", sent, seen));
    end else if (sent[45:42] != 0) begin
      expected = sent;
      expected[45:42] = sent[45:42] - 4'd1;
      if (seen != expected)
        fail($sformatf("frame %012h for a later node forwarded as %012h", sent, seen));
    end else if (!seen[47] || seen[45:42] != 0 || seen[41:32] != sent[41:32]) begin
      fail($sformatf("frame %012h for this node answered as %012h", sent, seen));
    end
  endfunction

  always @(posedge ring_clk) begin
    bit reset_now;
    reset_now = !ring_rst_n || ring_reset_fell;
    ring_reset_fell = 1'b0;
    if (ring_checks_on) begin
      if (reset_now) begin
        if (ring_out_valid)
          fail("ring_out_valid high in a cycle of ring reset");
        if (ring_in_valid)
          fail("bench sent a ring frame during ring reset");
        ring_side_reset_model();
      end else if (ring_prev_reset) begin
        if (ring_out_valid)
          fail("ring_out_valid high in the cycle after ring reset");
      end else if (ring_out_valid != ring_prev_in_valid) begin
        fail($sformatf("ring_out_valid %0d one cycle after ring_in_valid %0d", ring_out_valid, ring_prev_in_valid));
      end else if (ring_prev_in_valid) begin
        check_forwarding(ring_prev_in_frame, ring_out_frame);
      end
      if (!reset_now && ring_in_valid && ring_cycle < ring_first_allowed_edge)
        fail("bench sent a ring frame within 3 cycles of a ring reset");
    end
    ring_prev_reset = reset_now;
    ring_prev_in_valid = ring_in_valid;
    ring_prev_in_frame = ring_in_frame;
  end

  // Ring master

  function automatic bit [47:0] make_frame(bit done, bit busy, bit [3:0] hop, bit [1:0] op, bit [7:0] address,
                                          bit [31:0] data);
    return {done, busy, hop, op, address, data};
  endfunction

  function automatic void note_accepted_write(bit [7:0] address, bit [31:0] value);
    if (address >= ADDRESS_THRESHOLD && address <= ADDRESS_CONTROL)
      ring_shadow[address] = value;
    if (address == ADDRESS_THRESHOLD)
      trainer_threshold = int'(value[7:0]);
    if (address == ADDRESS_SAMPLE_SHIFT)
      trainer_shift = int'(value[3:0]);
    if (address == ADDRESS_EPOCH_BASE) begin
      model_next_epoch = value[15:0];
      next_epoch_known = 1'b1;
      model_base_loaded = 1'b1;
    end
  endfunction

  typedef enum int {
    CONTENT_RANDOM,
    CONTENT_ZERO,
    CONTENT_LINES,
    CONTENT_TEXT,
    CONTENT_MIXED
  } content_t;

  // feeder state
  bit feeding = 1'b0;
  content_t feed_kind = CONTENT_LINES;
  int feed_page_beats = 128;

  `include "nantucket_tb_sequences.svh"

  bench_sequences sequences = new;

  // Run control

  initial begin
    int unsigned limit_us;
    string run_tests[$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stimulus = new(64'(seed) * 64'd1_000_003 + 64'd17);
    port_noise = new(64'(seed) * 64'd7_919 + 64'd5);
    ring_side_reset_model();
    limit_us = 400;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run passed %0d us", limit_us));
        finish_now();
      end
    join_none
    $display("NOTE test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // A run may chain tests, as in +test=ring,snapshot_phase, because sign-off takes twelve runs at
    // most. Each chained test begins with its own power-on.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (run_tests[t])
      case (run_tests[t])
        "workload": sequences.test_workload();
        "dips": sequences.test_dips();
        "stalls": sequences.test_stalls();
        "patterns": sequences.test_patterns();
        "record": sequences.test_record();
        "epochs": sequences.test_epochs();
        "swap_auto": sequences.test_swap_auto();
        "ring": sequences.test_ring();
        "reset_core": sequences.test_reset_core();
        "reset_ring": sequences.test_reset_ring();
        "reset_random": sequences.test_reset_random();
        "reset_core_ring": sequences.test_reset_core_ring();
        "snapshot_phase": sequences.test_snapshot_phase();
        default: fail($sformatf("unknown test %s", run_tests[t]));
      endcase
    sequences.wait_quiet(50);
    if (in_flight.size() != 0)
      fail($sformatf("%0d accepted beats never came out", in_flight.size()));
    // Every sequence ends with a counter check after its last beat, so a sequence cut short fails here.
    if (counter_check_edge < 0 || last_input_edge > counter_check_edge)
      fail($sformatf("beats went in after the last counter check (last beat at edge %0d, check at edge %0d)",
                     last_input_edge, counter_check_edge));
    finish_now();
  end

endmodule
