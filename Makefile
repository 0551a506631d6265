include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD := build/epdcch
export BUILD_DIR := $(BUILD)

TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SETTINGS := flow/settings.tcl flow/dont_use.tcl

.PHONY: ci synth floorplan place ci-flow check-flow check-floorplan check-floorplan-bad equiv clean-flow FORCE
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

# The CI flow: through global placement and scan stitching, then the constraint, macro and supply
# checks, the floorplan check and the equivalence of the stitched netlist with the RTL.
ci-flow: check-flow check-floorplan equiv

# STAMPS
# A stage's stamp holds the sums of its inputs and the tool's version. It is rewritten only when
# these change, so a stage runs again when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new && echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "[$(1)] flow/$(1).tcl"
	@start=$$(date +%s); \
	  $(PNR_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1): failed, see $(BUILD)/logs/$(1).log"; exit 1; }; \
	  grep -E '^(synthesis|floorplan|scan swap|scan stitch|Design area|worst slack|tns)' $(BUILD)/logs/$(1).log; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# SYNTHESIS
$(BUILD)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/dont_use.tcl constraints/func.sdc,$(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	@echo "[synth] tools/synth.tcl"
	@$(SYNTH_RUN) $(TOP) $(BUILD)/rtl.f constraints/func.sdc $(BUILD) > $(BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/logs/synth.log; echo "synth: failed, see $(BUILD)/logs/synth.log"; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth_results.txt

# LAYOUT STAGES
# Each stage reads the previous stage's database; its stamp covers that database's content.
$(BUILD)/floorplan.sum: $(BUILD)/synth.v constraints/func.sdc
$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb
$(BUILD)/scan_swap.sum: $(BUILD)/pdn.odb
$(BUILD)/global_place.sum: $(BUILD)/scan_swap.odb constraints/func.sdc
$(BUILD)/scan_stitch.sum: $(BUILD)/global_place.odb
$(BUILD)/detail_place.sum: $(BUILD)/scan_stitch.odb constraints/func.sdc

$(BUILD)/%.sum: FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/$*.tcl $(FLOW_SETTINGS),$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.sum
	$(call run_stage,$*)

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

# EQUIVALENCE
$(BUILD)/equiv.sum: $(BUILD)/scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/scan_stitch.v $(BUILD)/synth.v $(BUILD)/synth.sum tools/equiv.sh,$(EQUIV_VERSION))

$(BUILD)/equiv.pass: $(BUILD)/equiv.sum
	@echo "[equiv] scan_stitch.v against the RTL"
	@$(EQUIV_RUN) $(TOP) $(BUILD) $(BUILD)/scan_stitch.v > $(BUILD)/logs/equiv.log 2>&1 || { tail -n 30 $(BUILD)/logs/equiv.log; echo "equiv: failed, see $(BUILD)/logs/equiv.log"; exit 1; }
	@tail -n 3 $(BUILD)/logs/equiv.log
	@touch $@

equiv: $(BUILD)/equiv.pass

clean-flow:
	rm -rf $(BUILD)
