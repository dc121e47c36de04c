# ----------------------------------------------------------------------------
# names.mk    team tools kept inside tools/
# ----------------------------------------------------------------------------

NAMES_DIR   := $(BUILD)/names
NAMES_CASES := $(wildcard tests/cases/names_*.sed)

.PHONY: check-names

# Each bad case edits flow/eco.tcl in a copy of the checkout, which must fail
check-names: tools/check_names.py $(NAMES_CASES)
	@for case in $(NAMES_CASES); do \
	  name=$$(basename $$case .sed); \
	  rm -rf $(NAMES_DIR)/$$name; mkdir -p $(NAMES_DIR)/$$name; \
	  git ls-files -z | xargs -0 cp --parents -t $(NAMES_DIR)/$$name || exit 1; \
	  sed -i -f $$case $(NAMES_DIR)/$$name/flow/eco.tcl; \
	  cmp -s flow/eco.tcl $(NAMES_DIR)/$$name/flow/eco.tcl && { echo "names: $$name changed nothing"; exit 1; }; \
	  if python3 tools/check_names.py $(NAMES_DIR)/$$name > $(NAMES_DIR)/$$name.log 2>&1; then \
	    echo "names: $$name passed the check, which must fail it"; exit 1; \
	  else \
	    echo "names: $$name fails the check as it must"; grep -h "^  \|^FAIL" $(NAMES_DIR)/$$name.log | head -3; \
	  fi; \
	done
	@python3 tools/check_names.py .
