// Free-running 27 MHz tick counter, carried into the core clock in Gray code.
module tsr_timebase (
    input  wire        ref_clk,
    input  wire        chip_rst_n,
    input  wire        test_mode,
    input  wire        clk,
    input  wire        rst_n,
    output reg  [23:0] now
);

    // REFERENCE DOMAIN
    wire        ref_rst_n;
    reg  [23:0] count;
    reg  [23:0] count_gray;

    tsr_reset_sync u_ref_reset (
        .clk        (ref_clk),
        .rst_n      (chip_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ref_rst_n)
    );

    always @(posedge ref_clk or negedge ref_rst_n) begin
        if (!ref_rst_n) begin
            count      <= 24'd0;
            count_gray <= 24'd0;
        end else begin
            count      <= count + 24'd1;
            count_gray <= count ^ {1'b0, count[23:1]};
        end
    end

    // CORE COPY
    // The conversion takes two registered steps: the XOR within each group of
    // six bits, then across the groups above. The extra cycle falls equally on
    // arrival and departure stamps.
    wire [23:0] gray_core;
    wire [23:0] within_group;
    wire [23:0] binary;
    reg  [23:0] within_group_reg;

    tsr_sync #(.WIDTH(24)) u_count_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (count_gray),
        .q     (gray_core)
    );

    wire [3:0]  above = {1'b0,
                         within_group_reg[18],
                         within_group_reg[18] ^ within_group_reg[12],
                         within_group_reg[18] ^ within_group_reg[12] ^ within_group_reg[6]};

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : gray_to_binary
            assign within_group[i] = ^gray_core[(i / 6) * 6 + 5:i];
            assign binary[i]       = within_group_reg[i] ^ above[i / 6];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            within_group_reg <= 24'd0;
            now              <= 24'd0;
        end else begin
            within_group_reg <= within_group;
            now              <= binary;
        end
    end

endmodule
