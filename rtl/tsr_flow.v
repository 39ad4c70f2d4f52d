// Two-way flow table with lookups, counter update and configuration writes.
module tsr_flow #(
    parameter FLOW_SETS = 512
) (
    input  wire        clk,
    input  wire        rst_n,
    // Only the read registers of the 1024-set ways are clock gated.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         clear_done,
    input  wire        ing_req,
    input  wire [2:0]  ing_port,
    input  wire [12:0] ing_pid,
    input  wire        ing_payload,
    output reg         ing_done,
    output wire        ing_hit,
    output wire [63:0] ing_entry,
    input  wire        psi_req,
    input  wire [2:0]  psi_port,
    input  wire [12:0] psi_pid,
    output reg         psi_done,
    output wire        psi_hit,
    output wire [63:0] psi_entry,
    input  wire        cfg_req,
    input  wire        cfg_delete,
    // The counter field is not read, since a written flow starts at 15.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] cfg_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         cfg_done,
    output reg         cfg_ok,
    output wire        cfg_old_valid,
    output wire [63:0] cfg_old_entry
);

    localparam ERASE   = 3'd0;
    localparam IDLE    = 3'd1;
    localparam READ    = 3'd2;
    localparam WAIT    = 3'd3;
    localparam COMPARE = 3'd4;
    localparam FINISH  = 3'd5;

    localparam FROM_CFG = 2'd0;
    localparam FROM_ING = 2'd1;
    localparam FROM_PSI = 2'd2;

    localparam                SET_BITS = $clog2(FLOW_SETS);
    localparam [SET_BITS-1:0] LAST_SET = {SET_BITS{1'b1}};

    reg [2:0]  state;
    reg [SET_BITS-1:0] erase_addr;
    reg [1:0]  source;
    reg [15:0] key;                    // {port, pid}
    reg        match0;
    reg        match1;
    reg        result_hit;
    reg [63:0] result_entry;

    // SRAM INPUT REGISTERS
    // No asynchronous reset here: the enables clear on a clock edge in reset.
    reg        way0_en;
    reg        way1_en;
    reg        way_we;
    reg [SET_BITS-1:0] way_addr;
    reg [63:0] way_wdata;

    wire [63:0] way0_rdata;
    wire [63:0] way1_rdata;

    // Ways of 512 or 1,024 sets
    generate
        if (FLOW_SETS == 1024) begin : ways
            tsr_sram_1024x64 u_way0 (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .en      (way0_en),
                .we      (way_we),
                .addr    (way_addr),
                .wdata   (way_wdata),
                .wmask   ({64{1'b1}}),
                .rdata   (way0_rdata)
            );

            tsr_sram_1024x64 u_way1 (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .en      (way1_en),
                .we      (way_we),
                .addr    (way_addr),
                .wdata   (way_wdata),
                .wmask   ({64{1'b1}}),
                .rdata   (way1_rdata)
            );
        end else begin : ways
            tsr_sram_512x64 u_way0 (
                .clk   (clk),
                .en    (way0_en),
                .we    (way_we),
                .addr  (way_addr),
                .wdata (way_wdata),
                .wmask ({64{1'b1}}),
                .rdata (way0_rdata)
            );

            tsr_sram_512x64 u_way1 (
                .clk   (clk),
                .en    (way1_en),
                .we    (way_we),
                .addr  (way_addr),
                .wdata (way_wdata),
                .wmask ({64{1'b1}}),
                .rdata (way1_rdata)
            );
        end
    endgenerate

    // REQUEST CHOICE
    // A requester drops its request on the edge after its done pulse, so a
    // request seen together with its own done is the one just served.
    wire        cfg_new  = cfg_req & ~cfg_done;
    wire        ing_new  = ing_req & ~ing_done;
    wire        psi_new  = psi_req & ~psi_done;
    wire        take_cfg = cfg_new;
    wire        take_ing = ~cfg_new & ing_new;
    wire        take_any = (state == IDLE) & (cfg_new | ing_new | psi_new);
    wire [2:0]  req_port = take_cfg ? cfg_entry[62:60] : take_ing ? ing_port : psi_port;
    wire [12:0] req_pid  = take_cfg ? cfg_entry[59:47] : take_ing ? ing_pid : psi_pid;

    // PID bit 9 becomes set bit 9 of a 1,024-set table, and is left over at
    // 512 sets.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  req_hash = {req_pid[9], req_pid[8:6] ^ req_port, req_pid[5:2] ^ req_pid[12:9], req_pid[1:0]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [SET_BITS-1:0] req_set = req_hash[SET_BITS-1:0];

    // ACTION ON THE READ SET
    wire        hit         = match0 | match1;
    wire [63:0] hit_entry   = match0 ? way0_rdata : way1_rdata;
    wire        data_update = (source == FROM_ING) & hit & (hit_entry[26:25] == 2'd0) & ing_payload;
    wire [63:0] advanced    = {hit_entry[63:24], hit_entry[23:20] + 4'd1, hit_entry[19:0]};
    wire        free0       = ~way0_rdata[63];
    wire        free1       = ~way1_rdata[63];
    wire        cfg_way0    = match0 | (~match1 & free0);
    wire        cfg_way1    = ~cfg_way0 & (match1 | free1);
    wire        cfg_fit     = cfg_delete | cfg_way0 | cfg_way1;
    wire        write0      = (source == FROM_CFG) ? (cfg_delete ? match0 : cfg_way0) : (data_update & match0);
    wire        write1      = (source == FROM_CFG) ? (cfg_delete ? match1 : cfg_way1) : (data_update & ~match0);
    wire [63:0] cfg_written = {cfg_entry[63:24], 4'd15, cfg_entry[19:0]};

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= ERASE;
            erase_addr   <= {SET_BITS{1'b0}};
            clear_done   <= 1'b0;
            source       <= FROM_CFG;
            key          <= 16'd0;
            match0       <= 1'b0;
            match1       <= 1'b0;
            result_hit   <= 1'b0;
            result_entry <= 64'd0;
            ing_done     <= 1'b0;
            psi_done     <= 1'b0;
            cfg_done     <= 1'b0;
            cfg_ok       <= 1'b0;
        end else begin
            ing_done <= 1'b0;
            psi_done <= 1'b0;
            cfg_done <= 1'b0;

            case (state)
                ERASE: begin
                    erase_addr <= erase_addr + 1'b1;
                    if (erase_addr == LAST_SET) begin
                        clear_done <= 1'b1;
                        state      <= IDLE;
                    end
                end

                IDLE: begin
                    if (take_any) begin
                        source <= take_cfg ? FROM_CFG : take_ing ? FROM_ING : FROM_PSI;
                        key    <= {req_port, req_pid};
                        state  <= READ;
                    end
                end

                READ: begin
                    state <= WAIT;
                end

                WAIT: begin
                    state <= COMPARE;
                end

                COMPARE: begin
                    match0 <= way0_rdata[63] & (way0_rdata[62:47] == key);
                    match1 <= way1_rdata[63] & (way1_rdata[62:47] == key);
                    state  <= FINISH;
                end

                default: begin
                    state <= IDLE;
                    case (source)
                        FROM_CFG: begin
                            cfg_done     <= 1'b1;
                            cfg_ok       <= cfg_fit;
                            result_hit   <= hit;
                            result_entry <= hit_entry;
                        end
                        FROM_ING: begin
                            ing_done     <= 1'b1;
                            result_hit   <= hit;
                            result_entry <= data_update ? advanced : hit_entry;
                        end
                        default: begin
                            psi_done     <= 1'b1;
                            result_hit   <= hit;
                            result_entry <= hit_entry;
                        end
                    endcase
                end
            endcase
        end
    end

    // SRAM ACCESS
    always @(posedge clk) begin
        if (!rst_n) begin
            way0_en <= 1'b0;
            way1_en <= 1'b0;
            way_we  <= 1'b0;
        end else begin
            way0_en <= (state == ERASE) | take_any | ((state == FINISH) & write0);
            way1_en <= (state == ERASE) | take_any | ((state == FINISH) & write1);

            // The three accesses come from different states.
            if (state == ERASE) begin
                way_we    <= 1'b1;
                way_addr  <= erase_addr;
                way_wdata <= 64'd0;
            end

            if (take_any) begin
                way_we   <= 1'b0;
                way_addr <= req_set;
            end

            if (state == FINISH) begin
                way_we    <= 1'b1;
                way_wdata <= (source == FROM_ING) ? advanced : cfg_delete ? 64'd0 : cfg_written;
            end
        end
    end

    assign ing_hit       = result_hit;
    assign ing_entry     = result_entry;
    assign psi_hit       = result_hit;
    assign psi_entry     = result_entry;
    assign cfg_old_valid = result_hit;
    assign cfg_old_entry = result_entry;

endmodule
