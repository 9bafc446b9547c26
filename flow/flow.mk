# The layout tool and its options (PNR, PNR_OPTIONS) come from the tools' include.
-include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
LEVELS := rdl_lane rdl_sequencer rdl_unit
PARTITIONS := rdl_lane rdl_sequencer
VIEW_CORNERS := SS TT FF
SENSOR_LEF ?= views/droop_temp_sensor.lef
sensor_lib = views/droop_temp_sensor_$(subst S,s,$(subst T,t,$(subst F,f,$(1)))).lib

# A trial layout can go to a folder of its own, beside the one that sign-off reads.
LAYOUT_ROOT ?= build

NETLIST_rdl_lane ?= build/rdl_lane/synth/synth.v
NETLIST_rdl_sequencer ?= build/rdl_sequencer/synth/synth.v
NETLIST_rdl_unit ?= build/rdl_unit/synth/synth.v
SDC_rdl_lane ?= constraints/rdl_lane_flow.sdc
SDC_rdl_sequencer ?= constraints/rdl_sequencer_flow.sdc
SDC_rdl_unit ?= constraints/rdl_unit_flow.sdc

# The top reads the routed partitions' views; the placed abstracts serve only
# a first look before the partitions are routed.
PARTITION_STAGE ?= views
$(foreach p,$(PARTITIONS),$(eval PARTITION_VIEWS_$(p) := $(LAYOUT_ROOT)/$(p)/layout/$(PARTITION_STAGE)))

# The top reads the sensor's and the partitions' views.
EXTRA_LEFS_rdl_unit = $(SENSOR_LEF) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p).lef)
extra_libs = $(if $(filter rdl_unit,$(1)),$(call sensor_lib,$(2)) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p)_$(2).lib))

FLOW_SCRIPTS := $(addprefix flow/,setup.tcl floorplan.tcl grid.tcl grid_partition.tcl grid_top.tcl scan.tcl) $(PNR_HOOKS)
layout_dir = $(LAYOUT_ROOT)/$(1)/layout
stage = mkdir -p $(call layout_dir,$(1)) && \
  LEVEL=$(1) LAYOUT_DIR=$(call layout_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  CORNER=$(or $(3),SS) NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(or $(STAGE_LIBS_$(1)_$(2)),$(call extra_libs,$(1),$(or $(3),SS)))" \
  $(PNR) $(PNR_OPTIONS) -log $(call layout_dir,$(1))/$(2)$(3).log flow/$(2).tcl

.PHONY: place $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))

place: $(addprefix place-,$(LEVELS))

define level_rules
floorplan-$(1): $(call layout_dir,$(1))/grid.odb
place-$(1): $(call layout_dir,$(1))/place.odb

$(call layout_dir,$(1))/floorplan.odb: $(NETLIST_$(1)) $(FLOW_SCRIPTS) flow/levels/$(1).tcl flow/levels/$(1)_floorplan.tcl \
  $(wildcard flow/levels/$(1)_fences.tcl) $(EXTRA_LEFS_$(1))
	$$(call stage,$(1),floorplan)

$(call layout_dir,$(1))/grid.odb: $(call layout_dir,$(1))/floorplan.odb
	$$(call stage,$(1),grid)

$(call layout_dir,$(1))/place.odb: $(call layout_dir,$(1))/grid.odb $(SDC_$(1)) flow/place.tcl flow/spares.tcl
	$$(call stage,$(1),place)
endef

define view_rules
abstract-$(1): $(call layout_dir,$(1))/abstract/$(1).lef

$(call layout_dir,$(1))/abstract/$(1).lef: $(call layout_dir,$(1))/place.odb
	$(foreach c,$(VIEW_CORNERS),$$(call stage,$(1),abstract,$(c)) && ) true
endef

# CHECKS
# The project's own checks read the placed DEF in a session of their own.
OPENROAD ?= openroad
CHECKS_rdl_lane := utilization vt_share floorplan
CHECKS_rdl_sequencer := utilization vt_share floorplan
CHECKS_rdl_unit := utilization vt_share floorplan channels sensor_keepout
CHECK_STAGE ?= place
check = LEVEL=$(1) DEF=$(call layout_dir,$(1))/$(CHECK_STAGE).def PLATFORM_DIR=$(PLATFORM_DIR) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" PARTITION_STAGE=$(if $(filter eco alarm_eco,$(CHECK_STAGE)),final,$(CHECK_STAGE)) \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_$(2).tcl > $(call layout_dir,$(1))/check_$(2).log 2>&1; \
  status=$$?; grep -v '^\[\|^read \|^generated-by' $(call layout_dir,$(1))/check_$(2).log; exit $$status

define check_rules
check-$(1): $(addprefix check-$(1)-,$(CHECKS_$(1)))
$(foreach c,$(CHECKS_$(1)),check-$(1)-$(c)):
	$$(call check,$(1),$$(patsubst check-$(1)-%,%,$$@))
endef

.PHONY: check $(addprefix check-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))
$(foreach l,$(LEVELS),$(eval $(call check_rules,$(l))))
$(foreach p,$(PARTITIONS),$(eval $(call view_rules,$(p))))
