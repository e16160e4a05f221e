# Lensing-PLR: synthesis, layout through placement, checks

BUILD ?= build
NUM_THREADS ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff
export BUILD NUM_THREADS

TOP := plr_chip
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
STAGES := floorplan macros scan pdn place cts route eco finish

include tools/tools.mk

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(LAYOUT_HOOKS) $(FUNC_SDC)
FLOW_CORNERS := flow/corners.tcl $(SHIFT_SDC) $(FLOW_COMMON)

.PHONY: all ci synth layout $(STAGES) gds equivalence signoff-design signoff-early signoff-early-capture signoff-quick capture-classes check-floorplan check-floorplan-faults picture routed-picture signoff signoff-verdict $(addprefix signoff-release-,1.0 1.1 1.2) clean FORCE
.DELETE_ON_ERROR:

all: signoff-design check-floorplan check-floorplan-faults signoff-early equivalence picture

ci: signoff-design check-floorplan check-floorplan-faults signoff-early signoff-early-capture equivalence scan-shift four-state checks-faults

# Content hashes: each file is rewritten only when what its stage reads has changed
# Synthesis takes only the file list from design.json, so the testbench's entries stay out of its hash.
DESIGN_FOR_SYNTH := $(shell python3 -c 'import json; d = json.load(open("design.json")); d.pop("bench", None); print(json.dumps(d, sort_keys=True))' | sha256sum)
HASH_synth := $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
HASH_TEXT_synth := design.json $(DESIGN_FOR_SYNTH)
HASH_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
HASH_macros := flow/macros.tcl $(FLOW_COMMON)
HASH_scan := flow/scan.tcl $(FLOW_COMMON)
HASH_pdn := flow/pdn.tcl $(FLOW_COMMON)
HASH_place := flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
HASH_cts := flow/cts.tcl $(FLOW_CORNERS)
HASH_route := flow/route.tcl $(FLOW_CORNERS)
HASH_eco := flow/eco.tcl $(FLOW_CORNERS)
HASH_finish := flow/finish.tcl $(FLOW_CORNERS)
HASH_gds := scripts/def_to_gds.py scripts/add_sealring.py scripts/merge_fill.py scripts/dense_fill.py
HASH_equivalence := $(EQUIV_FILES) $(RTL)

$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*); echo '$(TOOL_VERSIONS)'; echo '$(HASH_TEXT_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/hash/synth.sha256
	@mkdir -p $(@D)
	$(call synthesize,$(BUILD)/synth)

# Layout stages, each from the one before
LAYOUT_ENV = BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) NETLIST=$(BUILD)/synth/$(TOP).v

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/$(TOP).v $(BUILD)/hash/floorplan.sha256
$(BUILD)/macros/macros.odb: $(BUILD)/floorplan/floorplan.odb $(BUILD)/hash/macros.sha256
$(BUILD)/scan/scan.odb: $(BUILD)/macros/macros.odb $(BUILD)/hash/scan.sha256
$(BUILD)/pdn/pdn.odb: $(BUILD)/scan/scan.odb $(BUILD)/hash/pdn.sha256
$(BUILD)/place/place.odb: $(BUILD)/pdn/pdn.odb $(BUILD)/hash/place.sha256
$(BUILD)/cts/cts.odb: $(BUILD)/place/place.odb $(BUILD)/hash/cts.sha256
$(BUILD)/route/route.odb: $(BUILD)/cts/cts.odb $(BUILD)/hash/route.sha256
$(BUILD)/eco/eco.odb: $(BUILD)/route/route.odb $(BUILD)/hash/eco.sha256
$(BUILD)/finish/finish.odb: $(BUILD)/eco/eco.odb $(BUILD)/hash/finish.sha256

$(BUILD)/%.odb:
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(call layout,flow/$(notdir $*).tcl,$(@D)/$(notdir $*).log)

floorplan: $(BUILD)/floorplan/floorplan.odb
macros: $(BUILD)/macros/macros.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
finish layout: $(BUILD)/finish/finish.odb

# GDS: cells, pads and SRAMs streamed from the final DEF, the seal ring, the kit's fill, then a denser metal fill
# The front-end fill takes about 16 minutes and 19 GB, the metal fill about 8: make -j2 gds runs them side by side.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts
FINAL := $(BUILD)/final/$(TOP)
gds: $(FINAL).gds

# The rules for one final folder: $(1) the folder, $(2) the database that wrote its DEF
define gds_rules
$(1)/$(TOP)_sealed.gds: $(2) $(BUILD)/hash/gds.sha256
	$(PYTHON_EXE) scripts/def_to_gds.py $(1)/$(TOP).def $(1)/$(TOP)_cells.gds > $(1)/gds.log 2>&1
	$(KIT_KLAYOUT_RUN)/sealring.py -rd width=$$$$(cat $(1)/die_um) -rd height=$$$$(cat $(1)/die_um) \
	    -rd output=$(1)/$(TOP)_sealring.gds >> $(1)/gds.log 2>&1
	$(PYTHON_EXE) scripts/add_sealring.py $(1)/$(TOP)_cells.gds $(1)/$(TOP)_sealring.gds $$@ >> $(1)/gds.log 2>&1
$(1)/$(TOP)_metal_fill.gds: $(1)/$(TOP)_sealed.gds
	$(KIT_KLAYOUT_RUN)/filler.py -rd output_file=$$@ -rd no_activ $$< > $(1)/metal_fill.log 2>&1
$(1)/$(TOP)_front_fill.gds: $(1)/$(TOP)_sealed.gds
	$(KIT_KLAYOUT_RUN)/filler.py -rd output_file=$$@ -rd no_metal -rd no_topmetal $$< > $(1)/front_fill.log 2>&1
$(1)/$(TOP).gds: $(1)/$(TOP)_metal_fill.gds $(1)/$(TOP)_front_fill.gds
	$(PYTHON_EXE) scripts/merge_fill.py $$^ $(1)/$(TOP)_kit_fill.gds >> $(1)/gds.log 2>&1
	$(PYTHON_EXE) scripts/dense_fill.py $(1)/$(TOP)_kit_fill.gds $$@.new.gds >> $(1)/gds.log 2>&1
	mv $$@.new.gds $$@
endef
$(eval $(call gds_rules,$(BUILD)/final,$(BUILD)/finish/finish.odb))

# Views of the bond pad, which the kit ships as LEF and GDS only
BONDPAD_VIEWS := $(BUILD)/views/bondpad_70x70.lib $(BUILD)/views/bondpad_70x70.v
$(BONDPAD_VIEWS) &: scripts/bondpad_views.py
	python3 scripts/bondpad_views.py $(BUILD)/views

# Checks
equivalence: $(BUILD)/equivalence/pass
$(BUILD)/equivalence/pass: $(BUILD)/place/place.odb $(BUILD)/hash/equivalence.sha256
	@mkdir -p $(@D)
	$(call prove,$(BUILD),$(TOP),$(NUM_THREADS))
	touch $@

SIGNOFF_JOBS ?= 8

signoff-design: $(BONDPAD_VIEWS)
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/design

signoff-early: $(BUILD)/place/place.odb $(BONDPAD_VIEWS)
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(BUILD)/place/placed.def --out $(SIGNOFF_OUT)/early

# The capture mode's constraints on the same placement, through release 1.2's configuration
signoff-early-capture: $(BUILD)/place/place.odb $(BONDPAD_VIEWS)
	signoff run signoff/$(TOP)_eco2.toml -D build=$(BUILD) --early $(BUILD)/place/placed.def --out $(SIGNOFF_OUT)/early_eco2

# Inputs by release, from scripts/checks.mk
check-floorplan:
	$(check_floorplan)

# Each planted fault must make the check fail
FLOORPLAN_FAULTS := macro_rotated pads_swapped chain_cut cell_in_halo
check-floorplan-faults: $(BUILD)/place/place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	    if python3 scripts/check_floorplan.py $(BUILD)/place/placed.def --settings flow/settings.tcl --inject $$fault > $(BUILD)/place/fault_$$fault.txt; then \
	        echo "check_floorplan passed with the fault $$fault planted"; exit 1; \
	    fi; \
	    echo "check_floorplan fails with $$fault: $$(grep -m1 FAIL $(BUILD)/place/fault_$$fault.txt)"; \
	done

# The routed chip with the supply grid left out, and the core clock tree, with the whole sign-off's parasitics
routed-picture: runs/chip.png
runs/chip.png runs/clock_tree.png &: $(BUILD)/finish/finish.odb scripts/chip_pictures.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def SDC=$(FUNC_SDC) SPEF=$(ROUTED_SPEF) OUT=runs \
	    openroad -no_init -threads $(NUM_THREADS) -exit scripts/chip_pictures.tcl > $(BUILD)/final/picture.log 2>&1

# Capture mode timing by check class and clock tree on release 1.2's layout, from its sign-off run's parasitics
CAPTURE_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
capture-classes:
	@mkdir -p $(BUILD)/eco2/classes
	@for entry in $(CAPTURE_CORNERS); do \
	    corner=$${entry%%:*}; \
	    DEF=$(BUILD)/eco1/final/$(TOP).def SPEF=$(SIGNOFF_OUT)/eco2_full/parasitics/$${entry#*:}.spef SDC=constraints/capture.sdc \
	        CORNER=$$corner openroad -no_init -threads $(NUM_THREADS) -exit scripts/capture_classes.tcl > $(BUILD)/eco2/classes/$$corner.log 2>&1; \
	    grep -q '^CAPTURE CLASSES DONE' $(BUILD)/eco2/classes/$$corner.log || { grep 'FAIL\|Error' $(BUILD)/eco2/classes/$$corner.log; exit 1; }; \
	    grep -E '^(CORNER|TREE|CLASS|PAIR|UNTIMED)' $(BUILD)/eco2/classes/$$corner.log; \
	done

picture: runs/placed.png
runs/placed.png: $(BUILD)/place/place.odb scripts/placed_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/placed.def IMAGE=$@ openroad -no_init -exit scripts/placed_picture.tcl > $(BUILD)/place/picture.log 2>&1

# Whole sign-off of the current release: the command in each mode at every corner, then the project's own checks on
# its results. Every check runs. The target fails unless the verdict is SIGNOFF PASS and each own check passes.
# Each earlier release stays runnable by its own target, signoff-release-1.0 to signoff-release-1.4, whose verdict
# make signoff-verdict SIGNOFF_SUMMARY=... reads.
OWN_CHECKS := check-floorplan scan-shift four-state clock-tree supply-current
SIGNOFF_CURRENT := 1.5
SIGNOFF_RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5
SIGNOFF_CONFIG_1.0 := signoff/$(TOP).toml
SIGNOFF_CONFIG_1.1 := signoff/$(TOP)_eco1.toml
SIGNOFF_CONFIG_1.2 := signoff/$(TOP)_eco2.toml
SIGNOFF_CONFIG_1.3 := signoff/$(TOP)_eco3.toml
SIGNOFF_CONFIG_1.4 := signoff/$(TOP)_eco4.toml
SIGNOFF_CONFIG_1.5 := signoff/$(TOP)_eco5.toml
SIGNOFF_RUN_1.0 := full
SIGNOFF_RUN_1.1 := eco1_full
SIGNOFF_RUN_1.2 := eco2_full
SIGNOFF_RUN_1.3 := eco3_full
SIGNOFF_RUN_1.4 := eco4_full
SIGNOFF_RUN_1.5 := eco5_full
SIGNOFF_SUMMARY_1.0 := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_SUMMARY_1.1 := $(SIGNOFF_OUT)/eco1_summary.txt
SIGNOFF_SUMMARY_1.2 := $(SIGNOFF_OUT)/eco2_summary.txt
SIGNOFF_SUMMARY_1.3 := $(SIGNOFF_OUT)/eco3_summary.txt
SIGNOFF_SUMMARY_1.4 := $(SIGNOFF_OUT)/eco4_summary.txt
SIGNOFF_SUMMARY_1.5 := $(SIGNOFF_OUT)/eco5_summary.txt
# Release 1.2 adds the capture simulation and its planted faults, release 1.3 the spare checks' planted faults,
# release 1.4 the start digest's planted fault and the DROPS run with its deposit on release 1.3's and 1.4's RTL,
# release 1.5 its own start digest's planted fault and the FIFO flush run on release 1.4's and 1.5's RTL
OWN_CHECKS_1.0 := $(OWN_CHECKS)
OWN_CHECKS_1.1 := $(OWN_CHECKS)
OWN_CHECKS_1.2 := $(OWN_CHECKS) capture-sim capture-sim-faults
OWN_CHECKS_1.3 := $(OWN_CHECKS) capture-sim capture-sim-faults spare-check-faults
OWN_CHECKS_1.4 := $(OWN_CHECKS) capture-sim capture-sim-faults spare-check-faults eco4-digest-fault eco4-bench
OWN_CHECKS_1.5 := $(OWN_CHECKS) capture-sim capture-sim-faults spare-check-faults eco5-digest-fault eco4-bench eco5-bench

signoff: signoff-release-$(SIGNOFF_CURRENT)
	@echo "release $(SIGNOFF_CURRENT)"
	@$(MAKE) --no-print-directory signoff-verdict SIGNOFF_SUMMARY=$(SIGNOFF_SUMMARY_$(SIGNOFF_CURRENT))

# One release: $(1) its number
define signoff_release
signoff-release-$(1):
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_SUMMARY_$(1))
	signoff run $(SIGNOFF_CONFIG_$(1)) -D build=$(BUILD) --record --out $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1)) 2>&1 | tee $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1)).txt
	@echo "signoff: $$$$(tail -n 1 $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1)).txt)" >> $(SIGNOFF_SUMMARY_$(1))
	@for check in $(OWN_CHECKS_$(1)); do \
	    if $$(MAKE) --no-print-directory $$$$check RELEASE=$(1) > $(SIGNOFF_OUT)/$(SIGNOFF_RUN_$(1))_$$$$check.txt 2>&1; then result=PASS; else result=FAIL; fi; \
	    echo "$$$$check: $$$$result" >> $(SIGNOFF_SUMMARY_$(1)); \
	done
endef
$(foreach release,$(SIGNOFF_RELEASES),$(eval $(call signoff_release,$(release))))
signoff-release-1.0: $(FINAL).gds $(BONDPAD_VIEWS) $(BUILD)/place/place.odb $(BUILD)/synth/$(TOP).v

# The verdict line goes on to count the checks, so only its start is matched.
SIGNOFF_SUMMARY ?= $(SIGNOFF_OUT)/summary.txt
signoff-verdict:
	@cat $(SIGNOFF_SUMMARY)
	@test -s $(SIGNOFF_SUMMARY) && grep -q "^signoff: SIGNOFF PASS " $(SIGNOFF_SUMMARY) && \
	    ! grep -v -e "^signoff: SIGNOFF PASS " -e "^[a-z0-9-]*: PASS$$" $(SIGNOFF_SUMMARY) > /dev/null

# Timing and limits alone, between layouts
signoff-quick: $(FINAL).gds $(BONDPAD_VIEWS)
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only slack,electrical --out $(SIGNOFF_OUT)/quick

clean:
	rm -rf $(addprefix $(BUILD)/,synth hash $(STAGES) equivalence signoff)

include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include eco/eco4_bench.mk
include eco/eco5.mk
include eco/eco5_bench.mk

# Release 1.1 sign-off inputs, named by the ECO's include
signoff-release-1.1: $(ECO_FINAL).gds $(ECO)/design.json $(ECO)/synth/$(TOP).v $(BONDPAD_VIEWS)
# Release 1.2 is release 1.1's layout with the capture mode, and its own bench list
signoff-release-1.2: $(ECO_FINAL).gds $(ECO2)/design.json $(ECO)/synth/$(TOP).v $(BONDPAD_VIEWS)
signoff-early-capture: $(ECO2)/design.json

# Release 1.3 is release 1.2's design list and netlist on the spare ECO's layout
signoff-release-1.3: $(ECO3_FINAL).gds $(ECO2)/design.json $(ECO)/synth/$(TOP).v $(BONDPAD_VIEWS)

# Release 1.4 is the metal-only change on release 1.3's layout, with its own RTL copies, netlist and bench list
signoff-release-1.4: $(ECO4_FINAL).gds $(ECO4)/design.json $(ECO4)/synth/$(TOP).v $(BONDPAD_VIEWS)

# Release 1.5 is the metal-only change on release 1.4's layout, with its own RTL copies and netlist and release 1.4's bench list
signoff-release-1.5: $(ECO5_FINAL).gds $(ECO5)/design.json $(ECO5)/synth/$(TOP).v $(BONDPAD_VIEWS)

# Sign-off runs go one at a time. Three runs side by side, and then two, ran out of memory when their DRC steps
# met (each run holds about 9 GB itself, and one DRC deck has taken 18 GB).
.NOTPARALLEL: $(addprefix signoff-release-,$(SIGNOFF_RELEASES))
