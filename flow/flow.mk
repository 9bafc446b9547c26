# The layout tool and its options (PNR, PNR_OPTIONS) come from the tools' include.
-include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
LEVELS := rdl_lane rdl_sequencer rdl_unit
PARTITIONS := rdl_lane rdl_sequencer
VIEW_CORNERS := SS TT FF
SENSOR_LEF ?= views/droop_temp_sensor.lef
# The layouts are made from the sensor's views in views/, as released, whose
# outputs change 420 ps after the clock at the earliest too. Release 1.5's
# ECO, every sign-off and the hand-off read those in views/timing, which give
# 0 ps as the earliest time.
sensor_lib = views/droop_temp_sensor_$(subst S,s,$(subst T,t,$(subst F,f,$(1)))).lib
timing_sensor_lib = views/timing/droop_temp_sensor_$(subst S,s,$(subst T,t,$(subst F,f,$(1)))).lib

# DERIVATIVES
# VARIANT=compact lays out the compact derivative of release 1.2: the frozen
# partitions' netlists on outlines of their own, and a top synthesized from
# the patched sources, so that it holds release 1.1's alarm from synthesis on.
# Its layouts go to build/compact, and its settings to flow/levels/compact.
VARIANT ?=
ifeq ($(VARIANT),compact)
LAYOUT_ROOT ?= build/compact
NETLIST_rdl_unit := build/rdl_unit_eco/synth/synth.v
VARIANT_SOURCES_rdl_unit := flow/levels/compact/extraction.tcl
endif
# VARIANT=fast lays out the 1.1 GHz grade of the compact unit in build/fast,
# from the same netlists, against the constraints in constraints/fast. Its
# settings start from the compact derivative's and change what the grade needs.
ifeq ($(VARIANT),fast)
LAYOUT_ROOT ?= build/fast
NETLIST_rdl_unit := build/rdl_unit_eco/synth/synth.v
CONSTRAINTS_DIR := constraints/fast
$(foreach l,$(LEVELS),$(eval VARIANT_SOURCES_$(l) := flow/levels/compact/$(l).tcl))
VARIANT_SOURCES_rdl_unit += flow/levels/compact/extraction.tcl
PIN_ABSTRACT_rdl_unit := runs/rdl_unit_compact.lef
endif
# VARIANT=capacity lays out release 1.4's sequencer from the patched copy of
# the sources (capacity.mk), in release 1.1's outline, in build/capacity.
ifeq ($(VARIANT),capacity)
LAYOUT_ROOT ?= build/capacity
NETLIST_rdl_sequencer := build/capacity/rdl_sequencer/synth/synth.v
PIN_ABSTRACT_rdl_sequencer := runs/rdl_sequencer.lef
REUSED_LEVELS := rdl_lane
endif
CONSTRAINTS_DIR ?= constraints
SIGNOFF_ROOT := $(if $(VARIANT),build/$(VARIANT),build)
variant_settings = $(if $(VARIANT),flow/levels/$(VARIANT)/$(1).tcl $(VARIANT_SOURCES_$(1)))

# A trial layout can go to a folder of its own, beside the one that sign-off reads.
LAYOUT_ROOT ?= build

NETLIST_rdl_lane ?= build/rdl_lane/synth/synth.v
NETLIST_rdl_sequencer ?= build/rdl_sequencer/synth/synth.v
NETLIST_rdl_unit ?= build/rdl_unit/synth/synth.v
SDC_rdl_lane ?= $(CONSTRAINTS_DIR)/rdl_lane_flow.sdc
SDC_rdl_sequencer ?= $(CONSTRAINTS_DIR)/rdl_sequencer_flow.sdc
SDC_rdl_unit ?= $(CONSTRAINTS_DIR)/rdl_unit_flow.sdc

# The top reads the routed partitions' views; the placed abstracts serve only
# a first look before the partitions are routed.
PARTITION_STAGE ?= views
$(foreach p,$(PARTITIONS),$(eval PARTITION_VIEWS_$(p) := $(LAYOUT_ROOT)/$(p)/layout/$(PARTITION_STAGE)))

# The top reads the sensor's and the partitions' views.
EXTRA_LEFS_rdl_unit = $(SENSOR_LEF) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p).lef)
extra_libs = $(if $(filter rdl_unit,$(1)),$(call sensor_lib,$(2)) $(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p)_$(2).lib))

layout_dir = $(LAYOUT_ROOT)/$(1)/layout
stage_libs = $(or $(STAGE_LIBS_$(1)_$(2)),$(call extra_libs,$(1),$(or $(3),SS)))
stage = mkdir -p $(call layout_dir,$(1)) && \
  LEVEL=$(1) VARIANT=$(VARIANT) LAYOUT_DIR=$(call layout_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  CORNER=$(or $(3),SS) NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(call stage_libs,$(1),$(2),$(3))" \
  $(PNR) $(PNR_OPTIONS) -log $(call layout_dir,$(1))/$(2)$(3).log flow/$(2).tcl

# STAGE RECORDS
# A stage's record covers the committed files that its session reads and the
# settings that it runs with. The constraints count with every file that they
# source. At the top, the sensor's views count for each corner that the session
# reads, and the partitions' views by their checksums.
sdc_sourced = $(foreach file,$(filter %.sdc %.tcl,$(subst ],,$(shell sed -n 's/^[[:space:]]*source[[:space:]]//p' $(1)))),\
  $(if $(filter /%,$(file)),$(file),$(dir $(1))$(file)))
sdc_files = $(1) $(foreach file,$(call sdc_sourced,$(1)),$(call sdc_files,$(file)))
sensor_views = $(if $(filter rdl_unit,$(1)),$(SENSOR_LEF) $(foreach c,$(2),$(call sensor_lib,$(c))))
session_files = flow/setup.tcl flow/levels/$(1).tcl $(call variant_settings,$(1)) $(call sensor_views,$(1),$(2))
session_settings = $(1) $(VARIANT) $(PLATFORM_DIR) $(THREADS) $(PNR) $(PNR_OPTIONS) $(EXTRA_LEFS_$(1))
grid_script = flow/$(lastword $(shell sed -n 's/^set grid_script *//p' flow/levels/$(1).tcl $(call variant_settings,$(1))))
layout_record = $(call layout_dir,$(1))/$(2).inputs.sha256

# Every session reads the LEFs, the memories' Liberty and the cell Liberty of
# its corners. The stages that time wires read setRC.tcl, those that extract
# them rcx_patterns.rules, and the floorplan make_tracks.tcl.
KIT_MACROS := fakeram_256x128 fakeregfile_64x64
KIT_LIB_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(KIT_LIB_GROUPS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
KIT_RC = $(PLATFORM_DIR)/setRC.tcl
KIT_EXTRACTION = $(KIT_RC) $(PLATFORM_DIR)/rcx_patterns.rules

KIT_floorplan = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
$(foreach s,place abstract cts route,$(eval KIT_$(s) = $$(KIT_RC)))
$(foreach s,finish eco eco_sensor_alarm,$(eval KIT_$(s) = $$(KIT_EXTRACTION)))
stage_kit = $(KIT_LEFS) $(KIT_MACRO_LIBS) $(foreach c,$(2),$(call kit_libs,$(c))) $(KIT_$(1))

# The views stage runs the margin script in python3.
TOOLS_views := PNR PYTHON
stage_tools = $(or $(TOOLS_$(1)),PNR)

# $(call stage_inputs,LEVEL,STAGE,CORNERS,FILES[,SETTINGS]) gives FORCE when the
# stage's result was made from other inputs. The stages that read corners.tcl
# also read the FF views.
stage_inputs = $(call inputs_changed,$(call layout_record,$(1),$(2)),$(call session_files,$(1),$(3)) $(4),\
  $(call session_settings,$(1)) $(3) $(foreach c,$(3),$(call stage_libs,$(1),$(2),$(c))) $(5),\
  $(call stage_tools,$(2)),$(call stage_kit,$(2),$(3)))
record_stage = $(call record_inputs,$(call layout_record,$(1),$(2)))

# PARTITION VIEWS
# The top follows the partitions' views through their checksums.
view_files = $(1).lef $(foreach c,$(VIEW_CORNERS),$(1)_$(c).lib)
views_checksum = $(PARTITION_VIEWS_$(1))/$(1).views.sha256
PARTITION_CHECKSUMS_rdl_unit = $(foreach p,$(PARTITIONS),$(call views_checksum,$(p)))
record_views = $(call record_checksum,$(1),$(call view_files,$(2)),$(2).views.sha256)

# A level follows the synthesis netlist through its checksum, and a netlist
# from elsewhere by its date.
netlist_input = $(if $(filter build/%/synth/synth.v,$(NETLIST_$(1))),$(NETLIST_$(1)).sha256,$(NETLIST_$(1)))

.PHONY: place $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix abstract-,$(PARTITIONS))

place: $(addprefix place-,$(LEVELS))

define level_rules
floorplan-$(1): $(call layout_dir,$(1))/grid.odb
place-$(1): $(call layout_dir,$(1))/place.odb

$(call layout_dir,$(1))/floorplan.odb: $(call netlist_input,$(1)) $(PARTITION_CHECKSUMS_$(1)) $(call stage_inputs,$(1),floorplan,SS,\
  flow/floorplan.tcl flow/scan.tcl $(PNR_HOOKS) flow/levels/$(1)_floorplan.tcl $(wildcard flow/levels/$(1)_fences.tcl) \
  $(PIN_ABSTRACT_$(1)),$(NETLIST_$(1)))
	$$(call stage,$(1),floorplan)
	@$$(call record_stage,$(1),floorplan)

$(call layout_dir,$(1))/grid.odb: $(call layout_dir,$(1))/floorplan.odb \
  $(call stage_inputs,$(1),grid,SS,flow/grid.tcl $(call grid_script,$(1)))
	$$(call stage,$(1),grid)
	@$$(call record_stage,$(1),grid)

$(call layout_dir,$(1))/place.odb: $(call layout_dir,$(1))/grid.odb $(call stage_inputs,$(1),place,SS FF,\
  $(addprefix flow/,place.tcl corners.tcl report.tcl scan.tcl spares.tcl layer_rc.tcl) $(call sdc_files,$(SDC_$(1))),$(SDC_$(1)))
	$$(call stage,$(1),place)
	@$$(call record_stage,$(1),place)
endef

define abstract_rules
abstract-$(1): $(call layout_dir,$(1))/abstract/$(1).lef

$(call layout_dir,$(1))/abstract/$(1).lef: $(call layout_dir,$(1))/place.odb $(call checksum_missing,$(call layout_dir,$(1))/abstract/$(1).views.sha256) \
  $(call stage_inputs,$(1),abstract,$(VIEW_CORNERS),flow/abstract.tcl flow/layer_rc.tcl $(call sdc_files,$(SDC_$(1))),$(SDC_$(1)))
	$(foreach c,$(VIEW_CORNERS),$$(call stage,$(1),abstract,$(c)) && ) true
	@$$(call record_views,$$(@D),$(1))
	@$$(call record_stage,$(1),abstract)

$(call checksum_rule,$(call layout_dir,$(1))/abstract/$(1).views.sha256,$(call layout_dir,$(1))/abstract/$(1).lef)
endef

# CHECKS
# The project's own checks read the placed DEF in a session of their own.
OPENROAD ?= openroad
CHECKS_rdl_lane := utilization vt_share floorplan
CHECKS_rdl_sequencer := utilization vt_share floorplan
CHECKS_rdl_unit := utilization vt_share floorplan channels sensor_keepout
ifneq ($(filter compact fast,$(VARIANT)),)
CHECKS_rdl_unit += channel_traffic
endif
CHECK_STAGE ?= place

# $(call check,LEVEL,CHECK[,DEF]) reads the level's DEF of CHECK_STAGE unless
# another is given, and leaves its log beside the DEF that it read.
check_def = $(or $(2),$(call layout_dir,$(1))/$(CHECK_STAGE).def)
check_log = $(dir $(call check_def,$(1),$(3)))check_$(2).log
check = LEVEL=$(1) VARIANT=$(VARIANT) DEF=$(call check_def,$(1),$(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" PARTITION_ROOT=$(LAYOUT_ROOT) \
  PARTITION_STAGE=$(if $(filter eco $(ECO_STAGES),$(CHECK_STAGE)),final,$(CHECK_STAGE)) \
  $(OPENROAD) -exit -no_init -no_splash scripts/check_$(2).tcl > $(call check_log,$(1),$(2),$(3)) 2>&1; \
  status=$$?; grep -v '^\[\|^read \|^generated-by' $(call check_log,$(1),$(2),$(3)); exit $$status

# Checks that need the router's own database, with its guides, read the
# level's .odb of CHECK_STAGE in a layout session and must end with PASS.
# $(call database_check,LEVEL,CHECK[,DATABASE,LOG_DIR])
DATABASE_CHECKS := channel_traffic
check_database = $(or $(2),$(call layout_dir,$(1))/$(CHECK_STAGE).odb)
database_check_log = $(or $(4),$(patsubst %/,%,$(dir $(call check_database,$(1),$(3)))))/check_$(2).log
database_check = LEVEL=$(1) VARIANT=$(VARIANT) LAYOUT=$(call check_database,$(1),$(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" $(PNR) $(PNR_OPTIONS) scripts/check_$(2).tcl > $(call database_check_log,$(1),$(2),$(3),$(4)) 2>&1; \
  status=$$?; grep -v '^\[\|^read \|^generated-by' $(call database_check_log,$(1),$(2),$(3),$(4)); \
  [ $$status -eq 0 ] && tail -1 $(call database_check_log,$(1),$(2),$(3),$(4)) | grep -q '^PASS$$'

define check_rules
check-$(1): $(addprefix check-$(1)-,$(CHECKS_$(1)))
$(foreach c,$(filter-out $(DATABASE_CHECKS),$(CHECKS_$(1))),check-$(1)-$(c)):
	$$(call check,$(1),$$(patsubst check-$(1)-%,%,$$@))
endef

# Channel traffic at each channel's busiest cut, against the level's
# channel_traffic_limit. The release 1.1 list leaves it out.
.PHONY: check-rdl_unit-channel_traffic
check-rdl_unit-channel_traffic:
	@$(call database_check,rdl_unit,channel_traffic)

.PHONY: check $(addprefix check-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))

$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))
$(foreach l,$(LEVELS),$(eval $(call check_rules,$(l))))
$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))
