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
