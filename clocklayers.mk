# routed length of every clock net per layer, against the plan's bound on M1 to M3
# The database is not a prerequisite, so that the check never starts a stage of the flow.
CLOCK_LAYERS_DB ?= build/flow/final.odb
CLOCK_LAYERS_DIR ?= build/checks/clock_layers
CLOCK_LAYERS_NAME = $(CLOCK_LAYERS_DIR)/$(basename $(notdir $(CLOCK_LAYERS_DB)))
CLOCK_LAYERS_TIME_LIMIT := 1800

.PHONY: clock-layers clock-layers-bad

clock-layers:
	@mkdir -p $(CLOCK_LAYERS_DIR)
	@status=0; timeout $(CLOCK_LAYERS_TIME_LIMIT) openroad -python -no_init -exit scripts/clock_layers.py $(CLOCK_LAYERS_DB) \
		$(CLOCK_LAYERS_NAME).rst > $(CLOCK_LAYERS_NAME).log 2>&1 || status=1; \
	grep -E "^(info|pass|FAIL|[0-9]+ failed)" $(CLOCK_LAYERS_NAME).log; \
	grep -q "^0 failed$$" $(CLOCK_LAYERS_NAME).log || status=1; \
	exit $$status

# a trunk routed on M2 over most of its length
clock-layers-bad:
	@mkdir -p $(CLOCK_LAYERS_DIR)
	@if timeout $(CLOCK_LAYERS_TIME_LIMIT) openroad -python -no_init -exit scripts/clock_layers.py tests/cases/bad_clock_layers.def \
			$(CLOCK_LAYERS_DIR)/bad_clock_layers.rst > $(CLOCK_LAYERS_DIR)/bad_clock_layers.log 2>&1; then \
		echo "clock_layers passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(CLOCK_LAYERS_DIR)/bad_clock_layers.log; \
	if grep -q "^FAIL  clknet_trunk (trunk): 29.73 um on M1 to M3 of 44.01 um, bound 3.00 um" $(CLOCK_LAYERS_DIR)/bad_clock_layers.log && \
			grep -q "^1 failed$$" $(CLOCK_LAYERS_DIR)/bad_clock_layers.log; then \
		echo "clock_layers failed on the bad input, as it must"; \
	else \
		echo "clock_layers failed for another reason (log $(CLOCK_LAYERS_DIR)/bad_clock_layers.log)"; exit 1; \
	fi
