# Release 1.4 testbench: the drops_clear run on release 1.3's RTL, which must fail, and on release 1.4's and 1.5's

ECO4_BENCH := $(BUILD)/eco4_bench
ECO4_BENCH_RELEASES := 1.3 1.4 1.5
ECO4_RTL_PATCHES_1.3 := eco/rtl.patch
ECO4_RTL_PATCHES_1.4 := eco/rtl.patch eco/rtl4.patch
ECO4_RTL_PATCHES_1.5 := eco/rtl.patch eco/rtl4.patch eco/rtl5.patch
ECO4_TB_PATCHES := eco/tb.patch eco/tb4.patch
ECO4_BENCH_RUN := +test=drops_clear

# Files that a list of patches changes, as paths in the repository
patched_files = $(sort $(foreach patch,$(1),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))

# Cell, pad and SRAM models, as the project's own checks take them
ECO4_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO4_MODELS := $(addprefix $(ECO4_KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_io/verilog/sg13g2_io.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v)
ECO4_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco4-bench

# One release: $(1) its number. The copy holds the patched RTL and testbench files, and the list
# names them in place of the repository's. The probe define lets the RTL run deposit into the
# record count, which the sign-off bench may not do.
define eco4_bench_release
$(ECO4_BENCH)/$(1)/files.f: $(ECO4_RTL_PATCHES_$(1)) $(ECO4_TB_PATCHES) design.json $(RTL) $(ECO4_BENCH_FILES)
	rm -rf $(ECO4_BENCH)/$(1)
	mkdir -p $(ECO4_BENCH)/$(1)
	for file in $$(call patched_files,$(ECO4_RTL_PATCHES_$(1)) $(ECO4_TB_PATCHES)); do \
	    mkdir -p $(ECO4_BENCH)/$(1)/$$$$(dirname $$$$file) && cp $$$$file $(ECO4_BENCH)/$(1)/$$$$file || exit 1; \
	done
	for patch in $(ECO4_RTL_PATCHES_$(1)) $(ECO4_TB_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO4_BENCH)/$(1) -i $(CURDIR)/$$$$patch >> $(ECO4_BENCH)/$(1)/patch.log || exit 1; \
	done
	{ echo -DPLR_TB_REGS_PROBE; \
	  for file in $(firstword $(RTL)) $(ECO4_MODELS) $(wordlist 2,$(words $(RTL)),$(RTL)) $(ECO4_BENCH_FILES); do \
	      if [ -f $(ECO4_BENCH)/$(1)/$$$$file ]; then echo $(ECO4_BENCH)/$(1)/$$$$file; else echo $$$$file; fi; \
	  done; } > $$@
endef
$(foreach release,$(ECO4_BENCH_RELEASES),$(eval $(call eco4_bench_release,$(release))))

# Release 1.3 must fail on the DROPS rule and the ID alone, and releases 1.4 and 1.5 must pass with the
# record count's clear at 0xFFFF run, not skipped.
eco4-bench: $(foreach release,$(ECO4_BENCH_RELEASES),$(ECO4_BENCH)/$(release)/files.f)
	@for release in $(ECO4_BENCH_RELEASES); do \
	    log=$(ECO4_BENCH)/$$release/drops_clear.log; \
	    start=$$(date +%s); \
	    $(subst {files},$(ECO4_BENCH)/$$release/files.f,$(subst {top},plr_tb,$(subst {args},$(ECO4_BENCH_RUN),$(check_simulator)))) \
	        > $$log 2>&1 || { echo "eco4-bench: release $$release: simulator exit $$?, see $$log"; exit 1; }; \
	    echo "eco4-bench: release $$release: $$(grep '^BENCH ' $$log | tail -n 1) ($$(( $$(date +%s) - start )) s)"; \
	    grep '^BENCH FAIL .*: ' $$log | sed 's/^/    /'; \
	    grep -q '^BENCH ' $$log || { echo "eco4-bench: release $$release: no verdict, see $$log"; exit 1; }; \
	done
	@log13=$(ECO4_BENCH)/1.3/drops_clear.log; log14=$(ECO4_BENCH)/1.4/drops_clear.log; \
	if ! grep -q '^BENCH FAIL' $$log13; then echo "eco4-bench: drops_clear passed on release 1.3"; exit 1; fi; \
	grep -q 'ID after reset read 504c5201' $$log13 || { echo "eco4-bench: release 1.3 did not fail on ID"; exit 1; }; \
	grep -q 'DROPS cleared' $$log13 || { echo "eco4-bench: release 1.3 did not fail on a DROPS clear"; exit 1; }; \
	if grep '^BENCH FAIL .*: ' $$log13 | grep -v -e ': ID after reset read' -e ': DROPS cleared'; then \
	    echo "eco4-bench: release 1.3 failed on more than the DROPS rule and the ID"; exit 1; fi; \
	if grep -q '^BENCH FAIL' $$log14 || ! grep -q '^BENCH PASS' $$log14; then echo "eco4-bench: drops_clear failed on release 1.4"; exit 1; fi; \
	grep -q 'record drop, from 0xFFFF' $$log14 || { echo "eco4-bench: the record count's clear at 0xFFFF did not run on release 1.4"; exit 1; }; \
	log15=$(ECO4_BENCH)/1.5/drops_clear.log; \
	if grep -q '^BENCH FAIL' $$log15 || ! grep -q '^BENCH PASS' $$log15; then echo "eco4-bench: drops_clear failed on release 1.5"; exit 1; fi; \
	grep -q 'record drop, from 0xFFFF' $$log15 || { echo "eco4-bench: the record count's clear at 0xFFFF did not run on release 1.5"; exit 1; }; \
	echo "eco4-bench: drops_clear fails on release 1.3 and passes on releases 1.4 and 1.5"
