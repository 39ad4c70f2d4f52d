// Remultiplexer core: eight input ports, ingest, flow table, PSI rebuild, scheduler and two outputs.
module tsr_core #(
    parameter QUEUES    = 16,
    parameter FLOW_SETS = 512,
    parameter SLOTS     = 85
) (
    input  wire       core_clk,
    input  wire       ref_clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [7:0] in_clk,
    input  wire [7:0] in_data,
    input  wire [7:0] in_valid,
    input  wire [7:0] in_sync,
    output wire       outa_clk,
    output wire [7:0] outa_data,
    output wire       outa_valid,
    output wire       outa_sync,
    output wire       outb_clk,
    output wire [7:0] outb_data,
    output wire       outb_valid,
    output wire       outb_sync,
    output wire       status_lock,
    output wire       status_alarm,
    output wire       status_cfg
);

    localparam SLOT_BITS   = $clog2(SLOTS + 1);
    localparam BUFFER_BITS = $clog2(6 * SLOTS);

    // CORE RESET
    wire core_rst_n;

    tsr_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    // INPUT PORTS
    wire         clear_done;
    wire [7:0]   input_reset;
    reg  [7:0]   core_ready;
    wire [7:0]   port_reset_ack;
    wire [7:0]   fifo_pop;
    wire [7:0]   fifo_valid;
    wire [271:0] fifo_word;
    wire [7:0]   byte10_seen;
    wire [7:0]   locked;

    // The ready level enters each input's synchronizer, so it comes from a
    // register to keep logic glitches away from the first stage.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            core_ready <= 8'd0;
        else
            core_ready <= {8{clear_done}} & ~input_reset;
    end

    tsr_in_port u_in0 (
        .in_clk         (in_clk[0]),
        .in_data        (in_data[0]),
        .in_valid       (in_valid[0]),
        .in_sync        (in_sync[0]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[0]),
        .core_ready     (core_ready[0]),
        .soft_reset_ack (port_reset_ack[0]),
        .fifo_pop       (fifo_pop[0]),
        .fifo_valid     (fifo_valid[0]),
        .fifo_word      (fifo_word[33:0]),
        .byte10_seen    (byte10_seen[0]),
        .locked         (locked[0])
    );

    tsr_in_port u_in1 (
        .in_clk         (in_clk[1]),
        .in_data        (in_data[1]),
        .in_valid       (in_valid[1]),
        .in_sync        (in_sync[1]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[1]),
        .core_ready     (core_ready[1]),
        .soft_reset_ack (port_reset_ack[1]),
        .fifo_pop       (fifo_pop[1]),
        .fifo_valid     (fifo_valid[1]),
        .fifo_word      (fifo_word[67:34]),
        .byte10_seen    (byte10_seen[1]),
        .locked         (locked[1])
    );

    tsr_in_port u_in2 (
        .in_clk         (in_clk[2]),
        .in_data        (in_data[2]),
        .in_valid       (in_valid[2]),
        .in_sync        (in_sync[2]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[2]),
        .core_ready     (core_ready[2]),
        .soft_reset_ack (port_reset_ack[2]),
        .fifo_pop       (fifo_pop[2]),
        .fifo_valid     (fifo_valid[2]),
        .fifo_word      (fifo_word[101:68]),
        .byte10_seen    (byte10_seen[2]),
        .locked         (locked[2])
    );

    tsr_in_port u_in3 (
        .in_clk         (in_clk[3]),
        .in_data        (in_data[3]),
        .in_valid       (in_valid[3]),
        .in_sync        (in_sync[3]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[3]),
        .core_ready     (core_ready[3]),
        .soft_reset_ack (port_reset_ack[3]),
        .fifo_pop       (fifo_pop[3]),
        .fifo_valid     (fifo_valid[3]),
        .fifo_word      (fifo_word[135:102]),
        .byte10_seen    (byte10_seen[3]),
        .locked         (locked[3])
    );

    tsr_in_port u_in4 (
        .in_clk         (in_clk[4]),
        .in_data        (in_data[4]),
        .in_valid       (in_valid[4]),
        .in_sync        (in_sync[4]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[4]),
        .core_ready     (core_ready[4]),
        .soft_reset_ack (port_reset_ack[4]),
        .fifo_pop       (fifo_pop[4]),
        .fifo_valid     (fifo_valid[4]),
        .fifo_word      (fifo_word[169:136]),
        .byte10_seen    (byte10_seen[4]),
        .locked         (locked[4])
    );

    tsr_in_port u_in5 (
        .in_clk         (in_clk[5]),
        .in_data        (in_data[5]),
        .in_valid       (in_valid[5]),
        .in_sync        (in_sync[5]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[5]),
        .core_ready     (core_ready[5]),
        .soft_reset_ack (port_reset_ack[5]),
        .fifo_pop       (fifo_pop[5]),
        .fifo_valid     (fifo_valid[5]),
        .fifo_word      (fifo_word[203:170]),
        .byte10_seen    (byte10_seen[5]),
        .locked         (locked[5])
    );

    tsr_in_port u_in6 (
        .in_clk         (in_clk[6]),
        .in_data        (in_data[6]),
        .in_valid       (in_valid[6]),
        .in_sync        (in_sync[6]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[6]),
        .core_ready     (core_ready[6]),
        .soft_reset_ack (port_reset_ack[6]),
        .fifo_pop       (fifo_pop[6]),
        .fifo_valid     (fifo_valid[6]),
        .fifo_word      (fifo_word[237:204]),
        .byte10_seen    (byte10_seen[6]),
        .locked         (locked[6])
    );

    tsr_in_port u_in7 (
        .in_clk         (in_clk[7]),
        .in_data        (in_data[7]),
        .in_valid       (in_valid[7]),
        .in_sync        (in_sync[7]),
        .chip_rst_n     (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .soft_reset     (input_reset[7]),
        .core_ready     (core_ready[7]),
        .soft_reset_ack (port_reset_ack[7]),
        .fifo_pop       (fifo_pop[7]),
        .fifo_valid     (fifo_valid[7]),
        .fifo_word      (fifo_word[271:238]),
        .byte10_seen    (byte10_seen[7]),
        .locked         (locked[7])
    );

    // TIMEBASE
    wire [23:0] now;

    tsr_timebase u_timebase (
        .ref_clk    (ref_clk),
        .chip_rst_n (rst_n),
        .test_mode  (test_mode),
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .now        (now)
    );

    // INGEST
    wire [7:0]  ingest_reset_done;
    wire [7:0]  psi_rx_reset_done;
    wire [7:0]  input_reset_done = port_reset_ack & ingest_reset_done & psi_rx_reset_done;

    wire        lookup_req;
    wire [2:0]  lookup_port;
    wire [12:0] lookup_pid;
    wire        lookup_payload;
    wire        lookup_done;
    wire        lookup_hit;
    wire [63:0] lookup_entry;

    wire        cfg_valid;
    wire [2:0]  cfg_port;
    wire [31:0] cfg_word;
    wire        cfg_first;
    wire        cfg_abort;
    wire        cfg_ready;

    wire        psi_valid;
    wire [2:0]  psi_port;
    wire [12:0] psi_pid;
    wire [31:0] psi_word;
    wire        psi_first;
    wire        psi_last;
    wire        psi_abort;
    wire        psi_ready;

    wire        wr_valid;
    wire [1:0]  wr_bank;
    wire [BUFFER_BITS-1:0] wr_addr;
    wire        wr_lower;
    wire [31:0] wr_data;
    wire        wr_ready;

    wire        enq_valid;
    wire [SLOT_BITS-1:0] enq_slot;
    wire        enq_output;
    wire [5:0]  enq_queue;
    wire [23:0] enq_stamp;
    wire        enq_pcr;
    wire        enq_ready;

    wire        free_a_valid;
    wire [SLOT_BITS-1:0] free_a_slot;
    wire        free_b_valid;
    wire [SLOT_BITS-1:0] free_b_slot;
    wire [SLOT_BITS-1:0] quota_a;
    wire [SLOT_BITS-1:0] quota_b;

    tsr_ingest #(
        .SLOTS (SLOTS)
    ) u_ingest (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .fifo_valid       (fifo_valid),
        .fifo_word        (fifo_word),
        .fifo_pop         (fifo_pop),
        .byte10_seen      (byte10_seen),
        .now              (now),
        .input_reset      (input_reset),
        .input_reset_done (ingest_reset_done),
        .lookup_req       (lookup_req),
        .lookup_port      (lookup_port),
        .lookup_pid       (lookup_pid),
        .lookup_payload   (lookup_payload),
        .lookup_done      (lookup_done),
        .lookup_hit       (lookup_hit),
        .lookup_entry     (lookup_entry),
        .cfg_valid        (cfg_valid),
        .cfg_port         (cfg_port),
        .cfg_word         (cfg_word),
        .cfg_first        (cfg_first),
        .cfg_abort        (cfg_abort),
        .cfg_ready        (cfg_ready),
        .psi_valid        (psi_valid),
        .psi_port         (psi_port),
        .psi_pid          (psi_pid),
        .psi_word         (psi_word),
        .psi_first        (psi_first),
        .psi_last         (psi_last),
        .psi_abort        (psi_abort),
        .psi_ready        (psi_ready),
        .wr_valid         (wr_valid),
        .wr_bank          (wr_bank),
        .wr_addr          (wr_addr),
        .wr_lower         (wr_lower),
        .wr_data          (wr_data),
        .wr_ready         (wr_ready),
        .enq_valid        (enq_valid),
        .enq_slot         (enq_slot),
        .enq_output       (enq_output),
        .enq_queue        (enq_queue),
        .enq_stamp        (enq_stamp),
        .enq_pcr          (enq_pcr),
        .enq_ready        (enq_ready),
        .free_a_valid     (free_a_valid),
        .free_a_slot      (free_a_slot),
        .free_b_valid     (free_b_valid),
        .free_b_slot      (free_b_slot),
        .quota_a          (quota_a),
        .quota_b          (quota_b)
    );

    // FLOW TABLE
    wire        build_flow_req;
    wire [2:0]  build_flow_port;
    wire [12:0] build_flow_pid;
    wire        build_flow_done;
    wire        build_flow_hit;
    wire [63:0] build_flow_entry;

    wire        flow_req;
    wire        flow_delete;
    wire [63:0] flow_entry;
    wire        flow_done;
    wire        flow_ok;
    wire        flow_old_valid;
    wire [63:0] flow_old_entry;

    tsr_flow #(
        .FLOW_SETS (FLOW_SETS)
    ) u_flow (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .clear_done    (clear_done),
        .ing_req       (lookup_req),
        .ing_port      (lookup_port),
        .ing_pid       (lookup_pid),
        .ing_payload   (lookup_payload),
        .ing_done      (lookup_done),
        .ing_hit       (lookup_hit),
        .ing_entry     (lookup_entry),
        .psi_req       (build_flow_req),
        .psi_port      (build_flow_port),
        .psi_pid       (build_flow_pid),
        .psi_done      (build_flow_done),
        .psi_hit       (build_flow_hit),
        .psi_entry     (build_flow_entry),
        .cfg_req       (flow_req),
        .cfg_delete    (flow_delete),
        .cfg_entry     (flow_entry),
        .cfg_done      (flow_done),
        .cfg_ok        (flow_ok),
        .cfg_old_valid (flow_old_valid),
        .cfg_old_entry (flow_old_entry)
    );

    // CONFIGURATION
    wire [15:0] psi_interval_a;
    wire [15:0] psi_interval_b;
    wire [15:0] tsid_a;
    wire [15:0] tsid_b;
    wire        budget_we;
    wire        budget_output;
    wire [5:0]  budget_queue;
    wire [15:0] budget_value;
    wire        section_overflow;
    wire        lock_state;
    wire        alarm_state;
    wire        cfg_state;

    tsr_cfg #(
        .QUEUES    (QUEUES),
        .FLOW_SETS (FLOW_SETS),
        .SLOTS     (SLOTS)
    ) u_cfg (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_first        (cfg_first),
        .cfg_abort        (cfg_abort),
        .cfg_port         (cfg_port),
        .cfg_word         (cfg_word),
        .cfg_ready        (cfg_ready),
        .flow_req         (flow_req),
        .flow_delete      (flow_delete),
        .flow_entry       (flow_entry),
        .flow_done        (flow_done),
        .flow_ok          (flow_ok),
        .flow_old_valid   (flow_old_valid),
        .flow_old_entry   (flow_old_entry),
        .quota_a          (quota_a),
        .quota_b          (quota_b),
        .psi_interval_a   (psi_interval_a),
        .psi_interval_b   (psi_interval_b),
        .tsid_a           (tsid_a),
        .tsid_b           (tsid_b),
        .budget_we        (budget_we),
        .budget_output    (budget_output),
        .budget_queue     (budget_queue),
        .budget_value     (budget_value),
        .input_reset      (input_reset),
        .input_reset_done (input_reset_done),
        .section_overflow (section_overflow),
        .locked           (locked),
        .status_lock      (lock_state),
        .status_alarm     (alarm_state),
        .status_cfg       (cfg_state)
    );

    // SECTION REASSEMBLY
    wire        sec_valid;
    wire [2:0]  sec_port;
    wire [12:0] sec_pid;
    wire [9:0]  sec_length;
    wire        sec_taken;
    wire        sec_rd_req;
    wire [6:0]  sec_rd_addr;
    wire        sec_rd_valid;
    wire [31:0] sec_rd_data;

    tsr_psi_rx u_psi_rx (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .psi_valid        (psi_valid),
        .psi_first        (psi_first),
        .psi_last         (psi_last),
        .psi_abort        (psi_abort),
        .psi_port         (psi_port),
        .psi_pid          (psi_pid),
        .psi_word         (psi_word),
        .psi_ready        (psi_ready),
        .input_reset      (input_reset),
        .input_reset_done (psi_rx_reset_done),
        .sec_valid        (sec_valid),
        .sec_port         (sec_port),
        .sec_pid          (sec_pid),
        .sec_length       (sec_length),
        .sec_taken        (sec_taken),
        .rd_req           (sec_rd_req),
        .rd_addr          (sec_rd_addr),
        .rd_valid         (sec_rd_valid),
        .rd_data          (sec_rd_data)
    );

    // SECTION REBUILD
    wire [1:0]   phase;
    wire [15:0]  region_ready;
    wire [207:0] region_pid;
    wire         a_sec_rd;
    wire [7:0]   a_sec_rd_addr;
    wire [31:0]  a_sec_rd_data;
    wire         b_sec_rd;
    wire [7:0]   b_sec_rd_addr;
    wire [31:0]  b_sec_rd_data;
    wire [3:0]   a_busy;
    wire [3:0]   b_busy;

    tsr_psi_build u_psi_build (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .sec_valid        (sec_valid),
        .sec_port         (sec_port),
        .sec_pid          (sec_pid),
        .sec_length       (sec_length),
        .sec_taken        (sec_taken),
        .rd_req           (sec_rd_req),
        .rd_addr          (sec_rd_addr),
        .rd_valid         (sec_rd_valid),
        .rd_data          (sec_rd_data),
        .flow_req         (build_flow_req),
        .flow_port        (build_flow_port),
        .flow_pid         (build_flow_pid),
        .flow_done        (build_flow_done),
        .flow_hit         (build_flow_hit),
        .flow_entry       (build_flow_entry),
        .tsid_a           (tsid_a),
        .tsid_b           (tsid_b),
        .phase            (phase),
        .section_overflow (section_overflow),
        .region_ready     (region_ready),
        .region_pid       (region_pid),
        .a_rd             (a_sec_rd),
        .a_rd_addr        (a_sec_rd_addr),
        .a_rd_data        (a_sec_rd_data),
        .b_rd             (b_sec_rd),
        .b_rd_addr        (b_sec_rd_addr),
        .b_rd_data        (b_sec_rd_data),
        .a_busy           (a_busy),
        .b_busy           (b_busy)
    );

    // SCHEDULER
    wire        a_grant;
    wire [1:0]  a_kind;
    wire [SLOT_BITS-1:0] a_slot;
    wire [23:0] a_stamp;
    wire        a_pcr;
    wire [2:0]  a_region;
    wire        b_grant;
    wire [1:0]  b_kind;
    wire [SLOT_BITS-1:0] b_slot;
    wire [23:0] b_stamp;
    wire        b_pcr;
    wire [2:0]  b_region;

    tsr_sched #(
        .QUEUES (QUEUES),
        .SLOTS  (SLOTS)
    ) u_sched (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .enq_valid      (enq_valid),
        .enq_slot       (enq_slot),
        .enq_output     (enq_output),
        .enq_queue      (enq_queue),
        .enq_stamp      (enq_stamp),
        .enq_pcr        (enq_pcr),
        .enq_ready      (enq_ready),
        .budget_we      (budget_we),
        .budget_output  (budget_output),
        .budget_queue   (budget_queue),
        .budget_value   (budget_value),
        .psi_interval_a (psi_interval_a),
        .psi_interval_b (psi_interval_b),
        .now            (now),
        .region_ready   (region_ready),
        .a_grant        (a_grant),
        .a_kind         (a_kind),
        .a_slot         (a_slot),
        .a_stamp        (a_stamp),
        .a_pcr          (a_pcr),
        .a_region       (a_region),
        .b_grant        (b_grant),
        .b_kind         (b_kind),
        .b_slot         (b_slot),
        .b_stamp        (b_stamp),
        .b_pcr          (b_pcr),
        .b_region       (b_region)
    );

    // PACKET BUFFER
    wire        a_rd;
    wire [1:0]  a_rd_bank;
    wire [BUFFER_BITS-1:0] a_rd_addr;
    wire [63:0] a_rd_data;
    wire        b_rd;
    wire [1:0]  b_rd_bank;
    wire [BUFFER_BITS-1:0] b_rd_addr;
    wire [63:0] b_rd_data;

    tsr_pbuf #(
        .SLOTS (SLOTS)
    ) u_pbuf (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .phase     (phase),
        .wr_valid  (wr_valid),
        .wr_bank   (wr_bank),
        .wr_addr   (wr_addr),
        .wr_lower  (wr_lower),
        .wr_data   (wr_data),
        .wr_ready  (wr_ready),
        .a_rd      (a_rd),
        .a_rd_bank (a_rd_bank),
        .a_rd_addr (a_rd_addr),
        .a_rd_data (a_rd_data),
        .b_rd      (b_rd),
        .b_rd_bank (b_rd_bank),
        .b_rd_addr (b_rd_addr),
        .b_rd_data (b_rd_data)
    );

    // OUTPUTS
    tsr_out #(
        .OUTPUT (0),
        .SLOTS  (SLOTS)
    ) u_outa (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .phase          (phase),
        .grant          (a_grant),
        .kind           (a_kind),
        .slot           (a_slot),
        .stamp          (a_stamp),
        .pcr            (a_pcr),
        .region         (a_region),
        .now            (now),
        .region_pid     (region_pid[103:0]),
        .rd             (a_rd),
        .rd_bank        (a_rd_bank),
        .rd_addr        (a_rd_addr),
        .rd_data        (a_rd_data),
        .sec_rd         (a_sec_rd),
        .sec_rd_addr    (a_sec_rd_addr),
        .sec_rd_data    (a_sec_rd_data),
        .busy           (a_busy),
        .free_valid     (free_a_valid),
        .free_slot      (free_a_slot),
        .status_in      ({lock_state, alarm_state, cfg_state}),
        .byte_clock     (outa_clk),
        .pad_data_out   (outa_data),
        .pad_valid_out  (outa_valid),
        .pad_sync_out   (outa_sync),
        .pad_status_out ({status_lock, status_alarm, status_cfg})
    );

    // Output B has no status pins, so its status registers are left unconnected.
    tsr_out #(
        .OUTPUT (1),
        .SLOTS  (SLOTS)
    ) u_outb (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .phase          (phase),
        .grant          (b_grant),
        .kind           (b_kind),
        .slot           (b_slot),
        .stamp          (b_stamp),
        .pcr            (b_pcr),
        .region         (b_region),
        .now            (now),
        .region_pid     (region_pid[207:104]),
        .rd             (b_rd),
        .rd_bank        (b_rd_bank),
        .rd_addr        (b_rd_addr),
        .rd_data        (b_rd_data),
        .sec_rd         (b_sec_rd),
        .sec_rd_addr    (b_sec_rd_addr),
        .sec_rd_data    (b_sec_rd_data),
        .busy           (b_busy),
        .free_valid     (free_b_valid),
        .free_slot      (free_b_slot),
        .status_in      (3'd0),
        .byte_clock     (outb_clk),
        .pad_data_out   (outb_data),
        .pad_valid_out  (outb_valid),
        .pad_sync_out   (outb_sync),
        /* verilator lint_off PINCONNECTEMPTY */
        .pad_status_out ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

endmodule
