# Functional ECO 1 on release 1.2's final database: SWAP_COUNT and INFO.REVISION.
# The released RTL and bench stay as they are; eco/ holds the changes as patches, applied to
# copies under build/eco1.

ECO1 := build/eco1
ECO1_RTL := $(addprefix $(ECO1)/,$(RTL))
ECO1_NETLIST := $(ECO1)/orfs/results/asap7/xbar/base/1_2_yosys.v

.PHONY: eco1-sources eco1-synth

# patched copies of the RTL and the bench
$(ECO1)/sources.stamp: eco/rtl.patch eco/tb.patch $(RTL) tb/xbar_tb.sv
	rm -rf $(ECO1)/rtl $(ECO1)/tb && mkdir -p $(ECO1)/rtl $(ECO1)/tb
	cp $(RTL) $(ECO1)/rtl/
	cp tb/xbar_tb.sv $(ECO1)/tb/
	patch -d $(ECO1) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO1) -p1 --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(ECO1_RTL): $(ECO1)/sources.stamp

eco1-sources: $(ECO1)/sources.stamp

# synthesis of the patched RTL with the released settings
$(ECO1_NETLIST): $(ECO1)/sources.stamp flow/config.mk flow/synth_keep.tcl constraints/func.sdc FORCE
	@scripts/stage.sh eco1_synth $@ "$(ORFS) WORK_HOME=$(ECO1)/orfs VERILOG_FILES='$(abspath $(ECO1_RTL))' \
		clean_synth && $(ORFS) WORK_HOME=$(ECO1)/orfs VERILOG_FILES='$(abspath $(ECO1_RTL))' synth" \
		$(ECO1_RTL) flow/config.mk flow/synth_keep.tcl constraints/func.sdc

eco1-synth: $(ECO1_NETLIST)

# bench cases for revision 1, written by the reference model; the files are committed
.PHONY: eco1-cases
eco1-cases:
	python3 model/make_cases.py --revision 1 --out tests/cases/eco1

# the registers whose next state changes, and their fan-in cones in the new netlist, cut where
# the released final netlist already carries a net proved equal
LIBERTY_SS := $(sort $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	$(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,L R SL,$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
	$(foreach vt,L R SL,SEQ_$(vt)VT_SS_nldm_*.lib))))
$(ECO1)/cones.json: eco/cones.py $(NETLIST) $(ECO1_NETLIST) build/flow/final.odb FORCE
	@scripts/stage.sh eco1_cones $@ "python3 eco/cones.py $(NETLIST) $(ECO1_NETLIST) build/flow/final.v $@ $(LIBERTY_SS)" \
		eco/cones.py $(NETLIST) $(ECO1_NETLIST) build/flow/final.v

# the cones in release 1.2's final database: placed, clocked, stitched, repaired, routed globally
ECO1_TCL := eco/setup.tcl $(STAGE_TCL)
$(ECO1)/place.odb: eco/place.tcl eco/electrical.tcl $(ECO1_TCL) $(ECO1)/cones.json build/flow/final.odb build/flow/final.spef \
		build/flow/scan_chains.json FORCE
	@scripts/stage.sh eco1_place $@ "$(OPENROAD) eco/place.tcl" $(filter-out FORCE,$^)

$(ECO1)/route.odb: eco/route.tcl $(ECO1_TCL) $(ECO1)/place.odb FORCE
	@scripts/stage.sh eco1_route $@ "$(OPENROAD) eco/route.tcl" $(filter-out FORCE,$^)

# hold in both modes at the fast corner alone, each in a session of its own, as sign-off times it
$(ECO1)/hold.odb: eco/hold.tcl eco/hold_mode.tcl $(ECO1_TCL) constraints/shift.sdc $(ECO1)/route.odb FORCE
	@scripts/stage.sh eco1_hold $@ "$(OPENROAD) eco/hold.tcl" $(filter-out FORCE,$^) $(ECO1)/route.spef

$(ECO1)/final.odb: eco/finish.tcl $(ECO1_TCL) $(ECO1)/hold.odb FORCE
	@scripts/stage.sh eco1_finish $@ "$(OPENROAD) eco/finish.tcl" $(filter-out FORCE,$^) $(ECO1)/hold.spef

$(ECO1)/final.gds: scripts/write_gds.py $(ECO1)/final.odb FORCE
	@scripts/stage.sh eco1_gds $@ "$(PYTHON_EXE) scripts/write_gds.py $(ECO1)/final.def $@ --top xbar \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(KIT_LEFS) --gds $(KIT_GDS) \
		--allow-empty 'fake.*'" $(filter-out FORCE,$^) $(ECO1)/final.def

.PHONY: eco1-place eco1-route eco1
eco1-place: $(ECO1)/place.odb
eco1-route: $(ECO1)/route.odb
eco1: $(ECO1)/final.gds

# the project's checks on the ECO's final database, with its own chains, RTL and views
ECO1_CHECKS := CHECKS=build/checks/eco1 CHECKS_DB=$(ECO1)/final.odb CHECKS_SPEF=$(ECO1)/final.spef \
	SCAN_DB=$(ECO1)/final.odb SCAN_CHAINS=$(ECO1)/scan_chains.json FOUR_STATE_NETLIST=$(ECO1)/final.v \
	FOUR_STATE_RTL=$(ECO1)/rtl VIEWS_SOURCE=$(ECO1) FORMAL_RTL=$(ECO1)/rtl FORMAL_BUILD=build/formal/eco1
.PHONY: eco1-handoff
eco1-handoff: $(ECO1)/final.gds
	$(MAKE) --no-print-directory $(ECO1_CHECKS) views

# the except list of the ECO's [frozen] table, from its own record and the wires that differ
# from release 1.2's final DEF; writes signoff/xbar_eco1.toml, which is committed
.PHONY: eco1-frozen
eco1-frozen: $(ECO1)/final.gds
	python3 eco/wire_changes.py build/flow/final.def $(ECO1)/final.def $(ECO1)/wires_changed.txt
	python3 eco/frozen_except.py $(ECO1) build/flow/scan_chains.json signoff/xbar_eco1.toml $(ECO1)/wires_changed.txt

# layout picture of the ECO's final database (runs/eco1_final.png is a copy)
$(ECO1)/reports/final.png: scripts/layout_image.py $(ECO1)/final.odb FORCE
	@scripts/stage.sh eco1_image $@ "$(PYTHON_EXE) scripts/layout_image.py $(ECO1)/final.def $@ $(KIT_LEFS)" \
		$(filter-out FORCE,$^) $(ECO1)/final.def
