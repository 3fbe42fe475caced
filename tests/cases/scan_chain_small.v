// Two small scan chains of kit cells, one through a clock gate, an inverter and buffers
module scan_small (clk,
    ring_clk,
    scan_en,
    test_mode,
    enable,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input enable;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire chain0_in;
 wire f0_q;
 wire f1_d;
 wire f1_q;
 wire f1_q_inverted;
 wire f2_q;
 wire f3_q;
 wire f4_q;
 wire f5_q;

 BUFx2_ASAP7_75t_R port_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d_in),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(f0_q));
 NAND2xp5_ASAP7_75t_R f1_logic (.A(f0_q),
    .B(d_in),
    .Y(f1_d));
 SDFHx1_ASAP7_75t_R f1 (.CLK(gated_clk),
    .D(f1_d),
    .SE(scan_en),
    .SI(f0_q),
    .QN(f1_q));
 INVx1_ASAP7_75t_R chain_inverter (.A(f1_q),
    .Y(f1_q_inverted));
 SDFHx2_ASAP7_75t_L f2 (.CLK(clk),
    .D(f1_q_inverted),
    .SE(scan_en),
    .SI(f1_q_inverted),
    .QN(f2_q));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(f2_q),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output_buffer (.A(f2_q),
    .Y(q_out));
 SDFHx1_ASAP7_75t_R f3 (.CLK(ring_clk),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(f3_q));
 SDFHx1_ASAP7_75t_R f4 (.CLK(ring_clk),
    .D(f3_q),
    .SE(scan_en),
    .SI(f3_q),
    .QN(f4_q));
 SDFHx1_ASAP7_75t_R f5 (.CLK(ring_clk),
    .D(f4_q),
    .SE(scan_en),
    .SI(f4_q),
    .QN(f5_q));
 assign scan_out[1] = f5_q;
endmodule
