# Solingen-NLM implementation

include flow/config.mk

SHELL := /bin/bash
OPENROAD := openroad -no_init -exit -threads $(THREADS)
export QT_QPA_PLATFORM := offscreen

# settings that every stage depends on, besides its files
SETTINGS = $(DESIGN) $(LANES) $(VT_LIST) $(RTL_DIR)
COMMON = flow/config.mk flow/kit.tcl flow/setup.tcl $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pdn scan place ci-place signoff-early check-floorplan \
	check-floorplan-bad clean FORCE
all: place

# Rewrite a stage's input stamp only when the content of its inputs changed, so
# that a stage reruns on new content and never on a newer date alone.
define stamp
	@mkdir -p $(BUILD)/$(1)
	@{ sha256sum $(2); echo "$(SETTINGS)"; } > $(BUILD)/$(1)/inputs.new
	@if cmp -s $(BUILD)/$(1)/inputs.new $(BUILD)/$(1)/inputs.sha; then \
		rm $(BUILD)/$(1)/inputs.new; else mv $(BUILD)/$(1)/inputs.new $(BUILD)/$(1)/inputs.sha; fi
endef

# Run a stage with its log and its run time.
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/$(1)/$(1).log 2>&1; then \
		tail -25 $(BUILD)/$(1)/$(1).log; echo "== $(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
endef

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,synth,flow/config.mk flow/synth.tcl $(sort $(wildcard $(RTL_DIR)/*.v)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call run,synth,yosys -c flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(BUILD)/synth/stat.rpt | tail -2
synth: $(BUILD)/synth/$(DESIGN).v

# floorplan: outline, macros, pins and taps
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,floorplan,$(COMMON) flow/floorplan.tcl $(BUILD)/synth/$(DESIGN).v)
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,pdn,$(COMMON) flow/pdn.tcl $(BUILD)/floorplan/$(DESIGN).odb)
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
pdn: $(BUILD)/pdn/$(DESIGN).odb

# scan flops
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,scan,$(COMMON) flow/scan.tcl $(BUILD)/pdn/$(DESIGN).odb)
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(call run,scan,$(OPENROAD) flow/scan.tcl)
scan: $(BUILD)/scan/$(DESIGN).odb

# placement, with its pictures and congestion map
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,place,$(COMMON) flow/place.tcl flow/images.tcl $(BUILD)/scan/$(DESIGN).odb)
$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call run,place,$(OPENROAD) flow/place.tcl)
	$(call run,images,openroad -gui -no_init -threads $(THREADS) flow/images.tcl)
	@grep -A12 "Final congestion report" $(BUILD)/place/place.log | grep "Layer\|^M\|Total" || \
		echo "no congestion report in $(BUILD)/place/place.log"
	@cat $(BUILD)/reports/place_summary.rpt
place: $(BUILD)/place/$(DESIGN).odb

# CI: the flow through global placement, then the constraint, macro and supply checks
# and the floorplan check on its legalized result
ci-place: $(BUILD)/scan/$(DESIGN).odb
	@mkdir -p $(BUILD)/ci
	$(call run,ci,env STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/place.tcl)
	CHECK_ODB=$(BUILD)/ci/$(DESIGN).odb $(OPENROAD) scripts/ci_checks.tcl
	FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_ODB=$(BUILD)/ci/$(DESIGN).odb \
		$(OPENROAD) scripts/check_floorplan.tcl

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_ODB=$< \
		$(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on a copy with a turned macro and a pin on the wrong edge
check-floorplan-bad: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	PLACED_ODB=$< BROKEN_ODB=$(BUILD)/check/broken.odb $(OPENROAD) scripts/break_floorplan.tcl
	@if FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_ODB=$(BUILD)/check/broken.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/broken.log; then \
		echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check/broken.log
	@grep -q "^FAIL macro_A0" $(BUILD)/check/broken.log && grep -q "^FAIL pin_sides" $(BUILD)/check/broken.log
	@echo "check_floorplan failed on the broken copy, as it must"

# early sign-off of the constraints and taps on the placed design
signoff-early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml -j 2 --early $< --out build/signoff-early

clean:
	rm -rf $(BUILD)

FORCE:
