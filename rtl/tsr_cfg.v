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

    localparam IDLE    = 2'd0;
    localparam EXECUTE = 2'd1;
    localparam FLOW    = 2'd2;

    // Rate step phases, in the four cycles after a flow command finishes
    localparam SUB_LOW  = 2'd0;
    localparam SUB_HIGH = 2'd1;
    localparam ADD_LOW  = 2'd2;
    localparam ADD_HIGH = 2'd3;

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
    reg        step_busy;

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
    reg         result_a;              // output A, held until B is done
    reg         over_a;
    reg         over_b;
    reg  [15:0] held_sum_b;
    reg         held_negative_b;
    reg  [15:0] held_interval_b;

    // A check starts only between rate steps and takes the sums and intervals
    // of both outputs in one cycle, so it never sees a command half applied.
    wire        load_start    = load_dirty & ~load_busy & ~step_busy;
    wire [15:0] side_interval = load_side ? held_interval_b : psi_interval_a;
    wire [15:0] side_sum_low  = load_side ? held_sum_b : rate_sum_a[15:0];
    wire        side_negative = load_side ? held_negative_b : (rate_sum_a > 39062);
    wire [18:0] side_margin   = 19'd312500 - {side_sum_low, 3'd0};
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

    reg [1:0]  state;
    reg [63:0] command;
    reg [7:0]  lock_mask;
    reg        section_flag;
    reg        fail;

    // A word that completes a command waits only while the queue is full.
    wire       completes     = ~cfg_abort & ~cfg_first & listening[cfg_port] & upper_held[cfg_port];
    wire       queue_full;
    wire       take          = cfg_valid & (~completes | ~queue_full);
    wire [63:0] taken_command = {upper[cfg_port], cfg_word};

    // A NOP closes its packet when it is taken and is not executed. A SOFT_RESET
    // that executes drops the commands of the inputs that it resets, both
    // those waiting and one completing in the same cycle.
    wire       reset_execute = (state == EXECUTE) & (command[63:56] == OP_SOFT_RESET);
    wire [7:0] reset_inputs  = reset_execute ? command[7:0] : 8'd0;
    wire       command_end   = take & completes & (taken_command[63:56] != OP_NOP) & ~reset_inputs[cfg_port];

    reg [7:0]  listening_next;
    reg [7:0]  upper_held_next;

    always @(*) begin
        listening_next  = listening;
        upper_held_next = upper_held;
        if (take) begin
            if (cfg_abort) begin
                listening_next[cfg_port]  = 1'b0;
                upper_held_next[cfg_port] = 1'b0;
            end else if (cfg_first) begin
                listening_next[cfg_port]  = 1'b1;
                upper_held_next[cfg_port] = 1'b1;
            end else if (listening[cfg_port]) begin
                upper_held_next[cfg_port] = ~upper_held[cfg_port];
                if (completes && (taken_command[63:56] == OP_NOP))
                    listening_next[cfg_port] = 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_held <= 8'd0;
            listening  <= 8'd0;
        end else begin
            upper_held <= upper_held_next & ~reset_inputs;
            listening  <= listening_next & ~reset_inputs;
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

    // The parser is free for the next command after a command that needs no
    // flow table access, and in the cycle in which the table finishes one.
    wire        flow_command = (opcode == OP_FLOW_DELETE) | ((opcode == OP_FLOW_WRITE) & ~queue_bad & ~region_bad);
    wire        free         = (state == IDLE) | ((state == EXECUTE) & ~flow_command) | flow_finish;
    wire        queue_empty;
    wire        queue_pop    = free & ~queue_empty;
    wire        bypass       = free & queue_empty & command_end;
    wire        queue_push   = command_end & ~bypass;
    wire        load_command = queue_pop | bypass;

    // RATE CHANGES OF A FINISHED FLOW COMMAND
    // A signed step is added in two halves over two cycles, the low 13 bits
    // first. Both steps are taken when the table finishes, since the next
    // command can rewrite the request entry before the second step starts.
    reg  [1:0]         step_phase;
    reg                step_valid;
    reg                step_output;
    reg [SUM_BITS-1:0] step_value;
    reg                step_carry;
    reg                add_valid;
    reg                add_output;
    reg [15:0]         add_rate;

    wire                step_new   = step_busy & (step_phase == SUB_HIGH);
    wire                step_low   = step_valid & step_busy & ((step_phase == SUB_LOW) | (step_phase == ADD_LOW));
    wire                step_high  = step_valid & step_busy & ((step_phase == SUB_HIGH) | (step_phase == ADD_HIGH));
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
            step_busy    <= 1'b0;
            step_phase   <= SUB_LOW;
            step_valid   <= 1'b0;
            step_carry   <= 1'b0;
            add_valid    <= 1'b0;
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
                        if (!flow_ok)
                            fail <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: ;
            endcase

            if (load_command)
                state <= EXECUTE;

            // RATE STEP SEQUENCE
            if (flow_finish) begin
                step_busy  <= 1'b1;
                step_phase <= SUB_LOW;
                step_valid <= flow_old_valid & (flow_old_entry[26:25] == 2'd0);
                add_valid  <= ~flow_delete & flow_ok & (flow_entry[26:25] == 2'd0);
            end else if (step_busy) begin
                step_phase <= step_phase + 2'd1;
                if (step_phase == SUB_HIGH) begin
                    step_valid <= add_valid;
                    if (step_valid)
                        load_dirty <= 1'b1;
                end
                if (step_phase == ADD_HIGH) begin
                    step_busy  <= 1'b0;
                    step_valid <= 1'b0;
                    if (step_valid)
                        load_dirty <= 1'b1;
                end
            end

            if (flow_write | flow_erase)
                flow_req <= 1'b1;

            if (flow_finish)
                flow_req <= 1'b0;
        end
    end

    // COMMAND QUEUE
    // Commands that complete while the parser is busy wait here in the order
    // in which their last words were taken. An entry of an input that a
    // SOFT_RESET resets is marked dropped and executes as a NOP.
    localparam QUEUE_DEPTH = 8;

    /* verilator lint_off MULTIDRIVEN */
    reg [63:0] queue_command [0:QUEUE_DEPTH-1];
    reg [2:0]  queue_port    [0:QUEUE_DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */
    reg [QUEUE_DEPTH-1:0] queue_dropped;
    reg [2:0]  queue_head;
    reg [2:0]  queue_tail;
    reg [3:0]  queue_count;

    assign queue_empty = (queue_count == 4'd0);
    assign queue_full  = (queue_count == QUEUE_DEPTH);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 3'd1;
            if (queue_pop)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    genvar place;
    generate
        for (place = 0; place < QUEUE_DEPTH; place = place + 1) begin : places
            localparam [2:0] PLACE_NUMBER = place[2:0];

            wire place_write = queue_push & (queue_tail == PLACE_NUMBER);
            wire place_clock;

            tsr_clock_gate u_place_gate (
                .clk         (clk),
                .enable      (place_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (place_clock)
            );

            always @(posedge place_clock or negedge rst_n) begin
                if (!rst_n) begin
                    queue_command[place] <= 64'd0;
                    queue_port[place]    <= 3'd0;
                end else begin
                    queue_command[place] <= taken_command;
                    queue_port[place]    <= cfg_port;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    queue_dropped[place] <= 1'b0;
                else if (place_write)
                    queue_dropped[place] <= 1'b0;
                else if (reset_inputs[queue_port[place]])
                    queue_dropped[place] <= 1'b1;
            end
        end
    endgenerate

    wire [63:0] head_command = queue_command[queue_head];
    wire        head_dropped = queue_dropped[queue_head] | reset_inputs[queue_port[queue_head]];

    // COMMAND REGISTER
    wire command_clock;

    tsr_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (load_command | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock or negedge rst_n) begin
        if (!rst_n)
            command <= 64'd0;
        else if (queue_pop)
            command <= head_dropped ? {OP_NOP, head_command[55:0]} : head_command;
        else
            command <= taken_command;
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
            step_output <= flow_finish ? flow_old_entry[33] : add_output;
            step_value  <= flow_finish ? {SUM_BITS{1'b0}} - {{(SUM_BITS - 16){1'b0}}, flow_old_entry[19:4]} :
                                         {{(SUM_BITS - 16){1'b0}}, add_rate};
        end
    end

    wire add_clock;

    tsr_clock_gate u_add_gate (
        .clk         (clk),
        .enable      (flow_finish | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (add_clock)
    );

    always @(posedge add_clock or negedge rst_n) begin
        if (!rst_n) begin
            add_output <= 1'b0;
            add_rate   <= 16'd0;
        end else begin
            add_output <= flow_entry[33];
            add_rate   <= flow_entry[19:4];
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
            result_a  <= 1'b0;
            over_a    <= 1'b0;
            over_b    <= 1'b0;
        end else if (load_busy) begin
            load_step <= load_step + 6'd1;
            if (load_step == 6'd33) begin
                load_step <= 6'd0;
                load_side <= 1'b1;
                if (load_side) begin
                    // Both results change together, so load moved from one
                    // output to the other never shows both under.
                    over_a    <= result_a;
                    over_b    <= side_over;
                    load_busy <= 1'b0;
                end else begin
                    result_a  <= side_over;
                end
            end
        end else if (load_start) begin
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
    wire load_hold_clock;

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

    tsr_clock_gate u_load_hold_gate (
        .clk         (clk),
        .enable      ((load_setup & ~load_side) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (load_hold_clock)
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

    // Output B at the check start
    always @(posedge load_hold_clock or negedge rst_n) begin
        if (!rst_n) begin
            held_sum_b      <= 16'd0;
            held_negative_b <= 1'b0;
            held_interval_b <= 16'd0;
        end else begin
            held_sum_b      <= rate_sum_b[15:0];
            held_negative_b <= (rate_sum_b > 39062);
            held_interval_b <= psi_interval_b;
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

    assign cfg_ready = ~completes | ~queue_full;

endmodule
