// Small tile with a port register and a result register
module flat_tile (clk, key_in, result_out);
  input clk;
  input key_in;
  output result_out;
  wire clk_root;
  wire key_q;
  wire result_q;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R \port_key_reg  (.CLK(clk_root), .D(key_in), .QN(key_q));
  DFFHQNx1_ASAP7_75t_R \result_reg  (.CLK(clk_root), .D(key_q), .QN(result_q));
  BUFx2_ASAP7_75t_R output_0 (.A(result_q), .Y(result_out));
endmodule
