// Rebuilds PMT and PAT sections for both outputs and stores them with their CRC-32.
module tsr_psi_build (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         sec_valid,
    input  wire [2:0]   sec_port,
    input  wire [12:0]  sec_pid,
    input  wire [9:0]   sec_length,
    output reg          sec_taken,
    output reg          rd_req,
    output reg  [6:0]   rd_addr,
    input  wire         rd_valid,
    input  wire [31:0]  rd_data,
    output reg          flow_req,
    output wire [2:0]   flow_port,
    output reg  [12:0]  flow_pid,
    input  wire         flow_done,
    input  wire         flow_hit,
    // Only the output, region, kind, new PID and programme fields are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  flow_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]  tsid_a,
    input  wire [15:0]  tsid_b,
    input  wire [1:0]   phase,
    output reg          section_overflow,
    output wire [15:0]  region_ready,
    output wire [207:0] region_pid,
    input  wire         a_rd,
    input  wire [7:0]   a_rd_addr,
    output wire [31:0]  a_rd_data,
    input  wire         b_rd,
    input  wire [7:0]   b_rd_addr,
    output wire [31:0]  b_rd_data,
    input  wire [3:0]   a_busy,
    input  wire [3:0]   b_busy
);

    localparam IDLE           = 5'd0;
    localparam PMT_FLOW       = 5'd1;
    localparam PMT_HEAD       = 5'd2;
    localparam PMT_PCR        = 5'd3;
    localparam LOCK_CLEAR     = 5'd4;
    localparam LOCK_WAIT      = 5'd5;
    localparam PMT_WORD1      = 5'd6;
    localparam PMT_WORD2      = 5'd7;
    localparam PMT_INFO       = 5'd8;
    localparam ES_HEAD        = 5'd9;
    localparam ES_FLOW        = 5'd10;
    localparam ES_EMIT        = 5'd11;
    localparam ES_DESC        = 5'd12;
    localparam PMT_FLUSH      = 5'd13;
    localparam PMT_END        = 5'd14;
    localparam PMT_WORD0      = 5'd15;
    localparam PAT_SCAN       = 5'd16;
    localparam PAT_FLOW       = 5'd17;
    localparam PAT_REMOVE     = 5'd18;
    localparam PAT_WORD0      = 5'd19;
    localparam PAT_WORD1      = 5'd20;
    localparam PAT_ENTRY      = 5'd21;
    localparam FINISH_DRAIN   = 5'd22;
    localparam FINISH_READ    = 5'd23;
    localparam FINISH_VERSION = 5'd24;
    localparam FINISH_CRC     = 5'd25;
    localparam FINISH_CRC_LOW = 5'd26;
    localparam FINISH_DONE    = 5'd27;
    localparam RELEASE        = 5'd28;

    // Cycles between clearing a region's ready bit and trusting the busy lock.
    localparam LOCK_CYCLES = 5'd31;

    integer i;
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

    // PMT regions 1 to 7 of output A, then of output B.
    function [3:0] table_slot;
        input       output_select;
        input [2:0] region_number;
        begin
            table_slot = {1'b0, region_number} - 4'd1 + (output_select ? 4'd7 : 4'd0);
        end
    endfunction

    // REGION STATE
    reg        ready        [0:15];
    reg        stored       [0:15];
    reg [4:0]  version      [0:15];
    reg [31:0] content_crc  [0:15];
    reg [12:0] stored_pid   [0:13];

    // PAT TABLE
    reg        entry_valid   [0:13];
    reg [2:0]  entry_input   [0:13];
    reg [15:0] entry_program [0:13];
    reg [12:0] entry_pid     [0:13];
    reg [13:0] touched;
    reg [1:0]  pat_stale;                   // a table entry of that output changed
    reg [15:0] tsid_used_a;
    reg [15:0] tsid_used_b;
    reg        refresh;                     // PAT rewrite without an input section

    // SECTION CONTEXT
    reg [4:0]  step;
    reg        pat_mode;
    reg        dry_run;
    reg        overflow_pending;
    reg [2:0]  port;
    reg [9:0]  content_end;
    reg [9:0]  pat_last_start;              // last byte where a 4-byte PAT entry fits
    reg [9:0]  es_last_start;               // last byte where a 5-byte stream header fits
    reg [6:0]  last_word;
    reg        target_output;
    reg [2:0]  target_region;
    reg [12:0] pmt_new_pid;
    reg [15:0] pmt_program;
    reg [7:0]  version_base;
    reg [3:0]  syntax_bits;
    reg [7:0]  byte6;
    reg [7:0]  byte7;
    reg [2:0]  pcr_reserved;
    reg [12:0] pcr_pid;
    reg [7:0]  byte10;
    reg [7:0]  byte11;
    reg [9:0]  info_end;
    reg [9:0]  desc_end;
    reg [2:0]  field_count;
    reg [7:0]  es_type;
    reg [7:0]  es_pid_high;
    reg [7:0]  es_pid_low;
    reg [7:0]  es_length_high;
    reg [7:0]  es_length_low;
    reg        es_keep;
    reg [12:0] es_new_pid;
    reg [15:0] pat_program;
    reg [4:0]  lock_count;
    reg [2:0]  entry_region;
    reg [4:0]  entry_word;
    reg [6:0]  content_length;
    reg        second_pass;

    // INPUT FETCH
    reg [9:0]  in_pos;
    reg        fetching;
    reg        slot_valid [0:1];
    reg [6:0]  slot_index [0:1];
    reg [31:0] slot_data  [0:1];
    reg        fetch_slot;

    // OUTPUT ASSEMBLY
    reg [9:0]  out_pos;
    reg [31:0] out_word;
    reg        write_valid;
    reg [4:0]  write_word;
    reg [31:0] write_data;
    reg [3:0]  write_mask;

    // READ-BACK CRC
    reg        crc_busy;
    reg [5:0]  crc_issue;
    reg [5:0]  crc_return;
    reg [5:0]  crc_words;
    reg [5:0]  crc_full;
    reg [1:0]  crc_tail;
    reg [31:0] crc;
    reg [31:0] crc_term;
    reg        crc_term_valid;
    reg [23:0] crc_tail_word;
    reg [1:0]  crc_tail_count;

    // SECTION MEMORY PORT
    reg        ram_enable;
    reg        ram_write;
    reg [8:0]  ram_address;
    reg [31:0] ram_data;
    reg [31:0] ram_mask;
    wire [31:0] ram_rdata;
    reg        own_read [0:2];

    // FLOW ENTRY FIELDS
    wire [12:0] entry_new_pid = flow_entry[46:34];
    wire        entry_output  = flow_entry[33];
    wire [2:0]  entry_area    = flow_entry[29:27];
    wire [1:0]  entry_kind    = flow_entry[26:25];
    wire [15:0] entry_number  = flow_entry[19:4];

    assign flow_port = port;

    // FETCH SLOTS
    wire [6:0] want_word  = in_pos[8:2];
    wire [6:0] ahead_word = want_word + 7'd1;
    wire hit0   = slot_valid[0] && slot_index[0] == want_word;
    wire hit1   = slot_valid[1] && slot_index[1] == want_word;
    wire cover0_want  = slot_index[0] == want_word  && (slot_valid[0] || (rd_req && !fetch_slot));
    wire cover1_want  = slot_index[1] == want_word  && (slot_valid[1] || (rd_req && fetch_slot));
    wire cover0_ahead = slot_index[0] == ahead_word && (slot_valid[0] || (rd_req && !fetch_slot));
    wire cover1_ahead = slot_index[1] == ahead_word && (slot_valid[1] || (rd_req && fetch_slot));
    wire        in_have = hit0 || hit1;
    wire [31:0] in_data = hit0 ? slot_data[0] : slot_data[1];
    reg  [7:0]  in_byte;

    always @* begin
        case (in_pos[1:0])
            2'd0:    in_byte = in_data[31:24];
            2'd1:    in_byte = in_data[23:16];
            2'd2:    in_byte = in_data[15:8];
            default: in_byte = in_data[7:0];
        endcase
    end

    // BUSY LOCK
    wire blocked = target_output ? (b_busy[3] && b_busy[2:0] == target_region)
                                 : (a_busy[3] && a_busy[2:0] == target_region);

    wire builder_slot = phase[1];
    wire write_grant  = builder_slot && write_valid && !blocked;
    wire read_grant   = builder_slot && !write_valid && crc_busy && crc_issue < crc_words;

    // An entry that starts is known to fit, so only its first byte is compared.
    wire pat_entry_fits = field_count != 3'd0 || in_pos <= pat_last_start;
    wire es_entry_fits  = field_count != 3'd0 || in_pos <= es_last_start;

    // EMISSION
    reg        emit;
    reg [7:0]  emit_byte;
    reg        consume;
    wire       can_emit = !(out_pos[1:0] == 2'd3 && write_valid && !dry_run);

    wire [12:0] desc_sum = {3'd0, in_pos} + {1'b0, es_length_high[3:0], es_length_low};
    wire [12:0] info_sum = 13'd12 + {1'b0, byte10[3:0], byte11};
    wire [9:0]  total_out = out_pos + 10'd4;
    wire [6:0]  last_index = sec_length[8:2] - {6'd0, sec_length[1:0] == 2'd0};
    wire [11:0] pmt_length = {2'd0, total_out} - 12'd3;

    always @* begin
        emit      = 1'b0;
        emit_byte = in_byte;
        consume   = 1'b0;
        case (step)
            PMT_INFO: begin
                if (in_pos < info_end && in_have && can_emit) begin
                    emit    = 1'b1;
                    consume = 1'b1;
                end
            end
            ES_DESC: begin
                if (es_keep && in_pos < desc_end && in_have && can_emit) begin
                    emit    = 1'b1;
                    consume = 1'b1;
                end
            end
            ES_EMIT: begin
                if (es_keep && can_emit) begin
                    emit = 1'b1;
                    case (field_count)
                        3'd0:    emit_byte = es_type;
                        3'd1:    emit_byte = {es_pid_high[7:5], es_new_pid[12:8]};
                        3'd2:    emit_byte = es_new_pid[7:0];
                        3'd3:    emit_byte = es_length_high;
                        default: emit_byte = es_length_low;
                    endcase
                end
            end
            PMT_HEAD: begin
                consume = in_have;
            end
            PAT_SCAN: begin
                consume = in_have && pat_entry_fits;
            end
            ES_HEAD: begin
                consume = in_have && es_entry_fits;
            end
            default: begin
            end
        endcase
    end

    // PAT GENERATION
    reg [2:0]  pat_count;
    reg [31:0] pat_entry_data;
    reg        pat_entry_valid;
    wire [15:0] tsid = target_output ? tsid_b : tsid_a;
    reg  [13:0] removal;

    // A PAT is rewritten when its entries or its TSID changed, or when it has none yet.
    wire need_a    = pat_stale[0] || !stored[0] || tsid_a != tsid_used_a;
    wire need_b    = pat_stale[1] || !stored[8] || tsid_b != tsid_used_b;
    wire refresh_a = stored[0] && tsid_a != tsid_used_a;
    wire refresh_b = stored[8] && tsid_b != tsid_used_b;

    always @* begin
        for (i = 0; i < 14; i = i + 1)
            removal[i] = entry_valid[i] && entry_input[i] == port && !touched[i];
    end
    wire [11:0] pat_length = 12'd9 + {7'd0, pat_count, 2'd0};

    always @* begin
        pat_count       = 3'd0;
        pat_entry_valid = 1'b0;
        pat_entry_data  = 32'd0;
        for (i = 1; i < 8; i = i + 1) begin
            if (target_output ? entry_valid[i + 6] : entry_valid[i - 1])
                pat_count = pat_count + 3'd1;
            if (entry_region == i[2:0]) begin
                pat_entry_valid = target_output ? entry_valid[i + 6] : entry_valid[i - 1];
                pat_entry_data  = target_output ? {entry_program[i + 6], 3'b111, entry_pid[i + 6]}
                                                : {entry_program[i - 1], 3'b111, entry_pid[i - 1]};
            end
        end
    end

    // VERSION AND CRC PLACEMENT
    wire [3:0]  region_index = {target_output, target_region};
    wire [4:0]  new_version  = !stored[region_index] ? 5'd0 :
                               content_crc[region_index] != crc ? version[region_index] + 5'd1 :
                               version[region_index];
    wire [1:0]  crc_shift = content_length[1:0];
    reg  [31:0] crc_rotated;
    reg  [3:0]  crc_mask_high;
    reg  [3:0]  crc_mask_low;
    reg  [1:0]  crc_source;

    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            crc_source = lane[1:0] - crc_shift;
            crc_rotated[31 - 8 * lane -: 8] = crc[31 - 8 * crc_source -: 8];
            crc_mask_high[3 - lane] = lane[1:0] >= crc_shift;
            crc_mask_low[3 - lane]  = lane[1:0] < crc_shift;
        end
    end

    // SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step             <= IDLE;
            pat_mode         <= 1'b0;
            dry_run          <= 1'b0;
            overflow_pending <= 1'b0;
            target_output    <= 1'b0;
            target_region    <= 3'd0;
            version_base     <= 8'd0;
            syntax_bits      <= 4'd0;
            pcr_reserved     <= 3'd0;
            pcr_pid          <= 13'd0;
            field_count      <= 3'd0;
            lock_count       <= 5'd0;
            entry_region     <= 3'd0;
            entry_word       <= 5'd0;
            content_length   <= 7'd0;
            second_pass      <= 1'b0;
            in_pos           <= 10'd0;
            fetching         <= 1'b0;
            out_pos          <= 10'd0;
            out_word         <= 32'd0;
            write_valid      <= 1'b0;
            write_word       <= 5'd0;
            write_data       <= 32'd0;
            write_mask       <= 4'd0;
            flow_req         <= 1'b0;
            flow_pid         <= 13'd0;
            sec_taken        <= 1'b0;
            section_overflow <= 1'b0;
            touched          <= 14'd0;
            pat_stale        <= 2'd0;
            refresh          <= 1'b0;
            for (i = 0; i < 16; i = i + 1)
                ready[i] <= 1'b0;
            for (i = 0; i < 14; i = i + 1)
                entry_valid[i] <= 1'b0;
        end else begin
            sec_taken        <= 1'b0;
            section_overflow <= 1'b0;

            if (write_grant)
                write_valid <= 1'b0;

            // Output bytes fill a word, which goes to the write buffer when complete.
            if (emit) begin
                out_pos <= out_pos + 10'd1;
                if (out_pos[1:0] == 2'd0)
                    out_word[31:24] <= emit_byte;
                if (out_pos[1:0] == 2'd1)
                    out_word[23:16] <= emit_byte;
                if (out_pos[1:0] == 2'd2)
                    out_word[15:8] <= emit_byte;
                if (out_pos[1:0] == 2'd3)
                    out_word[7:0] <= emit_byte;
                if (out_pos[1:0] == 2'd3 && !dry_run && out_pos[9:7] == 3'd0) begin
                    write_valid <= 1'b1;
                    write_word  <= out_pos[6:2];
                    write_data  <= {out_word[31:8], emit_byte};
                    write_mask  <= 4'b1111;
                end
            end
            if (consume)
                in_pos <= in_pos + 10'd1;

            // Each step is tested on its own rather than as a case item. A
            // register that several steps load then keeps a plain enable and
            // no undefined default in the equivalence reference.
            if (step == IDLE) begin
                if (sec_valid && !sec_taken) begin
                    refresh          <= 1'b0;
                    overflow_pending <= 1'b0;
                    fetching         <= 1'b1;
                    dry_run          <= 1'b0;
                    touched          <= 14'd0;
                    if (sec_pid == 13'd0) begin
                        pat_mode    <= 1'b1;
                        in_pos      <= 10'd8;
                        field_count <= 3'd0;
                        step        <= PAT_SCAN;
                    end else begin
                        pat_mode <= 1'b0;
                        in_pos   <= 10'd0;
                        flow_req <= 1'b1;
                        flow_pid <= sec_pid;
                        step     <= PMT_FLOW;
                    end
                end else if (refresh_a || refresh_b) begin
                    refresh          <= 1'b1;
                    pat_mode         <= 1'b1;
                    overflow_pending <= 1'b0;
                    target_output    <= !refresh_a;
                    target_region    <= 3'd0;
                    step             <= LOCK_CLEAR;
                end
            end

            // PMT REBUILD
            if (step == PMT_FLOW) begin
                if (flow_done) begin
                    flow_req      <= 1'b0;
                    target_output <= entry_output;
                    target_region <= entry_area;
                    // Sections over 128 bytes are measured before the region is touched.
                    dry_run       <= content_end > 10'd124;
                    if (flow_hit && entry_kind == 2'd1 && entry_area != 3'd0)
                        step <= PMT_HEAD;
                    else
                        step <= RELEASE;
                end
            end
            if (step == PMT_HEAD) begin
                if (in_have) begin
                    case (in_pos[3:0])
                        4'd1:    syntax_bits  <= in_byte[7:4];
                        4'd5:    version_base <= in_byte & 8'hC1;
                        4'd8:    begin
                                     pcr_reserved  <= in_byte[7:5];
                                     pcr_pid[12:8] <= in_byte[4:0];
                                 end
                        4'd9:    pcr_pid[7:0] <= in_byte;
                        default: begin
                        end
                    endcase
                    if (in_pos[3:0] == 4'd11) begin
                        flow_req <= 1'b1;
                        flow_pid <= pcr_pid;
                        step     <= PMT_PCR;
                    end
                end
            end
            if (step == PMT_PCR) begin
                if (flow_done) begin
                    flow_req <= 1'b0;
                    if (flow_hit && entry_kind == 2'd0 && entry_output == target_output)
                        pcr_pid <= entry_new_pid;
                    else
                        pcr_pid <= 13'h1FFF;
                    in_pos   <= 10'd12;
                    out_pos  <= 10'd12;
                    step     <= dry_run ? PMT_INFO : LOCK_CLEAR;
                end
            end
            if (step == PMT_WORD1) begin
                if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= 5'd1;
                    write_data  <= {pmt_program[7:0], version_base, byte6, byte7};
                    write_mask  <= 4'b1111;
                    step        <= PMT_WORD2;
                end
            end
            if (step == PMT_WORD2) begin
                if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= 5'd2;
                    write_data  <= {pcr_reserved, pcr_pid, byte10, byte11};
                    write_mask  <= 4'b1111;
                    step        <= PMT_INFO;
                end
            end
            if (step == PMT_INFO) begin
                if (in_pos >= info_end) begin
                    field_count <= 3'd0;
                    step        <= ES_HEAD;
                end
            end
            if (step == ES_HEAD) begin
                if (!es_entry_fits) begin
                    step <= PMT_FLUSH;
                end else if (in_have) begin
                    field_count <= field_count + 3'd1;
                    if (field_count == 3'd4) begin
                        field_count <= 3'd0;
                        flow_req    <= 1'b1;
                        flow_pid    <= {es_pid_high[4:0], es_pid_low};
                        step        <= ES_FLOW;
                    end
                end
            end
            if (step == ES_FLOW) begin
                if (flow_done) begin
                    flow_req <= 1'b0;
                    step     <= ES_EMIT;
                end
            end
            if (step == ES_EMIT) begin
                if (!es_keep) begin
                    step <= ES_DESC;
                end else if (emit) begin
                    field_count <= field_count + 3'd1;
                    if (field_count == 3'd4) begin
                        field_count <= 3'd0;
                        step        <= ES_DESC;
                    end
                end
            end
            if (step == ES_DESC) begin
                if (!es_keep) begin
                    in_pos <= desc_end;
                    step   <= ES_HEAD;
                end else if (in_pos >= desc_end) begin
                    step <= ES_HEAD;
                end
            end
            if (step == PMT_FLUSH) begin
                if (out_pos[1:0] == 2'd0 || dry_run || out_pos[9:7] != 3'd0) begin
                    step <= PMT_END;
                end else if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= out_pos[6:2];
                    write_data  <= out_word;
                    write_mask  <= out_pos[1:0] == 2'd1 ? 4'b1000 :
                                   out_pos[1:0] == 2'd2 ? 4'b1100 : 4'b1110;
                    step        <= PMT_END;
                end
            end
            if (step == PMT_END) begin
                if (total_out > 10'd128) begin
                    overflow_pending <= 1'b1;
                    fetching         <= 1'b0;
                    step             <= RELEASE;
                end else if (dry_run) begin
                    dry_run <= 1'b0;
                    in_pos  <= 10'd12;
                    out_pos <= 10'd12;
                    step    <= LOCK_CLEAR;
                end else begin
                    fetching       <= 1'b0;
                    content_length <= out_pos[6:0];
                    step           <= PMT_WORD0;
                end
            end
            if (step == PMT_WORD0) begin
                if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= 5'd0;
                    write_data  <= {8'h02, syntax_bits, pmt_length, pmt_program[15:8]};
                    write_mask  <= 4'b1111;
                    second_pass <= 1'b0;
                    step        <= FINISH_DRAIN;
                end
            end

            // PAT TABLE UPDATE
            if (step == PAT_SCAN) begin
                if (!pat_entry_fits) begin
                    fetching <= 1'b0;
                    step     <= PAT_REMOVE;
                end else if (in_have) begin
                    // Bytes 0 and 1 (the programme number) load on their own gated clocks.
                    case (field_count)
                        3'd0, 3'd1: begin
                        end
                        3'd2:    flow_pid[12:8] <= in_byte[4:0];
                        default: flow_pid[7:0]  <= in_byte;
                    endcase
                    field_count <= field_count + 3'd1;
                    if (field_count == 3'd3) begin
                        field_count <= 3'd0;
                        if (pat_program != 16'd0) begin
                            flow_req <= 1'b1;
                            step     <= PAT_FLOW;
                        end
                    end
                end
            end
            if (step == PAT_FLOW) begin
                if (flow_done) begin
                    flow_req <= 1'b0;
                    if (flow_hit && entry_kind == 2'd1 && entry_area != 3'd0) begin
                        entry_valid[table_slot(entry_output, entry_area)] <= 1'b1;
                        touched[table_slot(entry_output, entry_area)]     <= 1'b1;
                        pat_stale[entry_output]                           <= 1'b1;
                    end
                    step <= PAT_SCAN;
                end
            end
            if (step == PAT_REMOVE) begin
                for (i = 0; i < 14; i = i + 1)
                    if (removal[i])
                        entry_valid[i] <= 1'b0;
                pat_stale     <= pat_stale | {|removal[13:7], |removal[6:0]};
                target_output <= !(need_a || |removal[6:0]);
                target_region <= 3'd0;
                if (need_a || |removal[6:0] || need_b || |removal[13:7])
                    step <= LOCK_CLEAR;
                else
                    step <= RELEASE;
            end
            if (step == PAT_WORD0) begin
                if (!write_valid) begin
                    write_valid    <= 1'b1;
                    write_word     <= 5'd0;
                    write_data     <= {8'h00, 4'hB, pat_length, tsid[15:8]};
                    pat_stale[target_output] <= 1'b0;
                    write_mask     <= 4'b1111;
                    version_base   <= 8'hC1;
                    content_length <= {2'd0, pat_count, 2'd0} + 7'd8;
                    step           <= PAT_WORD1;
                end
            end
            if (step == PAT_WORD1) begin
                if (!write_valid) begin
                    write_valid  <= 1'b1;
                    write_word   <= 5'd1;
                    write_data   <= {tsid[7:0], 8'hC1, 16'd0};
                    write_mask   <= 4'b1111;
                    entry_region <= 3'd1;
                    entry_word   <= 5'd2;
                    step         <= PAT_ENTRY;
                end
            end
            if (step == PAT_ENTRY) begin
                if (!pat_entry_valid || !write_valid) begin
                    if (pat_entry_valid) begin
                        write_valid <= 1'b1;
                        write_word  <= entry_word;
                        write_data  <= pat_entry_data;
                        write_mask  <= 4'b1111;
                        entry_word  <= entry_word + 5'd1;
                    end
                    entry_region <= entry_region + 3'd1;
                    if (entry_region == 3'd7) begin
                        second_pass <= 1'b0;
                        step        <= FINISH_DRAIN;
                    end
                end
            end

            // REGION LOCK
            if (step == LOCK_CLEAR) begin
                ready[region_index] <= 1'b0;
                lock_count          <= LOCK_CYCLES;
                step                <= LOCK_WAIT;
            end
            if (step == LOCK_WAIT) begin
                if (lock_count != 5'd0)
                    lock_count <= lock_count - 5'd1;
                else if (!blocked)
                    step <= pat_mode ? PAT_WORD0 : PMT_WORD1;
            end

            // VERSION AND CRC
            if (step == FINISH_DRAIN) begin
                if (!write_valid && !crc_busy)
                    step <= FINISH_READ;
            end
            if (step == FINISH_READ) begin
                if (!crc_busy && crc_return == crc_words && !crc_term_valid && crc_tail_count == 2'd0)
                    step <= second_pass ? FINISH_CRC : FINISH_VERSION;
            end
            if (step == FINISH_VERSION) begin
                if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= 5'd1;
                    write_data  <= {8'd0, version_base | {2'b00, new_version, 1'b0}, 16'd0};
                    write_mask  <= 4'b0100;
                    second_pass <= 1'b1;
                    step        <= FINISH_DRAIN;
                end
            end
            if (step == FINISH_CRC) begin
                if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= content_length[6:2];
                    write_data  <= crc_rotated;
                    write_mask  <= crc_mask_high;
                    step        <= crc_shift == 2'd0 ? FINISH_DONE : FINISH_CRC_LOW;
                end
            end
            if (step == FINISH_CRC_LOW) begin
                if (!write_valid) begin
                    write_valid <= 1'b1;
                    write_word  <= content_length[6:2] + 5'd1;
                    write_data  <= crc_rotated;
                    write_mask  <= crc_mask_low;
                    step        <= FINISH_DONE;
                end
            end
            if (step == FINISH_DONE) begin
                if (!write_valid) begin
                    ready[region_index] <= 1'b1;
                    if (pat_mode && !target_output && need_b) begin
                        target_output <= 1'b1;
                        step          <= LOCK_CLEAR;
                    end else begin
                        step <= RELEASE;
                    end
                end
            end

            if (step == RELEASE) begin
                fetching <= 1'b0;
                if (!rd_req) begin
                    sec_taken        <= !refresh;
                    section_overflow <= overflow_pending;
                    step             <= IDLE;
                end
            end

            if (step > RELEASE) begin
                step <= IDLE;
            end
        end
    end

    // SECTION FIELDS
    // Every gate below is held open while rst_n is low, so its registers also
    // take their reset values on a clock edge.
    wire section_start = step == IDLE && sec_valid && !sec_taken;
    wire pmt_flow_done = step == PMT_FLOW && flow_done;
    wire pcr_flow_done = step == PMT_PCR && flow_done;
    wire es_flow_done  = step == ES_FLOW && flow_done;
    wire head_byte     = step == PMT_HEAD && in_have;
    wire es_byte       = step == ES_HEAD && es_entry_fits && in_have;
    wire pat_byte      = step == PAT_SCAN && pat_entry_fits && in_have;
    wire tsid_write    = step == PAT_WORD0 && !write_valid;

    wire section_clock;
    wire pmt_flow_clock;
    wire info_end_clock;
    wire es_flow_clock;

    tsr_clock_gate u_section_gate (
        .clk         (clk),
        .enable      (section_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (section_clock)
    );

    tsr_clock_gate u_pmt_flow_gate (
        .clk         (clk),
        .enable      (pmt_flow_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pmt_flow_clock)
    );

    tsr_clock_gate u_info_end_gate (
        .clk         (clk),
        .enable      (pcr_flow_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (info_end_clock)
    );

    tsr_clock_gate u_es_flow_gate (
        .clk         (clk),
        .enable      (es_flow_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (es_flow_clock)
    );

    always @(posedge section_clock or negedge rst_n) begin
        if (!rst_n) begin
            port           <= 3'd0;
            content_end    <= 10'd0;
            pat_last_start <= 10'd0;
            es_last_start  <= 10'd0;
            last_word      <= 7'd0;
        end else begin
            port           <= sec_port;
            content_end    <= sec_length - 10'd4;
            pat_last_start <= sec_length - 10'd8;
            es_last_start  <= sec_length - 10'd9;
            last_word      <= sec_length[9] ? 7'd127 : last_index;
        end
    end

    always @(posedge pmt_flow_clock or negedge rst_n) begin
        if (!rst_n) begin
            pmt_new_pid <= 13'd0;
            pmt_program <= 16'd0;
        end else begin
            pmt_new_pid <= entry_new_pid;
            pmt_program <= entry_number;
        end
    end

    always @(posedge info_end_clock or negedge rst_n) begin
        if (!rst_n)
            info_end <= 10'd0;
        else
            info_end <= info_sum > {3'd0, content_end} ? content_end : info_sum[9:0];
    end

    always @(posedge es_flow_clock or negedge rst_n) begin
        if (!rst_n) begin
            es_keep    <= 1'b0;
            es_new_pid <= 13'd0;
            desc_end   <= 10'd0;
        end else begin
            es_keep    <= flow_hit && entry_kind == 2'd0 && entry_output == target_output;
            es_new_pid <= entry_new_pid;
            desc_end   <= desc_sum > {3'd0, content_end} ? content_end : desc_sum[9:0];
        end
    end

    // PMT HEADER BYTES
    wire byte6_clock;
    wire byte7_clock;
    wire byte10_clock;
    wire byte11_clock;

    tsr_clock_gate u_byte6_gate (
        .clk         (clk),
        .enable      ((head_byte & (in_pos[3:0] == 4'd6)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte6_clock)
    );

    tsr_clock_gate u_byte7_gate (
        .clk         (clk),
        .enable      ((head_byte & (in_pos[3:0] == 4'd7)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte7_clock)
    );

    tsr_clock_gate u_byte10_gate (
        .clk         (clk),
        .enable      ((head_byte & (in_pos[3:0] == 4'd10)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte10_clock)
    );

    tsr_clock_gate u_byte11_gate (
        .clk         (clk),
        .enable      ((head_byte & (in_pos[3:0] == 4'd11)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte11_clock)
    );

    always @(posedge byte6_clock or negedge rst_n) begin
        if (!rst_n)
            byte6 <= 8'd0;
        else
            byte6 <= in_byte;
    end

    always @(posedge byte7_clock or negedge rst_n) begin
        if (!rst_n)
            byte7 <= 8'd0;
        else
            byte7 <= in_byte;
    end

    always @(posedge byte10_clock or negedge rst_n) begin
        if (!rst_n)
            byte10 <= 8'd0;
        else
            byte10 <= in_byte;
    end

    always @(posedge byte11_clock or negedge rst_n) begin
        if (!rst_n)
            byte11 <= 8'd0;
        else
            byte11 <= in_byte;
    end

    // STREAM HEADER BYTES
    wire es_type_clock;
    wire es_pid_high_clock;
    wire es_pid_low_clock;
    wire es_length_high_clock;
    wire es_length_low_clock;

    tsr_clock_gate u_es_type_gate (
        .clk         (clk),
        .enable      ((es_byte & (field_count == 3'd0)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (es_type_clock)
    );

    tsr_clock_gate u_es_pid_high_gate (
        .clk         (clk),
        .enable      ((es_byte & (field_count == 3'd1)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (es_pid_high_clock)
    );

    tsr_clock_gate u_es_pid_low_gate (
        .clk         (clk),
        .enable      ((es_byte & (field_count == 3'd2)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (es_pid_low_clock)
    );

    tsr_clock_gate u_es_length_high_gate (
        .clk         (clk),
        .enable      ((es_byte & (field_count == 3'd3)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (es_length_high_clock)
    );

    tsr_clock_gate u_es_length_low_gate (
        .clk         (clk),
        .enable      ((es_byte & (field_count > 3'd3)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (es_length_low_clock)
    );

    always @(posedge es_type_clock or negedge rst_n) begin
        if (!rst_n)
            es_type <= 8'd0;
        else
            es_type <= in_byte;
    end

    always @(posedge es_pid_high_clock or negedge rst_n) begin
        if (!rst_n)
            es_pid_high <= 8'd0;
        else
            es_pid_high <= in_byte;
    end

    always @(posedge es_pid_low_clock or negedge rst_n) begin
        if (!rst_n)
            es_pid_low <= 8'd0;
        else
            es_pid_low <= in_byte;
    end

    always @(posedge es_length_high_clock or negedge rst_n) begin
        if (!rst_n)
            es_length_high <= 8'd0;
        else
            es_length_high <= in_byte;
    end

    always @(posedge es_length_low_clock or negedge rst_n) begin
        if (!rst_n)
            es_length_low <= 8'd0;
        else
            es_length_low <= in_byte;
    end

    // PAT PROGRAMME AND TSID
    wire pat_program_high_clock;
    wire pat_program_low_clock;
    wire tsid_used_a_clock;
    wire tsid_used_b_clock;

    tsr_clock_gate u_pat_program_high_gate (
        .clk         (clk),
        .enable      ((pat_byte & (field_count == 3'd0)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pat_program_high_clock)
    );

    tsr_clock_gate u_pat_program_low_gate (
        .clk         (clk),
        .enable      ((pat_byte & (field_count == 3'd1)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pat_program_low_clock)
    );

    tsr_clock_gate u_tsid_used_a_gate (
        .clk         (clk),
        .enable      ((tsid_write & !target_output) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tsid_used_a_clock)
    );

    tsr_clock_gate u_tsid_used_b_gate (
        .clk         (clk),
        .enable      ((tsid_write & target_output) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tsid_used_b_clock)
    );

    always @(posedge pat_program_high_clock or negedge rst_n) begin
        if (!rst_n)
            pat_program[15:8] <= 8'd0;
        else
            pat_program[15:8] <= in_byte;
    end

    always @(posedge pat_program_low_clock or negedge rst_n) begin
        if (!rst_n)
            pat_program[7:0] <= 8'd0;
        else
            pat_program[7:0] <= in_byte;
    end

    always @(posedge tsid_used_a_clock or negedge rst_n) begin
        if (!rst_n)
            tsid_used_a <= 16'd0;
        else
            tsid_used_a <= tsid_a;
    end

    always @(posedge tsid_used_b_clock or negedge rst_n) begin
        if (!rst_n)
            tsid_used_b <= 16'd0;
        else
            tsid_used_b <= tsid_b;
    end

    // PAT TABLE AND PMT PIDS
    wire       table_write      = step == PAT_FLOW && flow_done && flow_hit && entry_kind == 2'd1 &&
                                  entry_area != 3'd0;
    wire [3:0] table_write_slot = table_slot(entry_output, entry_area);
    wire       pid_write        = step == FINISH_DONE && !write_valid && !pat_mode && target_region != 3'd0;
    wire [3:0] pid_write_slot   = table_slot(target_output, target_region);

    genvar slot;
    generate
        for (slot = 0; slot < 14; slot = slot + 1) begin : table_slots
            localparam [3:0] SLOT_NUMBER = slot[3:0];

            wire entry_clock;
            wire stored_pid_clock;

            tsr_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((table_write & (table_write_slot == SLOT_NUMBER)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            tsr_clock_gate u_stored_pid_gate (
                .clk         (clk),
                .enable      ((pid_write & (pid_write_slot == SLOT_NUMBER)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (stored_pid_clock)
            );

            always @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    entry_input[slot]   <= 3'd0;
                    entry_program[slot] <= 16'd0;
                    entry_pid[slot]     <= 13'd0;
                end else begin
                    entry_input[slot]   <= port;
                    entry_program[slot] <= entry_number;
                    entry_pid[slot]     <= entry_new_pid;
                end
            end

            always @(posedge stored_pid_clock or negedge rst_n) begin
                if (!rst_n)
                    stored_pid[slot] <= 13'd0;
                else
                    stored_pid[slot] <= pmt_new_pid;
            end
        end
    endgenerate

    // FETCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_req     <= 1'b0;
            rd_addr    <= 7'd0;
            fetch_slot <= 1'b0;
            for (i = 0; i < 2; i = i + 1) begin
                slot_valid[i] <= 1'b0;
                slot_index[i] <= 7'd0;
            end
        end else begin
            if (rd_req) begin
                if (rd_valid) begin
                    rd_req                 <= 1'b0;
                    slot_valid[fetch_slot] <= 1'b1;
                end
            end else if (step == IDLE) begin
                slot_valid[0] <= 1'b0;
                slot_valid[1] <= 1'b0;
            end else if (fetching && !(cover0_want || cover1_want)) begin
                rd_req                 <= 1'b1;
                rd_addr                <= want_word;
                fetch_slot             <= cover0_ahead;
                slot_valid[cover0_ahead] <= 1'b0;
                slot_index[cover0_ahead] <= want_word;
            end else if (fetching && !(cover0_ahead || cover1_ahead) && ahead_word <= last_word) begin
                rd_req                 <= 1'b1;
                rd_addr                <= ahead_word;
                fetch_slot             <= cover0_want;
                slot_valid[cover0_want] <= 1'b0;
                slot_index[cover0_want] <= ahead_word;
            end
        end
    end

    // FETCH SLOT DATA
    wire fetch_return = rd_req && rd_valid;

    genvar fetch;
    generate
        for (fetch = 0; fetch < 2; fetch = fetch + 1) begin : fetch_slots
            localparam [0:0] FETCH_NUMBER = fetch[0:0];

            wire slot_data_clock;

            tsr_clock_gate u_slot_data_gate (
                .clk         (clk),
                .enable      ((fetch_return & (fetch_slot == FETCH_NUMBER)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_data_clock)
            );

            always @(posedge slot_data_clock or negedge rst_n) begin
                if (!rst_n)
                    slot_data[fetch] <= 32'd0;
                else
                    slot_data[fetch] <= rd_data;
            end
        end
    endgenerate

    // READ-BACK CRC
    wire crc_start = step == FINISH_DRAIN && !write_valid && !crc_busy;
    wire own_data  = own_read[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_busy       <= 1'b0;
            crc_issue      <= 6'd0;
            crc_return     <= 6'd0;
            crc            <= 32'hFFFFFFFF;
            crc_term_valid <= 1'b0;
            crc_tail_word  <= 24'd0;
            crc_tail_count <= 2'd0;
        end else begin
            if (crc_start) begin
                crc_busy       <= 1'b1;
                crc_issue      <= 6'd0;
                crc_return     <= 6'd0;
                crc            <= 32'hFFFFFFFF;
            end

            if (read_grant)
                crc_issue <= crc_issue + 6'd1;

            crc_term_valid <= 1'b0;
            if (own_data) begin
                crc_return <= crc_return + 6'd1;
                if (crc_return < crc_full) begin
                    crc_term_valid <= 1'b1;
                end else begin
                    crc_tail_word  <= ram_rdata[31:8];
                    crc_tail_count <= crc_tail;
                end
            end

            if (crc_term_valid) begin
                crc <= crc_word(crc, 32'd0) ^ crc_term;
            end else if (crc_tail_count != 2'd0) begin
                crc            <= crc_byte(crc, crc_tail_word[23:16]);
                crc_tail_word  <= {crc_tail_word[15:0], 8'd0};
                crc_tail_count <= crc_tail_count - 2'd1;
            end

            if (crc_busy && crc_issue == crc_words && crc_return == crc_words)
                crc_busy <= 1'b0;
        end
    end

    // CRC LENGTH AND TERM
    wire crc_term_load = own_data && crc_return < crc_full;
    wire crc_length_clock;
    wire crc_term_clock;

    tsr_clock_gate u_crc_length_gate (
        .clk         (clk),
        .enable      (crc_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (crc_length_clock)
    );

    tsr_clock_gate u_crc_term_gate (
        .clk         (clk),
        .enable      (crc_term_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (crc_term_clock)
    );

    always @(posedge crc_length_clock or negedge rst_n) begin
        if (!rst_n) begin
            crc_words <= 6'd0;
            crc_full  <= 6'd0;
            crc_tail  <= 2'd0;
        end else begin
            crc_words <= {1'b0, content_length[6:2]} + {5'd0, content_length[1:0] != 2'd0};
            crc_full  <= {1'b0, content_length[6:2]};
            crc_tail  <= content_length[1:0];
        end
    end

    always @(posedge crc_term_clock or negedge rst_n) begin
        if (!rst_n)
            crc_term <= 32'd0;
        else
            crc_term <= crc_word(32'd0, ram_rdata);
    end

    // SECTION MEMORY
    // Phases 0 and 1 belong to the output reads and phases 2 and 3 to the builder.
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
        end else begin
            case (phase)
                2'd0:    ram_enable <= a_rd;
                2'd1:    ram_enable <= b_rd;
                default: ram_enable <= write_grant || read_grant;
            endcase
        end
    end

    always @(posedge clk) begin
        ram_write <= builder_slot && write_grant;
        ram_data  <= write_data;
        ram_mask  <= {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};
        case (phase)
            2'd0:    ram_address <= {1'b0, a_rd_addr};
            2'd1:    ram_address <= {1'b1, b_rd_addr};
            default: ram_address <= write_grant ? {target_output, target_region, write_word}
                                                : {target_output, target_region, crc_issue[4:0]};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_read[0] <= 1'b0;
            own_read[1] <= 1'b0;
            own_read[2] <= 1'b0;
        end else begin
            own_read[0] <= read_grant;
            own_read[1] <= own_read[0];
            own_read[2] <= own_read[1];
        end
    end

    tsr_sram_512x32 u_ram (
        .clk   (clk),
        .en    (ram_enable),
        .we    (ram_write),
        .addr  (ram_address),
        .wdata (ram_data),
        .wmask (ram_mask),
        .rdata (ram_rdata)
    );

    assign a_rd_data = ram_rdata;
    assign b_rd_data = ram_rdata;

    // REGION STATE AND OUTPUTS
    genvar region;
    generate
        for (region = 0; region < 16; region = region + 1) begin : regions
            localparam [3:0] REGION_NUMBER = region[3:0];

            wire version_write = step == FINISH_VERSION && !write_valid && region_index == REGION_NUMBER;
            wire version_clock;

            tsr_clock_gate u_version_gate (
                .clk         (clk),
                .enable      (version_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (version_clock)
            );

            always @(posedge version_clock or negedge rst_n) begin
                if (!rst_n) begin
                    stored[region]      <= 1'b0;
                    version[region]     <= 5'd0;
                    content_crc[region] <= 32'd0;
                end else begin
                    stored[region]      <= 1'b1;
                    version[region]     <= new_version;
                    content_crc[region] <= crc;
                end
            end

            assign region_ready[region] = ready[region];
            if (region % 8 == 0) begin : pat_region
                assign region_pid[13 * region +: 13] = 13'd0;
            end else begin : pmt_region
                assign region_pid[13 * region +: 13] = stored_pid[region - 1 - region / 8];
            end
        end
    endgenerate

endmodule
