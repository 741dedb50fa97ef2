# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of pri
# ---------------------------------------------------------------------------
.DEFAULT_GOAL := help

include flow/flow.mk
-include model/model.mk
-include flow/views.mk
-include eco/kit.mk
-include eco/eco.mk
-include eco/checks.mk

SIGNOFF_CONFIG  = signoff/pri.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_FLAGS  ?= --record

.PHONY: help test bench mutants early layouts signoff release scan-shift scan-shift-bad xcheck xcheck-bad \
        xcheck-netlist

help:
	@echo "make test      checks run on every landing (bench, mutants, flow to placement, equivalence, early sign-off, floorplan, scan shift and X checks)"
	@echo "make bench     sign-off's lock, design and bench checks"
	@echo "make model     protocol model checks (outside CI)"
	@echo "make place     synthesis to detailed placement under build/pri"
	@echo "make scan-shift shift test of every scan chain of SIM_NETLIST, the placed netlist by default"
	@echo "make xcheck    no unknown control output after reset, on the RTL (xcheck-netlist on SIM_NETLIST)"
	@echo "make eco       the kit-update ECO on the frozen layout, under build/pri_eco"
	@echo "make LEVEL=pri_1000 place   the same for the speed grade, under build/pri_1000"
	@echo "make grade-early the speed grade's early sign-off on its placed design"
	@echo "make signoff   the three levels from a clean checkout to GDS, their own checks, then the whole sign-off of each"
	@echo "make release   make signoff with the release bars, then the hand-off views of the three levels and their checks"

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
test:
	bash scripts/run_tests.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The three levels from the sources: the frozen layout to GDS and
# parasitics, the kit-update ECO on it and the speed grade pri_1000 to GDS,
# the project's own checks on each, then the whole sign-off run of each
# level, which writes its main figures to runs/signoff.csv (commit that
# file after the run). Every piece runs even when an earlier one fails. The
# target fails if any did, except an own check whose miss stands in
# signoff/pending under its key (a key without a colon, such as eco_changes,
# or pri_1000_clock_report for the grade).
OWN_CHECKS_PRI = clock-report slvt-share xcheck
OWN_CHECKS_ECO = eco-banned eco-changes eco-macros eco-clock-report eco-slvt-share eco-scan-shift eco-xcheck-netlist
OWN_CHECKS_GRADE = grade-clock-report grade-slvt-share grade-banned grade-floorplan grade-scan-shift \
                 grade-xcheck-netlist

# The layouts: pri and its ECO level in one make, the grade in another,
# side by side once the derived kit is in place. Every flow step keeps its
# pinned thread count (tools/tools.mk), so each layout repeats exactly
# whether the two run together or alone. Each make writes its own log,
# printed when both have ended.
LEVEL_LOGS = build/logs
layouts: $(KIT_FILES)
	@mkdir -p $(LEVEL_LOGS); status=0; \
	$(MAKE) --no-print-directory gds spef eco-gds eco-final > $(LEVEL_LOGS)/layouts_pri.log 2>&1 & pri=$$!; \
	$(MAKE) --no-print-directory grade-final > $(LEVEL_LOGS)/layouts_pri_1000.log 2>&1 & grade=$$!; \
	wait $$pri || { echo "make layouts: pri and pri_eco failed"; status=1; }; \
	wait $$grade || { echo "make layouts: pri_1000 failed"; status=1; }; \
	cat $(LEVEL_LOGS)/layouts_pri.log $(LEVEL_LOGS)/layouts_pri_1000.log; \
	echo "make layouts: exit $$status"; exit $$status

# The whole sign-offs run one after the other: three at once ran out of
# the machine's 47 GB (runs/, Release 2.0).
SIGNOFF_LEVELS = pri:$(SIGNOFF_CONFIG) pri_eco:signoff/pri_eco.toml pri_1000:signoff/pri_1000.toml

signoff: layouts
	@status=0; \
	run() { key=$$1; shift; "$$@" && return 0; \
	  if grep -q "^$$key " signoff/pending; then echo "make signoff: $$key fails, listed in signoff/pending"; \
	  else status=1; fi; }; \
	echo "make signoff: own checks from $$(date -u +%H:%M:%S)"; \
	for check in $(OWN_CHECKS_PRI); do run $$(echo $$check | tr - _) $(MAKE) $$check; done; \
	run scan_shift $(MAKE) scan-shift xcheck-netlist SIM_NETLIST=$(BUILD_DIR)/5_3_fill.v; \
	for check in $(OWN_CHECKS_ECO); do run $$(echo $$check | tr - _) $(MAKE) $$check; done; \
	for check in $(OWN_CHECKS_GRADE); do run pri_1000_$$(echo $${check#grade-} | tr - _) $(MAKE) $$check; done; \
	echo "make signoff: whole sign-offs from $$(date -u +%H:%M:%S)"; \
	for item in $(SIGNOFF_LEVELS); do level=$${item%%:*}; config=$${item#*:}; \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	  echo "make signoff: $$level ended at $$(date -u +%H:%M:%S)"; done; \
	echo "make signoff: exit $$status at $$(date -u +%H:%M:%S)"; exit $$status

# Release: the same run with the release bars, under which an open item of
# sign-off fails and the figures are compared with runs/signoff.csv, which
# a release run may not write. Then the hand-off views of the three levels,
# side by side, their checks against this sign-off, the pin order of pri and
# pri_eco compared in full and that of pri and pri_1000 by edge, order and
# layer. A failing views check is treated as an own check: listed under its
# key in signoff/pending, it is reported and does not fail the target.
release:
	@status=0; \
	run() { key=$$1; shift; "$$@" && return 0; \
	  if grep -q "^$$key " signoff/pending; then echo "make release: $$key fails, listed in signoff/pending"; \
	  else status=1; fi; }; \
	echo "make release: start at $$(date -u +%H:%M:%S)"; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	echo "make release: views from $$(date -u +%H:%M:%S)"; \
	mkdir -p $(LEVEL_LOGS); pids=""; \
	for level in pri pri_eco pri_1000; do \
	  $(MAKE) -j4 views VIEWS_LEVEL=$$level > $(LEVEL_LOGS)/views_$$level.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in pri pri_eco pri_1000; do cat $(LEVEL_LOGS)/views_$$level.log; done; \
	for level in pri pri_eco pri_1000; do \
	  run views_check_$$level $(MAKE) -j4 views-check VIEWS_LEVEL=$$level; \
	done; \
	$(MAKE) pin-order-compare || status=1; \
	$(MAKE) pin-order-compare-grade || status=1; \
	echo "make release: exit $$status at $$(date -u +%H:%M:%S)"; exit $$status

# ---------------------------------------------------------------------------
# Speed grade pri_1000
# ---------------------------------------------------------------------------
# The grade's layout is built by the same flow with LEVEL=pri_1000, into
# build/pri_1000. Its own checks are pri's, on its databases, with the
# zero-banned check of the updated kit and the floorplan check held to its
# fixed outline.
GRADE           = $(MAKE) --no-print-directory LEVEL=pri_1000
GRADE_DIR       = build/pri_1000
GRADE_FINAL     = $(GRADE_DIR)/5_7_eco_fill

.PHONY: grade-place grade-final grade-early grade-bench grade-picture $(OWN_CHECKS_GRADE)

grade-place:
	$(GRADE) place

grade-final:
	$(GRADE) gds spef

grade-early:
	$(GRADE) place
	signoff run signoff/pri_1000.toml --early $(GRADE_DIR)/3_3_detail_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early-grade

grade-bench:
	signoff run signoff/pri_1000.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench-grade

# doc/images/routed_pri_1000.png, the grade's final layout with its wires
grade-picture:
	$(GRADE) $(GRADE_FINAL).odb
	@mkdir -p $(GRADE_DIR)/logs
	PICTURE_DEF=$(GRADE_FINAL).def PICTURE_PNG=$(GRADE_DIR)/routed.png PICTURE_WIRES=1 \
	  $(RUN_OPENROAD) flow/picture.tcl > $(GRADE_DIR)/logs/picture_routed.log 2>&1
	convert $(GRADE_DIR)/routed.png -resize 60% -colors 16 doc/images/routed_pri_1000.png

grade-clock-report:
	$(GRADE) clock-report

grade-slvt-share:
	$(GRADE) slvt-share

grade-banned: build/kit/banned_cells.txt
	python3 scripts/eco_banned.py $(GRADE_FINAL).def build/kit/banned_cells.txt

grade-floorplan:
	$(GRADE) check-floorplan

grade-scan-shift:
	$(MAKE) --no-print-directory scan-shift SIM_NETLIST=$(GRADE_FINAL).v SIM_DIR=build/sim/pri_1000/scan_shift \
	  SCAN_REPORT=$(GRADE_DIR)/reports/3_2_scan_chains.txt

grade-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist SIM_NETLIST=$(GRADE_FINAL).v SIM_DIR=build/sim/pri_1000/xcheck

early: $(BUILD_DIR)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_3_detail_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# ---------------------------------------------------------------------------
# Simulation checks
# ---------------------------------------------------------------------------
SIM_DIR         = build/sim
SIM_NETLIST    ?= $(BUILD_DIR)/3_3_detail_place.v
SCAN_REPORT    ?= $(BUILD_DIR)/reports/3_2_scan_chains.txt
DESIGN_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS    = $(wildcard tb/macros/*.v)
CELL_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
GATE_MODELS     = $(SIM_GATE_LEVEL) $(CELL_MODELS) $(MACRO_MODELS)
RTL_MODELS      = $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(MACRO_MODELS)

# $(call simulate,FILES,LOG,VERDICT,PASS|FAIL) runs one simulation and
# passes when it ends with the expected verdict line and exit status.
define simulate
	@mkdir -p $(dir $(2))
	@$(RUN_SIM) $(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^chain |edges checked|is [xz] at|$(3) ' $(2) | head -40; \
	  echo "log $(2), exit $$status"; \
	  if [ $(4) = PASS ]; then [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2); \
	  else [ $$status -ne 0 ] && grep -q '^$(3) FAIL' $(2); fi
endef

# The kit models RVT cells only. LVT and SLVT cells have the same function,
# so the simulated copy of a netlist names their RVT twins.
$(SIM_DIR)/netlist.v: $(SIM_NETLIST) FORCE
	@mkdir -p $(SIM_DIR)
	sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(SIM_NETLIST) > $@

scan-shift: $(SIM_DIR)/netlist.v $(SCAN_REPORT)
	$(call simulate,tests/scan_shift_tb.sv $< $(GATE_MODELS) --top scan_shift_tb +chains=$(SCAN_REPORT),$(SIM_DIR)/scan_shift.log,SCAN SHIFT,PASS)

# The shift test must fail on a netlist with one chain cut.
scan-shift-bad: $(SIM_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SIM_DIR)/scan_bad
	tclsh tests/cases/scan_bad_netlist.tcl $(SIM_NETLIST) $(SCAN_REPORT) $(SIM_DIR)/scan_bad/cut.v 7
	sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(SIM_DIR)/scan_bad/cut.v > $(SIM_DIR)/scan_bad/netlist.v
	$(call simulate,tests/scan_shift_tb.sv $(SIM_DIR)/scan_bad/netlist.v $(GATE_MODELS) --top scan_shift_tb +chains=$(SCAN_REPORT),$(SIM_DIR)/scan_shift_bad.log,SCAN SHIFT,FAIL)

xcheck:
	$(call simulate,$(SIM_NO_ASSERT) $(DESIGN_FILES) $(RTL_MODELS) tests/xcheck_tb.sv --top xcheck_tb,$(SIM_DIR)/xcheck.log,X CHECK,PASS)

xcheck-netlist: $(SIM_DIR)/netlist.v
	$(call simulate,$< $(GATE_MODELS) tests/xcheck_tb.sv --top xcheck_tb,$(SIM_DIR)/xcheck_netlist.log,X CHECK,PASS)

# The X check must fail on an RTL copy in which one control register has
# no reset.
xcheck-bad:
	tclsh tests/cases/xcheck_bad_rtl.tcl design.json $(SIM_DIR)/xcheck_bad
	$(call simulate,$(SIM_NO_ASSERT) -f $(SIM_DIR)/xcheck_bad/rtl.f $(RTL_MODELS) tests/xcheck_tb.sv --top xcheck_tb,$(SIM_DIR)/xcheck_bad.log,X CHECK,FAIL)
