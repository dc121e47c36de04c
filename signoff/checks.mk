# ----------------------------------------------------------------------------
# checks.mk    the project's own physical checks
# ----------------------------------------------------------------------------

CHECK_DIR      := $(BUILD)/checks
CHECK_FLOW     := $(BUILD)/flow
CHECK_DEF      ?= $(CHECK_FLOW)/jb2_chip.route.def
# A metal-only release was placed as its base
CHECK_PLACED   ?= $(if $(ECO_BASE),$(BUILD)/base/build/flow/jb2_chip.place.def,$(CHECK_FLOW)/jb2_chip.place.def)
CHECK_IR       ?= $(BUILD)/signoff-ir/ir
CHECK_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECK_OPENROAD := openroad -exit -no_splash -threads 4
CHECK_ENV      := FLOW_BUILD=$(CHECK_FLOW) THREADS=4

.PHONY: checks check-utilization check-clock check-em check-trunk check-sources check-spares check-masks hold-buffers

# A check that passed leaves NAME.done, which stands until its input files
# or the content stamp of its scripts and cases change
CHECK_SCRIPTS := flow/common.tcl flow/settings.tcl
CHECK_VERDICT  = @grep -h "^PASS\|^FAIL" $(1)

checks: check-utilization check-clock check-em check-trunk check-sources check-spares check-sram-power $(if $(ECO_BASE),check-masks)

# One check on one input: its log, and its PASS or FAIL line
define run_check
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) $(2) $(CHECK_OPENROAD) signoff/checks/$(1).tcl > $(CHECK_DIR)/$(3).log 2>&1; \
	  status=$$?; grep -h "^PASS\|^FAIL" $(CHECK_DIR)/$(3).log || tail -5 $(CHECK_DIR)/$(3).log; exit $$status
endef

# A bad input must fail its check. Bad inputs run first, so that the
# check's own verdict is the last word of its rule.
define refuse_check
	@mkdir -p $(CHECK_DIR)
	@if $(CHECK_ENV) $(2) $(CHECK_OPENROAD) signoff/checks/$(1).tcl > $(CHECK_DIR)/$(3).log 2>&1; then \
	  echo "$(3) passed $(1), which must fail it"; exit 1; \
	else \
	  echo "$(3) fails $(1) as it must"; grep -h "^FAIL" $(CHECK_DIR)/$(3).log; \
	fi
endef

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

UTILIZATION_CASES := $(wildcard tests/cases/utilization_*.sed)
# The layout of a metal-only release starts from its base's netlist
CHECK_NETLIST     := $(if $(ECO_BASE),$(BUILD)/base/build/synth/jb2_chip.v,$(BUILD)/synth/jb2_chip.v)
UTILIZATION_ENV   := $(CHECK_ENV) FLOW_NETLIST=$(CHECK_NETLIST)

STAMP_FILES_check_utilization := signoff/checks/utilization.tcl $(CHECK_SCRIPTS) $(UTILIZATION_CASES)

check-utilization: $(CHECK_DIR)/utilization.done
	@grep -h "^  \|^PASS\|^FAIL" $(CHECK_DIR)/utilization.log

$(CHECK_DIR)/utilization.done: $(CHECK_DEF) $(CHECK_NETLIST) $(STAMP_DIR)/check_utilization.md5
	@rm -f $@
	@mkdir -p $(CHECK_DIR); for case in $(UTILIZATION_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(CHECK_DEF) > $(CHECK_DIR)/$$name.def || exit 1; \
	  if $(UTILIZATION_ENV) CHECK_DEF=$(CHECK_DIR)/$$name.def $(CHECK_OPENROAD) signoff/checks/utilization.tcl \
	       > $(CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed utilization, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails utilization as it must"; grep -h "^FAIL" $(CHECK_DIR)/$$name.log; \
	  fi; \
	done
	@$(UTILIZATION_ENV) CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) signoff/checks/utilization.tcl \
	  > $(CHECK_DIR)/utilization.log 2>&1 || \
	  { grep -h "^  \|^PASS\|^FAIL" $(CHECK_DIR)/utilization.log || tail -5 $(CHECK_DIR)/utilization.log; exit 1; }
	@date -u > $@

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

STAMP_FILES_check_clock := signoff/checks/clock.tcl $(CHECK_SCRIPTS)

check-clock: $(CHECK_DIR)/clock.done
	$(call CHECK_VERDICT,$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_$(corner).log))

$(CHECK_DIR)/clock.done: $(CHECK_DEF) $(CHECK_PLACED) $(STAMP_DIR)/check_clock.md5
	@rm -f $@
	$(call refuse_check,clock,CHECK_DEF=$(CHECK_PLACED) CHECK_CORNER=slow_1p08V_125C,clock_placed_without_tree)
	@mkdir -p $(CHECK_DIR); failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner $(CHECK_OPENROAD) signoff/checks/clock.tcl \
	    > $(CHECK_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  grep -h "^PASS\|^FAIL" $(CHECK_DIR)/clock_$$corner.log || tail -3 $(CHECK_DIR)/clock_$$corner.log; \
	done; exit $$failed
	@date -u > $@

# ----------------------------------------------------------------------------
# Supply electromigration
# ----------------------------------------------------------------------------

# The segment currents come from the sign-off IR run of the same layout
EM_CASES := $(wildcard tests/cases/em_*.sed)

STAMP_FILES_check_em := signoff/checks/em.py $(EM_CASES)

check-em: $(CHECK_DIR)/em.done
	$(call CHECK_VERDICT,$(CHECK_DIR)/em.log)

$(CHECK_DIR)/em.done: $(CHECK_DEF) $(CHECK_IR)/VDD.current.csv $(CHECK_IR)/VSS.current.csv $(STAMP_DIR)/check_em.md5
	@rm -f $@
	@mkdir -p $(CHECK_DIR); for case in $(EM_CASES); do \
	  name=$$(basename $$case .sed); \
	  mkdir -p $(CHECK_DIR)/$$name; \
	  sed -f $$case $(CHECK_IR)/VDD.current.csv > $(CHECK_DIR)/$$name/VDD.current.csv || exit 1; \
	  cp $(CHECK_IR)/VSS.current.csv $(CHECK_DIR)/$$name/; \
	  if $(CHECK_OPENROAD) -python signoff/checks/em.py $(CHECK_DEF) $(CHECK_DIR)/$$name > $(CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed em, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails em as it must"; grep -h "^FAIL" $(CHECK_DIR)/$$name.log; \
	  fi; \
	done
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_OPENROAD) -python signoff/checks/em.py $(CHECK_DEF) $(CHECK_IR) > $(CHECK_DIR)/em.log 2>&1; \
	  status=$$?; grep -h "^  \|^PASS\|^FAIL" $(CHECK_DIR)/em.log || tail -5 $(CHECK_DIR)/em.log; exit $$status
	@date -u > $@

# ----------------------------------------------------------------------------
# Clock trunk current
# ----------------------------------------------------------------------------

STAMP_FILES_check_trunk := signoff/checks/trunk.tcl $(CHECK_SCRIPTS)

check-trunk: $(CHECK_DIR)/trunk.done
	$(call CHECK_VERDICT,$(CHECK_DIR)/trunk.log)

$(CHECK_DIR)/trunk.done: $(CHECK_DEF) $(CHECK_PLACED) $(STAMP_DIR)/check_trunk.md5
	@rm -f $@
	$(call refuse_check,trunk,CHECK_DEF=$(CHECK_PLACED),trunk_placed_without_tree)
	$(call run_check,trunk,CHECK_DEF=$(CHECK_DEF),trunk)
	@date -u > $@

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

SOURCES_REPORT := $(CHECK_FLOW)/reports/power_sources.toml
SOURCES_CASES  := $(wildcard tests/cases/sources_*.sed)

STAMP_FILES_check_sources := signoff/checks/sources.sh signoff/$(TOP).toml $(SOURCES_CASES)

check-sources: $(CHECK_DIR)/sources.done
	$(call CHECK_VERDICT,$(CHECK_DIR)/sources.log)

$(CHECK_DIR)/sources.done: $(SOURCES_REPORT) $(STAMP_DIR)/check_sources.md5
	@rm -f $@
	@mkdir -p $(CHECK_DIR); for case in $(SOURCES_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(SOURCES_REPORT) > $(CHECK_DIR)/$$name.toml || exit 1; \
	  if signoff/checks/sources.sh signoff/$(TOP).toml $(CHECK_DIR)/$$name.toml > $(CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed sources, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails sources as it must"; grep -h "^FAIL" $(CHECK_DIR)/$$name.log; \
	  fi; \
	done
	@signoff/checks/sources.sh signoff/$(TOP).toml $(SOURCES_REPORT) > $(CHECK_DIR)/sources.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/sources.log; exit $$status
	@date -u > $@

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# A report, not a check: each hold buffer of the routed design with the
# modes that need it at the fast and slow corners, the kind of path it
# delays and the stage that inserted it
HOLD_SPEF      ?= $(BUILD)/signoff/$(TOP)/parasitics/fast_1p32V_m40C.spef
HOLD_SPEF_SLOW ?= $(dir $(HOLD_SPEF))slow_1p08V_125C.spef

hold-buffers: $(CHECK_DEF) $(HOLD_SPEF) $(HOLD_SPEF_SLOW) flow/report_hold_buffers.tcl
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) CHECK_DEF=$(CHECK_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_SPEF_SLOW=$(HOLD_SPEF_SLOW) \
	  HOLD_REPORT=$(CHECK_DIR)/hold_buffers.txt \
	  $(CHECK_OPENROAD) flow/report_hold_buffers.tcl > $(CHECK_DIR)/hold_buffers.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/hold_buffers.log; exit 1; }
	@sed -n '1,/^buffer /p' $(CHECK_DIR)/hold_buffers.txt | sed '$$d'

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare of the spares stage's list keeps its master and place in the
# final layout. The table gives them by kind and group, and which are used.
SPARES_CASES := $(wildcard tests/cases/spares_*.sed)
SPARES_DEF   ?= $(CHECK_FLOW)/jb2_chip.final.def
SPARES_LIST  ?= $(CHECK_FLOW)/reports/spare_cells.txt
SPARES_CHECK := $(PYTHON_EXE) flow/check_spares.py --lef $(GDS_LEFS) --list $(SPARES_LIST) --settings flow/settings.tcl

STAMP_FILES_check_spares := flow/check_spares.py flow/picture.py flow/review_runs.py flow/settings.tcl $(SPARES_CASES)

check-spares: $(CHECK_DIR)/spares.done
	$(call CHECK_VERDICT,$(CHECK_DIR)/spares.log)

$(CHECK_DIR)/spares.done: $(SPARES_DEF) $(SPARES_LIST) $(STAMP_DIR)/check_spares.md5
	@rm -f $@
	@mkdir -p $(CHECK_DIR); for case in $(SPARES_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(SPARES_DEF) > $(CHECK_DIR)/$$name.def || exit 1; \
	  cmp -s $(SPARES_DEF) $(CHECK_DIR)/$$name.def && { echo "$$name changed nothing"; exit 1; }; \
	  if $(SPARES_CHECK) --def $(CHECK_DIR)/$$name.def > $(CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed spares, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails spares as it must"; grep -h "^FAIL" $(CHECK_DIR)/$$name.log | head -2; \
	  fi; \
	  rm -f $(CHECK_DIR)/$$name.def; \
	done
	@$(SPARES_CHECK) --def $(SPARES_DEF) --table $(CHECK_DIR)/spares.txt > $(CHECK_DIR)/spares.log 2>&1 || \
	  { tail -12 $(CHECK_DIR)/spares.log; exit 1; }
	@date -u > $@

# ----------------------------------------------------------------------------
# Same masks as an earlier release
# ----------------------------------------------------------------------------

# A release that changes no mask compares its GDS with the earlier
# release's, layer by layer and cell by cell, metal included, and record by
# record with only the writer's date words set aside. A box on Metal1 must
# fail the first and an inverted byte the second.
SAME_MASKS_GDS  ?=
SAME_MASKS_CASE := tests/cases/same_masks_metal1_box.txt
SAME_BYTES_CASE := tests/cases/same_masks_flip.txt
SAME_BYTES       = python3 flow/gds_records.py --base $(SAME_MASKS_GDS) --new $(CHECK_FLOW)/jb2_chip.gds
SAME_MASKS       = $(PYTHON_EXE) flow/mask_changes.py --same --base $(SAME_MASKS_GDS) \
                     --new $(CHECK_FLOW)/jb2_chip.gds --layers $(KLAYOUT_TECH)/tech/sg13g2.lyp

.PHONY: same-masks

same-masks: $(CHECK_FLOW)/jb2_chip.gds
	@test -f "$(SAME_MASKS_GDS)" || { echo "FAIL same masks: SAME_MASKS_GDS names no GDS"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@if $(SAME_MASKS) --add "$$(cat $(SAME_MASKS_CASE))" > $(CHECK_DIR)/same_masks_bad.log 2>&1; then \
	   echo "$(SAME_MASKS_CASE) passed the same-masks compare, which must fail it"; exit 1; \
	 else \
	   echo "$(SAME_MASKS_CASE) fails the same-masks compare as it must"; grep -h "^FAIL" $(CHECK_DIR)/same_masks_bad.log | tail -1; \
	 fi
	@if $(SAME_BYTES) --flip "$$(cat $(SAME_BYTES_CASE))" > $(CHECK_DIR)/same_bytes_bad.log 2>&1; then \
	   echo "$(SAME_BYTES_CASE) passed the record compare, which must fail it"; exit 1; \
	 else \
	   echo "$(SAME_BYTES_CASE) fails the record compare as it must"; grep -h "^FAIL" $(CHECK_DIR)/same_bytes_bad.log | tail -1; \
	 fi
	@$(SAME_BYTES) > $(CHECK_DIR)/same_bytes.log 2>&1; status=$$?; cat $(CHECK_DIR)/same_bytes.log; \
	 $(SAME_MASKS) > $(CHECK_DIR)/same_masks.log 2>&1 || status=1; grep -h "^PASS\|^FAIL" $(CHECK_DIR)/same_masks.log; exit $$status

# ----------------------------------------------------------------------------
# Masks of a metal-only change
# ----------------------------------------------------------------------------

# The layers whose shapes differ between the base release's GDS and this
# one. A base layer among them fails, and each bad case adds a shape on one
# (a box in um on LAYER/DATATYPE) to the new GDS, which must fail the check.
MASKS_CASES := $(wildcard tests/cases/masks_*.txt)
MASKS_CHECK  = $(PYTHON_EXE) flow/mask_changes.py --base $(ECO_BASE_FLOW)/jb2_chip.gds \
                 --new $(CHECK_FLOW)/jb2_chip.gds --layers $(KLAYOUT_TECH)/tech/sg13g2.lyp

STAMP_FILES_check_masks := flow/mask_changes.py $(MASKS_CASES)

check-masks: $(CHECK_DIR)/masks.done
	$(call CHECK_VERDICT,$(CHECK_DIR)/masks.log)

$(CHECK_DIR)/masks.done: $(CHECK_FLOW)/jb2_chip.gds $(ECO_BASE_FLOW)/jb2_chip.gds $(STAMP_DIR)/check_masks.md5
	@rm -f $@
	@mkdir -p $(CHECK_DIR); for case in $(MASKS_CASES); do \
	  name=$$(basename $$case .txt); \
	  if $(MASKS_CHECK) --add "$$(cat $$case)" > $(CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed mask changes, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails mask changes as it must"; grep -h "^FAIL" $(CHECK_DIR)/$$name.log | head -2; \
	  fi; \
	done
	@$(MASKS_CHECK) --table $(CHECK_DIR)/masks.txt > $(CHECK_DIR)/masks.log 2>&1 || \
	  { tail -12 $(CHECK_DIR)/masks.log; exit 1; }
	@cat $(CHECK_DIR)/masks.txt
	@date -u > $@
