# ---------------------------------------------------------------------------
# pri_1000_eco.mk   Scripted ECO stage on the grade's routed database
# ---------------------------------------------------------------------------
# The last violations of the routed and filled grade are fixed as the
# kit-update ECO fixes its own, with its scripts (eco/), in sessions of
# their own under build/pri_1000:
#   5_4_extract     extraction of 5_3_fill with the updated rules and the
#                   kit's via resistances, timed at SS and FF
#   5_5_eco_repair  setup, then hold at FF, repaired on those parasitics with
#                   larger sizes and new buffers only, the banned cells as
#                   dont_use; new and resized cells legalized, the rest held
#   5_6_eco_route   the touched nets rerouted, with the nets of the router's
#                   remaining violations (reports/5_2_route_drc.rpt) and
#                   every net with a wire on the violation's layer within
#                   1 um of it: the first route left one M7 spacing fault
#                   where the clk trunk jogs round two leaf clock nets,
#                   which the trunk's own reroute laid again the same way
#   5_7_eco_fill    refill; the grade's final database (FINAL_STAGE)
GRADE_ECO_ENV    = FROZEN_DIR=$(BUILD_DIR) KIT_DIR=$(GRADE_KIT_DIR)
GRADE_ECO_COMMON = $(FLOW_COMMON) eco/common.tcl $(SDC_FILES) $(LEVEL_INPUTS)

# $(call grade_eco_stage,NAME,SCRIPT,OUTPUT FILE,INPUT FILES,ENVIRONMENT,RUNNER)
define grade_eco_stage
$(STAMP_DIR)/$(1): $(4) $(2) $(GRADE_ECO_COMMON) FORCE
	$$(call content_stamp,$(4) $(2) $(GRADE_ECO_COMMON),$(5) $(6) $(PLATFORM_DIR) $(LEVEL_SETTINGS))

$(BUILD_DIR)/$(3): $(STAMP_DIR)/$(1)
	@mkdir -p $(LOG_DIR)
	RESULTS_DIR=$(BUILD_DIR) $(GRADE_ECO_ENV) $(5) $(6) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call grade_eco_stage,5_4_extract,eco/5_extract.tcl,5_4_extract_slow.spef,$(BUILD_DIR)/5_3_fill.odb,ECO_INPUT=5_3_fill ECO_OUTPUT=5_4_extract ECO_RULES=$(LEVEL_RCX) ECO_SET_RC=$(LEVEL_SET_RC),$(RUN_OPENROAD)))
$(eval $(call grade_eco_stage,5_5_eco_repair,eco/2_repair.tcl,5_5_eco_repair.odb,$(BUILD_DIR)/5_4_extract_slow.spef,ECO_INPUT=5_3_fill ECO_OUTPUT=5_5_eco_repair ECO_SPEF=$(BUILD_DIR)/5_4_extract ECO_REFERENCE=$(BUILD_DIR)/5_3_fill.def $(GRADE_ECO_AIMS),$(RUN_LAYOUT)))
$(eval $(call grade_eco_stage,5_6_eco_route,eco/3_route.tcl,5_6_eco_route.odb,$(BUILD_DIR)/5_5_eco_repair.odb,ECO_INPUT=5_5_eco_repair ECO_OUTPUT=5_6_eco_route ECO_REFERENCE=$(BUILD_DIR)/5_3_fill.def ECO_REROUTE_DRC=$(BUILD_DIR)/reports/5_2_route_drc.rpt ECO_REROUTE_MARGIN=1.0,$(RUN_ROUTE)))
$(eval $(call grade_eco_stage,5_7_eco_fill,eco/4_fill.tcl,5_7_eco_fill.odb,$(BUILD_DIR)/5_6_eco_route.odb,ECO_INPUT=5_6_eco_route ECO_OUTPUT=5_7_eco_fill,$(RUN_LAYOUT)))

.PHONY: grade-eco
grade-eco: $(BUILD_DIR)/5_7_eco_fill.odb
