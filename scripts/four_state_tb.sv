`timescale 1ns/1ps
// Four-state reset run, in which no control output of nantucket may be unknown once the resets have acted
module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int TRAFFIC_CYCLES = 320;
  localparam int DRAIN_CYCLES = 40;
  localparam int PAGE_BEATS = 8;
  localparam int REPORTED_UNKNOWNS = 10;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic [255:0] in_tdata = 'x;
  logic         in_tvalid = 1'bx;
  logic         in_tlast = 1'bx;
  logic         in_tready;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic [55:0]  out_tuser;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready = 1'bx;
  logic         ring_in_valid = 1'bx;
  logic [47:0]  ring_in_frame = 'x;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;

  nantucket dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_tdata      (in_tdata),
    .in_tvalid     (in_tvalid),
    .in_tlast      (in_tlast),
    .in_tready     (in_tready),
    .out_tdata     (out_tdata),
    .out_tkeep     (out_tkeep),
    .out_tuser     (out_tuser),
    .out_tvalid    (out_tvalid),
    .out_tlast     (out_tlast),
    .out_tready    (out_tready),
    .ring_in_valid (ring_in_valid),
    .ring_in_frame (ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame)
  );

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Run state and counts
  bit   checking = 1'b0;
  bit   core_released = 1'b0;
  bit   ring_released = 1'b0;
  bit   traffic = 1'b0;
  int   clear_cycles = 0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   beats_in = 0;
  int   beats_out = 0;
  int   ring_frames = 0;
  int   reported = 0;

  // Unknown control outputs
  bit cycle_unknown;

  task automatic check_output(string name, bit unknown, string value);
    if (unknown) begin
      cycle_unknown = 1'b1;
      if (reported < REPORTED_UNKNOWNS) begin
        $display("unknown %s = %s at %0.1f ns", name, value, $realtime);
        reported++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle_unknown = 1'b0;
      check_output("in_tready", $isunknown(in_tready), $sformatf("%b", in_tready));
      check_output("out_tvalid", $isunknown(out_tvalid), $sformatf("%b", out_tvalid));
      check_output("out_tlast", $isunknown(out_tlast), $sformatf("%b", out_tlast));
      check_output("out_tkeep", $isunknown(out_tkeep), $sformatf("%h", out_tkeep));
      check_output("out_tuser", $isunknown(out_tuser), $sformatf("%h", out_tuser));
      check_output("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      check_output("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
      checked_cycles++;
      if (cycle_unknown) begin
        unknown_cycles++;
      end
    end
  end

  // Transfers
  always @(posedge clk) begin
    if (traffic && in_tvalid === 1'b1 && in_tready === 1'b1) begin
      beats_in++;
    end
    if (core_released && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      beats_out++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released && ring_out_valid === 1'b1) begin
      ring_frames++;
    end
  end

  // West stream: pages of random beats with gaps. Data and last are left unknown between
  // beats, because a source may leave anything there.
  int page_beat = 0;

  always @(negedge clk) begin
    if (traffic && (in_tvalid !== 1'b1 || in_tready === 1'b1)) begin
      if ($urandom_range(3) != 0) begin
        in_tvalid <= 1'b1;
        in_tdata <= {8{$urandom() & 32'h0f0f0f0f}};
        in_tlast <= page_beat == PAGE_BEATS - 1;
        page_beat <= (page_beat + 1) % PAGE_BEATS;
      end else begin
        in_tvalid <= 1'b0;
        in_tdata <= 'x;
        in_tlast <= 1'bx;
      end
    end
  end

  // East stream: short ready dips
  always @(negedge clk) begin
    if (traffic) begin
      out_tready <= $urandom_range(7) != 0;
    end
  end

  // Ring master: one frame every third ring cycle. Most are reads and writes for this node, one
  // is for the next node and one is already answered. The frame is left unknown between frames.
  logic [47:0] frames [8];
  int          frame_index = 0;
  int          ring_cycle = 0;

  initial begin
    frames[0] = {1'b0, 1'b0, 4'd0, 2'd1, 8'h00, 32'd0};
    frames[1] = {1'b0, 1'b0, 4'd0, 2'd2, 8'h04, 32'd5};
    frames[2] = {1'b0, 1'b0, 4'd0, 2'd1, 8'h01, 32'd0};
    frames[3] = {1'b0, 1'b0, 4'd0, 2'd2, 8'h02, 32'd3};
    frames[4] = {1'b0, 1'b0, 4'd0, 2'd2, 8'h07, 32'd2};
    frames[5] = {1'b0, 1'b0, 4'd0, 2'd1, 8'h10, 32'd0};
    frames[6] = {1'b0, 1'b0, 4'd1, 2'd1, 8'h1a, 32'd0};
    frames[7] = {1'b1, 1'b0, 4'd0, 2'd1, 8'h11, 32'd0};
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_cycle <= ring_cycle + 1;
      // The master stays quiet for 3 ring cycles after the ring reset
      if (ring_cycle >= 3 && ring_cycle % 3 == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_frame <= frames[frame_index];
        frame_index <= (frame_index + 1) % 8;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_frame <= 'x;
      end
    end
  end

  // Resets at their minimum lengths, from a start with every input unknown
  initial begin
    #3.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Both resets have acted once each clock has had an edge
    @(posedge ring_clk);
    @(negedge clk);
    checking = 1'b1;

    #(33.0 - $realtime);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;

    #(43.0 - $realtime);
    in_tvalid = 1'b0;
    out_tready = 1'b1;
    rst_n = 1'b1;
    core_released = 1'b1;

    // Macro clear
    @(posedge clk);
    while (in_tready !== 1'b1 && clear_cycles < 4 * CLEAR_CYCLES) begin
      clear_cycles++;
      @(posedge clk);
    end

    // First beats and frames after the clear
    @(negedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // Drain
    @(negedge clk);
    traffic = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = 'x;
    in_tlast = 1'bx;
    out_tready = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE unknown_cycles %0d", unknown_cycles);
    $display("FIGURE clear_cycles %0d", clear_cycles);
    $display("FIGURE beats_in %0d", beats_in);
    $display("FIGURE beats_out %0d", beats_out);
    $display("FIGURE ring_frames %0d", ring_frames);
    $display("RUN END");
    $finish;
  end

endmodule
