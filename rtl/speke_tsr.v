// Speke-TSR chip: pad ring around the remultiplexer core.
module speke_tsr (
    input  wire in0_clk,
    input  wire in0_data,
    input  wire in0_valid,
    input  wire in0_sync,
    input  wire in1_clk,
    input  wire in1_data,
    input  wire in1_valid,
    input  wire in1_sync,
    input  wire in2_clk,
    input  wire in2_data,
    input  wire in2_valid,
    input  wire in2_sync,
    input  wire in3_clk,
    input  wire in3_data,
    input  wire in3_valid,
    input  wire in3_sync,
    input  wire in4_clk,
    input  wire in4_data,
    input  wire in4_valid,
    input  wire in4_sync,
    input  wire in5_clk,
    input  wire in5_data,
    input  wire in5_valid,
    input  wire in5_sync,
    input  wire in6_clk,
    input  wire in6_data,
    input  wire in6_valid,
    input  wire in6_sync,
    input  wire in7_clk,
    input  wire in7_data,
    input  wire in7_valid,
    input  wire in7_sync,
    output wire outa_clk,
    output wire [7:0] outa_data,
    output wire outa_valid,
    output wire outa_sync,
    output wire status_lock,
    output wire status_alarm,
    output wire status_cfg,
    output wire outb_clk,
    output wire [7:0] outb_data,
    output wire outb_valid,
    output wire outb_sync,
    input  wire core_clk,
    input  wire ref_clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire test_mode
);

    // PART SIZE
    localparam FLOW_SETS = 512;
    localparam SLOTS     = 85;

    // CORE SIDE OF THE PADS
    wire [7:0] in_clk;
    wire [7:0] in_data;
    wire [7:0] in_valid;
    wire [7:0] in_sync;
    wire       core_core_clk;
    wire       core_ref_clk;
    wire       core_rst_n;
    wire       core_scan_en;
    wire       core_test_mode;
    wire       core_outa_clk;
    wire [7:0] core_outa_data;
    wire       core_outa_valid;
    wire       core_outa_sync;
    wire       core_status_lock;
    wire       core_status_alarm;
    wire       core_status_cfg;
    wire       core_outb_clk;
    wire [7:0] core_outb_data;
    wire       core_outb_valid;
    wire       core_outb_sync;

    // INPUT PADS
    tsr_pad_in u_pad_in0_clk (.pad(in0_clk), .core(in_clk[0]));
    tsr_pad_in u_pad_in0_data (.pad(in0_data), .core(in_data[0]));
    tsr_pad_in u_pad_in0_valid (.pad(in0_valid), .core(in_valid[0]));
    tsr_pad_in u_pad_in0_sync (.pad(in0_sync), .core(in_sync[0]));

    tsr_pad_in u_pad_in1_clk (.pad(in1_clk), .core(in_clk[1]));
    tsr_pad_in u_pad_in1_data (.pad(in1_data), .core(in_data[1]));
    tsr_pad_in u_pad_in1_valid (.pad(in1_valid), .core(in_valid[1]));
    tsr_pad_in u_pad_in1_sync (.pad(in1_sync), .core(in_sync[1]));

    tsr_pad_in u_pad_in2_clk (.pad(in2_clk), .core(in_clk[2]));
    tsr_pad_in u_pad_in2_data (.pad(in2_data), .core(in_data[2]));
    tsr_pad_in u_pad_in2_valid (.pad(in2_valid), .core(in_valid[2]));
    tsr_pad_in u_pad_in2_sync (.pad(in2_sync), .core(in_sync[2]));

    tsr_pad_in u_pad_in3_clk (.pad(in3_clk), .core(in_clk[3]));
    tsr_pad_in u_pad_in3_data (.pad(in3_data), .core(in_data[3]));
    tsr_pad_in u_pad_in3_valid (.pad(in3_valid), .core(in_valid[3]));
    tsr_pad_in u_pad_in3_sync (.pad(in3_sync), .core(in_sync[3]));

    tsr_pad_in u_pad_in4_clk (.pad(in4_clk), .core(in_clk[4]));
    tsr_pad_in u_pad_in4_data (.pad(in4_data), .core(in_data[4]));
    tsr_pad_in u_pad_in4_valid (.pad(in4_valid), .core(in_valid[4]));
    tsr_pad_in u_pad_in4_sync (.pad(in4_sync), .core(in_sync[4]));

    tsr_pad_in u_pad_in5_clk (.pad(in5_clk), .core(in_clk[5]));
    tsr_pad_in u_pad_in5_data (.pad(in5_data), .core(in_data[5]));
    tsr_pad_in u_pad_in5_valid (.pad(in5_valid), .core(in_valid[5]));
    tsr_pad_in u_pad_in5_sync (.pad(in5_sync), .core(in_sync[5]));

    tsr_pad_in u_pad_in6_clk (.pad(in6_clk), .core(in_clk[6]));
    tsr_pad_in u_pad_in6_data (.pad(in6_data), .core(in_data[6]));
    tsr_pad_in u_pad_in6_valid (.pad(in6_valid), .core(in_valid[6]));
    tsr_pad_in u_pad_in6_sync (.pad(in6_sync), .core(in_sync[6]));

    tsr_pad_in u_pad_in7_clk (.pad(in7_clk), .core(in_clk[7]));
    tsr_pad_in u_pad_in7_data (.pad(in7_data), .core(in_data[7]));
    tsr_pad_in u_pad_in7_valid (.pad(in7_valid), .core(in_valid[7]));
    tsr_pad_in u_pad_in7_sync (.pad(in7_sync), .core(in_sync[7]));

    tsr_pad_in u_pad_core_clk (.pad(core_clk), .core(core_core_clk));
    tsr_pad_in u_pad_ref_clk (.pad(ref_clk), .core(core_ref_clk));
    tsr_pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
    tsr_pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
    tsr_pad_in u_pad_test_mode (.pad(test_mode), .core(core_test_mode));

    // OUTPUT PADS
    tsr_pad_out u_pad_outa_clk (.core(core_outa_clk), .pad(outa_clk));
    tsr_pad_out u_pad_outa_data0 (.core(core_outa_data[0]), .pad(outa_data[0]));
    tsr_pad_out u_pad_outa_data1 (.core(core_outa_data[1]), .pad(outa_data[1]));
    tsr_pad_out u_pad_outa_data2 (.core(core_outa_data[2]), .pad(outa_data[2]));
    tsr_pad_out u_pad_outa_data3 (.core(core_outa_data[3]), .pad(outa_data[3]));
    tsr_pad_out u_pad_outa_data4 (.core(core_outa_data[4]), .pad(outa_data[4]));
    tsr_pad_out u_pad_outa_data5 (.core(core_outa_data[5]), .pad(outa_data[5]));
    tsr_pad_out u_pad_outa_data6 (.core(core_outa_data[6]), .pad(outa_data[6]));
    tsr_pad_out u_pad_outa_data7 (.core(core_outa_data[7]), .pad(outa_data[7]));
    tsr_pad_out u_pad_outa_valid (.core(core_outa_valid), .pad(outa_valid));
    tsr_pad_out u_pad_outa_sync (.core(core_outa_sync), .pad(outa_sync));
    tsr_pad_out u_pad_status_lock (.core(core_status_lock), .pad(status_lock));
    tsr_pad_out u_pad_status_alarm (.core(core_status_alarm), .pad(status_alarm));
    tsr_pad_out u_pad_status_cfg (.core(core_status_cfg), .pad(status_cfg));

    tsr_pad_out u_pad_outb_clk (.core(core_outb_clk), .pad(outb_clk));
    tsr_pad_out u_pad_outb_data0 (.core(core_outb_data[0]), .pad(outb_data[0]));
    tsr_pad_out u_pad_outb_data1 (.core(core_outb_data[1]), .pad(outb_data[1]));
    tsr_pad_out u_pad_outb_data2 (.core(core_outb_data[2]), .pad(outb_data[2]));
    tsr_pad_out u_pad_outb_data3 (.core(core_outb_data[3]), .pad(outb_data[3]));
    tsr_pad_out u_pad_outb_data4 (.core(core_outb_data[4]), .pad(outb_data[4]));
    tsr_pad_out u_pad_outb_data5 (.core(core_outb_data[5]), .pad(outb_data[5]));
    tsr_pad_out u_pad_outb_data6 (.core(core_outb_data[6]), .pad(outb_data[6]));
    tsr_pad_out u_pad_outb_data7 (.core(core_outb_data[7]), .pad(outb_data[7]));
    tsr_pad_out u_pad_outb_valid (.core(core_outb_valid), .pad(outb_valid));
    tsr_pad_out u_pad_outb_sync (.core(core_outb_sync), .pad(outb_sync));

    // SUPPLY PADS
    // They connect by abutment and global connection only, so synthesis must keep them.
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_west1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south1 ();

    // CORE
    tsr_core #(
        .FLOW_SETS (FLOW_SETS),
        .SLOTS     (SLOTS)
    ) u_core (
        .core_clk    (core_core_clk),
        .ref_clk     (core_ref_clk),
        .rst_n       (core_rst_n),
        .scan_en     (core_scan_en),
        .test_mode   (core_test_mode),
        .in_clk      (in_clk),
        .in_data     (in_data),
        .in_valid    (in_valid),
        .in_sync     (in_sync),
        .outa_clk    (core_outa_clk),
        .outa_data   (core_outa_data),
        .outa_valid  (core_outa_valid),
        .outa_sync   (core_outa_sync),
        .outb_clk    (core_outb_clk),
        .outb_data   (core_outb_data),
        .outb_valid  (core_outb_valid),
        .outb_sync   (core_outb_sync),
        .status_lock (core_status_lock),
        .status_alarm(core_status_alarm),
        .status_cfg  (core_status_cfg)
    );

endmodule
