# ---------------------------------------------------------------------------
# tools.mk   Tool commands and their settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit and threads
# ---------------------------------------------------------------------------
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        ?= $(PLATFORM_DIR)/lib/NLDM
NUM_CORES      := 4
ROUTE_CORES    := 8
export PLATFORM_DIR LIB_DIR NUM_CORES

SS_LIBS         = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
MACRO_LIBS      = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# ---------------------------------------------------------------------------
# Synthesis: gatesyn
# ---------------------------------------------------------------------------
# $(RUN_SYNTH) FILE_LIST SDC OUT_DIR
SYNTH_SCRIPT    = tools/synth.tcl
RUN_SYNTH       = gatesyn $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Layout: laypnr, which runs the OpenROAD scripts of flow/
# ---------------------------------------------------------------------------
# $(RUN_LAYOUT) SCRIPT
RUN_LAYOUT      = laypnr -threads $(NUM_CORES) -no_init -no_splash -exit
RUN_ROUTE       = laypnr -threads $(ROUTE_CORES) -no_init -no_splash -exit
LAYOUT_HOOKS    = tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Pictures, the floorplan and clock checks and the extraction of the
# hand-off parasitics run in OpenROAD itself, on the DEF.
RUN_OPENROAD    = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# The GDS merge runs in a Python that has KLayout's module.
RUN_KLAYOUT     = $(or $(PYTHON_EXE),python3)

# ---------------------------------------------------------------------------
# Equivalence: eqcheck, placed netlist against the RTL
# ---------------------------------------------------------------------------
# The check runs in the real folder behind build/, with its inputs one folder
# below, as eqcheck refuses paths through links and inputs beside its job.
# Scan is held off (scan_en 0) and the scan outputs, which the RTL ties to
# 0, are taken off both designs. Both clocks are listed, so the rule on
# pulses across clocks is off; crossings are the sign-off's to judge.
EQUIV_DIR       = $(realpath $(BUILD_DIR))/equiv
EQUIV_NETLIST   = $(BUILD_DIR)/3_3_detail_place.v
EQUIV_BUDGET_S  = 3600

$(BUILD_DIR)/equiv/result.json: $(EQUIV_NETLIST) $(BUILD_DIR)/1_synth.v tools/strip_ports.tcl
	rm -rf $(BUILD_DIR)/equiv && mkdir -p $(BUILD_DIR)/equiv/in
	gatesyn ref --top pri $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(BUILD_DIR)/logs/equiv_ref.log 2>&1
	tclsh tools/strip_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	@cp $(SS_LIBS) $(MACRO_LIBS) $(EQUIV_DIR)/in/
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pri'"; \
	  echo "verilog_design2_top: 'pri'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(addprefix 'in/,$(addsuffix ',$(notdir $(SS_LIBS) $(MACRO_LIBS)))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'result.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# ---------------------------------------------------------------------------
# Simulation: poppy, four-state, for the scan shift and X checks
# ---------------------------------------------------------------------------
# $(RUN_SIM) FILES --top TOP compiles and runs at once, starts every
# register at X and exits 1 on $error.
RUN_SIM         = poppy sim --threads $(NUM_CORES) --build-threads $(NUM_CORES) --seed 1

# Netlists run with the kit's cell models, whose specify blocks are left out.
SIM_GATE_LEVEL  = -nospecify

# The RTL's assertions stay in the X check; they are disabled while the
# synchronized reset is still unknown.
SIM_NO_ASSERT   =

# ---------------------------------------------------------------------------
# Versions, for tools/README.rst
# ---------------------------------------------------------------------------
tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
