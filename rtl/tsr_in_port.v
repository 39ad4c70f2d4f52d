// Serial transport stream receiver with a Gray-pointer word FIFO into the core clock.
module tsr_in_port (
    input  wire        in_clk,
    input  wire        in_data,
    input  wire        in_valid,
    input  wire        in_sync,
    input  wire        chip_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        soft_reset,
    input  wire        core_ready,
    output wire        soft_reset_ack,
    input  wire        fifo_pop,
    output wire        fifo_valid,
    output wire [33:0] fifo_word,
    output wire        byte10_seen,
    output wire        locked
);

    // INPUT DOMAIN RESET AND CONTROLS
    wire in_rst_n;
    wire ready_in;
    wire soft_in;
    reg  reset_request;                // core side, four-phase with ack_in

    tsr_reset_sync u_reset (
        .clk        (in_clk),
        .rst_n      (chip_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (in_rst_n)
    );

    tsr_sync u_ready_sync (
        .clk   (in_clk),
        .rst_n (in_rst_n),
        .d     (core_ready),
        .q     (ready_in)
    );

    tsr_sync u_request_sync (
        .clk   (in_clk),
        .rst_n (in_rst_n),
        .d     (reset_request),
        .q     (soft_in)
    );

    // RECEIVER
    reg        active;                 // a packet is being counted
    reg        accept;                 // its words go into the FIFO
    reg        written;                // its first word is in the FIFO
    reg        abort_pending;
    reg        locked_in;
    reg        byte10_toggle;
    reg        ack_in;
    reg [10:0] bit_count;
    reg [30:0] shift;
    reg [3:0]  write_bin;
    reg [3:0]  write_gray;
    wire [3:0] read_gray_in;

    wire        bit_taken   = in_valid & ~in_sync & active;
    wire        start       = in_valid & in_sync;
    wire [31:0] word        = {shift, in_data};
    wire        word_end    = bit_taken & (bit_count[4:0] == 5'd31);
    wire        header_end  = bit_taken & (bit_count == 11'd7);
    wire        header_bad  = header_end & (word[7:0] != 8'h47);
    wire        packet_end  = bit_taken & (bit_count == 11'd1503);
    wire        byte10_end  = bit_taken & accept & (bit_count == 11'd87);
    wire        full        = (write_gray == {~read_gray_in[3:2], read_gray_in[1:0]});
    wire        word_write  = word_end & accept & ~abort_pending & ~full;
    wire        word_lost   = word_end & accept & (abort_pending | full);
    wire        abort_write = abort_pending & ~full;
    wire        abort_set   = (start & active & accept & written) | (word_lost & written);
    wire        fifo_write  = word_write | abort_write;

    wire [5:0]  word_index  = bit_count[10:5];
    wire [1:0]  word_type   = abort_write ? 2'd3 :
                              (word_index == 6'd0) ? 2'd1 :
                              (word_index == 6'd46) ? 2'd2 : 2'd0;
    wire [3:0]  write_next  = write_bin + 4'd1;

    always @(posedge in_clk or negedge in_rst_n) begin
        if (!in_rst_n)
            shift <= 31'd0;
        else if (in_valid)
            shift <= word[30:0];
    end

    always @(posedge in_clk or negedge in_rst_n) begin
        if (!in_rst_n) begin
            active        <= 1'b0;
            accept        <= 1'b0;
            written       <= 1'b0;
            abort_pending <= 1'b0;
            locked_in     <= 1'b0;
            bit_count     <= 11'd0;
            write_bin     <= 4'd0;
            write_gray    <= 4'd0;
            ack_in        <= 1'b0;
        end else if (soft_in) begin
            active        <= 1'b0;
            accept        <= 1'b0;
            written       <= 1'b0;
            abort_pending <= 1'b0;
            locked_in     <= 1'b0;
            bit_count     <= 11'd0;
            write_bin     <= 4'd0;
            write_gray    <= 4'd0;
            ack_in        <= 1'b1;
        end else begin
            ack_in <= 1'b0;

            if (start) begin
                active    <= 1'b1;
                accept    <= ready_in;
                written   <= 1'b0;
                bit_count <= 11'd1;
                if (active)
                    locked_in <= 1'b0;
            end

            if (bit_taken) begin
                bit_count <= bit_count + 11'd1;
                if (header_bad | packet_end) begin
                    active <= 1'b0;
                    accept <= 1'b0;
                end
                if (header_bad)
                    locked_in <= 1'b0;
                if (packet_end)
                    locked_in <= 1'b1;
                if (word_write)
                    written <= 1'b1;
                if (word_lost)
                    accept <= 1'b0;
            end

            if (abort_write)
                abort_pending <= 1'b0;
            else if (abort_set)
                abort_pending <= 1'b1;

            if (fifo_write) begin
                write_bin  <= write_next;
                write_gray <= write_next ^ {1'b0, write_next[3:1]};
            end
        end
    end

    // Soft reset leaves the toggle alone, so the core sees no false byte 10 edge.
    always @(posedge in_clk or negedge in_rst_n) begin
        if (!in_rst_n)
            byte10_toggle <= 1'b0;
        else if (byte10_end & ~soft_in)
            byte10_toggle <= ~byte10_toggle;
    end

    // FIFO STORAGE
    // Each word has its own clock gate, which saves a hold multiplexer per bit.
    wire [33:0] storage [0:7];

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : entry
            wire       entry_clk;
            reg [33:0] entry_word;

            tsr_clock_gate u_gate (
                .clk         (in_clk),
                .enable      (fifo_write & ~soft_in & (write_bin[2:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry_word <= {word_type, word};

            assign storage[i] = entry_word;
        end
    endgenerate

    // CORE SIDE
    wire [3:0] write_gray_core;
    wire       ack_core;
    wire       toggle_core;
    wire       live_core;
    wire       locked_core;
    reg  [3:0] read_bin;
    reg  [3:0] read_gray;
    reg        ack_core_done;
    reg        toggle_seen;

    tsr_sync #(.WIDTH(4)) u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    tsr_sync #(.WIDTH(4)) u_read_sync (
        .clk   (in_clk),
        .rst_n (in_rst_n),
        .d     (read_gray),
        .q     (read_gray_in)
    );

    tsr_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_in),
        .q     (ack_core)
    );

    tsr_sync u_byte10_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (byte10_toggle),
        .q     (toggle_core)
    );

    tsr_sync u_lock_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (locked_in),
        .q     (locked_core)
    );

    // The input side counts only once its own reset has been released. While
    // its clock is stopped its registers have seen no edge, and after a start
    // from a random state they may hold any value until the clock runs.
    tsr_sync u_live_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (in_rst_n),
        .q     (live_core)
    );

    // A new request waits for the last acknowledgement to fall, so a stale ack
    // from a reset that was released a few cycles ago is never taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_request <= 1'b0;
        else if (!soft_reset)
            reset_request <= 1'b0;
        else if (!ack_core)
            reset_request <= 1'b1;
    end

    wire       read_clear = soft_reset & reset_request & ack_core;
    wire       pop        = fifo_pop & fifo_valid;
    wire [3:0] read_next  = read_bin + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
        end else begin
            // read_clear needs soft_reset high and pop needs it low
            if (read_clear) begin
                read_bin  <= 4'd0;
                read_gray <= 4'd0;
            end

            if (pop) begin
                read_bin  <= read_next;
                read_gray <= read_next ^ {1'b0, read_next[3:1]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ack_core_done <= 1'b0;
        else
            ack_core_done <= read_clear & (read_bin == 4'd0) & (write_gray_core == 4'd0);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_core;
    end

    assign soft_reset_ack = ack_core_done & soft_reset;
    assign fifo_valid     = live_core & ~soft_reset & (write_gray_core != read_gray);
    assign fifo_word      = storage[read_bin[2:0]];
    assign byte10_seen    = live_core & (toggle_core ^ toggle_seen);
    assign locked         = live_core & locked_core;

endmodule
