# The 1.1 GHz grade (configuration xbar_1100): ECO 2's RTL built again from synthesis at an xclk
# period of 909 ps, inside release 1.2's outline.
# The grade runs the release's Makefile and scripts in a work area of its own (eco2.mk). There,
# constraints/ holds the grade's constraints, rtl/ the patched copy of ECO 2, flow/config.mk the
# grade's synthesis settings and build/ the grade's build folder, so every released stage keeps
# its inputs and its stamps.

G1100 := build/xbar_1100
G1100_WORK := $(G1100)/work
G1100_TB := $(G1100)/tb/xbar_tb.sv
G1100_NETLIST := $(G1100)/orfs/results/asap7/xbar/base/1_2_yosys.v
G1100_MAKE := $(MAKE) --no-print-directory -C $(G1100_WORK)
G1100_PLAN := $(CURDIR)/doc/grade_1100.rst

.PHONY: grade-sources grade-work grade-synth grade-place grade-cts grade-global-route grade-route grade-handoff \
	grade-checks signoff-1100 grade-early grade-early-synth grade-ci

# the bench of ECO 2 with the grade's own pt_clk period
$(G1100)/sources.stamp: $(ECO2)/tb.stamp grade/tb.patch
	rm -rf $(G1100)/tb && mkdir -p $(G1100)/tb
	cp $(ECO2)/tb/xbar_tb.sv $(G1100)/tb/
	patch -d $(G1100) -p1 --no-backup-if-mismatch < grade/tb.patch
	touch $@

grade-sources: $(G1100)/sources.stamp

$(G1100_WORK)/links.stamp: $(ECO2)/rtl.stamp grade.mk grade/config.mk eco2.mk eco2/core_size.tcl $(wildcard flow/*)
	$(call work_links,$(G1100_WORK),grade/config.mk,constraints/xbar_1100,$(ECO2_RTL),$(G1100))
	@ln -sfn $(CURDIR)/flow/config.mk $(G1100_WORK)/flow/release.mk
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
