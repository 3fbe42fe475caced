// Sketch row: one 256x32 macro behind its own clock gate
module ram_sketch (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  clock_gate gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_256x32 sram (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write & ~test_mode),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
