# Fix bench: the failing cases of release 2.0's faults, on the fixed RTL and
# its netlists, and on release 2.0's RTL, where they must fail

FIX_BENCH_CONFIG ?= signoff/asrc_fix_eco.toml
FIX_BENCH_JSON ?= eco/asrc_fix_eco.json
FIX_CHECK_RTL_FILES ?= $(if $(wildcard $(FIX_BENCH_JSON)),$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FIX_BENCH_JSON)))
FIX_SYNTH_NETLIST ?= $(STAGES)/fix_eco/synth/$(DESIGN).v
FIX_LAYOUT_NETLIST ?= $(LAYOUT_NETLIST)

# Runs that the configuration leaves out (plusargs of each run, separated by
# ';'). These move a counter inside the design by deposit, which the
# sign-off's mutants cannot build against their flattened copy, and R18's
# fix waits for a base-layer build.
FIX_BENCH_MORE ?= +test=r16_long_stop +limit_ns=1500000;+test=r16_restart_short +limit_ns=2500000;\
  +test=r16_idle_wake +limit_ns=2500000;+test=r18_lost_reference +limit_ns=1000000

# Release 2.0 sees the core in reset at the clk_cfg edge after the toggles
# clear when the first clk_core edge after the fall is a clk_cfg edge, so
# that run of the pair passes there and stands as its control.
FIX_BENCH_2_0_CONTROL ?= r15_sticky_reset_phase0

# Runs that stay failing on the fixed RTL, each a row fix_bench:RUN of
# signoff/pending with its reason
FIX_BENCH_MISSES ?= $(shell sed -n 's/^fix_bench:\([^[:space:]]*\).*/\1/p' signoff/pending)

FIX_BENCH = SIMULATE=$(SIMULATE) FIX_BENCH_MORE="$(FIX_BENCH_MORE)" FIX_BENCH_MISSES="$(FIX_BENCH_MISSES)" tests/fix_bench.sh

.PHONY: check-fix-bench check-fix-bench-rtl fix-bench-release-2-0

check-fix-bench-rtl: fix-rtl
	@test -n "$(FIX_CHECK_RTL_FILES)" || { echo "FAIL: no fixed RTL; $(FIX_BENCH_JSON) lists its files"; exit 1; }
	$(FIX_BENCH) $(CHECKS)/fix_bench "$(KIT_MODELS)" $(SRAM_MODEL) $(FIX_BENCH_CONFIG) -- "rtl=$(FIX_CHECK_RTL_FILES)"

check-fix-bench: fix-synth layout-netlist
	@test -n "$(FIX_CHECK_RTL_FILES)" || { echo "FAIL: no fixed RTL; $(FIX_BENCH_JSON) lists its files"; exit 1; }
	$(FIX_BENCH) $(CHECKS)/fix_bench "$(KIT_MODELS)" $(SRAM_MODEL) $(FIX_BENCH_CONFIG) -- "rtl=$(FIX_CHECK_RTL_FILES)" \
	  "synth=$(FIX_SYNTH_NETLIST)" "layout=$(FIX_LAYOUT_NETLIST)"

# Every run must fail on rtl/, its control aside; the verdicts and traces are
# kept in fix_bench_2_0/ for the run record.
fix-bench-release-2-0:
	FIX_BENCH_EXPECT=fail FIX_BENCH_CONTROL="$(FIX_BENCH_2_0_CONTROL)" $(FIX_BENCH) $(CHECKS)/fix_bench_2_0 "$(KIT_MODELS)" \
	  $(SRAM_MODEL) $(FIX_BENCH_CONFIG) -- "rtl=$(RTL_FILES)"

# Every run on the RTL with the deferred patch too, where no miss is left
FIX_DEFERRED_RTL_FILES = $(FIX_DEFERRED_RTL)/asrc_pkg.sv \
  $(filter-out $(FIX_DEFERRED_RTL)/asrc_pkg.sv,$(sort $(wildcard $(FIX_DEFERRED_RTL)/*.sv)))
.PHONY: check-fix-bench-deferred
check-fix-bench-deferred: FIX_BENCH_MISSES :=
check-fix-bench-deferred: fix-deferred-rtl
	$(FIX_BENCH) $(CHECKS)/fix_bench_deferred "$(KIT_MODELS)" $(SRAM_MODEL) $(FIX_BENCH_CONFIG) \
	  -- "deferred=$(FIX_DEFERRED_RTL_FILES)"
