// Scheduler: per-output queues, earliest deadline search, PSI insertion and null fill.
module tsr_sched #(
    parameter  QUEUES    = 32,
    parameter  SLOTS     = 85,
    localparam SLOT_BITS = $clog2(SLOTS + 1)
) (
    input  wire        clk,
    // The descriptor input registers clear on rst_n synchronously, as SRAM inputs must.
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        scan_en,
    input  wire        enq_valid,
    input  wire [SLOT_BITS-1:0] enq_slot,
    input  wire        enq_output,
    input  wire [5:0]  enq_queue,
    input  wire [23:0] enq_stamp,
    input  wire        enq_pcr,
    output wire        enq_ready,
    input  wire        budget_we,
    input  wire        budget_output,
    input  wire [5:0]  budget_queue,
    input  wire [15:0] budget_value,
    input  wire [15:0] psi_interval_a,
    input  wire [15:0] psi_interval_b,
    // Only bit 0 of now is used, since each tick of the count toggles it.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0] now,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0] region_ready,
    input  wire        a_grant,
    output wire [1:0]  a_kind,
    output wire [SLOT_BITS-1:0] a_slot,
    output wire [23:0] a_stamp,
    output wire        a_pcr,
    output wire [2:0]  a_region,
    input  wire        b_grant,
    output wire [1:0]  b_kind,
    output wire [SLOT_BITS-1:0] b_slot,
    output wire [23:0] b_stamp,
    output wire        b_pcr,
    output wire [2:0]  b_region
);

    // Queue i of output o is entry o * QUEUES + i.
    localparam       ENTRIES      = 2 * QUEUES;
    localparam [6:0] QUEUES_INDEX = QUEUES[6:0];
    localparam [6:0] LAST_INDEX   = QUEUES_INDEX - 7'd1;
    localparam [5:0] LAST_QUEUE   = LAST_INDEX[5:0];
    localparam       SPARE        = 64 - QUEUES;

    localparam [1:0] KIND_NULL = 2'd0;
    localparam [1:0] KIND_DATA = 2'd1;
    localparam [1:0] KIND_PSI  = 2'd2;

    localparam [2:0] OP_IDLE  = 3'd0;
    localparam [2:0] OP_FETCH = 3'd1;
    localparam [2:0] OP_LINK  = 3'd2;
    localparam [2:0] OP_HEAD  = 3'd3;
    localparam [2:0] OP_NEXT  = 3'd4;
    localparam [2:0] OP_STAMP = 3'd5;

    wire [1:0] grant;
    wire [5:0] best_queue_a;          // chosen queue of each output
    wire [5:0] best_queue_b;

    assign grant = {b_grant, a_grant};

    // QUEUE STATE
    wire [SLOT_BITS*ENTRIES-1:0]  head_all;
    wire [SLOT_BITS*ENTRIES-1:0]  tail_all;
    wire [SLOT_BITS*ENTRIES-1:0]  count_all;
    wire [25*ENTRIES-1:0] stamp_all;         // head PCR bit and stamp, as in the descriptor
    wire [16*ENTRIES-1:0] budget_all;

    // Reads by {output, queue} see zero above the last queue of an output.
    wire [SLOT_BITS*128-1:0]  head_read;
    wire [SLOT_BITS*128-1:0]  tail_read;
    wire [SLOT_BITS*128-1:0]  count_read;
    wire [25*128-1:0] stamp_read;
    wire [16*128-1:0] budget_read;

    assign head_read   = {{(SLOT_BITS * SPARE){1'b0}}, head_all[SLOT_BITS*ENTRIES-1:SLOT_BITS*QUEUES],
                          {(SLOT_BITS * SPARE){1'b0}}, head_all[SLOT_BITS*QUEUES-1:0]};
    assign tail_read   = {{(SLOT_BITS * SPARE){1'b0}}, tail_all[SLOT_BITS*ENTRIES-1:SLOT_BITS*QUEUES],
                          {(SLOT_BITS * SPARE){1'b0}}, tail_all[SLOT_BITS*QUEUES-1:0]};
    assign count_read  = {{(SLOT_BITS * SPARE){1'b0}}, count_all[SLOT_BITS*ENTRIES-1:SLOT_BITS*QUEUES],
                          {(SLOT_BITS * SPARE){1'b0}}, count_all[SLOT_BITS*QUEUES-1:0]};
    assign stamp_read  = {{(25 * SPARE){1'b0}}, stamp_all[25*ENTRIES-1:25*QUEUES],
                          {(25 * SPARE){1'b0}}, stamp_all[25*QUEUES-1:0]};
    assign budget_read = {{(16 * SPARE){1'b0}}, budget_all[16*ENTRIES-1:16*QUEUES],
                          {(16 * SPARE){1'b0}}, budget_all[16*QUEUES-1:0]};

    // Queue update bus, driven by the descriptor operation below.
    reg         update_valid;
    reg         update_head;          // head, its stamp and PCR bit
    reg         update_tail;
    reg  [SLOT_BITS-1:0] update_count;
    reg  [SLOT_BITS-1:0] update_slot;
    reg  [23:0] update_stamp;
    reg         update_pcr;
    reg         op_output;
    reg  [5:0]  op_queue;
    reg  [SLOT_BITS-1:0] op_slot;
    reg  [SLOT_BITS-1:0] op_next;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : queues
            localparam       ENTRY_OUTPUT = (entry >= QUEUES);
            localparam [6:0] ENTRY_INDEX  = entry[6:0];
            localparam [6:0] ENTRY_OFFSET = (entry >= QUEUES) ? QUEUES_INDEX : 7'd0;
            localparam [6:0] ENTRY_NUMBER = ENTRY_INDEX - ENTRY_OFFSET;
            localparam [5:0] ENTRY_QUEUE  = ENTRY_NUMBER[5:0];

            reg  [SLOT_BITS-1:0] head;
            reg  [SLOT_BITS-1:0] tail;
            reg  [SLOT_BITS-1:0] count;
            reg  [24:0] stamp;
            reg  [15:0] budget;
            wire        entry_update;
            wire        budget_write;
            wire        count_clock;
            wire        head_clock;
            wire        tail_clock;
            wire        budget_clock;

            assign entry_update = update_valid & (op_output == ENTRY_OUTPUT) &
                                  (op_queue == ENTRY_QUEUE);
            assign budget_write = budget_we & (budget_output == ENTRY_OUTPUT) &
                                  (budget_queue == ENTRY_QUEUE);

            // Each field group has its own clock gate, so the registers take
            // the update bus without a hold multiplexer. The gates stay open
            // while the reset is low, so these registers see clock edges in
            // reset and start from their reset values even where the reset
            // never had a falling edge (a simulation from a random state).
            tsr_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (entry_update | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (count_clock)
            );

            tsr_clock_gate u_head_gate (
                .clk         (clk),
                .enable      ((entry_update & update_head) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (head_clock)
            );

            tsr_clock_gate u_tail_gate (
                .clk         (clk),
                .enable      ((entry_update & update_tail) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (tail_clock)
            );

            tsr_clock_gate u_budget_gate (
                .clk         (clk),
                .enable      (budget_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (budget_clock)
            );

            always @(posedge count_clock or negedge rst_n) begin
                if (!rst_n)
                    count <= {SLOT_BITS{1'b0}};
                else
                    count <= update_count;
            end

            always @(posedge head_clock or negedge rst_n) begin
                if (!rst_n) begin
                    head  <= {SLOT_BITS{1'b0}};
                    stamp <= 25'd0;
                end else begin
                    head  <= update_slot;
                    stamp <= {update_pcr, update_stamp};
                end
            end

            always @(posedge tail_clock or negedge rst_n) begin
                if (!rst_n)
                    tail <= {SLOT_BITS{1'b0}};
                else
                    tail <= op_slot;
            end

            always @(posedge budget_clock or negedge rst_n) begin
                if (!rst_n)
                    budget <= 16'd1000;
                else
                    budget <= budget_value;
            end

            assign head_all[SLOT_BITS * entry +: SLOT_BITS]     = head;
            assign tail_all[SLOT_BITS * entry +: SLOT_BITS]     = tail;
            assign count_all[SLOT_BITS * entry +: SLOT_BITS]    = count;
            assign stamp_all[25 * entry +: 25]  = stamp;
            assign budget_all[16 * entry +: 16] = budget;
        end
    endgenerate

    // DESCRIPTOR MEMORY
    reg         desc_en;
    reg         desc_we;
    reg  [SLOT_BITS-1:0] desc_addr;
    reg         desc_link;            // write the next slot
    reg         desc_entry;           // write bits 24:0 (PCR bit and stamp)
    reg  [23:0] op_stamp;
    reg         op_pcr;
    wire [24+SLOT_BITS:0] desc_rdata;          // next slot, PCR bit, stamp

    generate
        if (SLOT_BITS == 8) begin : descriptors
            // Bits 47:33 are written as zero and never read.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [47:0] desc_word;
            /* verilator lint_on UNUSEDSIGNAL */

            tsr_sram_256x48 u_desc (
                .clk   (clk),
                .en    (desc_en),
                .we    (desc_we),
                .addr  (desc_addr),
                .wdata ({15'd0, op_slot, op_pcr, op_stamp}),
                .wmask ({{15{1'b1}}, {8{desc_link}}, {25{desc_entry}}}),
                .rdata (desc_word)
            );

            assign desc_rdata = desc_word[32:0];
        end else begin : descriptors
            tsr_sram_256x32 u_desc (
                .clk   (clk),
                .en    (desc_en),
                .we    (desc_we),
                .addr  ({1'b0, desc_addr}),
                .wdata ({op_slot, op_pcr, op_stamp}),
                .wmask ({{7{desc_link}}, {25{desc_entry}}}),
                .rdata (desc_rdata)
            );
        end
    endgenerate

    // DESCRIPTOR OPERATIONS
    // One operation at a time. A dequeue reads the head's descriptor for the
    // next slot and then the next slot's descriptor for its stamp. An
    // enqueue writes the new descriptor and, behind a tail, links it. The
    // queue's count, head and tail are fetched into registers first, to keep
    // the wide entry multiplexer off the update bus.
    reg  [2:0]  op_state;
    reg  [1:0]  op_wait;
    reg         op_enqueue;
    reg  [SLOT_BITS-1:0] op_count;
    reg  [SLOT_BITS-1:0] op_head;
    reg  [SLOT_BITS-1:0] op_tail;
    reg  [1:0]  dequeue_pending;
    reg  [5:0]  dequeue_queue_a;
    reg  [5:0]  dequeue_queue_b;
    wire        op_idle;

    assign op_idle   = (op_state == OP_IDLE);
    assign enq_ready = op_idle & (dequeue_pending == 2'b00);

    always @(*) begin
        update_valid = 1'b0;
        update_head  = 1'b0;
        update_tail  = 1'b0;
        update_count = op_count;
        update_slot  = op_slot;
        update_stamp = op_stamp;
        update_pcr   = op_pcr;
        case (op_state)
            OP_LINK: begin
                update_valid = 1'b1;
                update_tail  = 1'b1;
                update_head  = (op_count == 0);
                update_count = op_count + 1'b1;
            end
            OP_HEAD: begin
                update_valid = (op_count <= 1);
                update_count = {SLOT_BITS{1'b0}};
            end
            OP_STAMP: begin
                update_valid = (op_wait == 2'd2);
                update_head  = 1'b1;
                update_count = op_count - 1'b1;
                update_slot  = op_next;
                update_stamp = desc_rdata[23:0];
                update_pcr   = desc_rdata[24];
            end
            default: begin
                update_valid = 1'b0;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_state        <= OP_IDLE;
            op_wait         <= 2'd0;
            op_enqueue      <= 1'b0;
            op_count        <= {SLOT_BITS{1'b0}};
            op_head         <= {SLOT_BITS{1'b0}};
            op_tail         <= {SLOT_BITS{1'b0}};
            op_output       <= 1'b0;
            op_queue        <= 6'd0;
            op_next         <= {SLOT_BITS{1'b0}};
            dequeue_pending <= 2'b00;
            dequeue_queue_a <= 6'd0;
            dequeue_queue_b <= 6'd0;
        end else begin
            if (a_grant && a_kind == KIND_DATA) begin
                dequeue_pending[0] <= 1'b1;
                dequeue_queue_a    <= best_queue_a;
            end
            if (b_grant && b_kind == KIND_DATA) begin
                dequeue_pending[1] <= 1'b1;
                dequeue_queue_b    <= best_queue_b;
            end
            case (op_state)
                OP_IDLE: begin
                    op_wait <= 2'd0;
                    if (dequeue_pending[0]) begin
                        dequeue_pending[0] <= 1'b0;
                        op_enqueue <= 1'b0;
                        op_output  <= 1'b0;
                        op_queue   <= dequeue_queue_a;
                        op_state   <= OP_FETCH;
                    end else if (dequeue_pending[1]) begin
                        dequeue_pending[1] <= 1'b0;
                        op_enqueue <= 1'b0;
                        op_output  <= 1'b1;
                        op_queue   <= dequeue_queue_b;
                        op_state   <= OP_FETCH;
                    end else if (enq_valid) begin
                        op_enqueue <= 1'b1;
                        op_output  <= enq_output;
                        op_queue   <= enq_queue;
                        op_state   <= OP_FETCH;
                    end
                end
                OP_FETCH: begin
                    op_count <= count_read[SLOT_BITS * {op_output, op_queue} +: SLOT_BITS];
                    op_head  <= head_read[SLOT_BITS * {op_output, op_queue} +: SLOT_BITS];
                    op_tail  <= tail_read[SLOT_BITS * {op_output, op_queue} +: SLOT_BITS];
                    op_state <= op_enqueue ? OP_LINK : OP_HEAD;
                end
                OP_LINK: begin
                    op_state <= OP_IDLE;
                end
                OP_HEAD: begin
                    op_state <= (op_count <= 1) ? OP_IDLE : OP_NEXT;
                end
                OP_NEXT: begin
                    op_wait <= op_wait + 2'd1;
                    if (op_wait == 2'd2) begin
                        op_wait  <= 2'd0;
                        op_next  <= desc_rdata[24+SLOT_BITS:25];
                        op_state <= OP_STAMP;
                    end
                end
                default: begin
                    op_wait <= op_wait + 2'd1;
                    if (op_wait == 2'd2)
                        op_state <= OP_IDLE;
                end
            endcase
        end
    end

    // The descriptor is read two cycles after its address is loaded, so each
    // read waits in OP_NEXT and OP_STAMP until op_wait reaches 2.
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_en    <= 1'b0;
            desc_we    <= 1'b0;
            desc_addr  <= {SLOT_BITS{1'b0}};
            desc_link  <= 1'b0;
            desc_entry <= 1'b0;
            op_slot    <= {SLOT_BITS{1'b0}};
            op_stamp   <= 24'd0;
            op_pcr     <= 1'b0;
        end else begin
            desc_en <= 1'b0;

            // Each access belongs to its own op_state.
            if (op_idle && dequeue_pending == 2'b00 && enq_valid) begin
                desc_en    <= 1'b1;
                desc_we    <= 1'b1;
                desc_addr  <= enq_slot;
                desc_link  <= 1'b0;
                desc_entry <= 1'b1;
                op_slot    <= enq_slot;
                op_stamp   <= enq_stamp;
                op_pcr     <= enq_pcr;
            end

            if (op_state == OP_LINK && op_count != 0) begin
                desc_en    <= 1'b1;
                desc_we    <= 1'b1;
                desc_addr  <= op_tail;
                desc_link  <= 1'b1;
                desc_entry <= 1'b0;
            end

            if (op_state == OP_HEAD && op_count > 1) begin
                desc_en   <= 1'b1;
                desc_we   <= 1'b0;
                desc_addr <= op_head;
            end

            if (op_state == OP_NEXT && op_wait == 2'd2) begin
                desc_en   <= 1'b1;
                desc_we   <= 1'b0;
                desc_addr <= desc_rdata[24+SLOT_BITS:25];
            end
        end
    end

    // PSI TIMERS
    // One microsecond is 27 ticks of now. A due PSI packet waits for a ready
    // region; a second expiry in that time is not counted.
    reg         tick_previous;
    reg  [4:0]  tick_count;
    reg  [15:0] psi_count_a;
    reg  [15:0] psi_count_b;
    reg  [1:0]  psi_due;
    wire        tick;
    wire        microsecond;

    assign tick        = now[0] ^ tick_previous;
    assign microsecond = tick & (tick_count == 5'd26);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_previous <= 1'b0;
            tick_count    <= 5'd0;
            psi_count_a   <= 16'd0;
            psi_count_b   <= 16'd0;
            psi_due       <= 2'b00;
        end else begin
            tick_previous <= now[0];
            if (tick)
                tick_count <= microsecond ? 5'd0 : tick_count + 5'd1;

            if (a_grant && a_kind == KIND_PSI)
                psi_due[0] <= 1'b0;
            if (psi_interval_a == 16'd0) begin
                psi_count_a <= 16'd0;
                psi_due[0]  <= 1'b0;
            end else if (microsecond) begin
                if (psi_count_a + 16'd1 >= psi_interval_a) begin
                    psi_count_a <= 16'd0;
                    psi_due[0]  <= 1'b1;
                end else begin
                    psi_count_a <= psi_count_a + 16'd1;
                end
            end

            if (b_grant && b_kind == KIND_PSI)
                psi_due[1] <= 1'b0;
            if (psi_interval_b == 16'd0) begin
                psi_count_b <= 16'd0;
                psi_due[1]  <= 1'b0;
            end else if (microsecond) begin
                if (psi_count_b + 16'd1 >= psi_interval_b) begin
                    psi_count_b <= 16'd0;
                    psi_due[1]  <= 1'b1;
                end else begin
                    psi_count_b <= psi_count_b + 16'd1;
                end
            end
        end
    end

    // EDF SEARCH AND CHOICE
    wire [11:0] best_queue_all;
    wire [2*SLOT_BITS-1:0] best_head_all;
    wire [47:0] best_stamp_all;
    wire [1:0]  best_pcr_all;
    wire [1:0]  best_valid;
    wire [1:0]  psi_valid;
    wire [5:0]  psi_region_all;

    assign best_queue_a = best_queue_all[5:0];
    assign best_queue_b = best_queue_all[11:6];

    genvar port;
    generate
        for (port = 0; port < 2; port = port + 1) begin : outputs
            // Scan pipeline: sample a queue, add its budget, compare.
            reg  [5:0]  scan;

            reg         sample_valid;
            reg  [5:0]  sample_queue;
            reg  [SLOT_BITS-1:0] sample_head;
            reg  [23:0] sample_stamp;
            reg         sample_pcr;
            reg  [15:0] sample_budget;
            reg         deadline_valid;
            reg  [5:0]  deadline_queue;
            reg  [SLOT_BITS-1:0] deadline_head;
            reg  [23:0] deadline_stamp;
            reg         deadline_pcr;
            reg  [23:0] deadline;
            reg         best;
            reg  [5:0]  best_queue;
            reg  [SLOT_BITS-1:0] best_head;
            reg  [23:0] best_stamp;
            reg         best_pcr;
            reg  [23:0] best_deadline;
            reg         round_valid;          // earliest head of the scan round so far
            reg  [5:0]  round_queue;
            reg  [SLOT_BITS-1:0] round_head;
            reg  [23:0] round_stamp;
            reg         round_pcr;
            reg  [23:0] round_deadline;
            reg         psi_choice;
            reg  [2:0]  psi_region;
            reg  [2:0]  last_region;
            wire        scan_dequeuing;
            wire        port_bit;
            wire [5:0]  pending_queue;
            wire        data_grant;
            wire        earlier;
            wire        take;
            wire        round_start;
            wire        round_earlier;
            wire        round_take;
            wire        round_clock;
            wire        best_clock;
            wire [7:0]  ready;
            wire [15:0] ready_twice;
            wire [7:0]  ready_rotated;
            wire [2:0]  first_region;
            reg  [2:0]  ready_offset;

            // Only a queue that is being dequeued is left out of the search,
            // because its registers still hold the granted head. A queue that
            // is being enqueued keeps its head and takes part.
            assign pending_queue  = (port == 0) ? dequeue_queue_a : dequeue_queue_b;
            assign port_bit       = (port != 0);
            assign scan_dequeuing = (!op_idle && !op_enqueue && op_output == port_bit && op_queue == scan) ||
                                    (dequeue_pending[port] && pending_queue == scan);
            assign data_grant     = grant[port] & best & ~psi_choice;

            // Bit 23 of deadline - best_deadline, the wrap-aware "before".
            assign earlier = (deadline[23] ^ best_deadline[23] ^
                              (deadline[22:0] < best_deadline[22:0])) ||
                             (deadline == best_deadline && deadline_queue < best_queue);
            assign take    = deadline_valid && (!best || earlier);

            // Same test against the round
            assign round_earlier = (deadline[23] ^ round_deadline[23] ^
                                    (deadline[22:0] < round_deadline[22:0])) ||
                                   (deadline == round_deadline && deadline_queue < round_queue);
            assign round_start   = (deadline_queue == 6'd0);
            assign round_take    = deadline_valid && (round_start || !round_valid || round_earlier);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    scan           <= 6'd0;
                    sample_valid   <= 1'b0;
                    sample_queue   <= 6'd0;
                    sample_head    <= {SLOT_BITS{1'b0}};
                    sample_stamp   <= 24'd0;
                    sample_pcr     <= 1'b0;
                    sample_budget  <= 16'd0;
                    deadline_valid <= 1'b0;
                    deadline_queue <= 6'd0;
                    deadline_head  <= {SLOT_BITS{1'b0}};
                    deadline_stamp <= 24'd0;
                    deadline_pcr   <= 1'b0;
                    deadline       <= 24'd0;
                    best           <= 1'b0;
                    round_valid    <= 1'b0;
                end else begin
                    scan <= (scan == LAST_QUEUE) ? 6'd0 : scan + 6'd1;

                    sample_valid  <= ~data_grant & ~scan_dequeuing &
                                     (count_read[SLOT_BITS * {port_bit, scan} +: SLOT_BITS] != 0);
                    sample_queue  <= scan;
                    sample_head   <= head_read[SLOT_BITS * {port_bit, scan} +: SLOT_BITS];
                    {sample_pcr, sample_stamp} <= stamp_read[25 * {port_bit, scan} +: 25];
                    sample_budget <= budget_read[16 * {port_bit, scan} +: 16];

                    deadline_valid <= sample_valid & ~data_grant;
                    deadline_queue <= sample_queue;
                    deadline_head  <= sample_head;
                    deadline_stamp <= sample_stamp;
                    deadline_pcr   <= sample_pcr;
                    deadline       <= sample_stamp + {4'd0, sample_budget, 4'd0};

                    if (data_grant)
                        round_valid <= 1'b0;
                    else if (round_take)
                        round_valid <= 1'b1;
                    else if (round_start)
                        round_valid <= 1'b0;

                    if (data_grant)
                        best <= 1'b0;
                    else if (take)
                        best <= 1'b1;
                    else if (round_start)
                        best <= round_valid;
                end
            end

            // The choice takes an earlier head at once and is reloaded with
            // the earliest head of the last scan round as a new round starts.
            // A later deadline of the chosen queue itself (a raised budget)
            // waits for that reload, because queues compared before it would
            // otherwise be passed over until the next round.
            tsr_clock_gate u_best_gate (
                .clk         (clk),
                .enable      (take | round_start | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (best_clock)
            );

            always @(posedge best_clock or negedge rst_n) begin
                if (!rst_n) begin
                    best_queue    <= 6'd0;
                    best_head     <= {SLOT_BITS{1'b0}};
                    best_stamp    <= 24'd0;
                    best_pcr      <= 1'b0;
                    best_deadline <= 24'd0;
                end else if (take) begin
                    best_queue    <= deadline_queue;
                    best_head     <= deadline_head;
                    best_stamp    <= deadline_stamp;
                    best_pcr      <= deadline_pcr;
                    best_deadline <= deadline;
                end else begin
                    best_queue    <= round_queue;
                    best_head     <= round_head;
                    best_stamp    <= round_stamp;
                    best_pcr      <= round_pcr;
                    best_deadline <= round_deadline;
                end
            end

            // Round minimum
            tsr_clock_gate u_round_gate (
                .clk         (clk),
                .enable      (round_take | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (round_clock)
            );

            always @(posedge round_clock or negedge rst_n) begin
                if (!rst_n) begin
                    round_queue    <= 6'd0;
                    round_head     <= {SLOT_BITS{1'b0}};
                    round_stamp    <= 24'd0;
                    round_pcr      <= 1'b0;
                    round_deadline <= 24'd0;
                end else begin
                    round_queue    <= deadline_queue;
                    round_head     <= deadline_head;
                    round_stamp    <= deadline_stamp;
                    round_pcr      <= deadline_pcr;
                    round_deadline <= deadline;
                end
            end

            // PSI region after the last one sent, in the order 0 to 7.
            assign ready         = region_ready[8 * port +: 8];
            assign ready_twice   = {ready, ready};
            assign first_region  = last_region + 3'd1;
            assign ready_rotated = ready_twice[{1'b0, first_region} +: 8];

            always @(*) begin
                casez (ready_rotated)
                    8'b???????1: ready_offset = 3'd0;
                    8'b??????10: ready_offset = 3'd1;
                    8'b?????100: ready_offset = 3'd2;
                    8'b????1000: ready_offset = 3'd3;
                    8'b???10000: ready_offset = 3'd4;
                    8'b??100000: ready_offset = 3'd5;
                    8'b?1000000: ready_offset = 3'd6;
                    default:     ready_offset = 3'd7;
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    psi_choice  <= 1'b0;
                    psi_region  <= 3'd0;
                    last_region <= 3'd7;
                end else begin
                    psi_choice <= psi_due[port] & (ready != 8'd0) & ~(grant[port] & psi_choice);
                    psi_region <= first_region + ready_offset;
                    if (grant[port] && psi_choice)
                        last_region <= psi_region;
                end
            end

            assign best_queue_all[6 * port +: 6]  = best_queue;
            assign best_head_all[SLOT_BITS * port +: SLOT_BITS]   = best_head;
            assign best_stamp_all[24 * port +: 24] = best_stamp;
            assign best_pcr_all[port]             = best_pcr;
            assign best_valid[port]               = best;
            assign psi_valid[port]                = psi_choice;
            assign psi_region_all[3 * port +: 3]  = psi_region;
        end
    endgenerate

    assign a_kind   = psi_valid[0] ? KIND_PSI : (best_valid[0] ? KIND_DATA : KIND_NULL);
    assign a_slot   = best_head_all[SLOT_BITS-1:0];
    assign a_stamp  = best_stamp_all[23:0];
    assign a_pcr    = best_pcr_all[0];
    assign a_region = psi_region_all[2:0];
    assign b_kind   = psi_valid[1] ? KIND_PSI : (best_valid[1] ? KIND_DATA : KIND_NULL);
    assign b_slot   = best_head_all[2*SLOT_BITS-1:SLOT_BITS];
    assign b_stamp  = best_stamp_all[47:24];
    assign b_pcr    = best_pcr_all[1];
    assign b_region = psi_region_all[5:3];

endmodule
