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
$(NETLIST): $(RTL) flow/config.mk flow/synth_keep.tcl constraints/func.sdc FORCE
	@scripts/stage.sh synth $@ "$(ORFS) clean_synth && $(ORFS) synth" $(filter-out FORCE,$^)

synth: $(NETLIST)

# floorplan: outline, macros, pins, taps, power grid
build/flow/floorplan.odb: flow/floorplan.tcl flow/setup.tcl constraints/func.sdc $(NETLIST) FORCE
	@scripts/stage.sh floorplan $@ "$(OPENROAD) flow/floorplan.tcl" $(filter-out FORCE,$^)

build/flow/macro_place.odb: flow/macro_place.tcl flow/setup.tcl constraints/func.sdc build/flow/floorplan.odb FORCE
	@scripts/stage.sh macro_place $@ "$(OPENROAD) flow/macro_place.tcl" $(filter-out FORCE,$^)

build/flow/pin_place.odb: flow/pin_place.tcl flow/pin_constraints.tcl flow/setup.tcl constraints/func.sdc build/flow/macro_place.odb FORCE
	@scripts/stage.sh pin_place $@ "$(OPENROAD) flow/pin_place.tcl" $(filter-out FORCE,$^)

build/flow/tapcell.odb: flow/tapcell.tcl flow/setup.tcl constraints/func.sdc build/flow/pin_place.odb FORCE
	@scripts/stage.sh tapcell $@ "$(OPENROAD) flow/tapcell.tcl" $(filter-out FORCE,$^)

build/flow/pdn.odb: flow/pdn.tcl flow/setup.tcl constraints/func.sdc build/flow/tapcell.odb FORCE
	@scripts/stage.sh pdn $@ "$(OPENROAD) flow/pdn.tcl" $(filter-out FORCE,$^)

floorplan: build/flow/pdn.odb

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

# CI: sign-off's source checks, the flow through global placement, the early sign-off and
# the floorplan checks
ci-flow: place early check-floorplan check-floorplan-bad

ci:
	signoff run signoff/xbar.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) ci-flow

signoff: place
	signoff run signoff/xbar.toml

clean:
	rm -rf build/orfs build/flow

include checks.mk
