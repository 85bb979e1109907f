# Worst setup and hold paths of a routed layout, with clock arrivals

# The sign-off's layout and parasitics by default. WORST_NETLIST times a
# netlist in sta in place of the DEF in openroad, and WORST_SPEF_NAME names
# each corner's file (% for the corner) where it is not CORNER.spef.
WORST_DEF ?= $(LAYOUT)/$(DESIGN).def
WORST_NETLIST ?=
WORST_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
WORST_SPEF_NAME ?= %.spef
WORST_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
WORST_COUNT ?= 5
WORST_OUT ?= $(BUILD)/worst_paths

# One session for each corner, with that corner's libraries and derates
.PHONY: worst-paths $(addprefix worst-paths-,$(HANDOFF_CORNERS))
worst-paths: $(addprefix worst-paths-,$(WORST_CORNERS))

$(addprefix worst-paths-,$(HANDOFF_CORNERS)): worst-paths-%:
	@mkdir -p $(WORST_OUT)
	@test -f $(WORST_SPEF_DIR)/$(subst %,$*,$(WORST_SPEF_NAME)) \
	  || { echo "FAIL: no parasitics $(WORST_SPEF_DIR)/$(subst %,$*,$(WORST_SPEF_NAME))"; exit 1; }
	LIBS="$(LIBS_$*)" SPEF=$(WORST_SPEF_DIR)/$(subst %,$*,$(WORST_SPEF_NAME)) SDC=$(FUNC_SDC) \
	  SIGNOFF_MODE=func SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(ROLE_$*) PATH_DELAY="max min" PATH_COUNT=$(WORST_COUNT) \
	  $(if $(WORST_NETLIST),DESIGN=$(DESIGN) NETLIST=$(WORST_NETLIST) $(STA),LEFS="$(HANDOFF_LEFS)" DEF=$(WORST_DEF) $(OPENROAD)) \
	  scripts/worst_paths.tcl > $(WORST_OUT)/$*.txt 2>&1 || { tail -20 $(WORST_OUT)/$*.txt; exit 1; }
	@grep -q "^worst slack min:" $(WORST_OUT)/$*.txt || { tail -20 $(WORST_OUT)/$*.txt; echo "FAIL: no hold report at $*"; exit 1; }
	@sed -n '/^worst paths: max/,/^worst slack min/p' $(WORST_OUT)/$*.txt
