// The ports of nantucket around an out_tlast register that has no reset
module nantucket (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [55:0]  out_tuser,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_frame
);

  assign scan_out = '0;
  assign in_tready = 1'b0;
  assign out_tdata = '0;
  assign out_tkeep = '0;
  assign out_tuser = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_frame = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
    end else begin
      out_tvalid <= in_tvalid & in_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (in_tvalid & in_tready) begin
      out_tlast <= in_tlast;
    end
  end

endmodule
