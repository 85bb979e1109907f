# Team tools: synthesis by gatesyn, layout by laypnr under the stock flow,
# equivalence by eqcheck

SYNTH_TOOL := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr

# Synthesis
# gatesyn runs a Tcl script; its settings come from the environment.
define run_synthesis
	SYNTH_TOP=$(DESIGN) \
	SYNTH_FILES="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(SRAM_GRADE_LEF)" \
	SYNTH_KEEP_MODULES="$(UNIT_MODULES)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(abspath $(1)) \
	SYNTH_REPORTS=$(abspath $(2)) \
	$(SYNTH_TOOL) --run-record $(abspath $(2))/run.json tools/synth.tcl > $(abspath $(2))/synth.log 2>&1
endef

# Layout
# The stock flow runs on laypnr in place of openroad; pictures come from
# openroad, since laypnr draws none.
# Its tree builder spends skew on timing unless -useful_skew 0 forbids it,
# and aims at the clock-path transition limit unless -max_slew sets a
# sharper edge. The leaves aim at 0.2 ns and stop at 0.25 ns at the slow
# corner, which keeps clock pins under 0.15 ns at the typical one.
# The hooks in flow/ call the procedures of layout_commands.tcl where a step
# needs laypnr's own commands.
LAYOUT_COMMANDS := $(abspath tools/layout_commands.tcl)
LAYOUT_ENV := OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_COMMANDS=$(LAYOUT_COMMANDS) \
  'CLOCK_TREE_OPTIONS=-max_skew 0.4 -useful_skew 0 -max_slew 0.2 -max_sink_slew 0.25'

# Simulation
# Poppy runs the checks' benches in four states from an unknown start.
SIMULATE := tools/simulate.sh

# Equivalence
# eqcheck proves a stage's netlist against a reference that gatesyn writes
# from the RTL, guided by the stages and hints of synthesis. The scan
# enable and test mode are held at 0, and the scan outputs are cut.
EQUIV_EXE := eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET := 300
define run_equivalence
	STAGE_ODB=$(1) \
	EQUIV_DIR=$(2) \
	EQUIV_TOP=$(DESIGN) \
	EQUIV_FILES="$(RTL_FILES)" \
	EQUIV_LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" \
	EQUIV_BOXES=sky130_sram_2kbyte_1rw1r_32x512_8 \
	EQUIV_HINTS=$(STAGES)/synth/hints \
	EQUIV_CLOCKS="clk_core clk_ain" \
	EQUIV_HOLD="scan_en test_mode" \
	EQUIV_CUT_PORTS=scan_out \
	EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) \
	EQUIV_EXE=$(EQUIV_EXE) \
	SYNTH_TOOL=$(SYNTH_TOOL) \
	LAYOUT_EXE=$(LAYOUT_EXE) \
	bash tools/equiv.sh
endef
