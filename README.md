# Speke-TSR

Speke-TSR is an eight-input MPEG-2 transport stream remultiplexer on a
complete IHP SG13G2 die, in two speed grades from one layout: 125 MHz and
117.5 MHz. Eight serial inputs of up to 80 Mbit/s
are aligned on 0x47, timestamped in 27 MHz ticks and crossed into the core
clock. Every packet is looked up by input port and PID in a two-way flow table
of 1,024 flows, buffered in 85 slots, and sent on one of two 8-bit parallel
outputs by an earliest-deadline scheduler with null fill. PAT and PMT sections
are rebuilt per output with new PIDs, programme numbers, versions and CRC-32,
and the PCR of every forwarded packet is corrected by its residence time. The
chip is one flat layout with its 88-pad ring and ten SRAMs, for an 88-pin QFN.

![layout](doc/layout.png)

## Status

The design is **not signed off**. Release 2.0 is a new full mask set: the
release 1.2 RTL (requirement C1 included) synthesized and laid out again for a
125 MHz core clock (8.0 ns, byte clocks at 16.0 ns), in the same die, pad
ring, pin order and package, and signed off on that one layout twice: under
`signoff/speke_tsr_125.toml` (the 125 MHz grade's locked limits) and under
`signoff/speke_tsr.toml` (the 117.5 MHz part's). In W1, the whole run of each configuration ended
**SIGNOFF OPEN** with 28 checks passed and `mutants` open, and every own
check passed. `mutants` is listed in [signoff/pending](signoff/pending) for
both configurations as a fault of the command ('tool:'), and the project's
pin-trace comparison stands in for it (Open, below). The release run V4, one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit d349004,
rebuilt the same layout and ended **SIGNOFF FAIL** under each configuration on
`mutants` alone, with 29 checks passed, `record` among them, and every own
check passed.

The figures below come from run W1 (`make signoff SIGNOFF_FLAGS=--record`
in the working area on commit 25ba389, both configurations and every own
check) unless a row names another run. The layout is G1, which a clean
clone of 25ba389 rebuilt byte for byte in CI. The records are in
[runs/grade_125.rst](runs/grade_125.rst). The picture above is G1's routed
layout, and [doc/spares.png](doc/spares.png) shows its 88 spare clusters.

RTL: unchanged since release 1.2 (44,414 logic cells and 12,158 flops in the
synthesis for 125 MHz). The die is 2,834 um with release 1.2's core of
2112.96 x 2113.02 um, which the floorplan now holds instead of sizing it; the
netlist starts at 52.0% of it.

| target | limit (125 MHz / 117.5 MHz) | measured, 125 MHz grade | measured, 117.5 MHz part |
|---|---|---|---|
| setup, both modes, slow/typ/fast, 5% OCV | slack >= 0 | func +0.124 / +1.162 / +1.181 ns, shift +0.622 / +1.526 / +1.994 ns | func +0.619 / +1.196 / +1.216 ns, shift the same as at 125 MHz |
| hold, both modes, every corner, 50 ps uncertainty | slack >= 0 | +0.047 ns worst (fast, an SRAM input) | +0.047 ns worst (fast) |
| outputs at 10 pF against the forwarded clock | [-1.0, 10.4] ns at 16.0 ns / [-1.0, 11.1] ns at 17.02 ns | setup +1.077 ns, hold +0.153 ns (slow) | setup +1.111 ns, hold +0.408 ns (slow) |
| inputs 5.0 / 1.0 ns, crossing and `rst_n` bounds of one core period | sign-off `sdc`, `slack` | pass (bounds 8.0 ns) | pass (bounds 8.51 ns) |
| throughput per output | 376 core cycles a packet | 376 | 376 |
| packets lost at full input rate | 0 | 0 | 0 |
| PCR error | 2 ticks | 0.93 ticks (workload), 1.07 worst run | 1.45 ticks (workload), 1.56 worst run |
| cells | about 31,000 (limit 62,000) | 44,414 logic cells (`size`), 62,524 placed with buffers, ties, spares and hold cells | the same layout |
| equivalence, layout to synthesis and to RTL | register by register | `equiv` 6 of 6, `rtl` 7 of 7 (12,158 and 12,151 registers) | the same |
| die area | at most 8,031,556 um2 | 8,031,556 um2 (2,834 um square) | the same |
| starting utilization | 52%, in release 1.2's outline | 52.0% (flow), 51.9% (floorplan check); after routing 54.9% logic and macros, 0.45% spares, 26.8% decap | the same layout |
| core_clk insertion, pad to every flop and SRAM | <= 3.5 ns | 2.497 ns (slow) | the same layout |
| core_clk skew, flops and SRAMs | <= 0.6 ns | 0.344 ns (slow), 9,540 flops and 10 SRAMs | the same layout |
| skew in each input domain | <= 0.5 ns | 0.175 ns worst (`in2_clk`, slow) | the same layout |
| hold buffers | < 8% of cell area | 1.38% (1,332 cells) | the same layout |
| static IR drop | <= 3% per rail | VDD 0.353%, VSS 0.259% | VDD 0.335%, VSS 0.245% |
| power (workload, typical corner) | none | 102.3 mW | 97.7 mW |
| DRC (main deck, extra rules, density), LVS, antennas | no marker | DRC 3 of 3 with 863 rules, LVS 24 of 24, antenna 1 of 1 | the same |
| signals on Metal1 to Metal5 | no signal above Metal5 | none (`make check-layers`) | the same layout |
| spare cells | spread, all unused | 88 clusters, 1,144 cells, none used (`make spare-check`) | the same layout |
| decap | the row space left | 98,954 cells, 26.8% of the core, about 3,318 pF | the same layout |
| scan shift through every chain | 16 chains | 16 of 16 (`make scan-sim`) | the same layout |
| no unknown control output after reset | none | none (`make xcheck` at 8.0 ns) | none (at 8.51 ns) |
| coverage | 90% lines and branches | 98.4% lines, 97.0% branches | the same |
| mutants | 26 of 30, 14 of 20 control | **25 of 30, open ('tool:')**; 17 of 20 | **25 of 30, open ('tool:')**; 17 of 20 |
| the five surviving mutants at the pins | no pin differs | equal in all 12 runs at 8.0 ns (`make mutant-pins`) | equal in all 12 runs at 8.51 ns |

The rule that signals stay on Metal1 to Metal5 is held by the project's own
layer check on the routed layout (`make check-layers`, in `make signoff`), not
by the sign-off command, whose limits have no routing layer bar.

### What limited 125 MHz and what fixed it

We timed release 1.2's routed layout against the grade's constraints (run
G0), then synthesized and laid out the unchanged RTL against them (run G1),
and read the worst setup paths by class at the slow corner with
`make path-classes`. The whole table is in
[runs/grade_125.rst](runs/grade_125.rst).

| class | release 1.2 layout at 8.0 ns (G0) | G1 placed, before repair | G1 routed (sign-off parasitics) |
|---|---|---|---|
| ingest arbiter (`s0_grant` to `s1_word`) | -0.297 ns (3 endpoints) | -1.331 ns | +0.124 ns |
| SRAM read (`A_DOUT` to read register) | +0.119 ns | -0.335 ns | +0.169 ns |
| PSI builder, PSI receiver, output units | +0.65 to +0.81 ns | -2.65 to -2.35 ns | +0.38 to +1.13 ns |
| scheduler deadline search | +0.987 ns | over +0.3 ns | +1.893 ns |
| CRC | +1.089 ns | +0.290 ns | +1.203 ns |
| output pad flops to forwarded clock | +0.783 ns | ideal clocks | +1.020 ns |
| crossings and `rst_n` bounds | +1.817 ns | over +0.3 ns | +1.405 ns |

Only the ingest arbiter failed on release 1.2's layout, because its 8-way
select of the FIFO words had been built and repaired for 8.51 ns. The SRAM
reads already end in a read register beside each macro, with the SRAM clock
0.15 ns ahead of the flops, so no SRAM output is used in the cycle it is
read. The fix is the synthesis and the flow's repair aimed at 8.0 ns, with no
other change: the select and the other deep cones are built for the grade,
and the tree-stage repair closes what placement leaves. No RTL change was
needed, so the fixed latencies, 376 cycles a packet and DEPART_OFFSET
(7 ticks, 7.35 at 8.51 ns and 6.91 at 8.0 ns) stay as they were, and the
bench's PCR error stays within 2 ticks at both periods.

The design review's rows G1 to G10 review the class table and the plan.
Rows G2, G3 and G7 name ways to widen the arbiter, SRAM-input hold and output
hold margins in the flow; they were not taken, since every figure passes at
both periods.

### How release 2.0 is built

`make signoff` synthesizes the RTL against `constraints/func_125.sdc`, lays it
out in `build/flow-125` (layout variant `grade125`) inside the held outline,
at pinned thread counts, to the sealed and filled GDS, then runs the sign-off
command under `signoff/speke_tsr_125.toml` and under `signoff/speke_tsr.toml`,
one after the other, and the project's own checks (floorplan, clock report,
hold share, scan shift, four-state check and pin traces at both periods,
layers, spares). The grade's constraints and design description are derived
from the 117.5 MHz files by `make grade-files`, and `make grade-files-check`
holds the committed copies to them. CI (`make ci`) runs the lock, design and
bench checks under both configurations, coverage and mutants under the
grade's, the flow with its placement, floorplan and equivalence checks, the
early sign-off under both, the routed layout's own checks, the four-state
check and the pin traces.

Release 1.2 is rebuilt from its own commit: `git checkout 96178ac && make
signoff` from a clean checkout builds release 1.1 from the reverse patch,
holds it to its checksum and applies the metal-only change, as that commit's
README says. The lock that sign-off compares against now holds the 125 MHz
grade's limits too, which that commit does not have, so its `lock` check
fails there (`signoff lock` on a checkout of 96178ac: "1 of 15 locked files
are missing or changed: signoff/speke_tsr_125.limits.toml"). Main now builds
release 2.0 only.

### Open

- `mutants`, under both configurations: 25 of the 30 mutants drawn over all
  modules are caught, against 26; the control draw passes, 17 of 20. The
  draw, its verdicts and the survivors (7, 12, 14, 17, 25) are those of
  release 1.2, since the RTL did not change, and are the same at 8.0 and
  8.51 ns (W1). Signoff 1.6d still stops each survivor's equivalence proof
  after 20 s of CPU time, whatever the patience, and leaves it undecided
  (tried again in G2 and W1), so both rows in `signoff/pending` start with
  'tool:'. The project's pin-trace comparison stands in: `make mutant-pins`
  applies each of the five mutations to a copy of the RTL and finds every
  output pin equal to the design's in all twelve bench runs, at 8.0 ns and at
  8.51 ns, and `make mutant-pins-test` sees mutant 0, which the bench
  catches, differ. Both run in CI and in `make signoff`.
- The scan head bound (an input pad to a scan data pin, 12.5 ns) reads
  -0.293 ns with the flow's own parasitics and +2.688 ns with sign-off's,
  because the flow puts 1.62 pF on each pad net and sign-off none. Which the
  board gives was not settled (design review G5).
- The rate alarm keeps release 1.2's bound of 312,500 packets a second in
  both grades, while the 125 MHz grade can carry 332,447 (interface note,
  Rate bound).
- The limits misstate the requirements in two places, as in release 1.2:
  `cells` = 62,000 is only a ceiling (the plan's 31,000 is not reachable with
  16 queues), and the mutants bar of 26 of 30 cannot be met on this draw.

## Releases

### Release 2.0

Release 2.0 is the layout G1, built from commit 25ba389 and rebuilt byte for
byte from a clean clone of it (DEF sha256 264ca50a...). W1, `make signoff
SIGNOFF_FLAGS=--record` in the working area, took 147 minutes and ended
SIGNOFF OPEN under both configurations with every own check passed; its
figures are in `runs/signoff.csv` (commit d349004). V4, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of d349004 with `build/` and `HOME` empty, took 89
minutes. It rebuilt G1's DEF byte for byte and ended **SIGNOFF FAIL** under
`signoff/speke_tsr_125.toml` and under `signoff/speke_tsr.toml`, each with 29
checks passed (`record` 19 of 19 among them) and `mutants` failed (25 of 30
against 26), since the release bars allow no open item. Every figure equals
W1's, and every own check passed. `make handoff` after V4 in the same clean
checkout built the views from the routed database, with the timing models at
125 MHz, and the hand-off check passed against V4's report of the 125 MHz
grade; `make handoff-check-test` passed with all 17 messages. The commits
after d349004 change documents and run records only.

- The chip is **not signed off**: `mutants` is open under both
  configurations, as above.

### Release 1.2

Release 1.2 (commit 96178ac) kept release 1.1's base layers and added
requirement C1 in metal and via layers alone, from four spare gates and one
tie cell of `spare_31`. Its release run V3 (`make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 30a3821) ended
SIGNOFF FAIL on `mutants` alone, with 30 checks passed, `frozen`, `equiv`,
`rtl`, `goals` and `record` among them: setup +0.231 ns and hold +0.049 ns at
117.5 MHz, power 97.16 mW, IR drop 0.3455% / 0.248%, 8 masks changed (Via1 to
Via4, Metal2 to Metal5). The records are in [runs/eco.rst](runs/eco.rst) and
the change is described in [doc/eco.rst](doc/eco.rst).

### Release 1.1

Release 1.1 added 88 spare clusters and decap to the layout of release 1.0,
with the same netlist and outline. Its release run V2 (`make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit ca630af) ended
SIGNOFF FAIL on `mutants` alone, with 29 checks passed, setup +0.255 ns,
hold +0.050 ns, power 97.17 mW and IR drop 0.345% / 0.248%. Its routed DEF
is the base that release 1.2 rebuilds and checks by checksum. The lines are
in [runs/spares_decap.rst](runs/spares_decap.rst).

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
| [doc/eco.rst](doc/eco.rst) | the metal-only change of release 1.2, kept as its record |
| [doc/spare_cells.csv](doc/spare_cells.csv) | every spare cell of the routed layout with its cluster, master, place, state and function (generated by `make spare-table`) |
| [doc/pads.rst](doc/pads.rst) | pad list with package pins (generated from `flow/pads.csv`) |
| [doc/integration.rst](doc/integration.rst) | supplies, clocks, board timing, bring-up, hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/runs.rst](runs/runs.rst) | table of layout runs and a record of each run that decided something |
| [runs/grade_125.rst](runs/grade_125.rst) | the 125 MHz grade: path classes, causes, fixes and runs G0 to W1 |
| [runs/power.rst](runs/power.rst) | release 2.1's power recovery: baseline, breakdown, fix plan, runs E0 to E4 |
| [runs/power_breakdown_e0.rst](runs/power_breakdown_e0.rst), [runs/power_breakdown_e2.rst](runs/power_breakdown_e2.rst) | the power breakdowns of release 2.0 and of the gated layout (generated by `make power-breakdown`) |
| [runs/sram_read_timing.rst](runs/sram_read_timing.rst) | the flow's final report against sign-off on the SRAM read |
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
| `make grade-files`, `make grade-files-check` | the 125 MHz grade's constraints and design description from the 117.5 MHz files, and the check that the committed copies match |
| `make synth`, `make equiv` | synthesis against the grade's constraints and its equivalence proof |
| `make place`, `make cts`, `make route`, `make gds` | the layout flow, stage by stage |
| `make path-classes` | setup endpoints by path class on one layout stage (`CLASS_STAGE`, `CLASS_SPEF`, `CLASS_SLACK`) |
| `make signoff` | rebuild to the filled GDS, then the sign-off command under both configurations and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report`, `make hold-area` | clock arrivals per SRAM and flop group, and the hold cell share, on the routed layout with its extraction (`make final-parasitics`) |
| `make check-floorplan`, `make check-floorplan-final`, `make check-layers`, `make scan-sim`, `make xcheck` | the project's floorplan checks (placed, and routed for pads, macros, keepouts and utilization), signal layer, scan shift and four-state checks |
| `make handoff`, `make handoff-check-test` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, read back against the sign-off report, and the check's damaged-view test |
| `make unit-cells` | cells and flops per unit of the synthesis netlist against the plan |
| `make spare-table`, `make spare-check`, `make spare-check-test`, `make spare-picture` | the spare table from the routed database, the layout held to it, its damaged-copy test, and the spare picture |
| `make mutant-pins`, `make mutant-pins-test` | the pin-trace comparison of the surviving mutants, and its test on a caught one |
| `make pins-vs-2.0`, `make pins-vs-2.0-test` | every output pin in every bench run at 8.0 and 8.51 ns against release 2.0's RTL, and its test on a one-cycle stamp shift |
| `make gates-vs-2.0`, `make gates-vs-2.0-test` | the proof that each clock-gated unit equals release 2.0's in every register and output, and its test on three bad enables |
| `make power-breakdown`, `make power-breakdown-test` | power by unit and kind, gate duties and SRAM counts from a power run (`POWER_DIR`, `POWER_NETLIST`, `POWER_RUN`, `POWER_OUT`), and its test on 11 bad inputs |

`make ci` runs the grade-files check, the sign-off of lock, design and bench
under both configurations with coverage and mutants under the grade's, the
flow through global placement with the project's placement and floorplan
checks, the equivalence proof of the placed scan netlist, the early sign-off
of the placed layout under both configurations, the layout to its filled GDS
with the routed layout's floorplan, layer and spare checks and their tests,
the four-state check, the pin-trace comparison of the surviving mutants
with its test, the pin traces and the unit proofs against release 2.0 with
their tests, and ends with a count line.
