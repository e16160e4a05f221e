# Release 1.4: metal-only change on release 1.3's final database, with release 1.3's spare cells

ECO4 := $(BUILD)/eco4
ECO4_FINAL := $(ECO4)/final/$(TOP)

# RTL: release 1.1's patch, then this release's, on one copy
ECO4_RTL_PATCHES := $(ECO_PATCH) eco/rtl4.patch
ECO4_PATCHED := $(sort $(foreach patch,$(ECO4_RTL_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO4_RTL := $(foreach file,$(RTL),$(if $(filter $(file),$(ECO4_PATCHED)),$(ECO4)/$(file),$(file)))
HASH_eco4_rtl := $(ECO4_RTL_PATCHES) $(ECO4_PATCHED)
HASH_TEXT_eco4_rtl := $(ECO4_PATCHED)

# Testbench: release 1.1's patch, then this release's. The bench allows twelve runs, so this release's directed
# run joins the eleven of release 1.0, and release 1.1's moves to the sign-off configuration's extra bench.
ECO4_TB_PATCHES := $(ECO_TB_PATCH) eco/tb4.patch
ECO4_TB_PATCHED := $(sort $(foreach patch,$(ECO4_TB_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO4_TB_RUNS := +test=drops_clear
HASH_eco4_tb := $(ECO4_TB_PATCHES) $(ECO4_TB_PATCHED)
HASH_TEXT_eco4_tb := $(ECO4_TB_PATCHED)

HASH_eco4_synth := $(RTL) $(ECO4_RTL_PATCHES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
CAPTURE_SDC ?= constraints/capture.sdc
HASH_eco4 := eco/metal_eco.tcl eco/metal_finish.tcl tools/eco_hooks.tcl eco/metal_timing.tcl eco/timing_table.py eco/metal_procs.tcl eco/metal_settings.tcl eco/edit_procs.tcl \
    eco/eco4_picks.txt eco/changed_nets.py eco/release13_cells.digest scripts/cell_digest.py $(FLOW_CORNERS)
HASH_eco4_gds := $(HASH_gds) scripts/eco_fill.py

.PHONY: eco4-rtl eco4-synth eco4 eco4-gds eco4-picks eco4-digest-fault eco4-picture eco4-repeat

define apply_patches
	rm -rf $(1)/$(2)
	for file in $(3); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file; done
	for patch in $(4); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch >> $(1)/$(2)_patch.log || exit 1; \
	done
endef

$(ECO4)/rtl/patched: $(BUILD)/hash/eco4_rtl.sha256
	@mkdir -p $(ECO4)
	rm -f $(ECO4)/rtl_patch.log
	$(call apply_patches,$(ECO4),rtl,$(ECO4_PATCHED),$(ECO4_RTL_PATCHES))
	touch $@

$(ECO4)/tb/patched: $(BUILD)/hash/eco4_tb.sha256
	@mkdir -p $(ECO4)
	rm -f $(ECO4)/tb_patch.log
	$(call apply_patches,$(ECO4),tb,$(ECO4_TB_PATCHED),$(ECO4_TB_PATCHES))
	touch $@

# Design list: both patched RTL copies and the bench copy, with this release's directed run
eco4-rtl: $(ECO4)/design.json
$(ECO4)/design.json: $(ECO4)/rtl/patched $(ECO4)/tb/patched design.json eco/design_list.py
	python3 eco/design_list.py design.json $@ --copies $(ECO4) $(ECO4_PATCHED) $(ECO4_TB_PATCHED) \
	    --bench-run '$(ECO4_TB_RUNS)'

# Synthesis of the patched RTL with the release's script and settings, the equivalence reference
eco4-synth: $(ECO4)/synth/$(TOP).v
$(ECO4)/synth/$(TOP).v: private RTL = $(ECO4_RTL)
$(ECO4)/synth/$(TOP).v: $(ECO4)/rtl/patched $(BUILD)/hash/eco4_synth.sha256
	@mkdir -p $(@D)
	$(call synthesize,$(ECO4)/synth)

# The spare picks, written once into eco/eco4_picks.txt from release 1.3's netlist, layout and sign-off
# parasitics. The stage replays the committed file and never runs this.
ECO4_PICK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ECO_LIBERTY)
eco4-picks:
	@mkdir -p $(ECO4)/picks
	python3 eco/spare_picks.py --release 1.4 --netlist $(ECO3_FINAL).v --def $(ECO3_FINAL).def --spares $(ECO3)/final/eco3.rpt \
	    --table doc/spare_groups.csv --liberty $(sort $(ECO4_PICK_LIBERTY)) --pins $(ECO4)/picks/pins.txt --out /dev/null
	DEF=$(ECO3_FINAL).def SPEF=$(SIGNOFF_OUT)/eco3_full/parasitics/slow_1p08V_125C.spef SDC=$(FUNC_SDC) PINS=$(ECO4)/picks/pins.txt \
	    openroad -no_init -threads $(NUM_THREADS) -exit scripts/pick_slack.tcl > $(ECO4)/picks/slack.txt 2>&1
	grep -q '^PICK SLACK DONE' $(ECO4)/picks/slack.txt
	python3 eco/spare_picks.py --release 1.4 --netlist $(ECO3_FINAL).v --def $(ECO3_FINAL).def --spares $(ECO3)/final/eco3.rpt \
	    --table doc/spare_groups.csv --liberty $(sort $(ECO4_PICK_LIBERTY)) --slack $(ECO4)/picks/slack.txt \
	    --blocked eco/spare_blocked.txt --out eco/eco4_picks.txt | tee $(ECO4)/picks/picks.log

# The change on release 1.3's final database, which must be the one that the digest records
ECO4_ENV = $(LAYOUT_ENV) ECO_NAME=eco4 ECO_OUT=$(ECO4)
eco4: $(ECO4_FINAL).odb
$(ECO4_FINAL).odb $(ECO4_FINAL).def $(ECO4_FINAL).v $(ECO4)/final/eco4.rpt &: $(ECO3_FINAL).odb $(BUILD)/hash/eco4.sha256
	@mkdir -p $(ECO4)/work $(ECO4)/final
	python3 scripts/cell_digest.py $(ECO3_FINAL).def --expect eco/release13_cells.digest | tee $(ECO4)/work/start_digest.txt
	$(ECO4_ENV) ECO_START=$(ECO3_FINAL).odb ECO_PICKS=eco/eco4_picks.txt $(call layout,eco/metal_eco.tcl,$(ECO4)/work/eco4.log)
	python3 eco/changed_nets.py $(ECO4)/work/routed.def $(ECO4)/work/changed_nets.txt $(ECO4)/work/changed.def
	$(ECO4_ENV) ECO_START_DIE=$(ECO3)/final/die_um $(call layout,eco/metal_finish.tcl,$(ECO4)/final/eco4.log)
	python3 scripts/cell_digest.py $(ECO4_FINAL).def --expect eco/release13_cells.digest | tee $(ECO4)/final/cell_digest.txt
	for corner in slow typ fast; do \
	    for when in before after; do \
	        db=$$(if [ $$when = before ]; then echo $(ECO3_FINAL).odb; else echo $(ECO4_FINAL).odb; fi); \
	        $(ECO4_ENV) CAPTURE_SDC=$(CAPTURE_SDC) DB=$$db CORNER=$$corner POINTS=$(ECO4)/work/timing_points.txt \
	            OUT=$(ECO4)/work/timing_$${when}_$$corner.txt $(call layout,eco/metal_timing.tcl,$(ECO4)/work/timing_$${when}_$$corner.log) || exit 1; \
	    done; \
	done
	python3 eco/timing_table.py $(ECO4)/final/eco4.rpt $(ECO4)/work/timing_*_*.txt

# The digest check seen failing: one filler of release 1.3 moved by a site in a copy of its DEF
eco4-digest-fault: $(ECO3_FINAL).odb
	@mkdir -p $(ECO4)/fault
	awk '!done && /^    - .* sg13g2_fill_1 \+ (PLACED|FIXED) \(/ { $$7 = $$7 + 480; done = 1 } { print }' $(ECO3_FINAL).def > $(ECO4)/fault/moved_filler.def
	@if python3 scripts/cell_digest.py $(ECO4)/fault/moved_filler.def --expect eco/release13_cells.digest > $(ECO4)/fault/digest.txt; then \
	    echo "cell digest passed on a moved filler"; exit 1; fi
	@cat $(ECO4)/fault/digest.txt

# A second run of the stage from the same start must write the same DEF
eco4-repeat: $(ECO4_FINAL).def
	rm -rf $(ECO4)/repeat
	@mkdir -p $(ECO4)/repeat/work $(ECO4)/repeat/final
	$(LAYOUT_ENV) ECO_NAME=eco4 ECO_OUT=$(ECO4)/repeat ECO_START=$(ECO3_FINAL).odb ECO_PICKS=eco/eco4_picks.txt $(call layout,eco/metal_eco.tcl,$(ECO4)/repeat/work/eco4.log)
	python3 eco/changed_nets.py $(ECO4)/repeat/work/routed.def $(ECO4)/repeat/work/changed_nets.txt $(ECO4)/repeat/work/changed.def
	$(LAYOUT_ENV) ECO_NAME=eco4 ECO_OUT=$(ECO4)/repeat ECO_START_DIE=$(ECO3)/final/die_um $(call layout,eco/metal_finish.tcl,$(ECO4)/repeat/final/eco4.log)
	cmp $(ECO4_FINAL).def $(ECO4)/repeat/final/$(TOP).def
	@echo "eco4-repeat: the second run wrote the same DEF, sha256 $$(sha256sum < $(ECO4_FINAL).def | cut -c1-16)"

# GDS: the cells and seal ring as the release flow makes them, and the kit's and the dense metal fill on every
# metal layer. Only the changed layers keep that new fill. Every other layer, front-end fill included, takes
# release 1.3's fill back.
eco4-gds: $(ECO4_FINAL).gds
$(ECO4)/final/$(TOP)_sealed.gds: $(ECO4_FINAL).odb $(BUILD)/hash/eco4_gds.sha256
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO4_FINAL).def $(ECO4)/final/$(TOP)_cells.gds > $(ECO4)/final/gds.log 2>&1
	$(KIT_KLAYOUT_RUN)/sealring.py -rd width=$$(cat $(ECO4)/final/die_um) -rd height=$$(cat $(ECO4)/final/die_um) \
	    -rd output=$(ECO4)/final/$(TOP)_sealring.gds >> $(ECO4)/final/gds.log 2>&1
	$(PYTHON_EXE) scripts/add_sealring.py $(ECO4)/final/$(TOP)_cells.gds $(ECO4)/final/$(TOP)_sealring.gds $@ >> $(ECO4)/final/gds.log 2>&1
$(ECO4)/final/$(TOP)_metal_fill.gds: $(ECO4)/final/$(TOP)_sealed.gds
	$(KIT_KLAYOUT_RUN)/filler.py -rd output_file=$@ -rd no_activ $< > $(ECO4)/final/metal_fill.log 2>&1
$(ECO4_FINAL).gds: $(ECO4)/final/$(TOP)_metal_fill.gds $(ECO3_FINAL).gds $(ECO4)/final/eco4.rpt
	$(PYTHON_EXE) scripts/dense_fill.py $< $(ECO4)/final/$(TOP)_dense_fill.gds > $(ECO4)/final/fill.log 2>&1
	$(PYTHON_EXE) scripts/eco_fill.py $(ECO4)/final/$(TOP)_dense_fill.gds $(ECO3_FINAL).gds $(ECO4)/final/eco4.rpt $@.new.gds >> $(ECO4)/final/fill.log 2>&1
	mv $@.new.gds $@

# Picture of the used spares and their new wires over the routed chip
eco4-picture: runs/eco4_change.png
runs/eco4_change.png: $(ECO4_FINAL).def $(ECO4)/final/eco4.rpt scripts/change_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO4_FINAL).def REPORT=$(ECO4)/final/eco4.rpt IMAGE=runs/eco4_change.png \
	    openroad -no_init -threads $(NUM_THREADS) -exit scripts/change_picture.tcl > $(ECO4)/final/picture.log 2>&1
