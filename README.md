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

![routed layout](runs/final.png)

The picture is the final database (216 x 136 um die): deskew memories on the
west edge, context memories in two mirrored pairs in the north of the middle
band, and the switches, filled rows and pass-through between them.

**The block is not signed off.** The whole sign-off run on the final database
gives SIGNOFF FAIL on IR drop, clock slew, signal slew and the missing run
record, and the project's clock check misses its insertion and offset
targets. Each miss stands in `signoff/pending` with its figure.

## Targets and results

Setup is at SS 0.63 V 100 C with 5% derates (10% on the typical-only macros)
and 30 ps of uncertainty, hold at FF 0.77 V 0 C, in modes func and shift.
"Sign-off" is `signoff run signoff/xbar.toml` on the final database
(build/signoff/full); "own" is the project's check of the same name in
checks.mk on the same database. The final database was built from the flow
scripts of the commit that adds this table (see runs/back_end.rst).

| target | specification | measured | source |
|---|---|---|---|
| throughput | 512 Gb/s | 512 Gb/s | sign-off bench, workload run |
| latency less offsets | at most 8 cycles | 8 cycles | sign-off bench, workload run |
| setup, every clock and mode | 0 ps or better | +87.0 ps (func, SS) | sign-off slack |
| hold, every clock and mode | 0 ps or better | +1.2 ps (FF) | sign-off slack |
| xclk insertion | at most 350 ps | 383.3 ps mean, 412.3 ps latest (**miss**) | own check-clocks |
| cfg_clk insertion | at most 420 ps | 464.7 ps latest (**miss**) | own check-clocks |
| skew, unscheduled xclk flops | at most 80 ps | 63.2 ps | own check-clocks |
| scheduled offsets | within 15 ps of -60 ps | -90.7 to -22.0 ps (**miss**) | own check-clocks, runs/schedule.rst |
| clock slew at TT | at most 60 ps | 83.0 ps on 26 pins (**miss**) | sign-off clocks |
| hold buffers | under 8% of cell area | 4.40% | own check-cells |
| SLVT share | at most 32% of cells | 8.11% | own check-cells |
| static IR drop | 3% per rail | 6.07% VSS, 5.96% VDD (**miss**) | sign-off power and ir, build/signoff/ir |
| placed cells | about 48,000 (estimate) | 51,259 final, 47,235 at placement | sign-off placement, runs/sizing.rst |
| utilization at start | 46% | 45.4% | floorplan check |
| DRC, LVS, routing | clean | clean (0 router violations) | sign-off drc, lvs, routing |
| equivalence, gate-level runs | pass | pass | sign-off equiv, rtl, gatesim |
| scan shift, 16 chains | pass | pass | own check-scan |
| four-state after reset | no unknown control output | pass | own check-four-state |
| mutants | 85% of 30, 70% of 20 | 100%, 95% | sign-off mutants |
| coverage | 90% lines and branches | 100%, 100% | sign-off coverage |

runs/signoff.csv is written by `signoff run --record`. Power in the workload
run is 110.7 mW at TT, of which the macros' figure is
an estimate because the memories have a typical-only model.

## What is closed and what is open

Closed: the specification (doc/), the RTL at full size, the testbench with
bench, coverage, mutants and gate-level runs passing, constraints for both
modes, and a routed, DRC- and LVS-clean GDS with setup and hold met in both
modes at SS, TT and FF.

Open (signoff/pending): static IR drop, clock slew on the context buffer's
gated clocks, seven signal pins over the slew limit, the xclk and cfg_clk
insertion delays and the memory clock offsets, and the run record.

RTL freeze is declared at commit 3f723f7, the last change to rtl/. None of
the open items calls for an RTL change. A later RTL change needs a reason
from a report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/xbar.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, `signoff run --early` on the placed
database and the floorplan check. `make signoff` rebuilds every stage and
runs the whole sign-off and the project's own checks (checks.mk).

Tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout. build/ holds every
generated file and is not committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the design, one module per file; rtl/models holds simulation models of the two memories |
| tb/ | the self-checking testbench, the four-state and scan benches |
| model/ | the reference model, path compiler and case generator |
| tests/cases/ | generated cases and bad inputs for the project's checks |
| constraints/ | SDC for modes func and shift |
| flow/ | ORFS synthesis settings and the project's stage scripts |
| scripts/ | scan, floorplan, cell and clock checks and helpers |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | plan, interface, design review and integration notes |
| runs/ | run table, run records and the achieved skew schedule |
