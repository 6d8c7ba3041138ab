# Toowoomba-XBAR

Toowoomba-XBAR (level `xbar`) is a 32-port reconfigurable circuit crossbar for
one plane of the emulator backplane switch. Each port carries one 16-bit word
per cycle of the 1.0 GHz xclk. A deskew stage with eight two-port 64 x 64
memories aligns the ports to one emulation cycle, a three-stage Clos network
(4 ingress, 12 middle and 4 egress switches) routes them to 32 output ports,
and a sequencer swaps the configuration hitlessly at every barrier marker from
up to 256 contexts held in four 256 x 128 memories. AXI4-Lite on the divided
cfg_clk loads contexts and offsets, and a 320-bit pass-through bus on its own
clock crosses the block from north to south. The block is one flat level in
ASAP7, synthesised with OpenROAD-flow-scripts and taken to GDS by the
project's own OpenROAD stages.

**Release 1.4** is release 1.3 with ECO 2, laid out again, and the 1.1 GHz
grade built from the same RTL. ECO 2 (the Interface, section Barrier
marker and switch point) puts each barrier marker into its delay line at the
slot given by `MARKER_DELAY`, so that a write of `MARKER_DELAY` no longer makes
a marker already in the line act twice or never. Its RTL and bench changes are
patches in eco2/, applied to ECO 1's patched copy, and the block is built again
from synthesis by the release's flow scripts and constraints in the work area
build/eco2/work, inside release 1.2's outline (216.432 x 136.080 um, from
flow/core_size.tcl). The grade (configuration `xbar_1100`, Speed grade 1.1 GHz)
is the same RTL built for an xclk of 909 ps in the same outline.
**Release 1.4 is signed off with every target met, at commit 73835ed.**
`make -j2 signoff` in a clean clone of 73835ed with an empty build folder
gave SIGNOFF PASS for `xbar_eco2` and for `xbar_1100` (27 checks each; the
lock check does not apply outside this project's own workspace) and every
project check passing on both final databases. Its final databases, DEFs and
netlists are byte-identical to those of the working checkout's `make -j2
signoff` at 35db84b (28 checks each, lock included), and runs/signoff.csv is
the same byte for byte. At eafed7e, whose bench patch no longer carries the
withdrawn check of readies masked from the fall of `xrst_n`, `make
signoff-eco2` and `make signoff-1100` in the working checkout found every flow
stage unchanged and gave SIGNOFF PASS again (28 checks each, lock included),
with every project check passing, the same figures and runs/signoff.csv
unchanged (runs/eco2.rst). Only the project's own row `clock-layers`, a
report, stands in signoff/pending.

The AXI4-Lite transfers around a fall of `xrst_n` follow the rule in the
Interface, section Resets.

**Release 1.3** is release 1.2 with ECO 1 (`SWAP_COUNT` and
`INFO.REVISION`), made as a functional ECO on release 1.2's final routed
database by the stages of eco.mk, signed off with every target met
(Releases). Release 1.4's layout no longer needs ECO 1's layout
stages or release 1.2's database: they stay in the tree with their targets
(`make signoff-release`, `make signoff-eco1`), outside `make signoff` and
CI, and run at commit 2ecd115 (last built with the scripts of 814b855, where both gave SIGNOFF PASS). ECO 1's RTL
and bench patches are part of release 1.4. **Release 1.2** is the block before
ECO 1 (run 5, runs/closure.rst).

![routed layout](runs/eco2_final.png)

The picture is ECO 2's final database (216.4 x 136.1 um die) without filler
and tap cells, with the standard cells shaded by unit. Data enters on the west
edge through the deskew memories, crosses the ingress, middle and egress
switches below the four context memories, and leaves on the east edge. The
pass-through bus runs from north to south near the east edge.

## Targets and results

### Release 1.4

"ECO 2" is `signoff run signoff/xbar_eco2.toml --record`
(build/eco2/signoff/full) and "grade" `signoff run signoff/xbar_1100.toml
--record` (build/xbar_1100/signoff/full), with the project's checks on the
same final databases, all run by `make -j2 signoff` at commit 35db84b (flow
scripts of f53aed1; runs/eco2.rst). Release 1.3's column is its sign-off
(route 5 of ECO 1, runs/eco1.rst). Setup is at SS 0.63 V 100 C with 5%
derates (10% on the typical-only macros) and 30 ps of uncertainty, hold at FF
0.77 V 0 C, in modes func and shift.

| target | specification | release 1.4, ECO 2 (1.0 GHz) | release 1.4, grade (1.1 GHz) | release 1.3 | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (28 checks) | SIGNOFF PASS | sign-off |
| xclk, cfg_clk | 1,000 and 2,000 ps; grade 909 and 1,818 ps | 1,000 ps, 2,000 ps | 909 ps, 1,818 ps | 1,000 ps, 2,000 ps | sign-off sdc |
| throughput, latency less offsets | 512 Gb/s (grade 562.5), at most 8 cycles | 512 Gb/s, 8 cycles | 562.6 Gb/s, 8 cycles | 512 Gb/s, 8 cycles | sign-off bench, workload run |
| setup, every clock and mode | 0 ps or better | +108.6 ps (func, SS) | +66.4 ps (func, SS) | +167.7 ps | sign-off slack |
| hold, every clock and mode | 0 ps or better | +0.6 ps (FF, func and shift) | +6.6 ps (FF, func and shift) | +10.0 ps | sign-off slack |
| signal slew | at most 320 ps | 301.3 ps worst (SS) | 303.8 ps | 315.5 ps | sign-off electrical |
| clock slew at TT | at most 60 ps | 20.9 ps | 23.4 ps | 19.6 ps (release 1.2) | sign-off clocks |
| xclk insertion, latest unscheduled flop | at most 350 ps | 312.6 ps, mean 296.8 ps | 300.8 ps, mean 285.8 ps | 298.2 ps | own check-clocks |
| skew, unscheduled xclk flops | at most 80 ps | 49.5 ps | 55.3 ps | 48.9 ps | own check-clocks |
| cfg_clk insertion | at most 420 ps | 320.4 ps | 362.6 ps | 339.3 ps | own check-clocks |
| scheduled memory offsets | within 15 ps of -60 ps | deskew -62.6 to -49.3 ps, context -60.1 to -55.8 ps | deskew -60.7 to -51.3 ps, context -60.6 to -54.4 ps | -65.2 to -53.5 ps | own check-clocks |
| hold buffers, SLVT share | under 8% of area, at most 32% of cells | 3.56%, 6.60% | 3.24%, 6.61% | 3.50%, 8.34% | own check-cells |
| static IR drop | 3% per rail | 1.67% VSS, 1.19% VDD | 1.84% VSS, 1.31% VDD | 1.67%, 1.19% | sign-off ir |
| synthesised cells (size check) | at most 72,000 (1.5 x 48,000 planned) | 47,141 (42,102 counted) | 47,141 | 46,987 | sign-off size |
| placed cells, cell area | about 48,000 (estimate) | 52,082, 7,104.2 um2 | 51,957, 7,100.1 um2 | 51,898, 7,081.3 um2 | own check-cells |
| outline | 46% start, about 1.6:1; release 1.2's die (goals) | 216.432 x 136.080 um, 29,452 um2, 1.59:1 | the same | the same | sign-off placement, goals |
| power at TT | none | 111.0 mW (memory part an estimate) | 121.3 mW (estimate) | 111.1 mW | sign-off power |
| DRC, LVS, routing, equivalence | clean | clean | clean | clean | sign-off |
| mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | 100%, 100%; 100%, 100% | 100%, 100%; 100%, 100% | pass | sign-off mutants, coverage |
| scan (16 chains), four-state, views, formal | pass | pass | pass | pass | own checks |
| clock nets on M1 to M3 | plan's bound (a report) | one trunk over (13.23 um against 7.00 um) | one trunk over (3.06 um against 3.00 um) | one trunk over | own clock-layers |

ECO 2's hold margin at FF is 0.6 ps, on the path from the context buffer into
context memory 0's write data. It passes sign-off, but a chip top's flat timing
has read hold inside a block 4 to 6 ps worse than the block alone, so the top
must time this path flat or keep a margin there. runs/signoff.csv holds the
recorded figures of both configurations.

### Release 1.2 and earlier

Setup is at SS 0.63 V 100 C with 5% derates (10% on the typical-only macros)
and 30 ps of uncertainty, hold at FF 0.77 V 0 C, in modes func and shift.
"Sign-off" is `signoff run signoff/xbar.toml` on the final database
(build/signoff/full); "own" is the project's check of the same name on the
same database, both run by `make signoff` with the flow scripts of commit
29cf56c (run 5 in runs/). Release 1.1 is run 4 (flow scripts of commit
218de99), release 1.0 is run 3 (commit c265bac), and run 2 (flow scripts of
1a814d6) is the baseline before the closure work.

| target | specification | release 1.2 (run 5) | release 1.1 (run 4) | release 1.0 (run 3) | run 2 | source |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF OPEN | sign-off |
| throughput | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | 512 Gb/s | sign-off bench, workload run |
| latency less offsets | at most 8 cycles | 8 cycles | 8 cycles | 8 cycles | 8 cycles | sign-off bench, workload run |
| setup, every clock and mode | 0 ps or better | +167.0 ps (func, SS) | +101.0 ps | +10.6 ps | +117.3 ps | sign-off slack |
| hold, every clock and mode | 0 ps or better | +9.9 ps (FF, func and shift) | +9.4 ps | -1.1 ps on 1 endpoint (**miss**) | +8.8 ps | sign-off slack |
| xclk insertion, latest unscheduled flop | at most 350 ps | 297.4 ps, mean 282.9 ps | 373.1 ps (**miss**) | 429.3 ps (**miss**) | 352.5 ps (**miss**) | own check-clocks |
| cfg_clk insertion | at most 420 ps | 339.2 ps | 386.6 ps | 407.3 ps | 402.4 ps | own check-clocks |
| skew, unscheduled xclk flops | at most 80 ps | 48.2 ps | 73.8 ps | 94.3 ps (**miss**) | 59.6 ps | own check-clocks |
| scheduled memory offsets | within 15 ps of -60 ps | deskew -63.5 to -60.0 ps, context -65.1 to -53.4 ps | deskew 2 of 8 out (**miss**) | within | -89.1 to -55.5 ps (**miss**) | own check-clocks, runs/schedule.rst |
| clock slew at TT | at most 60 ps | 19.6 ps | 23.2 ps | 87.6 ps on 1 pin (**miss**) | 85.4 ps (**miss**) | sign-off clocks |
| signal slew | at most 320 ps | 315.5 ps worst (SS) | 311.7 ps | 315.4 ps | 347.9 ps (**miss**) | sign-off electrical |
| hold buffers | under 8% of cell area | 3.50% | 4.79% | 4.71% | 4.23% | own check-cells |
| SLVT share | at most 32% of cells | 8.17% | 7.98% | 7.91% | 8.17% | own check-cells |
| static IR drop | 3% per rail | 1.67% VSS, 1.19% VDD | 1.67%, 1.19% | 1.67%, 1.19% | 6.07% / 5.96% (**miss**) | sign-off power and ir |
| placed cells | about 48,000 (estimate) | 51,679 final, 48,117 at placement | 52,617 | 52,521 | 51,127 | sign-off placement |
| outline | 46% start, about 1.6:1 | 29,452 um2, 216.4 x 136.1 um (1.59:1) | same | same | same | sign-off placement, goals |
| DRC, LVS, routing | clean | clean (0 router violations, 0 DRC) | clean | clean | clean | sign-off drc, lvs, routing |
| equivalence, gate-level runs | pass | pass | pass | pass | pass | sign-off equiv, rtl, gatesim |
| scan shift, 16 chains | pass | pass | pass | pass | pass | own check-scan |
| four-state after reset | no unknown control output | pass | pass | pass | pass | own check-four-state |
| mutants | 85% of 30, 70% of 20 | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | sign-off mutants; the survivor is proved unobservable (`make formal`) |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| hand-off views | checked against layout and STA | pass | pass | pass | not checked | own check-views |

runs/signoff.csv holds the recorded figures of run 5. Power in the workload
run is 111.0 mW at TT, of which the macros' 81.5 mW is an estimate because
the memories have a typical-only model. Sign-off's DRC deck ran on 62 of the
die's 308 windows, as it samples, and the memory stand-ins have no layout;
the figures that rest on the memories' typical-only view are estimates (see
the Integration notes).

### Release 1.3 (ECO 1) against release 1.2

"Release 1.3" is `signoff run signoff/xbar_eco1.toml --record`
(build/signoff/eco1) and the project's checks on the ECO's final database
(build/eco1), run by `make signoff-eco1` with the scripts of commit b02bbeb
(route 5 in runs/eco1.rst). The ECO's goals bound the cells it adds by the
patch's synthesised cones (1,078 cells and 16 registers) and a tenth for
repair, and the cells it removes by the same 1,094.

| target | specification | release 1.3 (ECO 1, route 5) | release 1.2 (run 5) | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, frozen table included) | SIGNOFF PASS | sign-off |
| setup, every clock and mode | 0 ps or better | +167.7 ps (func, SS) | +167.0 ps (func, SS) | sign-off slack |
| hold, every clock and mode | 0 ps or better | +10.0 ps (FF, func and shift) | +9.9 ps (FF, func and shift) | sign-off slack |
| signal slew | at most 320 ps | 315.5 ps worst (SS), none over | 315.5 ps | sign-off electrical |
| xclk insertion, latest unscheduled flop | at most 350 ps | 298.2 ps, mean 283.0 ps | 297.4 ps, mean 282.9 ps | own check-clocks |
| skew, unscheduled xclk flops | at most 80 ps | 48.9 ps | 48.2 ps | own check-clocks |
| cfg_clk insertion | at most 420 ps | 339.3 ps | 339.2 ps | own check-clocks |
| scheduled memory offsets | within 15 ps of -60 ps | deskew -63.5 to -60.1 ps, context -65.2 to -53.5 ps | deskew -63.5 to -60.0 ps, context -65.1 to -53.4 ps | own check-clocks, runs/schedule.rst |
| static IR drop | 3% per rail | 1.67% VSS, 1.19% VDD | 1.67%, 1.19% | sign-off ir |
| hold buffers, SLVT share | 8% of area, 32% of cells | 3.50%, 8.34% | 3.50%, 8.17% | own check-cells |
| cells added, removed, resized, moved | at most 1,203, 1,094, 0, 0 (the ECO's goals) | 429, 210, 0, 0; 997 nets whose wires differ | none | sign-off goals and frozen |
| placed cells, cell area | about 48,000 (estimate) | 51,898, 7,081.3 um2 | 51,679, 7,059.0 um2 | own check-cells, sign-off placement |
| power at TT | none | 111.1 mW (memory part an estimate) | 111.0 mW | sign-off power |
| DRC, LVS, routing, equivalence | clean | clean | clean | sign-off |
| scan, four-state, views, formal proof | pass | pass (chain 4 has 536 flops) | pass | own checks |

## What is closed and what is open

Closed, for release 1.4 (ECO 2 at 1.0 GHz and the 1.1 GHz grade): the
specification (doc/), the RTL at full size with ECO 1's and ECO 2's patches,
the testbench with bench, coverage, mutants and gate-level runs passing,
constraints for both modes, the power grid under a stated bump plan (IR
drop), signal and clock slew, setup and hold in both modes at SS, TT and FF,
the clock targets (xclk insertion and skew, cfg_clk insertion, the memories'
scheduled offsets), and a routed, DRC- and LVS-clean GDS with hand-off views
and their checks, inside release 1.2's outline: sign-off passes and so does
every project check. The size check passes for every configuration at the
specification's 48,000 planned cells (runs/size_check.rst).

Open:

- `clock-layers` (signoff/pending, a report): one clock trunk of each final
  database has more M1 to M3 than the plan's bound (runs/clock_layers.rst).
- ECO 2's pins follow its own placement, so its abstract has release 1.2's
  outline and pin sides but not all of its pin places, and the grade's scan
  pins differ from ECO 2's (Integration notes, section Views of ECO 2).
- ECO 2's hold margin at FF is 0.6 ps (see the table).
- The memories' timing and power are estimates from their typical-only
  stand-ins, and the DRC deck samples the die (Releases).

runs/eco2.rst records ECO 2 and its runs, runs/grade_1100.rst the grade,
runs/closure.rst release 1.2's closure and runs/eco1.rst ECO 1, with what
failed on the way. RTL freeze is declared at commit 3f723f7, the last change
to rtl/. ECO 1's and ECO 2's RTL changes are the patches eco/rtl.patch and
eco2/rtl.patch, applied in that order to a copy.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/xbar.toml --only lock,design,bench` on the
frozen RTL, then for ECO 2 (`make eco2-ci`) its patches, synthesis, `signoff
run signoff/xbar_eco2.toml --only lock,design,bench,coverage,mutants` and
`signoff run --early` on the synthesised netlist, for the 1.1 GHz grade
(`make grade-ci`) its bench patch, synthesis, `signoff run
signoff/xbar_1100.toml --only lock,design,bench` and `signoff run --early` on
its synthesised netlist, and ECO 2's flow through global placement with
`signoff run --early` on the placed database and the floorplan checks (`make
eco2-ci-flow`). `.ci/run` in a clean clone of eafed7e with an empty HOME
printed `ci: 1 passed, 0 failed` after 10 min 17 s.

`make -j2 signoff` rebuilds every stage of ECO 2 and of the grade from
synthesis to GDS and the hand-off views, runs the whole sign-off of each with
`--record` (which writes runs/signoff.csv), and then the project's own
checks: cells, clocks, four-state, scan, the views' checks and the formal
proof of the surviving mutant (`make formal`). The stages are the release's
Makefile rules and flow scripts, run in the work areas build/eco2/work and
build/xbar_1100/work (`make eco2-handoff`, `make grade-handoff`; `make
eco2-checks`, `make grade-checks`). `make eco2-cases` writes ECO 2's bench
cases. The clock-net layer report
(`make clock-layers`) runs on both final databases; it is a report and does
not set the status. Release 1.2 and ECO 1 keep their targets (`make
signoff-release`, `make signoff-eco1`, `make eco1`, `make eco1-frozen`, `make
eco1-cases`), which `make signoff` no longer runs. `make feed-points` writes
sign-off's supply feed points into signoff/xbar.toml from the bump plan and
the built grid.

Tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys
with read_slang, SymbiYosys with yosys-abc, Verilator, Icarus Verilog,
KLayout, Z3 (the ECO's register comparison and its proofs of reused nets) and GNU patch. build/ holds every generated file and is not committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the design, one module per file; rtl/models holds simulation models of the two memories |
| tb/ | the self-checking testbench, the four-state and scan benches |
| model/ | the reference model, path compiler and case generator |
| tests/cases/ | generated cases (eco1/ and eco2/ for the ECOs) and bad inputs for the project's checks |
| tests/formal/ | the equivalence proof of the AXI4-Lite slave and its surviving mutant |
| constraints/ | SDC for modes func and shift |
| flow/ | ORFS synthesis settings, the bump plan and the project's stage scripts |
| scripts/ | scan, floorplan, cell, clock and view checks, feed points and helpers |
| signoff/ | sign-off configurations (release 1.2, ECO 1, ECO 2, 1.1 GHz grade), the specification's limits and the pending list |
| eco/ | ECO 1: RTL and bench patches, its stage scripts and design description |
| eco2/ | ECO 2: RTL and bench patches, design description and the core size of release 1.2's outline; eco2.mk runs its stages |
| grade/ | the 1.1 GHz grade: bench patch, synthesis settings and design description; grade.mk runs its stages and constraints/xbar_1100 holds its constraints |
| doc/ | plan, interface, design review and integration notes |
| runs/ | run table, run records and the achieved skew schedule |
