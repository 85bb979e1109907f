# Team tools: synthesis by gatesyn, layout by laypnr under the stock flow

SYNTH_TOOL := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
PICTURE_EXE := openroad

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
LAYOUT_ENV := OPENROAD_EXE=$(LAYOUT_EXE)
