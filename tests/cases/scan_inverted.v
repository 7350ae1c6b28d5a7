// Bad case of the scan shift check: g1 has its scan enable tied low and its data
// input takes the complement of the hop, so chain 1 comes out with the wrong polarity
module scan_case (core_clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire low;
  wire gated_clk;
  wire in0, q0, hop0, hop1, q1, q2;
  wire q3, hop2, q4, hop3;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  // chain 0: three flops and an inverter pair, so it inverts
  HB1xp67_ASAP7_75t_R in_buf (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(in0), .QN(q0));
  INVx1_ASAP7_75t_R pair_a (.A(q0), .Y(hop0));
  INVx1_ASAP7_75t_R pair_b (.A(hop0), .Y(hop1));
  SDFHx2_ASAP7_75t_L f1 (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(hop1), .QN(q1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_L out_buf (.A(q2), .Y(scan_out[0]));

  // chain 1: two flops and a lone inverter, so it inverts
  SDFHx1_ASAP7_75t_L g0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx1_ASAP7_75t_SL hop_inv (.A(q3), .Y(hop2));
  INVx1_ASAP7_75t_L side_inv (.A(hop2), .Y(hop3));
  SDFHx1_ASAP7_75t_L g1 (.CLK(gated_clk), .D(hop3), .SE(low), .SI(hop2), .QN(q4));
  BUFx2_ASAP7_75t_L out_buf1 (.A(q4), .Y(scan_out[1]));
endmodule
