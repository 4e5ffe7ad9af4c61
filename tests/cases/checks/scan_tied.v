// Two short scan chains, one scan input tied low
module scan_small (clk, scan_en, data_in, scan_in, scan_out);
  input clk;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a_qn;
  wire b_qn;
  wire c_qn;
  wire c_buffered;
  wire d_qn;
  wire e_qn;
  wire e_inverted;
  SDFHx1_ASAP7_75t_R \a_reg  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a_qn));
  SDFHx1_ASAP7_75t_R \b_reg  (.CLK(clk), .D(a_qn), .SE(scan_en), .SI(a_qn), .QN(b_qn));
  SDFHx1_ASAP7_75t_L \c_reg  (.CLK(clk), .D(b_qn), .SE(scan_en), .SI(b_qn), .QN(c_qn));
  BUFx2_ASAP7_75t_R hold_0 (.A(c_qn), .Y(c_buffered));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(c_buffered), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_SL \d_reg  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(d_qn));
  SDFHx1_ASAP7_75t_R \e_reg  (.CLK(clk), .D(d_qn), .SE(scan_en), .SI(1'b0), .QN(e_qn));
  INVx1_ASAP7_75t_R scan_out_inverter_1 (.A(e_qn), .Y(e_inverted));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(e_inverted), .Y(scan_out[1]));
endmodule
