module scan_chains (clk,
    pclk,
    test_mode,
    scan_en,
    enable,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input test_mode;
 input scan_en;
 input enable;
 input [1:0] data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire a0;
 wire a1;
 wire a1_buffered;
 wire a2;
 wire b0;
 wire b0_inverted;
 wire b1;
 wire c0;
 wire c1;
 wire c1_held;
 wire c2;
 wire c3;
 wire gated_clk;
 wire next_a;
 wire next_b;
 wire scan_en_buffered;
 wire scan_in_buffered_0;
 wire scan_out_gated_0;

 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 NAND2xp5_ASAP7_75t_L next_a_gate (.A(data_in[0]),
    .B(a2),
    .Y(next_a));
 XOR2xp5_ASAP7_75t_L next_b_gate (.A(data_in[1]),
    .B(b1),
    .Y(next_b));
 ICGx2_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L a_reg0 (.CLK(clk),
    .D(next_a),
    .SE(scan_en),
    .SI(scan_in_buffered_0),
    .QN(a0));
 SDFHx1_ASAP7_75t_L a_reg1 (.CLK(clk),
    .D(next_b),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 BUFx2_ASAP7_75t_L a_buffer (.A(a1),
    .Y(a1_buffered));
 SDFHx2_ASAP7_75t_SL a_reg2 (.CLK(clk),
    .D(a0),
    .SE(scan_en),
    .SI(a1_buffered),
    .QN(a2));

 SDFHx1_ASAP7_75t_L b_reg0 (.CLK(gated_clk),
    .D(next_b),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 INVx1_ASAP7_75t_L b_inverter (.A(b0),
    .Y(b0_inverted));
 SDFHx1_ASAP7_75t_L b_reg1 (.CLK(gated_clk),
    .D(next_a),
    .SE(scan_en),
    .SI(b0_inverted),
    .QN(b1));

 SDFHx1_ASAP7_75t_L c_reg0 (.CLK(pclk),
    .D(a2),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(c0));
 SDFHx1_ASAP7_75t_L c_reg1 (.CLK(pclk),
    .D(c3),
    .SE(scan_en),
    .SI(c0),
    .QN(c1));
 HB1xp67_ASAP7_75t_L c_hold (.A(c1),
    .Y(c1_held));
 SDFHx1_ASAP7_75t_L c_reg2 (.CLK(pclk),
    .D(c0),
    .SE(scan_en),
    .SI(c1_held),
    .QN(c2));
 SDFHx1_ASAP7_75t_L c_reg3 (.CLK(pclk),
    .D(c1),
    .SE(scan_en),
    .SI(c2),
    .QN(c3));

 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(a2),
    .B(scan_en_buffered),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_L output0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output1 (.A(b1),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L data_gate (.A(c3),
    .B(test_mode),
    .Y(data_out));
 assign scan_out[2] = c3;
endmodule
