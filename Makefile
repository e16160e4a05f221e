# Lensing-PLR: synthesis, layout through placement, checks

BUILD ?= build
NUM_THREADS ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff
export BUILD NUM_THREADS

TOP := plr_chip
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
STAGES := floorplan macros scan pdn place
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FUNC_SDC)

include tools/tools.mk

.PHONY: all ci synth layout $(STAGES) equivalence signoff-design signoff-early check-floorplan check-floorplan-faults picture signoff clean FORCE
.DELETE_ON_ERROR:

all: signoff-design check-floorplan check-floorplan-faults signoff-early equivalence picture

ci: signoff-design check-floorplan check-floorplan-faults signoff-early equivalence scan-shift four-state checks-faults

# Content hashes: each file is rewritten only when what its stage reads has changed
HASH_synth := $(RTL) design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC)
HASH_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
HASH_macros := flow/macros.tcl $(FLOW_COMMON)
HASH_scan := flow/scan.tcl $(FLOW_COMMON)
HASH_pdn := flow/pdn.tcl $(FLOW_COMMON)
HASH_place := flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
HASH_equivalence := $(EQUIV_FILES) $(RTL)

$(BUILD)/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/hash/synth.sha256
	@mkdir -p $(@D)
	$(call synthesize,$(BUILD)/synth)

# Layout stages, each from the one before
LAYOUT_ENV = BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) SDC=$(FUNC_SDC) NETLIST=$(BUILD)/synth/$(TOP).v

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/$(TOP).v $(BUILD)/hash/floorplan.sha256
$(BUILD)/macros/macros.odb: $(BUILD)/floorplan/floorplan.odb $(BUILD)/hash/macros.sha256
$(BUILD)/scan/scan.odb: $(BUILD)/macros/macros.odb $(BUILD)/hash/scan.sha256
$(BUILD)/pdn/pdn.odb: $(BUILD)/scan/scan.odb $(BUILD)/hash/pdn.sha256
$(BUILD)/place/place.odb: $(BUILD)/pdn/pdn.odb $(BUILD)/hash/place.sha256

$(BUILD)/%.odb:
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(call layout,flow/$(notdir $*).tcl,$(@D)/$(notdir $*).log)

floorplan: $(BUILD)/floorplan/floorplan.odb
macros: $(BUILD)/macros/macros.odb
scan: $(BUILD)/scan/scan.odb
pdn: $(BUILD)/pdn/pdn.odb
place layout: $(BUILD)/place/place.odb

# Checks
equivalence: $(BUILD)/equivalence/pass
$(BUILD)/equivalence/pass: $(BUILD)/place/place.odb $(BUILD)/hash/equivalence.sha256
	@mkdir -p $(@D)
	$(call prove,$(BUILD),$(TOP),$(NUM_THREADS))
	touch $@

SIGNOFF_JOBS ?= 8

signoff-design:
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/design

signoff-early: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(BUILD)/place/placed.def --out $(SIGNOFF_OUT)/early

check-floorplan: $(BUILD)/place/place.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/placed.def --settings flow/settings.tcl --scan-report $(BUILD)/place/scan_chains.rpt

# Each planted fault must make the check fail
FLOORPLAN_FAULTS := macro_rotated pads_swapped chain_cut cell_in_halo
check-floorplan-faults: $(BUILD)/place/place.odb
	@for fault in $(FLOORPLAN_FAULTS); do \
	    if python3 scripts/check_floorplan.py $(BUILD)/place/placed.def --settings flow/settings.tcl --inject $$fault > $(BUILD)/place/fault_$$fault.txt; then \
	        echo "check_floorplan passed with the fault $$fault planted"; exit 1; \
	    fi; \
	    echo "check_floorplan fails with $$fault: $$(grep -m1 FAIL $(BUILD)/place/fault_$$fault.txt)"; \
	done

picture: runs/placed.png
runs/placed.png: $(BUILD)/place/place.odb scripts/placed_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/placed.def IMAGE=$@ openroad -no_init -exit scripts/placed_picture.tcl > $(BUILD)/place/picture.log 2>&1

# Whole sign-off, outside CI
signoff: $(BUILD)/place/place.odb
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf $(addprefix $(BUILD)/,synth hash $(STAGES) equivalence signoff)

include scripts/checks.mk
