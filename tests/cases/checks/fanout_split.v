// One register for each tile
module attn_top (clk, valid_in);
  input clk;
  input valid_in;
  wire central_q;
  wire tile_0_q;
  wire tile_1_q;
  DFFHQNx1_ASAP7_75t_R \central_reg  (.CLK(clk), .D(valid_in), .QN(central_q));
  DFFHQNx1_ASAP7_75t_R \tile_0_reg  (.CLK(clk), .D(central_q), .QN(tile_0_q));
  DFFHQNx1_ASAP7_75t_R \tile_1_reg  (.CLK(clk), .D(central_q), .QN(tile_1_q));
  attn_tile u_tile_0 (.clk(clk), .key_valid(tile_0_q));
  attn_tile u_tile_1 (.clk(clk), .key_valid(tile_1_q));
endmodule
