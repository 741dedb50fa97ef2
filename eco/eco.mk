# ---------------------------------------------------------------------------
# eco.mk   Kit-update ECO on the frozen database, level pri_eco
# ---------------------------------------------------------------------------
ECO_DIR        ?= build/pri_eco
FROZEN_DIR     ?= $(BUILD_DIR)
KIT_DIR        ?= build/kit
ECO_STAMP_DIR   = $(ECO_DIR)/stamps
ECO_LOG_DIR     = $(ECO_DIR)/logs
ECO_COMMON      = $(FLOW_COMMON) eco/common.tcl $(SDC_FILES)
ECO_KIT         = $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/replacements.tsv $(KIT_DIR)/setRC.tcl
ECO_RULES       = $(KIT_DIR)/rcx_patterns.rules
export FROZEN_DIR KIT_DIR

.PHONY: eco eco-swap eco-round1 eco-final eco-gds eco-census eco-rc-table eco-picture eco-signoff-difference

# ---------------------------------------------------------------------------
# Replacement table
# ---------------------------------------------------------------------------
$(KIT_DIR)/replacements.tsv: $(KIT_DIR)/banned_cells.txt eco/replacements.py
	python3 eco/replacements.py $(LIB_DIR) $(KIT_DIR)/banned_cells.txt $@

# Banned instances of the frozen database by function, Vt and size, and
# what their replacement costs. The hold buffers' chains are estimated from
# their FF delays before and after a one-for-one swap to BUFx2.
ECO_CENSUS_DIR = $(ECO_DIR)/census

eco-census: $(KIT_DIR)/replacements.tsv $(FROZEN_DIR)/5_3_fill.odb eco/census.py eco/hold_delays.tcl
	@mkdir -p $(ECO_CENSUS_DIR)
	RESULTS_DIR=$(ECO_CENSUS_DIR) $(RUN_LAYOUT) eco/hold_delays.tcl > $(ECO_CENSUS_DIR)/hold_delays.log 2>&1 \
	  || { tail -20 $(ECO_CENSUS_DIR)/hold_delays.log; exit 1; }
	python3 eco/census.py $(FROZEN_DIR)/5_3_fill.def $(PLATFORM_DIR)/lef $(KIT_DIR)/banned_cells.txt $< \
	  $(ECO_CENSUS_DIR)/hold_delays.txt $(ECO_CENSUS_DIR)/hold_delays_bufx2.txt | tee $(ECO_CENSUS_DIR)/census.txt

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# $(call eco_stage,NAME,SCRIPT,OUTPUT,INPUT FILES,ENVIRONMENT,RUNNER) runs one
# stage in a session of its own. The stamp holds a hash of the inputs'
# content, so a stage runs again only when what it reads has changed.
define eco_stage
$(ECO_STAMP_DIR)/$(1): $(4) $(2) $(ECO_COMMON) $(ECO_KIT) FORCE
	@mkdir -p $(ECO_STAMP_DIR)
	@{ sha256sum $(4) $(2) $(ECO_COMMON) $(ECO_KIT); echo '$(5) $(6) $(PLATFORM_DIR)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(3): $(ECO_STAMP_DIR)/$(1)
	@mkdir -p $(ECO_LOG_DIR)
	RESULTS_DIR=$(ECO_DIR) $(5) $(6) $(2) > $(ECO_LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }
endef

# $(call eco_round,NUMBER,EXTRACTION,REPAIR,ROUTE,FILL,EXTRACT,START) is one
# repair round on the parasitics of stage eEXTRACTION, from the layout START
define eco_round
$$(eval $$(call eco_stage,$(3)_repair,eco/2_repair.tcl,$(3)_repair.odb,$(ECO_DIR)/e$(2)_extract_slow.spef,ECO_INPUT=$(7) ECO_OUTPUT=$(3)_repair ECO_SPEF=$(ECO_DIR)/e$(2)_extract ECO_REFERENCE=$(ECO_DIR)/$(7).def $(ECO_AIMS),$(RUN_LAYOUT)))
$$(eval $$(call eco_stage,$(4)_route,eco/3_route.tcl,$(4)_route.odb,$(ECO_DIR)/$(3)_repair.odb,ECO_INPUT=$(3)_repair ECO_OUTPUT=$(4)_route ECO_REFERENCE=$(ECO_DIR)/$(7).def,$(RUN_ROUTE)))
$$(eval $$(call eco_stage,$(5)_fill,eco/4_fill.tcl,$(5)_fill.odb,$(ECO_DIR)/$(4)_route.odb,ECO_INPUT=$(4)_route ECO_OUTPUT=$(5)_fill,$(RUN_LAYOUT)))
$$(eval $$(call eco_stage,$(6)_extract,eco/5_extract.tcl,$(6)_extract_slow.spef,$(ECO_DIR)/$(5)_fill.odb $(ECO_RULES),ECO_INPUT=$(5)_fill ECO_OUTPUT=$(6)_extract ECO_RULES=$(ECO_RULES) ECO_SET_RC=$(ECO_SET_RC),$(RUN_OPENROAD)))
endef

# The detailed router runs on more threads than the other stages
# ($(RUN_ROUTE)).
# Aims of the repair rounds past each limit, in ps (eco/2_repair.tcl). On
# release 1.0's ECO layout this extraction read sign-off's worst 100 SS
# setup endpoints at most 0.1 ps better than sign-off and the worst 100 FF
# hold endpoints at most 0.5 ps better, so each takes 1 ps. The reroute of
# the first round's changes cost 6.7 ps of setup and no hold, so setup
# takes 7 ps more. Hold keeps 4 ps at FF, the worst FF hold at sign-off of
# the frozen database of releases 1.0 to 2.0.
ECO_AIMS = ECO_SETUP_SIGNOFF=1 ECO_SETUP_REROUTE=7 ECO_HOLD_SIGNOFF=1 ECO_HOLD_MARGIN=4
ECO_SET_RC = $(KIT_DIR)/setRC.tcl

# The swap, legalized and routed without repair, then two repair rounds,
# each on the last extracted parasitics
$(eval $(call eco_stage,e1_swap,eco/1_swap.tcl,e1_swap.odb,$(FROZEN_DIR)/5_3_fill.odb,,$(RUN_LAYOUT)))
$(eval $(call eco_stage,e2_place,eco/2_repair.tcl,e2_place.odb,$(ECO_DIR)/e1_swap.odb,ECO_INPUT=e1_swap ECO_OUTPUT=e2_place,$(RUN_LAYOUT)))
$(eval $(call eco_stage,e3_route,eco/3_route.tcl,e3_route.odb,$(ECO_DIR)/e2_place.odb,ECO_INPUT=e2_place ECO_OUTPUT=e3_route,$(RUN_ROUTE)))
$(eval $(call eco_stage,e4_fill,eco/4_fill.tcl,e4_fill.odb,$(ECO_DIR)/e3_route.odb,ECO_INPUT=e3_route ECO_OUTPUT=e4_fill,$(RUN_LAYOUT)))
$(eval $(call eco_stage,e5_extract,eco/5_extract.tcl,e5_extract_slow.spef,$(ECO_DIR)/e4_fill.odb $(ECO_RULES),ECO_INPUT=e4_fill ECO_OUTPUT=e5_extract ECO_RULES=$(ECO_RULES) ECO_SET_RC=$(ECO_SET_RC),$(RUN_OPENROAD)))
$(eval $(call eco_round,1,5,e6,e7,e8,e9,e4_fill))
$(eval $(call eco_round,2,9,e10,e11,e12,e13,e8_fill))

# ---------------------------------------------------------------------------
# Final files
# ---------------------------------------------------------------------------
# The second round's database and parasitics under the names that
# sign-off and the checks read, and the GDS streamed from its DEF
$(ECO_DIR)/eco_final.def: $(ECO_DIR)/e13_extract_slow.spef
	for suffix in odb def v; do cp $(ECO_DIR)/e12_fill.$$suffix $(ECO_DIR)/eco_final.$$suffix; done
	for corner in slow fast; do cp $(ECO_DIR)/e13_extract_$$corner.spef $(ECO_DIR)/eco_final_$$corner.spef; done

$(ECO_DIR)/eco_final.gds: $(ECO_DIR)/eco_final.def flow/6_1_gds.py
	$(RUN_KLAYOUT) flow/6_1_gds.py $(ECO_DIR)/eco_final.def $@ > $(ECO_LOG_DIR)/eco_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/eco_gds.log; exit 1; }

eco-swap:   $(ECO_DIR)/e1_swap.odb
eco-round1: $(ECO_DIR)/e9_extract_slow.spef
eco-final:  $(ECO_DIR)/eco_final.def
eco-gds:    $(ECO_DIR)/eco_final.gds
eco:        eco-gds

# ---------------------------------------------------------------------------
# Both layouts at both RC sets
# ---------------------------------------------------------------------------
# Each layout (frozen, eco) extracted and timed as the ECO's stages are,
# with the kit's rules (installed) and the kit update's (updated), for the
# FF hold histograms and the clock figures of both RC sets. Sign-off's own
# figures at both sets come from signoff run -D rcx=... (see runs/).
ECO_KIT_RULES_installed = $(PLATFORM_DIR)/rcx_patterns.rules
ECO_KIT_RULES_updated   = $(ECO_RULES)
ECO_KIT_RC_installed    = $(PLATFORM_DIR)/setRC.tcl
ECO_KIT_RC_updated      = $(KIT_DIR)/setRC.tcl
ECO_LAYOUT_frozen       = $(FROZEN_DIR)/5_3_fill.def
ECO_LAYOUT_eco          = $(ECO_DIR)/eco_final.def

$(ECO_DIR)/frozen_%/frozen_timing.txt: $(FROZEN_DIR)/5_3_fill.odb eco/5_extract.tcl $(ECO_RULES)
	$(call rc_timing,frozen,$*,$@)

$(ECO_DIR)/eco_%/eco_timing.txt: $(ECO_DIR)/eco_final.def eco/5_extract.tcl $(ECO_RULES)
	$(call rc_timing,eco,$*,$@)

# $(call rc_timing,LAYOUT,RC,TARGET) extracts, times and reports the clock
define rc_timing
	@mkdir -p $(dir $(3))reports
	ln -sf $(realpath $(ECO_LAYOUT_$(1))) $(dir $(3))$(1).def
	RESULTS_DIR=$(dir $(3)) ECO_INPUT=$(1) ECO_OUTPUT=$(1) ECO_RULES=$(ECO_KIT_RULES_$(2)) ECO_SET_RC=$(ECO_KIT_RC_$(2)) \
	  $(RUN_OPENROAD) eco/5_extract.tcl > $(dir $(3))extract.log 2>&1 || { tail -20 $(dir $(3))extract.log; exit 1; }
	RESULTS_DIR=$(dir $(3)) CLOCK_DEF=$(dir $(3))$(1).def CLOCK_SPEF=$(dir $(3))$(1)_slow.spef \
	  $(RUN_OPENROAD) scripts/clock_report.tcl > $(dir $(3))clock_report.log 2>&1; \
	  grep '^PASS\|^FAIL' $(dir $(3))clock_report.log
	cp $(dir $(3))reports/$(1)_timing.txt $(3)
endef

eco-rc-table: $(foreach layout,frozen eco,$(foreach rc,installed updated,$(ECO_DIR)/$(layout)_$(rc)/$(layout)_timing.txt))
	@for dir in frozen_installed frozen_updated eco_installed eco_updated; do \
	  echo "== $$dir"; head -2 $(ECO_DIR)/$$dir/*_timing.txt; grep '^PASS\|^FAIL' $(ECO_DIR)/$$dir/clock_report.log; done

# doc/images/routed_eco.png, the ECO's final layout with its wires
# The ECO's extraction of its final layout against a sign-off run of it,
# over sign-off's worst 100 endpoints of SS setup and FF hold
ECO_SIGNOFF ?= build/signoff/pri_eco

eco-signoff-difference:
	python3 eco/slack_difference.py $(ECO_DIR)/reports/e13_extract_setup_ends.txt \
	  $(ECO_DIR)/reports/e13_extract_hold_ends.txt $(ECO_SIGNOFF)

eco-picture: $(ECO_DIR)/eco_final.def
	@mkdir -p $(ECO_LOG_DIR)
	PICTURE_DEF=$(ECO_DIR)/eco_final.def PICTURE_PNG=$(ECO_DIR)/routed.png PICTURE_WIRES=1 \
	  $(RUN_OPENROAD) flow/picture.tcl > $(ECO_LOG_DIR)/picture.log 2>&1
	convert $(ECO_DIR)/routed.png -resize 60% -colors 16 doc/images/routed_eco.png
