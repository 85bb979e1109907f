# Fulda-ASRC build

DESIGN := asrc
THREADS := 4
BUILD := build
STAGES := $(BUILD)/$(DESIGN)
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

RTL_FILES ?= rtl/asrc_pkg.sv $(filter-out rtl/asrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/asrc_func.sdc
SHIFT_SDC := constraints/asrc_shift.sdc
UNIT_MODULES := asrc_input_capture asrc_history_store asrc_controller asrc_mac_array asrc_coef_store \
  asrc_output_stage asrc_config asrc_clocks asrc_mac_lane

TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
GRADE := $(BUILD)/grade
SLOW_GRADE_LIB := $(abspath $(GRADE)/sky130_fd_sc_hd__ss_100C_1v60_long_life.lib)
FAST_GRADE_LIB := $(abspath $(GRADE)/sky130_fd_sc_hd__ff_n40C_1v95_long_life.lib)
SRAM_GRADE_LIB := $(abspath $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_long_life.lib)
SRAM_GRADE_LEF := $(abspath $(GRADE)/sky130_sram_2kbyte_1rw1r_32x512_8_long_life.lef)

include tools/tools.mk

IF_CHANGED := scripts/if_changed.sh
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) $(LAYOUT_ENV)
FLOW_RESULTS := $(STAGES)/flow/results/sky130hd/$(DESIGN)/base
FLOW_REPORTS := $(STAGES)/flow/reports/sky130hd/$(DESIGN)/base
FLOW_LOGS := $(STAGES)/flow/logs/sky130hd/$(DESIGN)/base
FLOORPLAN_HOOKS := flow/config.mk flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl flow/fastroute.tcl
PLACE_HOOKS := flow/scan_stitch.tcl flow/pins.tcl

.PHONY: grade synth floorplan place ci-flow picture clean-flow

# Long-life grade
grade:
	@$(IF_CHANGED) $(GRADE)/inputs.sha256 flow/grade/long_life.tcl -- tclsh flow/grade/long_life.tcl $(GRADE)

# Synthesis
synth: grade
	@mkdir -p $(STAGES)/synth
	@$(IF_CHANGED) $(STAGES)/synth/inputs.sha256 $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	  $(GRADE)/inputs.sha256 -- $(MAKE) --no-print-directory synth-run

.PHONY: synth-run
synth-run:
	$(call run_synthesis,$(STAGES)/synth/$(DESIGN).v,$(STAGES)/synth)
	python3 scripts/cell_counts.py $(STAGES)/synth/$(DESIGN).v $(SLOW_GRADE_LIB) > $(STAGES)/synth/cell_counts.txt
	cat $(STAGES)/synth/cell_counts.txt

# Layout through floorplan and through detailed placement
# Each stage is run afresh when the content of its inputs changes.
floorplan: synth
	@$(IF_CHANGED) $(STAGES)/floorplan/inputs.sha256 $(STAGES)/synth/inputs.sha256 $(FUNC_SDC) \
	  $(FLOORPLAN_HOOKS) -- $(MAKE) --no-print-directory floorplan-run

.PHONY: floorplan-run
floorplan-run:
	rm -rf $(STAGES)/flow
	$(FLOW) floorplan
	$(MAKE) --no-print-directory stage-copy STAGE=floorplan ODB=2_floorplan.odb

place: floorplan
	@$(IF_CHANGED) $(STAGES)/place/inputs.sha256 $(STAGES)/floorplan/inputs.sha256 $(PLACE_HOOKS) \
	  -- $(MAKE) --no-print-directory place-run

.PHONY: place-run
place-run:
	$(FLOW) place
	$(MAKE) --no-print-directory stage-copy STAGE=global_place ODB=3_3_place_gp.odb
	$(MAKE) --no-print-directory stage-copy STAGE=place ODB=3_place.odb
	$(MAKE) --no-print-directory picture

.PHONY: stage-copy
stage-copy:
	mkdir -p $(STAGES)/$(STAGE)
	cp $(FLOW_RESULTS)/$(ODB) $(STAGES)/$(STAGE)/$(DESIGN).odb
	STAGE_ODB=$(STAGES)/$(STAGE)/$(DESIGN).odb STAGE_DEF=$(STAGES)/$(STAGE)/$(DESIGN).def \
	  $(LAYOUT_EXE) -exit flow/write_def.tcl > $(STAGES)/$(STAGE)/write_def.log 2>&1

picture:
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_GRADE_LEF) \
	  PICTURE_DEF=$(STAGES)/place/$(DESIGN).def PICTURE_PNG=runs/asrc_placed.png \
	  $(PICTURE_EXE) -no_init -exit flow/layout_picture.tcl > $(STAGES)/place/picture.log 2>&1

# CI: through global placement, then the flow and floorplan checks
ci-flow: floorplan
	$(FLOW) 3_3_place_gp
	$(MAKE) --no-print-directory stage-copy STAGE=global_place ODB=3_3_place_gp.odb
	$(MAKE) --no-print-directory check-flow STAGE=global_place

# Checks on a stage's database; each exits non-zero on a fault
.PHONY: check-flow
check-flow:
	STAGE_ODB=$(STAGES)/floorplan/$(DESIGN).odb LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" SDC= CHECKS=grid \
	  $(LAYOUT_EXE) -exit scripts/check_flow.tcl > $(STAGES)/floorplan/check_grid.log 2>&1 \
	  || { tail -20 $(STAGES)/floorplan/check_grid.log; exit 1; }
	tail -1 $(STAGES)/floorplan/check_grid.log
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  STAGE_ODB=$(STAGES)/$(STAGE)/$(DESIGN).odb LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" SDC=$$sdc \
	    CHECKS="constraints macros supplies" \
	    $(LAYOUT_EXE) -exit scripts/check_flow.tcl > $(STAGES)/$(STAGE)/check_flow_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -20 $(STAGES)/$(STAGE)/check_flow_$$(basename $$sdc .sdc).log; exit 1; }; \
	  tail -1 $(STAGES)/$(STAGE)/check_flow_$$(basename $$sdc .sdc).log; \
	done
	STAGE_ODB=$(STAGES)/$(STAGE)/$(DESIGN).odb FLOW_CONFIG=flow/config.mk REPORT=$(STAGES)/$(STAGE)/floorplan_check.txt \
	  $(LAYOUT_EXE) -exit scripts/check_floorplan.tcl > $(STAGES)/$(STAGE)/check_floorplan.log 2>&1 \
	  || { tail -20 $(STAGES)/$(STAGE)/check_floorplan.log; exit 1; }
	tail -1 $(STAGES)/$(STAGE)/check_floorplan.log

# Timing of the placed design at the slow corner
.PHONY: place-timing
place-timing:
	STAGE_ODB=$(STAGES)/place/$(DESIGN).odb LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" SDC=$(FUNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_EXE) -exit flow/report_timing.tcl > $(STAGES)/place/timing_slow.txt 2>&1

clean-flow:
	rm -rf $(STAGES)/flow $(STAGES)/floorplan $(STAGES)/global_place $(STAGES)/place
