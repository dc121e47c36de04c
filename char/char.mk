# ----------------------------------------------------------------------------
# char.mk    flip-flop metastability and synchronizer MTBF
# ----------------------------------------------------------------------------

CHAR_DIR     := $(BUILD)/char
CHAR_TABLE   := $(CHAR_DIR)/metastability.txt
CHAR_CELLS   := --cell sg13g2_sdfrbpq_1:rise,fall,reset --cell sg13g2_dfrbpq_1:rise,fall
CHAR_THREADS ?= 4
MTBF_TABLE   := $(BUILD)/reports/mtbf.txt

.PHONY: metastability char-cases mtbf

# The masters of every synchronizer stage in the layout, at the slow corner
metastability: $(CHAR_TABLE)

$(CHAR_TABLE): char/metastability.py
	python3 char/metastability.py --out $(CHAR_DIR) $(CHAR_CELLS) --threads $(CHAR_THREADS)

# Each bad input must make the characterization fail, and for its own reason
define char_case
	@if python3 char/metastability.py --out $(CHAR_DIR)/cases $(2) > $(CHAR_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(1) passed metastability.py, which must refuse it"; exit 1; \
	elif ! grep -q "$(3)" $(CHAR_DIR)/cases/$(1).log; then \
	  echo "$(1) failed metastability.py for another reason than '$(3)'"; cat $(CHAR_DIR)/cases/$(1).log; exit 1; \
	else \
	  echo "$(1) is refused as it must be"; cat $(CHAR_DIR)/cases/$(1).log; \
	fi
endef

char-cases: char/metastability.py tests/cases/char_no_metastability.sp tests/cases/char_three_points.csv
	@mkdir -p $(CHAR_DIR)/cases
	$(call char_case,char_no_metastability,--netlist tests/cases/char_no_metastability.sp --cell flop_without_latch:rise,never enters metastability)
	$(call char_case,char_three_points,--fit tests/cases/char_three_points.csv,needed for a fit)

# MTBF of every synchronizer from the flop figures and the settling times of
# the routed layout (tools/settle.mk). The bad case is applied to the
# settling table, and the script must refuse the copy first.
mtbf: char-cases $(CHAR_TABLE) $(SETTLE_TABLE) char/mtbf.py tests/cases/mtbf_unknown_stage.sed
	@mkdir -p $(dir $(MTBF_TABLE)) $(CHAR_DIR)/cases
	@sed -f tests/cases/mtbf_unknown_stage.sed $(SETTLE_TABLE) > $(CHAR_DIR)/cases/mtbf_unknown_stage.txt
	@cmp -s $(SETTLE_TABLE) $(CHAR_DIR)/cases/mtbf_unknown_stage.txt && { echo "mtbf_unknown_stage changed nothing"; exit 1; } || true
	@if python3 char/mtbf.py --flops $(CHAR_TABLE) --settle $(CHAR_DIR)/cases/mtbf_unknown_stage.txt \
	     --out $(CHAR_DIR)/cases/mtbf_unknown_stage.out > $(CHAR_DIR)/cases/mtbf_unknown_stage.log 2>&1; then \
	  echo "mtbf_unknown_stage passed mtbf.py, which must refuse it"; exit 1; \
	else \
	  echo "mtbf_unknown_stage is refused as it must be"; cat $(CHAR_DIR)/cases/mtbf_unknown_stage.log; \
	fi
	python3 char/mtbf.py --flops $(CHAR_TABLE) --settle $(SETTLE_TABLE) --out $(MTBF_TABLE)
