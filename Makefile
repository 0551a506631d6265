include tools/tools.mk

DESIGN_JSON ?= design.json

# LEVELS
# The level that the own checks and the sign-off judge: epdcch, epdcch_eco (the kit-update ECO of
# epdcch), epdcch_compact (the compact derivative) or epdcch_fast (the 1 GHz speed grade); the last
# two are layouts of their own on the updated kit. The flow's stages build epdcch, or the derivative
# when that is the level.
LEVEL ?= epdcch
LEVEL_BUILD = build/$(LEVEL)
NEW_LAYOUT_LEVELS := epdcch_compact epdcch_fast
ifeq ($(LEVEL),epdcch_compact)
FLOW_LEVEL := epdcch_compact
LEVEL_INPUTS := build/kit_update/manifest.txt
DOC_PREFIX := compact_
else ifeq ($(LEVEL),epdcch_fast)
FLOW_LEVEL := epdcch_fast
LEVEL_INPUTS := build/kit_update/manifest.txt
DOC_PREFIX := fast_
else
FLOW_LEVEL := epdcch
LEVEL_INPUTS :=
DOC_PREFIX :=
endif
NEW_LAYOUT := $(filter $(NEW_LAYOUT_LEVELS),$(FLOW_LEVEL))
BUILD := build/$(FLOW_LEVEL)
export BUILD_DIR := $(BUILD)
export FLOW_LEVEL

# A level's settings name its constraint files, the thread count of its layout, and the effort and
# the kit of its synthesis; the Makefile reads them from there.
LEVEL_FILE := flow/levels/$(FLOW_LEVEL).tcl
level_setting = $(shell sed -n 's/^set $(1)  *{*\([^}]*\)}*.*$$/\1/p' $(LEVEL_FILE))
FUNC_SDC := $(or $(call level_setting,func_sdc_files),constraints/func.sdc)
SHIFT_SDC := $(call level_setting,shift_sdc_files)
LAYOUT_THREADS := $(call level_setting,layout_threads)
SYNTH_EFFORT := $(call level_setting,synth_effort)
SYNTH_KIT_DIR := $(call level_setting,synth_kit_dir)

TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
# RTL paths count from the folder of DESIGN_JSON, so that a copy of another commit can be built.
RTL_FILES := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), name) for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SETTINGS := flow/settings.tcl flow/dont_use.tcl flow/levels/$(FLOW_LEVEL).tcl $(LEVEL_INPUTS)
OPENROAD_RUN = openroad -exit -no_splash -threads 4
OWN_CHECKS := check-scan-shift check-xcheck check-clock-tree check-vt-share check-scan-chains check-banned-cells \
	check-floorplan-final
ECO_CHECKS := check-scan-shift check-xcheck check-clock-tree check-vt-share check-scan-chains check-banned-cells \
	check-macro-places
COMPACT_CHECKS := check-scan-shift check-xcheck check-clock-tree check-vt-share check-scan-chains check-banned-cells \
	check-floorplan-final check-scan-select


.PHONY: ci signoff-inputs synth unit-sizes kit-update check-kit-update check-kit-update-bad floorplan place cts route gds picture cell-account cell-account-bad views timing eco eco-banned-case signoff signoff-level signoff-run ci-flow check-flow check-floorplan \
	check-floorplan-bad check-floorplan-compact-bad check-floorplan-fast-bad check-floorplan-frozen-bad check-bad equiv clean-flow FORCE $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) \
	check-macro-places check-macro-places-bad eco-equiv-bad check-scan-select check-scan-select-bad congestion-map
.DELETE_ON_ERROR:
.SECONDARY:

# TARGETS
# The test command: model self-test, sign-off of lock, design and bench, the flow through global
# placement with its checks and equivalence, and sign-off's early check of the placed design.
ci:
	scripts/ci.sh

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=detail_place
cts: $(BUILD)/cts.odb
route: $(BUILD)/repair.odb
gds: $(BUILD)/final.gds
picture: doc/$(DOC_PREFIX)floorplan.png doc/$(DOC_PREFIX)layout.png

# The CI flow: through global placement and scan stitching, then the constraint, macro and supply
# checks, the floorplan check and the equivalence of the stitched netlist with the RTL.
ci-flow: check-flow check-floorplan equiv

# STAMPS
# A stage's stamp holds the sums of its inputs and the tool's version. It is rewritten only when
# these change, so a stage runs again when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(1) > $$new && echo '$(2)' >> $$new && \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# Each stage's wall time and peak memory go to logs/usage.txt.
MEASURE := $(if $(wildcard /usr/bin/time),/usr/bin/time -f '%e %M' -o $(BUILD)/logs/usage.new)

define run_stage
	@test -n "$(LAYOUT_THREADS)" || { echo "$(LEVEL_FILE) pins no layout_threads"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@echo "[$(1)] flow/$(1).tcl"
	@start=$$(date +%s); \
	  $(MEASURE) $(LAYOUT_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): failed, see $(BUILD)/logs/$(1).log"; exit 1; }; \
	  grep -E '^(synthesis|floorplan|pdn|scan swap|scan stitch|port buffers|cts|detail route|repair|hold|extract|Design area|worst slack|tns)' $(BUILD)/logs/$(1).log; \
	  if [ -f $(BUILD)/logs/usage.new ]; then \
	    read seconds kilobytes < $(BUILD)/logs/usage.new; rm -f $(BUILD)/logs/usage.new; \
	    echo "$(1) $$seconds s $$(( kilobytes / 1024 )) MB" | tee -a $(BUILD)/logs/usage.txt; \
	  else echo "$(1): $$(( $$(date +%s) - start )) s"; fi
endef

# SYNTHESIS
$(BUILD)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/dont_use.tcl $(FUNC_SDC) $(LEVEL_INPUTS),$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	@echo "[synth] tools/synth.tcl"
	@SYNTH_KIT_DIR=$(SYNTH_KIT_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_RUN) $(TOP) $(BUILD)/rtl.f "$(FUNC_SDC)" $(BUILD) > $(BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/synth.log; echo "synth: failed, see $(BUILD)/logs/synth.log"; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth_results.txt

# UNIT SIZES
# Each unit is synthesized alone with the block's script and constraints, at the block's slot count.
# Synthesis warns of the constraints' ports that a unit lacks and goes on.
UNIT_BUILD := build/units
UNITS := u_hash:epd_hash u_alloc:epd_alloc u_mapper:epd_mapper u_precoder:epd_precoder u_ring:epd_ring \
	reset_sync:epd_reset_sync
BEAM_SLOTS := $(shell sed -n 's/^ *parameter int NUM_BEAM_SLOTS *= *\([0-9][0-9]*\).*/\1/p' rtl/epdcch.sv)

unit-sizes: $(BUILD)/synth.v
	@test -n "$(BEAM_SLOTS)" || { echo "unit-sizes: no NUM_BEAM_SLOTS in rtl/epdcch.sv"; exit 1; }
	@for pair in $(UNITS); do \
	  unit=$${pair%%:*}; module=$${pair#*:}; parameters=; \
	  case $$module in epd_mapper|epd_precoder) parameters=NUM_BEAM_SLOTS=$(BEAM_SLOTS);; esac; \
	  mkdir -p $(UNIT_BUILD)/$$unit; printf '%s\n' $(RTL_FILES) > $(UNIT_BUILD)/$$unit/rtl.f; \
	  echo "[unit-sizes] $$unit $$parameters"; \
	  $(SYNTH_RUN) $$module $(UNIT_BUILD)/$$unit/rtl.f constraints/func.sdc $(UNIT_BUILD)/$$unit "$$parameters" \
	    > $(UNIT_BUILD)/$$unit/synth.log 2>&1 || { tail -n 30 $(UNIT_BUILD)/$$unit/synth.log; \
	    echo "unit-sizes: $$unit failed, see $(UNIT_BUILD)/$$unit/synth.log"; exit 1; }; \
	done
	python3 scripts/unit_sizes.py $(BUILD) $(UNIT_BUILD) $(DESIGN_JSON)

# MAPPING PROBE
# The throughput run's load by CRS ports (codes 0 to 2) at 2 and 8 beam slots, in copies of the RTL and
# bench under build/mapping_probe; 24 seeds draw the cell IDs. Record "Run t1: mapping time by CRS ports".
.PHONY: mapping-probe
mapping-probe:
	SEEDS="$$(seq -s ' ' 1 24)" bash scripts/mapping_probe.sh build/mapping_probe 2 8

# LAYOUT STAGES
# Each stage reads the previous stage's database; its stamp covers that database's content.
# The speed grade takes the released outline and pins, the compact level the released pin order, and
# the frozen level its own released pins from the pin table.
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(FUNC_SDC) $(LEVEL_INPUTS) $(if $(filter epdcch_fast,$(FLOW_LEVEL)),build/epdcch/final.def)
$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb $(if $(filter epdcch_compact,$(FLOW_LEVEL)),build/epdcch/final.def flow/ordered_pins.tcl) \
	$(if $(filter epdcch_fast,$(FLOW_LEVEL)),build/epdcch/final.def flow/released_pins.tcl) \
	$(if $(filter epdcch,$(FLOW_LEVEL)),flow/levels/epdcch_pins.txt flow/released_pins.tcl)
$(BUILD)/scan_swap.sum: $(BUILD)/pdn.odb
$(BUILD)/global_place.sum: $(BUILD)/scan_swap.odb $(FUNC_SDC) flow/port_buffers.tcl
$(BUILD)/scan_stitch.sum: $(BUILD)/global_place.odb
$(BUILD)/detail_place.sum: $(BUILD)/scan_stitch.odb $(FUNC_SDC) flow/port_buffers.tcl

# From the clock tree on, both modes are timed at the slow and fast corners.
MODE_FILES := $(FUNC_SDC) $(SHIFT_SDC) flow/scenes.tcl
$(BUILD)/cts.sum: $(BUILD)/detail_place.odb $(MODE_FILES) flow/port_buffers.tcl $(if $(NEW_LAYOUT),flow/scan_restitch.tcl)
$(BUILD)/global_route.sum: $(BUILD)/cts.odb $(MODE_FILES) flow/port_buffers.tcl
$(BUILD)/detail_route.sum: $(BUILD)/global_route.odb $(MODE_FILES)
$(BUILD)/repair.sum: $(BUILD)/hold.odb $(MODE_FILES) flow/port_buffers.tcl flow/reroute.tcl
$(BUILD)/hold.sum: $(BUILD)/detail_route.odb $(MODE_FILES) flow/reroute.tcl
$(BUILD)/finish.sum: $(BUILD)/repair.odb

$(BUILD)/%.sum: FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/$*.tcl $(FLOW_SETTINGS),$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.sum
	$(call run_stage,$*)

# FINISH, GDS AND PICTURE
# The finish stage writes the layout tool's database, the DEF and a netlist without taps and
# fillers. final.odb, for hand-off and as the start of the kit-update ECO, is OpenROAD's own
# database, read from the DEF.
$(BUILD)/finish.odb: $(BUILD)/finish.sum
	$(call run_stage,finish)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/finish.odb
	@test -f $@

$(BUILD)/final_db.sum: $(BUILD)/final.def
$(BUILD)/final.odb: $(BUILD)/final_db.sum
	@echo "[final_db] flow/final_db.tcl"
	@$(OPENROAD_RUN) flow/final_db.tcl > $(BUILD)/logs/final_db.log 2>&1 || { tail -n 20 $(BUILD)/logs/final_db.log; exit 1; }

# FINAL TIMING
# The wires are extracted once, and each mode and corner is timed in a session of its own, as at
# sign-off, so that the port budgets count from that corner's own mean clock arrival.
TIMING_CORNERS := SS TT FF
TIMING_MODES := func shift

$(BUILD)/extract.sum: $(BUILD)/final.odb
$(BUILD)/final.spef: $(BUILD)/extract.sum
	@echo "[extract] flow/extract.tcl"
	@$(OPENROAD_RUN) flow/extract.tcl > $(BUILD)/logs/extract.log 2>&1 || { tail -n 20 $(BUILD)/logs/extract.log; exit 1; }

$(BUILD)/timing.sum: $(BUILD)/final.spef $(MODE_FILES)
$(BUILD)/reports/timing.txt: $(BUILD)/timing.sum
	@mkdir -p $(BUILD)/reports
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner $(PNR_RUN) flow/timing.tcl > $(BUILD)/logs/timing_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  grep -h '^timing:' $(BUILD)/logs/timing_$${mode}_$$corner.log || { tail -n 20 $(BUILD)/logs/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done > $@.new
	@mv $@.new $@
	@cat $@

timing: $(BUILD)/reports/timing.txt

# The kit's cell layouts are merged with the DEF. The SRAMs ship with no layout and stay black boxes.
$(BUILD)/gds.sum: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py,$(shell klayout -v 2>/dev/null))

$(BUILD)/final.gds: $(BUILD)/gds.sum $(BUILD)/final.def
	@echo "[gds] flow/gds.py"
	@python3 flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 || { cat $(BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(BUILD)/logs/gds.log

# The committed pictures carry no date or time chunks, so that the same layout gives the same bytes.
PNG_WRITE := convert -define png:exclude-chunks=date,time

# The layout tool draws no pictures, so OpenROAD draws the routed layout from the DEF. The committed
# copy is cut to 48 colours, which keeps it near 150 kB.
doc/$(DOC_PREFIX)layout.png: $(BUILD)/final.def flow/picture.tcl
	@echo "[picture] flow/picture.tcl"
	@QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/logs/picture.log; exit 1; }
	@$(PNG_WRITE) $(BUILD)/layout.png -colors 48 PNG8:$@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# Cells shaded by unit, flow-added cells by kind as the cell account sorts them, SRAMs by group and
# ports by edge, drawn from the DEF. The committed copy keeps 128 colours without dithering, so that
# every legend colour survives, near 60 kB.
doc/$(DOC_PREFIX)floorplan.png: $(BUILD)/final.def $(BUILD)/synth.v flow/floorplan_picture.py scripts/cell_account.py
	@echo "[picture] flow/floorplan_picture.py"
	@python3 flow/floorplan_picture.py $(BUILD)/final.def $(BUILD)/synth.v $(BUILD)/floorplan.png > $(BUILD)/logs/floorplan_picture.log 2>&1 || { tail -n 20 $(BUILD)/logs/floorplan_picture.log; exit 1; }
	@grep -E 'unit|macros|cells' $(BUILD)/logs/floorplan_picture.log
	@$(PNG_WRITE) $(BUILD)/floorplan.png +dither -colors 128 PNG8:$@
	@echo "picture: $@, $$(stat -c %s $@) bytes"

# CONGESTION MAP
# Guide demand over the tracks that blockages leave, per tile of the global-routed design, with a summary
# of the hottest tiles and of the dense regions, and the router's over-capacity edges marked.
CONGESTION_DIR = $(BUILD)/congestion
congestion-map: $(BUILD)/global_route.odb
	@mkdir -p $(CONGESTION_DIR)
	@CONGESTION_DB=$(BUILD)/global_route.odb CONGESTION_OUT=$(CONGESTION_DIR) $(PNR_RUN) scripts/congestion_map.tcl > $(CONGESTION_DIR)/congestion_map.log 2>&1 || { tail -n 20 $(CONGESTION_DIR)/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py --tables $(CONGESTION_DIR) --router-report $(BUILD)/reports/global_route_congestion.rpt --out $(CONGESTION_DIR)
	@cp $(CONGESTION_DIR)/compact_congestion.png doc/$(DOC_PREFIX)congestion.png
	@grep -A 3 '^OVER CAPACITY' $(CONGESTION_DIR)/summary.txt

# CELL ACCOUNT
# Every component of the routed DEF by kind, written for the plan. The layout is read as it stands
# and never rebuilt here. The bad case renames a hold buffer and gives a clock buffer a hold
# buffer's master, and the account must fail on both.
cell-account:
	python3 scripts/cell_account.py --def $(BUILD)/final.def --netlist $(BUILD)/synth.v --out doc/$(DOC_PREFIX)cell_account.inc

cell-account-bad:
	@mkdir -p build/cases
	@awk -f tests/cases/cell_account_bad/unknown_cells.awk $(BUILD)/final.def > build/cases/cell_account_bad.def
	$(call own_check_bad,$@,python3 scripts/cell_account.py --def build/cases/cell_account_bad.def --netlist $(BUILD)/synth.v --out build/cases/cell_account_bad.inc)
	@grep '^  ' build/cases/$@.log; test "$$(grep -c '^  ' build/cases/$@.log)" = 2 || { echo "$@: the account did not name both cells"; exit 1; }

# HAND-OFF VIEWS
# Every level, the frozen one first. The files in each views folder are named after the level, and
# the cell in every one of them is epdcch, so that the integrating level takes any level by its
# file names alone.
views:
	@for level in epdcch epdcch_eco epdcch_compact epdcch_fast; do \
	  $(MAKE) --no-print-directory views-level LEVEL=$$level || exit 1; \
	done

.PHONY: views-level

# The abstract, a timing view for each corner of the level's kit, each written in a session of its
# own, and the parasitics of each corner. The kit has one set of extraction rules, so every corner
# takes the same extraction, the one that sign-off makes.
VIEW_DIR = $(LEVEL_BUILD)/views
VIEW_MODES := func shift
ifeq ($(LEVEL),epdcch_eco)
VIEW_CORNERS := SS_update TT_update FF_update
VIEW_DB = $(LEVEL_BUILD)/eco.odb
VIEW_SOURCE = $(LEVEL_BUILD)/final.def
VIEW_KIT = $(KIT_UPDATE)/manifest.txt
VIEW_RUN = KIT_UPDATE_DIR=$(KIT_UPDATE)
else ifneq ($(filter $(NEW_LAYOUT_LEVELS),$(LEVEL)),)
VIEW_CORNERS := SS_update TT_update FF_update
VIEW_DB = $(LEVEL_BUILD)/finish.odb
VIEW_SOURCE = $(LEVEL_BUILD)/final.spef
VIEW_KIT = $(KIT_UPDATE)/manifest.txt
VIEW_RUN = KIT_UPDATE_DIR=$(KIT_UPDATE)
else
VIEW_CORNERS := SS TT FF
VIEW_DB = $(LEVEL_BUILD)/finish.odb
VIEW_SOURCE = $(LEVEL_BUILD)/final.spef
endif
VIEW_SPEF = $(VIEW_DIR)/$(LEVEL)_$(firstword $(VIEW_CORNERS)).spef
VIEW_ENV = BUILD_DIR=$(LEVEL_BUILD) VIEW_NAME=$(LEVEL) VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN)

views-level: $(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).gds $(VIEW_DIR)/$(LEVEL).v \
	$(foreach file,$(FUNC_SDC) $(SHIFT_SDC),$(VIEW_DIR)/$(LEVEL)_$(basename $(notdir $(file))).sdc)
	@ls -l $(VIEW_DIR)

$(LEVEL_BUILD)/views.sum: $(VIEW_DB) $(VIEW_SOURCE) FORCE
	$(call stamp,$(VIEW_DB) $(VIEW_SOURCE) $(VIEW_KIT) flow/views.tcl $(FLOW_SETTINGS) $(FUNC_SDC),$(PNR_VERSION))

# The ECO level's wires are extracted here, by OpenROAD as in the frozen level's final extraction.
$(VIEW_DIR)/$(LEVEL).lef: $(LEVEL_BUILD)/views.sum
	@mkdir -p $(VIEW_DIR) $(LEVEL_BUILD)/logs
	@rm -f $(VIEW_DIR)/$(LEVEL)_*.lib $(VIEW_DIR)/$(LEVEL)_*.spef
ifeq ($(LEVEL),epdcch_eco)
	@echo "[views] flow/views.tcl extract"
	@VIEW_STEP=extract $(VIEW_ENV) $(OPENROAD_RUN) flow/views.tcl > $(LEVEL_BUILD)/logs/views_extract.log 2>&1 || { tail -n 20 $(LEVEL_BUILD)/logs/views_extract.log; exit 1; }
else
	@cp $(VIEW_SOURCE) $(VIEW_SPEF)
endif
	@for corner in $(VIEW_CORNERS); do \
	  echo "[views] flow/views.tcl $$corner"; \
	  VIEW_STEP=corner VIEW_CORNER=$$corner $(VIEW_ENV) $(PNR_RUN) flow/views.tcl > $(LEVEL_BUILD)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(LEVEL_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep -h '^views:' $(LEVEL_BUILD)/logs/views_$$corner.log; \
	  test -f $(VIEW_DIR)/$(LEVEL)_$$corner.spef || cp $(VIEW_SPEF) $(VIEW_DIR)/$(LEVEL)_$$corner.spef; \
	done
	@test -f $@

$(VIEW_DIR)/$(LEVEL).gds: $(LEVEL_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(LEVEL).v: $(LEVEL_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(LEVEL)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# KIT-UPDATE ECO
# The ECO level starts from the frozen routed database and the updated kit. Its stamp covers both
# (the kit by its manifest) and the scripts, so it runs again when their content changes.
ECO := build/epdcch_eco
KIT_UPDATE := build/kit_update
ECO_RUN = ECO_DIR=$(ECO) FROZEN_DB=$(BUILD)/finish.odb KIT_UPDATE_DIR=$(KIT_UPDATE) $(LAYOUT_RUN)

$(ECO)/eco.sum: $(BUILD)/finish.odb $(KIT_UPDATE)/manifest.txt FORCE
	$(call stamp,$(BUILD)/finish.odb $(BUILD)/final.def $(KIT_UPDATE)/manifest.txt eco/eco.tcl $(MODE_FILES) flow/port_buffers.tcl $(FLOW_SETTINGS),$(PNR_VERSION))

$(ECO)/eco.odb: $(ECO)/eco.sum
	@mkdir -p $(ECO)/logs
	@echo "[eco] eco/eco.tcl"
	@$(ECO_RUN) eco/eco.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -n 30 $(ECO)/logs/eco.log; echo "eco: failed, see $(ECO)/logs/eco.log"; exit 1; }
	@grep -E '^(eco|port buffers):' $(ECO)/logs/eco.log

$(ECO)/final.def $(ECO)/final.v: $(ECO)/eco.odb
	@test -f $@

# Each table times a database on the updated kit, one mode and corner a session. The first
# session extracts and writes the SPEF that the others read.
define eco_timing
	@rm -rf $(2) && mkdir -p $(2)
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  TIMING_DB=$(1) TIMING_DIR=$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner KIT_UPDATE_DIR=$(KIT_UPDATE) \
	    $(PNR_RUN) eco/timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 || { tail -n 20 $(2)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(2)/timing.txt
endef

$(ECO)/before.sum: $(BUILD)/finish.odb $(KIT_UPDATE)/manifest.txt FORCE
	$(call stamp,$(BUILD)/finish.odb $(KIT_UPDATE)/manifest.txt eco/timing.tcl $(MODE_FILES) flow/settings.tcl,$(PNR_VERSION))
$(ECO)/before/timing.txt: $(ECO)/before.sum
	$(call eco_timing,$(BUILD)/finish.odb,$(ECO)/before)

$(ECO)/after.sum: $(ECO)/eco.odb FORCE
	$(call stamp,$(ECO)/eco.odb $(KIT_UPDATE)/manifest.txt eco/timing.tcl $(MODE_FILES) flow/settings.tcl,$(PNR_VERSION))
$(ECO)/after/timing.txt: $(ECO)/after.sum
	$(call eco_timing,$(ECO)/eco.odb,$(ECO)/after)

$(ECO)/gds.sum: $(ECO)/final.def FORCE
	$(call stamp,$(ECO)/final.def flow/gds.py,$(shell klayout -v 2>/dev/null))
$(ECO)/final.gds: $(ECO)/gds.sum $(ECO)/final.def
	@echo "[gds] flow/gds.py $(ECO)"
	@python3 flow/gds.py $(ECO)/final.def $@ > $(ECO)/logs/gds.log 2>&1 || { cat $(ECO)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(ECO)/logs/gds.log

eco: $(ECO)/before/timing.txt $(ECO)/after/timing.txt $(ECO)/final.gds $(BUILD)/final.odb

# The ECO on a copy of the frozen database with banned cells put in: it must leave none.
eco-banned-case: $(BUILD)/finish.odb $(KIT_UPDATE)/manifest.txt
	@mkdir -p build/cases/eco_banned
	@FROZEN_DB=$(BUILD)/finish.odb CASE_DB=build/cases/eco_banned/frozen.odb $(PNR_RUN) tests/cases/eco_banned/make_case.tcl > build/cases/eco_banned/make_case.log 2>&1 || { tail -n 20 build/cases/eco_banned/make_case.log; exit 1; }
	@ECO_DIR=build/cases/eco_banned FROZEN_DB=build/cases/eco_banned/frozen.odb KIT_UPDATE_DIR=$(KIT_UPDATE) $(PNR_RUN) eco/eco.tcl > build/cases/eco_banned/eco.log 2>&1 || { tail -n 30 build/cases/eco_banned/eco.log; exit 1; }
	@grep -E '^eco:' build/cases/eco_banned/eco.log
	@DEF=build/cases/eco_banned/final.def tclsh signoff/scripts/banned_cells.tcl
	@$(ECO_EQUIV_RUN) $(TOP) build/cases/eco_banned/equiv $(BUILD)/final.v build/cases/eco_banned/final.v > build/cases/eco_banned/equiv.log 2>&1 || { tail -n 20 build/cases/eco_banned/equiv.log; echo "eco-banned-case: the ECO's netlist differs from the frozen netlist"; exit 1; }
	@grep -E 'Verdict' build/cases/eco_banned/equiv.log

# The ECO equivalence on the case's netlist with one NAND2 made a NOR2, where it must fail.
eco-equiv-bad: eco-banned-case
	@awk -f tests/cases/eco_netlist_changed.awk build/cases/eco_banned/final.v > build/cases/eco_banned/changed.v
	@if $(ECO_EQUIV_RUN) $(TOP) build/cases/eco_banned/equiv_bad $(BUILD)/final.v build/cases/eco_banned/changed.v > build/cases/eco_banned/equiv_bad.log 2>&1; then \
	  echo "eco-equiv-bad: a changed netlist passed"; exit 1; fi
	@grep -E 'suspect|Verdict' build/cases/eco_banned/equiv_bad.log

# CHECKS
check-flow: $(BUILD)/scan_stitch.odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@for mode in func shift; do \
	  echo "[checks] $$mode"; \
	  CHECK_STAGE=scan_stitch CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc \
	    $(PNR_RUN) flow/checks.tcl > $(BUILD)/logs/checks_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|checks):' $(BUILD)/logs/checks_$$mode.log; \
	  test $$status -eq 0 || { tail -n 5 $(BUILD)/logs/checks_$$mode.log; exit 1; }; \
	done

# The placed design against the floorplan and scan targets: the CI flow's database unless named.
CHECK_DB ?= scan_stitch
check-floorplan: $(BUILD)/$(CHECK_DB).odb
	@echo "[check_floorplan] $(CHECK_DB)"
	@CHECK_DB=$(BUILD)/$(CHECK_DB).odb $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|check_floorplan):' $(BUILD)/logs/check_floorplan.log; exit $$status

# The same check on a small layout that breaks it, to show that it fails.
check-floorplan-bad:
	@mkdir -p build/cases
	@echo "[check_floorplan] tests/cases/bad_floorplan"
	@$(PNR_RUN) tests/cases/bad_floorplan/make_case.tcl > build/cases/bad_floorplan.log 2>&1 || { tail -n 20 build/cases/bad_floorplan.log; exit 1; }
	@CHECK_DB=build/cases/bad_floorplan.odb $(PNR_RUN) scripts/check_floorplan.tcl > build/cases/check_bad_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|check_floorplan):' build/cases/check_bad_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	  echo "check-floorplan-bad: the check failed, as it must"

# The check at the compact outline, on its own floorplan with a weight macro moved in front of the RE
# output pins, where the pin keep-out must fail.
check-floorplan-compact-bad:
	@$(MAKE) --no-print-directory LEVEL=epdcch_compact build/epdcch_compact/detail_place.odb
	@mkdir -p build/cases
	@echo "[check_floorplan] tests/cases/compact_floorplan"
	@CASE_SOURCE=build/epdcch_compact/detail_place.odb CASE_DB=build/cases/compact_macro_moved.odb FLOW_LEVEL=epdcch_compact \
	  $(PNR_RUN) tests/cases/compact_floorplan/make_case.tcl > build/cases/compact_macro_moved.log 2>&1 || { tail -n 20 build/cases/compact_macro_moved.log; exit 1; }
	@CHECK_DB=build/cases/compact_macro_moved.odb FLOW_LEVEL=epdcch_compact $(PNR_RUN) scripts/check_floorplan.tcl > build/cases/check_compact_macro_moved.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan):' build/cases/check_compact_macro_moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-compact-bad: the check passed a bad floorplan"; exit 1; fi; \
	  grep -q 'inside the keep-out of pin' build/cases/check_compact_macro_moved.log || { echo "check-floorplan-compact-bad: the pin keep-out did not fail"; exit 1; }; \
	  echo "check-floorplan-compact-bad: the check failed, as it must"

# The check at the speed grade, on its own placed design with one RE output pin moved along its edge
# and one dci pin put on another layer, where the check of the released pins must fail.
check-floorplan-fast-bad:
	@$(MAKE) --no-print-directory LEVEL=epdcch_fast build/epdcch_fast/detail_place.odb
	@mkdir -p build/cases
	@echo "[check_floorplan] tests/cases/fast_floorplan"
	@CASE_SOURCE=build/epdcch_fast/detail_place.odb CASE_DB=build/cases/fast_pin_moved.odb FLOW_LEVEL=epdcch_fast \
	  $(PNR_RUN) tests/cases/fast_floorplan/make_case.tcl > build/cases/fast_pin_moved.log 2>&1 || { tail -n 20 build/cases/fast_pin_moved.log; exit 1; }
	@CHECK_DB=build/cases/fast_pin_moved.odb FLOW_LEVEL=epdcch_fast $(PNR_RUN) scripts/check_floorplan.tcl > build/cases/check_fast_pin_moved.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan):' build/cases/check_fast_pin_moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-fast-bad: the check passed a bad floorplan"; exit 1; fi; \
	  grep -q 'port re_data\[0\] at' build/cases/check_fast_pin_moved.log && grep -q 'port dci_valid at' build/cases/check_fast_pin_moved.log \
	    || { echo "check-floorplan-fast-bad: the released-pin check did not name both pins"; exit 1; }; \
	  echo "check-floorplan-fast-bad: the check failed, as it must"

# The same case on the frozen level's placed design, whose released pins come from the pin table.
check-floorplan-frozen-bad:
	@$(MAKE) --no-print-directory LEVEL=epdcch build/epdcch/detail_place.odb
	@mkdir -p build/cases
	@echo "[check_floorplan] tests/cases/fast_floorplan on the frozen level"
	@CASE_SOURCE=build/epdcch/detail_place.odb CASE_DB=build/cases/frozen_pin_moved.odb FLOW_LEVEL=epdcch \
	  $(PNR_RUN) tests/cases/fast_floorplan/make_case.tcl > build/cases/frozen_pin_moved.log 2>&1 || { tail -n 20 build/cases/frozen_pin_moved.log; exit 1; }
	@CHECK_DB=build/cases/frozen_pin_moved.odb FLOW_LEVEL=epdcch $(PNR_RUN) scripts/check_floorplan.tcl > build/cases/check_frozen_pin_moved.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan):' build/cases/check_frozen_pin_moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-frozen-bad: the check passed a bad floorplan"; exit 1; fi; \
	  grep -q 'port re_data\[0\] at' build/cases/check_frozen_pin_moved.log && grep -q 'port dci_valid at' build/cases/check_frozen_pin_moved.log \
	    || { echo "check-floorplan-frozen-bad: the released-pin check did not name both pins"; exit 1; }; \
	  echo "check-floorplan-frozen-bad: the check failed, as it must"

# EQUIVALENCE
# The stitched netlist against the RTL: after the stitch by location, or at the compact level after
# the stitch by clock-tree leaf.
ifneq ($(NEW_LAYOUT),)
EQUIV_STAGE := cts
EQUIV_NETLIST := cts_stitch.v
else
EQUIV_STAGE := scan_stitch
EQUIV_NETLIST := scan_stitch.v
endif
$(BUILD)/equiv.sum: $(BUILD)/$(EQUIV_STAGE).odb FORCE
	$(call stamp,$(BUILD)/$(EQUIV_NETLIST) $(BUILD)/synth.v $(BUILD)/synth.sum tools/equiv.sh,$(EQUIV_VERSION))

$(BUILD)/equiv.pass: $(BUILD)/equiv.sum
	@echo "[equiv] $(EQUIV_NETLIST) against the RTL"
	@$(EQUIV_RUN) $(TOP) $(BUILD) $(BUILD)/$(EQUIV_NETLIST) > $(BUILD)/logs/equiv.log 2>&1 || { tail -n 30 $(BUILD)/logs/equiv.log; echo "equiv: failed, see $(BUILD)/logs/equiv.log"; exit 1; }
	@tail -n 3 $(BUILD)/logs/equiv.log
	@touch $@

equiv: $(BUILD)/equiv.pass

# SIGN-OFF
# Everything from synthesis to GDS, then the sign-off command and the project's own checks. Every
# step runs even when one before it failed, and the summary names the failures. make signoff runs
# two levels' sign-off commands side by side, and nothing else should run beside it.
SIGNOFF_STEPS := gds timing picture cell-account signoff-run $(OWN_CHECKS)
ifeq ($(LEVEL),epdcch_eco)
SIGNOFF_STEPS := check-kit-update eco signoff-run $(ECO_CHECKS)
endif
ifneq ($(filter $(NEW_LAYOUT_LEVELS),$(LEVEL)),)
SIGNOFF_STEPS := check-kit-update gds timing picture cell-account signoff-run $(COMPACT_CHECKS)
endif

# The four levels. The frozen level's layout and final timing, and the kit update, come first: the
# three derivatives need only the frozen routed database and the kit update. Then two lanes run side
# by side, each taking its levels in turn: the frozen level and the compact derivative in one, the
# ECO level and the speed grade in the other. The plan follows the stage times of the 1.1 release run
# (a level's sign-off command 1.5 h, its own checks 0.4 h, a layout under 0.2 h): two lanes of about
# two hours each. Each level's steps go to build/signoff/LEVEL.steps.log, and its start and end to the
# terminal. Every step runs even when one before it failed, and the summary names each level.
SIGNOFF_LEVELS := epdcch epdcch_eco epdcch_compact epdcch_fast
SIGNOFF_LANES := epdcch,epdcch_compact epdcch_eco,epdcch_fast
signoff:
	@mkdir -p build/signoff; rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).status build/signoff/$(level).log); \
	echo "##### inputs start $$(date +%T): the frozen level's layout and final timing, the kit update"; \
	$(MAKE) --no-print-directory signoff-inputs || { echo "signoff: the frozen layout or the kit update failed"; exit 1; }; \
	echo "##### inputs end $$(date +%T)"; \
	for lane in $(SIGNOFF_LANES); do \
	  ( for level in $$(echo $$lane | tr , ' '); do \
	      echo "##### $$level start $$(date +%T)"; \
	      $(MAKE) --no-print-directory signoff-level LEVEL=$$level > build/signoff/$$level.steps.log 2>&1; \
	      status=$$?; echo $$status > build/signoff/$$level.status; \
	      echo "##### $$level end $$(date +%T), exit $$status"; \
	    done ) & \
	done; wait; \
	echo "##### summary"; failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(grep -h -E '^SIGNOFF ' build/signoff/$$level.log 2>/dev/null | tail -n 1); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  sed -n '/^=== summary/,$$p' build/signoff/$$level.steps.log | grep -E ': (PASS|FAIL)|^signoff:' | sed "s/^/  /"; \
	  test "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed at$$failed"; exit 1; fi; \
	echo "signoff: all four levels passed every step"

# What every lane reads: the frozen level's layout, its OpenROAD database and final timing, and the
# kit update, built once before the lanes start, so that no two lanes build them at once.
signoff-inputs:
	@$(MAKE) --no-print-directory LEVEL=epdcch build/epdcch/final.gds build/epdcch/final.odb build/epdcch/reports/timing.txt
	@$(MAKE) --no-print-directory kit-update

signoff-level:
	@rm -f $(LEVEL_BUILD)/logs/check-*.log build/signoff/$(LEVEL).log; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "=== summary"; \
	grep -h -E '^SIGNOFF ' build/signoff/$(LEVEL).log 2>/dev/null | tail -n 1; \
	grep -h -E ': (PASS|FAIL)' $(LEVEL_BUILD)/logs/check-*.log 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; RECORD_LEVELS=LEVEL.. writes
# those of the levels named alone, and the others' figures are compared with their rows.
SIGNOFF_FLAGS ?=
RECORD_LEVELS ?=
signoff-run: $(LEVEL_BUILD)/final.gds
	@mkdir -p build/signoff/$(LEVEL)
	@signoff run signoff/$(LEVEL).toml --out build/signoff/$(LEVEL) -j 4 $(SIGNOFF_FLAGS) \
	  $(if $(filter $(LEVEL),$(RECORD_LEVELS)),--record) > build/signoff/$(LEVEL).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF)|^ +(fail|open)' build/signoff/$(LEVEL).log | head -60; \
	  exit $$status

# OWN CHECKS
# Each prints one PASS or FAIL line with its figure. The -bad targets run the same check on an
# input under tests/cases that breaks it, and pass only when the check fails there.
define own_check
	@mkdir -p $(LEVEL_BUILD)/logs
	@$(2) > $(LEVEL_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E '^[a-z ]+: (PASS|FAIL)' $(LEVEL_BUILD)/logs/$(1).log || tail -n 10 $(LEVEL_BUILD)/logs/$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -qE '^[a-z ]+: FAIL' $(LEVEL_BUILD)/logs/$(1).log; then echo "$(1): FAIL, the check stopped (exit $$status)"; fi; \
	  exit $$status
endef

define own_check_bad
	@mkdir -p build/cases
	@$(2) > build/cases/$(1).log 2>&1; status=$$?; \
	  grep -E '^[a-z ]+: (PASS|FAIL)' build/cases/$(1).log || tail -n 10 build/cases/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	  echo "$(1): the check failed, as it must"
endef

# The ECO level's layout is timed and simulated with the updated kit.
FINAL = DEF=$(LEVEL_BUILD)/final.def NETLIST=$(LEVEL_BUILD)/final.v BUILD_DIR=$(LEVEL_BUILD) \
	$(if $(filter epdcch_eco $(NEW_LAYOUT_LEVELS),$(LEVEL)),KIT_UPDATE_DIR=$(KIT_UPDATE))

check-scan-shift: $(LEVEL_BUILD)/final.def $(LEVEL_BUILD)/final.v
	$(call own_check,$@,$(FINAL) $(OPENROAD_RUN) signoff/scripts/scan_shift.tcl)

check-scan-shift-bad: $(BUILD)/final.def $(BUILD)/final.v
	@mkdir -p build/cases
	@sed -f tests/cases/scan_shift_break.sed $(BUILD)/final.v > build/cases/scan_shift_break.v
	$(call own_check_bad,$@,DEF=$(BUILD)/final.def NETLIST=build/cases/scan_shift_break.v BUILD_DIR=build/cases $(OPENROAD_RUN) signoff/scripts/scan_shift.tcl)

check-xcheck: $(LEVEL_BUILD)/final.v
	$(call own_check,$@,$(FINAL) tclsh signoff/scripts/xcheck.tcl)

check-xcheck-bad:
	$(call own_check_bad,$@,NETLIST=tests/cases/xcheck_unreset.v BUILD_DIR=build/cases tclsh signoff/scripts/xcheck.tcl)

check-clock-tree: $(LEVEL_BUILD)/final.def
	$(call own_check,$@,$(FINAL) $(OPENROAD_RUN) signoff/scripts/clock_tree.tcl)

check-clock-tree-bad:
	$(call own_check_bad,$@,DEF=tests/cases/clock_tree_long/case.def CLOCK_TREE_SDC=tests/cases/clock_tree_long/case.sdc BUILD_DIR=build/cases $(OPENROAD_RUN) signoff/scripts/clock_tree.tcl)

check-vt-share: $(LEVEL_BUILD)/final.def
	$(call own_check,$@,$(FINAL) tclsh signoff/scripts/vt_share.tcl)

check-vt-share-bad:
	$(call own_check_bad,$@,DEF=tests/cases/kit_update_cells.def tclsh signoff/scripts/vt_share.tcl)

check-scan-chains: $(LEVEL_BUILD)/final.def
	$(call own_check,$@,$(FINAL) $(OPENROAD_RUN) signoff/scripts/scan_chains.tcl)

check-scan-chains-bad:
	$(call own_check_bad,$@,DEF=tests/cases/scan_chain_faults.def BUILD_DIR=build/cases $(OPENROAD_RUN) signoff/scripts/scan_chains.tcl)

check-banned-cells: $(LEVEL_BUILD)/final.def
	$(call own_check,$@,$(FINAL) tclsh signoff/scripts/banned_cells.tcl)

check-banned-cells-bad:
	$(call own_check_bad,$@,DEF=tests/cases/kit_update_cells.def tclsh signoff/scripts/banned_cells.tcl)

# Every scan flop's SE on the scan_en tree, and scan_en held high in shift: the structure behind the
# shift mode's exception on the D pins between the two clocks.
check-scan-select: $(LEVEL_BUILD)/final.def
	$(call own_check,$@,$(FINAL) $(OPENROAD_RUN) signoff/scripts/scan_select.tcl)

# Two bad cases: one scan flop's SE moved onto a functional net, and the ring reset synchronizer named
# among the clk flops of the exception.
check-scan-select-bad: $(BUILD)/final.def
	@mkdir -p build/cases
	@awk -f tests/cases/scan_select_bad/inverted_enable.awk $(BUILD)/final.def $(BUILD)/final.def > build/cases/scan_select_bad.def
	$(call own_check_bad,$@,DEF=build/cases/scan_select_bad.def BUILD_DIR=build/cases $(OPENROAD_RUN) signoff/scripts/scan_select.tcl)
	@sed -f tests/cases/scan_select_bad/ring_reset_as_core.sed constraints/shift_scan_select.sdc > build/cases/scan_select_bad.sdc
	$(call own_check_bad,$@-lists,DEF=$(BUILD)/final.def SELECT_SDC=build/cases/scan_select_bad.sdc BUILD_DIR=build/cases $(OPENROAD_RUN) signoff/scripts/scan_select.tcl)

# Every macro of the ECO layout at its place and orientation in the frozen layout, whose DEF is no
# prerequisite, so that this check never rebuilds the frozen level.
check-macro-places: LEVEL_BUILD = $(ECO)
check-macro-places: $(ECO)/final.def
	$(call own_check,$@,DEF=$(ECO)/final.def FROZEN_DEF=$(BUILD)/final.def tclsh signoff/scripts/macro_places.tcl)

check-macro-places-bad:
	@mkdir -p build/cases
	@awk -f tests/cases/macro_moved.awk $(BUILD)/final.def > build/cases/macro_moved.def
	$(call own_check_bad,$@,DEF=build/cases/macro_moved.def FROZEN_DEF=$(BUILD)/final.def tclsh signoff/scripts/macro_places.tcl)

# The floorplan and scan targets on the routed layout, before the fill.
check-floorplan-final: $(BUILD)/repair.odb
	@mkdir -p $(BUILD)/logs
	@CHECK_DB=$(BUILD)/repair.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/logs/$@.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan):' $(BUILD)/logs/$@.log; \
	  if [ $$status -eq 0 ] && grep -q '^check_floorplan: .* meets' $(BUILD)/logs/$@.log; then \
	    echo "floorplan: PASS, utilization, keep-outs, pin sides, macro orientation, chains and layers" | tee -a $(BUILD)/logs/$@.log; \
	  else echo "floorplan: FAIL (exit $$status)" | tee -a $(BUILD)/logs/$@.log; exit 1; fi

check-floorplan-final-bad: check-floorplan-bad

# KIT UPDATE
# The updated kit is written from the installed one into build/kit_update: Liberty without the
# banned cells, and the RC files with M2 to M5 capacitance raised by 10%.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF, \
	AO_$(vt)_$(corner)_nldm_211120.lib.gz OA_$(vt)_$(corner)_nldm_211120.lib.gz SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz SEQ_$(vt)_$(corner)_nldm_220123.lib))
KIT_SOURCES := $(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_,$(KIT_LIBS)) $(KIT)/rcx_patterns.rules $(KIT)/setRC.tcl \
	$(KIT)/lef/asap7_tech_1x_201209.lef

kit-update: $(KIT_UPDATE)/manifest.txt

$(KIT_UPDATE)/sources.sum: FORCE
	$(call stamp,eco/kit_update.py $(KIT_SOURCES),$(shell python3 --version))

$(KIT_UPDATE)/manifest.txt: $(KIT_UPDATE)/sources.sum
	@echo "[kit-update] eco/kit_update.py"
	@python3 eco/kit_update.py $(KIT_UPDATE) > $(KIT_UPDATE)/kit_update.log 2>&1 || { tail -n 5 $(KIT_UPDATE)/kit_update.log; exit 1; }
	@grep '^kit update:' $(KIT_UPDATE)/kit_update.log

check-kit-update: $(KIT_UPDATE)/manifest.txt
	$(call own_check,$@,python3 eco/kit_compare.py $(KIT) $(KIT_UPDATE))

check-kit-update-bad: $(KIT_UPDATE)/manifest.txt
	@mkdir -p build/cases
	@python3 tests/cases/kit_update_bad/make_case.py $(KIT_UPDATE) build/cases/kit_update_bad > build/cases/kit_update_bad.log 2>&1 || { cat build/cases/kit_update_bad.log; exit 1; }
	$(call own_check_bad,$@,python3 eco/kit_compare.py $(KIT) build/cases/kit_update_bad)

# Every own check on its bad input.
check-bad: check-floorplan-bad check-floorplan-compact-bad check-floorplan-fast-bad check-floorplan-frozen-bad $(addsuffix -bad,$(OWN_CHECKS)) check-scan-select-bad check-kit-update-bad check-macro-places-bad eco-banned-case eco-equiv-bad cell-account-bad

clean-flow:
	rm -rf $(BUILD)
