// Reassembles one PAT or PMT section per input and checks its CRC-32.
module tsr_psi_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        psi_valid,
    input  wire        psi_first,
    input  wire        psi_last,
    input  wire        psi_abort,
    input  wire [2:0]  psi_port,
    input  wire [12:0] psi_pid,
    input  wire [31:0] psi_word,
    output wire        psi_ready,
    input  wire [7:0]  input_reset,
    output wire [7:0]  input_reset_done,
    output wire        sec_valid,
    output wire [2:0]  sec_port,
    output wire [12:0] sec_pid,
    output wire [9:0]  sec_length,
    input  wire        sec_taken,
    input  wire        rd_req,
    input  wire [6:0]  rd_addr,
    output wire        rd_valid,
    output wire [31:0] rd_data
);

    localparam FREE    = 2'd0;
    localparam COLLECT = 2'd1;
    localparam FULL    = 2'd2;
    localparam READY   = 2'd3;

    // Bit 2 marks the pointer bytes of a start on the open section's PID,
    // which still belong to that section. Without it the mode starts the new
    // section at the same byte.
    localparam IGNORE       = 3'd0;
    localparam CONTINUE     = 3'd1;
    localparam POINTER      = 3'd2;
    localparam SKIP         = 3'd3;
    localparam TAIL_POINTER = 3'd6;
    localparam TAIL         = 3'd7;

    localparam IDLE    = 3'd0;
    localparam LOAD    = 3'd1;
    localparam PREPARE = 3'd2;
    localparam EXECUTE = 3'd3;
    localparam SECOND  = 3'd4;

    integer k;
    integer lane;

    // CRC-32 NEXT STATE
    // The CRC is linear, so each bit after 32 or 8 steps is the parity of the
    // old CRC (with the data added at the top) under a constant mask. Written
    // that way every bit is one balanced XOR tree.
    function [1023:0] crc_matrix;
        input [5:0] steps;
        integer input_bit;
        integer output_bit;
        integer n;
        reg [31:0] c;
        begin
            crc_matrix = 1024'd0;
            for (input_bit = 0; input_bit < 32; input_bit = input_bit + 1) begin
                c = 32'd1 << input_bit;
                for (n = 0; n < steps; n = n + 1)
                    c = {c[30:0], 1'b0} ^ (c[31] ? 32'h04C11DB7 : 32'h0);
                for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1)
                    crc_matrix[32 * output_bit + input_bit] = c[output_bit];
            end
        end
    endfunction

    localparam [1023:0] CRC_WORD = crc_matrix(6'd32);
    localparam [1023:0] CRC_BYTE = crc_matrix(6'd8);

    function [31:0] crc_word;
        input [31:0] crc;
        input [31:0] data;
        integer output_bit;
        begin
            for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1)
                crc_word[output_bit] = ^((crc ^ data) & CRC_WORD[32 * output_bit +: 32]);
        end
    endfunction

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer output_bit;
        begin
            for (output_bit = 0; output_bit < 32; output_bit = output_bit + 1)
                crc_byte[output_bit] = ^((crc ^ {data, 24'd0}) & CRC_BYTE[32 * output_bit +: 32]);
        end
    endfunction

    // Round robin choice after position last.
    function [3:0] rotate_pick;
        input [7:0] request;
        input [2:0] last;
        integer i;
        reg [2:0] index;
        reg       found;
        begin
            found = 1'b0;
            rotate_pick = 4'd0;
            for (i = 1; i <= 8; i = i + 1) begin
                index = last + i[2:0];
                if (!found && request[index]) begin
                    found = 1'b1;
                    rotate_pick = {1'b1, index};
                end
            end
        end
    endfunction

    function [3:0] lowest_pick;
        input [7:0] request;
        integer i;
        begin
            lowest_pick = 4'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (request[i])
                    lowest_pick = {1'b1, i[2:0]};
        end
    endfunction

    // INPUT CONTEXTS
    reg [1:0]  buffer_state [0:7];
    reg [2:0]  packet_mode  [0:7];
    reg [7:0]  skip_count   [0:7];
    reg [12:0] section_pid  [0:7];
    reg [9:0]  byte_count   [0:7];
    reg [11:0] length_field [0:7];
    reg [20:0] timer_start  [0:7];
    reg [12:0] next_pid     [0:7];
    reg [7:0]  next_valid;
    reg [7:0]  expired;
    reg        restart_pending;        // engine timer restart, written a cycle late
    reg [2:0]  restart_port;
    reg [20:0] restart_time;
    reg [7:0]  reset_done;
    reg [20:0] timer_now;

    // ENGINE
    reg [2:0]  engine;
    reg [31:0] word;
    reg [2:0]  word_port;
    reg [12:0] word_pid;
    reg        word_first;
    reg        word_last;
    reg        word_abort;
    reg        word_ignore;

    reg [1:0]  work_state;
    reg [2:0]  work_mode;
    reg [7:0]  work_skip;
    reg [12:0] work_pid;
    reg [9:0]  work_count;
    reg [11:0] work_length;
    reg        work_next_valid;
    reg [12:0] work_next_pid;

    reg        prep_same;
    reg        prep_next_same;
    reg        prep_present;
    reg [2:0]  prep_mode;
    reg [7:0]  prep_skip;
    reg [6:0]  prep_index;
    reg [9:0]  prep_count;
    reg [11:0] prep_length;
    reg [3:0]  prep_mask_first;
    reg [3:0]  prep_mask_second;
    reg [31:0] prep_data;

    // OFFER AND CHECK
    reg        offer_valid;
    reg [2:0]  offer_port;
    reg [12:0] offer_pid;
    reg [9:0]  offer_length;
    reg        take_pending;
    reg [2:0]  take_port;

    reg        check_busy;
    reg        check_live;
    reg [2:0]  check_port;
    reg        check_pid_zero;
    reg [7:0]  check_full_words;
    reg [7:0]  check_words;
    reg [1:0]  check_tail;
    reg [7:0]  check_issue;
    reg [7:0]  check_return;
    reg        check_header_ok;
    reg [31:0] check_crc;
    reg [31:0] check_word;             // a full word on its way to the CRC
    reg        check_word_valid;
    reg [31:0] check_term;
    reg        check_term_valid;
    reg [23:0] check_tail_word;
    reg [1:0]  check_tail_count;
    reg        result_valid;
    reg        result_live;
    reg        result_ok;

    // RAM PORT
    reg        ram_enable0;
    reg        ram_enable1;
    reg        ram_write;
    reg [8:0]  ram_address;
    reg [31:0] ram_data;
    reg [31:0] ram_mask;
    wire [31:0] ram_rdata0;
    wire [31:0] ram_rdata1;

    reg        tag_valid  [0:2];
    reg        tag_reader [0:2];            // 1 = builder, 0 = checker
    reg        tag_ram    [0:2];
    reg        read_busy;

    // EVENT SELECTION
    reg [7:0] reset_request;
    reg [7:0] full_request;
    reg [7:0] ready_request;

    always @* begin
        for (k = 0; k < 8; k = k + 1) begin
            reset_request[k] = input_reset[k] && !reset_done[k] &&
                               !(offer_valid && offer_port == k[2:0]) &&
                               !(take_pending && take_port == k[2:0]);
            full_request[k]  = buffer_state[k] == FULL && !input_reset[k];
            ready_request[k] = buffer_state[k] == READY && !input_reset[k];
        end
    end

    wire [3:0] reset_pick  = lowest_pick(reset_request);
    // An expiry seen in the cycle of a restart is not taken, as the restart clears it.
    wire [7:0] restart_mask = {7'd0, restart_pending} << restart_port;
    wire [3:0] expire_pick  = lowest_pick(expired & ~restart_mask);
    wire [3:0] full_pick   = lowest_pick(full_request);
    wire [3:0] ready_pick  = rotate_pick(ready_request, offer_port);

    wire event_pending = reset_pick[3] || result_valid || take_pending || expire_pick[3];
    wire idle_event    = engine == IDLE && event_pending;
    wire do_reset      = idle_event && reset_pick[3];
    wire do_result     = idle_event && !reset_pick[3] && result_valid;
    wire do_take       = idle_event && !reset_pick[3] && !result_valid && take_pending;
    wire do_expire     = idle_event && !reset_pick[3] && !result_valid && !take_pending;

    assign psi_ready = engine == IDLE && !event_pending;
    wire   accept    = psi_valid && psi_ready;

    // PREPARE
    reg        present;
    reg [1:0]  start_lane;
    reg [2:0]  word_bytes;             // lanes that carry bytes of the section
    reg        starting;
    reg [9:0]  count_after;
    reg [2:0]  mode_after;
    reg [7:0]  skip_after;
    reg [10:0] base;
    reg [10:0] position;
    reg [11:0] length_after;
    reg [3:0]  lane_valid;
    reg [8:0]  first_index;
    reg [1:0]  shift;
    reg [1:0]  source;
    reg        first_in_range;
    reg        second_in_range;
    reg [31:0] rotated;
    reg [3:0]  mask_first;
    reg [3:0]  mask_second;
    reg [7:0]  lane_byte [0:3];

    always @* begin
        present    = 1'b0;
        start_lane = 2'd0;
        word_bytes = 3'd0;
        mode_after = work_mode;
        skip_after = work_skip;
        if (!word_first && !word_abort && !word_ignore) begin
            case (work_mode)
                CONTINUE: begin
                    present    = 1'b1;
                    word_bytes = 3'd4;
                end
                POINTER: begin
                    if (word[31:24] <= 8'd2) begin
                        present    = 1'b1;
                        start_lane = word[25:24] + 2'd1;
                        word_bytes = {1'b0, ~word[25:24]};
                        mode_after = CONTINUE;
                    end else begin
                        skip_after = word[31:24] - 8'd3;
                        mode_after = SKIP;
                    end
                end
                SKIP: begin
                    if (work_skip >= 8'd4) begin
                        skip_after = work_skip - 8'd4;
                    end else begin
                        present    = 1'b1;
                        start_lane = work_skip[1:0];
                        word_bytes = 3'd4 - {1'b0, work_skip[1:0]};
                        mode_after = CONTINUE;
                    end
                end
                // The lanes after the tail are written too. They lie past the
                // end of a complete section, and only word_bytes is counted.
                TAIL_POINTER: begin
                    present    = 1'b1;
                    start_lane = 2'd1;
                    if (word[31:24] <= 8'd2) begin
                        word_bytes = {1'b0, word[25:24]};
                        mode_after = POINTER;
                    end else begin
                        word_bytes = 3'd3;
                        skip_after = word[31:24] - 8'd3;
                        mode_after = TAIL;
                    end
                end
                TAIL: begin
                    present = 1'b1;
                    if (work_skip >= 8'd4) begin
                        word_bytes = 3'd4;
                        skip_after = work_skip - 8'd4;
                    end else begin
                        word_bytes = {1'b0, work_skip[1:0]};
                        mode_after = SKIP;
                    end
                end
                default: begin
                end
            endcase
        end

        // The base follows the mode alone, without the pointer compares, to
        // keep the rotation select short. A word without section bytes writes
        // nothing whatever its base. A section that starts in this word takes
        // no count from the context, and its bytes 1 and 2 replace the old
        // length before the count reaches 3.
        starting = work_mode == POINTER || work_mode == SKIP;
        if (work_mode == TAIL_POINTER)
            base = {1'b0, work_count} - 11'd1;
        else if (!starting)
            base = {1'b0, work_count};
        else if (work_mode == POINTER)
            base = {9'h1FF, ~word[25:24]};
        else
            base = 11'd0 - {9'd0, work_skip[1:0]};

        count_after = (starting ? 10'd0 : work_count) + {7'd0, word_bytes};

        // Bytes 1 and 2 of the section carry section_length.
        length_after = work_length;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_byte[lane] = word[31 - 8 * lane -: 8];
            position        = base + lane[10:0];
            lane_valid[lane] = present && lane[1:0] >= start_lane;
            if (lane_valid[lane] && position == 11'd1)
                length_after[11:8] = lane_byte[lane][3:0];
            if (lane_valid[lane] && position == 11'd2)
                length_after[7:0] = lane_byte[lane];
        end

        // Lane L lands at byte (base + L) mod 4 of word (base + L) / 4.
        shift           = base[1:0];
        first_index     = base[10:2];
        first_in_range  = !first_index[8] && !first_index[7];
        second_in_range = first_index[8] || (!first_index[7] && first_index[6:0] != 7'd127);
        for (lane = 0; lane < 4; lane = lane + 1) begin
            source = lane[1:0] - shift;
            rotated[31 - 8 * lane -: 8] = lane_byte[source];
            mask_first[3 - lane]        = lane[1:0] >= shift && lane_valid[source] && first_in_range;
            mask_second[3 - lane]       = lane[1:0] < shift && lane_valid[source] && second_in_range;
        end
    end

    // EXECUTE
    reg [1:0]  state_new;
    reg [2:0]  mode_new;
    reg [12:0] pid_new;
    reg [9:0]  count_new;
    reg [11:0] length_new;
    reg        next_valid_new;
    reg [12:0] next_pid_new;
    reg        restart_timer;
    reg        retry;
    reg        known;
    reg        too_long;
    reg        complete;

    always @* begin
        state_new      = work_state;
        mode_new       = prep_mode;
        pid_new        = work_pid;
        count_new      = prep_count;
        length_new     = prep_length;
        next_valid_new = work_next_valid;
        next_pid_new   = work_next_pid;
        restart_timer  = 1'b0;
        retry          = 1'b0;
        known          = prep_count >= 10'd3;
        too_long       = prep_present && known && prep_length > 12'd509;
        complete       = prep_present && known && {2'b00, prep_count} >= prep_length + 12'd3;

        if (word_abort) begin
            mode_new = IGNORE;
            if (work_mode != IGNORE)
                state_new = FREE;
        end else if (word_first) begin
            mode_new = IGNORE;
            if (word[5:4] == 2'b01) begin
                if (!word[22]) begin
                    if (work_state == COLLECT && prep_same)
                        mode_new = CONTINUE;
                end else if (work_state == COLLECT && prep_same) begin
                    mode_new      = TAIL_POINTER;
                    restart_timer = 1'b1;
                end else if (work_state == FREE && (!work_next_valid || prep_next_same)) begin
                    state_new      = COLLECT;
                    mode_new       = POINTER;
                    pid_new        = word_pid;
                    count_new      = 10'd0;
                    length_new     = 12'd0;
                    next_valid_new = 1'b0;
                    restart_timer  = 1'b1;
                end else if (!work_next_valid) begin
                    next_valid_new = 1'b1;
                    next_pid_new   = word_pid;
                end
            end
        end else if (work_mode[2]) begin
            // Tail of the open section
            // A section still open at the new start fails, and the word is
            // prepared again as the start of the next one.
            if (complete && !too_long) begin
                state_new = FULL;
                mode_new  = IGNORE;
                if (!work_next_valid) begin
                    next_valid_new = 1'b1;
                    next_pid_new   = word_pid;
                end
            end else if (too_long || !prep_mode[2]) begin
                if ((!work_next_valid || prep_next_same) && !(word_last && prep_mode[2])) begin
                    mode_new       = {1'b0, prep_mode[1:0]};
                    next_valid_new = 1'b0;
                    retry          = !prep_mode[2];
                end else begin
                    state_new = FREE;
                    mode_new  = IGNORE;
                end
            end else if (word_last) begin
                state_new = FREE;
                mode_new  = IGNORE;
            end
        end else begin
            if (too_long) begin
                state_new = FREE;
                mode_new  = IGNORE;
            end else if (complete) begin
                state_new = FULL;
                mode_new  = IGNORE;
            end
            if (word_last) begin
                if (mode_new == POINTER || mode_new == SKIP)
                    state_new = FREE;
                mode_new = IGNORE;
            end
        end

        // The wait for the remembered PID starts when the buffer is freed.
        if (state_new == FREE && work_state != FREE && next_valid_new)
            restart_timer = 1'b1;
    end

    // ENGINE SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine <= IDLE;
        end else begin
            case (engine)
                IDLE: begin
                    if (accept)
                        engine <= LOAD;
                end
                LOAD: begin
                    engine <= PREPARE;
                end
                PREPARE: begin
                    engine <= EXECUTE;
                end
                EXECUTE: begin
                    if (retry)
                        engine <= LOAD;
                    else if (prep_mask_second != 4'd0)
                        engine <= SECOND;
                    else
                        engine <= IDLE;
                end
                default: begin
                    engine <= IDLE;
                end
            endcase
        end
    end

    // Accepted word
    wire word_clock;

    tsr_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            word        <= 32'd0;
            word_port   <= 3'd0;
            word_pid    <= 13'd0;
            word_first  <= 1'b0;
            word_last   <= 1'b0;
            word_abort  <= 1'b0;
            word_ignore <= 1'b0;
        end else begin
            word        <= psi_word;
            word_port   <= psi_port;
            word_pid    <= psi_pid;
            word_first  <= psi_first;
            word_last   <= psi_last;
            word_abort  <= psi_abort;
            word_ignore <= input_reset[psi_port];
        end
    end

    // Context of the word's input
    wire work_clock;

    tsr_clock_gate u_work_gate (
        .clk         (clk),
        .enable      ((engine == LOAD) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (work_clock)
    );

    always @(posedge work_clock or negedge rst_n) begin
        if (!rst_n) begin
            work_state      <= FREE;
            work_mode       <= IGNORE;
            work_skip       <= 8'd0;
            work_pid        <= 13'd0;
            work_count      <= 10'd0;
            work_length     <= 12'd0;
            work_next_valid <= 1'b0;
            work_next_pid   <= 13'd0;
        end else begin
            work_state      <= buffer_state[word_port];
            work_mode       <= packet_mode[word_port];
            work_skip       <= skip_count[word_port];
            work_pid        <= section_pid[word_port];
            work_count      <= byte_count[word_port];
            work_length     <= length_field[word_port];
            work_next_valid <= next_valid[word_port];
            work_next_pid   <= next_pid[word_port];
        end
    end

    // Prepared write
    wire prep_clock;

    tsr_clock_gate u_prep_gate (
        .clk         (clk),
        .enable      ((engine == PREPARE) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (prep_clock)
    );

    always @(posedge prep_clock or negedge rst_n) begin
        if (!rst_n) begin
            prep_same        <= 1'b0;
            prep_next_same   <= 1'b0;
            prep_present     <= 1'b0;
            prep_mode        <= IGNORE;
            prep_skip        <= 8'd0;
            prep_index       <= 7'd0;
            prep_count       <= 10'd0;
            prep_length      <= 12'd0;
            prep_mask_first  <= 4'd0;
            prep_mask_second <= 4'd0;
            prep_data        <= 32'd0;
        end else begin
            prep_same        <= word_pid == work_pid;
            prep_next_same   <= word_pid == work_next_pid;
            prep_present     <= present;
            prep_mode        <= mode_after;
            prep_skip        <= skip_after;
            prep_index       <= base[8:2];
            prep_count       <= count_after;
            prep_length      <= length_after;
            prep_data        <= rotated;
            prep_mask_first  <= mask_first;
            prep_mask_second <= mask_second;
        end
    end

    // CONTEXT UPDATES
    // A timer restart of the engine is written one cycle late with the time
    // of its own cycle, which takes the section checks off the timer load.
    // Other events of that next cycle come after it and win.
    wire [2:0] reset_port  = reset_pick[2:0];
    wire [2:0] expire_port = expire_pick[2:0];
    wire       write_back  = engine == EXECUTE && !word_ignore;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_pending <= 1'b0;
            restart_port    <= 3'd0;
            restart_time    <= 21'd0;
        end else begin
            restart_pending <= write_back & restart_timer;
            restart_port    <= word_port;
            restart_time    <= timer_now;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                buffer_state[k] <= FREE;
                packet_mode[k]  <= IGNORE;
            end
            next_valid <= 8'd0;
            expired    <= 8'd0;
            reset_done <= 8'd0;
            timer_now  <= 21'd0;
        end else begin
            timer_now <= timer_now + 21'd1;
            for (k = 0; k < 8; k = k + 1) begin
                if (!input_reset[k])
                    reset_done[k] <= 1'b0;
                if ((buffer_state[k] == COLLECT || (buffer_state[k] == FREE && next_valid[k])) &&
                    timer_now == timer_start[k])
                    expired[k] <= 1'b1;

                if (restart_pending && restart_port == k[2:0])
                    expired[k] <= 1'b0;

                if (write_back && word_port == k[2:0]) begin
                    buffer_state[k] <= state_new;
                    packet_mode[k]  <= mode_new;
                    next_valid[k]   <= next_valid_new;
                end

                if (do_reset && reset_port == k[2:0]) begin
                    buffer_state[k] <= FREE;
                    packet_mode[k]  <= IGNORE;
                    next_valid[k]   <= 1'b0;
                    expired[k]      <= 1'b0;
                    reset_done[k]   <= 1'b1;
                end

                if (do_result && check_port == k[2:0] && result_live && buffer_state[k] == FULL) begin
                    buffer_state[k] <= result_ok ? READY : FREE;
                    if (!result_ok && next_valid[k])
                        expired[k] <= 1'b0;
                end

                if (do_take && take_port == k[2:0]) begin
                    buffer_state[k] <= FREE;
                    if (next_valid[k])
                        expired[k] <= 1'b0;
                end

                if (do_expire && expire_port == k[2:0]) begin
                    expired[k] <= 1'b0;
                    if (buffer_state[k] == COLLECT) begin
                        buffer_state[k] <= FREE;
                        packet_mode[k]  <= IGNORE;
                    end else if (buffer_state[k] == FREE) begin
                        next_valid[k] <= 1'b0;
                    end
                end
            end
        end
    end

    assign input_reset_done = reset_done & input_reset;

    // CONTEXT CLOCK GATES
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : inputs
            wire context_write;
            wire timer_restart;
            wire timer_reload;
            wire context_clock;
            wire timer_clock;

            assign context_write = write_back && word_port == port;
            assign timer_restart = restart_pending && restart_port == port;
            assign timer_reload  = next_valid[port] &&
                                   ((do_result && check_port == port && result_live &&
                                     buffer_state[port] == FULL && !result_ok) ||
                                    (do_take && take_port == port) ||
                                    (do_expire && expire_port == port && buffer_state[port] == COLLECT));

            tsr_clock_gate u_context_gate (
                .clk         (clk),
                .enable      (context_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (context_clock)
            );

            // Every reload writes timer_now and comes after the late restart,
            // so the restart time is taken only in a cycle without a reload.
            tsr_clock_gate u_timer_gate (
                .clk         (clk),
                .enable      (timer_restart | timer_reload | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (timer_clock)
            );

            always @(posedge context_clock or negedge rst_n) begin
                if (!rst_n) begin
                    skip_count[port]   <= 8'd0;
                    section_pid[port]  <= 13'd0;
                    byte_count[port]   <= 10'd0;
                    length_field[port] <= 12'd0;
                    next_pid[port]     <= 13'd0;
                end else begin
                    skip_count[port]   <= prep_skip;
                    section_pid[port]  <= pid_new;
                    byte_count[port]   <= count_new;
                    length_field[port] <= length_new;
                    next_pid[port]     <= next_pid_new;
                end
            end

            always @(posedge timer_clock or negedge rst_n) begin
                if (!rst_n)
                    timer_start[port] <= 21'd0;
                else
                    timer_start[port] <= timer_reload ? timer_now : restart_time;
            end
        end
    endgenerate

    // OFFER TO THE BUILDER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid  <= 1'b0;
            take_pending <= 1'b0;
            take_port    <= 3'd0;
        end else begin
            if (offer_valid) begin
                if (sec_taken) begin
                    offer_valid  <= 1'b0;
                    take_pending <= 1'b1;
                    take_port    <= offer_port;
                end
            end else if (!take_pending && ready_pick[3]) begin
                offer_valid  <= 1'b1;
            end
            if (do_take)
                take_pending <= 1'b0;
        end
    end

    // Offered section
    // The found bit of the round robin is the OR of its requests. The enable
    // takes the OR directly, so that it does not pass through the rotation.
    wire offer_load = !offer_valid && !take_pending && ready_request != 8'd0;
    wire offer_clock;

    tsr_clock_gate u_offer_gate (
        .clk         (clk),
        .enable      (offer_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (offer_clock)
    );

    always @(posedge offer_clock or negedge rst_n) begin
        if (!rst_n) begin
            offer_port   <= 3'd7;
            offer_pid    <= 13'd0;
            offer_length <= 10'd0;
        end else begin
            offer_port   <= ready_pick[2:0];
            offer_pid    <= section_pid[ready_pick[2:0]];
            offer_length <= length_field[ready_pick[2:0]][9:0] + 10'd3;
        end
    end

    assign sec_valid  = offer_valid;
    assign sec_port   = offer_port;
    assign sec_pid    = offer_pid;
    assign sec_length = offer_length;

    // RAM ARBITRATION
    wire write_first  = engine == EXECUTE && prep_mask_first != 4'd0;
    wire write_second = engine == SECOND;
    wire ram_writing  = write_first || write_second;
    wire read_request = rd_req && offer_valid && !read_busy;
    wire read_grant   = !ram_writing && read_request;
    wire check_want   = check_busy && check_issue < check_words;
    wire check_grant  = !ram_writing && !read_request && check_want;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable0 <= 1'b0;
            ram_enable1 <= 1'b0;
        end else begin
            ram_enable0 <= (ram_writing && !word_port[2]) ||
                           (read_grant && !offer_port[2]) ||
                           (check_grant && !check_port[2]);
            ram_enable1 <= (ram_writing && word_port[2]) ||
                           (read_grant && offer_port[2]) ||
                           (check_grant && check_port[2]);
        end
    end

    always @(posedge clk) begin
        ram_write <= ram_writing;
        ram_data  <= prep_data;
        if (write_first) begin
            ram_address <= {word_port[1:0], prep_index};
            ram_mask    <= {{8{prep_mask_first[3]}}, {8{prep_mask_first[2]}},
                            {8{prep_mask_first[1]}}, {8{prep_mask_first[0]}}};
        end else if (write_second) begin
            ram_address <= {word_port[1:0], prep_index + 7'd1};
            ram_mask    <= {{8{prep_mask_second[3]}}, {8{prep_mask_second[2]}},
                            {8{prep_mask_second[1]}}, {8{prep_mask_second[0]}}};
        end else if (read_grant) begin
            ram_address <= {offer_port[1:0], rd_addr};
            ram_mask    <= 32'd0;
        end else begin
            ram_address <= {check_port[1:0], check_issue[6:0]};
            ram_mask    <= 32'd0;
        end
    end

    tsr_sram_512x32 u_ram0 (
        .clk   (clk),
        .en    (ram_enable0),
        .we    (ram_write),
        .addr  (ram_address),
        .wdata (ram_data),
        .wmask (ram_mask),
        .rdata (ram_rdata0)
    );

    tsr_sram_512x32 u_ram1 (
        .clk   (clk),
        .en    (ram_enable1),
        .we    (ram_write),
        .addr  (ram_address),
        .wdata (ram_data),
        .wmask (ram_mask),
        .rdata (ram_rdata1)
    );

    // READ RETURN
    // Data is in the wrapper's read register two cycles after the request registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 3; k = k + 1) begin
                tag_valid[k]  <= 1'b0;
                tag_reader[k] <= 1'b0;
                tag_ram[k]    <= 1'b0;
            end
            read_busy <= 1'b0;
        end else begin
            tag_valid[0]  <= read_grant || check_grant;
            tag_reader[0] <= read_grant;
            tag_ram[0]    <= read_grant ? offer_port[2] : check_port[2];
            for (k = 1; k < 3; k = k + 1) begin
                tag_valid[k]  <= tag_valid[k - 1];
                tag_reader[k] <= tag_reader[k - 1];
                tag_ram[k]    <= tag_ram[k - 1];
            end
            if (read_grant)
                read_busy <= 1'b1;
            else if (rd_valid)
                read_busy <= 1'b0;
        end
    end

    wire [31:0] return_data = tag_ram[2] ? ram_rdata1 : ram_rdata0;
    wire        check_data  = tag_valid[2] && !tag_reader[2];

    assign rd_valid = tag_valid[2] && tag_reader[2];
    assign rd_data  = return_data;

    // CRC CHECK
    wire [9:0] full_total  = length_field[full_pick[2:0]][9:0] + 10'd3;
    wire       check_done  = check_busy && check_return == check_words && !check_word_valid &&
                             !check_term_valid && check_tail_count == 2'd0;
    wire       check_start = !check_busy && !result_valid && full_pick[3];

    // Section under check
    wire check_setup_clock;

    tsr_clock_gate u_check_setup_gate (
        .clk         (clk),
        .enable      (check_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_setup_clock)
    );

    always @(posedge check_setup_clock or negedge rst_n) begin
        if (!rst_n) begin
            check_port       <= 3'd0;
            check_pid_zero   <= 1'b0;
            check_full_words <= 8'd0;
            check_words      <= 8'd0;
            check_tail       <= 2'd0;
        end else begin
            check_port       <= full_pick[2:0];
            check_pid_zero   <= section_pid[full_pick[2:0]] == 13'd0;
            check_full_words <= full_total[9:2];
            check_words      <= full_total[9:2] + {7'd0, full_total[1:0] != 2'd0};
            check_tail       <= full_total[1:0];
        end
    end

    // Read counters
    wire check_issue_clock;
    wire check_return_clock;

    tsr_clock_gate u_check_issue_gate (
        .clk         (clk),
        .enable      (check_start | check_grant | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_issue_clock)
    );

    tsr_clock_gate u_check_return_gate (
        .clk         (clk),
        .enable      (check_start | check_data | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_return_clock)
    );

    always @(posedge check_issue_clock or negedge rst_n) begin
        if (!rst_n)
            check_issue <= 8'd0;
        else
            check_issue <= check_grant ? check_issue + 8'd1 : 8'd0;
    end

    always @(posedge check_return_clock or negedge rst_n) begin
        if (!rst_n)
            check_return <= 8'd0;
        else
            check_return <= check_data ? check_return + 8'd1 : 8'd0;
    end

    // Word and CRC term
    wire check_word_load = check_data && check_return < check_full_words;
    wire check_word_clock;
    wire check_term_clock;

    tsr_clock_gate u_check_word_gate (
        .clk         (clk),
        .enable      (check_word_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_word_clock)
    );

    tsr_clock_gate u_check_term_gate (
        .clk         (clk),
        .enable      (check_word_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (check_term_clock)
    );

    always @(posedge check_word_clock or negedge rst_n) begin
        if (!rst_n)
            check_word <= 32'd0;
        else
            check_word <= return_data;
    end

    always @(posedge check_term_clock or negedge rst_n) begin
        if (!rst_n)
            check_term <= 32'd0;
        else
            check_term <= crc_word(32'd0, check_word);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_busy       <= 1'b0;
            check_live       <= 1'b0;
            check_header_ok  <= 1'b0;
            check_crc        <= 32'hFFFFFFFF;
            check_word_valid <= 1'b0;
            check_term_valid <= 1'b0;
            check_tail_word  <= 24'd0;
            check_tail_count <= 2'd0;
            result_valid     <= 1'b0;
            result_live      <= 1'b0;
            result_ok        <= 1'b0;
        end else begin
            if (check_start) begin
                check_header_ok  <= 1'b1;
                check_crc        <= 32'hFFFFFFFF;
                check_tail_count <= 2'd0;
                // Shorter than a header and CRC fails without a read.
                if (full_total < 10'd12) begin
                    result_valid <= 1'b1;
                    result_live  <= 1'b1;
                    result_ok    <= 1'b0;
                end else begin
                    check_busy <= 1'b1;
                    check_live <= 1'b1;
                end
            end

            // A returned word is registered before its CRC term is formed.
            check_word_valid <= 1'b0;
            check_term_valid <= check_word_valid;

            if (check_data) begin
                if (check_return < check_full_words) begin
                    check_word_valid <= 1'b1;
                end else begin
                    check_tail_word  <= return_data[31:8];
                    check_tail_count <= check_tail;
                end
                if (check_return == 8'd0 &&
                    (return_data[31:24] != (check_pid_zero ? 8'h00 : 8'h02) || !return_data[23]))
                    check_header_ok <= 1'b0;
                if (check_return == 8'd1 &&
                    (!return_data[16] || return_data[15:0] != 16'd0))
                    check_header_ok <= 1'b0;
            end

            if (check_term_valid) begin
                check_crc <= crc_word(check_crc, 32'd0) ^ check_term;
            end else if (check_tail_count != 2'd0 && !check_word_valid) begin
                check_crc        <= crc_byte(check_crc, check_tail_word[23:16]);
                check_tail_word  <= {check_tail_word[15:0], 8'd0};
                check_tail_count <= check_tail_count - 2'd1;
            end

            if (check_done) begin
                check_busy   <= 1'b0;
                result_valid <= 1'b1;
                result_live  <= check_live;
                result_ok    <= check_crc == 32'd0 && check_header_ok;
            end

            if (do_reset && check_busy && check_port == reset_port)
                check_live <= 1'b0;
            if (do_reset && result_valid && check_port == reset_port)
                result_live <= 1'b0;
            if (do_result)
                result_valid <= 1'b0;
        end
    end

endmodule
