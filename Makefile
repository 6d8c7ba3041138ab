# Toowoomba-XBAR build: synthesis through OpenROAD-flow-scripts, then the project's own stages.
# Every stage reruns only when the content of its inputs changes (scripts/stage.sh).

SHELL := /bin/bash
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
THREADS := 8

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/func.sdc constraints/shift.sdc
NETLIST := build/orfs/results/asap7/xbar/base/1_2_yosys.v
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# the platform overwrites DONT_USE_CELLS unless it comes from the command line
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: all synth floorplan place report signoff early check-floorplan check-floorplan-bad ci ci-flow clean FORCE

all: place

# synthesis
# A grade's flow/config.mk includes the release's settings as flow/release.mk (grade.mk).
$(NETLIST): $(RTL) flow/config.mk $(wildcard flow/release.mk) flow/synth_keep.tcl constraints/func.sdc FORCE
	@scripts/stage.sh synth $@ "$(ORFS) clean_synth && $(ORFS) synth" $(filter-out FORCE,$^)

synth: $(NETLIST)

# floorplan: outline, macros, pins, taps, power grid
build/flow/floorplan.odb: flow/floorplan.tcl $(wildcard flow/core_size.tcl) flow/setup.tcl constraints/func.sdc $(NETLIST) FORCE
	@scripts/stage.sh floorplan $@ "$(OPENROAD) flow/floorplan.tcl" $(filter-out FORCE,$^)

build/flow/macro_place.odb: flow/macro_place.tcl flow/setup.tcl constraints/func.sdc build/flow/floorplan.odb FORCE
	@scripts/stage.sh macro_place $@ "$(OPENROAD) flow/macro_place.tcl" $(filter-out FORCE,$^)

build/flow/pin_place.odb: flow/pin_place.tcl flow/pin_constraints.tcl flow/setup.tcl constraints/func.sdc build/flow/macro_place.odb FORCE
	@scripts/stage.sh pin_place $@ "$(OPENROAD) flow/pin_place.tcl" $(filter-out FORCE,$^)

build/flow/tapcell.odb: flow/tapcell.tcl flow/setup.tcl constraints/func.sdc build/flow/pin_place.odb FORCE
	@scripts/stage.sh tapcell $@ "$(OPENROAD) flow/tapcell.tcl" $(filter-out FORCE,$^)

build/flow/pdn.odb: flow/pdn.tcl flow/bump_plan.tcl flow/setup.tcl constraints/func.sdc build/flow/tapcell.odb FORCE
	@scripts/stage.sh pdn $@ "$(OPENROAD) flow/pdn.tcl" $(filter-out FORCE,$^)

floorplan: build/flow/pdn.odb

# sign-off's feed points, one row of points under each bump's pad, from the bump plan and the grid
.PHONY: feed-points
feed-points: build/flow/pdn.odb
	openroad -python -no_init -exit scripts/feed_points.py flow/bump_plan.tcl build/flow/pdn.odb signoff/xbar.toml

# placement: scan flops, global placement, repair, legalisation
build/flow/scan.odb: flow/scan.tcl scripts/scan_swap.tcl flow/setup.tcl constraints/func.sdc build/flow/pdn.odb FORCE
	@scripts/stage.sh scan $@ "$(OPENROAD) flow/scan.tcl" $(filter-out FORCE,$^)

build/flow/place.odb: flow/place.tcl flow/pin_constraints.tcl flow/setup.tcl constraints/func.sdc build/flow/scan.odb FORCE
	@scripts/stage.sh place $@ "$(OPENROAD) flow/place.tcl" $(filter-out FORCE,$^)

build/flow/reports/place.summary.txt: flow/place_report.tcl flow/setup.tcl constraints/func.sdc build/flow/place.odb FORCE
	@scripts/stage.sh place_report $@ "$(OPENROAD) flow/place_report.tcl" $(filter-out FORCE,$^)

# layout picture, placement density and estimated routing demand
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram_256x128.lef)
build/flow/reports/place.png: flow/place_images.tcl scripts/place_maps.py scripts/layout_image.py build/flow/place.odb FORCE
	@scripts/stage.sh place_images $@ "openroad -no_init -exit flow/place_images.tcl && \
		openroad -python -no_init -exit scripts/place_maps.py build/flow/place.odb build/flow/reports/place && \
		$(PYTHON_EXE) scripts/layout_image.py build/flow/reports/place.def $@ $(KIT_LEFS)" $(filter-out FORCE,$^)

place: build/flow/reports/place.summary.txt build/flow/reports/place.png

# scan chains stitched by location
build/flow/scan_stitch.odb: flow/scan_stitch.tcl scripts/scan_stitch.tcl flow/setup.tcl constraints/func.sdc build/flow/place.odb FORCE
	@scripts/stage.sh scan_stitch $@ "$(OPENROAD) flow/scan_stitch.tcl" $(filter-out FORCE,$^)

build/flow/scan_chains.json: build/flow/scan_stitch.odb
	@test -f $@

# clock trees, late sinks and repair with the trees built
# The tree is built in a session with the slow corner alone, and the repair follows in one
# with both corners.
build/flow/cts.odb: flow/cts.tcl flow/clock_taps.tcl flow/cts_repair.tcl flow/cts_corners.tcl flow/setup.tcl \
		constraints/func.sdc build/flow/scan_stitch.odb FORCE
	@scripts/stage.sh cts $@ "$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_repair.tcl" $(filter-out FORCE,$^)

# timing of both modes at SS and FF, one session each
CTS_REPORTS := func.slow func.fast shift.slow shift.fast
build/flow/reports/cts.summary.txt: flow/cts_report.tcl flow/cts_corners.tcl flow/setup.tcl $(SDC) build/flow/cts.odb FORCE
	@scripts/stage.sh cts_report $@ "$(foreach report,$(CTS_REPORTS),REPORT_MODE=$(basename $(report)) \
		REPORT_CORNER=$(subst .,,$(suffix $(report))) $(OPENROAD) flow/cts_report.tcl && ) \
		cat $(CTS_REPORTS:%=build/flow/reports/cts.%.summary.txt) > $@" $(filter-out FORCE,$^)

.PHONY: scan_stitch cts
scan_stitch: build/flow/scan_chains.json

cts: build/flow/reports/cts.summary.txt

# checks
check-floorplan: build/flow/place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py flow/floorplan.json build/flow/place.odb

# A deliberately wrong expectation must make the check fail.
check-floorplan-bad: build/flow/place.odb
	@if openroad -python -no_init -exit scripts/check_floorplan.py tests/cases/floorplan_wrong.json build/flow/place.odb; then \
		echo "check_floorplan passed a wrong expectation"; exit 1; \
	else \
		echo "check_floorplan failed on the wrong expectation, as it must"; \
	fi

early: build/flow/place.odb
	signoff run signoff/xbar.toml -j $(THREADS) --early build/flow/place.odb --out build/flow/early

# CI: sign-off's source checks of the frozen RTL, of ECO 2 (with coverage and mutants) and of
# the 1.1 GHz grade; ECO 2's flow through global placement, its early sign-off and the
# floorplan checks, and the grade's early check on its synthesised netlist
ci-flow: place early check-floorplan check-floorplan-bad

ci:
	signoff run signoff/xbar.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci
	$(MAKE) eco2-ci
	$(MAKE) grade-ci
	$(MAKE) eco2-ci-flow

# routing: global route judged on its own, then detailed route
.PHONY: global_route route clock_eco eco finish gds views handoff
STAGE_TCL := flow/route_setup.tcl flow/cts_corners.tcl flow/setup.tcl constraints/func.sdc

build/flow/global_route.odb: flow/global_route.tcl $(STAGE_TCL) build/flow/cts.odb FORCE
	@scripts/stage.sh global_route $@ "$(OPENROAD) flow/global_route.tcl" $(filter-out FORCE,$^)

build/flow/route.odb: flow/route.tcl $(STAGE_TCL) build/flow/global_route.odb FORCE
	@scripts/stage.sh route $@ "$(OPENROAD) flow/route.tcl" $(filter-out FORCE,$^)

global_route: build/flow/global_route.odb

route: build/flow/route.odb

# memory clock branches trimmed to the schedule with the routed parasitics
build/flow/clock_eco.odb: flow/clock_eco.tcl $(STAGE_TCL) build/flow/route.odb FORCE
	@scripts/stage.sh clock_eco $@ "$(OPENROAD) flow/clock_eco.tcl" $(filter-out FORCE,$^) build/flow/route.spef

clock_eco: build/flow/clock_eco.odb

# last setup and hold repair on the routed database, in two rounds at most; a round that finds
# timing met passes the database through
build/flow/eco.odb: flow/eco.tcl flow/hold_fast.tcl $(STAGE_TCL) build/flow/clock_eco.odb FORCE
	@scripts/stage.sh eco $@ "ECO_ROUND=1 $(OPENROAD) flow/eco.tcl && ECO_ROUND=2 $(OPENROAD) flow/eco.tcl" \
		$(filter-out FORCE,$^) build/flow/clock_eco.spef

eco: build/flow/eco.odb

# fill, final database, DEF, netlist and parasitics
build/flow/final.odb: flow/finish.tcl $(STAGE_TCL) build/flow/eco.odb FORCE
	@scripts/stage.sh finish $@ "$(OPENROAD) flow/finish.tcl" $(filter-out FORCE,$^)

finish: build/flow/final.odb

# the finish stage also writes the DEF, the netlist and the parasitics
build/flow/final.def build/flow/final.v build/flow/final.spef: build/flow/final.odb
	@test -f $@

# GDS, with the kit's cell layouts merged in; the SRAM stand-ins have no layout
KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
build/flow/final.gds: scripts/write_gds.py build/flow/final.odb FORCE
	@scripts/stage.sh gds $@ "$(PYTHON_EXE) scripts/write_gds.py build/flow/final.def $@ --top xbar \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(KIT_LEFS) --gds $(KIT_GDS) \
		--allow-empty 'fake.*'" $(filter-out FORCE,$^) build/flow/final.def

gds: build/flow/final.gds

# layout picture of the routed block
build/flow/reports/final.png: scripts/layout_image.py build/flow/final.odb FORCE
	@scripts/stage.sh final_image $@ "$(PYTHON_EXE) scripts/layout_image.py build/flow/final.def $@ $(KIT_LEFS)" \
		$(filter-out FORCE,$^) build/flow/final.def

handoff: views gds

# sign-off, then the project's own checks on the final database, for ECO 2 (eco2.mk) and for
# the 1.1 GHz grade (grade.mk), which make -j2 builds side by side. Release 1.2 and ECO 1 keep
# their targets (signoff-release, signoff-eco1); ECO 2's layout no longer needs them.
# The clock-net layer report lists nets over the plan's bound on M1 to M3; it is a report of
# the router's layer choice and does not set the status.
CLOCK_LAYERS_NOTE := clock-layers: clock nets over the plan's bound on M1 to M3 (a report; it does not set the status)
.PHONY: signoff signoff-release signoff-eco1
signoff: signoff-eco2 signoff-1100

signoff-release: handoff
	status=0; \
	signoff run signoff/xbar.toml -j $(THREADS) --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k CHECKS_DB=build/flow/final.odb CHECKS_SPEF=build/flow/final.spef \
		SCAN_DB=build/flow/final.odb FOUR_STATE_NETLIST=build/flow/final.v \
		check-cells check-clocks check-four-state check-scan check-views formal || status=1; \
	$(MAKE) --no-print-directory clock-layers CLOCK_LAYERS_DB=build/flow/final.odb || echo "$(CLOCK_LAYERS_NOTE)"; \
	exit $$status

signoff-eco1: eco1-handoff
	status=0; \
	signoff run signoff/xbar_eco1.toml -j $(THREADS) --record --out build/signoff/eco1 || status=1; \
	$(MAKE) --no-print-directory -k $(ECO1_CHECKS) \
		check-cells check-clocks check-four-state check-scan check-views formal || status=1; \
	$(MAKE) --no-print-directory clock-layers CLOCK_LAYERS_DB=$(ECO1)/final.odb \
		CLOCK_LAYERS_DIR=build/checks/eco1/clock_layers || echo "$(CLOCK_LAYERS_NOTE)"; \
	exit $$status

# proof that the surviving control mutant of the AXI4-Lite slave changes no port, and the same
# proof failing on a mutant that does
.PHONY: formal
formal:
	$(MAKE) --no-print-directory -f tests/formal/Makefile formal formal-bad

clean:
	rm -rf build/orfs build/flow

include checks.mk
include views.mk
include eco.mk
include eco2.mk
include grade.mk
include clocklayers.mk
