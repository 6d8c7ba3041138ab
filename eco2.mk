# ECO 2: a write of MARKER_DELAY with markers in flight (configuration xbar_eco2).
# eco2/ holds the changes as patches on ECO 1's copies. The patched RTL is laid out again from
# synthesis with the release's constraints and flow, inside release 1.2's outline, in a work area
# whose rtl/ is the patched copy and whose build/ is build/eco2. Every released stage keeps its
# inputs and its stamps.

ECO2 := build/eco2
ECO2_RTL := $(addprefix $(ECO2)/,$(RTL))
ECO2_WORK := $(ECO2)/work
ECO2_NETLIST := $(ECO2)/orfs/results/asap7/xbar/base/1_2_yosys.v
ECO2_MAKE := $(MAKE) --no-print-directory -C $(ECO2_WORK)

# project entries that a work area takes as they are
WORK_SHARED := Makefile checks.mk clocklayers.mk views.mk eco.mk eco2.mk grade.mk design.json doc eco eco2 grade \
	model runs scripts signoff tb tests

# work_links(work area, flow/config.mk, constraints folder, RTL files, build folder)
# The links are absolute, since build/ may itself be a link. They are replaced in place, so a
# stage that runs in the work area keeps its folder.
define work_links
	@mkdir -p $(1)/flow $(1)/constraints $(1)/rtl
	@$(foreach entry,$(WORK_SHARED),ln -sfn $(CURDIR)/$(entry) $(1)/$(entry) &&) true
	@$(foreach file,$(filter-out flow/config.mk,$(wildcard flow/*)),ln -sfn $(CURDIR)/$(file) $(1)/$(file) &&) true
	@ln -sfn $(CURDIR)/$(2) $(1)/flow/config.mk
	@ln -sfn $(CURDIR)/eco2/core_size.tcl $(1)/flow/core_size.tcl
	@ln -sfn $(CURDIR)/$(3)/func.sdc $(1)/constraints/func.sdc
	@ln -sfn $(CURDIR)/$(3)/shift.sdc $(1)/constraints/shift.sdc
	@$(foreach file,$(4),ln -sfn $(CURDIR)/$(file) $(1)/rtl/$(notdir $(file)) &&) true
	@ln -sfn $(CURDIR)/rtl/models $(1)/rtl/models
	@ln -sfn $(abspath $(5)) $(1)/build
	@echo "work area: links in $(1)"
endef

.PHONY: eco2-sources eco2-work eco2-synth eco2-place eco2-cts eco2-global-route eco2-route eco2-handoff \
	eco2-checks eco2-early eco2-early-synth eco2-ci eco2-ci-flow signoff-eco2

# patched copies of ECO 1's RTL and bench
$(ECO2)/rtl.stamp: $(ECO1)/sources.stamp eco2/rtl.patch
	rm -rf $(ECO2)/rtl && mkdir -p $(ECO2)/rtl
	cp $(ECO1_RTL) $(ECO2)/rtl/
	patch -d $(ECO2) -p1 --no-backup-if-mismatch < eco2/rtl.patch
	touch $@

$(ECO2)/tb.stamp: $(ECO1)/sources.stamp eco2/tb.patch
	rm -rf $(ECO2)/tb && mkdir -p $(ECO2)/tb
	cp $(ECO1)/tb/xbar_tb.sv $(ECO2)/tb/
	patch -d $(ECO2) -p1 --no-backup-if-mismatch < eco2/tb.patch
	touch $@

$(ECO2_RTL): $(ECO2)/rtl.stamp

eco2-sources: $(ECO2)/rtl.stamp $(ECO2)/tb.stamp

# bench cases of the runs that ECO 2 extends, written by the reference model; the files are committed
.PHONY: eco2-cases
eco2-cases:
	python3 model/make_cases.py --revision 1 --eco 2 --out tests/cases/eco2

$(ECO2_WORK)/links.stamp: $(ECO2)/rtl.stamp eco2.mk eco2/core_size.tcl $(wildcard flow/*)
	$(call work_links,$(ECO2_WORK),flow/config.mk,constraints,$(ECO2_RTL),$(ECO2))
	@touch $@

eco2-work: $(ECO2_WORK)/links.stamp

# stages of the flow, each with the release's rule in the work area
eco2-synth: eco2-work
	$(ECO2_MAKE) synth

eco2-place: eco2-work
	$(ECO2_MAKE) place

eco2-cts: eco2-work
	$(ECO2_MAKE) cts

eco2-global-route: eco2-work
	$(ECO2_MAKE) global_route

eco2-route: eco2-work
	$(ECO2_MAKE) route

eco2-handoff: eco2-work
	$(ECO2_MAKE) handoff build/flow/reports/final.png

# early sign-off of the constraints, on the synthesised netlist (CI) or the placed database
eco2-early-synth: eco2-synth
	signoff run signoff/xbar_eco2.toml -j $(THREADS) --early $(ECO2_NETLIST) --out $(ECO2)/signoff/early_synth

eco2-early: eco2-place
	signoff run signoff/xbar_eco2.toml -j $(THREADS) --early $(ECO2)/flow/place.odb --out $(ECO2)/signoff/early

# CI: the source checks with coverage and mutants, and the early check of the constraints
eco2-ci: eco2-sources eco2-synth
	signoff run signoff/xbar_eco2.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco2
	$(MAKE) --no-print-directory eco2-early-synth

# CI: the flow through global placement, the early sign-off and the floorplan checks
eco2-ci-flow: eco2-early
	$(ECO2_MAKE) check-floorplan check-floorplan-bad

# the project's checks on the final database, from the work area, so that they read the
# patched RTL and write under build/eco2
ECO2_CHECKS := CHECKS_DB=build/flow/final.odb CHECKS_SPEF=build/flow/final.spef SCAN_DB=build/flow/final.odb \
	FOUR_STATE_NETLIST=build/flow/final.v FOUR_STATE_RTL=rtl FORMAL_RTL=rtl FORMAL_BUILD=build/formal
eco2-checks: eco2-work
	$(ECO2_MAKE) -k $(ECO2_CHECKS) check-cells check-clocks check-four-state check-scan check-views formal

signoff-eco2: eco2-handoff eco2-sources
	status=0; \
	signoff run signoff/xbar_eco2.toml -j $(THREADS) --record --out $(ECO2)/signoff/full || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(ECO2_MAKE) clock-layers CLOCK_LAYERS_DB=build/flow/final.odb || echo "$(CLOCK_LAYERS_NOTE)"; \
	exit $$status
