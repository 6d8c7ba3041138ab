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

**Release 1.3** is release 1.2 with ECO 1, built by the scripts of commit
b02bbeb (the commits after it change documents and the layout picture's make target only), and **it is signed
off with every target met**. ECO 1 adds the register `SWAP_COUNT` and the field
`INFO.REVISION` (doc/interface.rst) as a functional ECO on release 1.2's
final routed database: the RTL and bench changes are patches in eco/, and
the ECO's own stages (eco.mk) take the changed registers' fan-in cones into
that database, place and route them with every other cell locked, and write
the GDS and views under build/eco1. Its sign-off configuration
(signoff/xbar_eco1.toml) holds the same limits, a frozen table against
release 1.2 and the ECO's own goals. Release 1.3's figures come from
`make signoff-eco1` in the working checkout with the scripts of commit
b02bbeb: SIGNOFF PASS for `xbar_eco1` (29 checks pass, the frozen table
included) and every project check passing on the ECO's final database. A
clean clone of b02bbeb with an empty build folder then ran `make -k -j2
signoff` on 8 threads (after `make handoff` in the same clone) and gave the
same result: SIGNOFF PASS for `xbar` and for `xbar_eco1`, every project check
passing on both final databases, the ECO's final DEF and netlist
byte-identical to the working checkout's, and runs/signoff.csv the same
byte for byte (doc/release.rst, section Clean checkout). The
release note is doc/release.rst.

**The 1.1 GHz grade** (configuration `xbar_1100`, doc/grade_1100.rst) is
release 1.3's RTL built again from synthesis for an xclk of 909 ps, with
cfg_clk at 1,818 ps and everything else as the 1.0 GHz block. It is to be
release 1.4, which **is not yet declared**. In the working checkout, built
from an empty build folder with the scripts of commit 814b855, `signoff run
signoff/xbar_1100.toml --record` gives SIGNOFF PASS (28 checks; setup
+68.1 ps at SS, hold +4.0 ps at FF, 562.6 Gb/s in the bench) and every project
check passes on the grade's final database. Two things stand before the
declaration: its die came out 216.54 x 136.35 um, not release 1.3's
216.43 x 136.08 um (pending row `grade-die`; the outline goals pass), and the
three configurations have not yet been built by one `make signoff` from a
clean checkout (runs/grade_1100.rst). The same session rebuilt release 1.2 and
ECO 1 from an empty build folder: SIGNOFF PASS for `xbar` (28 checks) and
`xbar_eco1` (29 checks), every project check passing, runs/signoff.csv's rows
for both unchanged byte for byte, and release 1.2's clock ECO database
byte-identical after the change to flow/clock_eco.tcl.

**Release 1.2** is the block before the ECO, signed off with every target
met: the whole sign-off run on its final database gives SIGNOFF PASS at
level `xbar`, and every project check that `make signoff` runs passes. Its
figures come from run 5 (flow scripts of commit 29cf56c, runs/closure.rst).
The clean clone of b02bbeb rebuilt it from synthesis with an empty build
folder: its final DEF and netlist are byte-identical to run 5's, sign-off
gave SIGNOFF PASS (27 checks; the lock check is not applicable outside this
project's own workspace) with runs/signoff.csv unchanged byte for byte, and
every project check passed with run 5's figures. The commits after 29cf56c
change no script or input that a stage of release 1.2 reads, so `make`
reports every stage of release 1.2 with its inputs unchanged.

![routed layout](runs/eco1_final.png)

The picture is the final database of release 1.3 (216.4 x 136.1 um die)
without filler and tap cells, with the standard cells shaded by unit. Data
enters on the west edge through the deskew memories, crosses the ingress,
middle and egress switches below the four context memories, and leaves on the
east edge. The pass-through bus runs from north to south near the east edge.

## Targets and results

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

### The 1.1 GHz grade against release 1.3

"Grade" is `signoff run signoff/xbar_1100.toml --record`
(build/xbar_1100/signoff/full) and the project's checks on the grade's final
database, run by `make signoff-1100` with the scripts of commit 814b855
(runs/grade_1100.rst). Release 1.3's column is its sign-off at 1,000 ps.

| target | specification | 1.1 GHz grade | release 1.3 | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | SIGNOFF PASS | sign-off |
| xclk, cfg_clk | 909 ps, 1,818 ps | 909 ps, 1,818 ps | 1,000 ps, 2,000 ps | sign-off sdc |
| throughput, latency | at least 562.5 Gb/s, at most 8 cycles | 562.6 Gb/s, 8 cycles | 512 Gb/s, 8 cycles | sign-off bench, workload run |
| setup, every clock and mode | 0 ps or better | +68.1 ps (func, SS) | +167.7 ps | sign-off slack |
| hold, every clock and mode | 0 ps or better | +4.0 ps (FF, func and shift) | +10.0 ps | sign-off slack |
| signal slew | at most 320 ps | 298.3 ps worst (SS) | 315.5 ps | sign-off electrical |
| xclk insertion, skew | 350 ps, 80 ps | 306.6 ps (mean 290.4), 61.8 ps | 298.2 ps, 48.9 ps | own check-clocks |
| cfg_clk insertion | at most 420 ps | 341.6 ps | 339.3 ps | own check-clocks |
| scheduled memory offsets | within 15 ps of -60 ps | deskew -63.7 to -52.7 ps, context -60.9 to -52.5 ps | -65.2 to -53.5 ps | own check-clocks, runs/schedule.rst |
| hold buffers, SLVT share | 8% of area, 32% of cells | 3.46%, 9.02% | 3.50%, 8.34% | own check-cells |
| static IR drop | 3% per rail | 1.84% | 1.67% | sign-off ir |
| die | release 1.3's 216.43 x 136.08 um; goals 28,800 to 30,100 um2, 1.55 to 1.65 | 216.54 x 136.35 um, 29,525 um2, 1.588 (**miss** of the same die; goals pass) | 216.43 x 136.08 um | sign-off placement, goals |
| placed cells, power at TT | about 48,000; none | 51,855, 121.7 mW (memory part an estimate) | 51,898, 111.1 mW | sign-off placement, power |
| DRC, LVS, routing, equivalence | clean | clean | clean | sign-off |
| scan, four-state, views, formal, clock layers | pass | pass (no clock net over the layer bound) | pass, one trunk over | own checks |

![1.1 GHz grade](runs/grade_1100_final.png)

## What is closed and what is open

Closed, for release 1.2 and release 1.3: the specification (doc/), the RTL
at full size, the testbench with bench, coverage, mutants and gate-level
runs passing, constraints for both modes, the power grid under a stated bump
plan (IR drop), signal and clock slew, setup and hold in both modes at SS, TT
and FF, the clock targets (xclk insertion and skew, cfg_clk insertion, the
memories' scheduled offsets), and a routed, DRC- and LVS-clean GDS with
hand-off views and their checks: sign-off passes and so does every project
check. For release 1.3 also the frozen table against release 1.2 and the
ECO's goals.

For the 1.1 GHz grade: sign-off and every project check pass in the
working checkout. Open for it: the die (pending row `grade-die`), one `make
signoff` from a clean checkout that builds release 1.2, ECO 1 and the grade,
and the declaration of release 1.4 on that run's commit.

Open: no sign-off item stands on `signoff/pending`. The project's own row
`clock-layers` there notes one clock trunk of release 1.2, unchanged in
release 1.3, with 5.69 um on M1 to M3 against the plan's bound of 5.00 um
(runs/clock_layers.rst). Known limits of the evidence are listed in the
release note (doc/release.rst): the memories' timing and power are
estimates from their typical-only stand-ins; the DRC deck samples the die;
the clean clone's run was made in two invocations (`make handoff`, then
`make -k -j2 signoff`). runs/closure.rst
records release 1.2's closure and runs/eco1.rst the ECO, with what failed on
the way.

RTL freeze is declared at commit 3f723f7, the last change to rtl/. ECO 1's
RTL change is the patch eco/rtl.patch, applied to a copy.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/xbar.toml --only lock,design,bench,coverage,mutants`,
applies the ECO's patches (`make eco1-sources`) and runs
`signoff run signoff/xbar_eco1.toml --only lock,design,bench`, then the flow
through global placement, `signoff run --early` on the placed database and
the floorplan check, and for the 1.1 GHz grade (`make grade-ci`) its
bench patch, synthesis, `signoff run signoff/xbar_1100.toml --only
lock,design,bench` and `signoff run --early` on its synthesised netlist.
`make signoff` rebuilds every stage from
synthesis to GDS and the hand-off views, runs the whole sign-off with
`--record` (which writes runs/signoff.csv), and then the project's own checks:
cells, clocks, four-state, scan, the views' checks and the formal proof of
the surviving mutant (`make formal`), for release 1.2 (`make signoff-release`)
for ECO 1 (`make signoff-eco1`) and for the 1.1 GHz grade (`make
signoff-1100`, whose stages are the release's Makefile rules and scripts run
in the work area build/xbar_1100/work; `make grade-handoff` builds them and
`make grade-checks` runs the project's checks); `make -j3 signoff` builds the
grade beside release 1.2 and the ECO while release 1.2 is signed off (`make eco1` builds the ECO's stages, `make
eco1-frozen` writes the except list of its frozen table, `make eco1-cases`
its bench cases). The clock-net
layer report (`make clock-layers`) runs on both final databases; it is a
report and does not set the status. `make feed-points` writes sign-off's
supply feed points into signoff/xbar.toml from the bump plan and the built
grid.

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
| tests/cases/ | generated cases and bad inputs for the project's checks |
| tests/formal/ | the equivalence proof of the AXI4-Lite slave and its surviving mutant |
| constraints/ | SDC for modes func and shift |
| flow/ | ORFS synthesis settings, the bump plan and the project's stage scripts |
| scripts/ | scan, floorplan, cell, clock and view checks, feed points and helpers |
| signoff/ | sign-off configurations (release, ECO 1, 1.1 GHz grade), the specification's limits and the pending list |
| eco/ | ECO 1: RTL and bench patches, its stage scripts and design description |
| grade/ | the 1.1 GHz grade: bench patch, synthesis settings and design description; grade.mk runs its stages and constraints/xbar_1100 holds its constraints |
| doc/ | plan, interface, design review and integration notes |
| runs/ | run table, run records and the achieved skew schedule |
