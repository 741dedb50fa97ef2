# ---------------------------------------------------------------------------
# checks.mk   Checks of the kit-update ECO database
# ---------------------------------------------------------------------------
ECO_DIR        ?= build/pri_eco
FROZEN_DIR     ?= build/pri
KIT_DIR        ?= build/kit
ECO_CHECK_DIR  ?= $(ECO_DIR)/checks
REPLACEMENTS   ?= $(KIT_DIR)/replacements.tsv

FROZEN_DEF      = $(FROZEN_DIR)/5_3_fill.def
ECO_DEF         = $(ECO_DIR)/eco_final.def
BANNED_LIST     = $(KIT_DIR)/banned_cells.txt
ECO_CASES       = $(ECO_CHECK_DIR)/cases
ECO_LOGS        = $(ECO_CHECK_DIR)/logs

ECO_CHECKS      = eco-banned eco-banned-bad eco-changes eco-changes-bad eco-changes-hold-bad eco-macros \
                  eco-macros-bad eco-clock-report eco-slvt-share eco-scan-shift eco-xcheck-netlist

.PHONY: eco-checks $(ECO_CHECKS)

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------
# Every check runs even when an earlier one fails; the target fails if any did.
eco-checks:
	@status=0; failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "ECO CHECKS PASS"; else echo "ECO CHECKS FAIL:$$failed"; fi; \
	exit $$status

# $(call eco_expect,PASS|FAIL,VERDICT,COMMAND,LOG) runs one check and passes
# when it ends with the expected verdict line and exit status.
define eco_expect
	@mkdir -p $(dir $(4))
	@$(3) > $(4) 2>&1; status=$$?; \
	  grep '^$(2) ' $(4); echo "log $(4), exit $$status, expected $(1)"; \
	  if [ $(1) = PASS ]; then [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(4); \
	  else [ $$status -ne 0 ] && grep -q '^$(2) FAIL' $(4); fi
endef

# ---------------------------------------------------------------------------
# Banned cells, instance changes, macros and floorplan
# ---------------------------------------------------------------------------
eco-banned: $(BANNED_LIST)
	python3 scripts/eco_banned.py $(ECO_DEF) $(BANNED_LIST)

# The frozen database and a small copy with one SLVT clock gate must fail;
# the same copy with that gate in LVT must pass.
eco-banned-bad: $(BANNED_LIST)
	python3 tests/cases/eco_banned_bad.py $(FROZEN_DEF) $(BANNED_LIST) $(ECO_CASES)/banned
	$(call eco_expect,FAIL,ECO BANNED CHECK,python3 scripts/eco_banned.py $(FROZEN_DEF) $(BANNED_LIST),$(ECO_LOGS)/banned_frozen.log)
	$(call eco_expect,PASS,ECO BANNED CHECK,python3 scripts/eco_banned.py $(ECO_CASES)/banned/clean.def $(BANNED_LIST),$(ECO_LOGS)/banned_clean.log)
	$(call eco_expect,FAIL,ECO BANNED CHECK,python3 scripts/eco_banned.py $(ECO_CASES)/banned/one_sl_icg.def $(BANNED_LIST),$(ECO_LOGS)/banned_one_sl_icg.log)

eco-changes: $(REPLACEMENTS) $(BANNED_LIST)
	python3 scripts/eco_changes.py $(FROZEN_DEF) $(ECO_DEF) $(REPLACEMENTS) --banned $(BANNED_LIST)

# A frozen copy with 6% of its logic instances resized must fail.
eco-changes-bad: $(REPLACEMENTS) $(BANNED_LIST)
	@mkdir -p $(ECO_CASES)
	python3 tests/cases/eco_changes_bad.py $(FROZEN_DEF) $(REPLACEMENTS) $(ECO_CASES)/resized.def 6
	$(call eco_expect,FAIL,ECO CHANGES CHECK,python3 scripts/eco_changes.py $(FROZEN_DEF) $(ECO_CASES)/resized.def $(REPLACEMENTS) --banned $(BANNED_LIST),$(ECO_LOGS)/changes_resized.log)
	@rm -f $(ECO_CASES)/resized.def

# Swap-only copies of the frozen DEF: the clean one must count every hold
# buffer as swapped and none as resized, and the copy with one of them
# upsized must count that one as resized. The verdict is not asked for,
# because neither copy adds network cells, so both may pass the 5% limit.
eco-changes-hold-bad: $(REPLACEMENTS) $(BANNED_LIST)
	@mkdir -p $(ECO_CASES)/hold $(ECO_LOGS)
	python3 tests/cases/eco_changes_hold_bad.py write $(FROZEN_DEF) $(REPLACEMENTS) $(BANNED_LIST) $(LIB_DIR) $(ECO_CASES)/hold
	@for copy in clean upsized; do \
	  python3 scripts/eco_changes.py $(FROZEN_DEF) $(ECO_CASES)/hold/$$copy.def $(REPLACEMENTS) --banned $(BANNED_LIST) \
	    > $(ECO_LOGS)/changes_hold_$$copy.log 2>&1; echo $$? > $(ECO_LOGS)/changes_hold_$$copy.exit; \
	  grep '^ECO CHANGES CHECK\|^  swapped\|^  resized' $(ECO_LOGS)/changes_hold_$$copy.log || true; \
	done
	python3 tests/cases/eco_changes_hold_bad.py check $(ECO_CASES)/hold $(ECO_LOGS)/changes_hold
	@rm -f $(ECO_CASES)/hold/clean.def $(ECO_CASES)/hold/upsized.def

eco-macros:
	python3 scripts/eco_macros.py $(FROZEN_DEF) $(ECO_DEF)

# A frozen copy with one macro moved by one site must fail.
eco-macros-bad:
	@mkdir -p $(ECO_CASES)
	python3 tests/cases/eco_macros_bad.py $(FROZEN_DEF) $(ECO_CASES)/macro_moved.def macro-site
	$(call eco_expect,FAIL,ECO MACROS CHECK,python3 scripts/eco_macros.py $(FROZEN_DEF) $(ECO_CASES)/macro_moved.def,$(ECO_LOGS)/macros_moved.log)
	@rm -f $(ECO_CASES)/macro_moved.def

# ---------------------------------------------------------------------------
# Clock tree, SLVT share and simulation of the ECO database
# ---------------------------------------------------------------------------
# The clock report of the frozen design, on the ECO's DEF and slow SPEF.
# RESULTS_DIR points at this folder, so that nothing is written under the
# frozen database.
eco-clock-report:
	@mkdir -p $(ECO_LOGS)
	@for file in $(ECO_DEF) $(ECO_DIR)/eco_final_slow.spef; do \
	  [ -f $$file ] || { echo "CLOCK CHECK FAIL missing $$file"; exit 1; }; \
	done
	@RESULTS_DIR=$(ECO_CHECK_DIR) CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(ECO_DIR)/eco_final_slow.spef \
	  $(RUN_OPENROAD) scripts/clock_report.tcl > $(ECO_LOGS)/clock_report.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL\|CHECK\|^  ' $(ECO_LOGS)/clock_report.log; \
	  echo "log $(ECO_LOGS)/clock_report.log, exit $$status"; \
	  [ $$status -eq 0 ] && grep -q '^CLOCK CHECK PASS' $(ECO_LOGS)/clock_report.log

eco-slvt-share:
	tclsh scripts/slvt_share.tcl $(ECO_DEF)

# The ECO keeps the scan chains, so the frozen chain report still holds.
# Each simulation has a folder of its own for the simulated netlist copy.
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SIM_NETLIST=$(ECO_DIR)/eco_final.v \
	  SIM_DIR=$(ECO_CHECK_DIR)/scan_shift SCAN_REPORT=$(FROZEN_DIR)/reports/3_2_scan_chains.txt

eco-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-netlist SIM_NETLIST=$(ECO_DIR)/eco_final.v \
	  SIM_DIR=$(ECO_CHECK_DIR)/xcheck
