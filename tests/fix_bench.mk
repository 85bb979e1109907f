# Fix bench: the failing cases of the faults that releases 2.1 and 2.2 fix,
# on the RTL and its netlists, and on release 2.1's RTL, where the cases of
# 2.2's fixes must fail

FIX_BENCH_CONFIG ?= signoff/asrc.toml
FIX_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
FIX_LAYOUT_NETLIST ?= $(LAYOUT_NETLIST)

# Runs that the configuration leaves out (plusargs of each run, separated by
# ';'). These move a counter inside the design by deposit, which the
# sign-off's mutants cannot build against their flattened copy, or run for
# 170 ms of core time.
FIX_BENCH_MORE ?= +test=r16_long_stop +limit_ns=1500000;+test=r16_restart_short +limit_ns=2500000;\
  +test=r16_idle_wake +limit_ns=2500000;+test=r18_lost_reference +limit_ns=1000000;\
  +test=i2_long_stop_fill +limit_ns=200000000

# Runs that stay failing on the RTL, each a row fix_bench:RUN of
# signoff/pending with its reason
FIX_BENCH_MISSES ?= $(shell sed -n 's/^fix_bench:\([^[:space:]]*\).*/\1/p' signoff/pending)

FIX_BENCH = SIMULATE=$(SIMULATE) FIX_BENCH_MISSES="$(FIX_BENCH_MISSES)" tests/fix_bench.sh

.PHONY: check-fix-bench check-fix-bench-rtl fix-bench-release-2-1 release-2-1-rtl fix-bench-release-2-2 release-2-2-rtl

# Runs on the RTL alone: a copy of the design at LANES = 4, and core time
# moved by 2^44 cycles and more, which a netlist deposit cannot reach
FIX_BENCH_RTL_MORE ?= +test=i3_lanes4_short_frame +lanes=4 +limit_ns=2000000;\
  +test=i8_lost_reference_long +limit_ns=1000000;+test=r32_start_late_frame_lanes4 +lanes=4 +limit_ns=50000000

check-fix-bench-rtl:
	FIX_BENCH_MORE="$(FIX_BENCH_MORE);$(FIX_BENCH_RTL_MORE)" $(FIX_BENCH) $(CHECKS)/fix_bench "$(KIT_MODELS)" $(SRAM_MODEL) \
	  $(FIX_BENCH_CONFIG) -- "rtl=$(RTL_FILES)"

check-fix-bench: synth layout-netlist
	$(MAKE) --no-print-directory check-fix-bench-rtl
	FIX_BENCH_MORE="$(FIX_BENCH_MORE)" $(FIX_BENCH) $(CHECKS)/fix_bench "$(KIT_MODELS)" $(SRAM_MODEL) $(FIX_BENCH_CONFIG) -- \
	  "synth=$(FIX_SYNTH_NETLIST)" "layout=$(FIX_LAYOUT_NETLIST)"

# Release 2.1's RTL: rtl/ of its release build with its fixes patched in.
# It needs the repository's history.
RELEASE_2_1_COMMIT := b2f7952
RELEASE_2_1_RTL := $(BUILD)/release_2_1/rtl
RELEASE_2_1_RTL_FILES = $(RELEASE_2_1_RTL)/asrc_pkg.sv \
  $(filter-out $(RELEASE_2_1_RTL)/asrc_pkg.sv,$(sort $(wildcard $(RELEASE_2_1_RTL)/*.sv)))
release-2-1-rtl:
	rm -rf $(BUILD)/release_2_1 && mkdir -p $(BUILD)/release_2_1
	git archive $(RELEASE_2_1_COMMIT) rtl eco/fixes.patch | tar -x -C $(BUILD)/release_2_1
	cd $(BUILD)/release_2_1 && patch -s -p1 --no-backup-if-mismatch < eco/fixes.patch

# Every run of 2.2's fixes must fail on release 2.1's RTL; the verdicts and
# traces are kept in fix_bench_2_1/ for the run record. Core time there is
# 32 bits, without the top bits that the bench's deposits move in 2.2.
FIX_BENCH_2_2_RUNS ?= i1_early_channel0 i2_long_stop_fill i3_lanes4_short_frame i3_half_frame_limit \
  i4_loop_lost_frame i5_reenter_stopped i6_loop_error_reset_power i6_loop_error_reset_core i7_enable_cut \
  r18_lost_reference i8_lost_reference_long
fix-bench-release-2-1: release-2-1-rtl
	$(if $(FIX_BENCH_2_2_RUNS),,$(error FIX_BENCH_2_2_RUNS must name the runs of release 2.2's fixes))
	FIX_BENCH_EXPECT=fail FIX_BENCH_DEFINES=FIX_BENCH_CORE_TIME_32 FIX_BENCH_RUNS="$(FIX_BENCH_2_2_RUNS)" FIX_BENCH_MORE="$(FIX_BENCH_MORE);$(FIX_BENCH_RTL_MORE)" $(FIX_BENCH) $(CHECKS)/fix_bench_2_1 "$(KIT_MODELS)" \
	  $(SRAM_MODEL) $(FIX_BENCH_CONFIG) -- "rtl=$(RELEASE_2_1_RTL_FILES)"

# Release 2.2's RTL: rtl/ of its release build as it stands
RELEASE_2_2_COMMIT := a9b2318
RELEASE_2_2_RTL := $(BUILD)/release_2_2/rtl
RELEASE_2_2_RTL_FILES = $(RELEASE_2_2_RTL)/asrc_pkg.sv \
  $(filter-out $(RELEASE_2_2_RTL)/asrc_pkg.sv,$(sort $(wildcard $(RELEASE_2_2_RTL)/*.sv)))
release-2-2-rtl:
	rm -rf $(BUILD)/release_2_2 && mkdir -p $(BUILD)/release_2_2
	git archive $(RELEASE_2_2_COMMIT) rtl | tar -x -C $(BUILD)/release_2_2

# Every run of the faults fixed since release 2.2 must fail on its RTL; the
# verdicts and traces are kept in fix_bench_2_2/ for the run record. The
# restart after a clock stop (r32_clock_stop_restart) plays on 2.2's RTL, so
# it is not among them.
FIX_BENCH_SINCE_2_2_RUNS ?= r32_start_late_frame r32_start_late_frame_lanes4
fix-bench-release-2-2: release-2-2-rtl
	$(if $(FIX_BENCH_SINCE_2_2_RUNS),,$(error FIX_BENCH_SINCE_2_2_RUNS must name the runs of the faults fixed since release 2.2))
	FIX_BENCH_EXPECT=fail FIX_BENCH_RUNS="$(FIX_BENCH_SINCE_2_2_RUNS)" FIX_BENCH_MORE="$(FIX_BENCH_MORE);$(FIX_BENCH_RTL_MORE)" $(FIX_BENCH) $(CHECKS)/fix_bench_2_2 "$(KIT_MODELS)" \
	  $(SRAM_MODEL) $(FIX_BENCH_CONFIG) -- "rtl=$(RELEASE_2_2_RTL_FILES)"
