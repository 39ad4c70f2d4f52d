// Single-port 512x64 SRAM with its read register.
module tsr_sram_512x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output reg  [63:0] rdata
);

    wire [63:0] dout;
    reg         read_pending;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ REGISTER
    // Loaded on the edge after a read, straight from the macro pins.
    always @(posedge clk) begin
        read_pending <= en & ~we;
    end

    always @(posedge clk) begin
        if (read_pending)
            rdata <= dout;
    end

endmodule
