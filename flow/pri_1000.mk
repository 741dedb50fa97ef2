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

LEVEL_SETTINGS  = LEVEL=pri_1000 CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)
export FUNC_SDC LEVEL_DONT_USE LEVEL_SET_RC LEVEL_RCX CORE_WIDTH CORE_HEIGHT
