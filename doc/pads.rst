.. Generated from pads.csv by pads_doc.tcl; edit the table, not this file.

Pads and package pins
=====================

The die carries 22 pad sites on each side, 62 signal pads and 13 supply
pairs, in an 88-pin QFN. Pin 1 is the top pad of the west side and the pins
count counter-clockwise, so a site number along a side is the pin order on
that side: west from the top, south from the west, east from the bottom and
north from the east. The pads sit on their sites at an even pitch between
the corner cells, and the same table places them in the layout.

We keep an I/O supply pair after at most six switching outputs along the
ring. Output B starts at the south-east corner and runs west, which puts
core_clk at south site 7, the nearest site to the packet buffer's clock gap
that this spacing leaves.

=== ===== ==== ====================== ======================= =============
Pin Side  Site Pad                    Cell                    Kind
=== ===== ==== ====================== ======================= =============
1   west  1    ``in0_clk``            ``sg13g2_IOPadIn``      input
2   west  2    ``in0_data``           ``sg13g2_IOPadIn``      input
3   west  3    ``in0_valid``          ``sg13g2_IOPadIn``      input
4   west  4    ``in0_sync``           ``sg13g2_IOPadIn``      input
5   west  5    ``u_pad_vdd_west0``    ``sg13g2_IOPadVdd``     core supply
6   west  6    ``u_pad_vss_west0``    ``sg13g2_IOPadVss``     core ground
7   west  7    ``in1_clk``            ``sg13g2_IOPadIn``      input
8   west  8    ``in1_data``           ``sg13g2_IOPadIn``      input
9   west  9    ``in1_valid``          ``sg13g2_IOPadIn``      input
10  west  10   ``in1_sync``           ``sg13g2_IOPadIn``      input
11  west  11   ``u_pad_iovdd_west0``  ``sg13g2_IOPadIOVdd``   I/O supply
12  west  12   ``u_pad_iovss_west0``  ``sg13g2_IOPadIOVss``   I/O ground
13  west  13   ``in2_clk``            ``sg13g2_IOPadIn``      input
14  west  14   ``in2_data``           ``sg13g2_IOPadIn``      input
15  west  15   ``in2_valid``          ``sg13g2_IOPadIn``      input
16  west  16   ``in2_sync``           ``sg13g2_IOPadIn``      input
17  west  17   ``u_pad_vdd_west1``    ``sg13g2_IOPadVdd``     core supply
18  west  18   ``u_pad_vss_west1``    ``sg13g2_IOPadVss``     core ground
19  west  19   ``in3_clk``            ``sg13g2_IOPadIn``      input
20  west  20   ``in3_data``           ``sg13g2_IOPadIn``      input
21  west  21   ``in3_valid``          ``sg13g2_IOPadIn``      input
22  west  22   ``in3_sync``           ``sg13g2_IOPadIn``      input
23  south 1    ``scan_en``            ``sg13g2_IOPadIn``      input
24  south 2    ``test_mode``          ``sg13g2_IOPadIn``      input
25  south 3    ``rst_n``              ``sg13g2_IOPadIn``      input
26  south 4    ``ref_clk``            ``sg13g2_IOPadIn``      input
27  south 5    ``u_pad_vdd_south0``   ``sg13g2_IOPadVdd``     core supply
28  south 6    ``u_pad_vss_south0``   ``sg13g2_IOPadVss``     core ground
29  south 7    ``core_clk``           ``sg13g2_IOPadIn``      input
30  south 8    ``outb_sync``          ``sg13g2_IOPadOut16mA`` output, 16 mA
31  south 9    ``outb_valid``         ``sg13g2_IOPadOut16mA`` output, 16 mA
32  south 10   ``outb_data[7]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
33  south 11   ``outb_data[6]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
34  south 12   ``outb_data[5]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
35  south 13   ``u_pad_iovdd_south0`` ``sg13g2_IOPadIOVdd``   I/O supply
36  south 14   ``u_pad_iovss_south0`` ``sg13g2_IOPadIOVss``   I/O ground
37  south 15   ``outb_data[4]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
38  south 16   ``outb_data[3]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
39  south 17   ``outb_data[2]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
40  south 18   ``outb_data[1]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
41  south 19   ``outb_data[0]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
42  south 20   ``u_pad_iovdd_south1`` ``sg13g2_IOPadIOVdd``   I/O supply
43  south 21   ``u_pad_iovss_south1`` ``sg13g2_IOPadIOVss``   I/O ground
44  south 22   ``outb_clk``           ``sg13g2_IOPadOut16mA`` output, 16 mA
45  east  1    ``outa_clk``           ``sg13g2_IOPadOut16mA`` output, 16 mA
46  east  2    ``outa_data[0]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
47  east  3    ``outa_data[1]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
48  east  4    ``outa_data[2]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
49  east  5    ``u_pad_iovdd_east0``  ``sg13g2_IOPadIOVdd``   I/O supply
50  east  6    ``u_pad_iovss_east0``  ``sg13g2_IOPadIOVss``   I/O ground
51  east  7    ``outa_data[3]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
52  east  8    ``outa_data[4]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
53  east  9    ``outa_data[5]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
54  east  10   ``u_pad_vdd_east0``    ``sg13g2_IOPadVdd``     core supply
55  east  11   ``u_pad_vss_east0``    ``sg13g2_IOPadVss``     core ground
56  east  12   ``outa_data[6]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
57  east  13   ``outa_data[7]``       ``sg13g2_IOPadOut16mA`` output, 16 mA
58  east  14   ``u_pad_iovdd_east1``  ``sg13g2_IOPadIOVdd``   I/O supply
59  east  15   ``u_pad_iovss_east1``  ``sg13g2_IOPadIOVss``   I/O ground
60  east  16   ``outa_valid``         ``sg13g2_IOPadOut16mA`` output, 16 mA
61  east  17   ``outa_sync``          ``sg13g2_IOPadOut16mA`` output, 16 mA
62  east  18   ``status_lock``        ``sg13g2_IOPadOut16mA`` output, 16 mA
63  east  19   ``u_pad_vdd_east1``    ``sg13g2_IOPadVdd``     core supply
64  east  20   ``u_pad_vss_east1``    ``sg13g2_IOPadVss``     core ground
65  east  21   ``status_alarm``       ``sg13g2_IOPadOut16mA`` output, 16 mA
66  east  22   ``status_cfg``         ``sg13g2_IOPadOut16mA`` output, 16 mA
67  north 1    ``in4_clk``            ``sg13g2_IOPadIn``      input
68  north 2    ``in4_data``           ``sg13g2_IOPadIn``      input
69  north 3    ``in4_valid``          ``sg13g2_IOPadIn``      input
70  north 4    ``in4_sync``           ``sg13g2_IOPadIn``      input
71  north 5    ``u_pad_vdd_north0``   ``sg13g2_IOPadVdd``     core supply
72  north 6    ``u_pad_vss_north0``   ``sg13g2_IOPadVss``     core ground
73  north 7    ``in5_clk``            ``sg13g2_IOPadIn``      input
74  north 8    ``in5_data``           ``sg13g2_IOPadIn``      input
75  north 9    ``in5_valid``          ``sg13g2_IOPadIn``      input
76  north 10   ``in5_sync``           ``sg13g2_IOPadIn``      input
77  north 11   ``u_pad_iovdd_north0`` ``sg13g2_IOPadIOVdd``   I/O supply
78  north 12   ``u_pad_iovss_north0`` ``sg13g2_IOPadIOVss``   I/O ground
79  north 13   ``in6_clk``            ``sg13g2_IOPadIn``      input
80  north 14   ``in6_data``           ``sg13g2_IOPadIn``      input
81  north 15   ``in6_valid``          ``sg13g2_IOPadIn``      input
82  north 16   ``in6_sync``           ``sg13g2_IOPadIn``      input
83  north 17   ``u_pad_vdd_north1``   ``sg13g2_IOPadVdd``     core supply
84  north 18   ``u_pad_vss_north1``   ``sg13g2_IOPadVss``     core ground
85  north 19   ``in7_clk``            ``sg13g2_IOPadIn``      input
86  north 20   ``in7_data``           ``sg13g2_IOPadIn``      input
87  north 21   ``in7_valid``          ``sg13g2_IOPadIn``      input
88  north 22   ``in7_sync``           ``sg13g2_IOPadIn``      input
=== ===== ==== ====================== ======================= =============
