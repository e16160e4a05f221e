# The project's own checks: scan shift, scan capture, four-state reset, clock tree, supply current, the IR and EM record, and the SRAMs' power
include tools/checks_tools.mk

# Inputs of each check, by release
# RELEASE=1.1 reads the ECO's database, netlists and sign-off run. Release 1.2 is that database with its own
# sign-off run and bench list. Release 1.3 is the spare ECO's layout with release 1.2's chains, netlists and bench
# list, and its floorplan check also measures the spare groups. Release 1.4 is the metal-only change on that layout,
# with its own RTL copies, netlists and bench list and the same chains, and release 1.5 the next one on release 1.4's
# layout. Any input can also be set on its own.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/full
CHECKS_OUT ?= $(BUILD)/checks
FLOORPLAN_DEF ?= $(BUILD)/place/placed.def
FLOORPLAN_SCAN_REPORT ?= $(BUILD)/place/scan_chains.rpt
SCAN_NETLIST ?= $(BUILD)/place/placed.v
SCAN_REPORT ?= $(BUILD)/place/scan_chains.rpt
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_NETLIST ?= $(BUILD)/synth/$(TOP).v
ROUTED_DEF ?= $(BUILD)/final/$(TOP).def
IR_EM_OUT ?= runs
IR_EM_SRAM_RECORD ?= sram_power.rst
else ifeq ($(RELEASE),1.1)
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/eco1_full
CHECKS_OUT ?= $(BUILD)/eco1/checks
FLOORPLAN_DEF ?= $(BUILD)/eco1/final/$(TOP).def
FLOORPLAN_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
SCAN_NETLIST ?= $(BUILD)/eco1/final/$(TOP).v
SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FOUR_STATE_DESIGN ?= $(BUILD)/eco1/design.json
FOUR_STATE_NETLIST ?= $(BUILD)/eco1/synth/$(TOP).v
ROUTED_DEF ?= $(BUILD)/eco1/final/$(TOP).def
IR_EM_OUT ?= $(BUILD)/eco1/ir_em
else ifeq ($(RELEASE),1.2)
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/eco2_full
CHECKS_OUT ?= $(BUILD)/eco2/checks
FLOORPLAN_DEF ?= $(BUILD)/eco1/final/$(TOP).def
FLOORPLAN_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
SCAN_NETLIST ?= $(BUILD)/eco1/final/$(TOP).v
SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FOUR_STATE_DESIGN ?= $(BUILD)/eco2/design.json
FOUR_STATE_NETLIST ?= $(BUILD)/eco1/synth/$(TOP).v
ROUTED_DEF ?= $(BUILD)/eco1/final/$(TOP).def
IR_EM_OUT ?= $(BUILD)/eco2/ir_em
else ifeq ($(RELEASE),1.3)
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/eco3_full
CHECKS_OUT ?= $(BUILD)/eco3/checks
FLOORPLAN_DEF ?= $(BUILD)/eco3/final/$(TOP).def
FLOORPLAN_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FLOORPLAN_SPARES ?= eco/spare_settings.tcl
SCAN_NETLIST ?= $(BUILD)/eco3/final/$(TOP).v
SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
CAPTURE_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FOUR_STATE_DESIGN ?= $(BUILD)/eco2/design.json
FOUR_STATE_NETLIST ?= $(BUILD)/eco1/synth/$(TOP).v
ROUTED_DEF ?= $(BUILD)/eco3/final/$(TOP).def
IR_EM_OUT ?= $(BUILD)/eco3/ir_em
else ifeq ($(RELEASE),1.4)
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/eco4_full
CHECKS_OUT ?= $(BUILD)/eco4/checks
FLOORPLAN_DEF ?= $(BUILD)/eco4/final/$(TOP).def
FLOORPLAN_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FLOORPLAN_SPARES ?= eco/spare_settings.tcl
SCAN_NETLIST ?= $(BUILD)/eco4/final/$(TOP).v
SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
CAPTURE_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FOUR_STATE_DESIGN ?= $(BUILD)/eco4/design.json
FOUR_STATE_NETLIST ?= $(BUILD)/eco4/synth/$(TOP).v
ROUTED_DEF ?= $(BUILD)/eco4/final/$(TOP).def
IR_EM_OUT ?= $(BUILD)/eco4/ir_em
else ifeq ($(RELEASE),1.5)
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/eco5_full
CHECKS_OUT ?= $(BUILD)/eco5/checks
FLOORPLAN_DEF ?= $(BUILD)/eco5/final/$(TOP).def
FLOORPLAN_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FLOORPLAN_SPARES ?= eco/spare_settings.tcl
SCAN_NETLIST ?= $(BUILD)/eco5/final/$(TOP).v
SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
CAPTURE_SCAN_REPORT ?= $(BUILD)/eco1/final/scan_chains.rpt
FOUR_STATE_DESIGN ?= $(BUILD)/eco5/design.json
FOUR_STATE_NETLIST ?= $(BUILD)/eco5/synth/$(TOP).v
ROUTED_DEF ?= $(BUILD)/eco5/final/$(TOP).def
IR_EM_OUT ?= $(BUILD)/eco5/ir_em
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5, not '$(RELEASE)')
endif
FOUR_STATE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FOUR_STATE_DESIGN))
ROUTED_SPEF ?= $(wildcard $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef)
IR_OUT ?= $(SIGNOFF_FULL)/ir
SUPPLY_CASES = tests/cases/supply_current
IR_EM_CASE = tests/cases/ir_em
IR_EM_COMMIT ?= HEAD
SRAM_CASES = tests/cases/sram_access
# Power window of the release run's workload, as its power check read it
SRAM_WINDOW ?= 495751 875301

.PHONY: checks checks-faults scan-shift four-state clock-tree supply-current ir-em-report sram-power capture-sim capture-sim-faults spare-check-faults

checks: scan-shift four-state clock-tree supply-current

# A check depends on release 1.0's stage (3) only while an input (1) lies in that stage's folder (2). Inputs from
# anywhere else, the ECO's among them, are read as they are, so that no stage is remade under them.
release_stage = $(if $(filter $(2)/%,$(1)),$(3))

# Floorplan check, for the Makefile's check-floorplan
check_floorplan = python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --settings flow/settings.tcl --scan-report $(FLOORPLAN_SCAN_REPORT) \
	$(if $(FLOORPLAN_SPARES),--spares $(FLOORPLAN_SPARES))
check-floorplan: $(call release_stage,$(FLOORPLAN_DEF) $(FLOORPLAN_SCAN_REPORT),$(BUILD)/place,$(BUILD)/place/place.odb)

scan-shift: $(call release_stage,$(SCAN_NETLIST) $(SCAN_REPORT),$(BUILD)/place,$(BUILD)/place/place.odb)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --out $(CHECKS_OUT)/scan_shift --simulator '$(check_simulator)'

# The ID that the register read must give comes from the release's own package
FOUR_STATE_ID = $(shell sed -n "s/.*CHIP_ID = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(filter %plr_pkg.sv,$(FOUR_STATE_RTL)) | tr -d _)
four-state: $(call release_stage,$(FOUR_STATE_NETLIST),$(BUILD)/synth,$(BUILD)/synth/$(TOP).v)
	python3 scripts/four_state.py --rtl $(or $(FOUR_STATE_RTL),$(error no RTL files read from $(FOUR_STATE_DESIGN))) --out $(CHECKS_OUT)/four_state/rtl \
	    --chip-id $(or $(FOUR_STATE_ID),$(error no CHIP_ID in the package of $(FOUR_STATE_DESIGN))) --simulator '$(check_simulator)'
	python3 scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_OUT)/four_state/netlist --chip-id $(FOUR_STATE_ID) --simulator '$(check_simulator)'

# The routed layout with the sign-off run's slow-corner parasitics, or with its own extraction where that run has none
measure_clock_tree = DEF=$(1) SPEF=$(2) SDC=$(FUNC_SDC) openroad -no_init -threads $(NUM_THREADS) -exit scripts/clock_tree.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(clock tree:|CLOCK TREE)' $(3); [ $$status -eq 0 ] && grep -q '^CLOCK TREE PASS' $(3)

clock-tree: $(call release_stage,$(ROUTED_DEF),$(BUILD)/final,$(BUILD)/finish/finish.odb)
	@mkdir -p $(CHECKS_OUT)
	@$(call measure_clock_tree,$(ROUTED_DEF),$(ROUTED_SPEF),$(CHECKS_OUT)/clock_tree.log)

supply-current:
	python3 scripts/supply_current.py --def $(ROUTED_DEF) --ir $(IR_OUT)

# Run record and drop maps from the whole sign-off run, written into runs/ for release 1.0
ir-em-report:
	python3 scripts/ir_em_report.py $(SIGNOFF_FULL) --def $(ROUTED_DEF) --commit $(IR_EM_COMMIT) --out $(IR_EM_OUT) $(if $(IR_EM_SRAM_RECORD),--sram-record $(IR_EM_SRAM_RECORD))

# Bound on the SRAMs' power from their accesses in the workload run, written into runs/
# It reads the drop and current figures of runs/ir_em.rst, so it runs again after ir-em-report.
sram-power:
	python3 scripts/sram_access.py --window $(SRAM_WINDOW) --simulator '$(check_simulator)' --out $(CHECKS_OUT)/sram_access \
	    $(if $(wildcard $(ROUTED_DEF)),--def $(ROUTED_DEF)) --record runs/sram_power.rst

# Each planted fault must make its check fail
expect_failure = if ( $(1) ) > $(CHECKS_OUT)/faults/$(2).txt 2>&1; then echo "$(2): passed with the fault planted"; exit 1; fi; \
	echo "$(2): $$(grep -m1 'FAIL' $(CHECKS_OUT)/faults/$(2).txt)"

checks-faults: $(BUILD)/place/place.odb $(BUILD)/synth/$(TOP).v
	@mkdir -p $(CHECKS_OUT)/faults
	@$(call expect_failure,python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(CHECKS_OUT)/faults/scan_short --simulator '$(check_simulator)' --fault short,scan_short)
	@$(call expect_failure,python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $(CHECKS_OUT)/faults/scan_open --simulator '$(check_simulator)' --fault open,scan_open)
	@$(call expect_failure,python3 scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_OUT)/faults/four_state --simulator '$(check_simulator)' --tie-reset 'u_core.u_sample_if.gain_out[0]',four_state_reset)
	@$(call expect_failure,$(call measure_clock_tree,$(BUILD)/place/placed.def,,$(CHECKS_OUT)/faults/clock_tree.log),clock_tree_placed)
	@for case in over unparsed missing; do \
	    $(call expect_failure,python3 scripts/supply_current.py --def $(SUPPLY_CASES)/strap.def --ir $(SUPPLY_CASES)/$$case --nets VDD,supply_$$case); \
	done
	@python3 scripts/ir_em_report.py $(IR_EM_CASE) --def $(SUPPLY_CASES)/strap.def --nets VDD --out $(CHECKS_OUT)/ir_em > $(CHECKS_OUT)/ir_em.txt 2>&1 \
	    || { echo "ir_em_report fails on its good case:"; cat $(CHECKS_OUT)/ir_em.txt; exit 1; }
	@rm -rf $(CHECKS_OUT)/faults/ir_em && mkdir -p $(CHECKS_OUT)/faults/ir_em
	@cp -r $(IR_EM_CASE) $(CHECKS_OUT)/faults/ir_em/missing && rm $(CHECKS_OUT)/faults/ir_em/missing/ir/VDD.voltage.csv
	@cp -r $(IR_EM_CASE) $(CHECKS_OUT)/faults/ir_em/truncated && head -c 400 $(IR_EM_CASE)/report.json > $(CHECKS_OUT)/faults/ir_em/truncated/report.json
	@for case in missing truncated; do \
	    $(call expect_failure,python3 scripts/ir_em_report.py $(CHECKS_OUT)/faults/ir_em/$$case --def $(SUPPLY_CASES)/strap.def --nets VDD --out $(CHECKS_OUT)/faults/ir_em/$$case/out,ir_em_$$case); \
	done
	@python3 scripts/sram_access.py --window $(SRAM_WINDOW) --counts $(SRAM_CASES)/good.log --out $(CHECKS_OUT)/sram_access_good > $(CHECKS_OUT)/sram_access.txt 2>&1 \
	    || { echo "sram_access fails on its good case:"; cat $(CHECKS_OUT)/sram_access.txt; exit 1; }
	@rm -rf $(CHECKS_OUT)/faults/sram_access && mkdir -p $(CHECKS_OUT)/faults/sram_access
	@grep -v 'u_access_b' $(SRAM_CASES)/good.log > $(CHECKS_OUT)/faults/sram_access/missing.log
	@sed '/u_sram0/s/ toggles MEN/ toggles/' $(SRAM_CASES)/good.log > $(CHECKS_OUT)/faults/sram_access/unparsed.log
	@sed 's/^FIGURE tracking_start_ns .*/FIGURE tracking_start_ns 451501/' $(SRAM_CASES)/good.log > $(CHECKS_OUT)/faults/sram_access/window.log
	@sed 's/^BENCH PASS/BENCH FAIL 1 errors in workload/' $(SRAM_CASES)/good.log > $(CHECKS_OUT)/faults/sram_access/bench.log
	@for case in missing unparsed window bench; do \
	    $(call expect_failure,python3 scripts/sram_access.py --window $(SRAM_WINDOW) --counts $(CHECKS_OUT)/faults/sram_access/$$case.log --out $(CHECKS_OUT)/faults/sram_access/$$case,sram_access_$$case); \
	done
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_SUMMARY=tests/cases/signoff_summary/pass.txt > $(CHECKS_OUT)/faults/verdict_pass.txt 2>&1 \
	    || { echo "signoff-verdict fails on its good case"; exit 1; }
	@for case in open own_check_failed empty; do \
	    $(call expect_failure,$(MAKE) --no-print-directory signoff-verdict SIGNOFF_SUMMARY=tests/cases/signoff_summary/$$case.txt,verdict_$$case); \
	done
# Scan capture with routed delays at the fast corner, every flop against the RTL's next state
# The routed files of the release, the fast corner's parasitics of its sign-off run, and its design list, whose
# patched files under build/ are read from CAPTURE_BUILD. Only release 1.2 signs off the capture mode.
CAPTURE_NETLIST ?= $(dir $(ROUTED_DEF))$(TOP).v
CAPTURE_DEF ?= $(ROUTED_DEF)
CAPTURE_SPEF ?= $(SIGNOFF_FULL)/parasitics/fast_1p32V_m40C.spef
CAPTURE_SCAN_REPORT ?= $(dir $(ROUTED_DEF))scan_chains.rpt
CAPTURE_DESIGN ?= $(FOUR_STATE_DESIGN)
CAPTURE_BUILD ?= $(BUILD)
CAPTURE_SDC ?= constraints/capture.sdc
CAPTURE_OUT ?= $(CHECKS_OUT)/capture_sim
CAPTURE_PATTERNS ?= 16
CAPTURE_SEED ?= 1
# The list of flops whose RTL next state was unknown, for a run record
CAPTURE_UNCOMPARED ?=

capture_sdf = mkdir -p $(dir $(1)) && DEF=$(CAPTURE_DEF) SPEF=$(CAPTURE_SPEF) SDC=$(CAPTURE_SDC) SDF=$(1) \
	openroad -no_init -threads $(NUM_THREADS) -exit scripts/capture_sdf.tcl > $(1).log 2>&1 \
	|| { grep -h 'CAPTURE SIM FAIL' $(1).log || echo "CAPTURE SIM FAIL: no SDF written, see $(1).log"; exit 1; }
capture_sim = python3 scripts/capture_sim.py --netlist $(CAPTURE_NETLIST) --report $(CAPTURE_SCAN_REPORT) \
	--design $(CAPTURE_DESIGN) --build $(CAPTURE_BUILD) --sdf $(CAPTURE_OUT)/$(TOP)_fast.sdf --seed $(CAPTURE_SEED) \
	--jobs $(NUM_THREADS) --simulator '$(capture_simulator)'

capture-sim:
	@$(call capture_sdf,$(CAPTURE_OUT)/$(TOP)_fast.sdf)
	$(capture_sim) --patterns $(CAPTURE_PATTERNS) --out $(CAPTURE_OUT)/run $(if $(CAPTURE_UNCOMPARED),--uncompared $(CAPTURE_UNCOMPARED))

# A chain link cut, a flop's functional input tied low, and scan_en moved inside the tester's margin, each with
# one pattern a run
capture-sim-faults:
	@mkdir -p $(CHECKS_OUT)/faults
	@$(call capture_sdf,$(CAPTURE_OUT)/$(TOP)_fast.sdf)
	@for fault in link data protocol; do \
	    $(call expect_failure,$(capture_sim) --patterns $(NUM_THREADS) --out $(CAPTURE_OUT)/fault_$$fault --fault $$fault,capture_$$fault); \
	done

# A spare taken out of the layout, and one spare flop's clock pin moved onto a core clock leaf, on release 1.3, 1.4 or 1.5
# Each run must also fail on the check that the fault aims at, not on a missing input.
expect_reason = grep -q '$(1)' $(CHECKS_OUT)/faults/$(2).txt || { echo "$(2): failed, but not on '$(1)'"; exit 1; }

spare-check-faults:
	$(if $(filter 1.3 1.4 1.5,$(RELEASE)),,$(error spare-check-faults runs on release 1.3, 1.4 or 1.5, not '$(RELEASE)'))
	@mkdir -p $(CHECKS_OUT)/faults
	@$(call expect_failure,$(check_floorplan) --inject spares_removed,floorplan_spares_removed)
	@$(call expect_reason,^FAIL  spare groups: 0 groups,floorplan_spares_removed)
	@$(call expect_failure,$(check_floorplan) --inject spare_clocked,floorplan_spare_clocked)
	@$(call expect_reason,^FAIL  every scan flop on a chain: 1 of,floorplan_spare_clocked)
	@$(call expect_failure,$(capture_sim) --patterns $(NUM_THREADS) --out $(CAPTURE_OUT)/fault_spare_clocked --fault spare_clocked,capture_spare_clocked)
	@$(call expect_reason,^CAPTURE SIM FAIL: 1 flops on no chain,capture_spare_clocked)
