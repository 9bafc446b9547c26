# RELEASE 1.5
# The port readies fall one edge ahead of the logic that they guard at a core
# reset, and the sensor's reading registers keep their hold with the sensor's
# outputs at 0 ps at the earliest. Both are one ECO of each routed top: release
# 1.4's, which is release 1.1's top with its alarm ECO, the compact unit's and
# the 1.1 GHz grade's. The RTL and bench changes are patches applied after
# release 1.4's for the 1.0 GHz unit, and after release 1.1's for the compact
# unit and its grade, each to a copy of its own.
READY_PATCHES := $(CAPACITY_PATCHES) eco/05_core_reset_ready_rtl.patch eco/06_core_reset_ready_bench.patch
READY_COMPACT_PATCHES := $(RELEASE_1_1_PATCHES) eco/05_core_reset_ready_rtl.patch eco/06_core_reset_ready_bench.patch
READY_SOURCE_DIR := build/ready_src
READY_COMPACT_SOURCE_DIR := build/ready_compact_src
READY_KEPT = $(if $(filter capacity,$(VARIANT)),$(addprefix -o ,$(CAPACITY_KEPT)))
READY_SETTINGS = UNIT_STAGE=ready_eco VARIANT=$(VARIANT) $(READY_KEPT)

.PHONY: ready-sources ready-compact-sources synth-rdl_unit_ready synth-rdl_unit_ready_compact equiv-rdl_unit_ready \
  equiv-rdl_unit_ready_compact four-state-ready four-state-ready-compact ready-eco ready-unit handoff-ready

ready-sources:
	@$(call patched_copy,$(READY_SOURCE_DIR),$(READY_PATCHES),rdl_unit=build/ready/rdl_unit)

ready-compact-sources:
	@$(call patched_copy,$(READY_COMPACT_SOURCE_DIR),$(READY_COMPACT_PATCHES),rdl_unit=build/ready_compact/rdl_unit)

# Each top is synthesized again from its copy, for the sign-off's comparison
# with the ECO's netlist.
synth-rdl_unit_ready: ready-sources
	$(MAKE) -C $(READY_SOURCE_DIR) synth-rdl_unit

synth-rdl_unit_ready_compact: ready-compact-sources
	$(MAKE) -C $(READY_COMPACT_SOURCE_DIR) synth-rdl_unit

equiv-rdl_unit_ready: ready-sources
	$(MAKE) -C $(READY_SOURCE_DIR) equiv-rdl_unit

equiv-rdl_unit_ready_compact: ready-compact-sources
	$(MAKE) -C $(READY_COMPACT_SOURCE_DIR) equiv-rdl_unit

four-state-ready: ready-sources
	$(MAKE) -C $(READY_SOURCE_DIR) four-state

four-state-ready-compact: ready-compact-sources
	$(MAKE) -C $(READY_COMPACT_SOURCE_DIR) four-state

# ECO
# It starts from the top's last stage: the copy of release 1.1's alarm ECO
# that release 1.4 reads, or the ECO round of the compact unit or the grade.
# It reads the sensor's views in views/timing, whose FF view corners.tcl
# finds beside the SS view.
READY_DIR = $(call layout_dir,rdl_unit)
READY_START = $(if $(filter capacity,$(VARIANT)),alarm_eco,eco)

ifeq ($(UNIT_STAGE),ready_eco)
STAGE_LIBS_rdl_unit_eco_ready = $(call timing_sensor_lib,SS) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p)_SS.lib)

$(READY_DIR)/ready_eco.odb: $(READY_DIR)/$(READY_START).odb $(READY_DIR)/$(READY_START).spef \
  $(call stage_inputs,rdl_unit,eco_ready,SS FF,flow/eco_ready.tcl $(BACKEND_SCRIPTS) \
  $(foreach mode,func shift,$(call sdc_files,$(CONSTRAINTS_DIR)/rdl_unit_$(mode).sdc)),$(CONSTRAINTS_DIR) $(READY_START))
	export ECO_START=$(READY_DIR)/$(READY_START).odb ECO_START_SPEF=$(READY_DIR)/$(READY_START).spef ECO_NAME=ready_eco \
	  ECO_SDC_DIR=$(CONSTRAINTS_DIR) && $(call stage,rdl_unit,eco_ready)
	@$(call record_stage,rdl_unit,eco_ready)

$(READY_DIR)/ready_eco.def $(READY_DIR)/ready_eco.v $(READY_DIR)/ready_eco.spef: $(READY_DIR)/ready_eco.odb ;

# Release 1.4's partitions are copies, so its merge names their GDS and LEFs
# directly, as release 1.4's own merge does.
ifeq ($(VARIANT),capacity)
$(READY_DIR)/ready_eco.gds: $(READY_DIR)/ready_eco.def $(CAPACITY_GDS_PARTS) \
  $(call inputs_changed,$(READY_DIR)/ready_eco_gds.inputs.sha256,flow/gds.py $(READY_DIR)/ready_eco.def \
  $(CAPACITY_GDS_PARTS) $(SENSOR_LEF) build/capacity/rdl_lane/layout/views/rdl_lane.lef build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef,\
  $(KLAYOUT) $(PLATFORM_DIR) $(GDS_EMPTY),KLAYOUT,$(GDS_TECH) $(GDS_LEFS) $(CELL_GDS))
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd top=rdl_unit -rd out=$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(SENSOR_LEF) build/capacity/rdl_lane/layout/views/rdl_lane.lef build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef" \
	  -rd gds="$(CELL_GDS) $(CAPACITY_GDS_PARTS)" -rd empty='$(GDS_EMPTY)' > $(READY_DIR)/ready_eco_gds.log 2>&1 \
	  || { tail -20 $(READY_DIR)/ready_eco_gds.log; exit 1; }
	@$(call record_inputs,$(READY_DIR)/ready_eco_gds.inputs.sha256)
else
$(READY_DIR)/ready_eco.gds: $(READY_DIR)/ready_eco.def $(GDS_CHECKSUMS_rdl_unit) $(PARTITION_CHECKSUMS_rdl_unit) \
  $(call gds_inputs,rdl_unit,ready_eco_gds)
	$(call merge_gds,rdl_unit,ready_eco_gds)
	@$(call record_stage,rdl_unit,ready_eco_gds)
endif

ready-eco: $(READY_DIR)/ready_eco.gds
endif

# VARIANT=capacity, compact or fast. Release 1.4's top is copied from release
# 1.1's first.
ready-unit: $(if $(filter capacity,$(VARIANT)),capacity-unit)
	@$(MAKE) --no-print-directory ready-eco $(READY_SETTINGS)

# HAND-OFF
handoff-ready:
	@$(MAKE) --no-print-directory handoff $(READY_SETTINGS)
