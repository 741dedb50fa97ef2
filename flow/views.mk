# ---------------------------------------------------------------------------
# views.mk   Hand-off views of a level's final database
# ---------------------------------------------------------------------------
# make views VIEWS_LEVEL=pri|pri_eco|pri_1000 [VIEWS_DIR=...] [VIEWS_SIGNOFF=...]
.PHONY: views views-check views-check-bad views-check-bad-model views-check-bad-hold views-check-bad-shift views-sdc-check \
        views-sdc-check-bad views-sdc-check-bad-shift \
        pin-order-check pin-order-check-bad pin-order-compare pin-order-compare-bad \
        pin-order-compare-grade pin-order-compare-grade-bad

# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------
VIEWS_LEVEL ?= pri

ifeq ($(VIEWS_LEVEL),pri)
VIEWS_SOURCE    = build/pri
VIEWS_DB        = $(VIEWS_SOURCE)/5_3_fill.odb
VIEWS_DEF       = $(VIEWS_SOURCE)/5_3_fill.def
VIEWS_GDS       = $(VIEWS_SOURCE)/6_final.gds
VIEWS_VERILOG   = $(VIEWS_SOURCE)/5_3_fill.v
VIEWS_RC_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_SET_RC    = $(PLATFORM_DIR)/setRC.tcl
VIEWS_CONFIG    = signoff/pri.toml
else ifeq ($(VIEWS_LEVEL),pri_eco)
VIEWS_SOURCE    = build/pri_eco
VIEWS_DB        = $(VIEWS_SOURCE)/eco_final.odb
VIEWS_DEF       = $(VIEWS_SOURCE)/eco_final.def
VIEWS_GDS       = $(VIEWS_SOURCE)/eco_final.gds
VIEWS_VERILOG   = $(VIEWS_SOURCE)/eco_final.v
VIEWS_RC_RULES  = build/kit/rcx_patterns.rules
VIEWS_SET_RC    = build/kit/setRC.tcl
VIEWS_CONFIG    = signoff/pri_eco.toml
else ifeq ($(VIEWS_LEVEL),pri_1000)
VIEWS_SOURCE    = build/pri_1000
VIEWS_DB        = $(VIEWS_SOURCE)/5_7_eco_fill.odb
VIEWS_DEF       = $(VIEWS_SOURCE)/5_7_eco_fill.def
VIEWS_GDS       = $(VIEWS_SOURCE)/6_final.gds
VIEWS_VERILOG   = $(VIEWS_SOURCE)/5_7_eco_fill.v
VIEWS_RC_RULES  = build/kit/rcx_patterns.rules
VIEWS_SET_RC    = build/kit/setRC.tcl
VIEWS_CONFIG    = signoff/pri_1000.toml
VIEWS_SDC_STEM  = constraints/pri_1000
else
$(error VIEWS_LEVEL is pri, pri_eco or pri_1000, not $(VIEWS_LEVEL))
endif

# The mode files are constraints/STEM_MODE.sdc: pri's for pri and pri_eco
VIEWS_SDC_STEM ?= constraints/pri
VIEWS_SDC_FILES = $(VIEWS_SDC_STEM).sdc $(foreach mode,func shift,$(VIEWS_SDC_STEM)_$(mode).sdc)

# The level folders belong to the flow and the ECO, so the views have a
# folder of their own.
VIEWS_ROOT      = build/views
VIEWS_DIR      ?= $(VIEWS_ROOT)/$(VIEWS_LEVEL)
VIEWS_CORNERS   = SS TT FF
VIEWS_MODES     = func shift

# Each level has one set of extraction rules, so one extraction serves the
# three corners, each with its own libraries.

# The level's files are named by their absolute paths, which no rule of the
# flow builds, so that a views target never rebuilds or restamps a level.
views_input     = $(abspath $(1))

VIEWS_ENV       = RESULTS_DIR=$(VIEWS_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC_STEM=$(VIEWS_SDC_STEM)
VIEWS_LOG       = $(VIEWS_DIR)/logs
RUN_VIEWS_PY    = python3

# $(call views_run,COMMAND,LOG) runs a step and shows the log's tail on failure
define views_run
	@mkdir -p $(VIEWS_LOG)
	$(1) > $(VIEWS_LOG)/$(2).log 2>&1 || { tail -20 $(VIEWS_LOG)/$(2).log; exit 1; }
endef

VIEWS_FILES = \
  $(VIEWS_DIR)/gds/pri.gds \
  $(VIEWS_DIR)/lef/pri.lef \
  $(VIEWS_DIR)/netlist/pri.v \
  $(VIEWS_DIR)/netlist/pri_physical.v \
  $(VIEWS_DIR)/pins/pri_pins.tsv \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/pri_$(corner).spef $(VIEWS_DIR)/lib/pri_$(corner).lib \
    $(VIEWS_DIR)/lib/pri_$(corner)_early.lib) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/pri_$(mode)_$(corner).sdc))

views: $(VIEWS_DIR)/MANIFEST

# ---------------------------------------------------------------------------
# Layout views from the database
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/gds/pri.gds: $(call views_input,$(VIEWS_GDS))
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/netlist/pri.v $(VIEWS_DIR)/netlist/pri_physical.v $(VIEWS_DIR)/work/abstract.lef \
$(VIEWS_DIR)/work/supply_pins.tsv &: $(call views_input,$(VIEWS_DB)) flow/7_1_views.tcl $(FLOW_COMMON)
	$(call views_run,$(VIEWS_ENV) VIEWS_DB=$< $(RUN_LAYOUT) flow/7_1_views.tcl,7_1_views)

$(VIEWS_DIR)/lef/pri.lef: $(VIEWS_DIR)/work/abstract.lef $(VIEWS_DIR)/work/supply_pins.tsv scripts/abstract_lef.py
	@mkdir -p $(dir $@)
	$(RUN_VIEWS_PY) scripts/abstract_lef.py $(VIEWS_DIR)/work/abstract.lef $(VIEWS_DIR)/work/supply_pins.tsv $@

$(VIEWS_DIR)/pins/pri_pins.tsv: $(call views_input,$(VIEWS_DB)) scripts/write_pin_order.tcl
	@mkdir -p $(dir $@)
	$(call views_run,PIN_ORDER_DB=$< PIN_ORDER_FILE=$@ $(RUN_LAYOUT) scripts/write_pin_order.tcl,pin_order)

# ---------------------------------------------------------------------------
# Parasitics, constraints and timing models, one corner a session
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/work/extracted.spef: $(call views_input,$(VIEWS_DEF)) $(call views_input,$(VIEWS_RC_RULES)) \
                                  $(call views_input,$(VIEWS_SET_RC)) flow/7_0_extract.tcl $(FLOW_COMMON)
	$(call views_run,$(VIEWS_ENV) VIEWS_DEF=$(call views_input,$(VIEWS_DEF)) \
	  VIEWS_RC_RULES=$(call views_input,$(VIEWS_RC_RULES)) VIEWS_SET_RC=$(call views_input,$(VIEWS_SET_RC)) \
	  $(RUN_OPENROAD) flow/7_0_extract.tcl,7_0_extract)

define views_corner
$(VIEWS_DIR)/spef/pri_$(1).spef: $(VIEWS_DIR)/work/extracted.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS_DIR)/work/pri_$(1)_raw.lib: $(VIEWS_DIR)/work/pri_func_$(1)_model.sdc $(VIEWS_DIR)/netlist/pri.v \
                                    $(VIEWS_DIR)/spef/pri_$(1).spef flow/7_3_liberty.tcl $(FLOW_COMMON)
	$$(call views_run,$(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_SPEF=$(VIEWS_DIR)/spef/pri_$(1).spef \
	  $(RUN_OPENROAD) flow/7_3_liberty.tcl,7_3_liberty_$(1))

# The writer's arcs are raised to sign-off's port times, and an early
# model is written beside the late one.
$(VIEWS_DIR)/lib/pri_$(1).lib $(VIEWS_DIR)/lib/pri_$(1)_early.lib $(VIEWS_DIR)/reports/margins_$(1).tsv &: \
    $(VIEWS_DIR)/work/pri_$(1)_raw.lib $(VIEWS_DIR)/work/port_times_func_$(1).tsv $(VIEWS_DIR)/sdc/pri_func_$(1).sdc \
    scripts/model_margins.py
	@mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/reports
	$$(call views_run,$(RUN_VIEWS_PY) scripts/model_margins.py $$(wordlist 1,3,$$^) $(VIEWS_DIR)/lib/pri_$(1).lib \
	  $(VIEWS_DIR)/lib/pri_$(1)_early.lib $(VIEWS_DIR)/reports/margins_$(1).tsv,model_margins_$(1))
endef

define views_mode_corner
$(VIEWS_DIR)/sdc/pri_$(1)_$(2).sdc $(VIEWS_DIR)/work/pri_$(1)_$(2)_model.sdc \
$(if $(filter func,$(1)),$(VIEWS_DIR)/work/port_times_func_$(2).tsv) &: $(VIEWS_DIR)/netlist/pri.v \
    $(VIEWS_DIR)/spef/pri_$(2).spef flow/7_2_sdc.tcl $(VIEWS_SDC_FILES) $(FLOW_COMMON)
	$$(call views_run,$(VIEWS_ENV) VIEWS_CORNER=$(2) VIEWS_MODE=$(1) VIEWS_SPEF=$(VIEWS_DIR)/spef/pri_$(2).spef \
	  $(RUN_OPENROAD) flow/7_2_sdc.tcl,7_2_sdc_$(1)_$(2))

# The report is kept whatever check_setup says; views-sdc-check and the
# views check judge it.
$(VIEWS_DIR)/reports/sdc_$(1)_$(2).txt: $(VIEWS_DIR)/sdc/pri_$(1)_$(2).sdc scripts/check_sdc.tcl
	@mkdir -p $$(dir $$@) $(VIEWS_LOG)
	-RESULTS_DIR=$(VIEWS_DIR) CHECK_SDC=$$< CHECK_NETLIST=$(VIEWS_DIR)/netlist/pri.v \
	  CHECK_SPEF=$(VIEWS_DIR)/spef/pri_$(2).spef CHECK_CORNER=$(2) CHECK_REPORT=$$@.new \
	  CHECK_ENDPOINTS=$(VIEWS_DIR)/reports/endpoints_$(1)_$(2).tsv.new \
	  $(RUN_OPENROAD) scripts/check_sdc.tcl > $(VIEWS_LOG)/check_sdc_$(1)_$(2).log 2>&1
	@grep -q '^worst hold' $$@.new || { tail -20 $(VIEWS_LOG)/check_sdc_$(1)_$(2).log; exit 1; }
	@test -s $(VIEWS_DIR)/reports/endpoints_$(1)_$(2).tsv.new || { tail -20 $(VIEWS_LOG)/check_sdc_$(1)_$(2).log; exit 1; }
	@mv $(VIEWS_DIR)/reports/endpoints_$(1)_$(2).tsv.new $(VIEWS_DIR)/reports/endpoints_$(1)_$(2).tsv
	@mv $$@.new $$@
	@grep -E '^(check_setup|worst)' $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_mode_corner,$(mode),$(corner)))))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/MANIFEST: $(VIEWS_FILES)
	@{ echo "level      $(VIEWS_LEVEL)"; \
	  echo "database   $(VIEWS_DB)"; \
	  echo "def        $(VIEWS_DEF)"; \
	  echo "rc rules   $(VIEWS_RC_RULES)"; \
	  echo "rc script  $(VIEWS_SET_RC)"; \
	  echo "commit     $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- flow scripts constraints tests)" || echo ', with uncommitted changes in flow, scripts, constraints or tests')"; \
	  echo; echo "sources"; \
	  cd $(CURDIR) && sha256sum $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_VERILOG) $(VIEWS_RC_RULES) $(VIEWS_SET_RC); \
	  echo; echo "views"; \
	  cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)); \
	} > $@.new
	@mv $@.new $@
	@echo "views of $(VIEWS_LEVEL) in $(VIEWS_DIR)"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
VIEWS_SDC_REPORTS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/reports/sdc_$(mode)_$(corner).txt))
VIEWS_SIGNOFF    ?= build/signoff/$(VIEWS_LEVEL)
VIEWS_CHECK       = $(RUN_VIEWS_PY) scripts/check_views.py --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF) \
                      --level-netlist $(VIEWS_VERILOG) --level-gds $(VIEWS_GDS) --config $(VIEWS_CONFIG)

# Each stand-alone SDC must pass check_setup in a fresh session.
views-sdc-check: $(VIEWS_SDC_REPORTS)
	@status=0; for report in $^; do \
	  if grep -q '^check_setup clean' $$report; then echo "clean      $$report"; \
	  else echo "NOT CLEAN  $$report"; status=1; fi; done; exit $$status

views-check: $(VIEWS_DIR)/MANIFEST $(VIEWS_SDC_REPORTS) pin-order-check
	$(VIEWS_CHECK) --report $(VIEWS_DIR)/reports/check_views.txt

# The check must fail on a copy of the LEF with one pin renamed.
views-check-bad: $(VIEWS_DIR)/MANIFEST
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/views_bad_lef.py $(VIEWS_DIR)/lef/pri.lef $(VIEWS_DIR)/bad/pri.lef
	@$(VIEWS_CHECK) --lef $(VIEWS_DIR)/bad/pri.lef --report $(VIEWS_DIR)/bad/check_views.txt; status=$$?; \
	  grep -E '^(FAIL|VIEWS CHECK)' $(VIEWS_DIR)/bad/check_views.txt; \
	  [ $$status -eq 1 ] && grep -q '^FAIL ports/lef' $(VIEWS_DIR)/bad/check_views.txt

# The check must fail on models whose fast view holds the slow corner.
views-check-bad-model: $(VIEWS_DIR)/MANIFEST
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/views_bad_model.py $(VIEWS_DIR)/lib $(VIEWS_DIR)/bad/lib
	@$(VIEWS_CHECK) --lib-dir $(VIEWS_DIR)/bad/lib --report $(VIEWS_DIR)/bad/check_views_model.txt; status=$$?; \
	  grep -E '^(FAIL port_times|VIEWS CHECK)' $(VIEWS_DIR)/bad/check_views_model.txt; \
	  [ $$status -eq 1 ] && grep -Eq '^FAIL port_times/FF/clock_to_output_early: [0-9]+ ports' $(VIEWS_DIR)/bad/check_views_model.txt

# The check must fail on models with one input's SS hold lowered by 5 ps.
views-check-bad-hold: $(VIEWS_DIR)/MANIFEST
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/views_bad_hold.py $(VIEWS_DIR)/lib $(VIEWS_DIR)/bad/lib_hold
	@$(VIEWS_CHECK) --lib-dir $(VIEWS_DIR)/bad/lib_hold --report $(VIEWS_DIR)/bad/check_views_hold.txt; status=$$?; \
	  grep -E '^(FAIL port_times|VIEWS CHECK)' $(VIEWS_DIR)/bad/check_views_hold.txt; \
	  [ $$status -eq 1 ] && grep '^FAIL port_times/SS/hold:' $(VIEWS_DIR)/bad/check_views_hold.txt \
	    | grep -qF "; 1 below the bound, such as ['flt1_data[96]']"

# The fresh session must refuse an SDC that leaves one input without a delay.
views-sdc-check-bad: $(VIEWS_DIR)/sdc/pri_func_SS.sdc scripts/check_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/sdc_bad.py $< $(VIEWS_DIR)/bad/pri_func_SS.sdc
	@RESULTS_DIR=$(VIEWS_DIR) CHECK_SDC=$(VIEWS_DIR)/bad/pri_func_SS.sdc CHECK_NETLIST=$(VIEWS_DIR)/netlist/pri.v \
	  CHECK_SPEF=$(VIEWS_DIR)/spef/pri_SS.spef CHECK_CORNER=SS CHECK_REPORT=$(VIEWS_DIR)/bad/sdc_check.txt \
	  $(RUN_OPENROAD) scripts/check_sdc.tcl > $(VIEWS_LOG)/check_sdc_bad.log 2>&1; status=$$?; \
	  grep -E '^SDC CHECK' $(VIEWS_LOG)/check_sdc_bad.log; \
	  [ $$status -eq 1 ] && grep -q '^SDC CHECK FAIL' $(VIEWS_LOG)/check_sdc_bad.log

# The check must fail on shift-path slacks with one SI endpoint 50 ps off
# and another untimed.
views-check-bad-shift: $(VIEWS_DIR)/MANIFEST $(VIEWS_SDC_REPORTS)
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/shift_paths_bad.py $(VIEWS_DIR)/reports $(VIEWS_DIR)/bad/reports
	@$(VIEWS_CHECK) --endpoints-dir $(VIEWS_DIR)/bad/reports --report $(VIEWS_DIR)/bad/check_views_shift.txt; status=$$?; \
	  grep -E '^(FAIL shift_paths|VIEWS CHECK)' $(VIEWS_DIR)/bad/check_views_shift.txt; \
	  [ $$status -eq 1 ] && grep -q '^FAIL shift_paths/SS/setup: .* 1 outside the tolerance' $(VIEWS_DIR)/bad/check_views_shift.txt \
	    && grep -q '^FAIL shift_paths/SS/hold: .* 1 untimed here' $(VIEWS_DIR)/bad/check_views_shift.txt

# The fresh session must refuse the shift SDC with scan_en held at its
# port, which leaves the registers behind the clock gates unclocked.
views-sdc-check-bad-shift: $(VIEWS_DIR)/sdc/pri_shift_SS.sdc scripts/check_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/sdc_shift_port_case.py $< $(VIEWS_DIR)/bad/pri_shift_SS.sdc
	@RESULTS_DIR=$(VIEWS_DIR) CHECK_SDC=$(VIEWS_DIR)/bad/pri_shift_SS.sdc CHECK_NETLIST=$(VIEWS_DIR)/netlist/pri.v \
	  CHECK_SPEF=$(VIEWS_DIR)/spef/pri_SS.spef CHECK_CORNER=SS CHECK_REPORT=$(VIEWS_DIR)/bad/sdc_check_shift.txt \
	  $(RUN_OPENROAD) scripts/check_sdc.tcl > $(VIEWS_LOG)/check_sdc_bad_shift.log 2>&1; status=$$?; \
	  grep -E '^(SDC CHECK|Warning: There (is|are) [0-9]+ unconstrained)' $(VIEWS_LOG)/check_sdc_bad_shift.log; \
	  [ $$status -eq 1 ] && grep -q '^SDC CHECK FAIL' $(VIEWS_LOG)/check_sdc_bad_shift.log \
	    && grep -Eq '^Warning: There are [0-9]+ unconstrained endpoints' $(VIEWS_DIR)/bad/sdc_check_shift.txt

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
PIN_ORDER_A ?= $(VIEWS_ROOT)/pri/pins/pri_pins.tsv
PIN_ORDER_B ?= $(VIEWS_ROOT)/pri_eco/pins/pri_pins.tsv

pin-order-check: $(VIEWS_DIR)/pins/pri_pins.tsv
	tclsh scripts/check_pin_order.tcl $< flow/2_3_pins.tcl

# The check must fail on a copy of the pin file with two pins swapped.
pin-order-check-bad: $(VIEWS_DIR)/pins/pri_pins.tsv
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/pin_order_bad.py $< $(VIEWS_DIR)/bad/pri_pins.tsv
	@tclsh scripts/check_pin_order.tcl $(VIEWS_DIR)/bad/pri_pins.tsv flow/2_3_pins.tcl > $(VIEWS_DIR)/bad/pin_order_check.txt 2>&1; \
	  status=$$?; cat $(VIEWS_DIR)/bad/pin_order_check.txt; \
	  [ $$status -eq 1 ] && grep -q '^PIN ORDER CHECK FAIL' $(VIEWS_DIR)/bad/pin_order_check.txt

# Two pin files, such as the frozen and the ECO level's, hold the same pins
# on the same edges, in the same order, on the same layers and rectangles.
pin-order-compare:
	$(RUN_VIEWS_PY) scripts/compare_pin_order.py $(PIN_ORDER_A) $(PIN_ORDER_B)

pin-order-compare-bad: $(VIEWS_DIR)/pins/pri_pins.tsv
	@mkdir -p $(VIEWS_DIR)/bad
	$(RUN_VIEWS_PY) tests/cases/pin_order_bad.py $< $(VIEWS_DIR)/bad/pri_pins.tsv
	@$(RUN_VIEWS_PY) scripts/compare_pin_order.py $< $(VIEWS_DIR)/bad/pri_pins.tsv > $(VIEWS_DIR)/bad/pin_order_compare.txt 2>&1; \
	  status=$$?; cat $(VIEWS_DIR)/bad/pin_order_compare.txt; \
	  [ $$status -eq 1 ] && grep -q '^PIN ORDER COMPARE FAIL' $(VIEWS_DIR)/bad/pin_order_compare.txt

# The speed grade keeps pri's pins on its own outline: the same pins on the
# same edges, in the same order and on the same layers, spread along its
# longer edges, so the rectangles and the outline are not compared.
PIN_ORDER_GRADE ?= $(VIEWS_ROOT)/pri_1000/pins/pri_pins.tsv

pin-order-compare-grade:
	$(RUN_VIEWS_PY) scripts/compare_pin_order.py --order-only $(PIN_ORDER_A) $(PIN_ORDER_GRADE)

# The order-only comparison must fail on the grade's file with two pins swapped.
pin-order-compare-grade-bad:
	@mkdir -p $(VIEWS_ROOT)/pri_1000/bad
	$(RUN_VIEWS_PY) tests/cases/pin_order_bad.py $(PIN_ORDER_GRADE) $(VIEWS_ROOT)/pri_1000/bad/pri_pins_swapped.tsv
	@$(RUN_VIEWS_PY) scripts/compare_pin_order.py --order-only $(PIN_ORDER_A) $(VIEWS_ROOT)/pri_1000/bad/pri_pins_swapped.tsv \
	  > $(VIEWS_ROOT)/pri_1000/bad/pin_order_compare_grade.txt 2>&1; \
	  status=$$?; cat $(VIEWS_ROOT)/pri_1000/bad/pin_order_compare_grade.txt; \
	  [ $$status -eq 1 ] && grep -q '^PIN ORDER COMPARE FAIL' $(VIEWS_ROOT)/pri_1000/bad/pin_order_compare_grade.txt
