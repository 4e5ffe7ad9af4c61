// Register shared by two tiles
module attn_top (clk, valid_in);
  input clk;
  input valid_in;
  wire shared_q;
  wire buffered;
  DFFHQNx1_ASAP7_75t_R \valid_reg  (.CLK(clk), .D(valid_in), .QN(shared_q));
  BUFx2_ASAP7_75t_R buffer_0 (.A(shared_q), .Y(buffered));
  attn_tile u_tile_0 (.clk(clk), .key_valid(buffered));
  attn_tile u_tile_1 (.clk(clk), .key_valid(shared_q));
endmodule
