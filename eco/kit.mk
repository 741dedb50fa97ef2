# ---------------------------------------------------------------------------
# kit.mk   Derived kit of the kit update and its checks
# ---------------------------------------------------------------------------
KIT_DIR        ?= build/kit
KIT_BAD_DIR     = build/kit-bad
KIT_FILES       = $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_SCRIPT      = python3 eco/derive_kit.py
KIT_ARGS        = --platform $(PLATFORM_DIR) --lib-dir $(LIB_DIR) --flow-common flow/common.tcl --jobs $(NUM_CORES)

.PHONY: kit kit-check kit-bad

# ---------------------------------------------------------------------------
# Derived kit
# ---------------------------------------------------------------------------
# make kit derives the banned list, setRC.tcl and rcx_patterns.rules from
# the installed kit on every call. Each is rewritten only when its content
# changes, so the stages that hash them do not run again for nothing. A
# stage that reads a missing kit file has it derived the same way.
define derive_kit
	$(KIT_SCRIPT) derive $(KIT_DIR) $(KIT_ARGS)
	$(KIT_SCRIPT) check $(KIT_DIR) $(KIT_ARGS)
endef

kit:
	$(derive_kit)

$(KIT_FILES) &:
	$(derive_kit)

kit-check:
	$(KIT_SCRIPT) check $(KIT_DIR) $(KIT_ARGS)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# $(call kit_must_fail,CASE,EXPECTED,ALLOWED) passes when the check exits
# non-zero on the case's folder, prints every EXPECTED reason, and each of
# its FAIL lines matches ALLOWED.
define kit_must_fail
	@$(KIT_SCRIPT) check $(KIT_BAD_DIR)/$(1) $(KIT_ARGS) > $(KIT_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	  grep '^KIT CHECK' $(KIT_BAD_DIR)/$(1).log; \
	  echo "kit-bad $(1): exit $$status, log $(KIT_BAD_DIR)/$(1).log"; \
	  [ $$status -ne 0 ] || exit 1; \
	  for reason in $(2); do grep -Eq "^KIT CHECK FAIL $$reason" $(KIT_BAD_DIR)/$(1).log || { echo "missing reason: $$reason"; exit 1; }; done; \
	  ! grep '^KIT CHECK FAIL' $(KIT_BAD_DIR)/$(1).log | grep -Ev '^KIT CHECK FAIL ($(3))'
endef

KIT_UNSCALED_REASONS = 'setRC.tcl: 9 of 9 capacitances' 'rcx_patterns.rules: [0-9]+ of [0-9]+ capacitances'
KIT_NO_GATES_REASONS = $(foreach size,x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC,'banned_cells.txt: missing ICG$(size)_ASAP7_75t_SL ')

# The unscaled copy must fail on its RC files only, and the list without
# the SLVT clock gates on exactly those ten cells.
kit-bad: kit
	@rm -rf $(KIT_BAD_DIR) && mkdir -p $(KIT_BAD_DIR)
	python3 tests/cases/kit_unscaled.py $(PLATFORM_DIR) $(KIT_DIR) $(KIT_BAD_DIR)/unscaled
	$(call kit_must_fail,unscaled,$(KIT_UNSCALED_REASONS),setRC.tcl|rcx_patterns.rules)
	python3 tests/cases/kit_no_sl_gates.py $(KIT_DIR) $(KIT_BAD_DIR)/no_sl_gates
	$(call kit_must_fail,no_sl_gates,$(KIT_NO_GATES_REASONS),banned_cells.txt: missing ICG\w+_ASAP7_75t_SL )
