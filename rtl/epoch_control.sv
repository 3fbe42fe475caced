// The epoch phases clear the macros after reset, fill the idle half, drain the promotion in
// flight, send the record, switch halves on the edge that takes the last record byte, wait
// until no beat uses the old half, and then clear the sketch and the new idle bucket halves.
// A swap starts on a ring command or when the idle half is full, unless it is refused, and
// takes its epoch number when it starts.
module epoch_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        swap_command,
  input  logic        base_write,
  input  logic [15:0] base_value,
  input  logic [15:0] epoch_limit,
  input  logic        record_hold,
  input  logic        page_boundary,
  input  logic [1:0]  half_busy,
  input  logic [10:0] wp,
  input  logic        clear_busy,
  input  logic        promotion_idle,
  input  logic        record_done,
  output logic        clear_all_start,
  output logic        clearing,
  output logic        filling,
  output logic        record_start,
  output logic        idle_clear_start,
  output logic        active_half,
  output logic        epoch_valid,
  output logic [15:0] epoch_number,
  output logic [15:0] next_epoch,
  output logic        base_loaded,
  output logic [15:0] record_epoch,
  output logic        swap,
  output logic        swap_refused,
  output logic        record_hold_input
);

  localparam logic [2:0] INIT = 3'd0;
  localparam logic [2:0] CLEAR_ALL = 3'd1;
  localparam logic [2:0] FILL = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] RECORD = 3'd4;
  localparam logic [2:0] RETIRE = 3'd5;
  localparam logic [2:0] CLEAR_IDLE = 3'd6;

  logic [2:0] phase;
  logic [2:0] phase_next;
  logic       auto_refused;
  logic       hold_armed;
  logic       attempt;
  logic       accept;

  // Swap decision
  assign attempt = swap_command | ((phase == FILL) & wp[10] & ~auto_refused);
  assign accept = attempt & (phase == FILL) & (wp != 11'd0) & base_loaded & (next_epoch != epoch_limit);
  assign swap_refused = attempt & ~accept;

  // Phase steps
  assign clear_all_start = phase == INIT;
  assign filling = phase == FILL;
  assign record_start = (phase == DRAIN) & promotion_idle;
  assign swap = (phase == RECORD) & record_done;
  assign idle_clear_start = (phase == RETIRE) & ~half_busy[~active_half];

  always_comb begin
    case (phase)
      CLEAR_ALL:  phase_next = clear_busy ? CLEAR_ALL : FILL;
      FILL:       phase_next = accept ? DRAIN : FILL;
      DRAIN:      phase_next = promotion_idle ? RECORD : DRAIN;
      RECORD:     phase_next = record_done ? RETIRE : RECORD;
      RETIRE:     phase_next = idle_clear_start ? CLEAR_IDLE : RETIRE;
      CLEAR_IDLE: phase_next = clear_busy ? CLEAR_IDLE : FILL;
      default:    phase_next = CLEAR_ALL;
    endcase
  end

  // The input stage reads clearing and the hold straight from flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= INIT;
      clearing <= 1'b1;
      hold_armed <= 1'b0;
    end else begin
      phase <= phase_next;
      clearing <= (phase_next == INIT) | (phase_next == CLEAR_ALL);
      hold_armed <= record_hold & (((phase == FILL) & accept) | (phase == DRAIN) | ((phase == RECORD) & ~record_done));
    end
  end

  // A refused automatic swap is counted once, then only a ring command can start one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      auto_refused <= 1'b0;
    end else if (accept) begin
      auto_refused <= 1'b0;
    end else if (swap_refused & (phase == FILL) & wp[10]) begin
      auto_refused <= 1'b1;
    end
  end

  // Epoch numbers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_half <= 1'b0;
      epoch_valid <= 1'b0;
      epoch_number <= 16'd0;
      next_epoch <= 16'd0;
      base_loaded <= 1'b0;
      record_epoch <= 16'd0;
    end else begin
      if (accept) begin
        record_epoch <= next_epoch;
      end
      if (swap) begin
        active_half <= ~active_half;
        epoch_valid <= 1'b1;
        epoch_number <= record_epoch;
      end

      // A base written during a swap applies to the next one
      if (base_write) begin
        next_epoch <= base_value;
        base_loaded <= 1'b1;
      end else if (accept) begin
        next_epoch <= next_epoch + 16'd1;
      end
    end
  end

  // Input hold at a page boundary while a record is pending
  assign record_hold_input = hold_armed & page_boundary;

endmodule
