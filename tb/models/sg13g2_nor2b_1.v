// Two-input NOR with one inverted input.
module sg13g2_nor2b_1 (Y, A, B_N);
  output Y;
  input  A;
  input  B_N;

  assign Y = ~(A | ~B_N);
endmodule
