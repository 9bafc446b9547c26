LEVELS := rdl_lane rdl_sequencer rdl_unit
PARTITIONS := rdl_lane rdl_sequencer

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PRECIOUS: build/%/synth/clock.sdc

# INPUT RECORDS
# The build folder outlives checkouts, and a fresh checkout gives every
# committed file a new date. A stage is therefore redone when the content of its
# committed inputs or its settings changes. Its record holds their hash and is
# written only once the stage has passed. Make hashes the inputs while it reads
# the rules, and a stage whose record is missing or differs depends on FORCE,
# so make -n still shows what would be redone. Results inside the build folder
# stay prerequisites by date.

# The record's first line is the hash that make compares. The lines below it
# name the version of each tool that the stage ran and the checksum of each kit
# file that it read, and the hash covers them too.

# $(call inputs_hash,FILES,SETTINGS)
inputs_hash = $(firstword $(shell { echo '$(2)'; sha256sum $(1); } | sha256sum))

# $(call inputs_changed,RECORD,FILES,SETTINGS[,TOOLS,KIT_FILES]) gives FORCE
# unless the record holds the hash of the files, settings, tool versions and kit
# checksums. TOOLS are stems of make variables, such as PNR for PNR_VERSION_COMMAND.
inputs_changed = $(eval RECORD_TOOLS_$(1) := $(4))$(eval RECORD_KIT_$(1) := $(call kit_checksums,$(5)))$(eval \
  HASH_$(1) := $(call inputs_hash,$(2),$(3) $(foreach tool,$(4),$(call tool_version,$(tool))) $(RECORD_KIT_$(1))))$(if \
  $(filter $(HASH_$(1)),$(firstword $(shell cat $(1) 2>/dev/null))),,FORCE)

# $(call record_inputs,RECORD) is the last step of a stage's recipe.
record_inputs = { echo $(HASH_$(1)); \
  $(foreach tool,$(RECORD_TOOLS_$(1)),echo '$(firstword $($(tool)_VERSION_COMMAND))  $(call tool_version,$(tool))';) \
  $(if $(RECORD_KIT_$(1)),printf '%s  %s\n' $(RECORD_KIT_$(1));) } > $(1)

# TOOL VERSIONS AND KIT CHECKSUMS
# Each is read once per make call, when a record first asks for it. A version
# that prints nothing and a kit file that can't be read stop make, so no record
# holds an empty one.
PYTHON_VERSION_COMMAND := python3 --version

tool_version = $(or $(TOOL_VERSION_$(1)),$(eval TOOL_VERSION_$(1) := $(or $(shell $($(1)_VERSION_COMMAND) 2>/dev/null | head -1),\
  $(error no version from '$($(1)_VERSION_COMMAND)')))$(TOOL_VERSION_$(1)))

kit_checksum = $(or $(KIT_SUM_$(1)),$(eval KIT_SUM_$(1) := $(or $(firstword $(shell sha256sum $(1) 2>/dev/null)),\
  $(error kit file $(1) is missing or unreadable)))$(KIT_SUM_$(1)))

# $(call kit_checksums,FILES) gives pairs of checksum and path, by path.
kit_checksums = $(foreach file,$(sort $(1)),$(call kit_checksum,$(file)) $(file))

# CHECKSUMS
# Some results are written anew whenever their stage runs, often with the same
# content. Their stage rewrites a checksum of them only when the content
# changes, and later stages depend on the checksum instead of the results. A
# missing checksum redoes the stage.

# $(call record_checksum,FOLDER,FILES,CHECKSUM)
record_checksum = cd $(1) && sha256sum $(2) > $(3).new && \
  if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi

checksum_missing = $(if $(wildcard $(1)),,FORCE)

# $(call checksum_rule,CHECKSUM,RESULT) has make read the checksum's date again
# once the result's recipe has run. The recipe line is empty, and only its +
# makes make read the date under make -n as well.
define checksum_rule
$(1): $(2)
	+
endef

-include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include tb/tb.mk
-include signoff.mk

# PDK
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SDC_HELPER_DIR := /opt/signoff

# MACROS
MACRO_LIBS := $(CELL_LIB_DIR)/fakeram_256x128.lib $(CELL_LIB_DIR)/fakeregfile_64x64.lib views/droop_temp_sensor_ss.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef views/droop_temp_sensor.lef

# LEVELS
# The file lists, clocks and resets come from designs/LEVEL.json where it
# exists. The lists below stand in until then.
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' designs/$(1).json)
design_files = $(call design_field,$(1),d["files"])
design_clocks = $(call design_field,$(1),c["port"] for c in d["clocks"])
design_resets = $(call design_field,$(1),r["port"] for r in [d["reset"]] + (d.get("more_resets") or []))

LANE_FILES := rtl/rdl_pkg.sv rtl/rdl_sram_256x128.sv rtl/rdl_clock_gate.sv rtl/rdl_lane_config.sv \
  rtl/rdl_lane_select.sv rtl/rdl_lane_stash.sv rtl/rdl_lane_verdict.sv rtl/rdl_lane_way.sv rtl/rdl_lane.sv
SEQUENCER_FILES := rtl/rdl_pkg.sv rtl/rdl_sram_256x128.sv rtl/rdl_regfile_64x64.sv rtl/rdl_clock_gate.sv \
  rtl/rdl_sequencer_config.sv rtl/rdl_sequencer_decision.sv rtl/rdl_sequencer_queue.sv \
  rtl/rdl_sequencer_record_check.sv rtl/rdl_sequencer_stash.sv rtl/rdl_sequencer_tokens.sv rtl/rdl_sequencer.sv
UNIT_FILES := $(sort $(LANE_FILES) $(SEQUENCER_FILES)) rtl/rdl_sync.sv rtl/rdl_reset_sync.sv \
  rtl/droop_temp_sensor.sv rtl/rdl_order_port.sv rtl/rdl_register_block.sv rtl/rdl_result_port.sv \
  rtl/rdl_ring_bridge_core.sv rtl/rdl_ring_bridge_ring.sv rtl/rdl_ring_controller.sv \
  rtl/rdl_sensor_interface.sv rtl/rdl_update_port.sv rtl/rdl_write_broadcast.sv rtl/rdl_unit.sv

FILES_rdl_lane := $(if $(wildcard designs/rdl_lane.json),$(call design_files,rdl_lane),$(LANE_FILES))
FILES_rdl_sequencer := $(if $(wildcard designs/rdl_sequencer.json),$(call design_files,rdl_sequencer),$(SEQUENCER_FILES))
FILES_rdl_unit := $(if $(wildcard designs/rdl_unit.json),$(call design_files,rdl_unit),$(UNIT_FILES))

$(foreach l,$(PARTITIONS),$(eval CLOCKS_$(l) := $(if $(wildcard designs/$(l).json),$(call design_clocks,$(l)),clk)))
$(foreach l,$(PARTITIONS),$(eval RESETS_$(l) := $(if $(wildcard designs/$(l).json),$(call design_resets,$(l)),rst)))
CLOCKS_rdl_unit := $(if $(wildcard designs/rdl_unit.json),$(call design_clocks,rdl_unit),clk ring_clk)
RESETS_rdl_unit := $(if $(wildcard designs/rdl_unit.json),$(call design_resets,rdl_unit),rst_n ring_rst_n)

# The partitions stay black boxes in the top's synthesis. Their views come from
# layout, and later from their sign-off's extraction, so reading them would
# make the top's netlist depend on what happened to be built before it.
$(foreach l,$(PARTITIONS),$(eval BLACKBOXES_$(l) := droop_temp_sensor))
BLACKBOXES_rdl_unit := droop_temp_sensor $(PARTITIONS)
$(foreach l,$(LEVELS),$(eval MACRO_LIBS_$(l) := $(MACRO_LIBS)))

# Each level is synthesized against its flow constraints, or against a bare
# 1000 ps clock until those exist. A derivative's layout constraints never
# reach synthesis, so its netlists stay release 1.1's.
$(foreach l,$(LEVELS),$(eval SYNTH_SDC_$(l) := $(or $(wildcard constraints/$(l)_flow.sdc),build/$(l)/synth/clock.sdc)))

# SYNTHESIS
synth_inputs = $(FILES_$(1)) $(SYNTH_SDC_$(1)) $(wildcard constraints/$(1)_*.sdc $(SDC_HELPER_DIR)/sdc.tcl) $(MACRO_LIBS_$(1)) \
  $(MACRO_LEFS) $(SYNTH_TOOL_FILES)
synth_settings = $(1) $(CLOCKS_$(1)) $(RESETS_$(1)) $(BLACKBOXES_$(1)) $(PLATFORM_DIR)
synth_kit = $(TECH_LEF) $(CELL_LEFS) $(call kit_libs,SS) $(filter $(PLATFORM_DIR)/%,$(MACRO_LIBS_$(1)) $(MACRO_LEFS))

.PHONY: all synth clean FORCE $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

all: synth

synth: $(addprefix synth-,$(LEVELS))

$(foreach l,$(LEVELS),$(eval synth-$(l): build/$(l)/synth/synth.v))

synth_changed = $(call inputs_changed,build/$(1)/synth/inputs.sha256,$(call synth_inputs,$(1)),$(call synth_settings,$(1)),\
  SYNTH,$(call synth_kit,$(1)))
$(foreach l,$(LEVELS),$(eval build/$(l)/synth/synth.v: $(call synth_changed,$(l)) \
  $(call checksum_missing,build/$(l)/synth/synth.v.sha256)))

# The layout follows the netlist through its checksum.
build/%/synth/synth.v: | $$(SYNTH_SDC_$$*)
	$(call synthesize,$*,$(@D))
	@$(call record_checksum,$(@D),synth.v,synth.v.sha256)
	@$(call record_inputs,$(@D)/inputs.sha256)
	@cat $(@D)/cells.rpt

$(foreach l,$(LEVELS),$(eval $(call checksum_rule,build/$(l)/synth/synth.v.sha256,build/$(l)/synth/synth.v)))

build/%/synth/clock.sdc:
	@mkdir -p $(@D)
	printf 'create_clock -name clk -period 1000 [get_ports clk]\nset_clock_uncertainty -setup 30 [all_clocks]\n' > $@

# EQUIVALENCE
# Another netlist of the level can be given as EQUIV_NETLIST, with the ports
# that scan stitching changed in EQUIV_REMOVE_PORTS.
EQUIV_NETLIST ?=

define equiv_rule
equiv-$(1): build/$(1)/synth/synth.v
	$$(call prove_equal,$(1),$$(or $$(EQUIV_NETLIST),$$<),build/$(1)/equiv/$$(basename $$(notdir $$(or $$(EQUIV_NETLIST),$$<))))
endef
$(foreach l,$(LEVELS),$(eval $(call equiv_rule,$(l))))

# HAND-OFF
# What chip assembly needs to place the unit unopened, built into
# build/handoff with a manifest of checksums.
include handoff.mk

# RELEASE 1.1
-include eco.mk
-include capacity.mk
-include ready.mk

# CONTINUOUS INTEGRATION
# The placed netlist, without taps and fill, for the equivalence proof.
define place_netlist_rule
$(call layout_dir,$(1))/place.v: export STAGE = place
$(call layout_dir,$(1))/place.v: $(call layout_dir,$(1))/place.odb $(call stage_inputs,$(1),netlist,SS,flow/netlist.tcl,place)
	$$(call stage,$(1),netlist)
	@$$(call record_stage,$(1),netlist)
endef
$(foreach l,$(LEVELS),$(eval $(call place_netlist_rule,$(l))))

.PHONY: ci
ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
