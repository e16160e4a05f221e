# Hand-off views of the signed-off layouts, into $(BUILD)/handoff for release 1.0, $(BUILD)/handoff_eco1 for 1.1
# and $(BUILD)/handoff_eco2 for 1.2, which is release 1.1's layout with the capture mode's constraints, and
# $(BUILD)/handoff_eco3 for 1.3, the spare ECO's layout in the same three modes, $(BUILD)/handoff_eco4 for
# 1.4, the metal-only change on that layout, and $(BUILD)/handoff_eco5 for 1.5, the next one
# The views are taken from the build as sign-off read it, so no rule here depends on a layout stage. A stage
# that make saw as out of date would otherwise be rebuilt under a finished sign-off.

# Release 1.1 is the ECO's final database and its own sign-off run (SIGNOFF_FULL, set with RELEASE in scripts/checks.mk).
ifeq ($(RELEASE),1.1)
HANDOFF ?= $(BUILD)/handoff_eco1
HANDOFF_FINAL ?= $(BUILD)/eco1/final/$(TOP)
else ifeq ($(RELEASE),1.2)
HANDOFF ?= $(BUILD)/handoff_eco2
HANDOFF_FINAL ?= $(BUILD)/eco1/final/$(TOP)
HANDOFF_MODES := func shift capture
else ifeq ($(RELEASE),1.3)
HANDOFF ?= $(BUILD)/handoff_eco3
HANDOFF_FINAL ?= $(BUILD)/eco3/final/$(TOP)
HANDOFF_MODES := func shift capture
else ifeq ($(RELEASE),1.4)
HANDOFF ?= $(BUILD)/handoff_eco4
HANDOFF_FINAL ?= $(BUILD)/eco4/final/$(TOP)
HANDOFF_MODES := func shift capture
else ifeq ($(RELEASE),1.5)
HANDOFF ?= $(BUILD)/handoff_eco5
HANDOFF_FINAL ?= $(BUILD)/eco5/final/$(TOP)
HANDOFF_MODES := func shift capture
else
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FINAL ?= $(FINAL)
endif
SIGNOFF_FULL ?= $(SIGNOFF_OUT)/full
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) HANDOFF=$(HANDOFF) FINAL=$(HANDOFF_FINAL) SIGNOFF_FULL=$(SIGNOFF_FULL) SDC=$(FUNC_SDC)

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/links.done $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

.PHONY: handoff handoff-release handoff-faults

# Every release, each from its own sign-off run
handoff:
	$(MAKE) --no-print-directory handoff-release RELEASE=1.0
	$(MAKE) --no-print-directory handoff-release RELEASE=1.1
	$(MAKE) --no-print-directory handoff-release RELEASE=1.2
	$(MAKE) --no-print-directory handoff-release RELEASE=1.3
	$(MAKE) --no-print-directory handoff-release RELEASE=1.4
	$(MAKE) --no-print-directory handoff-release RELEASE=1.5

handoff-release: $(HANDOFF)/readback.txt

# Inputs: present, and the final DEF and GDS that sign-off read
# Their hashes are rewritten only when they change, so a second run redoes nothing.
$(HANDOFF)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@python3 scripts/handoff_inputs.py --report $(SIGNOFF_FULL)/report.json --layout $(HANDOFF_FINAL).def $(HANDOFF_FINAL).gds \
	    --other $(HANDOFF_FINAL).odb $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_FULL)/parasitics/$(corner).spef) --out $@

# GDS and SPEF: the merged, sealed and filled stream that sign-off's DRC and LVS read, and sign-off's own extraction
# of each corner. The links keep the sources' dates, so a stamp of their own stands for them.
$(HANDOFF)/links.done: $(HANDOFF)/inputs.sha256
	ln -f $(HANDOFF_FINAL).gds $(HANDOFF)/$(TOP).gds 2>/dev/null || cp $(HANDOFF_FINAL).gds $(HANDOFF)/$(TOP).gds
	for corner in $(HANDOFF_CORNERS); do \
	    ln -f $(SIGNOFF_FULL)/parasitics/$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef 2>/dev/null || \
	    cp $(SIGNOFF_FULL)/parasitics/$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef || exit 1; \
	done
	touch $@

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/inputs.sha256 flow/handoff_lef.tcl flow/handoff_common.tcl flow/settings.tcl
	$(HANDOFF_ENV) $(call layout,flow/handoff_lef.tcl,$(HANDOFF)/lef.log)

$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v &: $(HANDOFF)/inputs.sha256 flow/handoff_netlist.tcl flow/handoff_common.tcl flow/settings.tcl
	$(HANDOFF_ENV) $(call layout,flow/handoff_netlist.tcl,$(HANDOFF)/netlist.log)

# Liberty: one session a corner, because with several corners loaded the fast model takes the slow delays
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/inputs.sha256 flow/handoff_liberty.tcl flow/handoff_common.tcl $(FUNC_SDC) $(BONDPAD_VIEWS)
	$(HANDOFF_ENV) CORNER=$* $(call layout,flow/handoff_liberty.tcl,$(HANDOFF)/liberty_$*.log)

# SDC: each mode as sign-off applies it, with the clocks propagated through the built trees
$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF)/inputs.sha256
	{ echo '# $(TOP) $* mode, from $< as applied to the routed layout at sign-off'; cat $<; \
	  echo; echo '# Clock trees are built'; echo 'set_propagated_clock [all_clocks]'; } > $@

# Each view read back once by an open tool
HANDOFF_READBACK = python3 scripts/handoff_readback.py --top $(TOP) --def $(HANDOFF_FINAL).def --signoff $(SIGNOFF_FULL) \
	--threads $(NUM_THREADS) --bondpad-lib $(BUILD)/views/bondpad_70x70.lib --corners '$(HANDOFF_CORNERS)' --modes '$(HANDOFF_MODES)'
$(HANDOFF)/readback.txt: $(HANDOFF_VIEWS) scripts/handoff_readback.py scripts/handoff_readback_timing.tcl scripts/handoff_readback_gds.py \
	    scripts/handoff_readback_lef.tcl scripts/def_pads.py
	$(HANDOFF_READBACK) --views $(HANDOFF) --work $(HANDOFF)/readback --out $@.new
	mv $@.new $@

# Each planted fault must make its read-back fail
# The changed DEF keeps the final DEF's path below the build, so that it is taken for that DEF and not for another
# final DEF that sign-off listed.
HANDOFF_CHANGED_DEF = $(HANDOFF)/faults/inputs/$(patsubst $(BUILD)/%,%,$(HANDOFF_FINAL)).def
HANDOFF_FAULTS := lef_pin_missing liberty_port_missing liberty_optimistic netlist_port_missing spef_cut sdc_unknown_port gds_wrong_die
handoff-faults: $(HANDOFF)/readback.txt
	@mkdir -p $(HANDOFF)/faults
	@for fault in $(HANDOFF_FAULTS); do \
	    if $(HANDOFF_READBACK) --views $(HANDOFF) --work $(HANDOFF)/faults/$$fault --inject $$fault \
	        --out $(HANDOFF)/faults/$$fault.txt > $(HANDOFF)/faults/$$fault.log 2>&1; then \
	        echo "handoff read-back passed with the fault $$fault planted"; exit 1; \
	    fi; \
	    echo "$$fault: $$(grep -m1 FAIL $(HANDOFF)/faults/$$fault.log)"; \
	done
	@mkdir -p $(dir $(HANDOFF_CHANGED_DEF))
	@{ cat $(HANDOFF_FINAL).def; echo '# changed after sign-off'; } > $(HANDOFF_CHANGED_DEF)
	@if python3 scripts/handoff_inputs.py --report $(SIGNOFF_FULL)/report.json --layout $(HANDOFF_CHANGED_DEF) \
	    --out $(HANDOFF)/faults/inputs/inputs.sha256 > $(HANDOFF)/faults/inputs.log; then \
	    echo "handoff inputs passed with a DEF changed after sign-off"; exit 1; \
	fi
	@echo "def_changed: $$(grep -m1 FAIL $(HANDOFF)/faults/inputs.log)"

# Pinout from the final DEF, checked against the plan's pad ring and the interface's pins
.PHONY: pinout pinout-faults
pinout: doc/pinout.rst
doc/pinout.rst: $(FINAL).def scripts/pinout.py scripts/def_pads.py doc/plan.rst doc/interface.rst
	python3 scripts/pinout.py --def $(FINAL).def --out $@

# Two planted mismatches: west pads swapped in the plan, irq turned into an input in the interface
PINOUT_FAULTS = $(BUILD)/pinout/faults
pinout-faults: doc/pinout.rst
	@mkdir -p $(PINOUT_FAULTS)
	@sed 's/``smp_i\[0\]`` to ``smp_i\[5\]``, ``smp_q\[0\]`` to ``smp_q\[5\]``/``smp_q[0]`` to ``smp_q[5]``, ``smp_i[0]`` to ``smp_i[5]``/' \
	    doc/plan.rst > $(PINOUT_FAULTS)/plan.rst
	@sed '/^   \* - ``irq``$$/{n;s/- out/- in/}' doc/interface.rst > $(PINOUT_FAULTS)/interface.rst
	@for fault in plan interface; do \
	    if cmp -s $(PINOUT_FAULTS)/$$fault.rst doc/$$fault.rst; then echo "pinout fault $$fault was not planted"; exit 1; fi; \
	done
	@if python3 scripts/pinout.py --def $(FINAL).def --plan $(PINOUT_FAULTS)/plan.rst --out $(PINOUT_FAULTS)/pinout.rst \
	    > $(PINOUT_FAULTS)/plan.txt; then echo "pinout passed with the west pads swapped in the plan"; exit 1; fi
	@echo "pinout fails with the west pads swapped: $$(grep -m1 FAIL $(PINOUT_FAULTS)/plan.txt)"
	@if python3 scripts/pinout.py --def $(FINAL).def --interface $(PINOUT_FAULTS)/interface.rst --out $(PINOUT_FAULTS)/pinout.rst \
	    > $(PINOUT_FAULTS)/interface.txt; then echo "pinout passed with irq an input in the interface"; exit 1; fi
	@echo "pinout fails with irq an input: $$(grep -m1 FAIL $(PINOUT_FAULTS)/interface.txt)"
