LEVELS := rdl_lane rdl_sequencer rdl_unit
PARTITIONS := rdl_lane rdl_sequencer

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PRECIOUS: build/%/synth/inputs.sha256 build/%/synth/clock.sdc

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
# 1000 ps clock until those exist.
$(foreach l,$(LEVELS),$(eval SDC_$(l) := $(or $(wildcard constraints/$(l)_flow.sdc),build/$(l)/synth/clock.sdc)))

# SYNTHESIS
# The build folder outlives checkouts, so a stage reruns when the content of
# its inputs changes, not their dates. The stamp is rewritten only then.
synth_inputs = $(FILES_$(1)) $(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc $(SDC_HELPER_DIR)/sdc.tcl) $(MACRO_LIBS_$(1)) \
  $(MACRO_LEFS) $(SYNTH_TOOL_FILES)
synth_settings = $(1) $(CLOCKS_$(1)) $(RESETS_$(1)) $(BLACKBOXES_$(1)) $(PLATFORM_DIR) $(SYNTH_TOOL_SETTINGS)

.PHONY: all synth clean FORCE $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

all: synth

synth: $(addprefix synth-,$(LEVELS))

$(foreach l,$(LEVELS),$(eval synth-$(l): build/$(l)/synth/synth.v))

build/%/synth/inputs.sha256: FORCE $$(SDC_$$*)
	@mkdir -p $(@D)
	@{ echo '$(call synth_settings,$*)'; sha256sum $(call synth_inputs,$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth/synth.v: build/%/synth/inputs.sha256
	$(call synthesize,$*,$(@D))
	@cat $(@D)/cells.rpt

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

# CONTINUOUS INTEGRATION
# The placed netlist, without taps and fill, for the equivalence proof.
build/%/layout/place.v: export STAGE = place
build/%/layout/place.v: build/%/layout/place.odb flow/netlist.tcl
	$(call stage,$*,netlist)

.PHONY: ci
ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
