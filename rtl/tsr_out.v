// Output port: packet frame, PSI and null packets, PCR correction and pad registers.
module tsr_out #(
    parameter  OUTPUT      = 0,
    parameter  SLOTS       = 85,
    localparam SLOT_BITS   = $clog2(SLOTS + 1),
    localparam BUFFER_BITS = $clog2(6 * SLOTS)
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   phase,
    output reg          grant,
    input  wire [1:0]   kind,
    input  wire [SLOT_BITS-1:0] slot,
    input  wire [23:0]  stamp,
    input  wire         pcr,
    input  wire [2:0]   region,
    input  wire [23:0]  now,
    input  wire [103:0] region_pid,
    output reg          rd,
    output reg  [1:0]   rd_bank,
    output reg  [BUFFER_BITS-1:0] rd_addr,
    input  wire [63:0]  rd_data,
    output reg          sec_rd,
    output wire [7:0]   sec_rd_addr,
    input  wire [31:0]  sec_rd_data,
    output wire [3:0]   busy,
    output reg          free_valid,
    output wire [SLOT_BITS-1:0] free_slot,
    input  wire [2:0]   status_in,
    output wire         byte_clock,
    output wire [7:0]   pad_data_out,
    output wire         pad_valid_out,
    output wire         pad_sync_out,
    output wire [2:0]   pad_status_out
);

    localparam [1:0]  KIND_DATA     = 2'd1;
    localparam [1:0]  KIND_PSI      = 2'd2;
    localparam [23:0] DEPART_OFFSET = 24'd7;

    // Output A starts its frame so that frame cycle 0 falls in buffer phase 0,
    // output B one phase later.
    localparam [1:0]  START_PHASE   = (OUTPUT == 0) ? 2'd2 : 2'd3;

    // FRAME COUNTER
    // Frame cycle f is 2 next_byte - 2 + byte_phase (mod 376). The pad
    // registers load byte next_byte at the end of every cycle with byte_phase
    // high, and the grant is high in frame cycle 367.
    reg       running;
    reg       byte_phase;
    reg [7:0] next_byte;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running    <= 1'b0;
            byte_phase <= 1'b0;
            next_byte  <= 8'd0;
            grant      <= 1'b0;
        end else if (!running) begin
            if (phase == START_PHASE) begin
                running    <= 1'b1;
                byte_phase <= 1'b1;
                next_byte  <= 8'd184;
                grant      <= 1'b1;
            end
        end else begin
            byte_phase <= ~byte_phase;
            if (byte_phase)
                next_byte <= (next_byte == 8'd187) ? 8'd0 : next_byte + 8'd1;
            grant <= ~byte_phase & (next_byte == 8'd184);
        end
    end

    // GRANTED PACKET
    reg  [1:0]  packet_kind;
    reg         packet_pcr;
    reg  [SLOT_BITS-1:0] packet_slot;
    reg  [2:0]  packet_region;
    reg  [12:0] packet_pid;
    reg  [3:0]  packet_cc;
    reg  [31:0] region_cc;             // 4 bits per region
    integer     cc_region;
    reg  [1:0]  send_kind;             // kind of the packet at the pads
    reg         sending;
    wire        packet_clock;

    // Packet fields
    tsr_clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (grant | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (packet_clock)
    );

    always @(posedge packet_clock or negedge rst_n) begin
        if (!rst_n) begin
            packet_kind   <= 2'd0;
            packet_pcr    <= 1'b0;
            packet_slot   <= {SLOT_BITS{1'b0}};
            packet_region <= 3'd0;
            packet_pid    <= 13'd0;
            packet_cc     <= 4'd0;
        end else begin
            packet_kind   <= kind;
            packet_pcr    <= pcr;
            packet_slot   <= slot;
            packet_region <= region;
            packet_pid    <= (region == 3'd0) ? 13'd0 : region_pid[13 * region +: 13];
            packet_cc     <= region_cc[4 * region +: 4];
        end
    end

    // Continuity counters and send state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_cc <= 32'd0;
            send_kind <= 2'd0;
            sending   <= 1'b0;
        end else begin
            if (grant) begin
                for (cc_region = 0; cc_region < 8; cc_region = cc_region + 1) begin
                    if (kind == KIND_PSI && region == cc_region)
                        region_cc[4 * cc_region +: 4] <= region_cc[4 * cc_region +: 4] + 4'd1;
                end
            end
            if (byte_phase && next_byte == 8'd0) begin
                send_kind <= packet_kind;
                sending   <= 1'b1;
            end
        end
    end

    // PACKET BUFFER READS
    // Words 0 and 1 are read in frame cycles 368 and 372, ahead of the PCR
    // bytes, and word i from 2 to 23 in frame cycle 16 (i - 1).
    reg  [2:0]  rd_delay;
    reg  [63:0] word_even;
    reg  [63:0] word_odd;
    wire        word1_time;
    wire        word_time;
    wire        word_even_clock;
    wire        word_odd_clock;

    assign word1_time = byte_phase & (next_byte == 8'd186);
    assign word_time  = byte_phase & (next_byte[2:0] == 3'd0) &
                        (next_byte >= 8'd8) & (next_byte <= 8'd176);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd       <= 1'b0;
            rd_bank  <= 2'd0;
            rd_addr  <= {BUFFER_BITS{1'b0}};
            rd_delay <= 3'd0;
        end else begin
            rd_delay <= {rd_delay[1:0], rd};
            if (grant) begin
                rd      <= (kind == KIND_DATA);
                rd_bank <= 2'd0;
                rd_addr <= {slot, 2'b00} + {1'b0, slot, 1'b0};
            end else if (word1_time || word_time) begin
                rd      <= word1_time ? (packet_kind == KIND_DATA) : (send_kind == KIND_DATA);
                rd_bank <= rd_bank + 2'd1;
                if (rd_bank == 2'd3)
                    rd_addr <= rd_addr + 1'b1;
            end else begin
                rd <= 1'b0;
            end
        end
    end

    // Word registers
    tsr_clock_gate u_word_even_gate (
        .clk         (clk),
        .enable      ((rd_delay[2] & ~rd_bank[0]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_even_clock)
    );

    tsr_clock_gate u_word_odd_gate (
        .clk         (clk),
        .enable      ((rd_delay[2] & rd_bank[0]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_odd_clock)
    );

    always @(posedge word_even_clock or negedge rst_n) begin
        if (!rst_n)
            word_even <= 64'd0;
        else
            word_even <= rd_data;
    end

    always @(posedge word_odd_clock or negedge rst_n) begin
        if (!rst_n)
            word_odd <= 64'd0;
        else
            word_odd <= rd_data;
    end

    // SLOT RETURN
    // Word 23 is taken at the start of frame cycle 356.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            free_valid <= 1'b0;
        else
            free_valid <= byte_phase & (next_byte == 8'd178) & (send_kind == KIND_DATA);
    end

    assign free_slot = packet_slot;

    // SECTION READS
    // Section word w is read in frame cycle 8 w + 4 and feeds packet bytes
    // 4 w + 5 to 4 w + 8. The region stays busy from the grant until the first
    // read slot after the last word.
    reg         sec_active;
    reg  [4:0]  sec_index;
    reg  [2:0]  sec_delay;
    reg  [31:0] sec_word;
    reg  [7:0]  section_end;           // first packet byte after the section
    wire        sec_time;
    wire [5:0]  sec_number;
    wire [11:0] section_length;
    reg  [7:0]  section_size;
    wire [7:0]  section_bytes;
    wire        sec_word_clock;
    wire        section_clock;

    assign sec_time       = byte_phase & (next_byte[1:0] == 2'd2) & (next_byte <= 8'd130);
    assign sec_number     = next_byte[7:2];
    assign section_length = sec_word[19:8];
    assign section_bytes  = (section_length > 12'd125) ? 8'd128 : section_length[7:0] + 8'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sec_active <= 1'b0;
            sec_rd     <= 1'b0;
            sec_index  <= 5'd0;
            sec_delay  <= 3'd0;
        end else begin
            sec_delay <= {sec_delay[1:0], sec_rd};
            sec_rd    <= 1'b0;
            if (grant) begin
                sec_active <= (kind == KIND_PSI);
            end else if (sec_time && sec_active) begin
                if (sec_number == 6'd0 || {sec_number, 2'b00} < section_size) begin
                    sec_rd    <= 1'b1;
                    sec_index <= sec_number[4:0];
                end else begin
                    sec_active <= 1'b0;
                end
            end
        end
    end

    // Section word
    tsr_clock_gate u_sec_word_gate (
        .clk         (clk),
        .enable      (sec_delay[2] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sec_word_clock)
    );

    always @(posedge sec_word_clock or negedge rst_n) begin
        if (!rst_n)
            sec_word <= 32'd0;
        else
            sec_word <= sec_rd_data;
    end

    // Section size and end
    tsr_clock_gate u_section_gate (
        .clk         (clk),
        .enable      ((~byte_phase & (next_byte == 8'd5)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (section_clock)
    );

    always @(posedge section_clock or negedge rst_n) begin
        if (!rst_n) begin
            section_end  <= 8'd0;
            section_size <= 8'd0;
        end else begin
            section_size <= section_bytes;
            section_end  <= section_bytes + 8'd5;
        end
    end

    assign sec_rd_addr = {packet_region, sec_index};
    assign busy        = {sec_active, packet_region};

    // PCR DIVIDER
    // R is taken at the grant, its low half in that cycle and its high half
    // as the divider loads. It is divided by 300 by restoring division, two
    // quotient bits a cycle in frame cycles 369 to 375 and 0, so quotient and
    // remainder are ready for the second load of word 1. Every remainder is
    // below 300, so the subtractions are done modulo 512.
    reg  [12:0] residence_low;         // with the carry into the high half
    reg  [11:0] depart_high;
    reg  [11:0] arrival_high;
    wire [11:0] residence_high;
    reg  [8:0]  div_remainder;
    reg  [15:0] div_quotient;
    reg         div_load;
    wire [10:0] div_partial;
    reg  [1:0]  div_digit;
    reg  [8:0]  div_rest;
    wire        div_step;
    wire        residence_clock;
    wire        div_clock;

    assign residence_high = depart_high + ~arrival_high + {11'd0, residence_low[12]};
    assign div_partial    = {div_remainder, div_quotient[15:14]};
    assign div_step    = (next_byte == 8'd185) ? byte_phase :
                         (next_byte == 8'd1)   ? ~byte_phase :
                         (next_byte == 8'd186) | (next_byte == 8'd187) | (next_byte == 8'd0);

    always @(*) begin
        if (div_partial >= 11'd900) begin
            div_digit = 2'd3;
            div_rest  = div_partial[8:0] - 9'd388;
        end else if (div_partial >= 11'd600) begin
            div_digit = 2'd2;
            div_rest  = div_partial[8:0] - 9'd88;
        end else if (div_partial >= 11'd300) begin
            div_digit = 2'd1;
            div_rest  = div_partial[8:0] - 9'd300;
        end else begin
            div_digit = 2'd0;
            div_rest  = div_partial[8:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            div_load <= 1'b0;
        else
            div_load <= grant;
    end

    // Residence count
    tsr_clock_gate u_residence_gate (
        .clk         (clk),
        .enable      (grant | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (residence_clock)
    );

    always @(posedge residence_clock or negedge rst_n) begin
        if (!rst_n) begin
            residence_low <= 13'd0;
            depart_high   <= 12'd0;
            arrival_high  <= 12'd0;
        end else begin
            // now + ~stamp + 1 + DEPART_OFFSET is now - stamp + DEPART_OFFSET
            residence_low <= {1'b0, now[11:0]} + {1'b0, ~stamp[11:0]} + {1'b0, DEPART_OFFSET[11:0]} + 13'd1;
            depart_high   <= now[23:12];
            arrival_high  <= stamp[23:12];
        end
    end

    // Divider registers
    tsr_clock_gate u_div_gate (
        .clk         (clk),
        .enable      (div_load | div_step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (div_clock)
    );

    always @(posedge div_clock or negedge rst_n) begin
        if (!rst_n) begin
            div_remainder <= 9'd0;
            div_quotient  <= 16'd0;
        end else if (div_load) begin
            div_remainder <= {1'b0, residence_high[11:4]};
            div_quotient  <= {residence_high[3:0], residence_low[11:0]};
        end else begin
            div_remainder <= div_rest;
            div_quotient  <= {div_quotient[13:0], div_digit};
        end
    end

    // PCR CORRECTION
    // ext' = ext + R mod 300 and base' = base + (ext + R) / 300, in four
    // stages from frame cycle 0, ready in frame cycle 5. The first stage is
    // loaded only while word 1 is new, because word 2 replaces word 0 in
    // frame cycle 20. The new extension is below 300, so it is taken modulo
    // 512. The base is added in halves of 17 and 16 bits.
    reg         pcr_correct;
    reg  [9:0]  pcr_sum;
    reg  [17:0] pcr_low_sum;
    reg  [15:0] pcr_high;
    reg  [1:0]  pcr_carry;
    reg  [8:0]  pcr_ext;
    reg         pcr_low_carry;
    reg  [32:0] pcr_base;
    wire        pcr_present;
    wire        pcr_sum_clock;

    assign pcr_present = packet_pcr & (send_kind == KIND_DATA) &
                         word_even[37] & (word_even[31:24] >= 8'd7) & word_even[20];

    // First stage
    tsr_clock_gate u_pcr_sum_gate (
        .clk         (clk),
        .enable      ((next_byte == 8'd1) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pcr_sum_clock)
    );

    always @(posedge pcr_sum_clock or negedge rst_n) begin
        if (!rst_n) begin
            pcr_correct <= 1'b0;
            pcr_sum     <= 10'd0;
            pcr_low_sum <= 18'd0;
            pcr_high    <= 16'd0;
        end else begin
            pcr_correct <= pcr_present;
            pcr_sum     <= {1'b0, word_odd[40:32]} + {1'b0, div_remainder};
            pcr_low_sum <= {1'b0, word_odd[63:47]} + {2'd0, div_quotient};
            pcr_high    <= word_even[15:0];
        end
    end

    // Later stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pcr_carry     <= 2'd0;
            pcr_ext       <= 9'd0;
            pcr_low_carry <= 1'b0;
            pcr_base      <= 33'd0;
        end else begin
            if (pcr_sum >= 10'd600) begin
                pcr_carry <= 2'd2;
                pcr_ext   <= pcr_sum[8:0] - 9'd88;
            end else if (pcr_sum >= 10'd300) begin
                pcr_carry <= 2'd1;
                pcr_ext   <= pcr_sum[8:0] - 9'd300;
            end else begin
                pcr_carry <= 2'd0;
                pcr_ext   <= pcr_sum[8:0];
            end
            {pcr_low_carry, pcr_base[16:0]} <= {1'b0, pcr_low_sum[16:0]} + {16'd0, pcr_carry};
            pcr_base[32:17] <= pcr_high + {15'd0, pcr_low_sum[17]} + {15'd0, pcr_low_carry};
        end
    end

    // BYTE SELECT
    reg  [7:0]  data_byte;
    reg  [7:0]  pcr_byte;
    reg  [7:0]  psi_byte;
    reg  [7:0]  null_byte;
    reg  [7:0]  byte_value;
    reg  [7:0]  section_byte;
    wire [63:0] data_word;
    wire        pcr_window;

    assign data_word  = next_byte[3] ? word_odd : word_even;
    assign pcr_window = pcr_correct & (next_byte >= 8'd6) & (next_byte <= 8'd11);

    always @(*) begin
        case (next_byte[2:0])
            3'd0:    data_byte = data_word[63:56];
            3'd1:    data_byte = data_word[55:48];
            3'd2:    data_byte = data_word[47:40];
            3'd3:    data_byte = data_word[39:32];
            3'd4:    data_byte = data_word[31:24];
            3'd5:    data_byte = data_word[23:16];
            3'd6:    data_byte = data_word[15:8];
            default: data_byte = data_word[7:0];
        endcase

        case (next_byte[3:0])
            4'd6:    pcr_byte = pcr_base[32:25];
            4'd7:    pcr_byte = pcr_base[24:17];
            4'd8:    pcr_byte = pcr_base[16:9];
            4'd9:    pcr_byte = pcr_base[8:1];
            4'd10:   pcr_byte = {pcr_base[0], word_odd[46:41], pcr_ext[8]};
            default: pcr_byte = pcr_ext[7:0];
        endcase

        case (next_byte[1:0])
            2'd1:    section_byte = sec_word[31:24];
            2'd2:    section_byte = sec_word[23:16];
            2'd3:    section_byte = sec_word[15:8];
            default: section_byte = sec_word[7:0];
        endcase

        case (next_byte)
            8'd1:    psi_byte = {3'b010, packet_pid[12:8]};
            8'd2:    psi_byte = packet_pid[7:0];
            8'd3:    psi_byte = {4'b0001, packet_cc};
            8'd4:    psi_byte = 8'h00;
            default: psi_byte = (next_byte < section_end) ? section_byte : 8'hFF;
        endcase

        case (next_byte)
            8'd1:    null_byte = 8'h1F;
            8'd3:    null_byte = 8'h10;
            default: null_byte = 8'hFF;
        endcase

        if (next_byte == 8'd0)
            byte_value = 8'h47;
        else if (send_kind == KIND_DATA)
            byte_value = pcr_window ? pcr_byte : data_byte;
        else if (send_kind == KIND_PSI)
            byte_value = psi_byte;
        else
            byte_value = null_byte;
    end

    // PAD REGISTERS
    // Loaded only at the end of a byte_phase cycle, half a core cycle after the
    // byte clock rises, so the pads change in the middle of the receiver's window.
    reg  [7:0] pad_data;
    reg        pad_valid;
    reg        pad_sync;
    reg  [2:0] pad_status;
    wire       byte_valid;

    assign byte_valid = sending | (next_byte == 8'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_data  <= 8'd0;
            pad_valid <= 1'b0;
            pad_sync  <= 1'b0;
        end else if (byte_phase) begin
            pad_data  <= byte_valid ? byte_value : 8'd0;
            pad_valid <= byte_valid;
            pad_sync  <= (next_byte == 8'd0);
        end
    end

    // Only output A drives status pins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pad_status <= 3'd0;
        else if (byte_phase)
            pad_status <= status_in;
    end

    assign pad_data_out   = pad_data;
    assign pad_valid_out  = pad_valid;
    assign pad_sync_out   = pad_sync;
    assign pad_status_out = (OUTPUT == 0) ? pad_status : 3'd0;

    // BYTE CLOCK
    // The divider copies byte_phase on the falling edge, so the byte clock
    // rises half a cycle before every pad load.
    reg byte_clock_div;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            byte_clock_div <= 1'b0;
        else
            byte_clock_div <= byte_phase;
    end

    tsr_clock_mask u_byte_clock (
        .clk       (byte_clock_div),
        .test_mode (test_mode),
        .clk_out   (byte_clock)
    );

endmodule
