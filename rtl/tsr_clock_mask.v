// Byte clock output stage: passes the divided clock unless test mode holds it low.
module tsr_clock_mask (
    input  wire clk,
    input  wire test_mode,
    output wire clk_out
);

    sg13g2_nor2b_1 u_cell (
        .A   (test_mode),
        .B_N (clk),
        .Y   (clk_out)
    );

endmodule
