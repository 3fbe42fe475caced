// West input register and page boundary tracking
module input_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         move,
  input  logic         clearing,
  input  logic         record_hold_input,
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [255:0] beat_data,
  output logic         page_boundary
);

  logic accept;

  // The synchronized reset closes the port at once, before any edge
  assign in_tready = move & reset_n & ~clearing & ~(record_hold_input & page_boundary);
  assign accept = in_tvalid & in_tready;

  // Beat qualifiers and page tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      page_boundary <= 1'b1;
    end else if (move) begin
      beat_valid <= accept;
      if (accept) begin
        beat_first <= page_boundary;
        beat_last <= in_tlast;
        page_boundary <= in_tlast;
      end
    end
  end

  // Beat data
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= in_tdata;
    end
  end

endmodule
