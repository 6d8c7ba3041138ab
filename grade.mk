# The 1.1 GHz grade (configuration xbar_1100): release 1.3's RTL built again from synthesis at
# an xclk period of 909 ps.
# The grade runs the release's Makefile and scripts in a work area of its own. There, constraints/
# holds the grade's constraints, rtl/ the patched copy of ECO 1, flow/config.mk the grade's
# synthesis settings and build/ the grade's build folder, so every released stage keeps its
# inputs and its stamps.

G1100 := build/xbar_1100
G1100_WORK := $(G1100)/work
G1100_TB := $(G1100)/tb/xbar_tb.sv
G1100_NETLIST := $(G1100)/orfs/results/asap7/xbar/base/1_2_yosys.v
G1100_MAKE := $(MAKE) --no-print-directory -C $(G1100_WORK)
G1100_PLAN := $(CURDIR)/doc/grade_1100.rst

# project entries that the work area takes as they are
G1100_SHARED := Makefile checks.mk clocklayers.mk views.mk eco.mk grade.mk design.json doc eco grade model runs \
	scripts signoff tb tests

.PHONY: grade-sources grade-work grade-synth grade-place grade-cts grade-global-route grade-route grade-handoff \
	grade-checks signoff-1100 grade-early grade-early-synth grade-ci

# the bench of release 1.3 with the grade's own pt_clk period
$(G1100)/sources.stamp: $(ECO1)/sources.stamp grade/tb.patch
	rm -rf $(G1100)/tb && mkdir -p $(G1100)/tb
	cp $(ECO1)/tb/xbar_tb.sv $(G1100)/tb/
	patch -d $(G1100) -p1 --no-backup-if-mismatch < grade/tb.patch
	touch $@

grade-sources: $(G1100)/sources.stamp

# The links are absolute, since build/ may itself be a link. They are replaced in place, so a
# stage that runs in the work area keeps its folder.
$(G1100_WORK)/links.stamp: $(ECO1)/sources.stamp grade.mk grade/config.mk $(wildcard flow/*)
	@mkdir -p $(G1100_WORK)/flow $(G1100_WORK)/constraints $(G1100_WORK)/rtl
	@$(foreach entry,$(G1100_SHARED),ln -sfn $(CURDIR)/$(entry) $(G1100_WORK)/$(entry) &&) true
	@$(foreach file,$(filter-out flow/config.mk,$(wildcard flow/*)),ln -sfn $(CURDIR)/$(file) $(G1100_WORK)/$(file) &&) true
	@ln -sfn $(CURDIR)/grade/config.mk $(G1100_WORK)/flow/config.mk
	@ln -sfn $(CURDIR)/flow/config.mk $(G1100_WORK)/flow/release.mk
	@ln -sfn $(CURDIR)/constraints/xbar_1100/func.sdc $(G1100_WORK)/constraints/func.sdc
	@ln -sfn $(CURDIR)/constraints/xbar_1100/shift.sdc $(G1100_WORK)/constraints/shift.sdc
	@$(foreach file,$(ECO1_RTL),ln -sfn $(CURDIR)/$(file) $(G1100_WORK)/rtl/$(notdir $(file)) &&) true
	@ln -sfn $(CURDIR)/rtl/models $(G1100_WORK)/rtl/models
	@ln -sfn $(abspath $(G1100)) $(G1100_WORK)/build
	@echo "grade work area: links in $(G1100_WORK)"
	@touch $@

grade-work: $(G1100_WORK)/links.stamp

# stages of the flow, each with the release's rule in the work area
grade-synth: grade-work
	$(G1100_MAKE) synth

grade-place: grade-work
	$(G1100_MAKE) place

grade-cts: grade-work
	$(G1100_MAKE) cts

grade-global-route: grade-work
	$(G1100_MAKE) global_route

grade-route: grade-work
	$(G1100_MAKE) route

grade-handoff: grade-work
	$(G1100_MAKE) handoff build/flow/reports/final.png

# early sign-off of the grade's constraints, on its synthesised netlist (CI) or its placed database
grade-early-synth: grade-synth
	signoff run signoff/xbar_1100.toml -j $(THREADS) --early $(G1100_NETLIST) --out $(G1100)/signoff/early_synth

grade-early: grade-place
	signoff run signoff/xbar_1100.toml -j $(THREADS) --early $(G1100)/flow/place.odb --out $(G1100)/signoff/early

# CI: the grade's source checks and the early check of its constraints
grade-ci: grade-sources grade-synth
	signoff run signoff/xbar_1100.toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci_1100
	$(MAKE) --no-print-directory grade-early-synth

# the project's checks on the grade's final database, from the work area, so that they read the
# grade's constraints and write under the grade's build folder
G1100_CHECKS := CHECKS_DB=build/flow/final.odb CHECKS_SPEF=build/flow/final.spef SCAN_DB=build/flow/final.odb \
	FOUR_STATE_NETLIST=build/flow/final.v FOUR_STATE_RTL=rtl CHECK_PLAN=$(G1100_PLAN) \
	FORMAL_RTL=rtl FORMAL_BUILD=build/formal
grade-checks: grade-work
	$(G1100_MAKE) -k $(G1100_CHECKS) check-cells check-clocks check-four-state check-scan check-views formal

signoff-1100: grade-handoff grade-sources
	status=0; \
	signoff run signoff/xbar_1100.toml -j $(THREADS) --record --out $(G1100)/signoff/full || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(G1100_MAKE) clock-layers CLOCK_LAYERS_DB=build/flow/final.odb || echo "$(CLOCK_LAYERS_NOTE)"; \
	exit $$status
