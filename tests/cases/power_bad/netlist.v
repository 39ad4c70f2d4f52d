module speke_tsr (core_clk, outa_clk);
  input core_clk;
  output outa_clk;
  wire clock_net;

  sg13g2_buf_2 clock_buffer (.A core_clk, .X(clock_net));
  sg13g2_buf_2 output_buffer (.A(clock_net), .X(outa_clk));
endmodule
