# Speke-TSR

Speke-TSR is an eight-input MPEG-2 transport stream remultiplexer on a
complete IHP SG13G2 die at 117.5 MHz. Eight serial inputs of up to 80 Mbit/s
are aligned on 0x47, timestamped in 27 MHz ticks and crossed into the core
clock. Every packet is looked up by input port and PID in a two-way flow table
of 1,024 flows, buffered in 85 slots, and sent on one of two 8-bit parallel
outputs by an earliest-deadline scheduler with null fill. PAT and PMT sections
are rebuilt per output with new PIDs, programme numbers, versions and CRC-32,
and the PCR of every forwarded packet is corrected by its residence time. The
chip is one flat layout with its 88-pad ring and ten SRAMs, for an 88-pin QFN.

![layout](doc/layout.png)

## Status

The design is **not signed off**. The figures below come from the runs named
in each row, all on the frozen RTL of commit e73af4a; the run records are in
[runs/](runs/runs.rst). S1 is a whole `make signoff` from a clean checkout of
commit 676190f. F1 is the same flow with the layout fixes that S1 called for
(commit f1aff8a and later), judged by sign-off runs of the checks that S1 could
not run or failed. S2 is a second whole `make signoff` from a clean checkout of
commit fe03383, which holds those fixes; its layout equals F1's, and every
check of it that had ended when this README was written passed, but the open
items below ([runs/signoff_first.rst](runs/signoff_first.rst)).

RTL freeze: the RTL is frozen at commit e73af4a. Later RTL changes need a
reason from a report, a review or a failing test. The frozen netlist has
44,230 logic cells (12,158 flops) with `QUEUES` = 16, and 52% starting
utilization gives a core of 2,113 x 2,113 um and a die of 2,834 um.

| target | limit | measured | run |
|---|---|---|---|
| setup, 117.5 MHz, both modes, slow/typ/fast, 5% OCV | slack >= 0 | func +0.212 / +0.972 / +1.112 ns, shift +2.052 / +2.436 / +2.633 ns | F1 |
| hold, both modes, every corner | slack >= 0 | +0.019 ns worst (fast) | F1 |
| input budgets 5.0 / 1.0 ns, output 11.1 / -1.0 ns at 10 pF | sign-off `sdc`, `slack` | pass | F1 |
| throughput per output | 376 core cycles a packet | 376 (`bench_out_packet_cycles`) | bench, workload run |
| packets lost at full input rate | 0 | 0 (`bench_dropped_packets`) | bench, workload run |
| PCR error | 2 ticks | 1.45 ticks at 80 Mbit/s, 0.94 at 1 Mbit/s | bench, workload and slow runs |
| cells | about 31,000 (limit 62,000) | 44,230 logic cells at `QUEUES` = 16 | synthesis of e73af4a |
| starting utilization | 52% | 52.0% (floorplan check) | F1 |
| core_clk insertion, pad to every flop and SRAM | <= 3.5 ns | 2.590 ns | S1, `make clock-report` |
| core_clk skew, flops and SRAMs | <= 0.6 ns | **0.718 ns, missed** | S1, `make clock-report` |
| skew in each input domain | <= 0.5 ns | 0.195 ns worst | S1, `make clock-report` |
| hold buffers | < 8% of cell area | 0.84% (723 cells) | S1, `make hold-area` |
| static IR drop | <= 3% per rail | VDD 0.31%, VSS 0.25% | F1 |
| DRC (main, extra rules, density), LVS | no marker | DRC 3 of 3, LVS 24 of 24 | S1 and S2 |
| antennas, placement, grid, macros, electrical, parasitics, gate-level runs | pass | pass | S2 |
| power (workload) | none | 94.0 mW | F1 |
| scan shift through every chain | 16 chains | 16 of 16 | `make scan-sim`, routed layout |
| no unknown control output after reset | none | none (`make xcheck`) | four-state run |
| coverage | 90% lines and branches | 97.5% lines, 96.2% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 24 of 30, 16 of 20 | sign-off `mutants` |

Open items, each listed in [signoff/pending](signoff/pending):

- `mutants`: 24 of 30 drawn mutants are caught over all modules, against 26.
  The six survivors change nothing that the specification defines at the pins.
- `clock_report`: the core_clk skew across flops and SRAMs is 0.718 ns on
  S1's tree, against 0.6 ns. Whole leaf groups of the configuration and ingest
  logic sit about 0.4 ns after the mean, and every path still meets timing.


## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: structure, clocks, memories, unit interfaces, cycle tables, floorplan |
| [doc/interface.rst](doc/interface.rst) | what is seen at the pins: streams, flows, configuration, registers, PSI rules, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro placement, power grid, scan chains |
| [doc/pads.rst](doc/pads.rst) | pad list with package pins (generated from `flow/pads.csv`) |
| [doc/integration.rst](doc/integration.rst) | supplies, clocks, board timing, bring-up, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout, Magic and Netgen, the four tools named in
[tools/README.rst](tools/README.rst), and the machine's `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS is signed off.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a layout stage runs again when the content of its inputs
changes.

| command | what it does |
|---|---|
| `make ci` | the landing checks that CI runs (the project's test command) |
| `make bench` | every testbench run in both simulators |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place`, `make cts`, `make route`, `make gds` | the layout flow, stage by stage |
| `make signoff` | rebuild to the filled GDS, then the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration |

`make ci` runs the sign-off of lock, design, bench, coverage and mutants, the
flow through global placement with the project's placement and floorplan
checks, the equivalence proof of the placed scan netlist, the early sign-off
of the placed layout in both modes and the four-state check, and ends with a
count line.
