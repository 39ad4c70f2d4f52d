// Supply pad, with nothing to simulate.
module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
