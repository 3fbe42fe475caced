// Bucket bank: one 256x64 macro behind its own clock gate
module ram_bucket (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  clock_gate gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 sram (
    .clk    (macro_clk),
    .ce_in  (select),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
