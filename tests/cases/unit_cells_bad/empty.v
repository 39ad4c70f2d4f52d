module speke_tsr(core_clk);
  input core_clk;
endmodule
