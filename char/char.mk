# ----------------------------------------------------------------------------
# char.mk    flip-flop metastability and synchronizer MTBF
# ----------------------------------------------------------------------------

CHAR_DIR     := $(BUILD)/char
CHAR_TABLE   := $(CHAR_DIR)/metastability.txt
CHAR_CELLS   := --cell sg13g2_sdfrbpq_1:rise,fall,reset --cell sg13g2_dfrbpq_1:rise,fall
CHAR_THREADS ?= 4
MTBF_TABLE   := $(BUILD)/reports/mtbf.txt

WIRE_DIR        := $(CHAR_DIR)/wire
WIRE_TABLE      := $(WIRE_DIR)/wires.txt
WIRE_CHAR_TABLE := $(WIRE_DIR)/metastability.txt

.PHONY: metastability char-cases wire-cases mtbf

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

# ----------------------------------------------------------------------------
# Wire between stages
# ----------------------------------------------------------------------------

# The RC network on each first stage's Q, from the same SPEF copy that the
# settling times were timed with
$(WIRE_TABLE): char/wire.py char/mtbf.py $(SETTLE_TABLE)
	python3 char/wire.py --spef $(SETTLE_SPEF) --settle $(SETTLE_TABLE) --out $(WIRE_DIR)

$(WIRE_CHAR_TABLE): char/metastability.py $(WIRE_TABLE)
	python3 char/metastability.py --out $(WIRE_DIR) --jobs $(WIRE_DIR)/jobs.txt --threads $(CHAR_THREADS)

# A missing SPEF and one without the net of a first stage must both stop
# the wire script
define wire_case
	@if python3 char/wire.py --spef $(2) --settle $(SETTLE_TABLE) --out $(CHAR_DIR)/cases/$(1) \
	     > $(CHAR_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(1) passed wire.py, which must refuse it"; exit 1; \
	elif ! grep -q "$(3)" $(CHAR_DIR)/cases/$(1).log; then \
	  echo "$(1) failed wire.py for another reason than '$(3)'"; cat $(CHAR_DIR)/cases/$(1).log; exit 1; \
	else \
	  echo "$(1) is refused as it must be"; cat $(CHAR_DIR)/cases/$(1).log; \
	fi
endef

wire-cases: char/wire.py $(SETTLE_TABLE) tests/cases/mtbf_wire_removed.awk
	@mkdir -p $(CHAR_DIR)/cases
	@rm -f $(CHAR_DIR)/cases/mtbf_no_spef.spef
	awk -f tests/cases/mtbf_wire_removed.awk $(SETTLE_SPEF) > $(CHAR_DIR)/cases/mtbf_wire_removed.spef
	@cmp -s $(SETTLE_SPEF) $(CHAR_DIR)/cases/mtbf_wire_removed.spef && { echo "mtbf_wire_removed changed nothing"; exit 1; } || true
	$(call wire_case,mtbf_no_spef,$(CHAR_DIR)/cases/mtbf_no_spef.spef,no SPEF file)
	$(call wire_case,mtbf_wire_removed,$(CHAR_DIR)/cases/mtbf_wire_removed.spef,no net driven by u_core.u_resets.u_sync_core_dp.stage1)

# ----------------------------------------------------------------------------
# MTBF
# ----------------------------------------------------------------------------

# MTBF of every synchronizer from the flop figures, with and without the
# wire, and the settling times of the routed layout (tools/settle.mk). The
# bad case is applied to the settling table, and the script must refuse the
# copy first.
mtbf: char-cases wire-cases settle-cases $(CHAR_TABLE) $(WIRE_CHAR_TABLE) $(SETTLE_TABLE) char/mtbf.py tests/cases/mtbf_unknown_stage.sed
	@mkdir -p $(dir $(MTBF_TABLE)) $(CHAR_DIR)/cases
	@sed -f tests/cases/mtbf_unknown_stage.sed $(SETTLE_TABLE) > $(CHAR_DIR)/cases/mtbf_unknown_stage.txt
	@cmp -s $(SETTLE_TABLE) $(CHAR_DIR)/cases/mtbf_unknown_stage.txt && { echo "mtbf_unknown_stage changed nothing"; exit 1; } || true
	@if python3 char/mtbf.py --flops $(CHAR_TABLE) --wire-flops $(WIRE_CHAR_TABLE) --wires $(WIRE_TABLE) \
	     --settle $(CHAR_DIR)/cases/mtbf_unknown_stage.txt \
	     --out $(CHAR_DIR)/cases/mtbf_unknown_stage.out > $(CHAR_DIR)/cases/mtbf_unknown_stage.log 2>&1; then \
	  echo "mtbf_unknown_stage passed mtbf.py, which must refuse it"; exit 1; \
	else \
	  echo "mtbf_unknown_stage is refused as it must be"; cat $(CHAR_DIR)/cases/mtbf_unknown_stage.log; \
	fi
	python3 char/mtbf.py --flops $(CHAR_TABLE) --wire-flops $(WIRE_CHAR_TABLE) --wires $(WIRE_TABLE) \
	  --settle $(SETTLE_TABLE) --out $(MTBF_TABLE)
