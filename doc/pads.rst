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

Each supply pad is one of a pair, seven core pairs (VDD and VSS) and six
I/O pairs (IOVDD and IOVSS), and its package pin carries the supply net.
Every pin of a net must be connected on the board.

=== ===== ==== ================ ============= ======================= ====================
Pin Side  Site Signal           Direction     Pad cell                Supply pair
=== ===== ==== ================ ============= ======================= ====================
1   west  1    ``in0_clk``      input         ``sg13g2_IOPadIn``
2   west  2    ``in0_data``     input         ``sg13g2_IOPadIn``
3   west  3    ``in0_valid``    input         ``sg13g2_IOPadIn``
4   west  4    ``in0_sync``     input         ``sg13g2_IOPadIn``
5   west  5    ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 5 and 6
6   west  6    ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 5 and 6
7   west  7    ``in1_clk``      input         ``sg13g2_IOPadIn``
8   west  8    ``in1_data``     input         ``sg13g2_IOPadIn``
9   west  9    ``in1_valid``    input         ``sg13g2_IOPadIn``
10  west  10   ``in1_sync``     input         ``sg13g2_IOPadIn``
11  west  11   ``IOVDD``        power         ``sg13g2_IOPadIOVdd``   I/O, pins 11 and 12
12  west  12   ``IOVSS``        ground        ``sg13g2_IOPadIOVss``   I/O, pins 11 and 12
13  west  13   ``in2_clk``      input         ``sg13g2_IOPadIn``
14  west  14   ``in2_data``     input         ``sg13g2_IOPadIn``
15  west  15   ``in2_valid``    input         ``sg13g2_IOPadIn``
16  west  16   ``in2_sync``     input         ``sg13g2_IOPadIn``
17  west  17   ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 17 and 18
18  west  18   ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 17 and 18
19  west  19   ``in3_clk``      input         ``sg13g2_IOPadIn``
20  west  20   ``in3_data``     input         ``sg13g2_IOPadIn``
21  west  21   ``in3_valid``    input         ``sg13g2_IOPadIn``
22  west  22   ``in3_sync``     input         ``sg13g2_IOPadIn``
23  south 1    ``scan_en``      input         ``sg13g2_IOPadIn``
24  south 2    ``test_mode``    input         ``sg13g2_IOPadIn``
25  south 3    ``rst_n``        input         ``sg13g2_IOPadIn``
26  south 4    ``ref_clk``      input         ``sg13g2_IOPadIn``
27  south 5    ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 27 and 28
28  south 6    ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 27 and 28
29  south 7    ``core_clk``     input         ``sg13g2_IOPadIn``
30  south 8    ``outb_sync``    output, 16 mA ``sg13g2_IOPadOut16mA``
31  south 9    ``outb_valid``   output, 16 mA ``sg13g2_IOPadOut16mA``
32  south 10   ``outb_data[7]`` output, 16 mA ``sg13g2_IOPadOut16mA``
33  south 11   ``outb_data[6]`` output, 16 mA ``sg13g2_IOPadOut16mA``
34  south 12   ``outb_data[5]`` output, 16 mA ``sg13g2_IOPadOut16mA``
35  south 13   ``IOVDD``        power         ``sg13g2_IOPadIOVdd``   I/O, pins 35 and 36
36  south 14   ``IOVSS``        ground        ``sg13g2_IOPadIOVss``   I/O, pins 35 and 36
37  south 15   ``outb_data[4]`` output, 16 mA ``sg13g2_IOPadOut16mA``
38  south 16   ``outb_data[3]`` output, 16 mA ``sg13g2_IOPadOut16mA``
39  south 17   ``outb_data[2]`` output, 16 mA ``sg13g2_IOPadOut16mA``
40  south 18   ``outb_data[1]`` output, 16 mA ``sg13g2_IOPadOut16mA``
41  south 19   ``outb_data[0]`` output, 16 mA ``sg13g2_IOPadOut16mA``
42  south 20   ``IOVDD``        power         ``sg13g2_IOPadIOVdd``   I/O, pins 42 and 43
43  south 21   ``IOVSS``        ground        ``sg13g2_IOPadIOVss``   I/O, pins 42 and 43
44  south 22   ``outb_clk``     output, 16 mA ``sg13g2_IOPadOut16mA``
45  east  1    ``outa_clk``     output, 16 mA ``sg13g2_IOPadOut16mA``
46  east  2    ``outa_data[0]`` output, 16 mA ``sg13g2_IOPadOut16mA``
47  east  3    ``outa_data[1]`` output, 16 mA ``sg13g2_IOPadOut16mA``
48  east  4    ``outa_data[2]`` output, 16 mA ``sg13g2_IOPadOut16mA``
49  east  5    ``IOVDD``        power         ``sg13g2_IOPadIOVdd``   I/O, pins 49 and 50
50  east  6    ``IOVSS``        ground        ``sg13g2_IOPadIOVss``   I/O, pins 49 and 50
51  east  7    ``outa_data[3]`` output, 16 mA ``sg13g2_IOPadOut16mA``
52  east  8    ``outa_data[4]`` output, 16 mA ``sg13g2_IOPadOut16mA``
53  east  9    ``outa_data[5]`` output, 16 mA ``sg13g2_IOPadOut16mA``
54  east  10   ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 54 and 55
55  east  11   ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 54 and 55
56  east  12   ``outa_data[6]`` output, 16 mA ``sg13g2_IOPadOut16mA``
57  east  13   ``outa_data[7]`` output, 16 mA ``sg13g2_IOPadOut16mA``
58  east  14   ``IOVDD``        power         ``sg13g2_IOPadIOVdd``   I/O, pins 58 and 59
59  east  15   ``IOVSS``        ground        ``sg13g2_IOPadIOVss``   I/O, pins 58 and 59
60  east  16   ``outa_valid``   output, 16 mA ``sg13g2_IOPadOut16mA``
61  east  17   ``outa_sync``    output, 16 mA ``sg13g2_IOPadOut16mA``
62  east  18   ``status_lock``  output, 16 mA ``sg13g2_IOPadOut16mA``
63  east  19   ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 63 and 64
64  east  20   ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 63 and 64
65  east  21   ``status_alarm`` output, 16 mA ``sg13g2_IOPadOut16mA``
66  east  22   ``status_cfg``   output, 16 mA ``sg13g2_IOPadOut16mA``
67  north 1    ``in4_clk``      input         ``sg13g2_IOPadIn``
68  north 2    ``in4_data``     input         ``sg13g2_IOPadIn``
69  north 3    ``in4_valid``    input         ``sg13g2_IOPadIn``
70  north 4    ``in4_sync``     input         ``sg13g2_IOPadIn``
71  north 5    ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 71 and 72
72  north 6    ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 71 and 72
73  north 7    ``in5_clk``      input         ``sg13g2_IOPadIn``
74  north 8    ``in5_data``     input         ``sg13g2_IOPadIn``
75  north 9    ``in5_valid``    input         ``sg13g2_IOPadIn``
76  north 10   ``in5_sync``     input         ``sg13g2_IOPadIn``
77  north 11   ``IOVDD``        power         ``sg13g2_IOPadIOVdd``   I/O, pins 77 and 78
78  north 12   ``IOVSS``        ground        ``sg13g2_IOPadIOVss``   I/O, pins 77 and 78
79  north 13   ``in6_clk``      input         ``sg13g2_IOPadIn``
80  north 14   ``in6_data``     input         ``sg13g2_IOPadIn``
81  north 15   ``in6_valid``    input         ``sg13g2_IOPadIn``
82  north 16   ``in6_sync``     input         ``sg13g2_IOPadIn``
83  north 17   ``VDD``          power         ``sg13g2_IOPadVdd``     core, pins 83 and 84
84  north 18   ``VSS``          ground        ``sg13g2_IOPadVss``     core, pins 83 and 84
85  north 19   ``in7_clk``      input         ``sg13g2_IOPadIn``
86  north 20   ``in7_data``     input         ``sg13g2_IOPadIn``
87  north 21   ``in7_valid``    input         ``sg13g2_IOPadIn``
88  north 22   ``in7_sync``     input         ``sg13g2_IOPadIn``
=== ===== ==== ================ ============= ======================= ====================
