# Solingen-NLM implementation

include flow/config.mk

SHELL := /bin/bash
OPENROAD := openroad -no_init -exit -threads $(THREADS)
export QT_QPA_PLATFORM := offscreen

# settings that every stage depends on, besides its files
SETTINGS = $(DESIGN) $(LANES) $(VT_LIST) $(RTL_DIR)
COMMON = flow/config.mk flow/kit.tcl flow/setup.tcl flow/clock_rc.tcl
# the constraints that the flow reads: flow.sdc and the files it sources
FLOW_CONSTRAINTS = constraints/flow.sdc constraints/func.sdc constraints/common.sdc constraints/tap.sdc
# routing and the ECO repair hold in capture mode as well
REPAIR_CONSTRAINTS = $(FLOW_CONSTRAINTS) constraints/capture.sdc

.PHONY: all synth floorplan pdn scan place ci-place ci-place-checks signoff-early check-floorplan \
	check-floorplan-bad clean FORCE
all: place

# Rewrite a stage's input stamp only when the content of its inputs changed, so
# that a stage reruns on new content and never on a newer date alone. The new stamp takes
# the shell's process number, since the sign-off steps' makes check the same stamps at once.
define stamp
	@mkdir -p $(BUILD)/$(1)
	@{ sha256sum $(2); echo "$(SETTINGS)"; } > $(BUILD)/$(1)/inputs.new.$$$$; \
	if cmp -s $(BUILD)/$(1)/inputs.new.$$$$ $(BUILD)/$(1)/inputs.sha; then \
		rm $(BUILD)/$(1)/inputs.new.$$$$; else mv $(BUILD)/$(1)/inputs.new.$$$$ $(BUILD)/$(1)/inputs.sha; fi
endef

# Run a stage with its log and its run time, in $(BUILD) or the folder given third.
define run
	@mkdir -p $(or $(3),$(BUILD))/$(1)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(or $(3),$(BUILD))/$(1)/$(1).log 2>&1; then \
		tail -25 $(or $(3),$(BUILD))/$(1)/$(1).log; echo "== $(1) failed, see $(or $(3),$(BUILD))/$(1)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(or $(3),$(BUILD))/$(1)/runtime.txt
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

# Check each supply net in a session of its own, since check_power_grid takes about a minute
# a net on one thread. Placement waits for both checks, and CI runs them beside the scan stage.
PDN_CHECKS = $(BUILD)/pdn/grid_VDD/runtime.txt $(BUILD)/pdn/grid_VSS/runtime.txt
$(BUILD)/pdn/grid_%/runtime.txt: $(BUILD)/pdn/$(DESIGN).odb flow/pdn_check.tcl
	$(call run,grid_$*,env THREADS=1 GRID_NET=$* openroad -no_init -exit -threads 1 flow/pdn_check.tcl,$(BUILD)/pdn)
.PHONY: pdn-checks
pdn-checks: $(PDN_CHECKS)
pdn: $(BUILD)/pdn/$(DESIGN).odb pdn-checks

# scan flops
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,scan,$(COMMON) flow/scan.tcl $(BUILD)/pdn/$(DESIGN).odb)
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(call run,scan,$(OPENROAD) flow/scan.tcl)
scan: $(BUILD)/scan/$(DESIGN).odb

# placement, with its pictures and congestion map
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(DESIGN).odb $(PDN_CHECKS) FORCE
	$(call stamp,place,$(COMMON) $(FLOW_CONSTRAINTS) flow/place.tcl flow/spares.tcl flow/fanout_tree.tcl flow/clock_tree.tcl flow/images.tcl $(BUILD)/scan/$(DESIGN).odb)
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

# the checks on that database, each in a session of its own
.PHONY: ci-checks ci-check-floorplan ci-check-spares
ci-place-checks: ci-checks ci-check-floorplan ci-check-spares
ci-checks:
	CHECK_ODB=$(BUILD)/ci/$(DESIGN).odb $(OPENROAD) scripts/ci_checks.tcl
ci-check-floorplan:
	FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb PLACED_ODB=$(BUILD)/ci/$(DESIGN).odb \
		$(OPENROAD) scripts/check_floorplan.tcl
ci-check-spares:
	$(MAKE) --no-print-directory check-spares check-spares-bad SPARES_ODB=$(BUILD)/ci/$(DESIGN).odb \
		SPARES_CHECK=$(BUILD)/ci/spares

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

# ---- Own sign-off scripts: the targets that the signoff command does not measure ----
# Each script prints PASS or FAIL lines and exits non-zero on a miss. The -bad targets show
# each check failing on a broken input.
OWNCHECK       := build/owncheck
FINAL_ODB      ?= $(BUILD)/final/$(DESIGN).odb
FINAL_NETLIST  ?= $(BUILD)/final/$(DESIGN).v
RESET_NETLIST  ?= $(FINAL_NETLIST)
SLVT_NETLIST   ?= $(FINAL_NETLIST)
CLOCK_ODB      ?= $(FINAL_ODB)
CLOCK_PARASITICS ?= extract
IR_ODB         ?= $(FINAL_ODB)
SHIFT_VCD      ?= $(BUILD)/dft/shift.vcd
SHIFT_VCD_SCOPE ?= scan_shift_tb/dut
WORKLOAD_VCD   ?= $(OWNCHECK)/ir/workload.vcd
WORKLOAD_VCD_SCOPE ?= nlm_tb/dut
IR_STANDIN     ?= 0
OWN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)"

.PHONY: own-checks check-reset-rtl check-reset-netlist check-reset-bad check-clock-tree \
	check-clock-tree-bad check-slvt check-slvt-bad check-start-chains check-start-chains-bad \
	check-ir-shift check-ir-func check-ir-bad check-shift-exceptions check-shift-exceptions-bad
own-checks: check-reset-rtl check-reset-netlist check-clock-tree check-slvt check-start-chains \
	check-ir-shift check-ir-func check-shift-exceptions

# four-state reset simulation, on the RTL and on a netlist
check-reset-rtl:
	scripts/reset_sim.sh $(OWNCHECK)/reset/rtl rtl
check-reset-netlist:
	scripts/reset_sim.sh $(OWNCHECK)/reset/netlist $(RESET_NETLIST)

# The reset simulation must fail on an RTL copy whose core reset never asserts
check-reset-bad:
	@rm -rf $(OWNCHECK)/reset/bad && mkdir -p $(OWNCHECK)/reset/bad/rtl
	cp rtl/*.v $(OWNCHECK)/reset/bad/rtl/
	sed -i 's/wire core_hold = stage2 & stage3;/wire core_hold = 1'"'"'b0;/' $(OWNCHECK)/reset/bad/rtl/nlm_reset_sync.v
	@if scripts/reset_sim.sh $(OWNCHECK)/reset/bad rtl $(OWNCHECK)/reset/bad/rtl > $(OWNCHECK)/reset/bad.log; then \
		echo "reset_sim passed an RTL without a core reset"; exit 1; fi
	@grep "unknown: \|^FAIL" $(OWNCHECK)/reset/bad.log | head -8
	@grep -q "unknown: loader.pending_w" $(OWNCHECK)/reset/bad.log
	@echo "reset_sim failed on the RTL without a core reset, as it must"

# clock insertion delay and skew with the constraints' derates, nominal figures beside them,
# one session for each mode and corner; CLOCK_PARASITICS is extract, global, estimate or a SPEF
CLOCK_OUT ?= $(OWNCHECK)/clock
check-clock-tree:
	@mkdir -p $(CLOCK_OUT)
	@status=0; for mode in func shift; do for corner in SS FF; do \
		log=$(CLOCK_OUT)/$${mode}_$$corner.log; \
		$(OWN_ENV) CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
		PARASITICS=$(CLOCK_PARASITICS) INSERTION_MAX_PS=350 SKEW_MAX_PS=80 OUT_DIR=$(CLOCK_OUT) \
		openroad -no_init -exit -threads 1 scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
		grep "^Reading\|^  \|^PASS\|^FAIL\|^check_clock_tree\|parasitics\|Estimating\|Extracting" $$log; \
		grep -q "^check_clock_tree $$mode $$corner: PASS" $$log || status=1; done; done; exit $$status

# the same on the clock-tree stage's database and on the global routes
.PHONY: check-clock-tree-cts check-clock-tree-global
check-clock-tree-cts:
	@$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$(BUILD)/cts/$(DESIGN).odb \
		CLOCK_PARASITICS=estimate CLOCK_OUT=$(OWNCHECK)/clock-cts
check-clock-tree-global:
	@$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$(BUILD)/route-global/$(DESIGN).odb \
		CLOCK_PARASITICS=global CLOCK_OUT=$(OWNCHECK)/clock-global

# The clock check must fail on the placed database, which has no clock tree yet
check-clock-tree-bad:
	@mkdir -p $(OWNCHECK)
	@if $(OWN_ENV) CLOCK_ODB=$(BUILD)/place/$(DESIGN).odb CLOCK_MODE=func CLOCK_CORNER=SS PARASITICS=estimate \
		INSERTION_MAX_PS=350 SKEW_MAX_PS=80 OUT_DIR=$(OWNCHECK)/clock-bad \
		openroad -no_init -exit -threads 1 scripts/check_clock_tree.tcl > $(OWNCHECK)/clock_bad.log 2>&1; then \
		echo "check_clock_tree passed a database without a clock tree"; exit 1; fi
	@grep "^FAIL\|^  clk\|^    derated\|^    nominal" $(OWNCHECK)/clock_bad.log
	@grep -q "^check_clock_tree func SS: FAIL" $(OWNCHECK)/clock_bad.log
	@grep -q "^FAIL clk_insertion: [0-9.]* ps derated" $(OWNCHECK)/clock_bad.log
	@echo "check_clock_tree failed on the database without a clock tree, as it must"

# shift exceptions: scan flops and clock gates in test state, macros disabled
check-shift-exceptions:
	$(OWN_ENV) EXCEPTIONS_ODB=$(FINAL_ODB) EXCEPTIONS_SDC=constraints/shift.sdc \
		openroad -no_init -exit -threads 1 scripts/check_shift_exceptions.tcl 2>&1 | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"; \
		exit $${PIPESTATUS[0]}

# The exception check must fail with scan_en low in a copy of the shift SDC
check-shift-exceptions-bad:
	@mkdir -p $(OWNCHECK)
	sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' \
		constraints/shift.sdc > $(OWNCHECK)/shift_bad.sdc
	@if $(OWN_ENV) EXCEPTIONS_ODB=$(FINAL_ODB) EXCEPTIONS_SDC=$(OWNCHECK)/shift_bad.sdc \
		openroad -no_init -exit -threads 1 scripts/check_shift_exceptions.tcl > $(OWNCHECK)/shift_bad.log 2>&1; then \
		echo "check_shift_exceptions passed with scan_en low"; exit 1; fi
	@grep "^FAIL" $(OWNCHECK)/shift_bad.log
	@echo "check_shift_exceptions failed with scan_en low, as it must"

# SLVT share of the instances, at most 28%
check-slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_NETLIST) 28

# The SLVT check must fail on a copy of the synthesized netlist with every LVT cell made SLVT
check-slvt-bad: $(BUILD)/synth/$(DESIGN).v
	@mkdir -p $(OWNCHECK)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $< > $(OWNCHECK)/slvt_bad.v
	@if tclsh scripts/check_slvt.tcl $(OWNCHECK)/slvt_bad.v 28; then \
		echo "check_slvt passed a netlist over the limit"; exit 1; fi
	@echo "check_slvt failed on the netlist over the limit, as it must"

# starting utilization (53%) and chain balance
check-start-chains:
	$(OWN_ENV) FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb START_UTIL=$(CORE_UTIL) START_UTIL_TOLERANCE=0.5 \
		CHAIN_DESCRIPTION='doc/scan_chains.*' SCAN_CHAINS=16 openroad -no_init -exit -threads 1 scripts/check_start_chains.tcl

# The check must fail on the placed database in place of the floorplan and on unbalanced chains
check-start-chains-bad:
	@mkdir -p $(OWNCHECK)
	@{ for chain in $$(seq 0 15); do echo "chain $$chain length $$(( chain == 5 ? 802 : 800 ))"; done; } \
		> $(OWNCHECK)/scan_chains_bad.txt
	@if $(OWN_ENV) FLOORPLAN_ODB=$(BUILD)/place/$(DESIGN).odb START_UTIL=$(CORE_UTIL) START_UTIL_TOLERANCE=0.5 \
		CHAIN_DESCRIPTION=$(OWNCHECK)/scan_chains_bad.txt SCAN_CHAINS=16 \
		openroad -no_init -exit -threads 1 scripts/check_start_chains.tcl > $(OWNCHECK)/start_chains_bad.log 2>&1; then \
		echo "check_start_chains passed a bad input"; exit 1; fi
	@grep "^FAIL" $(OWNCHECK)/start_chains_bad.log
	@grep -q "^FAIL start_utilization" $(OWNCHECK)/start_chains_bad.log && grep -q "^FAIL chain_balance" $(OWNCHECK)/start_chains_bad.log
	@echo "check_start_chains failed on both bad inputs, as it must"

# static IR drop in shift (3% a rail), and the maps of both workloads
check-ir-shift:
	$(OWN_ENV) IR_WORKLOAD=shift IR_MODE=shift IR_ODB=$(IR_ODB) IR_VCD=$(SHIFT_VCD) IR_VCD_SCOPE=$(SHIFT_VCD_SCOPE) \
		IR_STANDIN=$(IR_STANDIN) IR_STANDIN_PERIOD_PS=4000 IR_LIMIT_PCT=3 OUT_DIR=$(OWNCHECK)/ir \
		timeout 1800 openroad -gui -no_init -threads 2 scripts/ir_drop.tcl 2>&1 | grep -v "STA-1212" | tee $(OWNCHECK)/ir_shift.log; \
		grep -q "^ir_drop shift: PASS" $(OWNCHECK)/ir_shift.log
check-ir-func: $(WORKLOAD_VCD)
	$(OWN_ENV) IR_WORKLOAD=func IR_MODE=func IR_ODB=$(IR_ODB) IR_VCD=$(WORKLOAD_VCD) IR_VCD_SCOPE=$(WORKLOAD_VCD_SCOPE) \
		IR_STANDIN=0 IR_STANDIN_PERIOD_PS=4000 IR_LIMIT_PCT=2.4 OUT_DIR=$(OWNCHECK)/ir \
		timeout 1800 openroad -gui -no_init -threads 2 scripts/ir_drop.tcl 2>&1 | grep -v "STA-1212" | tee $(OWNCHECK)/ir_func.log; \
		grep -q "^ir_drop func: DONE" $(OWNCHECK)/ir_func.log

# Gate-level workload run on the final netlist, which dumps the steady state (from the last
# block of the first tile to the last block) for the functional IR map. The netlist is named by its absolute path, so that make compares its date without
# remaking the flow that built it.
WORKLOAD_NETLIST ?= $(FINAL_NETLIST)
WORKLOAD_SIM     := $(OWNCHECK)/workload
WORKLOAD_SOURCES := tests/nlm_tb.sv tests/workload/run.sh tests/workload/workload_activity.v \
	tests/scan/prepare.py sim/fakeram_256x128.v sim/fakeram7_64x28.v tests/cases/workload.in.hex \
	tests/cases/workload.out.hex
.PHONY: workload-vcd workload-vcd-bad
workload-vcd: $(WORKLOAD_VCD)
$(WORKLOAD_VCD): $(abspath $(WORKLOAD_NETLIST)) $(WORKLOAD_SOURCES)
	tests/workload/run.sh $(WORKLOAD_NETLIST) $(WORKLOAD_SIM) $@

# The workload run must fail on a netlist whose output bits 0 and 1 trade drivers. The first
# block shows it, so the run stops there.
workload-vcd-bad:
	@mkdir -p $(WORKLOAD_SIM)-bad
	sed -e 's/(m_axis_tdata\[0\])/(swapped_bit)/' -e 's/(m_axis_tdata\[1\])/(m_axis_tdata[0])/' \
		-e 's/(swapped_bit)/(m_axis_tdata[1])/' $(WORKLOAD_NETLIST) > $(WORKLOAD_SIM)-bad/swapped.v
	@if tests/workload/run.sh $(WORKLOAD_SIM)-bad/swapped.v $(WORKLOAD_SIM)-bad $(WORKLOAD_SIM)-bad/workload.vcd \
		> $(WORKLOAD_SIM)-bad/run.log 2>&1; then \
		echo "the workload run passed a netlist with swapped output bits"; exit 1; fi
	@grep "ERROR\|^workload simulation" $(WORKLOAD_SIM)-bad/run.log
	@grep -q "ERROR output beat 1 " $(WORKLOAD_SIM)-bad/run.log
	@echo "the workload run failed on the swapped output bits, as it must"

# The shift IR check must fail when the stand-in activity runs at ten times the shift rate
check-ir-bad:
	@mkdir -p $(OWNCHECK)
	@if $(OWN_ENV) IR_WORKLOAD=shift IR_MODE=shift IR_ODB=$(BUILD)/place/$(DESIGN).odb IR_VCD=none \
		IR_VCD_SCOPE=none IR_STANDIN=1 IR_STANDIN_PERIOD_PS=400 IR_LIMIT_PCT=3 OUT_DIR=$(OWNCHECK)/ir-bad \
		timeout 1800 openroad -gui -no_init -threads 1 scripts/ir_drop.tcl > $(OWNCHECK)/ir_bad.log 2>&1 && \
		grep -q "^ir_drop shift: PASS" $(OWNCHECK)/ir_bad.log; then \
		echo "ir_drop passed ten times the shift power"; exit 1; fi
	@grep "^FAIL\|^  V\|^Total" $(OWNCHECK)/ir_bad.log
	@grep -q "^FAIL ir_shift_VDD" $(OWNCHECK)/ir_bad.log
	@echo "ir_drop failed at ten times the shift power, as it must"

# ---- DFT: scan groups, test clock muxes and chains, their description and the shift simulation ----
# The stage runs on the placed database, ahead of the clock tree. SCAN_ODB and SCAN_NETLIST
# can name a later database and its netlist, such as the final one.
SCAN_ODB     ?= $(BUILD)/dft/$(DESIGN).odb
SCAN_NETLIST ?= $(BUILD)/dft/$(DESIGN).v
SCAN_SIM     := $(BUILD)/dft/scan-sim

.PHONY: dft scan-chains scan-sim scan-sim-bad
$(BUILD)/dft/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,dft,$(COMMON) $(FLOW_CONSTRAINTS) flow/dft.tcl $(BUILD)/place/$(DESIGN).odb)
$(BUILD)/dft/$(DESIGN).odb: $(BUILD)/dft/inputs.sha
	$(call run,dft,$(OPENROAD) flow/dft.tcl)
	@cat $(BUILD)/reports/dft_summary.rpt
$(BUILD)/dft/$(DESIGN).v: $(BUILD)/dft/$(DESIGN).odb
dft: $(BUILD)/dft/$(DESIGN).odb

# scan-chain description, traced from the database; scan-chains also refreshes doc/
$(BUILD)/dft/scan_chains.txt: $(SCAN_ODB) scripts/scan_chains.tcl
	CHAINS_ODB=$(SCAN_ODB) CHAINS_OUT=$@ $(OPENROAD) scripts/scan_chains.tcl
scan-chains: $(BUILD)/dft/scan_chains.txt
	cp $< doc/scan_chains.txt

# Chain count, groups by the scan clock at each flop and balance, on the DFT database or
# the one SCAN_ODB names
.PHONY: check-chains check-chains-bad
check-chains:
	CHAINS_ODB=$(SCAN_ODB) $(OPENROAD) scripts/check_chains.tcl

# The chain check must fail on a copy with two flops moved from chain 0 to chain 4 and with
# the ports of chains 8 and 12 swapped
check-chains-bad:
	@mkdir -p $(BUILD)/check
	CHAINS_ODB=$(SCAN_ODB) BROKEN_ODB=$(BUILD)/check/broken_chains.odb $(OPENROAD) scripts/break_chains.tcl \
		> $(BUILD)/check/break_chains.log 2>&1 || { tail -5 $(BUILD)/check/break_chains.log; exit 1; }
	@if CHAINS_ODB=$(BUILD)/check/broken_chains.odb $(OPENROAD) scripts/check_chains.tcl \
		> $(BUILD)/check/broken_chains.log 2>&1; then \
		echo "check_chains passed the broken chains"; exit 1; fi
	@grep "^FAIL\|^check_chains" $(BUILD)/check/broken_chains.log
	@grep -q "^FAIL chain_groups: .* 2 chains on the ports of another group" $(BUILD)/check/broken_chains.log && \
		grep -q "^FAIL flop_groups" $(BUILD)/check/broken_chains.log && \
		grep -q "^FAIL chain_balance" $(BUILD)/check/broken_chains.log
	@echo "check_chains failed on the broken chains, as it must"

# Flush two patterns through every chain, with one capture between them, and dump the
# shift activity for the shift IR analysis
scan-sim: $(SCAN_NETLIST) $(BUILD)/dft/scan_chains.txt
	tests/scan/run.sh $(SCAN_NETLIST) $(BUILD)/dft/scan_chains.txt $(SCAN_SIM) $(BUILD)/dft/shift.vcd \
		+unknown_list=$(SCAN_SIM)/unknown.txt

# The simulation must fail on a netlist in which two neighbours of chain 5 trade places.
# The first load shows it, so the run stops there.
scan-sim-bad: $(SCAN_NETLIST) $(BUILD)/dft/scan_chains.txt
	@mkdir -p $(SCAN_SIM)-bad
	python3 tests/scan/swap_hop.py --netlist $(SCAN_NETLIST) --description $(BUILD)/dft/scan_chains.txt \
		--chain 5 --position 100 --out $(SCAN_SIM)-bad/swapped.v
	@if tests/scan/run.sh $(SCAN_SIM)-bad/swapped.v $(BUILD)/dft/scan_chains.txt $(SCAN_SIM)-bad \
		$(SCAN_SIM)-bad/shift.vcd +loads=1 > $(SCAN_SIM)-bad/run.log 2>&1; then \
		echo "the scan shift simulation passed a swapped hop"; exit 1; fi
	@grep "^MISMATCH\|^scan shift simulation" $(SCAN_SIM)-bad/run.log
	@grep -q "^MISMATCH load . chain 5 " $(SCAN_SIM)-bad/run.log
	@echo "the scan shift simulation failed on the swapped hop, as it must"

# ---- Clock tree, routing and the final views ----
# global-route is the routing stage's first session, global routing and repair in mission
# mode, so that overflow and timing can be judged before the long detailed route.
.PHONY: cts global-route route eco touchup final gds
$(BUILD)/cts/inputs.sha: $(BUILD)/dft/$(DESIGN).odb FORCE
	$(call stamp,cts,$(COMMON) $(FLOW_CONSTRAINTS) flow/summary.tcl flow/cts.tcl flow/clock_tree.tcl \
		flow/port_clock.tcl flow/clock_slew.tcl flow/clock_balance.tcl flow/fanout_tree.tcl $(BUILD)/dft/$(DESIGN).odb)
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/reports/cts_summary.rpt
cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/route-global/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,route-global,$(COMMON) $(FLOW_CONSTRAINTS) flow/summary.tcl flow/slew.tcl flow/ndr.tcl flow/global_repair.tcl flow/mission_paths.tcl flow/route_global.tcl \
		$(BUILD)/cts/$(DESIGN).odb)
$(BUILD)/route-global/$(DESIGN).odb: $(BUILD)/route-global/inputs.sha
	$(call run,route-global,$(OPENROAD) flow/route_global.tcl)
	@cat $(BUILD)/reports/global_route_summary.rpt
global-route: $(BUILD)/route-global/$(DESIGN).odb

$(BUILD)/route/inputs.sha: $(BUILD)/route-global/$(DESIGN).odb FORCE
	$(call stamp,route,$(COMMON) $(REPAIR_CONSTRAINTS) flow/summary.tcl flow/ndr.tcl flow/hold_crossings.tcl flow/mission_paths.tcl flow/route.tcl \
		$(BUILD)/route-global/$(DESIGN).odb)
$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call run,route,$(OPENROAD) flow/route.tcl)
	@grep -A12 "Final congestion report" $(BUILD)/route/route.log | grep "^Total" | tail -1 | \
		awk '{print "global route usage " $$4 ", overflow H/V/total " $$5 $$6 $$7 $$8 $$9}' \
		>> $(BUILD)/reports/route_summary.rpt
	@cat $(BUILD)/reports/route_summary.rpt
route: $(BUILD)/route/$(DESIGN).odb

# timing ECO on the extracted routed layout, in mission mode and then in capture mode,
# rerouting only the changed nets
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,eco,$(COMMON) $(REPAIR_CONSTRAINTS) flow/summary.tcl flow/slew.tcl flow/extract.tcl flow/eco.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/mission_paths.tcl \
		flow/clock_slew.tcl flow/eco_nets.tcl flow/eco_capture.tcl flow/eco_setup.tcl \
		flow/eco_route.tcl flow/eco_route.sh \
		$(BUILD)/route/$(DESIGN).odb)
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(call run,eco-extract,env EXTRACT_ODB=$(BUILD)/route/$(DESIGN).odb EXTRACT_SPEF=$(BUILD)/eco/routed.spef \
		$(OPENROAD) flow/extract.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	$(call run,eco-capture,$(OPENROAD) flow/eco_capture.tcl)
	$(call run,eco-setup,$(OPENROAD) flow/eco_setup.tcl)
	@flow/eco_route.sh
	@cat $(BUILD)/reports/eco_summary.rpt
eco: $(BUILD)/eco/$(DESIGN).odb

# hold touch-up rounds on the ECO's routed layout, each extracted and timed, routed in folders of their own
$(BUILD)/touchup/inputs.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,touchup,$(COMMON) $(REPAIR_CONSTRAINTS) flow/summary.tcl flow/extract.tcl flow/touchup.sh flow/eco_touchup.tcl flow/mission_paths.tcl \
		flow/eco_nets.tcl flow/eco_route.tcl flow/eco_route.sh $(BUILD)/eco/$(DESIGN).odb)
$(BUILD)/touchup/$(DESIGN).odb: $(BUILD)/touchup/inputs.sha
	@mkdir -p $(BUILD)/touchup
	@start=$$(date +%s); flow/touchup.sh || exit 1; \
		echo "touchup $$(( $$(date +%s) - start )) s" | tee $(BUILD)/touchup/runtime.txt
	@cat $(BUILD)/touchup/reports/eco_summary.rpt
touchup: $(BUILD)/touchup/$(DESIGN).odb

# ---- Release 1.5: the MBIST result ECO on release 1.4's routed layout ----
# ECO_BASE names release 1.4's touch-up database, build/flow/touchup/nlm.odb of a release 1.4
# build (README, Releases). Given it, the final stage takes the ECO's layout instead of the
# touch-up's, and only synthesis runs again in this build. The patch copies the new fan-in
# cones of the registers below from the resynthesised netlist, and the count of finished runs
# and the TAP's first result stages and seen count take over the flops of the old done path.
# The two stages of the new tap_trst_n synchronizer join chains 11 and 10, which were one flop
# short of the others.
ECO_BASE ?=
ECO_BUILD := $(BUILD)/eco-result
ECO_REGISTERS := mbist.result_count* mbist.tap_reset_sync.* tap.result_crossing.* tap.result_seen* \
	tap.done_copy_reg tap.pass_copy*
ECO_RENAME := mbist.result_count[0]_reg=mbist.request_prev_reg mbist.result_count[1]_reg=mbist.done_reg \
	tap.result_crossing.stage1[0]_reg=tap.done_crossing.stage1_reg \
	tap.result_crossing.stage2[0]_reg=tap.done_crossing.stage2_reg tap.result_seen[0]_reg=tap.done_prev_reg
ECO_SCAN_AFTER := mbist.result_count[1]_reg mbist.settle[1]_reg
ECO_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef)
.PHONY: eco-result
$(ECO_BUILD)/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	@test -f "$(ECO_BASE)" || { echo "ECO_BASE must name release 1.4's touch-up database"; exit 1; }
	$(call stamp,eco-result,$(COMMON) $(REPAIR_CONSTRAINTS) flow/summary.tcl flow/eco_patch.py flow/eco_result.tcl \
		flow/eco_nets.tcl flow/eco_route.tcl flow/eco_route.sh flow/extract.tcl flow/touchup.sh flow/eco_touchup.tcl \
		flow/mission_paths.tcl $(BUILD)/synth/$(DESIGN).v $(ECO_BASE))
$(ECO_BUILD)/touchup/$(DESIGN).odb: $(ECO_BUILD)/inputs.sha
	@mkdir -p $(ECO_BUILD)/eco
	python3 flow/eco_patch.py --netlist $(BUILD)/synth/$(DESIGN).v --lef $(ECO_LEFS) \
		--register $(foreach register,$(ECO_REGISTERS),'$(register)') --out $(ECO_BUILD)/eco/patch.tcl
	$(call run,eco-patch,env BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_RENAME="$(ECO_RENAME)" \
		ECO_SCAN_AFTER="$(ECO_SCAN_AFTER)" $(OPENROAD) flow/eco_result.tcl,$(ECO_BUILD))
	@BUILD=$(ECO_BUILD) flow/eco_route.sh
	@start=$$(date +%s); BUILD=$(ECO_BUILD) flow/touchup.sh || exit 1; \
		echo "touchup $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/touchup/runtime.txt
	@cat $(ECO_BUILD)/reports/eco_summary.rpt $(ECO_BUILD)/touchup/reports/eco_summary.rpt
eco-result: $(ECO_BUILD)/touchup/$(DESIGN).odb

ifeq ($(ECO_BASE),)
FINAL_INPUT := $(BUILD)/touchup/$(DESIGN).odb
else
FINAL_INPUT := $(ECO_BUILD)/touchup/$(DESIGN).odb
endif
$(BUILD)/final/inputs.sha: $(FINAL_INPUT) FORCE
	$(call stamp,final,$(COMMON) $(FLOW_CONSTRAINTS) flow/summary.tcl flow/finish.tcl flow/stream.py \
		$(FINAL_INPUT))
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call run,final,env FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/finish.tcl)
	$(call run,gds,$(PYTHON_EXE) flow/stream.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds)
	@cat $(BUILD)/reports/final_summary.rpt
$(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
final gds: $(BUILD)/final/$(DESIGN).odb

# ---- Scan X check, spare cells and the exit from scan test ----
.PHONY: scan-x scan-x-bad check-spares check-spares-bad scan-exit scan-exit-bad

# Load zeros, ones, random bits and zeros, capture after each of the first three loads, and
# pass only when no chain flop holds an unknown value after a capture
SCAN_X_NETLIST     ?= $(FINAL_NETLIST)
SCAN_X_DESCRIPTION ?= $(BUILD)/dft/scan_chains.txt
SCAN_X_SIM         ?= $(OWNCHECK)/scan-x
scan-x: $(SCAN_X_DESCRIPTION)
	tests/scan/run.sh $(SCAN_X_NETLIST) $(SCAN_X_DESCRIPTION) $(SCAN_X_SIM) $(SCAN_X_SIM)/shift.vcd \
		+x_check +unknown_list=$(SCAN_X_SIM)/unknown.txt
	@grep -q "^scan shift simulation: PASS (x check, .* 0 captured bits unknown)" $(SCAN_X_SIM)/scan_shift.log

# The X check must fail on a copy of the netlist in which the read-data hold never applies
scan-x-bad: $(SCAN_X_DESCRIPTION)
	@mkdir -p $(SCAN_X_SIM)-bad
	python3 tests/scan/open_hold.py $(SCAN_X_NETLIST) $(SCAN_X_SIM)-bad/open_hold.v
	@if tests/scan/run.sh $(SCAN_X_SIM)-bad/open_hold.v $(SCAN_X_DESCRIPTION) $(SCAN_X_SIM)-bad \
		$(SCAN_X_SIM)-bad/shift.vcd +x_check +unknown_list=$(SCAN_X_SIM)-bad/unknown.txt \
		> $(SCAN_X_SIM)-bad/run.log 2>&1; then \
		echo "the X check passed a netlist whose read-data hold never applies"; exit 1; fi
	@grep "^x check: unknown\|^scan shift simulation" $(SCAN_X_SIM)-bad/run.log
	@grep -q "^scan shift simulation: FAIL (x check, [1-9][0-9]* captured bits unknown" $(SCAN_X_SIM)-bad/run.log
	@echo "the X check failed on the netlist with the hold open, as it must"

# Leave scan test with a count of finished runs and pass flags loaded by the last shift: the
# sequence of the integration notes must give MBIST_STATUS its reset value, with stale
# synchronizer stages and from random bits in every chain, and so must the TAP reset alone,
# without the core reset. Both on the RTL and on the final netlist.
SCAN_EXIT_NETLIST     ?= $(FINAL_NETLIST)
SCAN_EXIT_DESCRIPTION ?= $(BUILD)/dft/scan_chains.txt
SCAN_EXIT_SIM         ?= $(OWNCHECK)/scan-exit
scan-exit: $(SCAN_EXIT_DESCRIPTION)
	tests/scan_exit/run.sh rtl $(SCAN_EXIT_SIM)/rtl
	tests/scan_exit/run.sh $(SCAN_EXIT_NETLIST) $(SCAN_EXIT_SIM)/netlist $(SCAN_EXIT_DESCRIPTION)

# The simulation must fail when the sequence leaves out the core reset or the reset pulses
scan-exit-bad:
	@mkdir -p $(SCAN_EXIT_SIM)-bad
	@if tests/scan_exit/run.sh rtl $(SCAN_EXIT_SIM)-bad +skip_reset > $(SCAN_EXIT_SIM)-bad/run.log 2>&1; then \
		echo "the scan exit simulation passed a sequence without the core reset"; exit 1; fi
	@grep "^\[sequence\] FAIL\|^\[no_reset\] PASS\|^\[random\] FAIL\|^scan exit simulation" $(SCAN_EXIT_SIM)-bad/run.log
	@grep -q "^\[sequence\] FAIL sequence" $(SCAN_EXIT_SIM)-bad/run.log && \
		grep -q "^\[no_reset\] PASS no core reset: count" $(SCAN_EXIT_SIM)-bad/run.log && \
		! grep -q "^\[no_reset\] FAIL" $(SCAN_EXIT_SIM)-bad/run.log && \
		grep -q "^\[random\] FAIL random" $(SCAN_EXIT_SIM)-bad/run.log
	@echo "the scan exit simulation failed without the core reset, as it must"
	@mkdir -p $(SCAN_EXIT_SIM)-bad-pulses
	@if tests/scan_exit/run.sh rtl $(SCAN_EXIT_SIM)-bad-pulses +reset_pulses=0 +stale=00 \
		> $(SCAN_EXIT_SIM)-bad-pulses/run.log 2>&1; then \
		echo "the scan exit simulation passed an exit without the reset pulses"; exit 1; fi
	@grep "^\[stale\] FAIL\|^\[random\] FAIL\|^scan exit simulation" $(SCAN_EXIT_SIM)-bad-pulses/run.log
	@grep -q "^\[stale\] FAIL stale: .* core out of reset at [1-9]" $(SCAN_EXIT_SIM)-bad-pulses/run.log && \
		grep -q "^\[random\] FAIL random: .* core out of reset at [1-9]" $(SCAN_EXIT_SIM)-bad-pulses/run.log && \
		grep -q "^\[stale\] FAIL lead: .* core out of reset at [1-9]" $(SCAN_EXIT_SIM)-bad-pulses/run.log
	@echo "the scan exit simulation failed without the reset pulses, as it must"

# Spare cells by type and region, their ties, and the worst distance from a cell to a spare
SPARES_ODB   ?= $(FINAL_ODB)
SPARES_CHECK ?= $(OWNCHECK)/spares
check-spares:
	@mkdir -p $(SPARES_CHECK)
	SPARES_ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(SPARES_CHECK)/check.log | \
		grep -v "^\[INFO\|^\[WARNING"; exit $${PIPESTATUS[0]}

# The spare check must fail on a copy without the cluster nearest the middle of the logic and
# its four neighbours. One missing cluster leaves every cell within a pitch of the next ones,
# so that copy fails on the count alone.
check-spares-bad:
	@mkdir -p $(SPARES_CHECK)-bad
	SPARES_ODB=$(SPARES_ODB) BROKEN_ODB=$(SPARES_CHECK)-bad/broken.odb BREAK_RADIUS=20 \
		$(OPENROAD) scripts/break_spares.tcl > $(SPARES_CHECK)-bad/break.log 2>&1
	@if SPARES_ODB=$(SPARES_CHECK)-bad/broken.odb $(OPENROAD) scripts/check_spares.tcl \
		> $(SPARES_CHECK)-bad/check.log 2>&1; then \
		echo "check_spares passed a layout without five clusters"; exit 1; fi
	@grep "^FAIL\|^check_spares" $(SPARES_CHECK)-bad/check.log
	@grep -q "^FAIL clusters" $(SPARES_CHECK)-bad/check.log && grep -q "^FAIL distance_NAND2x1" $(SPARES_CHECK)-bad/check.log
	@echo "check_spares failed on the layout without five clusters, as it must"

clean:
	rm -rf $(BUILD)

FORCE:

# ---- CI: the function checks with mutants, and the flow through global placement with its spare cells ----
# The flow runs in a build tree of its own. The DFT stage then works on the legalized global
# placement, so that early sign-off sees the test clocks and chains in every mode.
CI_BUILD := build/ci-flow
.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function:
	python3 model/nlm_model.py check
	python3 model/gen_cases.py --check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/ci/function
	tests/scan_exit/run.sh rtl build/ci/scan-exit/rtl
	$(MAKE) --no-print-directory scan-exit-bad OWNCHECK=build/ci

ci-flow:
	$(MAKE) -j 3 ci-place pdn-checks BUILD=$(CI_BUILD)
	$(MAKE) -j 4 ci-place-checks ci-early BUILD=$(CI_BUILD)

# The DFT stage, the chain check and the early sign-off on the CI placement, beside the
# placement's checks. The sign-off times four modes at three corners on a core each, and
# then audits each mode in one more session. Below 10 cores an audit waits for another to
# end (with 4, two run at a time), and with 12 the timing runs in one wave.
EARLY_CORES ?= 12
.PHONY: ci-early
ci-early:
	mkdir -p $(BUILD)/place
	cp $(BUILD)/ci/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) flow/dft.tcl > $(BUILD)/dft.log 2>&1 || { tail -20 $(BUILD)/dft.log; exit 1; }
	$(MAKE) --no-print-directory check-chains check-chains-bad
	signoff run signoff/$(DESIGN).toml -j $(EARLY_CORES) --early $(BUILD)/dft/$(DESIGN).odb --out build/ci/early

# picture of the final routed layout (runs/images holds the one of the last recorded run)
.PHONY: final-image
final-image:
	@mkdir -p $(BUILD)/reports
	IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(BUILD)/reports/final_layout.png \
		openroad -gui -no_init -threads $(THREADS) flow/final_image.tcl > $(BUILD)/reports/final_image.log 2>&1
	IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(BUILD)/reports/final_layout_small.png IMAGE_WIDTH=480 \
		openroad -gui -no_init -threads $(THREADS) flow/final_image.tcl > $(BUILD)/reports/final_image_small.log 2>&1
	IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(BUILD)/reports/final_clock.png IMAGE_CLOCK_ONLY=1 \
		openroad -gui -no_init -threads $(THREADS) flow/final_image.tcl > $(BUILD)/reports/final_clock.log 2>&1
	@ls -l $(BUILD)/reports/final_layout.png $(BUILD)/reports/final_layout_small.png $(BUILD)/reports/final_clock.png

# picture of the spare cells on the final layout
.PHONY: spare-image
spare-image:
	@mkdir -p $(BUILD)/reports
	IMAGE_ODB=$(FINAL_ODB) IMAGE_PNG=$(BUILD)/reports/spares.png \
		openroad -gui -no_init -threads $(THREADS) flow/spare_image.tcl > $(BUILD)/reports/spare_image.log 2>&1
	@ls -l $(BUILD)/reports/spares.png

# ---- Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of every mode ----
# VIEW_BUILD names the flow folder whose final layout the views come from.
VIEW_BUILD ?= $(BUILD)
HANDOFF    ?= $(VIEW_BUILD)/handoff
.PHONY: handoff check-views check-views-bad
handoff: $(VIEW_BUILD)/final/$(DESIGN).odb
	@mkdir -p $(HANDOFF)
	BUILD=$(VIEW_BUILD) VIEW_CORNER=slow VIEWS_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl > $(HANDOFF)/views_slow.log 2>&1
	BUILD=$(VIEW_BUILD) VIEW_CORNER=fast VIEWS_DIR=$(HANDOFF) $(OPENROAD) flow/views.tcl > $(HANDOFF)/views_fast.log 2>&1
	cp $(VIEW_BUILD)/final/$(DESIGN).gds $(VIEW_BUILD)/final/$(DESIGN).v $(VIEW_BUILD)/final/$(DESIGN)_*.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc \
		constraints/common.sdc constraints/tap.sdc $(HANDOFF)/
	cp doc/scan_chains.txt $(HANDOFF)/
	@ls $(HANDOFF)

# The views against the block they were written from: the abstract's pins against the block's
# pins and the floorplan's edges, and the model's setup, hold and clock-to-output on both
# streams against the block's own timing, with the block and the model each timed in a
# session of its own for each corner
VIEWS_DIR   ?= $(HANDOFF)
VIEWS_ODB   ?= $(FINAL_ODB)
VIEWS_CHECK ?= $(OWNCHECK)/views
VIEWS_TOLERANCE_PS ?= 3
VIEWS_BLOCK = VIEWS_ODB=$(VIEWS_ODB) TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) CHECK_SIDE=block \
	openroad -no_init -exit -threads 1 scripts/check_views.tcl
VIEWS_MODEL = VIEWS_ODB=$(VIEWS_ODB) TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) CHECK_SIDE=view \
	sta -no_init -no_splash -threads 1 -exit scripts/check_views.tcl
check-views:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; for corner in slow fast; do \
		VIEWS_DIR=$(VIEWS_DIR) OUT_DIR=$(VIEWS_CHECK) VIEW_CORNER=$$corner $(VIEWS_BLOCK) \
			> $(VIEWS_CHECK)/block_$$corner.log 2>&1 || status=1; \
		VIEWS_DIR=$(VIEWS_DIR) OUT_DIR=$(VIEWS_CHECK) VIEW_CORNER=$$corner $(VIEWS_MODEL) \
			> $(VIEWS_CHECK)/view_$$corner.log 2>&1 || status=1; \
		grep -h "^PASS\|^FAIL\|^check_views" $(VIEWS_CHECK)/block_$$corner.log; \
		grep -h "^  \|^PASS\|^FAIL\|^check_views" $(VIEWS_CHECK)/view_$$corner.log; \
		done; exit $$status

# The check must fail on views whose abstract has s_axis_tvalid on the south edge and whose slow
# model is the fast one
BAD_VIEWS := $(VIEWS_CHECK)-bad/views
check-views-bad:
	@rm -rf $(VIEWS_CHECK)-bad && mkdir -p $(BAD_VIEWS)
	sed '/PIN s_axis_tvalid/,/END s_axis_tvalid/{s/LAYER M4/LAYER M5/;s/RECT .*/RECT  100.008 0 100.032 0.084 ;/}' \
		$(VIEWS_DIR)/nlm.lef > $(BAD_VIEWS)/nlm.lef
	cp $(VIEWS_DIR)/nlm_FF.lib $(BAD_VIEWS)/nlm_SS.lib
	@VIEWS_DIR=$(BAD_VIEWS) OUT_DIR=$(VIEWS_CHECK)-bad VIEW_CORNER=slow $(VIEWS_BLOCK) > $(VIEWS_CHECK)-bad/block.log 2>&1; \
		block=$$?; \
		VIEWS_DIR=$(BAD_VIEWS) OUT_DIR=$(VIEWS_CHECK)-bad VIEW_CORNER=slow $(VIEWS_MODEL) > $(VIEWS_CHECK)-bad/view.log 2>&1; \
		view=$$?; \
		if [ $$block -eq 0 ] && [ $$view -eq 0 ]; then echo "check_views passed the broken views"; exit 1; fi
	@grep -h "^FAIL" $(VIEWS_CHECK)-bad/block.log
	@grep -h "^  \|^FAIL" $(VIEWS_CHECK)-bad/view.log
	@grep -q "^FAIL lef_pins" $(VIEWS_CHECK)-bad/block.log && grep -q "^FAIL lef_sides" $(VIEWS_CHECK)-bad/block.log && \
		grep -q "^FAIL timing_SS" $(VIEWS_CHECK)-bad/view.log
	@echo "check_views failed on the broken views, as it must"

# ---- Sign-off: the whole flow from a clean checkout, the sign-off command and the own scripts ----
# The sign-off command runs in the background while the own scripts run five at a time once
# the scan-chain description is written. Every step runs even when an earlier one fails
# (make -k); the target fails at the end if any did, and each failed step is named.
FINAL := $(BUILD)/final/$(DESIGN)
SIGNOFF_STEPS = step-shift step-views check-reset-rtl check-reset-netlist check-clock-tree check-slvt \
	check-start-chains check-ir-func check-shift-exceptions mbist-sim scan-exit scan-exit-bad scan-x scan-x-bad \
	check-spares check-spares-bad
.PHONY: signoff signoff-steps step-shift step-views
# SIGNOFF_FLAGS=--release applies the release bars instead of recording the figures
SIGNOFF_FLAGS ?= --record
signoff: $(FINAL).odb
	@mkdir -p $(OWNCHECK)
	@failed=""; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) > $(OWNCHECK)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) scan-chains SCAN_ODB=$(FINAL).odb || failed="$$failed scan-chains"; \
	$(MAKE) -j 5 -k signoff-steps SCAN_ODB=$(FINAL).odb SCAN_NETLIST=$(FINAL).v 2>&1 | tee $(OWNCHECK)/steps.log; \
	steps_failed=$$(grep -o "\*\*\* \[[^]]*\]" $(OWNCHECK)/steps.log | sed 's/.*\[//; s/\]//' | sort -u | tr '\n' ' '); \
	if [ -n "$$steps_failed" ] || ! grep -q "^signoff steps: done" $(OWNCHECK)/steps.log; then \
		failed="$$failed $${steps_failed:-own scripts}"; fi; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -1 $(OWNCHECK)/signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-steps: $(SIGNOFF_STEPS)
	@echo "signoff steps: done"

# the shift simulation writes the activity that the shift IR analysis reads
step-shift:
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory check-ir-shift

step-views:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-views

# ---- MBIST simulation on the final netlist, through the TAP ----
# IDCODE, a clean run, a stuck read bit in each macro in turn and core resets around the end of a
# failing run, zero-delay in Icarus. The netlist is named by its absolute path, so that make
# checks that it exists without remaking the flow that built it.
MBIST_NETLIST ?= $(FINAL_NETLIST)
MBIST_SIM     ?= $(OWNCHECK)/mbist
.PHONY: mbist-sim mbist-sim-bad
mbist-sim: $(abspath $(MBIST_NETLIST))
	tests/mbist/run.sh $(MBIST_NETLIST) $(MBIST_SIM)

# The simulation must fail on a netlist in which the collar of C1 checks the read data of C0, so
# that a stuck bit in C1 reads as a pass. Only that fault runs.
mbist-sim-bad: $(abspath $(MBIST_NETLIST))
	@mkdir -p $(MBIST_SIM)-bad
	sed -e '/^ *[A-Za-z0-9_]* \\mbist\.bank\[7\]\.collar\.word\[[0-9]*\]_reg /,/;/ s/\\C1\.rdata\[/\\C0.rdata[/' \
		$(MBIST_NETLIST) > $(MBIST_SIM)-bad/miswired.v
	@test $$(diff $(MBIST_NETLIST) $(MBIST_SIM)-bad/miswired.v | grep -c '^>') -eq 128 || \
		{ echo "the miswired netlist does not move all 128 read bits of the C1 collar"; exit 1; }
	@if tests/mbist/run.sh $(MBIST_SIM)-bad/miswired.v $(MBIST_SIM)-bad +first=7 +last=7 +no_reset_cases \
		> $(MBIST_SIM)-bad/run.log 2>&1; then \
		echo "the MBIST simulation passed a netlist whose C1 collar checks C0"; exit 1; fi
	@grep "^\[part 1\] \(PASS\|FAIL\)\|^mbist simulation:" $(MBIST_SIM)-bad/run.log
	@grep -q "^\[part 1\] FAIL fault in C1 " $(MBIST_SIM)-bad/run.log
	@echo "the MBIST simulation failed on the miswired collar of C1, as it must"
