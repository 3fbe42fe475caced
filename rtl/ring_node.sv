// Register ring node. Each frame is registered and forwarded in the next ring clock cycle.
// A frame that is not done and whose hop count is zero is answered here and marked done.
// Writes to the core's registers go out through the crossing, which may answer busy.
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_frame,
  input  logic         crossing_busy,
  input  logic         core_in_reset,
  input  logic [364:0] snapshot,
  input  logic         snapshot_held,
  output logic         launch,
  output logic [2:0]   launch_address,
  output logic [15:0]  launch_data
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // Frame fields
  logic        done;
  logic [3:0]  hop;
  logic [1:0]  op;
  logic [7:0]  address;
  logic [15:0] value;
  logic        here;
  logic        core_register;
  logic        counter_register;

  assign done = ring_in_frame[47];
  assign hop = ring_in_frame[45:42];
  assign op = ring_in_frame[41:40];
  assign address = ring_in_frame[39:32];
  assign value = ring_in_frame[15:0];
  assign here = ring_in_valid & ~done & (hop == 4'd0);
  assign core_register = (address >= 8'h02) & (address <= 8'h07);
  assign counter_register = (address >= 8'h10) & (address <= 8'h1b);

  // Shadows of the writable registers
  logic [7:0]  threshold;
  logic [3:0]  sample_shift;
  logic [15:0] epoch_base;
  logic [15:0] epoch_limit;
  logic        record_hold;
  logic        write_refused;

  assign write_refused = crossing_busy | core_in_reset;
  assign launch = here & (op == OP_WRITE) & core_register & ~write_refused;
  assign launch_address = address[2:0];
  assign launch_data = value;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      threshold <= 8'd8;
      sample_shift <= 4'd4;
      epoch_base <= 16'd0;
      epoch_limit <= 16'hffff;
      record_hold <= 1'b0;
    end else if (launch) begin
      case (address[2:0])
        3'd2: threshold <= value[7:0];
        3'd3: sample_shift <= value[3:0];
        3'd4: epoch_base <= value;
        3'd5: epoch_limit <= value;
        3'd6: record_hold <= value[0];
        default: ;
      endcase
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (address)
      8'h00: read_data = 32'h4e540001;
      8'h01: read_data = {29'd0, snapshot_held, crossing_busy, core_in_reset};
      8'h02: read_data = {24'd0, threshold};
      8'h03: read_data = {28'd0, sample_shift};
      8'h04: read_data = {16'd0, epoch_base};
      8'h05: read_data = {16'd0, epoch_limit};
      8'h06: read_data = {31'd0, record_hold};
      8'h1a: read_data = {3'd0, snapshot[348:320]};
      8'h1b: read_data = {16'd0, snapshot[364:349]};
      default: begin
        if (address[7:4] == 4'h1 && address[3:0] <= 4'h9) begin
          read_data = snapshot[32*address[3:0] +: 32];
        end
      end
    endcase
    if (core_in_reset & counter_register) begin
      read_data = 32'd0;
    end
  end

  // Answer
  logic        busy;
  logic [47:0] answer;

  assign busy = ((op == OP_WRITE) & core_register & write_refused) | ((op == OP_READ) & counter_register & core_in_reset);

  always_comb begin
    answer = ring_in_frame;
    if (here) begin
      answer[47] = 1'b1;
      answer[46] = busy;
      if (op == OP_READ) begin
        answer[31:0] = read_data;
      end
    end else if (~done) begin
      answer[45:42] = hop - 4'd1;
    end
  end

  // Forwarding
  logic forward_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_frame <= answer;
  end

  // The synchronized ring reset drops the output valid at once
  assign ring_out_valid = forward_valid & ring_reset_n;

endmodule
