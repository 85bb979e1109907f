# Metal-only change of release 2.0 with its spare cells
# It runs at commit a55db06, whose Makefile includes it; release 2.2 is a
# base-layer build from rtl/ and needs none of it.
# The fixes that the change makes stand in eco/fixes.patch and those that
# wait for a base-layer build in eco/deferred.patch, both on a copy of rtl/,
# which stays release 2.0's. The change itself is eco/fix_change.tsv on the
# routed DEF of 2.0.

FIX_ECO := $(STAGES)/fix_eco
FIX_RTL := $(FIX_ECO)/rtl
FIX_DEFERRED_RTL := $(FIX_ECO)/deferred_rtl
FIX_RTL_FILES = $(FIX_RTL)/asrc_pkg.sv $(filter-out $(FIX_RTL)/asrc_pkg.sv,$(sort $(wildcard $(FIX_RTL)/*.sv)))
FIX_CONNECT := $(FIX_ECO)/connect
FIX_START_SHA := flow/release_2_0_def.sha256

.PHONY: fix-rtl fix-rtl-run fix-deferred-rtl fix-deferred-rtl-run fix-synth fix-synth-run fix-connect fix-connect-run \
  fix-netlist-equiv fix-netlist-equiv-run

# Patched copies of the RTL
fix-rtl:
	@$(IF_CHANGED) $(FIX_ECO)/rtl.sha256 $(RTL_FILES) eco/fixes.patch -- $(MAKE) --no-print-directory fix-rtl-run

fix-rtl-run:
	rm -rf $(FIX_RTL) $(FIX_ECO)/patch
	mkdir -p $(FIX_ECO)/patch
	cp -r rtl $(FIX_ECO)/patch/rtl
	cd $(FIX_ECO)/patch && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/fixes.patch
	mv $(FIX_ECO)/patch/rtl $(FIX_RTL)
	rm -rf $(FIX_ECO)/patch

fix-deferred-rtl:
	@$(IF_CHANGED) $(FIX_ECO)/deferred_rtl.sha256 $(RTL_FILES) eco/fixes.patch eco/deferred.patch \
	  -- $(MAKE) --no-print-directory fix-deferred-rtl-run

fix-deferred-rtl-run:
	rm -rf $(FIX_DEFERRED_RTL) $(FIX_ECO)/patch
	mkdir -p $(FIX_ECO)/patch
	cp -r rtl $(FIX_ECO)/patch/rtl
	cd $(FIX_ECO)/patch && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/fixes.patch \
	  && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/deferred.patch
	mv $(FIX_ECO)/patch/rtl $(FIX_DEFERRED_RTL)
	rm -rf $(FIX_ECO)/patch

# Synthesis of the fixed copy, the reference of the change's equivalence
fix-synth: grade fix-rtl
	@mkdir -p $(FIX_ECO)/synth
	@$(IF_CHANGED) $(FIX_ECO)/synth/inputs.sha256 $(FIX_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk \
	  $(GRADE)/inputs.sha256 -- $(MAKE) --no-print-directory fix-synth-run

fix-synth-run: RTL_FILES = $(FIX_RTL_FILES)
fix-synth-run:
	$(call run_synthesis,$(FIX_ECO)/synth/$(DESIGN).v,$(FIX_ECO)/synth)
	python3 scripts/cell_counts.py $(FIX_ECO)/synth/$(DESIGN).v $(SLOW_GRADE_LIB) > $(FIX_ECO)/synth/cell_counts.txt

# The change on 2.0's routed DEF, connectivity only
# The changed nets lose their routing, and the router routes them again.
fix-connect: final
	@test -f $(FINAL)/$(DESIGN).def || { echo "FAIL: no routed DEF of release 2.0 in $(FINAL)"; exit 1; }
	@$(IF_CHANGED) $(FIX_CONNECT)/inputs.sha256 $(FINAL)/$(DESIGN).def eco/fix_change.tsv flow/fix_connect.py \
	  flow/spare_plan.tsv $(FIX_START_SHA) -- $(MAKE) --no-print-directory fix-connect-run

fix-connect-run:
	mkdir -p $(FIX_CONNECT)
	python3 flow/fix_connect.py --def $(FINAL)/$(DESIGN).def --sha256 $(FIX_START_SHA) --change eco/fix_change.tsv \
	  --plan flow/spare_plan.tsv --lef $(CELL_LEF) $(SRAM_GRADE_LEF) \
	  --out $(FIX_CONNECT)/$(DESIGN).def --changed $(FIX_CONNECT)/changed_nets.txt
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_GRADE_LEF) \
	  STAGE_DEF=$(FIX_CONNECT)/$(DESIGN).def STAGE_ODB=$(FIX_CONNECT)/$(DESIGN).odb \
	  $(LAYOUT_EXE) -exit flow/read_def.tcl > $(FIX_CONNECT)/read_def.log 2>&1 \
	  || { tail -20 $(FIX_CONNECT)/read_def.log; exit 1; }

# The connected netlist against the synthesis of the fixed copy
# The equivalence macro takes its hints from STAGES/synth, so the proof runs
# in a make of its own with STAGES on the change's folder. tools/tools.mk
# stays as it is, since it is an input of 2.0's synthesis stamp.
fix-netlist-equiv: fix-synth fix-connect
	$(MAKE) --no-print-directory fix-netlist-equiv-run STAGES=$(FIX_ECO) FIX_EQUIV_ODB=$(FIX_CONNECT)/$(DESIGN).odb \
	  FIX_EQUIV_DIR=$(FIX_ECO)/equiv 'RTL_FILES=$(FIX_RTL_FILES)'

fix-netlist-equiv-run:
	$(call run_equivalence,$(FIX_EQUIV_ODB),$(FIX_EQUIV_DIR))
