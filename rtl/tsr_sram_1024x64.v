// Single-port 1024x64 SRAM with a bare read register at its outputs.
module tsr_sram_1024x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [9:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output reg  [63:0] rdata
);

    wire [63:0] dout;
    reg         read_pending;
    wire        read_clock;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_BM        (wmask),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ REGISTER
    // The read takes nearly the whole cycle at the slow corner, so the load
    // enable is a clock gate and A_DOUT reaches the flops with no logic in
    // between. The gate is open in reset like every other gate, so the
    // register, which has no reset, loads A_DOUT throughout reset.
    always @(posedge clk) begin
        read_pending <= en & ~we;
    end

    tsr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        rdata <= dout;
    end

endmodule
