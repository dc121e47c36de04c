# ----------------------------------------------------------------------------
# layout.mk    floorplan, scan and placement rules on laypnr
# ----------------------------------------------------------------------------

FLOW_DIR     := $(BUILD)/flow
FLOW_NETLIST := $(BUILD)/synth/jb2_chip.v
FLOW_SDC     ?= constraints/func.sdc
FLOW_COMMON  := flow/settings.tcl flow/common.tcl tools/router_hooks.tcl $(wildcard constraints/*.sdc)

LAYPNR       := laypnr -exit -no_splash -threads $(THREADS)
OPENROAD     := openroad -exit -no_splash -threads $(THREADS)
FLOW_HOOKS   := tools/router_hooks.tcl
FLOW_ENV     := FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC="$(FLOW_SDC)" THREADS=$(THREADS) \
                FLOW_HOOKS=$(FLOW_HOOKS)

# One stage: script, log, and the tail of the log on failure
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	@$(FLOW_ENV) $(2) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -25 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: floorplan place ci-flow check-floorplan check-outline layout-picture cts route gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/3_power_grid.odb

place: $(FLOW_DIR)/jb2_chip.place.odb $(FLOW_DIR)/reports/timing.txt

ci-flow: place check-floorplan check-outline

STAMP_FILES_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_NETLIST) $(STAMP_DIR)/floorplan.md5
	$(call run_stage,floorplan,$(LAYPNR))

STAMP_FILES_scan_swap := flow/scan_swap.tcl
$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/1_floorplan.odb $(STAMP_DIR)/scan_swap.md5
	$(call run_stage,scan_swap,$(LAYPNR))

STAMP_FILES_power_grid := flow/power_grid.tcl
$(FLOW_DIR)/3_power_grid.odb: $(FLOW_DIR)/2_scan_swap.odb $(STAMP_DIR)/power_grid.md5
	$(call run_stage,power_grid,$(LAYPNR))

# The feed points of the supply pads, for the sign-off configuration
$(FLOW_DIR)/reports/power_sources.toml: $(FLOW_DIR)/3_power_grid.odb ;

STAMP_FILES_global_place := flow/global_place.tcl
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_power_grid.odb $(STAMP_DIR)/global_place.md5
	$(call run_stage,global_place,$(LAYPNR))

STAMP_FILES_spares := flow/spares.tcl
$(FLOW_DIR)/4_spares.odb: $(FLOW_DIR)/4_global_place.odb $(STAMP_DIR)/spares.md5
	$(call run_stage,spares,$(LAYPNR))

STAMP_FILES_scan_stitch := flow/scan_stitch.tcl
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_spares.odb $(STAMP_DIR)/scan_stitch.md5
	$(call run_stage,scan_stitch,$(LAYPNR))

STAMP_FILES_detail_place := flow/detail_place.tcl
$(FLOW_DIR)/jb2_chip.place.odb: $(FLOW_DIR)/5_scan_stitch.odb $(STAMP_DIR)/detail_place.md5
	$(call run_stage,detail_place,$(LAYPNR))

STAMP_FILES_timing := flow/timing.tcl
$(FLOW_DIR)/reports/timing.txt: $(FLOW_DIR)/jb2_chip.place.odb $(STAMP_DIR)/timing.md5
	$(call run_stage,timing,$(LAYPNR))

# ----------------------------------------------------------------------------
# Clock tree, routing and the final views
# ----------------------------------------------------------------------------

FLOW_LATE := flow/corners.tcl

cts: $(FLOW_DIR)/7_post_cts.odb

route: $(FLOW_DIR)/jb2_chip.route.odb

gds: $(FLOW_DIR)/jb2_chip.gds

STAMP_FILES_clock_tree := flow/clock_tree.tcl $(FLOW_LATE)
$(FLOW_DIR)/6_clock_tree.odb: $(FLOW_DIR)/jb2_chip.place.odb $(STAMP_DIR)/clock_tree.md5
	$(call run_stage,clock_tree,$(LAYPNR))

STAMP_FILES_post_cts := flow/post_cts.tcl
$(FLOW_DIR)/7_post_cts.odb: $(FLOW_DIR)/6_clock_tree.odb $(STAMP_DIR)/post_cts.md5
	$(call run_stage,post_cts,$(LAYPNR))

STAMP_FILES_global_route := flow/global_route.tcl
$(FLOW_DIR)/8_global_route.odb: $(FLOW_DIR)/7_post_cts.odb $(STAMP_DIR)/global_route.md5
	$(call run_stage,global_route,$(LAYPNR))

STAMP_FILES_detail_route := flow/detail_route.tcl
$(FLOW_DIR)/9_detail_route.odb: $(FLOW_DIR)/8_global_route.odb $(STAMP_DIR)/detail_route.md5
	$(call run_stage,detail_route,$(LAYPNR))

ifeq ($(ECO_BASE),)

STAMP_FILES_eco := flow/eco.tcl flow/hold_trim.tcl
$(FLOW_DIR)/jb2_chip.route.odb: $(FLOW_DIR)/9_detail_route.odb $(STAMP_DIR)/eco.md5
	$(call run_stage,eco,$(LAYPNR))

else

# ----------------------------------------------------------------------------
# Metal-only change on a base release
# ----------------------------------------------------------------------------

# The routed layout is that of the base release, ECO_BASE, rebuilt from its
# commit in a folder of its own (with ECO_BASE cleared there, since a value
# given on the command line reaches every sub-make), with the change of the RTL mapped onto its
# spare cells by the router in metal and vias alone
ECO_BASE_DIR  := $(BUILD)/base
ECO_BASE_FLOW := $(ECO_BASE_DIR)/build/flow

$(ECO_BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_BASE) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BASE_FLOW)/jb2_chip.gds: $(ECO_BASE_DIR)/commit
	@echo "layout: base release $(ECO_BASE)"
	@rm -rf $(ECO_BASE_DIR)/source $(ECO_BASE_DIR)/build && mkdir -p $(ECO_BASE_DIR)/source
	@git archive $(ECO_BASE) | tar -x -C $(ECO_BASE_DIR)/source
	@$(MAKE) --no-print-directory -C $(ECO_BASE_DIR)/source gds BUILD=$(abspath $(ECO_BASE_DIR))/build THREADS=$(THREADS) ECO_BASE= \
	  > $(ECO_BASE_DIR)/build.log 2>&1 || { tail -30 $(ECO_BASE_DIR)/build.log; exit 1; }

$(FLOW_DIR)/eco_base.odb: $(ECO_BASE_FLOW)/jb2_chip.gds
	@mkdir -p $(FLOW_DIR)/reports
	cp $(ECO_BASE_FLOW)/jb2_chip.route.odb $@
	cp $(ECO_BASE_FLOW)/reports/spare_cells.txt $(FLOW_DIR)/reports/spare_cells.txt

STAMP_FILES_metal_eco := flow/metal_eco.tcl flow/eco_patch.tcl flow/eco_registers.py flow/corners.tcl
$(FLOW_DIR)/jb2_chip.route.odb: $(FLOW_DIR)/eco_base.odb $(FLOW_NETLIST) $(STAMP_DIR)/metal_eco.md5
	@mkdir -p $(FLOW_DIR)/logs
	@python3 flow/eco_registers.py --base $(ECO_BASE_DIR)/build/synth/jb2_chip.v --new $(FLOW_NETLIST) \
	  --patch flow/eco_patch.tcl > $(FLOW_DIR)/logs/eco_registers.log 2>&1 \
	  || { cat $(FLOW_DIR)/logs/eco_registers.log; exit 1; }
	@cat $(FLOW_DIR)/logs/eco_registers.log
	$(call run_stage,metal_eco,$(LAYPNR))

endif

STAMP_FILES_finish := flow/finish.tcl
$(FLOW_DIR)/jb2_chip.final.odb: $(FLOW_DIR)/jb2_chip.route.odb $(STAMP_DIR)/finish.md5
	$(call run_stage,finish,$(LAYPNR))

# GDS merge and seal ring with KLayout. Each SRAM takes the views that the
# layout read: the platform's where it has them, else the kit's.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_VIEW     = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1)) $(KIT_REF)/sg13g2_sram/$(1)/$(2).$(1))
GDS_LEFS     := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
                $(foreach macro,$(SRAM_MACROS),$(call SRAM_VIEW,lef,$(macro)))
GDS_CELLS    := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
                $(foreach macro,$(SRAM_MACROS),$(call SRAM_VIEW,gds,$(macro)))

$(FLOW_DIR)/sealring.gds: $(FLOW_DIR)/jb2_chip.final.odb
	@echo "layout: seal ring"
	@side=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(FLOW_DIR)/jb2_chip.final.def); \
	 PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	   -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$side -rd height=$$side -rd output=$@ \
	   > $(FLOW_DIR)/logs/sealring.log 2>&1 || { tail -25 $(FLOW_DIR)/logs/sealring.log; exit 1; }

# A metal-only release keeps the front-end fill of its base
GDS_BASE_FILL := $(if $(ECO_BASE),--base-fill $(BUILD)/base/build/flow/jb2_chip.gds)

STAMP_FILES_gds := flow/gds.py
$(FLOW_DIR)/jb2_chip.gds: $(FLOW_DIR)/jb2_chip.final.odb $(FLOW_DIR)/sealring.gds $(STAMP_DIR)/gds.md5
	@echo "layout: gds"
	@$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/jb2_chip.final.def --lef $(GDS_LEFS) --gds $(GDS_CELLS) $(GDS_BASE_FILL) \
	   --map $(PLATFORM_DIR)/sg13g2.map --seal $(FLOW_DIR)/sealring.gds --out $@ \
	   > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -25 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@cat $(FLOW_DIR)/logs/gds.log

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

# The placed design must pass, and every bad case in tests/cases must fail
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.sed)

STAMP_FILES_check_floorplan := flow/check_floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_CASES)

check-floorplan: $(FLOW_DIR)/check_floorplan.done
	@grep -h "^CHECK PASS\|^CHECK FAIL" $(FLOW_DIR)/logs/check_floorplan.log

$(FLOW_DIR)/check_floorplan.done: $(FLOW_DIR)/jb2_chip.place.odb $(STAMP_DIR)/check_floorplan.md5
	@rm -f $@
	$(call run_stage,check_floorplan,$(OPENROAD))
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(FLOW_DIR)/jb2_chip.place.def > $(FLOW_DIR)/$$name.def; \
	  if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/$$name.def $(OPENROAD) flow/check_floorplan.tcl \
	       > $(FLOW_DIR)/logs/$$name.log 2>&1; then \
	    echo "layout: $$name passed the check, which must fail it"; exit 1; \
	  else \
	    echo "layout: $$name fails the check as it must"; grep "FAIL" $(FLOW_DIR)/logs/$$name.log | head -3; \
	  fi; \
	done
	@date -u > $@

# The floorplan keeps the frozen outline and must stop on a netlist that
# would give another one
OUTLINE_CASES := $(wildcard tests/cases/outline_*.sed)

STAMP_FILES_check_outline := flow/floorplan.tcl $(FLOW_COMMON) $(OUTLINE_CASES)

check-outline: $(FLOW_DIR)/check_outline.done
	@grep -h "netlist gives" $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/check_outline.done: $(FLOW_DIR)/1_floorplan.odb $(STAMP_DIR)/check_outline.md5
	@rm -f $@
	@for case in $(OUTLINE_CASES); do \
	  name=$$(basename $$case .sed); \
	  mkdir -p $(FLOW_DIR)/cases/$$name; \
	  sed -f $$case $(FLOW_NETLIST) > $(FLOW_DIR)/cases/$$name/jb2_chip.v || exit 1; \
	  cmp -s $(FLOW_NETLIST) $(FLOW_DIR)/cases/$$name/jb2_chip.v && { echo "layout: $$name changed nothing"; exit 1; }; \
	  if $(FLOW_ENV) FLOW_BUILD=$(FLOW_DIR)/cases/$$name FLOW_NETLIST=$(FLOW_DIR)/cases/$$name/jb2_chip.v \
	       $(LAYPNR) flow/floorplan.tcl > $(FLOW_DIR)/logs/$$name.log 2>&1; then \
	    echo "layout: $$name passed the floorplan, which must stop on it"; exit 1; \
	  elif grep -q "not the frozen" $(FLOW_DIR)/logs/$$name.log; then \
	    echo "layout: $$name stops the floorplan as it must"; grep -h "netlist gives" $(FLOW_DIR)/logs/$$name.log | head -2; \
	  else \
	    echo "layout: $$name stopped the floorplan for another reason"; tail -5 $(FLOW_DIR)/logs/$$name.log; exit 1; \
	  fi; \
	done
	@date -u > $@

# doc/layout.png and doc/layout_routed.png are generated files, drawn by
# flow/picture.py with KLayout and ImageMagick from the final DEF: the cells
# coloured by unit, and the same at twice the size with the signal wires.
# The script fails when a unit of its legend holds no cell, and every bad
# case in tests/cases must make it fail so.
PICTURE_CASES := $(wildcard tests/cases/picture_*.sed)

# A metal-only release rings the spares that its change took
PICTURE_MARKS := $(if $(ECO_BASE),--marks $(FLOW_DIR)/reports/metal_eco.spares.txt)

layout-picture: $(FLOW_DIR)/jb2_chip.final.odb flow/picture.py $(PICTURE_CASES)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/picture
	@for case in $(PICTURE_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(FLOW_DIR)/jb2_chip.final.def > $(FLOW_DIR)/picture/$$name.def; \
	  $(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/picture/$$name.def --lef $(GDS_LEFS) \
	    > $(FLOW_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; rm -f $(FLOW_DIR)/picture/$$name.def; \
	  if [ $$status -eq 0 ]; then \
	    echo "picture: $$name passed the unit count, which must fail it"; exit 1; \
	  elif ! grep -q "FAIL no cell in" $(FLOW_DIR)/logs/$$name.log; then \
	    echo "picture: $$name failed for another reason"; tail -5 $(FLOW_DIR)/logs/$$name.log; exit 1; \
	  else \
	    echo "picture: $$name fails the unit count as it must"; grep "FAIL" $(FLOW_DIR)/logs/$$name.log; \
	  fi; \
	done
	@$(PYTHON_EXE) flow/picture.py --def $(FLOW_DIR)/jb2_chip.final.def --lef $(GDS_LEFS) \
	   --cells doc/layout.png --routed doc/layout_routed.png --work $(FLOW_DIR)/picture $(PICTURE_MARKS) \
	   > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -25 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@cat $(FLOW_DIR)/logs/picture.log
