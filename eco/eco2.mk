# Release 1.2: release 1.1's patched RTL with its own testbench copy and design list

ECO2 := $(BUILD)/eco2

# Testbench patches, applied in order to one copy
ECO2_TB_PATCHES := $(ECO_TB_PATCH)
ECO2_TB_PATCHED := $(sort $(foreach patch,$(ECO2_TB_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO2_TB_RUNS := $(ECO_TB_RUNS)
HASH_eco2_tb := $(ECO2_TB_PATCHES) $(ECO2_TB_PATCHED)
HASH_TEXT_eco2_tb := $(ECO2_TB_PATCHED)

.PHONY: eco2-rtl

$(ECO2)/tb/patched: $(BUILD)/hash/eco2_tb.sha256
	rm -rf $(ECO2)/tb $(ECO2)/tb_patch.log
	for file in $(ECO2_TB_PATCHED); do mkdir -p $(ECO2)/$$(dirname $$file) && cp $$file $(ECO2)/$$file; done
	for patch in $(ECO2_TB_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2) -i $(CURDIR)/$$patch >> $(ECO2)/tb_patch.log || exit 1; \
	done
	touch $@

# Design list: the RTL names release 1.1's patched copies, the bench this release's copy
eco2-rtl: $(ECO2)/design.json
$(ECO2)/design.json: $(ECO)/rtl/patched $(ECO2)/tb/patched design.json eco/design_list.py
	python3 eco/design_list.py design.json $(ECO2)/rtl.json --copies $(ECO) $(ECO_PATCHED)
	python3 eco/design_list.py $(ECO2)/rtl.json $@ --copies $(ECO2) $(ECO2_TB_PATCHED) --bench-run '$(ECO2_TB_RUNS)'
