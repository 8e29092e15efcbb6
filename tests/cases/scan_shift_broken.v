// ============================================================================
// scan_shift_broken.v : scan netlist with three broken chains
// ============================================================================

module scan_broken (clk, ring_clk, scan_en, d, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input d;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire low;
  wire gclk_test;
  wire gclk_tied;
  wire c0_1, c0_2, c0_3, c0_4;
  wire c1_1, c1_2, c1_3, c1_4;
  wire c2_1, c2_2, c2_3;
  wire c3_1, c3_2;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 0, intact: the last two flops sit behind a clock gate whose SE is on scan_en
  ICGx1_ASAP7_75t_R gate_test (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gclk_test));
  SDFHx1_ASAP7_75t_R c0_f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(c0_1));
  SDFHx1_ASAP7_75t_R c0_f2 (.CLK(clk), .D(c0_1), .SE(scan_en), .SI(c0_1), .QN(c0_2));
  SDFHx2_ASAP7_75t_L c0_f3 (.CLK(gclk_test), .D(d), .SE(scan_en), .SI(c0_2), .QN(c0_3));
  SDFHx1_ASAP7_75t_SL c0_f4 (.CLK(gclk_test), .D(c0_2), .SE(scan_en), .SI(c0_3), .QN(c0_4));
  BUFx2_ASAP7_75t_R c0_out (.A(c0_4), .Y(scan_out[0]));

  // Chain 1: c1_f3 takes its SI from c1_f1, so c1_f2 is skipped
  SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(c1_1));
  SDFHx1_ASAP7_75t_R c1_f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(c1_1), .QN(c1_2));
  SDFHx1_ASAP7_75t_R c1_f3 (.CLK(clk), .D(c1_2), .SE(scan_en), .SI(c1_1), .QN(c1_3));
  SDFHx1_ASAP7_75t_R c1_f4 (.CLK(clk), .D(d), .SE(scan_en), .SI(c1_3), .QN(c1_4));
  BUFx2_ASAP7_75t_R c1_out (.A(c1_4), .Y(scan_out[1]));

  // Chain 2: a ring_clk chain whose last flop runs on clk
  SDFHx1_ASAP7_75t_R c2_f1 (.CLK(ring_clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(c2_1));
  SDFHx1_ASAP7_75t_R c2_f2 (.CLK(ring_clk), .D(d), .SE(scan_en), .SI(c2_1), .QN(c2_2));
  SDFHx1_ASAP7_75t_R c2_f3 (.CLK(clk), .D(d), .SE(scan_en), .SI(c2_2), .QN(c2_3));
  BUFx2_ASAP7_75t_R c2_out (.A(c2_3), .Y(scan_out[2]));

  // Chain 3: the clock gate's SE is still tied low, as synthesis leaves it
  ICGx1_ASAP7_75t_R gate_tied (.CLK(clk), .ENA(low), .SE(low), .GCLK(gclk_tied));
  SDFHx1_ASAP7_75t_R c3_f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[3]), .QN(c3_1));
  SDFHx1_ASAP7_75t_R c3_f2 (.CLK(gclk_tied), .D(d), .SE(scan_en), .SI(c3_1), .QN(c3_2));
  BUFx2_ASAP7_75t_R c3_out (.A(c3_2), .Y(scan_out[3]));

endmodule
