# Environment of the ECO stages as flow/pri_1000_eco.mk and tools/tools.mk set it,
# with the inputs copied to /var/cache/holdread/in and 2 threads in place of 4.
H=/var/cache/holdread
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
export LIB_DIR=$PLATFORM_DIR/lib/NLDM
export NUM_CORES=2
export LAYOUT_HOOKS=tools/layout_hooks.tcl
export FUNC_SDC=constraints/pri_1000_func.sdc
export LEVEL_DONT_USE=in/kit/banned_cells.txt
export LEVEL_SET_RC=in/kit/setRC.tcl
export LEVEL_RCX=in/kit/rcx_patterns.rules
export CORE_WIDTH=265.248 CORE_HEIGHT=190.080
export FINAL_STAGE=5_7_eco_fill
export FROZEN_DIR=in KIT_DIR=in/kit
export ECO_INPUT=5_3_fill
export ECO_SET_RC=in/kit/setRC.tcl ECO_RULES=in/kit/rcx_patterns.rules
export ECO_SPEF=in/5_4_extract ECO_REFERENCE=in/5_3_fill.def
export ECO_SETUP_SIGNOFF=1 ECO_SETUP_REROUTE=7 ECO_HOLD_SIGNOFF=1 ECO_HOLD_MARGIN=4
export QT_QPA_PLATFORM=offscreen
export RESULTS_DIR=in
