// Configuration command parser, registers, soft resets, rate bound and status.
module tsr_cfg #(
    parameter  QUEUES    = 32,
    parameter  FLOW_SETS = 512,
    parameter  SLOTS     = 85,
    localparam SLOT_BITS = $clog2(SLOTS + 1)
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire        cfg_first,
    input  wire        cfg_abort,
    input  wire [2:0]  cfg_port,
    input  wire [31:0] cfg_word,
    output wire        cfg_ready,
    output reg         flow_req,
    output reg         flow_delete,
    output reg  [63:0] flow_entry,
    input  wire        flow_done,
    input  wire        flow_ok,
    input  wire        flow_old_valid,
    // Only the output, kind and rate fields of the old entry are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] flow_old_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [SLOT_BITS-1:0] quota_a,
    output reg  [SLOT_BITS-1:0] quota_b,
    output reg  [15:0] psi_interval_a,
    output reg  [15:0] psi_interval_b,
    output reg  [15:0] tsid_a,
    output reg  [15:0] tsid_b,
    output reg         budget_we,
    output reg         budget_output,
    output reg  [5:0]  budget_queue,
    output reg  [15:0] budget_value,
    output reg  [7:0]  input_reset,
    input  wire [7:0]  input_reset_done,
    input  wire        section_overflow,
    input  wire [7:0]  locked,
    output reg         status_lock,
    output reg         status_alarm,
    output reg         status_cfg
);

    localparam IDLE     = 3'd0;
    localparam EXECUTE  = 3'd1;
    localparam FLOW     = 3'd2;
    localparam SUB_LOW  = 3'd3;
    localparam SUB_HIGH = 3'd4;
    localparam ADD_LOW  = 3'd5;
    localparam ADD_HIGH = 3'd6;

    localparam OP_NOP         = 8'h00;
    localparam OP_FLOW_WRITE  = 8'h01;
    localparam OP_FLOW_DELETE = 8'h02;
    localparam OP_REG_WRITE   = 8'h03;
    localparam OP_SOFT_RESET  = 8'h04;

    // A sum holds every flow of both ways at the highest rate of 65,535.
    localparam SUM_BITS = $clog2(2 * FLOW_SETS) + 16;

    localparam [SLOT_BITS-1:0] QUOTA_A_RESET = SLOTS / 2;
    localparam [SLOT_BITS-1:0] QUOTA_B_RESET = SLOTS - SLOTS / 2;

    // The two halves of each sum are written on separate gated clocks.
    /* verilator lint_off MULTIDRIVEN */
    reg [SUM_BITS-1:0] rate_sum_a;
    reg [SUM_BITS-1:0] rate_sum_b;
    /* verilator lint_on MULTIDRIVEN */
    reg        load_dirty;

    // LOAD CHECK
    // Load exceeds 312,500 when 8 x sum + 10^6 / T > 312,500. With
    // d = 312,500 - 8 x sum >= 0 and T > 0 that is d x T < 10^6, which a
    // shift-and-add over the bits of T evaluates without a divider. A sum
    // above 39,062 is over the bound whatever T is. The partial product only
    // grows, so once it reaches 10^6 a sticky flag keeps the answer and the
    // product may run on unchecked.

    reg         load_busy;
    reg         load_side;             // 0 = A, 1 = B
    reg  [5:0]  load_step;             // 0 set-up, odd low half, even high half, 33 result
    reg  [18:0] load_margin;           // d while it is not negative
    reg         load_negative;
    reg  [15:0] load_interval;
    reg         load_psi_on;
    reg  [21:0] load_product;
    reg         load_reached;
    reg  [10:0] load_low;
    reg         load_carry;
    reg         over_a;
    reg         over_b;

    wire        load_start    = load_dirty & ~load_busy;
    wire [15:0] side_interval = load_side ? psi_interval_b : psi_interval_a;
    wire [SUM_BITS-1:0] side_sum = load_side ? rate_sum_b : rate_sum_a;
    wire        side_negative = (side_sum > 39062);
    wire [18:0] side_margin   = 19'd312500 - {side_sum[15:0], 3'd0};
    wire [18:0] addend        = load_interval[15] ? load_margin : 19'd0;
    wire [11:0] low_sum       = {1'b0, load_product[9:0], 1'b0} + {1'b0, addend[10:0]};
    wire [10:0] high_sum      = load_product[20:10] + {3'd0, addend[18:11]} + {10'd0, load_carry};
    wire        product_big   = (load_product >= 22'd1000000);
    wire        side_over     = load_negative | (load_psi_on & ~load_reached & ~product_big);

    // PARSE POSITION PER INPUT
    // The words of the eight inputs are written on separate gated clocks.
    /* verilator lint_off MULTIDRIVEN */
    reg [31:0] upper [0:7];
    /* verilator lint_on MULTIDRIVEN */
    reg [7:0]  upper_held;
    reg [7:0]  listening;              // packet open, no NOP yet

    reg [2:0]  state;
    reg [63:0] command;
    reg [2:0]  command_port;
    reg [7:0]  lock_mask;
    reg        section_flag;
    reg        fail;

    wire       take          = cfg_valid & cfg_ready;
    wire       command_end   = take & ~cfg_abort & ~cfg_first & listening[cfg_port] & upper_held[cfg_port];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_held <= 8'd0;
            listening  <= 8'd0;
        end else begin
            if (take) begin
                if (cfg_abort) begin
                    listening[cfg_port]  <= 1'b0;
                    upper_held[cfg_port] <= 1'b0;
                end else if (cfg_first) begin
                    listening[cfg_port]  <= 1'b1;
                    upper_held[cfg_port] <= 1'b1;
                end else if (listening[cfg_port]) begin
                    upper_held[cfg_port] <= ~upper_held[cfg_port];
                end
            end
            if ((state == EXECUTE) && (command[63:56] == OP_NOP))
                listening[command_port] <= 1'b0;
        end
    end

    // UPPER WORD PER INPUT
    // The word is taken on the first payload word of a packet, and on every
    // later word that starts a command of a packet still open.
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : ports
            localparam [2:0] PORT_NUMBER = port[2:0];

            wire upper_write;
            wire upper_clock;

            assign upper_write = take & ~cfg_abort & (cfg_port == PORT_NUMBER) &
                                 (cfg_first | (listening[port] & ~upper_held[port]));

            tsr_clock_gate u_upper_gate (
                .clk         (clk),
                .enable      (upper_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (upper_clock)
            );

            always @(posedge upper_clock or negedge rst_n) begin
                if (!rst_n)
                    upper[port] <= 32'd0;
                else
                    upper[port] <= cfg_word;
            end
        end
    endgenerate

    // COMMAND DECODE
    wire [7:0]  opcode      = command[63:56];
    wire [7:0]  address     = command[55:48];
    wire [1:0]  new_kind    = command[19:18];
    wire        queue_bad   = (new_kind == 2'd0) & ({1'b0, command[25:20]} >= QUEUES);
    wire        region_bad  = (new_kind == 2'd1) & (command[22:20] == 3'd0);
    wire        budget_addr = address[7] & ({1'b0, address[5:0]} < QUEUES);
    wire        plain_addr  = (address[7:3] == 5'd0);
    wire [63:0] new_entry   = {1'b1, command[55:27], command[26], command[25:20], command[19:18],
                               command[17], 4'd0, command[16:1], 4'd0};
    wire        flow_write  = (state == EXECUTE) & (opcode == OP_FLOW_WRITE) & ~queue_bad & ~region_bad;
    wire        flow_erase  = (state == EXECUTE) & (opcode == OP_FLOW_DELETE);
    wire        flow_finish = (state == FLOW) & flow_done;
    wire        step_new    = (state == SUB_HIGH);

    // RATE CHANGES OF A FINISHED FLOW COMMAND
    // A signed step is added in two halves over two cycles, the low 13 bits
    // first.
    reg                step_valid;
    reg                step_output;
    reg [SUM_BITS-1:0] step_value;
    reg                step_carry;

    wire                step_low   = step_valid & ((state == SUB_LOW) | (state == ADD_LOW));
    wire                step_high  = step_valid & ((state == SUB_HIGH) | (state == ADD_HIGH));
    wire [SUM_BITS-1:0] step_sum   = step_output ? rate_sum_b : rate_sum_a;
    wire [13:0]         low_total  = {1'b0, step_sum[12:0]} + {1'b0, step_value[12:0]};
    wire [SUM_BITS-14:0] high_total = step_sum[SUM_BITS-1:13] + step_value[SUM_BITS-1:13] + step_carry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            flow_req     <= 1'b0;
            quota_a      <= QUOTA_A_RESET;
            quota_b      <= QUOTA_B_RESET;
            budget_we    <= 1'b0;
            input_reset  <= 8'd0;
            section_flag <= 1'b0;
            status_cfg   <= 1'b0;
            fail         <= 1'b0;
            load_dirty   <= 1'b0;
            step_valid   <= 1'b0;
            step_carry   <= 1'b0;
        end else begin
            budget_we <= 1'b0;
            fail      <= 1'b0;

            if (step_low)
                step_carry <= low_total[13];

            if (fail)
                status_cfg <= 1'b1;

            if (section_overflow)
                section_flag <= 1'b1;

            input_reset <= input_reset & ~input_reset_done;

            if (load_start)
                load_dirty <= 1'b0;

            case (state)
                IDLE: begin
                    if (command_end)
                        state <= EXECUTE;
                end

                EXECUTE: begin
                    state <= IDLE;
                    case (opcode)
                        OP_NOP: ;
                        OP_FLOW_WRITE: begin
                            if (queue_bad | region_bad)
                                fail <= 1'b1;
                            else
                                state <= FLOW;
                        end
                        OP_FLOW_DELETE: begin
                            state <= FLOW;
                        end
                        OP_REG_WRITE: begin
                            if (budget_addr) begin
                                budget_we <= 1'b1;
                            end else if (plain_addr) begin
                                case (address[2:0])
                                    3'd0: quota_a <= command[SLOT_BITS-1:0];
                                    3'd1: quota_b <= command[SLOT_BITS-1:0];
                                    3'd2: load_dirty <= 1'b1;
                                    3'd3: load_dirty <= 1'b1;
                                    3'd7: begin
                                        status_cfg   <= 1'b0;
                                        section_flag <= section_overflow;
                                    end
                                    default: ;
                                endcase
                            end else begin
                                fail <= 1'b1;
                            end
                        end
                        OP_SOFT_RESET: begin
                            input_reset <= (input_reset & ~input_reset_done) | command[7:0];
                        end
                        default: begin
                            fail <= 1'b1;
                        end
                    endcase
                end

                FLOW: begin
                    if (flow_done) begin
                        step_valid  <= flow_old_valid & (flow_old_entry[26:25] == 2'd0);
                        if (!flow_ok)
                            fail <= 1'b1;
                        state <= SUB_LOW;
                    end
                end

                SUB_LOW: begin
                    state <= SUB_HIGH;
                end

                SUB_HIGH: begin
                    step_valid  <= ~flow_delete & flow_ok & (flow_entry[26:25] == 2'd0);
                    if (step_valid)
                        load_dirty <= 1'b1;
                    state <= ADD_LOW;
                end

                ADD_LOW: begin
                    state <= ADD_HIGH;
                end

                default: begin
                    step_valid <= 1'b0;
                    if (step_valid)
                        load_dirty <= 1'b1;
                    state <= IDLE;
                end
            endcase

            if (flow_write | flow_erase)
                flow_req <= 1'b1;

            if (flow_finish)
                flow_req <= 1'b0;
        end
    end

    // COMMAND REGISTER
    wire command_clock;

    tsr_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_end | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock or negedge rst_n) begin
        if (!rst_n) begin
            command      <= 64'd0;
            command_port <= 3'd0;
        end else begin
            command      <= {upper[cfg_port], cfg_word};
            command_port <= cfg_port;
        end
    end

    // REGISTER WRITES
    wire register_write = (state == EXECUTE) & (opcode == OP_REG_WRITE);
    wire budget_write   = register_write & budget_addr;
    wire plain_write    = register_write & ~budget_addr & plain_addr;
    wire budget_clock;
    wire psi_interval_a_clock;
    wire psi_interval_b_clock;
    wire tsid_a_clock;
    wire tsid_b_clock;
    wire lock_mask_clock;

    tsr_clock_gate u_budget_gate (
        .clk         (clk),
        .enable      (budget_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (budget_clock)
    );

    tsr_clock_gate u_psi_interval_a_gate (
        .clk         (clk),
        .enable      ((plain_write & (address[2:0] == 3'd2)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (psi_interval_a_clock)
    );

    tsr_clock_gate u_psi_interval_b_gate (
        .clk         (clk),
        .enable      ((plain_write & (address[2:0] == 3'd3)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (psi_interval_b_clock)
    );

    tsr_clock_gate u_tsid_a_gate (
        .clk         (clk),
        .enable      ((plain_write & (address[2:0] == 3'd4)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tsid_a_clock)
    );

    tsr_clock_gate u_tsid_b_gate (
        .clk         (clk),
        .enable      ((plain_write & (address[2:0] == 3'd5)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tsid_b_clock)
    );

    tsr_clock_gate u_lock_mask_gate (
        .clk         (clk),
        .enable      ((plain_write & (address[2:0] == 3'd6)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lock_mask_clock)
    );

    always @(posedge budget_clock or negedge rst_n) begin
        if (!rst_n) begin
            budget_output <= 1'b0;
            budget_queue  <= 6'd0;
            budget_value  <= 16'd0;
        end else begin
            budget_output <= address[6];
            budget_queue  <= address[5:0];
            budget_value  <= command[15:0];
        end
    end

    always @(posedge psi_interval_a_clock or negedge rst_n) begin
        if (!rst_n)
            psi_interval_a <= 16'd0;
        else
            psi_interval_a <= command[15:0];
    end

    always @(posedge psi_interval_b_clock or negedge rst_n) begin
        if (!rst_n)
            psi_interval_b <= 16'd0;
        else
            psi_interval_b <= command[15:0];
    end

    always @(posedge tsid_a_clock or negedge rst_n) begin
        if (!rst_n)
            tsid_a <= 16'd0;
        else
            tsid_a <= command[15:0];
    end

    always @(posedge tsid_b_clock or negedge rst_n) begin
        if (!rst_n)
            tsid_b <= 16'd0;
        else
            tsid_b <= command[15:0];
    end

    always @(posedge lock_mask_clock or negedge rst_n) begin
        if (!rst_n)
            lock_mask <= 8'hFF;
        else
            lock_mask <= command[7:0];
    end

    // FLOW REQUEST ENTRY
    wire flow_entry_clock;

    tsr_clock_gate u_flow_entry_gate (
        .clk         (clk),
        .enable      (flow_write | flow_erase | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (flow_entry_clock)
    );

    always @(posedge flow_entry_clock or negedge rst_n) begin
        if (!rst_n) begin
            flow_delete <= 1'b0;
            flow_entry  <= 64'd0;
        end else begin
            flow_delete <= flow_erase;
            flow_entry  <= flow_erase ? {1'b0, command[55:40], 47'd0} : new_entry;
        end
    end

    // RATE STEP
    wire step_clock;

    tsr_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (flow_finish | step_new | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    // The old rate leaves the sum first, then the new one enters it.
    always @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            step_output <= 1'b0;
            step_value  <= {SUM_BITS{1'b0}};
        end else begin
            step_output <= flow_finish ? flow_old_entry[33] : flow_entry[33];
            step_value  <= flow_finish ? {SUM_BITS{1'b0}} - {{(SUM_BITS - 16){1'b0}}, flow_old_entry[19:4]} :
                                         {{(SUM_BITS - 16){1'b0}}, flow_entry[19:4]};
        end
    end

    // RATE SUM HALVES
    wire rate_sum_a_low_clock;
    wire rate_sum_a_high_clock;
    wire rate_sum_b_low_clock;
    wire rate_sum_b_high_clock;

    tsr_clock_gate u_rate_sum_a_low_gate (
        .clk         (clk),
        .enable      ((step_low & ~step_output) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rate_sum_a_low_clock)
    );

    tsr_clock_gate u_rate_sum_a_high_gate (
        .clk         (clk),
        .enable      ((step_high & ~step_output) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rate_sum_a_high_clock)
    );

    tsr_clock_gate u_rate_sum_b_low_gate (
        .clk         (clk),
        .enable      ((step_low & step_output) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rate_sum_b_low_clock)
    );

    tsr_clock_gate u_rate_sum_b_high_gate (
        .clk         (clk),
        .enable      ((step_high & step_output) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rate_sum_b_high_clock)
    );

    always @(posedge rate_sum_a_low_clock or negedge rst_n) begin
        if (!rst_n)
            rate_sum_a[12:0] <= 13'd0;
        else
            rate_sum_a[12:0] <= low_total[12:0];
    end

    always @(posedge rate_sum_a_high_clock or negedge rst_n) begin
        if (!rst_n)
            rate_sum_a[SUM_BITS-1:13] <= {(SUM_BITS - 13){1'b0}};
        else
            rate_sum_a[SUM_BITS-1:13] <= high_total;
    end

    always @(posedge rate_sum_b_low_clock or negedge rst_n) begin
        if (!rst_n)
            rate_sum_b[12:0] <= 13'd0;
        else
            rate_sum_b[12:0] <= low_total[12:0];
    end

    always @(posedge rate_sum_b_high_clock or negedge rst_n) begin
        if (!rst_n)
            rate_sum_b[SUM_BITS-1:13] <= {(SUM_BITS - 13){1'b0}};
        else
            rate_sum_b[SUM_BITS-1:13] <= high_total;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_busy <= 1'b0;
            load_side <= 1'b0;
            load_step <= 6'd0;
            over_a    <= 1'b0;
            over_b    <= 1'b0;
        end else if (load_busy) begin
            load_step <= load_step + 6'd1;
            if (load_step == 6'd33) begin
                load_step <= 6'd0;
                load_side <= 1'b1;
                if (load_side) begin
                    over_b    <= side_over;
                    load_busy <= 1'b0;
                end else begin
                    over_a    <= side_over;
                end
            end
        end else if (load_dirty) begin
            load_busy <= 1'b1;
            load_side <= 1'b0;
            load_step <= 6'd0;
        end
    end

    // LOAD CHECK STEPS
    // Step 33 is odd, so every even step of a busy check loads the product
    // and the interval, step 0 with their start values.
    wire load_setup = load_busy & (load_step == 6'd0);
    wire load_even  = load_busy & ~load_step[0];
    wire load_odd   = load_busy & load_step[0] & (load_step != 6'd33);
    wire load_setup_clock;
    wire load_even_clock;
    wire load_odd_clock;

    tsr_clock_gate u_load_setup_gate (
        .clk         (clk),
        .enable      (load_setup | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (load_setup_clock)
    );

    tsr_clock_gate u_load_even_gate (
        .clk         (clk),
        .enable      (load_even | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (load_even_clock)
    );

    tsr_clock_gate u_load_odd_gate (
        .clk         (clk),
        .enable      (load_odd | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (load_odd_clock)
    );

    always @(posedge load_setup_clock or negedge rst_n) begin
        if (!rst_n) begin
            load_margin   <= 19'd0;
            load_negative <= 1'b0;
            load_psi_on   <= 1'b0;
        end else begin
            load_margin   <= side_margin;
            load_negative <= side_negative;
            load_psi_on   <= (side_interval != 16'd0);
        end
    end

    always @(posedge load_even_clock or negedge rst_n) begin
        if (!rst_n) begin
            load_interval <= 16'd0;
            load_product  <= 22'd0;
            load_reached  <= 1'b0;
        end else if (load_step == 6'd0) begin
            load_interval <= side_interval;
            load_product  <= 22'd0;
            load_reached  <= 1'b0;
        end else begin
            load_interval <= {load_interval[14:0], 1'b0};
            load_product  <= {high_sum, load_low};
            load_reached  <= load_reached | product_big;
        end
    end

    always @(posedge load_odd_clock or negedge rst_n) begin
        if (!rst_n) begin
            load_low   <= 11'd0;
            load_carry <= 1'b0;
        end else begin
            load_low   <= low_sum[10:0];
            load_carry <= low_sum[11];
        end
    end

    // STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_lock  <= 1'b0;
            status_alarm <= 1'b0;
        end else begin
            status_lock  <= &(locked | ~lock_mask);
            status_alarm <= over_a | over_b | section_flag;
        end
    end

    assign cfg_ready = (state == IDLE);

endmodule
