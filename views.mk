# hand-off views: abstract, netlist, Liberty and parasitics per corner, constraints per mode
# Each Liberty view has an openroad session with its corner alone, and each mode's constraints
# one with SS and FF, where the port delays' reference registers are chosen.
# VIEWS_SOURCE is the folder of the final database and its DEF, netlist and SPEF.
VIEWS_SOURCE ?= build/flow
VIEWS_DIR ?= $(VIEWS_SOURCE)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SOURCES := $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final.spef $(VIEWS_SOURCE)/final.v
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/xbar_%.lib)
VIEW_EARLY_LIBS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/xbar_%_early.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/xbar_%.sdc)

view_session = @mkdir -p $(VIEWS_DIR)/logs && echo "views: $(1), log in $(VIEWS_DIR)/logs/$(1).log" && \
	VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEW_SESSION=$(1) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
	{ tail -n 30 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed"; exit 1; }

$(VIEWS_DIR)/xbar.lef $(VIEWS_DIR)/xbar.v $(VIEWS_DIR)/xbar_model.sdc &: flow/views.tcl constraints/func.sdc $(VIEW_SOURCES)
	$(call view_session,abstract)

$(VIEW_LIBS): $(VIEWS_DIR)/xbar_%.lib: flow/views.tcl $(VIEWS_DIR)/xbar_model.sdc $(VIEW_SOURCES)
	$(call view_session,$*)

# the early model of a corner lowers the late model's clock-to-output arcs to the earliest paths
$(VIEW_EARLY_LIBS): $(VIEWS_DIR)/xbar_%_early.lib: flow/views.tcl $(VIEWS_DIR)/xbar_%.lib $(VIEWS_DIR)/xbar_model.sdc $(VIEW_SOURCES)
	$(call view_session,$*_early)

$(VIEW_SDCS): $(VIEWS_DIR)/xbar_%.sdc: flow/views.tcl constraints/%.sdc $(VIEW_SOURCES)
	$(call view_session,$*)

views: $(VIEWS_DIR)/xbar.lef $(VIEW_LIBS) $(VIEW_EARLY_LIBS) $(VIEW_SDCS)

# checks of the views: the abstract against the final DEF, each Liberty model against the
# block's timing at its corner, and the netlist, parasitics and constraints read back
# Each has a -bad twin that must see it fail on a bad input from tests/cases. The checks of
# another source's views are kept beside those views.
VIEW_CHECKS ?= $(if $(filter build/flow,$(VIEWS_SOURCE)),$(CHECKS)/views,$(VIEWS_DIR)/checks)

.PHONY: views check-views check-views-bad check-views-abstract check-views-abstract-bad \
	check-views-model check-views-model-bad check-views-early check-views-early-bad \
	check-views-sdc check-views-sdc-bad

check-views: check-views-abstract check-views-model check-views-early check-views-sdc

check-views-bad: check-views-abstract-bad check-views-model-bad check-views-early-bad check-views-sdc-bad

check-views-abstract: $(VIEWS_DIR)/xbar.lef
	timeout $(CHECKS_TIME_LIMIT) python3 scripts/check_views_abstract.py $(VIEWS_DIR)/xbar.lef $(VIEWS_SOURCE)/final.def

check-views-abstract-bad:
	@mkdir -p $(VIEW_CHECKS)
	@if timeout $(CHECKS_TIME_LIMIT) python3 scripts/check_views_abstract.py tests/cases/bad_views_abstract.lef $(VIEWS_SOURCE)/final.def \
			> $(VIEW_CHECKS)/abstract_bad.log 2>&1; then \
		echo "check_views_abstract passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(VIEW_CHECKS)/abstract_bad.log; \
	if grep -q "^FAIL  SIZE (216.432, 130.08) um" $(VIEW_CHECKS)/abstract_bad.log && \
			grep -q "^FAIL  same layer (3 checked): in_data\[0\]$$" $(VIEW_CHECKS)/abstract_bad.log && \
			grep -q "^FAIL  same side (3 checked): out_data\[0\]$$" $(VIEW_CHECKS)/abstract_bad.log; then \
		echo "check_views_abstract failed on the bad input, as it must"; \
	else \
		echo "check_views_abstract failed for another reason (log $(VIEW_CHECKS)/abstract_bad.log)"; exit 1; \
	fi

check-views-model: $(VIEW_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for corner in $(VIEW_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/xbar_$$corner.lib CHECK_DB=$(VIEWS_SOURCE)/final.odb \
			CHECK_SPEF=$(VIEWS_DIR)/xbar_$$corner.spef CHECK_OUT=$(VIEW_CHECKS) timeout $(CHECKS_TIME_LIMIT) \
			$(CHECKS_OPENROAD) scripts/check_views_model.tcl > $(VIEW_CHECKS)/model_$$corner.log 2>&1 || status=1; \
		grep -E "^(FAIL|note: the model|MODEL CHECK)" $(VIEW_CHECKS)/model_$$corner.log; \
		grep -q "^MODEL CHECK PASS at $$corner$$" $(VIEW_CHECKS)/model_$$corner.log || status=1; \
	done; exit $$status

check-views-model-bad:
	@mkdir -p $(VIEW_CHECKS)
	@if CHECK_CORNER=FF CHECK_LIB=tests/cases/bad_views_model.lib CHECK_DB=$(VIEWS_SOURCE)/final.odb \
			CHECK_SPEF=$(VIEWS_SOURCE)/final.spef CHECK_OUT=$(VIEW_CHECKS) \
			timeout $(CHECKS_TIME_LIMIT) $(CHECKS_OPENROAD) scripts/check_views_model.tcl > $(VIEW_CHECKS)/model_bad.log 2>&1; then \
		echo "check_views_model passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(VIEW_CHECKS)/model_bad.log | head -n 12; \
	if grep -q "^FAIL  nom_voltage '0.63' V at FF" $(VIEW_CHECKS)/model_bad.log && \
			grep -q "^FAIL  in_data\[0\] .* rise setup_rising to xclk " $(VIEW_CHECKS)/model_bad.log && \
			grep -q "^FAIL  axi_awvalid has arcs in the model" $(VIEW_CHECKS)/model_bad.log; then \
		echo "check_views_model failed on the bad input, as it must"; \
	else \
		echo "check_views_model failed for another reason (log $(VIEW_CHECKS)/model_bad.log)"; exit 1; \
	fi

# the early model against the block's earliest paths, and against the late model for the arcs
# that the two share
check-views-early: $(VIEW_LIBS) $(VIEW_EARLY_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for corner in $(VIEW_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/xbar_$${corner}_early.lib CHECK_DB=$(VIEWS_SOURCE)/final.odb \
			CHECK_SPEF=$(VIEWS_DIR)/xbar_$$corner.spef CHECK_OUT=$(VIEW_CHECKS) timeout $(CHECKS_TIME_LIMIT) \
			$(CHECKS_OPENROAD) scripts/check_views_early.tcl > $(VIEW_CHECKS)/early_$$corner.log 2>&1 || status=1; \
		grep -E "^(FAIL|      |note: the late|EARLY MODEL CHECK)" $(VIEW_CHECKS)/early_$$corner.log | head -n 20; \
		grep -q "^EARLY MODEL CHECK PASS at $$corner$$" $(VIEW_CHECKS)/early_$$corner.log || status=1; \
	done; exit $$status

check-views-early-bad: $(VIEWS_DIR)/xbar_FF.lib
	@mkdir -p $(VIEW_CHECKS)
	@if CHECK_CORNER=FF CHECK_LIB=tests/cases/bad_views_early.lib CHECK_LATE_LIB=$(VIEWS_DIR)/xbar_FF.lib \
			CHECK_DB=$(VIEWS_SOURCE)/final.odb CHECK_SPEF=$(VIEWS_SOURCE)/final.spef CHECK_OUT=$(VIEW_CHECKS) \
			timeout $(CHECKS_TIME_LIMIT) $(CHECKS_OPENROAD) scripts/check_views_early.tcl > $(VIEW_CHECKS)/early_bad.log 2>&1; then \
		echo "check_views_early passed a bad input"; exit 1; \
	fi; \
	grep "^FAIL" $(VIEW_CHECKS)/early_bad.log | head -n 12; \
	if grep -q "^FAIL  same pins and arcs as xbar_FF.lib (1810 checked): " $(VIEW_CHECKS)/early_bad.log && \
			grep -q "^FAIL  out_data\[0\] .* rise clock-to-out " $(VIEW_CHECKS)/early_bad.log && \
			grep -q "^FAIL  in_data\[0\] .* rise hold_rising " $(VIEW_CHECKS)/early_bad.log; then \
		echo "check_views_early failed on the bad input, as it must"; \
	else \
		echo "check_views_early failed for another reason (log $(VIEW_CHECKS)/early_bad.log)"; exit 1; \
	fi

check-views-sdc: $(VIEWS_DIR)/xbar.v $(VIEW_SDCS) $(VIEW_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for mode in $(VIEW_MODES); do \
		CHECK_MODE=$$mode CHECK_VIEWS=$(VIEWS_DIR) timeout $(CHECKS_TIME_LIMIT) sta -no_init -exit -threads 4 \
			scripts/check_views_sdc.tcl > $(VIEW_CHECKS)/sdc_$$mode.log 2>&1 || status=1; \
		grep -E "^(pass|FAIL|      |SDC CHECK)" $(VIEW_CHECKS)/sdc_$$mode.log; \
		grep -q "^SDC CHECK PASS for $$mode$$" $(VIEW_CHECKS)/sdc_$$mode.log || status=1; \
	done; exit $$status

check-views-sdc-bad: $(VIEWS_DIR)/xbar.v $(VIEW_LIBS)
	@mkdir -p $(VIEW_CHECKS)
	@if CHECK_MODE=func CHECK_VIEWS=$(VIEWS_DIR) CHECK_SDC=tests/cases/bad_views_func.sdc \
			timeout $(CHECKS_TIME_LIMIT) sta -no_init -exit -threads 4 scripts/check_views_sdc.tcl > $(VIEW_CHECKS)/sdc_bad.log 2>&1; then \
		echo "check_views_sdc passed a bad input"; exit 1; \
	fi; \
	grep -E "^(FAIL|      )" $(VIEW_CHECKS)/sdc_bad.log; \
	if grep -q "^      Warning 363: bad_views_func.sdc line 4, pin 'g_delay" $(VIEW_CHECKS)/sdc_bad.log && \
			grep -q "^FAIL  constraints tests/cases/bad_views_func.sdc" $(VIEW_CHECKS)/sdc_bad.log; then \
		echo "check_views_sdc failed on the bad input, as it must"; \
	else \
		echo "check_views_sdc failed for another reason (log $(VIEW_CHECKS)/sdc_bad.log)"; exit 1; \
	fi
