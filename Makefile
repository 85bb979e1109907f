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
  asrc_output_stage asrc_config asrc_clocks asrc_mac_lane asrc_time_isolation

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
PLACE_HOOKS := flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tsv flow/pins.tcl flow/pins_release_1_0.tsv
CTS_HOOKS := flow/config_cts.mk flow/clock_entry.tcl flow/post_cts.tcl tools/tools.mk
GLOBAL_ROUTE_HOOKS := flow/config_route.mk flow/global_route.tcl flow/fastroute.tcl flow/grade/clock_rule.tcl \
  flow/global_route_repair.tcl flow/port_skew.tcl tools/layout_commands.tcl
ROUTE_HOOKS := flow/config_eco.mk flow/route_clock_root.tcl flow/eco.tcl flow/clock_clearance.tcl flow/clock_widen.tcl \
  tools/layout_commands.tcl
FINAL_HOOKS := flow/config_final.mk flow/gds_tech.py flow/gds_pins.py
FINAL := $(STAGES)/final

.PHONY: grade synth floorplan place cts global-route route final signoff ci-flow clean-flow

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

.PHONY: stage-copy
stage-copy:
	mkdir -p $(STAGES)/$(STAGE)
	cp $(FLOW_RESULTS)/$(ODB) $(STAGES)/$(STAGE)/$(DESIGN).odb
	STAGE_ODB=$(STAGES)/$(STAGE)/$(DESIGN).odb STAGE_DEF=$(STAGES)/$(STAGE)/$(DESIGN).def \
	  $(LAYOUT_EXE) -exit flow/write_def.tcl > $(STAGES)/$(STAGE)/write_def.log 2>&1

# Clock tree, with timing repair behind it
cts: place
	@$(IF_CHANGED) $(STAGES)/cts/inputs.sha256 $(STAGES)/place/inputs.sha256 $(FUNC_SDC) $(CTS_HOOKS) \
	  -- $(MAKE) --no-print-directory cts-run

.PHONY: cts-run
cts-run:
	$(FLOW) do-cts
	$(MAKE) --no-print-directory stage-copy STAGE=cts ODB=4_cts.odb
	$(MAKE) --no-print-directory stage-timing STAGE=cts

# Global routing with repair and antennas, then detailed routing and fill cells
global-route: cts
	@$(IF_CHANGED) $(STAGES)/global_route/inputs.sha256 $(STAGES)/cts/inputs.sha256 $(GLOBAL_ROUTE_HOOKS) \
	  -- $(MAKE) --no-print-directory global-route-run

.PHONY: global-route-run
global-route-run:
	$(FLOW) do-5_1_grt
	$(MAKE) --no-print-directory stage-copy STAGE=global_route ODB=5_1_grt.odb
	$(MAKE) --no-print-directory stage-timing STAGE=global_route

route: global-route
	@$(IF_CHANGED) $(STAGES)/route/inputs.sha256 $(STAGES)/global_route/inputs.sha256 $(ROUTE_HOOKS) \
	  -- $(MAKE) --no-print-directory route-run

.PHONY: route-run
route-run:
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory stage-copy STAGE=route ODB=5_route.odb

# Metal fill, final report and the GDS
# The stream takes a copy of the kit's technology with the fill layers
# mapped, and the pins are then copied to the drawing datatype.
final: route
	@$(IF_CHANGED) $(FINAL)/inputs.sha256 $(STAGES)/route/inputs.sha256 $(FINAL_HOOKS) \
	  -- $(MAKE) --no-print-directory final-run

.PHONY: final-run
final-run:
	mkdir -p $(FINAL)
	$(PYTHON_EXE) flow/gds_tech.py $(PLATFORM_DIR)/sky130hd.lyt $(abspath $(FINAL))/sky130hd_fill.lyt
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW) KLAYOUT_TECH_FILE=$(abspath $(FINAL))/sky130hd_fill.lyt do-gds
	$(MAKE) --no-print-directory stage-copy STAGE=final ODB=6_final.odb
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds $(DESIGN)

# The layout, configuration and RTL that the sign-off, the checks and the
# hand-off views read
LAYOUT := $(FINAL)
SIGNOFF_CONFIG := $(DESIGN)
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_CONFIG)
CHECK_RTL := rtl
CHECK_RTL_FILES := $(RTL_FILES)
CHECK_SYNTH := synth

# Pictures of the signed-off layout: the block by unit and the root clock nets
.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/layout_pictures.py units $(LAYOUT)/$(DESIGN).def $(TECH_LEF) $(CELL_LEF) $(SRAM_GRADE_LEF) \
	  runs/asrc_units.png
	$(PYTHON_EXE) scripts/layout_pictures.py clock $(LAYOUT)/$(DESIGN).def $(LAYOUT)/$(DESIGN).gds $(TECH_LEF) \
	  runs/asrc_clock.png

# Root clock nets of a routed layout: met3 and met4 only, at double width
# (from the DEF), and at double spacing to every other shape on the layer
# (measured on the GDS, fill included, and against the SRAMs' obstructions).
# The other nets of the root rule, the port-skew nets, are held to its width
# and spacing on met3 and met4.
# Each root net's longest single-width run into a pin is set against that
# of the net with the same driver in release 1.3's layout.
# DEF and GDS name the layout; both default to the sign-off's.
DEF ?= $(LAYOUT)/$(DESIGN).def
GDS ?= $(basename $(DEF)).gds
PIN_ACCESS_EARLIER := runs/2026-12-22_release_1_3_pin_access.txt
.PHONY: clock-route-report
clock-route-report:
	$(PYTHON_EXE) scripts/clock_route_report.py --against $(PIN_ACCESS_EARLIER) $(DEF) $(GDS) $(TECH_LEF) $(SRAM_GRADE_LEF) \
	  > $(dir $(DEF))clock_route_report.txt || { cat $(dir $(DEF))clock_route_report.txt; exit 1; }
	cat $(dir $(DEF))clock_route_report.txt

# The report must flag a root clock wire moved to met2 in a copy of the DEF,
# a fill shape and a signal wire moved beside root nets in a copy of the
# GDS, a signal wire moved beside a port-skew net in another, and a root
# net's pin-access run drawn 1.1 um long in another copy of the DEF; it
# compares with the layout's own report.
.PHONY: clock-route-fault
clock-route-fault:
	@test -f $(dir $(DEF))clock_route_report.txt || { echo "FAIL: no clock-route report of $(DEF)"; exit 1; }
	PYTHON_EXE=$(PYTHON_EXE) $(PYTHON_EXE) scripts/clock_route_fault.py $(dir $(DEF))clock_route_report.txt \
	  $(DEF) $(GDS) $(TECH_LEF) $(SRAM_GRADE_LEF) $(BUILD)/clock_route_fault

# Sign-off of the routed design, then the project's own checks
# Four jobs keep a whole run of this size within about 24 GB.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS ?=
signoff: final
	signoff run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory -k checks || status=1; \
	  $(MAKE) --no-print-directory clock-route-report || status=1; \
	  $(MAKE) --no-print-directory clock-route-fault || status=1; \
	  $(MAKE) --no-print-directory -k check-clock-slew power-breakdown scan-enable-timing || status=1; \
	  exit $$status

# Clock-network transitions against the grade's 0.40 ns at each corner, on
# the sign-off's parasitics. It stands in for the sign-off, whose electrical
# check holds the pins of a propagated clock tree to the data limit only.
CLOCK_SLEW_LIMIT := 0.40
CLOCK_SLEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: check-clock-slew $(addprefix check-clock-slew-,$(CLOCK_SLEW_CORNERS))
check-clock-slew: $(addprefix check-clock-slew-,$(CLOCK_SLEW_CORNERS))

$(addprefix check-clock-slew-,$(CLOCK_SLEW_CORNERS)): check-clock-slew-%:
	@mkdir -p $(CHECKS)/clock_slew
	STAGE_ODB=$(LAYOUT)/$(DESIGN).odb LIBS="$(LIBS_$*)" SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef SDC=$(FUNC_SDC) \
	  SIGNOFF_ROLE=$(ROLE_$*) SIGNOFF_CORNER=$* CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  $(LAYOUT_EXE) -exit scripts/check_clock_slew.tcl > $(CHECKS)/clock_slew/$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_slew/$*.log; exit 1; }
	@grep "^clock-network pins" $(CHECKS)/clock_slew/$*.log | sed 's/^/$*: /'
	@grep -q "over $(CLOCK_SLEW_LIMIT) ns: 0$$" $(CHECKS)/clock_slew/$*.log \
	  || { grep "^OVER" $(CHECKS)/clock_slew/$*.log | head -5; echo "FAIL: clock-network transitions over $(CLOCK_SLEW_LIMIT) ns at $*"; exit 1; }

# Clock insertion and skew by clock and by root-gate tree at each corner, on
# the latest layout stage or CLOCK_TREE_STAGE. It reads the sign-off's
# parasitics where a run left them, else it estimates the wires from the
# stage's global routes, or from placement before routing.
CLOCK_TREE_STAGE ?= $(LAYOUT_STAGE)
CLOCK_TREE_SPEF_DIR ?= $(if $(SIGNOFF_OUT),$(wildcard $(SIGNOFF_OUT)/parasitics))
.PHONY: clock-tree-report $(addprefix clock-tree-report-,$(CLOCK_SLEW_CORNERS))
clock-tree-report: $(addprefix clock-tree-report-,$(CLOCK_SLEW_CORNERS))

$(addprefix clock-tree-report-,$(CLOCK_SLEW_CORNERS)): clock-tree-report-%:
	@test -n "$(CLOCK_TREE_STAGE)" || { echo "FAIL: no layout stage to report"; exit 1; }
	@mkdir -p $(CHECKS)/clock_tree
	STAGE_ODB=$(STAGES)/$(CLOCK_TREE_STAGE)/$(DESIGN).odb LIBS="$(LIBS_$*)" SDC=$(FUNC_SDC) \
	  SPEF=$(if $(CLOCK_TREE_SPEF_DIR),$(CLOCK_TREE_SPEF_DIR)/$*.spef) PLATFORM_DIR=$(PLATFORM_DIR) \
	  ESTIMATE=$(if $(filter place cts,$(CLOCK_TREE_STAGE)),-placement,-global_routing) \
	  SIGNOFF_ROLE=$(ROLE_$*) SIGNOFF_CORNER=$* \
	  $(LAYOUT_EXE) -exit scripts/clock_tree_report.tcl > $(CHECKS)/clock_tree/$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/clock_tree/$*.log; echo "FAIL: clock tree report at $*"; exit 1; }
	@sed -n '/^clock tree report/,$$p' $(CHECKS)/clock_tree/$*.log | grep -v "^macro clock pin"

# Sign-off holds scan_en by case analysis in both modes, so its tree to the
# scan-mux selects is timed here: the shift constraints with scan_en free,
# on the sign-off's parasitics at the slow and fast corners.
.PHONY: scan-enable-timing
scan-enable-timing:
	@mkdir -p $(CHECKS)/scan_enable
	STAGE_ODB=$(LAYOUT)/$(DESIGN).odb LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" \
	  SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef SDC=$(SHIFT_SDC) PATH_DELAY=max \
	  $(LAYOUT_EXE) -exit scripts/scan_enable_timing.tcl > $(CHECKS)/scan_enable/ss_100C_1v60.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_enable/ss_100C_1v60.log; exit 1; }
	STAGE_ODB=$(LAYOUT)/$(DESIGN).odb LIBS="$(FAST_GRADE_LIB) $(SRAM_GRADE_LIB)" \
	  SPEF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef SDC=$(SHIFT_SDC) PATH_DELAY=min \
	  $(LAYOUT_EXE) -exit scripts/scan_enable_timing.tcl > $(CHECKS)/scan_enable/ff_n40C_1v95.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_enable/ff_n40C_1v95.log; exit 1; }
	grep -h "^scan_en:" $(CHECKS)/scan_enable/ss_100C_1v60.log $(CHECKS)/scan_enable/ff_n40C_1v95.log \
	  | tee $(CHECKS)/scan_enable/summary.txt

# Timing of a stage's database behind the tree: setup at the slow corner, hold at the fast one
.PHONY: stage-timing
stage-timing:
	STAGE_ODB=$(STAGES)/$(STAGE)/$(DESIGN).odb LIBS="$(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)" SDC=$(FUNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) TREE=1 $(LAYOUT_EXE) -exit flow/report_timing.tcl > $(STAGES)/$(STAGE)/timing_slow.txt 2>&1
	STAGE_ODB=$(STAGES)/$(STAGE)/$(DESIGN).odb LIBS="$(FAST_GRADE_LIB) $(SRAM_GRADE_LIB)" SDC=$(FUNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) TREE=1 SIGNOFF_ROLE=fast $(LAYOUT_EXE) -exit flow/report_timing.tcl \
	  > $(STAGES)/$(STAGE)/timing_fast.txt 2>&1
	grep -E "^(tns|wns|worst)" $(STAGES)/$(STAGE)/timing_slow.txt $(STAGES)/$(STAGE)/timing_fast.txt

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
	rm -rf $(STAGES)/flow $(STAGES)/floorplan $(STAGES)/global_place $(STAGES)/place $(STAGES)/cts \
	  $(STAGES)/global_route $(STAGES)/route $(FINAL)

# Checks of scan shift, power-up, clock gating and idle power
# Each runs on the netlists that exist: the synthesized one and the latest
# layout stage, written out afresh when its database changes.
CHECKS := $(BUILD)/checks
KIT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := model/sky130_sram_2kbyte_1rw1r_32x512_8.sv
SYNTH_NETLIST := $(STAGES)/synth/$(DESIGN).v
LAYOUT_STAGE = $(firstword $(foreach stage,final route global_route cts place,$(if $(wildcard $(STAGES)/$(stage)/$(DESIGN).odb),$(stage))))
LAYOUT_NETLIST := $(CHECKS)/layout/$(DESIGN).v
LAYOUT_DEF := $(CHECKS)/layout/$(DESIGN).def
# Parasitics of a routed layout at the typical corner, for power
LAYOUT_SPEF := $(CHECKS)/layout/$(DESIGN)_tt_025C_1v80.spef
TYPICAL_LIB := $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: checks check-scan check-xprop check-gating check-power check-power-sources power-breakdown layout-netlist layout-netlist-run
checks: check-scan check-xprop check-gating check-power check-power-sources check-idle-srams check-mutant-proof \
  check-port-trace check-port-trace-fault check-reset-bench check-slave-reads check-spares check-spares-fault \
  check-fix-bench fix-bench-release-2-1 fix-bench-release-2-2 check-loop-step

# Spare-cell islands of the latest layout stage against the spare plan. The
# fault target drops one spare input from its tie net in a copy of the DEF,
# and the check must fail there on exactly that pin.
SPARE_STAGE = $(firstword $(foreach stage,final route global_route cts place global_place,$(if $(wildcard $(STAGES)/$(stage)/$(DESIGN).def),$(stage))))
SPARE_DEF ?= $(STAGES)/$(SPARE_STAGE)/$(DESIGN).def
# SPARE_USED names a list of the spares that a change has taken.
SPARE_USED ?=
SPARE_CHECK = python3 scripts/check_spares.py --plan flow/spare_plan.tsv --config flow/config.mk \
  --lef $(CELL_LEF) $(SRAM_GRADE_LEF) $(if $(SPARE_USED),--used $(SPARE_USED))
.PHONY: check-spares check-spares-fault
check-spares:
	@test -f "$(SPARE_DEF)" || { echo "FAIL: no layout DEF for the spare check"; exit 1; }
	@mkdir -p $(CHECKS)/spares
	$(SPARE_CHECK) --def $(SPARE_DEF) --report $(CHECKS)/spares/report.txt

check-spares-fault:
	@test -f "$(SPARE_DEF)" || { echo "FAIL: no layout DEF for the spare check"; exit 1; }
	@mkdir -p $(CHECKS)/spares_fault
	$(SPARE_CHECK) --def $(SPARE_DEF) --report /dev/null --write-fault $(CHECKS)/spares_fault/$(DESIGN).def \
	  | tee $(CHECKS)/spares_fault/fault.txt
	@pin=$$(sed -n 's/.*: \(spare_[^ ]*\) left floating$$/\1/p' $(CHECKS)/spares_fault/fault.txt); \
	  test -n "$$pin" || { echo "FAIL: no fault copy written"; exit 1; }; \
	  if $(SPARE_CHECK) --def $(CHECKS)/spares_fault/$(DESIGN).def --report $(CHECKS)/spares_fault/report.txt \
	    > $(CHECKS)/spares_fault/check.log; then \
	    echo "FAIL: the spare check passed a DEF with $$pin floating"; exit 1; fi; \
	  grep -q "^FAIL: $$pin is floating$$" $(CHECKS)/spares_fault/report.txt \
	    || { echo "FAIL: the spare check failed, but not on $$pin"; cat $(CHECKS)/spares_fault/check.log; exit 1; }; \
	  grep -c "^FAIL: spare" $(CHECKS)/spares_fault/report.txt | grep -qx 1 \
	    || { echo "FAIL: the spare check found other faults in the copy"; cat $(CHECKS)/spares_fault/check.log; exit 1; }; \
	  echo "spare check failed as it must on the copy with $$pin floating"

# Mutants that the sign-off's bench cannot catch from the ports: the idle run
# with the SRAM macros watched (sign-off mutants 21 and 24 of the draw of
# release 1.1), and the proof
# that mutant 20 equals the design
.PHONY: check-idle-srams check-mutant-proof
check-idle-srams:
	SIMULATE=$(SIMULATE) tests/idle_srams.sh $(CHECKS)/idle_srams "$(KIT_MODELS)" $(SRAM_MODEL) $(CHECK_RTL)

check-mutant-proof:
	tests/interpolator_mutant_proof.sh $(CHECKS)/mutant_proof

# Port function against release 1.0: each run of the sign-off's bench is
# traced at the design's ports on the RTL of 1.0 and on the working RTL, and
# the traces must agree in every value. The fault target shows the check
# failing on a scratch copy with out_chan[0] inverted outside its beats.
# Step and start-up response of the ratio loop's filter over the range of
# LOOP_GAIN and LOOP_SLEW that the specification gives. Release 2.1's
# filter, which winds up while the slew limit acts, must fail the step, and
# release 2.2's, which never takes out a start-up increment a few percent
# off, must fail the start at the reset settings.
LOOP_STEP_JOBS ?= 4
.PHONY: check-loop-step
check-loop-step:
	@mkdir -p $(CHECKS)
	python3 scripts/loop_step.py --jobs $(LOOP_STEP_JOBS) > $(CHECKS)/loop_step.txt 2>&1 || { tail -5 $(CHECKS)/loop_step.txt; exit 1; }
	grep "^step: [0-9]\|^start: [0-9]\|reset settings" $(CHECKS)/loop_step.txt
	! python3 scripts/loop_step.py --filter release-2.1 --case step > $(CHECKS)/loop_step_2_1.txt 2>&1
	grep -q "^step, reset settings: FAIL" $(CHECKS)/loop_step_2_1.txt
	@echo "release 2.1's filter fails the step response at the reset settings, as it must"
	! python3 scripts/loop_step.py --filter release-2.2 --case start --kp 6 --ki 14 --slew 24 --start-frames 40000 \
	  > $(CHECKS)/loop_step_2_2.txt 2>&1
	grep -q "^start, reset settings: FAIL" $(CHECKS)/loop_step_2_2.txt
	@echo "release 2.2's filter fails the start-up response at the reset settings, as it must"

.PHONY: check-port-trace check-port-trace-fault
check-port-trace:
	tests/port_trace.sh $(CHECKS)/port_trace $(CHECK_RTL)

check-port-trace-fault:
	tests/port_trace_fault.sh $(CHECKS)/port_trace_fault

# The reset bench on the RTL, its synthesized netlist and the routed netlist,
# in four states; the sign-off runs it on the RTL only. The RTL target alone
# serves the faults of the configuration.
RESET_BENCH = SIMULATE=$(SIMULATE) tests/reset_bench.sh $(CHECKS)/reset_bench "$(KIT_MODELS)" $(SRAM_MODEL) \
  signoff/$(SIGNOFF_CONFIG).toml --
.PHONY: check-reset-bench check-reset-bench-rtl
check-reset-bench: $(CHECK_SYNTH) layout-netlist
	$(RESET_BENCH) "rtl=$(CHECK_RTL_FILES)" "synth=$(SYNTH_NETLIST)" "layout=$(LAYOUT_NETLIST)"

check-reset-bench-rtl:
	$(RESET_BENCH) "rtl=$(CHECK_RTL_FILES)"

# Registers that the configuration slave reads: none on a core clock may be
# cleared asynchronously, on the synthesized and the routed netlist. The
# synthesized one alone serves the faults of the configuration.
.PHONY: check-slave-reads check-slave-reads-synth
check-slave-reads: $(CHECK_SYNTH) layout-netlist
	python3 scripts/check_slave_reads.py "synth=$(SYNTH_NETLIST)" "layout=$(LAYOUT_NETLIST)"

check-slave-reads-synth: $(CHECK_SYNTH)
	python3 scripts/check_slave_reads.py "synth=$(SYNTH_NETLIST)"

# The sign-off's feed points against the strap-end pins of the floorplan;
# POWER_SOURCES=--write rewrites them.
POWER_SOURCES ?= --check
check-power-sources:
	python3 scripts/power_sources.py $(STAGES)/floorplan/$(DESIGN).def signoff/$(DESIGN)_common.toml $(POWER_SOURCES)

layout-netlist:
	@test -n "$(LAYOUT_STAGE)" || { echo "FAIL: no layout database in $(STAGES)"; exit 1; }
	@mkdir -p $(CHECKS)/layout
	@test -f $(LAYOUT_NETLIST) -a -f $(LAYOUT_DEF) || rm -f $(CHECKS)/layout/inputs.sha256
	@$(IF_CHANGED) $(CHECKS)/layout/inputs.sha256 $(STAGES)/$(LAYOUT_STAGE)/$(DESIGN).odb \
	  -- $(MAKE) --no-print-directory layout-netlist-run
	@echo "layout netlist of stage $$(cat $(CHECKS)/layout/stage.txt): $(LAYOUT_NETLIST)"

layout-netlist-run:
	rm -f $(CHECKS)/layout/stage.txt $(LAYOUT_SPEF)
	STAGE_ODB=$(STAGES)/$(LAYOUT_STAGE)/$(DESIGN).odb STAGE_NETLIST=$(LAYOUT_NETLIST) STAGE_DEF=$(LAYOUT_DEF) \
	  $(LAYOUT_EXE) -exit scripts/write_netlist.tcl > $(CHECKS)/layout/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/layout/write_netlist.log; exit 1; }
	$(if $(filter final route,$(LAYOUT_STAGE)),STAGE_ODB=$(STAGES)/$(LAYOUT_STAGE)/$(DESIGN).odb \
	  RC_RULES=$(RC_RULES).nom.calibre SPEF=$(LAYOUT_SPEF) \
	  $(LAYOUT_EXE) -exit scripts/extract_parasitics.tcl > $(CHECKS)/layout/extract.log 2>&1 \
	  || { tail -20 $(CHECKS)/layout/extract.log; exit 1; })
	echo $(LAYOUT_STAGE) > $(CHECKS)/layout/stage.txt

check-scan: layout-netlist
	python3 scripts/check_scan.py --netlist $(LAYOUT_NETLIST) --kit-models $(KIT_MODELS) \
	  --macro-models $(SRAM_MODEL) --workdir $(CHECKS)/scan --simulate $(SIMULATE)

check-xprop: $(CHECK_SYNTH)
	SIMULATE=$(SIMULATE) scripts/check_xprop.sh $(CHECKS)/xprop "$(KIT_MODELS)" $(SRAM_MODEL) \
	  -- "rtl=$(CHECK_RTL_FILES)" "synth=$(SYNTH_NETLIST)"

check-gating: $(CHECK_SYNTH) $(if $(LAYOUT_STAGE),layout-netlist)
	python3 scripts/check_gating.py --report $(CHECKS)/gating.txt \
	  synth=$(SYNTH_NETLIST) $(if $(LAYOUT_STAGE),layout=$(LAYOUT_NETLIST))
	cat $(CHECKS)/gating.txt

# Power runs on the latest layout netlist, or on the synthesized one while
# there is no layout.
POWER_NETLIST = $(if $(LAYOUT_STAGE),$(LAYOUT_NETLIST),$(SYNTH_NETLIST))
POWER_SPEF = $(if $(filter final route,$(LAYOUT_STAGE)),$(LAYOUT_SPEF))

check-power: $(CHECK_SYNTH) $(if $(LAYOUT_STAGE),layout-netlist)
	DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  POWER_LIBS="$(TYPICAL_LIB) $(SRAM_GRADE_LIB)" POWER_LEFS="$(CELL_LEF) $(SRAM_GRADE_LEF)" \
	  POWER_DEF=$(if $(LAYOUT_STAGE),$(LAYOUT_DEF)) POWER_SPEF=$(POWER_SPEF) POWER_NETLIST=$(POWER_NETLIST) \
	  POWER_SDC=$(FUNC_SDC) \
	  python3 scripts/check_power.py --netlist $(POWER_NETLIST) --stage $(or $(LAYOUT_STAGE),synth) --rtl $(CHECK_RTL_FILES) --kit-models $(KIT_MODELS) \
	  --macro-models $(SRAM_MODEL) --workdir $(CHECKS)/power --simulate $(SIMULATE) --sta openroad \
	  $(if $(POWER_BENCH),--bench $(POWER_BENCH))

# Each run's power by clock group, always-on registers, their fan-out and
# leakage, from the cell-by-cell figures that check-power leaves
power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) \
	  --run idle=$(CHECKS)/power/idle_cells.json --run workload=$(CHECKS)/power/workload_cells.json \
	  --report $(CHECKS)/power/breakdown.txt

# CI: the scan netlist after global placement against the RTL, then the
# whole CI run, step by step
CI := $(BUILD)/ci
CI_STEP := scripts/ci_step.sh $(CI)/summary.txt

.PHONY: ci-equiv ci
ci-equiv: ci-flow
	$(call run_equivalence,$(STAGES)/global_place/$(DESIGN).odb,$(STAGES)/equiv)

# The equivalence step takes the flow of the step before it as it stands.
ci:
	@mkdir -p $(CI) && rm -f $(CI)/summary.txt
	@$(CI_STEP) function signoff run signoff/$(SIGNOFF_CONFIG).toml --only lock,design,bench,mutants,coverage \
	  --out $(CI)/function
	@$(CI_STEP) flow $(MAKE) --no-print-directory ci-flow
	@$(CI_STEP) equivalence $(MAKE) --no-print-directory -o ci-flow ci-equiv
	@$(CI_STEP) early signoff run signoff/asrc.toml --early $(STAGES)/global_place/$(DESIGN).def --out $(CI)/early
	@echo && cat $(CI)/summary.txt

# Hand-off views of the routed block
# Every view comes from the routed DEF, as the sign-off reads it, and is
# written again only when the DEF, its script or its inputs change. The
# abstract, the netlists and the timing models come from the layout tool.
# Parasitics come from openroad and the constraints from sta, since the
# layout tool's extraction and timer were seen to differ from the sign-off's
# (integration notes, Views). Each corner has sessions of its own, because
# with several corners loaded every model gets the slow clock-to-output.
HANDOFF := $(BUILD)/handoff
HANDOFF_DEF := $(LAYOUT)/$(DESIGN).def
HANDOFF_GDS := $(LAYOUT)/$(DESIGN).gds
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_GRADE_LEF)
OPENROAD := openroad -no_splash -no_init -threads 1 -exit
STA := sta -no_splash -threads 1 -exit
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
LIBS_ss_100C_1v60 := $(SLOW_GRADE_LIB) $(SRAM_GRADE_LIB)
LIBS_tt_025C_1v80 := $(abspath $(TYPICAL_LIB)) $(SRAM_GRADE_LIB)
LIBS_ff_n40C_1v95 := $(FAST_GRADE_LIB) $(SRAM_GRADE_LIB)
ROLE_ss_100C_1v60 := slow
ROLE_tt_025C_1v80 := typical
ROLE_ff_n40C_1v95 := fast
SDC_func := $(FUNC_SDC)
SDC_shift := $(SHIFT_SDC)
HANDOFF_RUN = $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
HANDOFF_SESSION = DESIGN=$(DESIGN) LIBS="$(LIBS_$(1))" NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$(1).spef \
  SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(ROLE_$(1))

# Constraints of one corner and mode: for the netlist and for the model
handoff_sdc = $(IF_CHANGED) $(HANDOFF_WORK)/$(1)_$(2).sha256 $(HANDOFF_WORK)/$(1)_spef.sha256 $(HANDOFF)/$(DESIGN).v \
  flow/handoff_sdc.tcl $(SDC_$(2)) $(LIBS_$(1)) -- sh -c '$(call HANDOFF_SESSION,$(1)) SIGNOFF_MODE=$(2) SDC=$(SDC_$(2)) \
  WRITTEN_SDC=$(HANDOFF_WORK)/written_$(2)_$(1).sdc HANDOFF_SDC=$(HANDOFF)/$(DESIGN)_$(2)_$(1).sdc \
  MODEL_CONTEXT_SDC=$(HANDOFF)/$(DESIGN)_model_$(2)_$(1).sdc $(call HANDOFF_RUN,$(STA) flow/handoff_sdc.tcl,sdc_$(2)_$(1))'

.PHONY: handoff handoff-views handoff-abstract $(addprefix handoff-,$(HANDOFF_CORNERS)) handoff-check handoff-timing
handoff: final
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@mkdir -p $(HANDOFF_WORK)
	@$(IF_CHANGED) $(HANDOFF_WORK)/gds.sha256 $(HANDOFF_GDS) -- cp $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN).gds
	@$(IF_CHANGED) $(HANDOFF_WORK)/abstract.sha256 $(HANDOFF_DEF) flow/handoff_abstract.tcl \
	  -- $(MAKE) --no-print-directory handoff-abstract
	@$(MAKE) --no-print-directory -j 3 $(addprefix handoff-,$(HANDOFF_CORNERS))
	@$(MAKE) --no-print-directory handoff-check

handoff-abstract:
	LEFS="$(HANDOFF_LEFS)" ROUTED_DEF=$(HANDOFF_DEF) LEF=$(HANDOFF)/$(DESIGN).lef NETLIST=$(HANDOFF)/$(DESIGN).v \
	  PG_NETLIST=$(HANDOFF)/$(DESIGN).pg.v $(call HANDOFF_RUN,$(LAYOUT_EXE) -exit flow/handoff_abstract.tcl,abstract)

$(addprefix handoff-,$(HANDOFF_CORNERS)): handoff-%:
	@$(IF_CHANGED) $(HANDOFF_WORK)/$*_spef.sha256 $(HANDOFF_DEF) flow/handoff_spef.tcl $(RC_RULES).$(RC_$*).calibre \
	  -- sh -c 'LEFS="$(HANDOFF_LEFS)" ROUTED_DEF=$(HANDOFF_DEF) RC_RULES=$(RC_RULES).$(RC_$*).calibre \
	  SPEF=$(HANDOFF)/$(DESIGN)_$*.spef $(call HANDOFF_RUN,$(OPENROAD) flow/handoff_spef.tcl,spef_$*)'
	@$(IF_CHANGED) $(HANDOFF_WORK)/$*_model.sha256 $(HANDOFF_WORK)/$*_spef.sha256 $(HANDOFF_DEF) \
	  flow/handoff_model.tcl $(FUNC_SDC) $(LIBS_$*) \
	  -- sh -c '$(call HANDOFF_SESSION,$*) LEFS="$(HANDOFF_LEFS)" ROUTED_DEF=$(HANDOFF_DEF) SDC=$(FUNC_SDC) \
	  MODEL_SDC=$(HANDOFF_WORK)/model_$*.sdc MODEL=$(HANDOFF)/$(DESIGN)_$*.lib MODEL_NAME=$(DESIGN)_$* \
	  $(call HANDOFF_RUN,$(LAYOUT_EXE) -exit flow/handoff_model.tcl,model_$*)'
	@$(call handoff_sdc,$*,func)
	@$(call handoff_sdc,$*,shift)

# Ports of every view against the RTL and pins of the abstract against
# release 1.0's pin table, then every SDC read alone by sta
PIN_TABLE := flow/pins_release_1_0.tsv
handoff-check:
	python3 scripts/check_handoff.py --top $(DESIGN) --rtl rtl/$(DESIGN).sv --lef $(HANDOFF)/$(DESIGN).lef \
	  --pin-table $(PIN_TABLE) --faults \
	  --lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) \
	  --netlist $(HANDOFF)/$(DESIGN).v --pg-netlist $(HANDOFF)/$(DESIGN).pg.v \
	  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	  --other $(HANDOFF)/$(DESIGN).gds
	python3 scripts/check_handoff_sdc.py --views $(HANDOFF) --work $(HANDOFF_WORK)/sdc_check --top $(DESIGN) \
	  --modes $(HANDOFF_MODES) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(LIBS_$(corner))) \
	  --faults

# Liberty arcs of this build's models against an earlier release's views,
# at every corner, with a spoiled copy that must be refused. RELEASE_VIEWS
# names the earlier views folder; DOC=doc/integration.rst HANDOFF_RUN_NAME=...
# also rewrites the document's table of arcs that moved.
RELEASE_VIEWS ?=
RELEASE_NAME ?= release 2.2
HANDOFF_NAME ?= release 2.3
.PHONY: handoff-compare
handoff-compare:
	$(if $(RELEASE_VIEWS),,$(error RELEASE_VIEWS must name the hand-off views folder of $(RELEASE_NAME)))
	@mkdir -p $(HANDOFF_WORK)/compare
	python3 scripts/compare_liberty.py --views $(HANDOFF) --release $(RELEASE_VIEWS) --release-name "$(RELEASE_NAME)" \
	  --name "$(HANDOFF_NAME)" \
	  --top $(DESIGN) $(foreach corner,$(HANDOFF_CORNERS),--driver $(corner) $(firstword $(LIBS_$(corner)))) \
	  --report $(HANDOFF_WORK)/compare/liberty_arcs.tsv --fault $(HANDOFF_WORK)/compare \
	  $(if $(DOC),--doc $(DOC) --run "$(HANDOFF_RUN_NAME)")

# Port paths of the timing models against flat timing of the netlist with
# the sign-off's constraints, at the slow and fast corners. With
# DOC=doc/integration.rst HANDOFF_RUN_NAME=route-NN it also rewrites the
# document's pin and port timing tables from the views of that run;
# HANDOFF_TIMING_FLAGS=--saved reads the last sessions' logs again.
HANDOFF_TIMING_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_TIMING_FLAGS ?=
handoff-timing:
	python3 scripts/handoff_timing.py --views $(HANDOFF) --work $(HANDOFF_WORK)/timing --top $(DESIGN) --sdc $(FUNC_SDC) \
	  $(HANDOFF_TIMING_FLAGS) \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),--corner $(corner) $(ROLE_$(corner)) $(LIBS_$(corner))) \
	  $(if $(DOC),--doc $(DOC) --run $(HANDOFF_RUN_NAME))
	$(if $(DOC),python3 scripts/handoff_pins.py --lef $(HANDOFF)/$(DESIGN).lef --top $(DESIGN) \
	  --run $(HANDOFF_RUN_NAME) --doc $(DOC))

include tests/fix_bench.mk
include scripts/worst_paths.mk
