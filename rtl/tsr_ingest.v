// Packet ingest: FIFO round robin, header handling, slot allocation and buffer writes.
module tsr_ingest #(
    parameter  SLOTS       = 85,
    localparam SLOT_BITS   = $clog2(SLOTS + 1),
    localparam BUFFER_BITS = $clog2(6 * SLOTS)
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   fifo_valid,
    input  wire [271:0] fifo_word,
    output wire [7:0]   fifo_pop,
    input  wire [7:0]   byte10_seen,
    input  wire [23:0]  now,
    input  wire [7:0]   input_reset,
    output wire [7:0]   input_reset_done,
    output reg          lookup_req,
    output reg  [2:0]   lookup_port,
    output reg  [12:0]  lookup_pid,
    output reg          lookup_payload,
    input  wire         lookup_done,
    input  wire         lookup_hit,
    // Only the new PID, output, queue, kind, PCR and counter fields are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  lookup_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          cfg_valid,
    output reg  [2:0]   cfg_port,
    output reg  [31:0]  cfg_word,
    output reg          cfg_first,
    output reg          cfg_abort,
    input  wire         cfg_ready,
    output reg          psi_valid,
    output reg  [2:0]   psi_port,
    output reg  [12:0]  psi_pid,
    output reg  [31:0]  psi_word,
    output reg          psi_first,
    output reg          psi_last,
    output reg          psi_abort,
    input  wire         psi_ready,
    output reg          wr_valid,
    output reg  [1:0]   wr_bank,
    output reg  [BUFFER_BITS-1:0] wr_addr,
    output reg          wr_lower,
    output reg  [31:0]  wr_data,
    input  wire         wr_ready,
    output reg          enq_valid,
    output reg  [SLOT_BITS-1:0] enq_slot,
    output reg          enq_output,
    output reg  [5:0]   enq_queue,
    output reg  [23:0]  enq_stamp,
    output reg          enq_pcr,
    input  wire         enq_ready,
    input  wire         free_a_valid,
    input  wire [SLOT_BITS-1:0] free_a_slot,
    input  wire         free_b_valid,
    input  wire [SLOT_BITS-1:0] free_b_slot,
    input  wire [SLOT_BITS-1:0] quota_a,
    input  wire [SLOT_BITS-1:0] quota_b
);

    // Context states. The last four act without taking a FIFO word.
    localparam IDLE      = 3'd0;      // wait for a header, drop the rest
    localparam CONFIG    = 3'd1;
    localparam PSI       = 3'd2;
    localparam DATA      = 3'd3;
    localparam PSI_HEAD  = 3'd4;
    localparam LOOKUP    = 3'd5;
    localparam WAIT      = 3'd6;
    localparam DATA_HEAD = 3'd7;

    // CONTEXT PER INPUT
    reg [2:0]  state   [0:7];
    reg [5:0]  index   [0:7];          // next FIFO word of the packet
    // Each input's element of these arrays is written on its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    reg [31:0] header  [0:7];
    reg [SLOT_BITS-1:0] slot [0:7];
    reg        output_b[0:7];
    reg [5:0]  queue   [0:7];
    reg        pcr     [0:7];
    reg [23:0] stamp   [0:7];
    /* verilator lint_on MULTIDRIVEN */
    reg [7:0]  stamp_due;
    reg [7:0]  cleared;                // soft reset work finished

    // ARBITER
    // The choice is registered before the pop, so the FIFO read and the word
    // multiplexer start from flops. An input is chosen again only after its
    // action has been processed.
    reg        s0_valid;
    reg        s0_pop;
    reg [2:0]  s0_port;
    reg [7:0]  s0_grant;
    reg        s1_valid;
    reg        s1_pop;
    reg [2:0]  s1_port;
    reg [33:0] s1_word;
    reg [2:0]  last_port;
    reg        enq_hold;               // waits for the last half word
    reg        wr_last;
    reg        result_valid;

    reg        apply_valid;
    wire       lookup_busy = lookup_req | result_valid | apply_valid;
    wire       enq_busy    = enq_hold | enq_valid;

    reg  [7:0] eligible;
    reg  [7:0] takes_word;
    integer    k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            case (state[k])
                IDLE:      eligible[k] = fifo_valid[k];
                CONFIG:    eligible[k] = fifo_valid[k] & ~cfg_valid;
                PSI:       eligible[k] = fifo_valid[k] & ~psi_valid;
                DATA:      eligible[k] = fifo_valid[k] & ~wr_valid & ~enq_busy;
                PSI_HEAD:  eligible[k] = ~psi_valid;
                LOOKUP:    eligible[k] = ~lookup_busy;
                DATA_HEAD: eligible[k] = ~wr_valid;
                default:   eligible[k] = 1'b0;
            endcase
            eligible[k]   = eligible[k] & ~input_reset[k] & ~s0_valid & ~s1_valid;
            takes_word[k] = ~state[k][2];
        end
    end

    // Round robin from the input after the last one served
    wire [7:0] above_last = ~((8'd2 << last_port) - 8'd1);
    wire [7:0] masked     = eligible & above_last;
    wire [7:0] grant      = (masked != 8'd0) ? (masked & (~masked + 8'd1)) : (eligible & (~eligible + 8'd1));
    wire [2:0] grant_port = {grant[7] | grant[6] | grant[5] | grant[4],
                             grant[7] | grant[6] | grant[3] | grant[2],
                             grant[7] | grant[5] | grant[3] | grant[1]};

    reg [33:0] grant_word;

    always @(*) begin
        grant_word = 34'd0;
        for (k = 0; k < 8; k = k + 1)
            grant_word = grant_word | ({34{s0_grant[k]}} & fifo_word[34 * k +: 34]);
    end

    assign fifo_pop = (s0_valid & s0_pop) ? s0_grant : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid  <= 1'b0;
            s0_pop    <= 1'b0;
            s0_port   <= 3'd0;
            s0_grant  <= 8'd0;
            last_port <= 3'd7;
        end else begin
            s0_valid <= (grant != 8'd0);
            s0_grant <= grant;
            if (grant != 8'd0) begin
                s0_pop    <= takes_word[grant_port];
                s0_port   <= grant_port;
                last_port <= grant_port;
            end
        end
    end

    // A soft reset that empties the FIFO after the choice cancels the pop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_pop   <= 1'b0;
            s1_port  <= 3'd0;
            s1_word  <= 34'd0;
        end else begin
            s1_valid <= s0_valid & (~s0_pop | fifo_valid[s0_port]);
            if (s0_valid) begin
                s1_pop  <= s0_pop;
                s1_port <= s0_port;
                s1_word <= grant_word;
            end
        end
    end

    // SLOT MAP
    localparam GROUPS     = (SLOTS + 7) / 8;
    localparam GROUP_BITS = SLOT_BITS - 3;
    localparam BLOCKS     = (GROUPS + 7) / 8;
    localparam PADDED     = (GROUPS <= 16) ? 8 * GROUPS : 64 * BLOCKS;

    reg [SLOTS-1:0]     free_map;
    reg [SLOT_BITS-1:0] held_a;
    reg [SLOT_BITS-1:0] held_b;

    wire [PADDED-1:0]    free_padded = {{(PADDED - SLOTS){1'b0}}, free_map};
    wire [SLOT_BITS-1:0] lowest_free;
    wire                 any_free;

    // Lowest free slot in groups of eight. Above 16 groups the priority
    // chain over the groups grows too long for the cycle, so the groups are
    // searched in blocks of eight side by side and a block is chosen last.
    generate
        if (GROUPS <= 16) begin : search
            reg  [GROUPS-1:0]     group_any;
            reg  [GROUP_BITS-1:0] first_group;
            reg  [7:0]            group_bits;
            reg  [2:0]            first_bit;
            integer               g;

            always @(*) begin
                for (g = 0; g < GROUPS; g = g + 1)
                    group_any[g] = |free_padded[8 * g +: 8];
                first_group = {GROUP_BITS{1'b0}};
                for (g = GROUPS - 1; g >= 0; g = g - 1)
                    if (group_any[g])
                        first_group = g[GROUP_BITS-1:0];
                group_bits = 8'd0;
                for (g = 0; g < GROUPS; g = g + 1)
                    group_bits = group_bits | ({8{first_group == g[GROUP_BITS-1:0]}} & free_padded[8 * g +: 8]);
                first_bit = 3'd0;
                for (g = 7; g >= 0; g = g - 1)
                    if (group_bits[g])
                        first_bit = g[2:0];
            end

            assign lowest_free = {first_group, first_bit};
            assign any_free    = |group_any;
        end else begin : search
            localparam BLOCK_BITS = SLOT_BITS - 6;

            reg  [BLOCKS-1:0]     block_any;
            reg  [6*BLOCKS-1:0]   block_first;      // group and bit of each block's lowest free slot
            reg  [BLOCK_BITS-1:0] first_block;
            reg  [7:0]            group_any;
            reg  [2:0]            first_group;
            reg  [7:0]            group_bits;
            reg  [2:0]            first_bit;
            integer               b;
            integer               g;

            always @(*) begin
                for (b = 0; b < BLOCKS; b = b + 1) begin
                    for (g = 0; g < 8; g = g + 1)
                        group_any[g] = |free_padded[64 * b + 8 * g +: 8];
                    first_group = 3'd0;
                    for (g = 7; g >= 0; g = g - 1)
                        if (group_any[g])
                            first_group = g[2:0];
                    group_bits = 8'd0;
                    for (g = 0; g < 8; g = g + 1)
                        group_bits = group_bits | ({8{first_group == g[2:0]}} & free_padded[64 * b + 8 * g +: 8]);
                    first_bit = 3'd0;
                    for (g = 7; g >= 0; g = g - 1)
                        if (group_bits[g])
                            first_bit = g[2:0];
                    block_any[b]            = |group_any;
                    block_first[6 * b +: 6] = {first_group, first_bit};
                end
                first_block = {BLOCK_BITS{1'b0}};
                for (b = BLOCKS - 1; b >= 0; b = b - 1)
                    if (block_any[b])
                        first_block = b[BLOCK_BITS-1:0];
            end

            assign lowest_free = {first_block, block_first[6 * first_block +: 6]};
            assign any_free    = |block_any;
        end
    endgenerate

    // LOOKUP RESULT
    reg        result_hit;
    reg [1:0]  result_kind;
    reg        result_output;
    reg [5:0]  result_queue;
    reg        result_pcr;
    reg [12:0] result_pid;
    reg [3:0]  result_cc;

    wire       under_quota = result_output ? (held_b < quota_b) : (held_a < quota_a);
    wire       result_data = result_hit & (result_kind == 2'd0);

    // The slot is chosen in the cycle after the result and taken in the next,
    // which keeps the priority search and the map update in separate cycles.
    reg        allocate;
    reg [SLOT_BITS-1:0] allocate_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_valid   <= 1'b0;
            allocate      <= 1'b0;
            allocate_slot <= {SLOT_BITS{1'b0}};
        end else begin
            apply_valid   <= result_valid;
            allocate      <= result_valid & result_data & any_free & under_quota;
            allocate_slot <= lowest_free;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= lookup_done;
    end

    // Result registers
    wire result_clock;

    tsr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (lookup_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            result_hit    <= 1'b0;
            result_kind   <= 2'd0;
            result_output <= 1'b0;
            result_queue  <= 6'd0;
            result_pcr    <= 1'b0;
            result_pid    <= 13'd0;
            result_cc     <= 4'd0;
        end else begin
            result_hit    <= lookup_hit;
            result_kind   <= lookup_entry[26:25];
            result_output <= lookup_entry[33];
            result_queue  <= lookup_entry[32:27];
            result_pcr    <= lookup_entry[24];
            result_pid    <= lookup_entry[46:34];
            result_cc     <= lookup_entry[23:20];
        end
    end

    // SOFT RESET OF AN INPUT
    reg [7:0] reset_ready;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1)
            reset_ready[k] = input_reset[k] & ~cleared[k] & (state[k] != WAIT) &
                             ~(s0_valid & (s0_port == k[2:0])) &
                             ~(s1_valid & (s1_port == k[2:0])) &
                             ~(psi_valid & (psi_port == k[2:0])) &
                             ~(cfg_valid & (cfg_port == k[2:0]));
    end

    wire [7:0] reset_grant = reset_ready & (~reset_ready + 8'd1);
    wire [2:0] reset_port  = {reset_grant[7] | reset_grant[6] | reset_grant[5] | reset_grant[4],
                              reset_grant[7] | reset_grant[6] | reset_grant[3] | reset_grant[2],
                              reset_grant[7] | reset_grant[5] | reset_grant[3] | reset_grant[1]};
    wire       reset_any   = (reset_grant != 8'd0);
    wire       reset_slot  = reset_any & ((state[reset_port] == DATA) | (state[reset_port] == DATA_HEAD));

    assign input_reset_done = input_reset & cleared;

    // FIRST STAGE DECODE
    // A header word whose transport_error_indicator (byte 1, bit 7) is set is
    // decoded as a middle word. The context then stays IDLE, which drops the
    // packet whole, whatever its PID: no lookup, slot, buffer write,
    // configuration word or PSI word follows from it.
    wire        s1_error = s1_word[23] & ~s1_word[33];
    wire [2:0]  s1_state = state[s1_port];
    wire [1:0]  s1_type  = {s1_word[33], s1_word[32] & ~s1_error};
    wire [31:0] s1_data  = s1_word[31:0];
    wire [12:0] s1_pid   = s1_data[20:8];
    wire [5:0]  s1_index = index[s1_port];
    wire [SLOT_BITS-1:0]   s1_slot = slot[s1_port];
    wire [BUFFER_BITS-1:0] s1_base = {s1_slot, 2'b00} + {1'b0, s1_slot, 1'b0};
    wire        s1_abort = s1_valid & s1_pop & (s1_state == DATA) & (s1_type == 2'd3);
    wire        s1_count = s1_valid & ~s1_state[2] & ((s1_state != IDLE) | (s1_type == 2'd1));

    // SLOT RETURNS
    // A soft reset returns its slot one cycle after the context is cleared.
    reg         reset_return;
    reg  [SLOT_BITS-1:0] reset_return_slot;
    reg         reset_return_output;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_return        <= 1'b0;
            reset_return_slot   <= {SLOT_BITS{1'b0}};
            reset_return_output <= 1'b0;
        end else begin
            reset_return        <= reset_slot;
            reset_return_slot   <= slot[reset_port];
            reset_return_output <= output_b[reset_port];
        end
    end

    wire        abort_output = output_b[s1_port];
    wire [2:0]  delta_a      = {2'd0, allocate & ~result_output} - {2'd0, free_a_valid}
                             - {2'd0, s1_abort & ~abort_output} - {2'd0, reset_return & ~reset_return_output};
    wire [2:0]  delta_b      = {2'd0, allocate & result_output} - {2'd0, free_b_valid}
                             - {2'd0, s1_abort & abort_output} - {2'd0, reset_return & reset_return_output};
    wire [SLOT_BITS-1:0] held_a_next = held_a + {{(SLOT_BITS - 3){delta_a[2]}}, delta_a};
    wire [SLOT_BITS-1:0] held_b_next = held_b + {{(SLOT_BITS - 3){delta_b[2]}}, delta_b};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_a <= {SLOT_BITS{1'b0}};
            held_b <= {SLOT_BITS{1'b0}};
        end else begin
            held_a <= held_a_next;
            held_b <= held_b_next;
        end
    end

    // Free map update
    reg [SLOTS-1:0] free_map_next;

    always @(*) begin
        for (k = 0; k < SLOTS; k = k + 1) begin
            free_map_next[k] = free_map[k];
            if (allocate && (allocate_slot == k[SLOT_BITS-1:0]))
                free_map_next[k] = 1'b0;
            if ((free_a_valid && (free_a_slot == k[SLOT_BITS-1:0])) ||
                (free_b_valid && (free_b_slot == k[SLOT_BITS-1:0])) ||
                (s1_abort && (s1_slot == k[SLOT_BITS-1:0])) ||
                (reset_return && (reset_return_slot == k[SLOT_BITS-1:0])))
                free_map_next[k] = 1'b1;
        end
    end

    // The gate opens for any set or clear term, so the map still keeps the
    // bits that no term addresses.
    wire free_map_write = allocate | free_a_valid | free_b_valid | s1_abort | reset_return;
    wire free_map_clock;

    tsr_clock_gate u_free_map_gate (
        .clk         (clk),
        .enable      (free_map_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (free_map_clock)
    );

    always @(posedge free_map_clock or negedge rst_n) begin
        if (!rst_n)
            free_map <= {SLOTS{1'b1}};
        else
            free_map <= free_map_next;
    end

    // CONTEXT UPDATE
    reg [2:0] s1_next;

    always @(*) begin
        case (s1_state)
            IDLE: begin
                if (s1_type != 2'd1)
                    s1_next = IDLE;
                else if (s1_pid == 13'h1FFF)
                    s1_next = IDLE;
                else if (s1_pid == 13'h1FFE)
                    s1_next = (s1_data[5:4] == 2'b01) ? CONFIG : IDLE;
                else if (s1_pid == 13'h0000)
                    s1_next = PSI_HEAD;
                else
                    s1_next = LOOKUP;
            end
            CONFIG, PSI, DATA: s1_next = s1_type[1] ? IDLE : s1_state;
            PSI_HEAD:          s1_next = PSI;
            LOOKUP:            s1_next = WAIT;
            DATA_HEAD:         s1_next = DATA;
            default:           s1_next = s1_state;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                state[k] <= IDLE;
                index[k] <= 6'd0;
            end
            cleared <= 8'd0;
        end else begin
            cleared <= cleared & input_reset;

            if (s1_valid)
                state[s1_port] <= s1_next;

            if (s1_count)
                index[s1_port] <= (s1_state == IDLE) ? 6'd1 : s1_index + 6'd1;

            if (apply_valid) begin
                if (allocate) begin
                    state[lookup_port] <= DATA_HEAD;
                end else if (result_hit && (result_kind == 2'd1)) begin
                    state[lookup_port] <= PSI_HEAD;
                end else begin
                    state[lookup_port] <= IDLE;
                end
            end

            if (reset_any) begin
                state[reset_port]   <= IDLE;
                cleared[reset_port] <= 1'b1;
            end
        end
    end

    // ARRIVAL STAMPS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stamp_due <= 8'd0;
        else
            stamp_due <= byte10_seen;
    end

    // CONTEXT BANKS
    // Header, allocation and stamp registers of each input load on every edge
    // of their own gated clock. The gates stay open while the reset is low, so
    // these registers also take their reset values on a clock edge.
    wire s1_header      = s1_valid & (s1_type == 2'd1);
    wire allocate_write = apply_valid & allocate;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : inputs
            localparam [2:0] PORT = port;

            wire header_capture;
            wire slot_write;
            wire header_clock;
            wire slot_clock;
            wire stamp_clock;

            // With s1_port equal to PORT, state[PORT] is s1_state, so the
            // capture term needs no state multiplexer.
            assign header_capture = s1_header & (s1_port == PORT) & (state[PORT] == IDLE);
            assign slot_write     = allocate_write & (lookup_port == PORT);

            tsr_clock_gate u_header_gate (
                .clk         (clk),
                .enable      (header_capture | slot_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (header_clock)
            );

            tsr_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (slot_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            tsr_clock_gate u_stamp_gate (
                .clk         (clk),
                .enable      (stamp_due[port] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (stamp_clock)
            );

            // The rewrite after an allocation takes precedence over a capture.
            always @(posedge header_clock or negedge rst_n) begin
                if (!rst_n)
                    header[port] <= 32'd0;
                else if (slot_write)
                    header[port] <= {header[port][31:21], result_pid, header[port][7:4], result_cc};
                else
                    header[port] <= s1_data;
            end

            always @(posedge slot_clock or negedge rst_n) begin
                if (!rst_n) begin
                    slot[port]     <= {SLOT_BITS{1'b0}};
                    output_b[port] <= 1'b0;
                    queue[port]    <= 6'd0;
                    pcr[port]      <= 1'b0;
                end else begin
                    slot[port]     <= allocate_slot;
                    output_b[port] <= result_output;
                    queue[port]    <= result_queue;
                    pcr[port]      <= result_pcr;
                end
            end

            always @(posedge stamp_clock or negedge rst_n) begin
                if (!rst_n)
                    stamp[port] <= 24'd0;
                else
                    stamp[port] <= now;
            end
        end
    endgenerate

    // FLOW LOOKUP
    wire s1_lookup = s1_valid & (s1_state == LOOKUP);
    wire lookup_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lookup_req <= 1'b0;
        else if (s1_lookup)
            lookup_req <= 1'b1;
        else if (lookup_done)
            lookup_req <= 1'b0;
    end

    tsr_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (s1_lookup | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (lookup_clock)
    );

    always @(posedge lookup_clock or negedge rst_n) begin
        if (!rst_n) begin
            lookup_port    <= 3'd0;
            lookup_pid     <= 13'd0;
            lookup_payload <= 1'b0;
        end else begin
            lookup_port    <= s1_port;
            lookup_pid     <= header[s1_port][20:8];
            lookup_payload <= header[s1_port][4];
        end
    end

    // CONFIGURATION WORDS
    wire s1_config = s1_valid & s1_pop & (s1_state == CONFIG);
    wire cfg_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_valid <= 1'b0;
        else if (s1_config)
            cfg_valid <= 1'b1;
        else if (cfg_ready)
            cfg_valid <= 1'b0;
    end

    tsr_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (s1_config | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (cfg_clock)
    );

    always @(posedge cfg_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_port  <= 3'd0;
            cfg_word  <= 32'd0;
            cfg_first <= 1'b0;
            cfg_abort <= 1'b0;
        end else begin
            cfg_port  <= s1_port;
            cfg_word  <= s1_data;
            cfg_first <= (s1_index == 6'd1);
            cfg_abort <= (s1_type == 2'd3);
        end
    end

    // PSI WORDS
    wire s1_psi_head = s1_valid & (s1_state == PSI_HEAD);
    wire s1_psi_word = s1_valid & s1_pop & (s1_state == PSI);
    wire psi_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            psi_valid <= 1'b0;
        else if (s1_psi_head | s1_psi_word)
            psi_valid <= 1'b1;
        else if (psi_ready)
            psi_valid <= 1'b0;
    end

    tsr_clock_gate u_psi_gate (
        .clk         (clk),
        .enable      (s1_psi_head | s1_psi_word | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (psi_clock)
    );

    always @(posedge psi_clock or negedge rst_n) begin
        if (!rst_n) begin
            psi_port  <= 3'd0;
            psi_pid   <= 13'd0;
            psi_word  <= 32'd0;
            psi_first <= 1'b0;
            psi_last  <= 1'b0;
            psi_abort <= 1'b0;
        end else begin
            psi_port  <= s1_port;
            psi_pid   <= header[s1_port][20:8];
            psi_word  <= s1_psi_head ? header[s1_port] : s1_data;
            psi_first <= s1_psi_head;
            psi_last  <= s1_psi_word & (s1_type == 2'd2);
            psi_abort <= s1_psi_word & (s1_type == 2'd3);
        end
    end

    // PACKET BUFFER WRITES
    wire s1_head  = s1_valid & (s1_state == DATA_HEAD);
    wire s1_write = (s1_valid & s1_pop & (s1_state == DATA) & ~s1_type[0]) | s1_head;
    wire s1_end   = s1_valid & s1_pop & (s1_state == DATA) & (s1_type == 2'd2);
    wire wr_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wr_valid <= 1'b0;
        else if (s1_write)
            wr_valid <= 1'b1;
        else if (wr_ready)
            wr_valid <= 1'b0;
    end

    tsr_clock_gate u_wr_gate (
        .clk         (clk),
        .enable      (s1_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wr_clock)
    );

    always @(posedge wr_clock or negedge rst_n) begin
        if (!rst_n) begin
            wr_bank  <= 2'd0;
            wr_addr  <= {BUFFER_BITS{1'b0}};
            wr_lower <= 1'b0;
            wr_data  <= 32'd0;
            wr_last  <= 1'b0;
        end else begin
            wr_bank  <= s1_head ? 2'd0 : s1_index[2:1];
            wr_addr  <= s1_base + (s1_head ? {BUFFER_BITS{1'b0}} : {{(BUFFER_BITS - 3){1'b0}}, s1_index[5:3]});
            wr_lower <= ~s1_head & s1_index[0];
            wr_data  <= s1_head ? header[s1_port] : s1_data;
            wr_last  <= s1_end;
        end
    end

    // ENQUEUE
    // The descriptor goes out only after the packet's last half word has been taken.
    wire enq_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enq_valid <= 1'b0;
            enq_hold  <= 1'b0;
        end else if (s1_end) begin
            enq_hold <= 1'b1;
        end else if (enq_hold && wr_valid && wr_ready && wr_last) begin
            enq_hold  <= 1'b0;
            enq_valid <= 1'b1;
        end else if (enq_ready) begin
            enq_valid <= 1'b0;
        end
    end

    tsr_clock_gate u_enq_gate (
        .clk         (clk),
        .enable      (s1_end | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (enq_clock)
    );

    always @(posedge enq_clock or negedge rst_n) begin
        if (!rst_n) begin
            enq_slot   <= {SLOT_BITS{1'b0}};
            enq_output <= 1'b0;
            enq_queue  <= 6'd0;
            enq_stamp  <= 24'd0;
            enq_pcr    <= 1'b0;
        end else begin
            enq_slot   <= s1_slot;
            enq_output <= output_b[s1_port];
            enq_queue  <= queue[s1_port];
            enq_stamp  <= stamp[s1_port];
            enq_pcr    <= pcr[s1_port];
        end
    end

endmodule
