// Reset synchronizer: asynchronous assertion, synchronous release.
module tsr_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift and capture take the reset straight from the pin. A kit mux
    // keeps the bypass as one cell, so with test_mode at 0 the pin reaches no
    // flop but the two stages.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_sync)
    );

endmodule
