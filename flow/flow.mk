# ---------------------------------------------------------------------------
# flow.mk   Synthesis, layout and hand-off views of pri
# ---------------------------------------------------------------------------
# LEVEL selects the layout that the flow builds: pri (the default) or the
# speed grade pri_1000, whose settings flow/pri_1000.mk gives.
LEVEL          ?= pri
ifeq ($(LEVEL),pri_1000)
include flow/pri_1000.mk
else ifneq ($(LEVEL),pri)
$(error LEVEL is pri or pri_1000, not $(LEVEL))
endif

BUILD_DIR      ?= build/pri
STAMP_DIR       = $(BUILD_DIR)/stamps
LOG_DIR         = $(BUILD_DIR)/logs
RTL_FILES      ?= rtl/pri_pkg.sv $(filter-out rtl/pri_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
FUNC_SDC       ?= constraints/pri_func.sdc
SDC_FILES      ?= constraints/pri.sdc $(FUNC_SDC) constraints/pri_shift.sdc
FLOW_COMMON     = flow/common.tcl tools/layout_hooks.tcl
LEVEL_INPUTS   ?=
# The stage whose database the GDS, the parasitics and the checks take:
# the filled layout for pri, the ECO stage's for the grade
FINAL_STAGE    ?= 5_3_fill
export FINAL_STAGE

export RESULTS_DIR = $(BUILD_DIR)

.PHONY: trial-paths synth floorplan place cts global-route route final gds spef equiv picture picture-routed \
        check-floorplan check-floorplan-bad check-floorplan-bad-outline clock-report clock-report-bad slvt-share slvt-share-bad FORCE

synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_5_scan_swap.odb
place:        $(BUILD_DIR)/3_3_detail_place.odb
cts:          $(BUILD_DIR)/4_2_repair.odb
global-route: $(BUILD_DIR)/5_1_global_route.odb
route:        $(BUILD_DIR)/5_2_detail_route.odb
final:        $(BUILD_DIR)/$(FINAL_STAGE).odb
equiv:        $(BUILD_DIR)/equiv/result.json

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds one hash over the content of a stage's inputs and its
# settings. It is rewritten only when that hash changes, so a stage runs
# again when what it reads changes, never because a file was touched.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_SETTINGS  = $(strip $(RUN_SYNTH) $(RTL_FILES) $(SS_LIBS) $(MACRO_LIBS) $(NUM_CORES) $(LEVEL_SETTINGS))
LAYOUT_SETTINGS = $(strip $(RUN_LAYOUT) $(PLATFORM_DIR) $(LIB_DIR) $(LEVEL_SETTINGS))

$(STAMP_DIR)/1_synth: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(LEVEL_INPUTS) FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(LEVEL_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth
	@mkdir -p $(LOG_DIR)
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/rtl.f
	$(RUN_SYNTH) $(BUILD_DIR)/rtl.f $(FUNC_SDC) $(BUILD_DIR) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own .odb
# and .def under its name.
define layout_stage
$(STAMP_DIR)/$(1): $(2) flow/$(1).tcl $(SDC_FILES) $(FLOW_COMMON) $(LEVEL_INPUTS) FORCE
	$$(call content_stamp,$(2) flow/$(1).tcl $(SDC_FILES) $(FLOW_COMMON) $(LEVEL_INPUTS),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/$(1).odb: $(STAMP_DIR)/$(1)
	@mkdir -p $(LOG_DIR)
	$$(RUN_LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,2_1_floorplan,$(BUILD_DIR)/1_synth.v))
$(eval $(call layout_stage,2_2_macros,$(BUILD_DIR)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,$(BUILD_DIR)/2_2_macros.odb))
$(eval $(call layout_stage,2_4_power,$(BUILD_DIR)/2_3_pins.odb))
$(eval $(call layout_stage,2_5_scan_swap,$(BUILD_DIR)/2_4_power.odb))
$(eval $(call layout_stage,3_1_global_place,$(BUILD_DIR)/2_5_scan_swap.odb))
$(eval $(call layout_stage,3_2_scan_stitch,$(BUILD_DIR)/3_1_global_place.odb))
$(eval $(call layout_stage,3_3_detail_place,$(BUILD_DIR)/3_2_scan_stitch.odb))
$(eval $(call layout_stage,4_1_clock_tree,$(BUILD_DIR)/3_3_detail_place.odb))
$(eval $(call layout_stage,4_2_repair,$(BUILD_DIR)/4_1_clock_tree.odb))
$(eval $(call layout_stage,5_1_global_route,$(BUILD_DIR)/4_2_repair.odb))
$(eval $(call layout_stage,5_2_detail_route,$(BUILD_DIR)/5_1_global_route.odb))
$(eval $(call layout_stage,5_3_fill,$(BUILD_DIR)/5_2_detail_route.odb))

# The detailed router runs on more threads than the other stages.
$(BUILD_DIR)/5_2_detail_route.odb: private NUM_CORES := $(ROUTE_CORES)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The GDS is streamed from the final DEF with the cells' own layouts. The
# parasitics are extracted from the same DEF, written once for each corner,
# and timed there.
$(STAMP_DIR)/6_1_gds: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/6_1_gds.py FORCE
	$(call content_stamp,$(BUILD_DIR)/$(FINAL_STAGE).def flow/6_1_gds.py,$(RUN_KLAYOUT) $(PLATFORM_DIR))

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/6_1_gds
	$(RUN_KLAYOUT) flow/6_1_gds.py $(BUILD_DIR)/$(FINAL_STAGE).def $@ > $(LOG_DIR)/6_1_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_1_gds.log; exit 1; }

$(STAMP_DIR)/6_2_extract: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/6_2_extract.tcl $(SDC_FILES) $(FLOW_COMMON) $(LEVEL_INPUTS) FORCE
	$(call content_stamp,$(BUILD_DIR)/$(FINAL_STAGE).def flow/6_2_extract.tcl $(SDC_FILES) $(FLOW_COMMON) $(LEVEL_INPUTS),$(strip $(RUN_OPENROAD) $(PLATFORM_DIR) $(LIB_DIR) $(LEVEL_SETTINGS)))

$(BUILD_DIR)/6_final_slow.spef: $(STAMP_DIR)/6_2_extract
	$(RUN_OPENROAD) flow/6_2_extract.tcl > $(LOG_DIR)/6_2_extract.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_2_extract.log; exit 1; }

gds:  $(BUILD_DIR)/6_final.gds
spef: $(BUILD_DIR)/6_final_slow.spef

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------
# clk insertion delay and skew at SS on the extracted layout, and the SLVT
# share of the final cells. Each must fail on the project's bad case.
clock-report: $(BUILD_DIR)/6_final_slow.spef
	CLOCK_DEF=$(BUILD_DIR)/$(FINAL_STAGE).def CLOCK_SPEF=$(BUILD_DIR)/6_final_slow.spef \
	  $(RUN_OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|CHECK\|^  ' $(LOG_DIR)/clock_report.log; exit $$status

clock-report-bad: $(BUILD_DIR)/6_final_slow.spef
	@CLOCK_EDIT=tests/cases/clock_bad.tcl CLOCK_DEF=$(BUILD_DIR)/$(FINAL_STAGE).def CLOCK_SPEF=$(BUILD_DIR)/6_final_slow.spef \
	  $(RUN_OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_report_bad.log 2>&1; \
	  grep '^PASS\|^FAIL\|CHECK' $(LOG_DIR)/clock_report_bad.log; \
	  grep -q '^CLOCK CHECK FAIL' $(LOG_DIR)/clock_report_bad.log

slvt-share: $(BUILD_DIR)/$(FINAL_STAGE).odb
	tclsh scripts/slvt_share.tcl $(BUILD_DIR)/$(FINAL_STAGE).def

slvt-share-bad:
	@! tclsh scripts/slvt_share.tcl tests/cases/slvt_bad.def

check-floorplan: $(BUILD_DIR)/3_3_detail_place.odb
	CHECK_DEF=$(BUILD_DIR)/3_3_detail_place.def CHECK_CORE="$(CHECK_CORE)" $(RUN_OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on the project's spoiled copy of the design.
check-floorplan-bad: $(BUILD_DIR)/3_3_detail_place.odb
	@CHECK_EDIT=tests/cases/floorplan_bad.tcl CHECK_DEF=$(BUILD_DIR)/3_3_detail_place.def CHECK_CORE="$(CHECK_CORE)" \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1; \
	  grep '^FAIL\|CHECK' $(LOG_DIR)/check_floorplan_bad.log; \
	  grep -q '^FLOORPLAN CHECK FAIL' $(LOG_DIR)/check_floorplan_bad.log

# The check of a fixed outline must fail when held to another one (pri's
# core for the grade).
check-floorplan-bad-outline: $(BUILD_DIR)/3_3_detail_place.odb
	@CHECK_DEF=$(BUILD_DIR)/3_3_detail_place.def CHECK_CORE="256.176 183.600" \
	  $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad_outline.log 2>&1; \
	  grep '^FAIL\|CHECK' $(LOG_DIR)/check_floorplan_bad_outline.log; \
	  grep -q '^FAIL fixed_outline' $(LOG_DIR)/check_floorplan_bad_outline.log && \
	  grep -q '^FLOORPLAN CHECK FAIL' $(LOG_DIR)/check_floorplan_bad_outline.log

# doc/images/placed.png, shrunk to 16 colours at 60% for the README
picture: $(BUILD_DIR)/3_3_detail_place.odb
	PICTURE_DEF=$(BUILD_DIR)/3_3_detail_place.def PICTURE_PNG=$(BUILD_DIR)/placed.png \
	  $(RUN_OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/placed.png -resize 60% -colors 16 doc/images/placed.png

# doc/images/routed.png, the final layout with its wires
picture-routed: $(BUILD_DIR)/$(FINAL_STAGE).odb
	PICTURE_DEF=$(BUILD_DIR)/$(FINAL_STAGE).def PICTURE_PNG=$(BUILD_DIR)/routed.png PICTURE_WIRES=1 \
	  $(RUN_OPENROAD) flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1
	convert $(BUILD_DIR)/routed.png -resize 60% -colors 16 doc/images/routed.png

# Worst path of each planned risk group on a placed stage (the trial)
trial-paths: $(BUILD_DIR)/3_3_detail_place.odb
	for stage in 3_1_global_place 3_3_detail_place; do \
	  TRIAL_STAGE=$$stage $(RUN_LAYOUT) flow/trial_paths.tcl > $(LOG_DIR)/trial_paths_$$stage.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/trial_paths_$$stage.log; exit 1; }; \
	  sed -n '1,/^=== /p' $(BUILD_DIR)/reports/trial_paths_$$stage.txt | head -n -1; \
	done

# The grade's scripted ECO stage on its routed database
ifeq ($(LEVEL),pri_1000)
include flow/pri_1000_eco.mk
endif
