// Small top with one tile, a distribution register and a capture register
module flat_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire slice_q;
  wire hop_1;
  wire hop_2;
  wire hop_3;
  wire tile_key;
  wire tile_result;
  wire capture_q;
  DFFHQNx1_ASAP7_75t_R \u_beat_dist.slice[0].key_reg  (.CLK(clk), .D(data_in), .QN(slice_q));
  BUFx2_ASAP7_75t_R hop_buffer_1 (.A(slice_q), .Y(hop_1));
  BUFx2_ASAP7_75t_R hop_buffer_2 (.A(hop_1), .Y(hop_2));
  BUFx2_ASAP7_75t_R hop_buffer_3 (.A(hop_2), .Y(hop_3));
  BUFx2_ASAP7_75t_R hop_buffer_4 (.A(hop_3), .Y(tile_key));
  flat_tile u_tile_0 (.clk(clk), .key_in(tile_key), .result_out(tile_result));
  DFFHQNx1_ASAP7_75t_R \u_drain.capture_reg  (.CLK(clk), .D(tile_result), .QN(capture_q));
  BUFx2_ASAP7_75t_R output_0 (.A(capture_q), .Y(data_out));
endmodule
