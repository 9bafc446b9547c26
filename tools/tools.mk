# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOL_THREADS ?= 4

# VERSIONS
# The stage records name the version that each of these prints.
SYNTH_VERSION_COMMAND := $(SYNTH) --version
PNR_VERSION_COMMAND := $(PNR) --version

# LAYOUT
PNR_OPTIONS := -exit -no_init -no_splash
PNR_HOOKS := tools/pnr_hooks.tcl

# SIMULATION
SIM_RUN := $(SIM) sim
SIM_VERILATE := $(SIM) verilate

# SYNTHESIS
# $(call synthesize,LEVEL,FOLDER) reads the level's settings from the Makefile.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_FILES="$(FILES_$(1))" SYNTH_SDC=$(SYNTH_SDC_$(1)) SYNTH_RESETS="$(RESETS_$(1))" \
  SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  CELL_LIB_DIR=$(CELL_LIB_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR)
synthesize = mkdir -p $(2) && $(call synth_env,$(1),$(2)) $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# EQUIVALENCE
# $(call prove_equal,LEVEL,NETLIST,FOLDER) proves the netlist against the RTL.
EQUIV_WALL_S ?= 3600
prove_equal = $(call synth_env,$(1),build/$(1)/synth) SYNTH_LIBRARIES=build/$(1)/synth/libraries.txt \
  EQUIV_CLOCKS="$(CLOCKS_$(1))" EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
  tools/equiv.sh $(1) $(2) $(3)

# PRESENCE
# CI checks the four tools first, so a missing one fails by name. The layout
# include reads this file too, so the rule is defined once.
ifndef TOOLS_PRESENT_RULE
TOOLS_PRESENT_RULE := 1
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
endif
