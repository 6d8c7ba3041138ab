# The project's own checks of the targets that sign-off does not measure. Each check has a
# -bad twin that must see it fail on a bad input from tests/cases.

CHECKS := build/checks
CHECKS_OPENROAD := openroad -no_init -exit -threads 4
CHECKS_TIME_LIMIT := 1800

# the routed database once it exists
CHECKS_DB ?= build/flow/place.odb
CHECKS_SPEF ?=
FOUR_STATE_NETLIST ?= build/orfs/results/asap7/xbar/base/1_2_yosys.v
SCAN_DB ?= build/flow/place.odb
SCAN_CHAINS ?= build/flow/scan_chains.json
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

.PHONY: checks checks-bad check-cells check-cells-bad check-clocks check-clocks-bad \
	check-four-state check-four-state-rtl check-four-state-netlist check-four-state-bad \
	check-scan check-scan-bad

checks: check-cells check-clocks check-four-state check-scan

checks-bad: check-cells-bad check-clocks-bad check-four-state-bad check-scan-bad

# hold buffers, threshold voltage mix and utilization
check-cells: $(CHECKS_DB)
	timeout $(CHECKS_TIME_LIMIT) openroad -python -no_init -exit scripts/check_cells.py $(CHECKS_DB)

check-cells-bad:
	@mkdir -p $(CHECKS)
	@if timeout $(CHECKS_TIME_LIMIT) openroad -python -no_init -exit scripts/check_cells.py tests/cases/bad_cells.def \
			> $(CHECKS)/cells_bad.log 2>&1; then \
		echo "check_cells passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(CHECKS)/cells_bad.log; \
	if grep -q "^FAIL  hold buffers" $(CHECKS)/cells_bad.log && grep -q "^FAIL  SLVT" $(CHECKS)/cells_bad.log; then \
		echo "check_cells failed on the bad input, as it must"; \
	else \
		echo "check_cells failed for another reason (log $(CHECKS)/cells_bad.log)"; exit 1; \
	fi

# insertion delay, skew and the skew schedule; writes $(CHECKS)/schedule.rst
check-clocks: $(CHECKS_DB)
	CHECK_DB=$(CHECKS_DB) CHECK_OUT=$(CHECKS) $(if $(CHECKS_SPEF),CHECK_SPEF=$(CHECKS_SPEF)) \
		timeout $(CHECKS_TIME_LIMIT) $(CHECKS_OPENROAD) scripts/check_clocks.tcl

check-clocks-bad: $(CHECKS_DB)
	@mkdir -p $(CHECKS)/clocks_bad
	@if CHECK_DB=$(CHECKS_DB) CHECK_OUT=$(CHECKS)/clocks_bad CHECK_PLAN=tests/cases/bad_schedule.rst \
			timeout $(CHECKS_TIME_LIMIT) $(CHECKS_OPENROAD) scripts/check_clocks.tcl > $(CHECKS)/clocks_bad.log 2>&1; then \
		echo "check_clocks passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(CHECKS)/clocks_bad.log; \
	if grep -q "^FAIL  planned offset of 'deskew memory clocks (wclk, rclk)' -200 ps" $(CHECKS)/clocks_bad.log; then \
		echo "check_clocks failed on the bad input, as it must"; \
	else \
		echo "check_clocks failed for another reason (log $(CHECKS)/clocks_bad.log)"; exit 1; \
	fi

# no unknown control output after reset, on the RTL and on the synthesised netlist
check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	FOUR_STATE_BUILD=$(CHECKS) FOUR_STATE_TIME_LIMIT=$(CHECKS_TIME_LIMIT) scripts/four_state_sim.sh

check-four-state-netlist: $(FOUR_STATE_NETLIST)
	FOUR_STATE_BUILD=$(CHECKS) FOUR_STATE_TIME_LIMIT=$(CHECKS_TIME_LIMIT) scripts/four_state_sim.sh $(FOUR_STATE_NETLIST)

check-four-state-bad:
	@mkdir -p $(CHECKS)
	@if FOUR_STATE_TIME_LIMIT=$(CHECKS_TIME_LIMIT) scripts/four_state_sim.sh tests/cases/bad_four_state_xbar.sv \
			> $(CHECKS)/four_state_bad.log 2>&1; then \
		echo "the four-state simulation passed a bad input"; exit 1; \
	fi; \
	head -n 3 $(CHECKS)/four_state_bad.log; \
	if grep -q "^FOUR-STATE FAIL at .*: axi_bvalid is x" $(CHECKS)/four_state_bad.log; then \
		echo "the four-state simulation failed on the bad input, as it must"; \
	else \
		echo "the four-state simulation failed for another reason (log $(CHECKS)/four_state_bad.log)"; exit 1; \
	fi

# scan shift through every chain of the stitched netlist
$(CELL_MODELS): scripts/four_state_sim.sh $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	scripts/four_state_sim.sh cells $@

check-scan: $(SCAN_DB) $(CELL_MODELS)
	python3 scripts/scan_shift_sim.py $(SCAN_DB) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
		--out $(CHECKS)/scan --time-limit $(CHECKS_TIME_LIMIT)

check-scan-bad: $(SCAN_DB) $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@if python3 scripts/scan_shift_sim.py $(SCAN_DB) --chains tests/cases/bad_scan_chains.json --cells $(CELL_MODELS) \
			--out $(CHECKS)/scan_bad --time-limit $(CHECKS_TIME_LIMIT) > $(CHECKS)/scan_bad.log 2>&1; then \
		echo "the scan shift simulation passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(CHECKS)/scan_bad.log; \
	if grep -q "^FAIL  chain 0 (scan_in\[0\] to scan_out\[0\]): " $(CHECKS)/scan_bad.log; then \
		echo "the scan shift simulation failed on the bad input, as it must"; \
	else \
		echo "the scan shift simulation failed for another reason (log $(CHECKS)/scan_bad.log)"; exit 1; \
	fi
