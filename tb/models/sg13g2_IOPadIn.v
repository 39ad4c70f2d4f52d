// Input pad.
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule
