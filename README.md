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

The design is **not signed off**. Release 1.1 adds spare cells and decap to
the layout of release 1.0, with the same netlist and outline. Its release run
V2, one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit ca630af, ended **SIGNOFF FAIL** on `mutants` alone: 29 checks passed,
`record` among them, and every project check passed.
`mutants` is listed in [signoff/pending](signoff/pending) as a fault of the
command ('tool:'), and the project's pin-trace comparison stands in for it
(Open, below). The figures below come from V2 unless a row names another run;
the run records are in [runs/](runs/runs.rst), V2's in
[runs/spares_decap.rst](runs/spares_decap.rst), and release 1.0's in
[runs/signoff_closing.rst](runs/signoff_closing.rst) and
[runs/closure.rst](runs/closure.rst). The layout picture above is the routed
layout of L1, which V2 rebuilt byte for byte; [doc/spares.png](doc/spares.png)
shows its 88 spare clusters.

RTL freeze: the RTL is frozen at commit e73af4a. One dead assignment was
removed later (commit e41beca, for the sign-off register match); the frozen
netlist was proved equal to the changed RTL, and synthesis of it is byte for
byte the same, 44,230 logic cells (12,158 flops) with `QUEUES` = 16. 52%
starting utilization gives a core of 2,113 x 2,113 um and a die of 2,834 um.

| target | limit | measured | run |
|---|---|---|---|
| setup, 117.5 MHz, both modes, slow/typ/fast, 5% OCV | slack >= 0 | func +0.255 / +1.085 / +1.165 ns, shift +1.352 / +1.976 / +2.299 ns | V2 |
| hold, both modes, every corner | slack >= 0 | +0.050 ns worst (fast) | V2 |
| input budgets 5.0 / 1.0 ns, output 11.1 / -1.0 ns at 10 pF | sign-off `sdc`, `slack` | pass | V2 |
| throughput per output | 376 core cycles a packet | 376 (`bench_out_packet_cycles`) | V2, workload run |
| packets lost at full input rate | 0 | 0 (`bench_dropped_packets`) | V2, workload run |
| PCR error | 2 ticks | 1.45 ticks at 80 Mbit/s, 0.94 at 1 Mbit/s | V2, workload and slow runs |
| cells | about 31,000 (limit 62,000) | 44,230 logic cells at `QUEUES` = 16 | synthesis; per unit in the specification (Size against the plan) |
| die area | at most 8,031,556 um2 | 8,031,556 um2 (2,834 um square) | V2, goal |
| starting utilization | 52% | 52.0%; after routing 54.7% logic and macros, 0.45% spares, 27.1% decap | V2, floorplan checks |
| core_clk insertion, pad to every flop and SRAM | <= 3.5 ns | 2.346 ns (slow), 1.478 (typ), 0.986 (fast) | V2, `make clock-report`, routed and extracted |
| core_clk skew, flops (176 spare flops among them) and SRAMs | <= 0.6 ns | 0.288 ns (slow), 0.183 (typ), 0.117 (fast) | V2, `make clock-report` |
| skew in each input domain | <= 0.5 ns | 0.145 ns worst (`in7_clk`, slow) | V2, `make clock-report` |
| hold buffers | < 8% of cell area | 1.19% (1,138 cells), spares and decap left out | V2, `make hold-area` |
| static IR drop | <= 3% per rail | VDD 0.345%, VSS 0.248% | V2 |
| DRC (main, extra rules, density), LVS | no marker | DRC 3 of 3, LVS 24 of 24 | V2 |
| antennas, placement, grid, macros, electrical, parasitics, equivalence, register match, gate-level runs | pass | pass | V2 |
| signals on Metal1 to Metal5 | no signal above Metal5 | none (`make check-layers`) | V2 |
| spare cells | spread over the core | 88 clusters of 10 cells (880, 1.99% of the logic cells) on a 175 um grid, every row point within 149.3 um; `make spare-check` against [doc/spare_cells.csv](doc/spare_cells.csv) | V2 |
| decap | the row space left | 99,675 cells, 1.21 mm2, about 3,351 pF (14 times the capacitance switched in a cycle) | V2; derivation in the floorplan document |
| power (workload) | none | 97.2 mW at the typical corner | V2 |
| scan shift through every chain | 16 chains | 16 of 16 | V2, `make scan-sim`, routed layout |
| no unknown control output after reset | none | none (`make xcheck`) | V2, four-state run |
| coverage | 90% lines and branches | 98.3% lines, 96.9% branches | V2, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | **25 of 30, open ('tool:')**; 16 of 20 | V2, sign-off `mutants` |
| the five surviving mutants at the pins | no pin differs | equal to the design in all 12 bench runs (`make mutant-pins`; its test sees the caught mutant 0 differ) | V2, project check |

The rule that signals stay on Metal1 to Metal5 is held by the project's own
layer check on the routed layout (`make check-layers`, in `make signoff`), not
by the sign-off command, whose limits have no routing layer bar.

### Closed in release 1.1

- Spare cells: 88 clusters spread on a grid over the rows, each with NAND2,
  NOR2, two inverters, a buffer, a 2:1 multiplexer, an AND-OR-invert, an XOR
  and two scan flops with reset, inputs tied low, outputs open. The gates are
  `dont_touch`; the flops are on the `core_clk` tree. The committed table
  [doc/spare_cells.csv](doc/spare_cells.csv) is written from the routed
  database, and `make spare-check` holds the layout to it.
- Decap in every gap of four sites or more before detailed routing, with
  plain fill in the rest after it; M1.b stays clean (DRC 3 of 3).
- Every target of release 1.0 holds on the new layout with the same outline
  and starting utilization.

### Open

- `mutants`: 25 of the 30 mutants drawn over all modules are caught, against
  26; the control draw passes, 16 of 20. With `patience = 10` and 30 the
  command still stops each survivor's equivalence proof after 20 s of CPU
  time and leaves it undecided, so the row in `signoff/pending` starts with
  'tool:'. The project's pin-trace comparison stands in: `make mutant-pins`
  applies each of the five mutations to a copy of the RTL and finds every
  output pin equal to the design's in all twelve bench runs, and
  `make mutant-pins-test` sees mutant 0, which the bench catches, differ.
  Both run in CI and in `make signoff`. The record is in
  [runs/closure.rst](runs/closure.rst) (Mutants).

## Releases

### Release 1.1

Release 1.1 is this commit on main. Its layout is the one that runs L1 and S5
built and judged in the working area and V2 rebuilt from a clean checkout of
commit ca630af; the commits since change documents and run records only.

- S5, every sign-off check on L1: 28 passed, `record` failed (cell area and
  power had moved), `mutants` open. S6 renewed `runs/signoff.csv` for the
  checks whose figures moved.
- V2, `make signoff SIGNOFF_FLAGS=--release`, that is `signoff run
  signoff/speke_tsr.toml --release` and the project's own checks, in 80
  minutes: **SIGNOFF FAIL**, 29 checks passed, `mutants` failed (25 of 30
  against 26), since the release bars allow no open item. Every own check
  passed. Its routed DEF is byte for byte that of L1. Its lines are in
  [runs/spares_decap.rst](runs/spares_decap.rst) (V2: the release run).
- Hand-off views: `make handoff` after V2 in the same clean checkout built
  them from V2's routed database, and the hand-off check passed against V2's
  report; `make handoff-check-test` passed with all 17 messages.
  [doc/integration.rst](doc/integration.rst) lists each file. The pad list
  ([doc/pads.rst](doc/pads.rst)) is unchanged, and the routed floorplan check
  of V2 held its pad order.
- The chip is **not signed off**: `mutants` is open, as above.

### Release 1.0

Release 1.0 was commit cf190c1, with the layout that runs S4 (commit
f79c273) and V1 (commit c1cf3ec) built and judged, without spares or decap.
S4, `make signoff SIGNOFF_FLAGS=--record`, ended SIGNOFF OPEN (28 checks
passed, `mutants` open); V1, the release run, ended SIGNOFF FAIL on
`mutants` alone (29 checks passed). Its lines are in
[runs/signoff_closing.rst](runs/signoff_closing.rst).

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: structure, clocks, memories, unit interfaces, cycle tables, floorplan |
| [doc/interface.rst](doc/interface.rst) | what is seen at the pins: streams, flows, configuration, registers, PSI rules, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro placement, power grid, scan chains, spare cells, decap |
| [doc/spare_cells.csv](doc/spare_cells.csv) | every spare cell of the routed layout with its cluster, master and place (generated by `make spare-table`) |
| [doc/pads.rst](doc/pads.rst) | pad list with package pins (generated from `flow/pads.csv`) |
| [doc/integration.rst](doc/integration.rst) | supplies, clocks, board timing, bring-up, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout, Magic, Netgen and ngspice (for the decap
capacitance only), the four tools named in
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
| `make signoff` | rebuild to the filled GDS, then the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report`, `make hold-area` | clock arrivals per SRAM and flop group, and the hold cell share, on the routed layout with its extraction (`make final-parasitics`) |
| `make check-floorplan`, `make check-floorplan-final`, `make check-layers`, `make scan-sim`, `make xcheck` | the project's floorplan checks (placed, and routed for pads, macros, keepouts and utilization), signal layer, scan shift and four-state checks |
| `make handoff`, `make handoff-check-test` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, read back against the sign-off report, and the check's damaged-view test |
| `make unit-cells` | cells and flops per unit of the synthesis netlist against the plan |
| `make spare-table`, `make spare-check`, `make spare-check-test`, `make spare-picture` | the spare table from the routed database, the layout held to it, its damaged-copy test, and the spare picture |
| `make mutant-pins`, `make mutant-pins-test` | the pin-trace comparison of the five surviving mutants, and its test on a caught one |

`make ci` runs the sign-off of lock, design, bench, coverage and mutants, the
flow through global placement with the project's placement and floorplan
checks, the equivalence proof of the placed scan netlist, the early sign-off
of the placed layout in both modes, the four-state check and the pin-trace
comparison of the surviving mutants with its test, and ends with a count
line.
