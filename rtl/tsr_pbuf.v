// Packet buffer: four banks on a fixed four-cycle access frame.
module tsr_pbuf #(
    parameter  SLOTS       = 85,
    localparam BUFFER_BITS = $clog2(6 * SLOTS)
) (
    input  wire        clk,
    // The bank input registers clear on rst_n synchronously, as SRAM inputs must.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    // Only the read registers of the 1024x64 banks are clock gated.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [1:0]  phase,
    input  wire        wr_valid,
    input  wire [1:0]  wr_bank,
    input  wire [BUFFER_BITS-1:0] wr_addr,
    input  wire        wr_lower,
    input  wire [31:0] wr_data,
    output wire        wr_ready,
    input  wire        a_rd,
    input  wire [1:0]  a_rd_bank,
    input  wire [BUFFER_BITS-1:0] a_rd_addr,
    output wire [63:0] a_rd_data,
    input  wire        b_rd,
    input  wire [1:0]  b_rd_bank,
    input  wire [BUFFER_BITS-1:0] b_rd_addr,
    output wire [63:0] b_rd_data
);

    // ACCESS FRAME
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    assign wr_ready = phase[1];

    // BANK INPUT REGISTERS
    // Only one bank is accessed in a cycle, so address, data and mask are
    // shared by the four banks and only the enables are per bank.
    reg  [3:0]  bank_en;
    reg         bank_we;
    reg  [BUFFER_BITS-1:0] bank_addr;
    reg  [31:0] bank_wdata;
    reg         bank_upper;           // write bits 63:32
    reg         bank_lower;           // write bits 31:0

    wire        access_valid;
    wire [1:0]  access_bank;

    assign access_valid = (phase == 2'd0) ? a_rd :
                          (phase == 2'd1) ? b_rd : wr_valid;
    assign access_bank  = (phase == 2'd0) ? a_rd_bank :
                          (phase == 2'd1) ? b_rd_bank : wr_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_en    <= 4'd0;
            bank_we    <= 1'b0;
            bank_addr  <= {BUFFER_BITS{1'b0}};
            bank_wdata <= 32'd0;
            bank_upper <= 1'b0;
            bank_lower <= 1'b0;
        end else begin
            bank_en    <= {4{access_valid}} & (4'd1 << access_bank);
            bank_we    <= phase[1];
            bank_wdata <= wr_data;
            bank_upper <= ~wr_lower;
            bank_lower <= wr_lower;
            case (phase)
                2'd0:    bank_addr <= a_rd_addr;
                2'd1:    bank_addr <= b_rd_addr;
                default: bank_addr <= wr_addr;
            endcase
        end
    end

    // BANKS
    wire [63:0] bank_rdata [0:3];
    wire [63:0] bank_mask;

    assign bank_mask = {{32{bank_upper}}, {32{bank_lower}}};

    generate
        if (BUFFER_BITS == 10) begin : banks
            tsr_sram_1024x64 u_bank0 (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .en      (bank_en[0]),
                .we      (bank_we),
                .addr    (bank_addr),
                .wdata   ({bank_wdata, bank_wdata}),
                .wmask   (bank_mask),
                .rdata   (bank_rdata[0])
            );

            tsr_sram_1024x64 u_bank1 (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .en      (bank_en[1]),
                .we      (bank_we),
                .addr    (bank_addr),
                .wdata   ({bank_wdata, bank_wdata}),
                .wmask   (bank_mask),
                .rdata   (bank_rdata[1])
            );

            tsr_sram_1024x64 u_bank2 (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .en      (bank_en[2]),
                .we      (bank_we),
                .addr    (bank_addr),
                .wdata   ({bank_wdata, bank_wdata}),
                .wmask   (bank_mask),
                .rdata   (bank_rdata[2])
            );

            tsr_sram_1024x64 u_bank3 (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .en      (bank_en[3]),
                .we      (bank_we),
                .addr    (bank_addr),
                .wdata   ({bank_wdata, bank_wdata}),
                .wmask   (bank_mask),
                .rdata   (bank_rdata[3])
            );
        end else begin : banks
            tsr_sram_512x64 u_bank0 (
                .clk   (clk),
                .en    (bank_en[0]),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata ({bank_wdata, bank_wdata}),
                .wmask (bank_mask),
                .rdata (bank_rdata[0])
            );

            tsr_sram_512x64 u_bank1 (
                .clk   (clk),
                .en    (bank_en[1]),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata ({bank_wdata, bank_wdata}),
                .wmask (bank_mask),
                .rdata (bank_rdata[1])
            );

            tsr_sram_512x64 u_bank2 (
                .clk   (clk),
                .en    (bank_en[2]),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata ({bank_wdata, bank_wdata}),
                .wmask (bank_mask),
                .rdata (bank_rdata[2])
            );

            tsr_sram_512x64 u_bank3 (
                .clk   (clk),
                .en    (bank_en[3]),
                .we    (bank_we),
                .addr  (bank_addr),
                .wdata ({bank_wdata, bank_wdata}),
                .wmask (bank_mask),
                .rdata (bank_rdata[3])
            );
        end
    endgenerate

    // READ SELECT
    // The bank number is held from the request until the word sits in the
    // bank's read register three cycles later. The other output's read may
    // replace that register one cycle after, so the word is valid for one cycle.
    reg [1:0] a_select;
    reg [1:0] b_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_select <= 2'd0;
            b_select <= 2'd0;
        end else begin
            if (phase == 2'd0 && a_rd)
                a_select <= a_rd_bank;
            if (phase == 2'd1 && b_rd)
                b_select <= b_rd_bank;
        end
    end

    assign a_rd_data = bank_rdata[a_select];
    assign b_rd_data = bank_rdata[b_select];

endmodule
