# Speke-TSR

Speke-TSR is an eight-input MPEG-2 transport stream remultiplexer on a
complete IHP SG13G2 die. Eight serial inputs of up to 80 Mbit/s are aligned
on 0x47, timestamped in 27 MHz ticks and crossed into the core clock. Every
packet is looked up by input port and PID in a two-way flow table, buffered
in packet slots, and sent on one of two 8-bit parallel outputs by an
earliest-deadline scheduler with null fill. PAT and PMT sections are rebuilt
per output with new PIDs, programme numbers, versions and CRC-32, and the PCR
of every forwarded packet is corrected by its residence time. Each part is
one flat layout with its 88-pad ring and ten SRAMs, for the same 88-pin QFN.

| part | level | flows | slots | core clock | die |
|---|---|---|---|---|---|
| Speke-TSR | `speke_tsr` | 1,024 (2 x 512 sets) | 85 | 117.5 MHz, and 125 MHz in its faster grade, from one layout | 2,834 um square |
| Speke-TSR-2K | `speke_tsr_2k` | 2,048 (2 x 1,024 sets) | 170 | 117.5 MHz | 3,110 um square |

Both parts are built from one RTL, with `FLOW_SETS` and `SLOTS` set by each
top, and one testbench.

![layout](doc/layout.png)

## Status

Release 3.0 is **signed off**. Its release run V6 (`make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=12` from a clean clone of commit
a43f317, with `build/` and `HOME` empty, 204 minutes) rebuilt both layouts
from the committed files, ended SIGNOFF PASS under every configuration, and
passed every project check that `make signoff` runs.

- Speke-TSR under the 125 MHz grade: SIGNOFF PASS, 30 checks passed.
- Speke-TSR at 117.5 MHz: SIGNOFF PASS, 30 checks passed.
- Speke-TSR-2K: SIGNOFF PASS, 30 checks passed.
- `record` passed in each, so V6's figures are those that the whole runs S8
  and S9 (base, layout B8) and S4 (2K, layout N11) wrote to
  `runs/signoff.csv` in the working area.
- In a release of over 10,000 cells, sign-off runs the kit's main DRC rules
  and density and leaves out the kit's extra rules. The extra rules passed
  in S8, S9 and S4, on GDS files whose content equals V6's.
- The hand-off views built in V6's checkout (`make handoff`, `make PART=2k
  handoff`) pass their checks against V6's reports.
- Both layouts come from the repaired RTL (three faults found at the pins,
  Release 3.0, Repairs found at the pins) and the constraints that time the
  outputs at the `core_clk` duty-cycle and edge limits (45% to 55% high
  time, edges up to 1.0 ns). V6 rebuilt both DEFs byte for byte: B8 (base,
  sha256 fb22fa07...) and N11 (2K, sha256 7af25b30...).

Figures come from the runs that the rows name. Layouts B8 and N11 are built
from the RTL, constraints and flow of commit 4290fbb, which no later commit
changes. V6 ran on commit a43f317, which holds the RTL, constraints, flow,
tests and bench of commit bd24256, as did S8 (commit e7f6146) and S9 and S10
(commit 79a4d07). The commits after a43f317 change documents and run
records only. CI (`make ci`) passed on a clean clone of commit 745f2a5 with
an empty HOME, 20 of 20 steps in 40 minutes.

## Speke-TSR-2K

The 2K holds twice the flows and packet slots behind the same pins, pad
order, package and board timing, at 117.5 MHz only. What differs at the pins
and registers is in the interface note (Speke-TSR-2K); what differs inside
the core, the 1024x64 read budget and the floorplan are in the specification
(Speke-TSR-2K) and the floorplan note (Speke-TSR-2K). It is judged under
`signoff/speke_tsr_2k.toml` with its locked limits, and built with
`make PART=2k` in `build/synth-2k` and `build/flow-2k`.

![2K layout](doc/layout_2k.png)

### Trial and floorplan

A 1024x64 read takes 7.63 to 7.78 ns at the slow corner with the late
derate, so every output of the six 1024x64 macros drives a bare read
register at its pins, loaded through a clock gate. The trial placement
first left those registers far from their macros (-0.469 ns, run N1); a
hook before placement repair moves each beside its pin, and the read then
met the plan's bar of +0.1 ns on the tree (+0.149 ns, N2), so the floorplan
was fixed with one 1024x64 per way and bank. The record is
[runs/part_2k.rst](runs/part_2k.rst).

| figure | N3 |
|---|---|
| logic cells (limit 76,000, plan about 38,000) | 36,747, 12,378 flops (`doc/unit_cells_2k.rst`) |
| core, die | 2,389.44 x 2,388.96 um, 3,110 um square (9,672,100 um2) |
| starting utilization | 52.0% |
| global route | no overflow, 10.65% usage |
| detailed route | no violations |

### First full pass (S1)

S1 is the whole sign-off run on N3 (`signoff run signoff/speke_tsr_2k.toml
-j 8` in the working area, 74 minutes). It ended **SIGNOFF FAIL** with 27
checks passed and three failed:

- `slack`: hold in `shift` at the slow corner, -0.305 ns, `scan_en` into
  the FIFO words of input 5 (1,474 endpoints). The root of `in5_clk` carries
  two delay cells (1.31 ns) that keep shift within 1.2 ns of the mean, so
  the scan clock reaches those flops at 3.51 ns and the scan enable at
  2.99 ns. The repair after the tree saw +0.051 ns on placement estimates.
  Next fix: a hold repair in shift on the routed database with the sign-off
  extraction, as a scripted ECO stage.
- `mutants`: 25 of 30 on the bench of commit 92b7e93. On the present bench
  the command's mutants alone (run M7) catch 26 of 30, and the control draw
  passes.
- `record`: `runs/signoff.csv` has no row for the 2K yet. S1's figures were
  not recorded, since its hold fails.

| target | limit | 2K (S1 on N3) |
|---|---|---|
| setup, func, slow/typ/fast, 5% OCV | slack >= 0 | +0.022 / +1.157 / +1.197 ns |
| setup, shift, slow/typ/fast | slack >= 0 | +0.501 / +1.416 / +1.914 ns |
| hold, func, slow/typ/fast | slack >= 0 | +0.273 / +0.164 / +0.080 ns |
| hold, shift, slow/typ/fast | slack >= 0 | **-0.305** / +0.071 / +0.080 ns |
| throughput, loss, PCR error | 376 cycles, 0, 2 ticks | 376, 0, 1.53 ticks |
| capacity | 2,048 flows, 170 slots | `bench_max_flows` 2,048, `bench_max_slots` 170 |
| cells | limit 76,000 (about 38,000 planned) | 36,747 logic cells |
| core_clk insertion and skew (flops, gated branches and SRAMs) | <= 3.5 ns, <= 0.6 ns | 3.076 ns, 0.410 ns (`make PART=2k clock-report`, slow) |
| input domain skew | <= 0.5 ns | 0.179 ns worst (`in3_clk`, slow) |
| hold cells | < 8% of cell area | 4.42% (5,317 cells, `make PART=2k hold-area`) |
| IR drop | <= 3% per rail | 0.261% (3.13 mV) |
| DRC, LVS, antennas | no marker | DRC 3 of 3 (density and the extra rules), LVS 25 of 25, antenna 1 of 1 |
| power on the workload, typical corner | none | 68.33 mW (31.78 mW pads) |
| spares and decap | all unused | 131 clusters, 1,703 cells unused; decap 29.4% of the core |
| scan | 16 chains | 16 of 16 shift (`make PART=2k scan-sim`) |
| four-state check | no unknown control output | none (8.51 ns) |
| coverage | 90% lines and branches | 98.6%, 97.5% |
| gatesim | every run from random starts | 24 of 24 |
| mutants | 26 of 30, 14 of 20 control | 25 of 30 in S1 (**failed**); 26 of 30 and 17 of 20 on the present bench (M7) |

The rule that signals stay on Metal1 to Metal5 is held by the project's
layer check (`make PART=2k check-layers`: no shape above Metal5).

### Closing run S2

Run S2 is the whole sign-off of layout N9 (`signoff run
signoff/speke_tsr_2k.toml -j 10`, 70 minutes), from the release 3.0 RTL and
the flow of commit ab6d3d9. It ended **SIGNOFF FAIL** with 28 checks
passed, `mutants` failed and `record` open (listed). The record of runs N4 to
N9 is in [runs/part_2k.rst](runs/part_2k.rst) (Closing the 2K).

- Shift hold, S1's only layout failure, was not the two root delay cells of
  `in5_clk` alone: most misses were on `core_clk` flops, whose tree is about
  3.1 ns deep against 1.6 ns for the scan enable tree, and the placement
  estimate put `scan_en` 0.49 ns late. The scan enable tree is now built per
  clock domain, and the tree stage delays each domain's branch until its
  enable hold in shift meets the hold margin (floorplan note, Scan enable
  branches). N9 holds +0.050 ns in shift at the slow corner.
- The 1024x64 read stays the 2K's setup limit. Packet buffer banks 0 and 2
  had lost their SRAM clock lead (run N7, -0.030 ns); a pin more than
  0.05 ns off its lead is now fed again near its source, and those banks
  lead by 0.26 to 0.29 ns, inside the 0.3 ns budget.
- Every stage now estimates and reports each corner with sign-off's
  capacitance scale (1.12 slow, 0.88 fast), so the setup, slew and
  capacitance margins are gone. The 0.15 ns hold margin stays, since the
  estimates give long nets about three times their routed resistance (run
  record, Flow against sign-off).
- `mutants`: 25 of 30. Survivor 28, a stuck port bit of the parser's fourth
  queue entry, can change a pin, but only when a SOFT_RESET executes while a
  command of the input it resets waits in that entry, which no bench run
  does yet (listed, with the case that will catch it).

| target | limit | 2K (S2 on N9) |
|---|---|---|
| setup, func, slow/typ/fast, 5% OCV | slack >= 0 | +0.329 / +1.097 / +1.149 ns |
| setup, shift, slow/typ/fast | slack >= 0 | +2.597 / +2.767 / +2.837 ns |
| hold, func and shift, slow/typ/fast | slack >= 0 | +0.050 / +0.123 / +0.079 ns |
| throughput, loss, PCR error | 376 cycles, 0, 2 ticks | 376, 0, 1.53 ticks |
| capacity | 2,048 flows, 170 slots | `bench_max_flows` 2,048, `bench_max_slots` 170 |
| die area | at most 9,672,100 um2 | 9,672,100 um2 (3,110 um square, the outline held from N3) |
| cells | limit 76,000 (about 38,000 planned) | 38,026 logic cells, 12,949 flops |
| core_clk insertion and skew (flops, gated branches and SRAMs) | <= 3.5 ns, <= 0.6 ns | 2.866 ns, 0.466 ns (`make PART=2k clock-report`, slow) |
| input domain skew | <= 0.5 ns | 0.386 ns worst (`in3_clk`) |
| shift port skew | <= 1.2 ns | 0.556 ns |
| hold cells | < 8% of cell area | 3.91% (`make PART=2k hold-area`) |
| starting utilization in the held outline | 52% | 52.8% |
| IR drop | <= 3% per rail | 0.231% (2.77 mV) |
| DRC, LVS, antennas | no marker | DRC 3 of 3 (density and the extra rules), LVS 25 of 25, antenna 1 of 1 |
| power on the workload, typical corner | none | 69.03 mW (31.78 mW pads) |
| scan, four-state check, layers | 16 chains, no unknown output, Metal1 to Metal5 | 16 of 16 shift, none, no shape above Metal5 |
| coverage | 90% lines and branches | 98.6%, 97.2% |
| gatesim | every run from random starts | 24 of 24 |
| mutants | 26 of 30, 14 of 20 control | **25 of 30, failed (listed)**; 17 of 20 |

The project's checks on N9 were run by their make targets in the working
area. The hand-off views (`make PART=2k handoff`) pass `make PART=2k
handoff-check` against S2, the GDS being the one that S2 judged.

### Whole run S4

Run S4 is the whole sign-off of layout N11 (`signoff run
signoff/speke_tsr_2k.toml -j 10 --record`, 97 minutes beside other jobs),
from the repaired RTL of release 3.0 (below) with the flow and constraints of
commit 321f2dc and the bench of commit 407c1b1. N11's DEF (sha256
7af25b30...) was rebuilt byte for byte by a clean clone in CI. S4 ended
**SIGNOFF PASS** with 29 checks passed (`frozen`, `rebuilt`, `levels` and
`faults` not applicable, and `record` written, not compared), and its
figures are the 2K's rows of `runs/signoff.csv`. The release run V6
rebuilt N11 and gave the same figures, which the table below takes from it.

| target | limit | 2K (V6 on N11) |
|---|---|---|
| setup, func, slow/typ/fast, 5% OCV | slack >= 0 | +0.199 / +0.672 / +0.650 ns |
| setup, shift, slow/typ/fast | slack >= 0 | +0.515 / +1.476 / +1.968 ns |
| hold, func and shift, slow/typ/fast | slack >= 0 | +0.251 / +0.104 / +0.031 ns |
| output hold and setup at the `core_clk` duty-cycle and edge limits, slow | slack >= 0 | +0.627 ns, +0.660 ns |
| throughput, loss, PCR error | 376 cycles, 0, 2 ticks | 376, 0, 1.53 ticks |
| capacity | 2,048 flows, 170 slots | `bench_max_flows` 2,048, `bench_max_slots` 170 |
| die area | at most 9,672,100 um2 | 9,672,100 um2 |
| cells | limit 76,000 (about 38,000 planned) | 38,404 logic cells, 13,121 flops |
| core_clk insertion and skew (flops, gated branches and SRAMs) | <= 3.5 ns, <= 0.6 ns | 2.722 ns, 0.487 ns (`make PART=2k clock-report`, slow) |
| shift port skew | <= 1.2 ns | 0.555 ns |
| hold cells | < 8% of cell area | 3.47% (`make PART=2k hold-area`) |
| IR drop | <= 3% per rail | 0.272% (3.27 mV) |
| DRC, LVS, antennas | no marker | DRC 3 of 3 (main rules and density; the extra rules passed in S4), LVS 25 of 25, antenna 1 of 1 |
| power on the workload, typical corner | none | 68.28 mW (31.77 mW pads) |
| scan, four-state check, layers, spares | 16 chains, no unknown output, Metal1 to Metal5 | 16 of 16 shift, none, no shape above Metal5, 1,703 spare cells unused |
| coverage | 90% lines and branches | 98.5%, 97.1% |
| gatesim | every run from random starts | 24 of 24 |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 |

The project's checks on N11 (floorplan, placed and routed, clock report,
hold area, scan shift, four-state, layers, spares) passed by their make
targets in the working area, and again in V6. The bench gained one case
after S4 (commit bd24256, a flow move across load checks in the `rate`
run). Run S10
(`signoff run signoff/speke_tsr_2k.toml -j 4 --only bench,coverage,mutants
--record`, 21 minutes beside S9) ran the bench with it on N11's RTL: 24 of
24 bench items, coverage 98.5% of lines and 97.1% of branches, mutants 27
of 30 and control 17 of 20, the same survivors as S4, and the same recorded
figures.

### RTL after the freeze

The 2K's RTL was frozen at commit 92b7e93. It changed once since, for a
reason that the bench found: the configuration parser lost words (Release
3.0, below). The same change goes into both parts. The 2K's outline stays
N3's, now held by the flow, since the locked die area goal is that outline.

## Release 3.0 (in progress)

### Configuration parser at full rate

The bench found that FLOW_WRITE packets sent back to back on six or more
inputs filled an input FIFO, and words were lost without a trace, in release
2.1 as in the 2K. The parser took no word while a command executed, and a
last word that waited for it held the one configuration word register
shared by all inputs. A review before the RTL worked the cases through the
first cut and found it short (design review, rows F1 to F8). In the change:

- every word is taken at once, and a command that completes while another
  executes waits in a queue of eight;
- the flow table's next access follows the last without an idle cycle,
  while one waiting lookup still gets in between;
- the rate step runs beside the parser in its old cycles, with both steps
  taken when the table finishes;
- a NOP closes its packet when it arrives, and a SOFT_RESET drops the
  waiting commands of the inputs it resets.

A command whose last word finds the parser free takes effect in the same
cycle as in release 2.1. The interface note (Configuration) gives the
outcome for every arrival pattern: no command is lost or refused, a
FLOW_WRITE executes in at most 11 cycles against the 11.75 that eight
inputs bring at 117.5 MHz (12.5 at 125 MHz), and a command takes effect at
most 96 cycles after its last word.

| synthesis | `tsr_cfg` flops | `tsr_cfg` logic cells | part logic cells | part flops |
|---|---|---|---|---|
| base, release 2.1 RTL | 691 | 1,726 | 36,524 | 12,158 |
| base, release 3.0 RTL | 1,262 | 2,974 | 37,559 | 12,729 |
| 2K, frozen RTL | 696 | 1,721 | 36,747 | 12,378 |
| 2K, release 3.0 RTL | 1,267 | 2,987 | 38,026 | 12,949 |

The other units move by about 1% between the two syntheses, as flat
synthesis does (`doc/unit_cells.rst`, `doc/unit_cells_2k.rst`).

- `make base-vs-2.1` proves the seven unchanged units and the core's
  wiring, with the parser, the section receiver and the scheduler as boxes
  (9 proofs), and still refutes its three bad changes. Those three units
  left the proofs against releases 2.0 and 2.1.
- `make pins-vs-2.1` is equal in 7 of 12 runs at each period. The five
  others are listed in `tools/sim.mk` and must differ as listed:
  - `config` differs in any pin from its flood on (first difference at
    26,537 ns at 8.51 ns and 25,987 ns at 8.0 ns, `status_cfg`);
  - `psi` and `quota` differ in any pin, since release 2.1 drops the packed
    sections and sends a later deadline in the BUDGET sweep, and fails both
    runs;
  - `rate` differs in `status_cfg`, from its third change (398,594 ns
    against 398,645 ns at 8.51 ns): a refused write that waited behind
    another input's command in release 2.1 now executes six cycles sooner;
  - `rate` and `aborts` differ in `status_alarm`, which changes 34 core
    cycles later after a command, since the load check waits for the rate
    step and writes both outputs together.
  Its test still sees the one-cycle stamp shift differ in 4 and 3 runs.

### Repairs found at the pins

Tests at the pins of both parts found three faults in the release 3.0 RTL.
Each is mended at its cause in both parts, and each has a bench case that
fails on the RTL before the repair and passes after it (commit 320c5cb):

| fault | cause and repair | bench case |
|---|---|---|
| A section whose last bytes come before the pointer_field start of the next section on its PID was dropped, so packed PMTs and PATs were never rebuilt. | `tsr_psi_rx` restarted the buffer at every start on the open section's PID. The bytes before the start now go to the open section first, and the section fails only if it is still incomplete after them. | `psi`: a 230-byte PMT and a 216-byte PAT packed before short sections |
| `status_alarm` fell for 34 to 68 cycles on a command that left the load over the bound. | `tsr_cfg` started a load check in the middle of a rate step and took the two outputs 34 cycles apart. A check now starts only between steps, samples both outputs in one cycle and writes both results together. | `rate`: the alarm sampled in every cycle through rewrites and moves of a flow over the bound |
| A BUDGET write just before a boundary made an output send a later deadline. | `tsr_sched` took its chosen queue again with a raised deadline, while an earlier queue scanned before it waited a round. The choice now takes only an earlier head and is reloaded with the last round's earliest head at each round's start. | `quota`: a BUDGET write swept across the grant at 33 offsets |

The interface note states the rules that follow: the pointer_field rule of
the reassembly, that `status_alarm` follows a configuration of the last 150
core cycles, and that a BUDGET write takes part in every boundary 35 core
cycles after it takes effect (PSI rebuild, Rate bound, Scheduling). The
repairs add 170 flops to the base (12,899 flops, 38,115 logic cells) and 172
to the 2K (13,121 flops, 38,404 logic cells). `tsr_psi_rx` and `tsr_sched`
left the proofs against releases 2.0 and 2.1, as `tsr_cfg` did;
`make base-vs-2.1` passes 9 proofs and `make gates-vs-2.0` 4.

### Testbench

- The `config` run floods the parser from all eight inputs at 80 Mbit/s,
  each input 20 bits behind the one before: both ways of every set are
  written, the odd inputs take turns to send a refused third write and a
  CLEAR, every input deletes and rewrites flows, every second packet ends in
  a NOP followed by an unknown opcode, PSI is taken over the rate bound and
  back, and data packets are looked up meanwhile. The model predicts every
  outcome, and release 2.1's parser fails the run. A burst then soft-resets
  inputs while their commands wait in the parser's queue (review row F5).
- The `psi`, `rate` and `quota` runs hold the three repairs above (packed
  sections, the alarm sampled in every cycle, the BUDGET sweep).
- Idle waits and per-cycle work in the checkers were cut, with no run or
  check removed and the `workload` run unchanged. Run alone, four at a time,
  the twelve runs took 28.5 s (base) and 34.4 s (2K) in Verilator at 8.51 ns,
  against 44.7 and 53 s before. The cases added with the repairs lengthen
  the runs' simulated time by about 10% (10.05 to 10.96 ms in the base,
  11.84 to 12.79 ms in the 2K). On an idle machine, sign-off's bench check
  counted 76 s (base) and 84 s (2K) for the runs in all.
- Not covered yet: a directed lookup one cycle before each flow table
  request (review row F2), and the order between inputs (F7).

### The base laid out again (B3, before the repairs)

B3 is the base's new layout from the release 3.0 RTL and flow, in release
2.1's 2,834 um die and pad ring. Sign-off's timing checks on it pass
at both grades: at 8.0 ns +0.114 ns setup and +0.085 ns hold, at 8.51 ns
+0.608 ns setup (run record, Closing the 2K, which records B1 to B3). The
project's checks pass on it: insertion 2.468 ns and skew 0.374 ns, hold
cells 3.64%, scan-sim 16 of 16, floorplan, layers and spares. A power run of
B3 under the 125 MHz grade (`signoff run --only power`, folder
`build/power-base`) gave 73.17 mW on the workload, 40.20 mW of it in the
core against the goal of 58.935 mW (release 2.1: 37.87 mW), and the power
breakdown's test rejected all 12 bad inputs on it, its last case included.

S3 is the whole sign-off of B3 under the 125 MHz grade (`signoff run
signoff/speke_tsr_125.toml -j 10`, 65 minutes), with the bench before its
flood. It ended **SIGNOFF FAIL** with 29 checks passed, `mutants` (26 of 30,
control 17 of 20) and `goals` (core power 40.196 mW) among them, and failed
only `record`: `runs/signoff.csv` holds release 2.1's figures, and the
parser's queue moves cells (39,690 against 38,583), power (73.17 against
70.85 mW) and wire length beyond their bands, and the 2K's capacity figures
were never recorded for the base. The whole runs S8 and S9 on B8 recorded
the base anew. Setup +0.114 ns and hold +0.085 ns at 8.0 ns, PCR error 0.93 ticks,
DRC, LVS, IR and antennas clean.

### Duty cycle and edges of core_clk

The byte clocks rise on falling edges of `core_clk`, so the high time of
`core_clk` and its falling edge at the pad set where the outputs change. The
board must now keep `core_clk` at a high time of 45% to 55% of the period and
at edges of at most 1.0 ns (integration notes, Duty cycle and edges). The
constraints of both grades and the 2K time both limits: `core_clk` falls at
45% of its period, and the forwarded clocks' uncertainty adds the rest of the
high time and the pad's edge terms, measured on the routed layout.

On the earlier flow the 125 MHz grade then missed output hold by 0.163 ns
(run B4). The flow now gives every output pad a sharp edge: each pad register
drives its pad alone, with its other loads behind a buffer, and both byte
clock masks are at double strength. Each divider hangs a leaf stage ahead of
its pad registers. The record is
[runs/output_duty_cycle.rst](runs/output_duty_cycle.rst).

| output slack at the slow corner | base, 8.0 ns (B7) | base, 8.51 ns (B7) | 2K (N10) |
|---|---|---|---|
| hold | +0.245 ns | +0.474 ns | +0.467 ns |
| setup | +0.675 ns | +0.684 ns | +0.667 ns |

B7 missed hold by 0.004 ns at one SRAM address input at the fast corner
(`u_pbuf/bank_addr[7]` into bank 1), where the routed clock of bank 1 lost
its lead, and N10's thinnest hold was +0.015 ns at the same bank. Only the
`slack` and `clocks` checks were run on B7 and N10. The layouts of the
repaired RTL from the same flow, B8 (base) and N11 (2K), hold +0.065 ns and
+0.031 ns at the fast corner, and their output slacks are in the sign-off
tables below and above.

### The base laid out again (B8)

B8 is the base's layout of the repaired RTL, in release 2.1's 2,834 um die
and pad ring, built with the 125 MHz grade's constraints and judged under
each grade's configuration. S8 is its whole run under the 125 MHz
grade (`signoff run signoff/speke_tsr_125.toml -j 10 --record`, 94
minutes) and S9 under the 117.5 MHz configuration (`signoff run
signoff/speke_tsr.toml -j 10 --record`, 97 minutes), made one after the
other in the working area. Each ended **SIGNOFF PASS** with 29 checks
passed (`frozen`, `rebuilt`, `levels` and `faults` not applicable, and
`record` written, not compared). Their figures equal those of the earlier
`--only` runs S7 and S6 on B8, which left out `drc`, and `drc` passed
3 of 3 in both (the kit's main and extra rules and density, no marker).
An earlier whole run, S5, had been stopped by the out-of-memory killer
while three sign-off runs shared the machine. The check lines of S8, S9,
S4 and S10 are in [runs/signoff_release3.rst](runs/signoff_release3.rst),
with those of the release run V6, which gave the same figures. The table
takes them from V6.

| target | limit (125 MHz / 117.5 MHz) | 125 MHz grade (V6) | 117.5 MHz part (V6) |
|---|---|---|---|
| setup, func, register paths, slow/typ/fast, 5% OCV | slack >= 0 | +0.207 / +1.945 / +2.495 ns | +0.702 / +2.159 / +2.709 ns |
| setup and recovery, shift, slow | slack >= 0 | setup +3.359 ns, `rst_n` recovery +0.551 ns | setup +3.359 ns, `rst_n` recovery +0.551 ns |
| hold and removal, both modes, every corner | slack >= 0 | hold +0.065 ns (fast), removal +0.252 ns (fast) | hold +0.065 ns (fast), removal +0.252 ns (fast) |
| outputs at the `core_clk` duty-cycle and edge limits, slow | slack >= 0 | setup +0.751 ns, hold +0.335 ns | setup +0.760 ns, hold +0.565 ns |
| throughput, loss, PCR error | 376 cycles, 0, 2 ticks | 376, 0, 0.93 ticks | 376, 0, 1.45 ticks |
| capacity | 1,024 flows, 85 slots | 1,024 flows, 85 slots | 1,024 flows, 85 slots |
| core power | at most 58.935 mW at 125 MHz | 39.16 mW (72.13 mW with 32.97 mW of pads) | 37.49 mW (69.41 mW with 31.92 mW of pads) |
| cells | limit 62,000 (about 31,000 planned) | 38,115 logic cells, 12,899 flops | the same |
| equivalence, layout to synthesis and to RTL | register by register | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 |
| die area and outline | 8,031,556 um2, release 1.2's core | held; start 51.7% against 52% | the same layout |
| core_clk insertion and skew (flops, gated branches and SRAMs) | <= 3.5 ns, <= 0.6 ns | 2.652 ns, 0.431 ns (`make clock-report`, slow) | the same layout |
| input domain skew | <= 0.5 ns | 0.145 ns worst (`in2_clk`, slow) | the same layout |
| shift port skew | <= 1.2 ns | 0.551 ns | 0.551 ns |
| hold cells | < 8% of cell area | 3.41% (4,573 cells, `make hold-area`) | the same layout |
| IR drop | <= 3% per rail | 0.247% (2.96 mV) | 0.234% (2.81 mV) |
| DRC, LVS, antennas | no marker | DRC 3 of 3 (main rules and density; the extra rules passed in S8), LVS 24 of 24, antenna 1 of 1 | DRC 3 of 3 (the same; extra rules in S9), LVS 24 of 24, antenna 1 of 1 |
| spares and decap | all unused | 88 clusters, 1,144 cells unused; decap 25.6% of the core | the same layout |
| scan, four-state check, layers | 16 chains, no unknown output, Metal1 to Metal5 | 16 of 16 shift, none, no shape above Metal5 | the same layout, none at 8.51 ns |
| coverage | 90% lines and branches | 98.5%, 97.1% | 98.5%, 97.1% |
| gatesim | every run from random starts | 24 of 24 | 24 of 24 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| survivors at the pins | no pin differs | 5 of 5 equal in 12 runs at 8.0 ns (`make mutant-pins`) | equal at 8.51 ns |
| pins against releases 2.0 and 2.1 | equal but for the listed runs | 7 of 12 equal, 5 differ as listed (`make pins-vs-2.0`, `pins-vs-2.1`) | the same at 8.51 ns |
| unit proofs against releases 2.0 and 2.1 | every register and output of unchanged units | 4 of 4 (`gates-vs-2.0`), 9 of 9 (`base-vs-2.1`) | the same RTL |

The project's checks on B8 (floorplan placed and routed, clock report, hold
area, scan shift, four-state at both periods, the layer and spare checks
with their tests, the pin traces and unit proofs with their tests) passed
by their make targets in V6, as they had in the working area. The hand-off
views built from B8 (`make handoff`) pass `make handoff-check` against S8's
report and against V6's, and `make handoff-check-test` fails their 13
damaged copies with all 17 messages (integration notes, Hand-off views).

### Open

- The integration note's base figures are release 2.1's where it says so,
  apart from its hand-off views and output slacks, which are B8's.
- Ingest's wait has no bound: other inputs' short packets can bring lookups
  faster than ingest makes them, and an input that waits while its FIFO of 8
  words fills loses the packet in progress, whole packets included. The
  interface note states this (Input streams), and no bench case drives it.
  Probe run I3, a bench case outside the tree (seven inputs sending 40-bit
  short packets at 80 Mbit/s with one whole packet in twenty, at 8.51 ns),
  lost 4 whole packets on three inputs, which the bench's model counted as
  wrongly dropped ([runs/ingest_wait.rst](runs/ingest_wait.rst)).
- The interface note's bounds for other work (the flow table, the PSI
  builder and the PAT after a `TSID` write) are derived from the RTL's
  steps, not proved.
- Bench cases for review rows F2 (a directed lookup one cycle before each
  flow table request) and F7 (the order between inputs).
- The bench's runs take 76 s (base, 125 MHz grade) and 84 s (2K) in all on
  an idle machine (`signoff run ... --only bench` on commit b558b62), over
  the 40 s beyond which the sign-off manual calls gatesim and mutants slow.
  The runs have not been shortened.
- Several BUDGET writes of one output within 35 core cycles of a boundary
  can each take part with the value before or after its own write, a mix
  that no single moment held (interface note, Scheduling). No bench case
  drives them.
- Carried from release 2.1: the scan head bound's pad-net parasitics (design
  review G5), and the rate alarm bound at 125 MHz (interface note, Rate
  bound), which the one netlist of both grades keeps at 312,500 packets a
  second.
- The limits misstate the requirements in one place: `cells` = 62,000 for
  the base is only a ceiling (the plan's 31,000 is not reachable; 38,115
  logic cells). The 2K's 76,000 is twice its estimate and holds.

## Releases

### Release 2.1

Release 2.1 is the layout E5 of commit a5dc23b: core power at 125 MHz
from 69.34 to 37.87 mW (45% less) with clock gates in five units, in release
2.0's die, pad ring, pin order and package, with every pin equal to release
2.0's in every cycle of every testbench run at 8.0 and 8.51 ns. It was
judged under `signoff/speke_tsr_125.toml` and `signoff/speke_tsr.toml`.

- V5, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
  a5dc23b with `build/` and `HOME` empty, built E5 (routed DEF sha256
  91c29bd9..., the same as the working area's) and ended **SIGNOFF FAIL**
  under both configurations, each with 29 checks passed and `mutants` failed
  alone, since the release bars allow no open item. `goals` passed 6 of 6 at
  125 MHz and 3 of 3 at 117.5 MHz, and `record` 20 of 20 and 19 of 19. Every
  project check in `make signoff` passed on the same layout. It took 99
  minutes.
- `make handoff` after V5 in the same checkout built the hand-off views from
  its routed database with the timing models at 125 MHz, and the hand-off
  check passed against V5's report of the 125 MHz grade; `make
  handoff-check-test` passed with all 17 messages.
- `mutants` was listed in the pending list under both configurations as a
  fault of the command ('tool:'): 23 of 30 caught against 26, and the command
  stopped every survivor's proof at 20 s of CPU time. V5 tried the row again
  with signoff 1.6d and found the same: every survivor's proof log was
  empty. The project's pin-trace comparison of the ten survivors stood in
  (Open at release 2.1, below).
- The earlier whole runs W2 and W3 (SIGNOFF OPEN, 28 passed, `mutants` open)
  were made on layout E4, which the committed files no longer build: the
  floorplan stage did not hash the tree and routing settings whose margins
  its repair reads, so E4 kept a floorplan repaired with older margins
  (commit 58a3c7b fixes the stamp; [runs/power.rst](runs/power.rst), The
  clean build).

Figures below come from V5 unless a row names another run; the project's
own check figures are from `make signoff` in V5 on E5. CI (`make ci`, 13
steps) passed on a clean clone of commit d2b4982 with an empty HOME
(31 minutes); the commits after it change documents only. The records are
in [runs/power.rst](runs/power.rst).

#### Where the power went

The core power is sign-off's `power_mw - pad_power_mw` at the typical corner
on the testbench's workload. Its goal, at most 0.85 of release 2.0's, is in
`signoff/speke_tsr_125.toml` with the workload's length held to 515,054.01 ns.

| | release 2.0, 125 MHz (E0) | release 2.1, 125 MHz (V5) | release 2.0, 117.5 MHz (E0s) | release 2.1, 117.5 MHz (V5) |
|---|---|---|---|---|
| core power (goal at 125 MHz: 58.935 mW) | 69.34 mW | **37.87 mW** | 65.79 mW | 36.25 mW |
| total power with the pads | 102.33 mW | 70.85 mW | 97.73 mW | 68.17 mW |
| workload energy | 52,704 nJ | 36,490 nJ | 50,498 nJ | 35,226 nJ |

`make power-breakdown` splits a power run by kind and by unit (the
specification's units, with the clock network and pads apart), from the
instance table, the final netlist and the workload's run on it. At 125 MHz,
release 2.0 (E0) against the gated layout of run E2 and the release layout
(V5 on E5), whose tables are in
[runs/power_breakdown_v5.rst](runs/power_breakdown_v5.rst):

| kind | E0 | E2 | V5 |
|---|---|---|---|
| flops and latches, clock pins included | 42.47 mW | 19.33 mW | 19.38 mW |
| clock buffers and inverters | 11.47 mW | 7.39 mW | 7.25 mW |
| clock wire | 10.94 mW | 6.84 mW | 6.40 mW |
| clock gates | 0.32 mW (192) | 0.62 mW (353) | 0.62 mW (353) |
| combinational cells and data buffers | 2.56 mW | 2.62 mW | 2.62 mW |
| SRAMs, by the command's weighting | 0.60 mW | 0.60 mW | 0.60 mW |
| spare cells | 0.92 mW | 0.93 mW | 0.93 mW |
| pads | 32.92 mW | 32.92 mW | 32.93 mW |

Most of a flop's power here is its clock pin, and 6,810 flops had a load
enable that no gate served (5.2 to 5.4 uW each). Each fix gates the idle
banks of one unit with the scheduler's rule: a `tsr_clock_gate` whose enable
is exactly the bank's load condition or `~rst_n`, whose test enable is
`scan_en`, and whose bank keeps no enable of its own.

| fix | unit power E0 to V5 | gates, flops behind them | logic cells, each fix alone in synthesis |
|---|---|---|---|
| F1 PSI builder | 10.38 to 2.15 mW | 65, 1,571 of 2,001 | -3,037 |
| F2 PSI receiver | 6.63 to 1.85 mW | 25, 939 of 1,267 | -1,445 |
| F3 configuration | 3.70 to 0.33 mW | 24, 630 of 691 | -1,318 |
| F5 ingest | 5.55 to 1.49 mW | 31, 870 of 1,052 | -1,073 |
| F6 output units | 4.64 to 1.99 mW | 16, 626 of 887 | -1,098 |
| clock network (all fixes) | 22.77 to 14.32 mW | | |

The gates' enables are a setup class of their own, +1.365 ns at worst on
the release layout E5 with V5's slow-corner parasitics (`u_outa`
`u_pcr_sum_gate`, from the core reset; E4: +0.916 ns). `make path-classes`
there puts the SRAM reads lowest (+0.204 ns), then the PSI builder
(+0.683 ns).

Group A (F1 to F3, run E1) took the core from 69.34 to 47.29 mW and group B
(F5, F6, run E2) to 38.39 mW; the release layout E5 draws 37.87 mW. The
gated flops lose their hold muxes, so the netlist shrank to 36,524 logic
cells (cell area 1,241,492 um2 routed in E5, against 1,283,380 in release
2.0). In slack, group A's layout E1 had +0.066 ns of setup at 8.0 ns
(release 2.0: +0.124 ns) and missed the shift port skew, and group B's
layout E2 missed setup on the ingest arbiter by 0.099 ns and slew at one
gate's enable; the flow's changes (How release 2.1 is built and checked)
closed both, and E5 has +0.208 ns on an SRAM read. What stays is paid in
the clock tree, whose skew over `core_clk`'s flops and SRAMs rose from 0.344
to 0.487 ns (insertion 2.497 to 2.403 ns), and in hold cells, from 1.38% to
3.02% of the cell area (in E4 most of them stood on the input ports' data
paths behind the input trees' new delay cells).

The SRAMs were left alone. By their enabled, read and write cycles on the
workload (the same in E0 and E2) and the Liberty's energies, they draw
2.26 mW, against the command's 0.60 mW, which weights access states by the
product of pin duties. The four packet buffer banks are 0.50, 0.50, 0.50 and
0.47 mW by counts (0.15 each by the command), the flow table ways 0.14 and
0.11 mW (0.00), and the other four under 0.02 mW each. The spare flops'
0.92 mW and the clock tree above the leaves (7.42 mW in release 2.0) were
not pursued.

#### How release 2.1 was built and checked

`make signoff` synthesizes the RTL against `constraints/func_125.sdc`, lays it
out in `build/flow-125` (layout variant `grade125`) inside the held outline,
at pinned thread counts, to the sealed and filled GDS, then runs the sign-off
command under both configurations and the project's own checks. Beside
release 2.0's checks, release 2.1 adds:

- `make pins-vs-2.0`: every bench run of the RTL at 8.0 and 8.51 ns against
  release 2.0's RTL (commit d349004, taken from git), line by line at the
  pins. It passes, and its test sees a one-cycle shift of the arrival stamp,
  which the bench itself passes, differ in 4 of 12 runs.
- `make gates-vs-2.0`: a proof that each gated unit equals release 2.0's in
  every register and output, with the gates read as ideal enables and
  `scan_en` low (all seven proofs in 90 s). Its test sees three bad enables
  refuted.
- `make power-breakdown` and its test on 12 bad inputs.
- `make path-classes` has a class for the gates' enables.

The flow now takes out the scan enable buffers of earlier repair before it
builds the scan enable tree, puts delay cells at the roots of the input and
reference trees so that shift keeps every register within 1.2 ns of the
mean, and repairs with margins for sign-off's slow-corner capacitance. Its
final report times each corner at its own capacitance scale (Final report
against sign-off on the SRAM read).

Release 2.0 is rebuilt from its own commit: a clean checkout of d349004 with
`make gds` gave its routed DEF byte for byte (sha256 264ca50a..., run E0s),
and `make signoff` there signs it off. Release 1.2 is rebuilt from commit
96178ac in the same way. The lock that sign-off compares against now holds
the 125 MHz grade's limits too, which that commit does not have, so its
`lock` check fails there (`signoff lock` on a checkout of 96178ac: "1 of 15
locked files are missing or changed: signoff/speke_tsr_125.limits.toml").

#### Targets of release 2.1

| target | limit (125 MHz / 117.5 MHz) | 125 MHz grade (V5) | 117.5 MHz part (V5) |
|---|---|---|---|
| setup, func, register paths, slow/typ/fast, 5% OCV | slack >= 0 | +0.208 / +2.521 / +2.989 ns | +0.703 / +2.760 / +3.228 ns |
| setup and recovery, shift, slow/typ/fast | slack >= 0 | setup +2.673 / +2.759 / +2.812 ns, `rst_n` recovery +0.307 / +1.340 / +1.894 ns | the same |
| hold and removal, both modes, every corner | slack >= 0 | hold +0.063 ns (fast), removal +0.249 ns (fast) | the same |
| outputs at 10 pF against the forwarded clock | [-1.0, 10.4] ns / [-1.0, 11.1] ns | setup +1.052 ns, hold +0.269 ns (slow) | setup +1.087 ns, hold +0.524 ns (slow) |
| throughput, loss, PCR error | 376 cycles, 0, 2 ticks | 376, 0, 0.93 ticks | 376, 0, 1.45 ticks |
| core power | at most 58.935 mW at 125 MHz | 37.871 mW | 36.249 mW |
| workload length | 515,054.01 ns at 125 MHz | 515,054.01 ns | n/a (516,726.81 ns) |
| cells | limit 62,000 (about 31,000 planned) | 36,524 logic cells | the same |
| equivalence, layout to synthesis and to RTL | register by register | `equiv` 6 of 6, `rtl` 7 of 7 (12,158 and 12,151 registers) | the same |
| die area and outline | 8,031,556 um2, release 1.2's core | held; start 50.4% against 52% | the same layout |
| core_clk insertion and skew (flops, gated branches and SRAMs) | <= 3.5 ns, <= 0.6 ns | 2.403 ns, 0.487 ns (`make clock-report`, slow) | the same layout |
| input domain skew | <= 0.5 ns | 0.137 ns worst (`in5_clk`, slow) | the same layout |
| shift port skew | <= 1.2 ns | 0.621 ns | the same layout |
| hold cells | < 8% of cell area | 3.02% (3,897 cells, `make hold-area`) | the same layout |
| IR drop | <= 3% per rail | VDD 0.269%, VSS 0.158% | VDD 0.254%, VSS 0.150% |
| DRC, LVS, antennas | no marker | DRC 3 of 3 (591 rules, density; the release run skips the extra rules), LVS 24 of 24, antenna 1 of 1 | the same |
| spares and decap | all unused, the row space left | 88 clusters, 1,144 cells unused; decap 27.9% of the core | the same layout |
| scan | 16 chains | 16 of 16 shift (`make scan-sim`) | the same layout |
| four-state check | no unknown control output | none (8.0 ns) | none (8.51 ns) |
| coverage | 90% lines and branches | 98.6%, 97.5% | the same |
| gatesim | every run from random starts | 24 of 24 | 24 of 24 |
| mutants | 26 of 30, 14 of 20 control | **23 of 30, failed under the release bars (listed, 'tool:')**; 17 of 20 | **23 of 30, failed (listed, 'tool:')**; 17 of 20 |
| survivors at the pins | no pin differs | 10 of 10 equal in 12 runs at 8.0 ns (`make mutant-pins`) | equal at 8.51 ns |
| pins against release 2.0 | equal in every cycle | 12 of 12 runs (`make pins-vs-2.0`) | 12 of 12 runs |
| unit proofs against release 2.0 | every register and output | 7 of 7 (`make gates-vs-2.0`) | the same RTL |

The rule that signals stay on Metal1 to Metal5 is held by the project's own
layer check on the routed layout (`make check-layers`, in `make signoff`).

#### Open at release 2.1

- `mutants`, under both configurations ('tool:'): on the gated RTL's draw
  (run M5), 23 of 30 are caught against 26, and the control draw passes
  (17 of 20). The command stops each survivor's proof after 20 s of CPU time
  and settles none. `make mutant-pins` applies each of the seven survivors
  and the three control survivors to a copy of the RTL and finds every
  output pin equal to the design's in all twelve bench runs at 8.0 and
  8.51 ns. Two survivors are gate enables held high: one can move
  `status_alarm` for about 70 cycles in a case no bench run makes, the other
  changes no pin (specification, Clock gates). The release run V5 tried the
  rows again and ended the same way, so the release is not signed off.
- The flow's repair still reads nominal capacitance; it keeps margins for
  that instead (Final report against sign-off on the SRAM read, Not checked).
- The scan head bound's pad-net parasitics, flow against sign-off (design
  review G5), and the rate alarm's bound of 312,500 packets a second at
  125 MHz (interface note, Rate bound), as in release 2.0.
- The limits misstate the requirements in two places: `cells` = 62,000 is
  only a ceiling (the plan's 31,000 is not reachable with 16 queues), and the
  mutants bar of 26 of 30 cannot be met on this draw with the locked bench.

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
after d349004 change documents and run records only. Its figures (W1): setup
+0.124 ns at 8.0 ns and +0.619 ns at 8.51 ns, hold +0.047 ns, core_clk
insertion 2.497 ns and skew 0.344 ns, hold cells 1.38%, IR drop 0.353% /
0.259%, power 102.3 mW at 125 MHz and 97.7 mW at 117.5 MHz, 44,414 logic
cells.

Release 2.0 needed no RTL change for 125 MHz: synthesis and repair aimed at
8.0 ns closed it. We timed release 1.2's routed layout against the grade's constraints (run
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
| [runs/power.rst](runs/power.rst) | release 2.1's power recovery: baseline, breakdown, fix plan, runs E0 to E5 and the release run V5 |
| [runs/power_breakdown_e0.rst](runs/power_breakdown_e0.rst), [runs/power_breakdown_e2.rst](runs/power_breakdown_e2.rst), [runs/power_breakdown_v5.rst](runs/power_breakdown_v5.rst) | the power breakdowns of release 2.0, of the gated layout E2 and of the release run (generated by `make power-breakdown`) |
| [runs/sram_read_timing.rst](runs/sram_read_timing.rst) | the flow's final report against sign-off on the SRAM read |
| [runs/output_duty_cycle.rst](runs/output_duty_cycle.rst) | the outputs at the duty-cycle and edge limits of `core_clk`: runs B4 to B7 and N10 |
| [runs/signoff_release3.rst](runs/signoff_release3.rst) | the check lines and verdicts of release 3.0's release run V6 and its sign-off runs S8, S9, S4 and S10 |
| [runs/ingest_wait.rst](runs/ingest_wait.rst) | ingest under short packets on other inputs: probe runs I1 to I3 |
| [runs/part_2k.rst](runs/part_2k.rst) | the 2K's trial (N1, N2), its layout N3 and the first whole sign-off run S1, by class |
| [doc/unit_cells_2k.rst](doc/unit_cells_2k.rst), [doc/spare_cells_2k.csv](doc/spare_cells_2k.csv) | the 2K's cells per unit and spare cells (generated by `make PART=2k unit-cells` and `make PART=2k spare-table`) |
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
| `make PART=2k TARGET` | any target below for the 2K, in its own folders (`build/synth-2k`, `build/flow-2k`) |
| `make part-files`, `make part-files-check` | the 2K's chip top and design description from the base's, and the check that the committed copies match |
| `make base-vs-2.1`, `make base-vs-2.1-test` | the proof that each core unit at the base sizes equals release 2.1's in every register and output, and its test on three bad base changes |
| `make pins-vs-2.1`, `make pins-vs-2.1-test` | every output pin in every bench run at 8.0 and 8.51 ns against release 2.1's RTL, and its test on a one-cycle stamp shift |
| `make bench` | every testbench run in both simulators |
| `make grade-files`, `make grade-files-check` | the 125 MHz grade's constraints and design description from the 117.5 MHz files, and the check that the committed copies match |
| `make synth`, `make equiv` | synthesis against the grade's constraints and its equivalence proof |
| `make place`, `make cts`, `make route`, `make gds` | the layout flow, stage by stage |
| `make path-classes` | setup endpoints by path class on one layout stage (`CLASS_STAGE`, `CLASS_SPEF`, `CLASS_SLACK`) |
| `make signoff` | every level rebuilt to its filled GDS, the base first, then the sign-off command under its configurations (both grades for the base) and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make clock-report`, `make hold-area` | clock arrivals per SRAM and flop group, and the hold cell share, on the routed layout with its extraction (`make final-parasitics`) |
| `make edge-terms` | the output slack that each corner loses at the limits of the `core_clk` edge, read from a sign-off run's layout and parasitics (`EDGE_SIGNOFF`) |
| `make check-floorplan`, `make check-floorplan-final`, `make check-layers`, `make scan-sim`, `make xcheck` | the project's floorplan checks (placed, and routed for pads, macros, keepouts and utilization), signal layer, scan shift and four-state checks |
| `make handoff`, `make handoff-check-test` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration, read back against the sign-off report, and the check's damaged-view test |
| `make unit-cells` | cells and flops per unit of the synthesis netlist against the plan |
| `make spare-table`, `make spare-check`, `make spare-check-test`, `make spare-picture` | the spare table from the routed database, the layout held to it, its damaged-copy test, and the spare picture |
| `make mutant-pins`, `make mutant-pins-test` | the pin-trace comparison of the surviving mutants, and its test on a caught one |
| `make pins-vs-2.0`, `make pins-vs-2.0-test` | every output pin in every bench run at 8.0 and 8.51 ns against release 2.0's RTL, and its test on a one-cycle stamp shift |
| `make gates-vs-2.0`, `make gates-vs-2.0-test` | the proof that each clock-gated unit equals release 2.0's in every register and output, and its test on three bad enables |
| `make power-breakdown`, `make power-breakdown-test` | power by unit and kind, gate duties and SRAM counts from a power run (`POWER_DIR`, `POWER_NETLIST`, `POWER_RUN`, `POWER_OUT`), and its test on 12 bad inputs |

`make ci` runs, the base's and the 2K's steps side by side: the grade and
part files checks; the sign-off of lock, design and bench under the three
configurations, with coverage and mutants under the base's 125 MHz grade
and the 2K; each layout flow through global placement with the project's
placement and floorplan checks; the equivalence proof of each placed scan
netlist; the early sign-off of each placed layout; each layout to its
filled GDS with the routed layout's floorplan, layer and spare checks (and
their tests on the base); the four-state checks; the pin-trace comparison
of the base's surviving mutants with its test; the unit proofs and pin
traces against release 2.1 with their tests; and ends with a count line.
The checks against release 2.0 run in `make signoff`.
