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

The design is **not signed off**. The closing run S4, one `make signoff` from
a clean checkout of commit f79c273, ended **SIGNOFF OPEN**: 28 checks passed
and one, `mutants`, is open as listed in [signoff/pending](signoff/pending).
Every project check after the sign-off command passed. The figures below come
from S4 unless a row names another run; the run records are in
[runs/](runs/runs.rst), S4's in
[runs/signoff_closing.rst](runs/signoff_closing.rst) and the closure runs
before it in [runs/closure.rst](runs/closure.rst). The layout picture above is
S4's routed layout.

RTL freeze: the RTL is frozen at commit e73af4a. One dead assignment was
removed later (commit e41beca, for the sign-off register match); the frozen
netlist was proved equal to the changed RTL, and synthesis of it is byte for
byte the same, 44,230 logic cells (12,158 flops) with `QUEUES` = 16. 52%
starting utilization gives a core of 2,113 x 2,113 um and a die of 2,834 um.

| target | limit | measured | run |
|---|---|---|---|
| setup, 117.5 MHz, both modes, slow/typ/fast, 5% OCV | slack >= 0 | func +0.226 / +1.068 / +1.153 ns, shift +2.104 / +2.455 / +2.612 ns | S4 |
| hold, both modes, every corner | slack >= 0 | +0.031 ns worst (fast, an SRAM data input) | S4 |
| input budgets 5.0 / 1.0 ns, output 11.1 / -1.0 ns at 10 pF | sign-off `sdc`, `slack` | pass; output setup +0.848 ns, hold +0.853 ns (slow) | S4 |
| throughput per output | 376 core cycles a packet | 376 (`bench_out_packet_cycles`) | S4, workload run |
| packets lost at full input rate | 0 | 0 (`bench_dropped_packets`) | S4, workload run |
| PCR error | 2 ticks | 1.45 ticks at 80 Mbit/s, 0.94 at 1 Mbit/s | S4, workload and slow runs |
| cells | about 31,000 (limit 62,000) | 44,230 logic cells at `QUEUES` = 16 | synthesis; per unit in the specification (Size against the plan) |
| die area | at most 8,031,556 um2 | 8,031,556 um2 (2,834 um square) | S4, goal |
| starting utilization | 52% | 52.0% (54.5% after routing) | S4, floorplan check |
| core_clk insertion, pad to every flop and SRAM | <= 3.5 ns | 2.291 ns (slow), 1.445 (typ), 0.972 (fast) | S4, `make clock-report`, routed and extracted |
| core_clk skew, flops and SRAMs | <= 0.6 ns | 0.309 ns (slow), 0.203 (typ), 0.135 (fast) | S4, `make clock-report` |
| skew in each input domain | <= 0.5 ns | 0.204 ns worst (`in2_clk`, slow) | S4, `make clock-report` |
| hold buffers | < 8% of cell area | 1.08% (1,014 cells) on the routed layout | S4, `make hold-area` |
| static IR drop | <= 3% per rail | VDD 0.316%, VSS 0.254% | S4 |
| DRC (main, extra rules, density), LVS | no marker | DRC 3 of 3, LVS 24 of 24 | S4 |
| antennas, placement, grid, macros, electrical, parasitics, equivalence, register match, gate-level runs | pass | pass | S4 |
| signals on Metal1 to Metal5 | no signal above Metal5 | 0 shapes above Metal5 on 60,790 nets (`make check-layers`) | S4 |
| power (workload) | none | 94.9 mW at the typical corner | S4 |
| scan shift through every chain | 16 chains | 16 of 16 | S4, `make scan-sim`, routed layout |
| no unknown control output after reset | none | none (`make xcheck`) | S4, four-state run |
| coverage | 90% lines and branches | 98.3% lines, 96.9% branches | S4, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | **25 of 30, open**; 16 of 20 | S4, sign-off `mutants` |

The rule that signals stay on Metal1 to Metal5 is held by the project's own
layer check on the routed layout (`make check-layers`, in `make signoff`), not
by the sign-off command, whose limits have no routing layer bar.

### Closed since the first whole runs

- The sign-off register match (`rtl`): the dead clear of one reassembly
  register is gone, and the check passes (7 of 7).
- The core_clk skew: one SRAM clock branch had hung on a weak delay cell of
  the tree, which made 164 flops 0.5 ns late. Branches now come only from
  strong tree cells under the pins' own clock cell, near them, and the skew is
  0.309 ns on the routed layout ([runs/closure.rst](runs/closure.rst)).
- The clock arrival report and the hold cell share now read the final routed
  layout with its extraction, at all three corners.

### Open

- `mutants`: 25 of the 30 mutants drawn over all modules are caught, against
  26. The five survivors leave every pin as the design does in every bench
  run (a register loaded before it is read, a bank select that follows one
  cycle late but three cycles before its word is taken, and read registers
  that reload an SRAM output that a write leaves unchanged). Three attempts
  are recorded in [runs/closure.rst](runs/closure.rst) (Mutants). The control
  draw passes, 16 of 20.

## Release 1.0

Release 1.0 is this commit on main. Its layout is the one that runs S4
(commit f79c273) and V1 (commit c1cf3ec) built and judged: the commits since
f79c273 change documents, run records and checks after the layout, none of
the flow's inputs, and V1 rebuilt the same layout from a clean checkout
(setup +0.226 ns, hold +0.031 ns, 94.9 mW, as S4). A clean checkout of
commit c9ba71a over V1's build folder reran synthesis, which gave the same
netlist, and found the inputs of every layout stage unchanged.

- S4, `make signoff SIGNOFF_FLAGS=--record`: **SIGNOFF OPEN**, 28 checks
  passed, `mutants` open as listed.
- V1, `make signoff SIGNOFF_FLAGS=--release`, that is `signoff run
  signoff/speke_tsr.toml --release` and the project's own checks:
  **SIGNOFF FAIL**, 29 checks passed, `mutants` failed (25 of 30 against 26),
  since the release bars allow no open item. Every own check passed. Its
  lines are in [runs/signoff_closing.rst](runs/signoff_closing.rst) (Run V1).
- Hand-off views: `make handoff` after V1 in the same clean checkout built
  them from V1's routed database, and the hand-off check passed (die, 66 pins
  and clock periods as signed off); `make handoff-check-test` passed with all
  17 messages. [doc/integration.rst](doc/integration.rst) lists each file, its
  corner or mode and the step that makes it.
- The chip is **not signed off**. The one open item is `mutants`, 25 of 30
  over all modules against 26; its cause is above (Open) and in
  [runs/closure.rst](runs/closure.rst).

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
| `make signoff` | rebuild to the filled GDS, then the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report`, `make hold-area` | clock arrivals per SRAM and flop group, and the hold cell share, on the routed layout with its extraction (`make final-parasitics`) |
| `make check-floorplan`, `make check-floorplan-final`, `make check-layers`, `make scan-sim`, `make xcheck` | the project's floorplan checks (placed, and routed for pads, macros, keepouts and utilization), signal layer, scan shift and four-state checks |
| `make handoff`, `make handoff-check-test` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, read back against the sign-off report, and the check's damaged-view test |
| `make unit-cells` | cells and flops per unit of the synthesis netlist against the plan |

`make ci` runs the sign-off of lock, design, bench, coverage and mutants, the
flow through global placement with the project's placement and floorplan
checks, the equivalence proof of the placed scan netlist, the early sign-off
of the placed layout in both modes and the four-state check, and ends with a
count line.
