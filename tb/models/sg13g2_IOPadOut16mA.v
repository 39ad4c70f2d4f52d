// Output pad with 16 mA drive.
module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

  assign pad = c2p;
endmodule
