// Register writes from the ring to the core and counter snapshots back, over one 4-phase
// request and acknowledge handshake. The ring holds the address and data steady while its
// request is up. The core applies them once on the synchronized rising request and raises its
// acknowledge with the snapshot loaded, so the ring copies the snapshot when the acknowledge arrives.
module config_crossing (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         ring_core_reset_n,
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         launch,
  input  logic [2:0]   launch_address,
  input  logic [15:0]  launch_data,
  output logic         busy,
  output logic         core_in_reset,
  output logic [364:0] ring_snapshot,
  output logic         snapshot_held,
  input  logic [364:0] core_state,
  output logic [7:0]   threshold,
  output logic [3:0]   sample_shift,
  output logic [15:0]  epoch_limit,
  output logic         record_hold,
  output logic         base_write,
  output logic [15:0]  base_value,
  output logic         swap_command
);

  logic         core_request;
  logic         seen;
  logic         acknowledge;
  logic         apply;
  logic         snapshot_start;
  logic [1:0]   snapshot_wait;
  logic         snapshot_clk;
  logic [364:0] core_snapshot;

  // Ring side
  logic        request;
  logic        snapshot_pending;
  logic        ring_acknowledge;
  logic        held_clk;
  logic [2:0]  held_address;
  logic [15:0] held_data;
  logic        copy;
  logic        copy_clk;

  sync_2ff acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (ring_acknowledge)
  );

  // The core's reset state as the ring side sees it, from a reset synchronizer on ring_clk
  // that asserts at once with rst_n
  assign core_in_reset = ~ring_core_reset_n;
  assign busy = request | ring_acknowledge;
  assign copy = request & ring_acknowledge & snapshot_pending;

  // A core reset cancels the request, so the write has no effect
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_held <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
        snapshot_pending <= (launch_address == 3'd7) & launch_data[1];
      end else if (ring_acknowledge | core_in_reset) begin
        request <= 1'b0;
        snapshot_pending <= 1'b0;
      end
      if (copy) begin
        snapshot_held <= 1'b1;
      end
    end
  end

  // The held write is not reset, so a ring reset can't change it under a core that is reading it
  clock_gate held_gate (
    .clk      (ring_clk),
    .enable   (launch),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= launch_address;
    held_data <= launch_data;
  end

  clock_gate copy_gate (
    .clk      (ring_clk),
    .enable   (copy | ~ring_reset_n),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!ring_reset_n) begin
      ring_snapshot <= 365'd0;
    end else begin
      ring_snapshot <= core_snapshot;
    end
  end

  // Core side
  sync_2ff request_sync (
    .clk(clk),
    .d  (request),
    .q  (core_request)
  );

  // A snapshot copies the core state two cycles after the write is applied, by when the count
  // of a swap that the same write refused has reached the counters' outputs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      seen <= 1'b0;
      acknowledge <= 1'b0;
      snapshot_wait <= 2'd0;
    end else begin
      seen <= core_request;
      acknowledge <= core_request & ~snapshot_start & ~snapshot_wait[0];
      snapshot_wait <= {snapshot_wait[0], snapshot_start};
    end
  end

  assign apply = core_request & ~seen;
  assign snapshot_start = apply & (held_address == 3'd7) & held_data[1];
  assign base_write = apply & (held_address == 3'd4);
  assign base_value = held_data;
  assign swap_command = apply & (held_address == 3'd7) & held_data[0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      threshold <= 8'd8;
      sample_shift <= 4'd4;
      epoch_limit <= 16'hffff;
      record_hold <= 1'b0;
    end else if (apply) begin
      case (held_address)
        3'd2: threshold <= held_data[7:0];
        3'd3: sample_shift <= held_data[3:0];
        3'd5: epoch_limit <= held_data;
        3'd6: record_hold <= held_data[0];
        default: ;
      endcase
    end
  end

  // The snapshot register has no reset, so a core reset can't tear a copy in progress
  clock_gate snapshot_gate (
    .clk      (clk),
    .enable   (snapshot_wait[1]),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    core_snapshot <= core_state;
  end

endmodule
