// Single-port 256x48 SRAM with its read register.
module tsr_sram_256x48 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [47:0] wdata,
    input  wire [47:0] wmask,
    output reg  [47:0] rdata
);

    wire [47:0] dout;
    reg         read_pending;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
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
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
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
