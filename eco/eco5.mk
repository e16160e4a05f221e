# Release 1.5: metal-only change on release 1.4's final database, with release 1.3's spare cells

ECO5 := $(BUILD)/eco5
ECO5_FINAL := $(ECO5)/final/$(TOP)

# RTL: release 1.1's and 1.4's patches, then this release's, on one copy
ECO5_RTL_PATCHES := $(ECO4_RTL_PATCHES) eco/rtl5.patch
ECO5_PATCHED := $(sort $(foreach patch,$(ECO5_RTL_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO5_RTL := $(foreach file,$(RTL),$(if $(filter $(file),$(ECO5_PATCHED)),$(ECO5)/$(file),$(file)))
HASH_eco5_rtl := $(ECO5_RTL_PATCHES) $(ECO5_PATCHED)
HASH_TEXT_eco5_rtl := $(ECO5_PATCHED)

# Testbench: release 1.4's, whose runs are this release's too
HASH_eco5_tb := $(ECO4_TB_PATCHES) $(ECO4_TB_PATCHED)
HASH_TEXT_eco5_tb := $(ECO4_TB_PATCHED)

HASH_eco5_synth := $(RTL) $(ECO5_RTL_PATCHES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
HASH_eco5 := eco/metal_eco.tcl eco/metal_finish.tcl tools/eco_hooks.tcl eco/metal_timing.tcl eco/timing_table.py eco/metal_procs.tcl \
    eco/metal_settings.tcl eco/edit_procs.tcl eco/eco5_picks.txt eco/changed_nets.py eco/release14_cells.digest scripts/cell_digest.py \
    $(FLOW_CORNERS)
HASH_eco5_gds := $(HASH_gds) scripts/eco_fill.py

.PHONY: eco5-rtl eco5-synth eco5 eco5-gds eco5-picks eco5-digest eco5-digest-fault eco5-picture eco5-repeat

$(ECO5)/rtl/patched: $(BUILD)/hash/eco5_rtl.sha256
	@mkdir -p $(ECO5)
	rm -f $(ECO5)/rtl_patch.log
	$(call apply_patches,$(ECO5),rtl,$(ECO5_PATCHED),$(ECO5_RTL_PATCHES))
	touch $@

$(ECO5)/tb/patched: $(BUILD)/hash/eco5_tb.sha256
	@mkdir -p $(ECO5)
	rm -f $(ECO5)/tb_patch.log
	$(call apply_patches,$(ECO5),tb,$(ECO4_TB_PATCHED),$(ECO4_TB_PATCHES))
	touch $@

# Design list: the patched RTL copies and the bench copy, with release 1.4's directed run
eco5-rtl: $(ECO5)/design.json
$(ECO5)/design.json: $(ECO5)/rtl/patched $(ECO5)/tb/patched design.json eco/design_list.py
	python3 eco/design_list.py design.json $@ --copies $(ECO5) $(ECO5_PATCHED) $(ECO4_TB_PATCHED) \
	    --bench-run '$(ECO4_TB_RUNS)'

# Synthesis of the patched RTL with the release's script and settings, the equivalence reference
eco5-synth: $(ECO5)/synth/$(TOP).v
$(ECO5)/synth/$(TOP).v: private RTL = $(ECO5_RTL)
$(ECO5)/synth/$(TOP).v: $(ECO5)/rtl/patched $(BUILD)/hash/eco5_synth.sha256
	@mkdir -p $(@D)
	$(call synthesize,$(ECO5)/synth)

# The spare picks, written once into eco/eco5_picks.txt from release 1.4's netlist and layout, with slow-corner
# slack from the change's own timing script on release 1.4's database. The stage replays the committed file.
ECO5_PICK_ARGS = --release 1.5 --netlist $(ECO4_FINAL).v --def $(ECO4_FINAL).def --spares $(ECO3)/final/eco3.rpt \
    --table doc/spare_groups.csv --liberty $(sort $(ECO4_PICK_LIBERTY))
eco5-picks: $(ECO4_FINAL).odb
	@mkdir -p $(ECO5)/picks
	python3 eco/spare_picks.py $(ECO5_PICK_ARGS) --pins $(ECO5)/picks/points.txt --out /dev/null
	$(LAYOUT_ENV) CAPTURE_SDC=$(CAPTURE_SDC) DB=$(ECO4_FINAL).odb CORNER=slow POINTS=$(ECO5)/picks/points.txt \
	    OUT=$(ECO5)/picks/slack_slow.txt $(call layout,eco/metal_timing.tcl,$(ECO5)/picks/slack_slow.log)
	python3 eco/spare_picks.py $(ECO5_PICK_ARGS) --slack-table $(ECO5)/picks/points.txt $(ECO5)/picks/slack_slow.txt \
	    --blocked eco/spare_blocked.txt --out eco/eco5_picks.txt | tee $(ECO5)/picks/picks.log

# Digest of release 1.4's cells, written once. Release 1.4 changed no cell, so it equals release 1.3's.
eco5-digest: $(ECO4_FINAL).def
	python3 scripts/cell_digest.py $(ECO4_FINAL).def --release 1.4 --write eco/release14_cells.digest

# The change on release 1.4's final database, which must be the one that the digest records
ECO5_ENV = $(LAYOUT_ENV) ECO_NAME=eco5 ECO_OUT=$(ECO5)
eco5: $(ECO5_FINAL).odb
$(ECO5_FINAL).odb $(ECO5_FINAL).def $(ECO5_FINAL).v $(ECO5)/final/eco5.rpt &: $(ECO4_FINAL).odb $(BUILD)/hash/eco5.sha256
	@mkdir -p $(ECO5)/work $(ECO5)/final
	python3 scripts/cell_digest.py $(ECO4_FINAL).def --expect eco/release14_cells.digest | tee $(ECO5)/work/start_digest.txt
	$(ECO5_ENV) ECO_START=$(ECO4_FINAL).odb ECO_PICKS=eco/eco5_picks.txt $(call layout,eco/metal_eco.tcl,$(ECO5)/work/eco5.log)
	python3 eco/changed_nets.py $(ECO5)/work/routed.def $(ECO5)/work/changed_nets.txt $(ECO5)/work/changed.def
	$(ECO5_ENV) ECO_START_DIE=$(ECO4)/final/die_um $(call layout,eco/metal_finish.tcl,$(ECO5)/final/eco5.log)
	python3 scripts/cell_digest.py $(ECO5_FINAL).def --expect eco/release14_cells.digest | tee $(ECO5)/final/cell_digest.txt
	for corner in slow typ fast; do \
	    for when in before after; do \
	        db=$$(if [ $$when = before ]; then echo $(ECO4_FINAL).odb; else echo $(ECO5_FINAL).odb; fi); \
	        $(ECO5_ENV) CAPTURE_SDC=$(CAPTURE_SDC) DB=$$db CORNER=$$corner POINTS=$(ECO5)/work/timing_points.txt \
	            OUT=$(ECO5)/work/timing_$${when}_$$corner.txt $(call layout,eco/metal_timing.tcl,$(ECO5)/work/timing_$${when}_$$corner.log) || exit 1; \
	    done; \
	done
	python3 eco/timing_table.py $(ECO5)/final/eco5.rpt $(ECO5)/work/timing_*_*.txt

# The digest check seen failing: one filler of release 1.4 moved by a site in a copy of its DEF
eco5-digest-fault: $(ECO4_FINAL).def
	@mkdir -p $(ECO5)/fault
	awk '!done && /^    - .* sg13g2_fill_1 \+ (PLACED|FIXED) \(/ { $$7 = $$7 + 480; done = 1 } { print }' $(ECO4_FINAL).def > $(ECO5)/fault/moved_filler.def
	@if python3 scripts/cell_digest.py $(ECO5)/fault/moved_filler.def --expect eco/release14_cells.digest > $(ECO5)/fault/digest.txt; then \
	    echo "cell digest passed on a moved filler"; exit 1; fi
	@cat $(ECO5)/fault/digest.txt

# A second run of the stage from the same start must write the same DEF
eco5-repeat: $(ECO5_FINAL).def
	rm -rf $(ECO5)/repeat
	@mkdir -p $(ECO5)/repeat/work $(ECO5)/repeat/final
	$(LAYOUT_ENV) ECO_NAME=eco5 ECO_OUT=$(ECO5)/repeat ECO_START=$(ECO4_FINAL).odb ECO_PICKS=eco/eco5_picks.txt \
	    $(call layout,eco/metal_eco.tcl,$(ECO5)/repeat/work/eco5.log)
	python3 eco/changed_nets.py $(ECO5)/repeat/work/routed.def $(ECO5)/repeat/work/changed_nets.txt $(ECO5)/repeat/work/changed.def
	$(LAYOUT_ENV) ECO_NAME=eco5 ECO_OUT=$(ECO5)/repeat ECO_START_DIE=$(ECO4)/final/die_um \
	    $(call layout,eco/metal_finish.tcl,$(ECO5)/repeat/final/eco5.log)
	cmp $(ECO5_FINAL).def $(ECO5)/repeat/final/$(TOP).def
	@echo "eco5-repeat: the second run wrote the same DEF, sha256 $$(sha256sum < $(ECO5_FINAL).def | cut -c1-16)"

# GDS: as release 1.4's, with release 1.4's fill on every layer that the change leaves alone
eco5-gds: $(ECO5_FINAL).gds
$(ECO5)/final/$(TOP)_sealed.gds: $(ECO5_FINAL).odb $(BUILD)/hash/eco5_gds.sha256
	$(PYTHON_EXE) scripts/def_to_gds.py $(ECO5_FINAL).def $(ECO5)/final/$(TOP)_cells.gds > $(ECO5)/final/gds.log 2>&1
	$(KIT_KLAYOUT_RUN)/sealring.py -rd width=$$(cat $(ECO5)/final/die_um) -rd height=$$(cat $(ECO5)/final/die_um) \
	    -rd output=$(ECO5)/final/$(TOP)_sealring.gds >> $(ECO5)/final/gds.log 2>&1
	$(PYTHON_EXE) scripts/add_sealring.py $(ECO5)/final/$(TOP)_cells.gds $(ECO5)/final/$(TOP)_sealring.gds $@ >> $(ECO5)/final/gds.log 2>&1
$(ECO5)/final/$(TOP)_metal_fill.gds: $(ECO5)/final/$(TOP)_sealed.gds
	$(KIT_KLAYOUT_RUN)/filler.py -rd output_file=$@ -rd no_activ $< > $(ECO5)/final/metal_fill.log 2>&1
$(ECO5_FINAL).gds: $(ECO5)/final/$(TOP)_metal_fill.gds $(ECO4_FINAL).gds $(ECO5)/final/eco5.rpt
	$(PYTHON_EXE) scripts/dense_fill.py $< $(ECO5)/final/$(TOP)_dense_fill.gds > $(ECO5)/final/fill.log 2>&1
	$(PYTHON_EXE) scripts/eco_fill.py $(ECO5)/final/$(TOP)_dense_fill.gds $(ECO4_FINAL).gds $(ECO5)/final/eco5.rpt $@.new.gds >> $(ECO5)/final/fill.log 2>&1
	mv $@.new.gds $@

# Picture of the used spares and their new wires over the routed chip
eco5-picture: runs/eco5_change.png
runs/eco5_change.png: $(ECO5_FINAL).def $(ECO5)/final/eco5.rpt scripts/change_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO5_FINAL).def REPORT=$(ECO5)/final/eco5.rpt IMAGE=runs/eco5_change.png \
	    openroad -no_init -threads $(NUM_THREADS) -exit scripts/change_picture.tcl > $(ECO5)/final/picture.log 2>&1
