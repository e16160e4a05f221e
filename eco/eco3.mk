# Release 1.3: spare cell groups by ECO on release 1.2's final database, which is release 1.1's layout

ECO3 := $(BUILD)/eco3
ECO3_FINAL := $(ECO3)/final/$(TOP)
ECO3_ENV = $(LAYOUT_ENV) ECO3=$(ECO3) ECO3_START=$(ECO_FINAL).odb

HASH_eco3 := eco/eco3.tcl eco/spare_procs.tcl eco/spare_settings.tcl eco/edit_procs.tcl $(FLOW_CORNERS)

.PHONY: eco3 eco3-plan eco3-gds eco3-picture

# The grid alone: groups kept, moved and dropped, with nothing edited
eco3-plan: $(ECO3)/final/spare_plan.rpt
$(ECO3)/final/spare_plan.rpt: $(ECO_FINAL).odb $(BUILD)/hash/eco3.sha256
	@mkdir -p $(@D)
	$(ECO3_ENV) SPARE_PLAN=1 $(call layout,eco/eco3.tcl,$(ECO3)/final/spare_plan.log)

# Spares, ties, their routes and the fill, on release 1.2's final database
eco3: $(ECO3_FINAL).odb
$(ECO3_FINAL).odb $(ECO3_FINAL).def $(ECO3_FINAL).v $(ECO3)/final/eco3.rpt &: $(ECO_FINAL).odb $(BUILD)/hash/eco3.sha256
	@mkdir -p $(@D)
	$(ECO3_ENV) $(call layout,eco/eco3.tcl,$(ECO3)/final/eco3.log)

# GDS by the release's steps
eco3-gds: $(ECO3_FINAL).gds
$(eval $(call gds_rules,$(ECO3)/final,$(ECO3_FINAL).odb))

# Pictures of the groups over the routed chip, and of one group with its tie net
SPARE_PICTURE_GROUP ?= x05_y06
eco3-picture: runs/eco3_spares.png
runs/eco3_spares.png runs/eco3_group.png &: $(ECO3_FINAL).def scripts/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO3_FINAL).def GROUP=$(SPARE_PICTURE_GROUP) OUT=runs \
	    openroad -no_init -threads $(NUM_THREADS) -exit scripts/spare_picture.tcl > $(ECO3)/final/picture.log 2>&1

# The plan's figures for the spares: ECO wire delay, leakage and area from the kit's Liberty, and the worst setup
# slack of each unit on release 1.2's routed layout with its sign-off run's slow-corner parasitics
.PHONY: spare-budget
spare-budget:
	@mkdir -p $(ECO3)/budget
	python3 scripts/spare_budget.py 150 300 800 > $(ECO3)/budget/spare_budget.txt
	DEF=$(ECO_FINAL).def SPEF=$(SIGNOFF_OUT)/eco2_full/parasitics/slow_1p08V_125C.spef SDC=$(FUNC_SDC) \
	    openroad -no_init -threads $(NUM_THREADS) -exit scripts/unit_slack.tcl > $(ECO3)/budget/unit_slack.log 2>&1
	grep -q '^UNIT SLACK DONE' $(ECO3)/budget/unit_slack.log

# Where the groups stand and which release used each spare, for the integration notes
.PHONY: spare-table
spare-table: doc/spare_groups.csv
doc/spare_groups.csv: $(ECO3)/final/eco3.rpt scripts/spare_table.py eco/eco4_picks.txt eco/eco5_picks.txt
	python3 scripts/spare_table.py $< --used 1.4=eco/eco4_picks.txt 1.5=eco/eco5_picks.txt --out $@
