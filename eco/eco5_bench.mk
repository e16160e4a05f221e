# Release 1.5 testbench: the measurement FIFO flush swept against clk, on release 1.4's RTL, which must fail, and on release 1.5's

# Patch lists, models and patched_files come from the release 1.4 testbench
ifndef ECO4_MODELS
$(error eco/eco5_bench.mk needs eco/eco4_bench.mk included ahead of it)
endif

ECO5_BENCH := $(BUILD)/eco5_bench
ECO5_BENCH_RELEASES := 1.4 1.5
ECO5_BENCH_TOP := plr_fifo_flush_tb
ECO5_BENCH_FILE := tb/plr_fifo_flush_tb.sv

.PHONY: eco5-bench

# One release: $(1) its number. The copy holds the patched RTL files, and the list names
# them in place of the repository's.
define eco5_bench_release
$(ECO5_BENCH)/$(1)/files.f: $(ECO4_RTL_PATCHES_$(1)) $(ECO5_BENCH_FILE) design.json $(RTL)
	rm -rf $(ECO5_BENCH)/$(1)
	mkdir -p $(ECO5_BENCH)/$(1)
	for file in $$(call patched_files,$(ECO4_RTL_PATCHES_$(1))); do \
	    mkdir -p $(ECO5_BENCH)/$(1)/$$$$(dirname $$$$file) && cp $$$$file $(ECO5_BENCH)/$(1)/$$$$file || exit 1; \
	done
	for patch in $(ECO4_RTL_PATCHES_$(1)); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO5_BENCH)/$(1) -i $(CURDIR)/$$$$patch >> $(ECO5_BENCH)/$(1)/patch.log || exit 1; \
	done
	for file in $(firstword $(RTL)) $(ECO4_MODELS) $(wordlist 2,$(words $(RTL)),$(RTL)) $(ECO5_BENCH_FILE); do \
	    if [ -f $(ECO5_BENCH)/$(1)/$$$$file ]; then echo $(ECO5_BENCH)/$(1)/$$$$file; else echo $$$$file; fi; \
	done > $$@
endef
$(foreach release,$(ECO5_BENCH_RELEASES),$(eval $(call eco5_bench_release,$(release))))

# Release 1.4 must fail the flush checks on the level or irq alone, with every flush landing where
# the sweep put it and every sweep catching the skew. It predates the empty status rule and holds
# the old level until the flush, so it must break that rule at every phase, yet read STATUS empty
# once its flush has crossed. Release 1.5 must pass.
eco5-bench: $(foreach release,$(ECO5_BENCH_RELEASES),$(ECO5_BENCH)/$(release)/files.f)
	@for release in $(ECO5_BENCH_RELEASES); do \
	    log=$(ECO5_BENCH)/$$release/fifo_flush.log; \
	    start=$$(date +%s); \
	    $(subst {files},$(ECO5_BENCH)/$$release/files.f,$(subst {top},$(ECO5_BENCH_TOP),$(subst {args},,$(check_simulator)))) \
	        > $$log 2>&1; \
	    echo $$? > $(ECO5_BENCH)/$$release/exit; \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    echo "eco5-bench: release $$release: $${verdict:-no verdict}, simulator exit $$(cat $(ECO5_BENCH)/$$release/exit) ($$(( $$(date +%s) - start )) s)"; \
	    if [ "$$(grep -c '^BENCH ' $$log)" != 1 ]; then echo "eco5-bench: release $$release: no single verdict, see $$log"; exit 1; fi; \
	done
	@log14=$(ECO5_BENCH)/1.4/fifo_flush.log; log15=$(ECO5_BENCH)/1.5/fifo_flush.log; \
	count() { value=$$(grep '^BENCH ' $$1 | sed -n "s/.* $$2=\([0-9][0-9]*\).*/\1/p"); echo $${value:-missing}; }; \
	if ! grep -q '^BENCH FAIL' $$log14 || [ "$$(cat $(ECO5_BENCH)/1.4/exit)" = 0 ]; then \
	    echo "eco5-bench: the flush sweep passed on release 1.4"; exit 1; fi; \
	outside=$$(count $$log14 out_of_range); irq=$$(count $$log14 irq); \
	flush=$$(count $$log14 flush); unexercised=$$(count $$log14 unexercised); status=$$(count $$log14 status); \
	phases=$$(count $$log14 phases); empty_phases=$$(count $$log14 empty_phases); empty_status=$$(count $$log14 empty_status); \
	case "$$outside$$irq$$flush$$unexercised$$status$$phases$$empty_phases$$empty_status" in \
	    *missing*) echo "eco5-bench: release 1.4 verdict without its counts, see $$log14"; exit 1;; esac; \
	if [ $$outside = 0 ] && [ $$irq = 0 ]; then echo "eco5-bench: release 1.4 did not fail on the level or irq"; exit 1; fi; \
	if [ $$flush != 0 ] || [ $$unexercised != 0 ] || [ $$status != 0 ]; then \
	    echo "eco5-bench: release 1.4 failed on more than the level and irq, see $$log14"; exit 1; fi; \
	if [ $$empty_phases != $$phases ]; then \
	    echo "eco5-bench: release 1.4 broke the empty status rule at $$empty_phases of $$phases phases, not all, see $$log14"; exit 1; fi; \
	if [ $$empty_status != 0 ]; then \
	    echo "eco5-bench: release 1.4 read STATUS other than empty after its flush, see $$log14"; exit 1; fi; \
	if ! grep -q '^BENCH PASS' $$log15 || [ "$$(cat $(ECO5_BENCH)/1.5/exit)" != 0 ]; then \
	    echo "eco5-bench: the flush sweep failed on release 1.5, see $$log15"; exit 1; fi; \
	echo "eco5-bench: the flush sweep fails on release 1.4 and passes on release 1.5"
