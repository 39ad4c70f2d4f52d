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

Release 2.0 is under way: a 125 MHz grade in the same die, pad ring and
package, from one layout that must also meet the 117.5 MHz part. The layout
G1, built from the unchanged RTL with the grade's constraints, passed
sign-off's timing checks at 8.0 ns (setup +0.1244 ns, hold +0.0466 ns) and at
8.51 ns (setup +0.619 ns), and the project's own checks of the routed layout
([runs/grade_125.rst](runs/grade_125.rst)). Its whole sign-off runs are
still to come, so the table below is still release 1.2's.

Release 1.2 keeps release 1.1's base layers and adds one function in metal
and via layers alone: a packet whose
transport_error_indicator is set is dropped whole on its input (requirement
C1 of the specification, Changes after release 1.1). Four spare gates and one
tie cell of the spare cluster `spare_31` carry the new term; no cell was
added, removed, moved or resized. Its release run V3, one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 30a3821, ended
**SIGNOFF FAIL** on `mutants` alone: 30 checks passed, `frozen`, `equiv`,
`rtl`, `goals` and `record` among them, and every project check passed, the
mask check included. `mutants` is listed in [signoff/pending](signoff/pending)
as a fault of the command ('tool:'), and the project's pin-trace comparison
stands in for it (Open, below). The figures below come from V3 unless a row
names another run; V3's record is in [runs/eco.rst](runs/eco.rst). Release
1.2 is rebuilt by `make signoff` from a clean checkout of commit 96178ac.

RTL: the RTL was frozen at commit e73af4a for release 1.0 (44,230 logic
cells, 12,158 flops, `QUEUES` = 16). Release 1.2 changes `tsr_ingest` by one
term; that RTL synthesizes to 44,320 logic cells, and sign-off proves the
changed layout equal to that synthesis and to the RTL, register by register.
52% starting utilization gave a core of 2,113 x 2,113 um and a die of
2,834 um, both unchanged since release 1.0.

| target | limit | measured | run |
|---|---|---|---|
| setup, 117.5 MHz, both modes, slow/typ/fast, 5% OCV | slack >= 0 | func +0.231 / +2.651 / +3.179 ns, shift +2.979 / +2.795 / +2.749 ns | V3 |
| hold, both modes, every corner | slack >= 0 | +0.049 ns worst (fast) | V3 |
| input budgets 5.0 / 1.0 ns, output 11.1 / -1.0 ns at 10 pF | sign-off `sdc`, `slack` | pass | V3 |
| throughput per output | 376 core cycles a packet | 376 (`bench_out_packet_cycles`), also in the errors run | V3, workload and errors runs |
| packets lost at full input rate | 0 | 0 (`bench_dropped_packets`), also with flagged packets mixed in | V3, workload and errors runs |
| PCR error | 2 ticks | 1.45 ticks at 80 Mbit/s, 0.94 at 1 Mbit/s, 1.56 in the errors run | V3, workload, slow and errors runs |
| packets with the transport error indicator (C1) | dropped whole, no other effect | none forwarded, counted or reassembled; the run fails on the release 1.1 RTL | V3, errors run at RTL and gate level |
| cells | about 31,000 (limit 62,000) | 44,230 logic cells in the layout (release 1.1's netlist) with 4 spare gates wired in; the release 1.2 RTL synthesizes to 44,320 | synthesis; V3 `size` |
| metal-only change | no cell added, removed, resized or moved; base layers and grid top layers unchanged | 0 / 0 / 0 / 0 cells, 15 nets rerouted; 8 masks changed, all metal or via | V3, sign-off `frozen` and `goals`, `make check-masks` |
| equivalence of the changed layout | register by register | `equiv` 6 of 6 and `rtl` 7 of 7, 12,158 registers | V3 |
| die area | at most 8,031,556 um2 | 8,031,556 um2 (2,834 um square) | V3, goal |
| starting utilization | 52% | 52.0%; after routing 54.7% logic and macros, 0.45% spares, 27.1% decap | V3, floorplan checks |
| core_clk insertion, pad to every flop and SRAM | <= 3.5 ns | 2.346 ns (slow), 1.478 (typ), 0.986 (fast) | V3, `make clock-report`, routed and extracted |
| core_clk skew, flops (176 spare flops among them) and SRAMs | <= 0.6 ns | 0.288 ns (slow), 0.183 (typ), 0.117 (fast) | V3, `make clock-report` |
| skew in each input domain | <= 0.5 ns | 0.145 ns worst (`in7_clk`, slow) | V3, `make clock-report` |
| hold buffers | < 8% of cell area | 1.19% (1,138 cells), unused spares and decap left out | V3, `make hold-area` |
| static IR drop | <= 3% per rail | VDD 0.3455%, VSS 0.248% | V3 |
| DRC (main, extra rules, density), LVS | no marker | DRC 3 of 3 (main deck and density; the release run skips the kit's extra rules above 10,000 cells, which S7 ran on the same layout without a marker), LVS 24 of 24 | V3, S7 |
| antennas, placement, grid, macros, electrical, parasitics, gate-level runs | pass | pass | V3 |
| signals on Metal1 to Metal5 | no signal above Metal5 | none (`make check-layers`) | V3 |
| spare cells | spread over the core | 88 clusters (1,144 cells with ties) on a 175 um grid, every row point within 149.3 um; 5 used by the change, the rest checked unused (`make spare-check`) | V3 |
| decap | the row space left | 99,675 cells, 1.21 mm2, about 3,351 pF | V3; derivation in the floorplan document |
| power (workload) | none | 97.2 mW at the typical corner | V3 |
| scan shift through every chain | 16 chains | 16 of 16 | V3, `make scan-sim`, changed layout |
| no unknown control output after reset | none | none (`make xcheck`) | V3, four-state run |
| coverage | 90% lines and branches | 98.4% lines, 97.0% branches | V3, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | **25 of 30, open ('tool:')**; 17 of 20 | V3, sign-off `mutants` |
| the five surviving mutants at the pins | no pin differs | equal to the design in all 12 bench runs (`make mutant-pins`; its test sees the caught mutant 0 differ) | V3, project check |

The rule that signals stay on Metal1 to Metal5 is held by the project's own
layer check on the routed layout (`make check-layers`, in `make signoff`), not
by the sign-off command, whose limits have no routing layer bar.

### How release 1.2 is built

`make signoff` (and `make eco-gds`) first rebuilds release 1.1: the present
RTL with the committed reverse patch `eco/release-1.1-rtl.patch` is
synthesized into `build/release-1.1` and taken through the unchanged layout
flow. `make base-check` then requires its routed DEF to equal release 1.1's
by the checksum in `eco/release-1.1-def.sha256`. The change stage
(`eco/eco.tcl`) reconnects the pins listed in [eco/patch.csv](eco/patch.csv)
on that routed database, removes the wires of the touched nets, routes them
incrementally and in detail, checks antennas and writes the layout variant
`eco`, which the flow's final report, GDS merge, seal ring and fill then
finish. CI (`make ci`) runs the same path in a clean checkout. The patch plan
with the reasons for each spare is in [doc/eco.rst](doc/eco.rst).

### Closed in release 1.2

- Requirement C1 in the specification and the interface note, the model and
  the RTL (one term in the first stage of `tsr_ingest`). The bench's new
  `errors` run mixes flagged packets of every kind into full-rate traffic on
  all eight inputs, with sections that lose their first, a middle or their
  last packet, cut and back-to-back flagged packets, and flagged packets
  around soft resets and as the first after reset; it checks the outputs
  against the model, 376 cycles a packet, no other packet dropped and the PCR
  error. It fails on the release 1.1 RTL. The reset sweep now runs inside the
  `resets` run, since sign-off takes twelve runs at most.
- Spares used: `spare_31_inv_0` (`~s1_word[23]`), `spare_31_nor2_0`
  (`s1_error`), `spare_31_mux2_0` (`s1_type[0]`), `spare_31_inv_1`
  (`~s1_type[0]`), and the tie cell `spare_31_tielo_1` for the mux's low
  input. [doc/spare_cells.csv](doc/spare_cells.csv) lists them as used with
  their function, and `make spare-check` holds them to the patch list.
- Changed masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5,
  each with its fill. Metal1, every base layer and TopVia1, TopMetal1, TopVia2
  and TopMetal2 are unchanged (`make check-masks`, both GDS rebuilt in the
  same run; `make check-masks-test` sees a damaged copy fail).
- Frozen figures (sign-off `frozen`, against release 1.1's routed DEF): 0 cells added, 0 removed, 0 resized, 0 moved, 15 nets rerouted (the 10 that the change touched and 5 neighbours that the router moved).
- The review of the change (design review, rows E1 to E7) and its bench
  cases (T1 to T6).

### Open

- `mutants`: 25 of the 30 mutants drawn over all modules are caught, against
  26; the control draw passes, 17 of 20. The draw and its verdicts did not
  move with the change. Signoff 1.6d still stops each survivor's equivalence
  proof after 20 s of CPU time, whatever the patience, and leaves it
  undecided (tried again in run M4 on commit e493130, with the same
  result), so the row in `signoff/pending` starts with 'tool:'. The
  project's pin-trace comparison stands in: `make mutant-pins` applies each
  of the five mutations to a copy of the RTL and finds every output pin equal
  to the design's in all twelve bench runs, and `make mutant-pins-test` sees
  mutant 0, which the bench catches, differ. Both run in CI and in `make
  signoff`.

## Releases

### Release 1.2

Release 1.2 is this commit on main. Its layout is the one that V3 built from
a clean checkout of commit 30a3821; the commits since change documents and
run records only. M4 tried the mutants' 'tool:' row again on commit e493130
with the same result.

- B1, X1, X2: release 1.1 rebuilt in the working area, then the change with
  the first patch list, which failed `equiv` on one register (its hold path
  had moved with the type readers), and with the second, which passed
  `frozen`, `equiv` and `rtl`.
- S7, every sign-off check on X2's layout, stopped before `mutants`,
  `goals` and `record` had ended so that V3 could start; all that ended
  passed but `design`, which took thirteen bench runs where sign-off allows
  twelve. The reset sweep then moved into the `resets` run.
- V3, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
  30a3821, in 75 minutes: **SIGNOFF FAIL**, 30 checks passed, `mutants`
  failed (25 of 30 against 26), since the release bars allow no open item.
  Its release 1.1 DEF matched the checksum, its changed DEF is byte for byte
  the working area's, and every own check passed. `record` passed (19 of
  19), so `runs/signoff.csv` needed no renewal.
- Hand-off views: `make handoff` after V3 in the same clean checkout built
  them from the changed routed database, and the hand-off check passed
  against V3's report; `make handoff-check-test` passed with all 17
  messages. The pad list is unchanged.
- The chip is **not signed off**: `mutants` is open, as above.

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
| [doc/eco.rst](doc/eco.rst) | the metal-only change of release 1.2: logic change, patch list, choice of spares, change stage, changed masks |
| [doc/spare_cells.csv](doc/spare_cells.csv) | every spare cell of the routed layout with its cluster, master, place, state and function (generated by `make spare-table`) |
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
| `make eco-gds`, `make base-check` | release 1.1 rebuilt and held to its checksum, then the metal-only change of release 1.2 to its filled GDS |
| `make signoff` | rebuild to the changed, filled GDS, then the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make check-masks`, `make check-masks-test`, `make eco-picture` | the layer-by-layer comparison of the two GDS files, its damaged-copy test, and the picture of the change |
| `make clock-report`, `make hold-area` | clock arrivals per SRAM and flop group, and the hold cell share, on the routed layout with its extraction (`make final-parasitics`) |
| `make check-floorplan`, `make check-floorplan-final`, `make check-layers`, `make scan-sim`, `make xcheck` | the project's floorplan checks (placed, and routed for pads, macros, keepouts and utilization), signal layer, scan shift and four-state checks |
| `make handoff`, `make handoff-check-test` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, read back against the sign-off report, and the check's damaged-view test |
| `make unit-cells` | cells and flops per unit of the synthesis netlist against the plan |
| `make spare-table`, `make spare-check`, `make spare-check-test`, `make spare-picture` | the spare table from the routed database, the layout held to it, its damaged-copy test, and the spare picture |
| `make mutant-pins`, `make mutant-pins-test` | the pin-trace comparison of the five surviving mutants, and its test on a caught one |

`make ci` runs the sign-off of lock, design, bench, coverage and mutants, the
flow through global placement with the project's placement and floorplan
checks, the equivalence proof of the placed scan netlist against the release
1.1 RTL, the early sign-off of the placed layout in both modes, the rebuild
of release 1.1 with its checksum and the metal-only change with its mask,
spare and frozen checks, the four-state check and the pin-trace comparison
of the surviving mutants with its test, and ends with a count line.
