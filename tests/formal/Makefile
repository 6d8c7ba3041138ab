# run from the repository root, as make -f tests/formal/Makefile formal-accept-open

FORMAL_BUILD ?= build/formal
FORMAL_TIME_LIMIT := 1200
# the RTL folder: rtl/, or the ECO's patched copy
export FORMAL_RTL ?= rtl
SLAVE := $(FORMAL_RTL)/xbar_axi_slave.sv
SBY_FILES := tests/formal/axi_slave_mutant.sby tests/formal/axi_slave_miter.sv tb/four_state/ICGx1_ASAP7_75t_L.sv \
	$(addprefix $(FORMAL_RTL)/,xbar_reset_sync.sv xbar_clock_gen.sv xbar_icg.sv xbar_registers.sv) $(SLAVE)

ifeq ($(wildcard $(SLAVE)),)
$(error run from the repository root)
endif

.PHONY: formal formal-bad formal-accept-open formal-accept-open-bad

formal: formal-accept-open

formal-bad: formal-accept-open-bad

# mutant copies of the slave; each sed script renames the module and changes one line
$(FORMAL_BUILD)/%/xbar_axi_slave_mutant.sv: tests/formal/%.sed $(SLAVE)
	@mkdir -p $(@D)
	sed -f $< $(SLAVE) > $@
	@if [ "$$(diff $(SLAVE) $@ | grep -c '^>')" != 2 ]; then \
		echo "$<: does not change exactly one line of $(SLAVE) besides the module name"; rm -f $@; exit 1; \
	fi

# accept_open stuck at 1 in the write ready term: proved to change no port of the slave
formal-accept-open: $(FORMAL_BUILD)/accept_open/xbar_axi_slave_mutant.sv $(SBY_FILES)
	FORMAL_MUTANT=$(abspath $<) timeout $(FORMAL_TIME_LIMIT) \
		sby -f --prefix $(FORMAL_BUILD)/accept_open/run tests/formal/axi_slave_mutant.sby

# the same proof on a mutant that the pins do show: axi_awready no longer masked by cfg_core_reset
formal-accept-open-bad: $(FORMAL_BUILD)/ready_mask/xbar_axi_slave_mutant.sv $(SBY_FILES)
	@if FORMAL_MUTANT=$(abspath $<) timeout $(FORMAL_TIME_LIMIT) \
			sby -f --prefix $(FORMAL_BUILD)/ready_mask/run tests/formal/axi_slave_mutant.sby prove \
			> $(FORMAL_BUILD)/ready_mask/sby.log 2>&1; then \
		echo "the proof passed a mutant that changes axi_awready"; exit 1; \
	fi
	@grep "summary:   failed assertion" $(FORMAL_BUILD)/ready_mask/sby.log
	@if grep -q "DONE (FAIL, rc=2)" $(FORMAL_BUILD)/ready_mask/sby.log \
			&& grep -q "failed assertion axi_slave_miter\..*axi_slave_miter.sv" $(FORMAL_BUILD)/ready_mask/sby.log; then \
		echo "the proof failed on the observable mutant, as it must"; \
	else \
		echo "the proof failed for another reason (log $(FORMAL_BUILD)/ready_mask/sby.log)"; exit 1; \
	fi
