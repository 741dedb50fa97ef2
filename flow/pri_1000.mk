# ---------------------------------------------------------------------------
# pri_1000.mk   Settings of the speed grade pri_1000 (make LEVEL=pri_1000)
# ---------------------------------------------------------------------------
# The grade runs the flow of pri from synthesis to GDS at 1000 MHz on the
# updated kit that make kit derives: its banned list is dont_use in
# synthesis and in every layout step, placement RC takes M1 to M7
# capacitance times 1.12, and extraction takes the updated rules.
BUILD_DIR       = build/pri_1000
FUNC_SDC        = constraints/pri_1000_func.sdc
SDC_FILES       = constraints/pri_1000.sdc $(FUNC_SDC) constraints/pri_1000_shift.sdc

GRADE_KIT_DIR   = build/kit
LEVEL_INPUTS    = $(GRADE_KIT_DIR)/banned_cells.txt $(GRADE_KIT_DIR)/setRC.tcl $(GRADE_KIT_DIR)/rcx_patterns.rules
LEVEL_DONT_USE  = $(GRADE_KIT_DIR)/banned_cells.txt
LEVEL_SET_RC    = $(GRADE_KIT_DIR)/setRC.tcl
LEVEL_RCX       = $(GRADE_KIT_DIR)/rcx_patterns.rules

# Outline, fixed at the grade's RTL freeze: the trial sized the core from
# the grade's synthesized area (14,168.3 um2 of cells, 11,938.1 um2 of
# macros) at 52% starting utilization, 1.4 to 1, rounded to 8 sites and 8
# rows (CORE_UTILIZATION = 52 in place of these two lines does the same).
# Die 269.568 x 194.400 um.
CORE_WIDTH      = 265.248
CORE_HEIGHT     = 190.080

# The final database is the ECO stage's (flow/pri_1000_eco.mk), which fixes
# the last violations of the routed layout. Its aims past each limit, in
# ps, as eco/2_repair.tcl takes them. On the grade's 5_3_fill of release
# 2.0 the ECO's extraction read sign-off's worst 100 SS setup endpoints at
# most 0.4 ps better and the worst 100 FF hold endpoints at most 0.2 ps
# better than sign-off (eco/slack_difference.py), so each takes 1 ps.
# Setup keeps the kit-update ECO's measured 7 ps for a reroute, and hold
# keeps 4 ps at FF, as the kit-update ECO does.
FINAL_STAGE     = 5_7_eco_fill
GRADE_ECO_AIMS  = ECO_SETUP_SIGNOFF=1 ECO_SETUP_REROUTE=7 ECO_HOLD_SIGNOFF=1 ECO_HOLD_MARGIN=4

# The floorplan check holds the core to it
CHECK_CORE      = $(CORE_WIDTH) $(CORE_HEIGHT)

LEVEL_SETTINGS  = LEVEL=pri_1000 CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)
export FUNC_SDC LEVEL_DONT_USE LEVEL_SET_RC LEVEL_RCX CORE_WIDTH CORE_HEIGHT
