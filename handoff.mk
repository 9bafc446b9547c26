# SETTINGS
# Release 1.1 hands over the top from its alarm ECO (make handoff
# UNIT_STAGE=alarm_eco), into folders of its own, so that the set of release
# 1.0.1 can still be built beside it.
handoff_suffix := $(if $(filter $(ECO_STAGES),$(UNIT_STAGE)),_$(UNIT_STAGE))$(if $(VARIANT),_$(VARIANT))
HANDOFF_DIR := build/handoff$(handoff_suffix)
HANDOFF_WORK := build/handoff_work$(handoff_suffix)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
handoff_stage = $(if $(filter rdl_unit,$(1)),$(UNIT_STAGE),final)
handoff_layout_target := $(if $(filter alarm_eco,$(UNIT_STAGE)),alarm-eco,$(if $(filter ready_eco,$(UNIT_STAGE)),ready-eco,eco-rdl_unit))
handoff_layout = $(call layout_dir,$(1))/$(call handoff_stage,$(1))
handoff_libs = $(if $(filter rdl_unit,$(1)),$(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p)_SS.lib))

# $(call handoff_run,SCRIPT,LOG,VARIABLES) runs a script in a layout session and
# shows the end of its log when it fails.
handoff_run = $(3) $(PNR) $(PNR_OPTIONS) $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# $(call handoff_inputs,RECORD,FILES,SETTINGS[,KIT_FILES[,TOOLS]]) judges a
# result of the hand-off work by the content of its committed inputs and kit
# files and by the tools' versions, as the layout stages are judged.
handoff_inputs = $(call inputs_changed,$(1),$(2),$(PNR) $(PNR_OPTIONS) $(3),PNR $(5),$(4))

# NETLISTS, PARASITICS AND CONSTRAINTS
# The constraints are written out from the level's database, so that the port
# budgets name the register that stands for the mean clock arrival and need no
# helper at assembly. They read the sensor's SS view.
define handoff_rules
$(HANDOFF_WORK)/$(1)/$(1)_power.v: $(call handoff_layout,$(1)).odb \
  $(call handoff_inputs,$(HANDOFF_WORK)/$(1)/netlist.inputs.sha256,scripts/handoff_netlist.tcl,$(1))
	@mkdir -p $$(@D)
	@$$(call handoff_run,scripts/handoff_netlist.tcl,$$(@D)/netlist.log,DATABASE=$$< NETLIST=$$@)
	@$$(call record_inputs,$(HANDOFF_WORK)/$(1)/netlist.inputs.sha256)

$(HANDOFF_WORK)/$(1)/parasitics.txt: $(call handoff_layout,$(1)).def \
  $(call inputs_changed,$(HANDOFF_WORK)/$(1)/parasitics.inputs.sha256,scripts/handoff_parasitics.sh,$(1) $(call signoff_name,$(1)),PYTHON)
	@mkdir -p $$(@D) && scripts/handoff_parasitics.sh $(1) $$< $$(@D) $(call signoff_name,$(1)) > $$@.new && mv $$@.new $$@
	@$$(call record_inputs,$(HANDOFF_WORK)/$(1)/parasitics.inputs.sha256)

$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints_rule,$(1),$(mode)))
endef

define handoff_constraints_rule
$(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc: $(call handoff_layout,$(1)).odb $(HANDOFF_WORK)/$(1)/parasitics.txt $(PARTITION_CHECKSUMS_$(1)) \
  $(call handoff_inputs,$(HANDOFF_WORK)/$(1)/constraints_$(2).inputs.sha256,scripts/handoff_constraints.tcl \
  scripts/read_cells.tcl $(call sdc_files,$(CONSTRAINTS_DIR)/$(1)_$(2).sdc) $(call timing_sensor_lib,SS),$(1) $(2) $(PLATFORM_DIR) \
  $(call handoff_libs,$(1)),$(call kit_libs,SS) $(KIT_MACRO_LIBS))
	@$$(call handoff_run,scripts/handoff_constraints.tcl,$$(@D)/constraints_$(2).log,DATABASE=$$< \
	  SPEF=$$(@D)/$(1)_SS.spef SDC=$(CONSTRAINTS_DIR)/$(1)_$(2).sdc OUT=$$@ CORNER=SS \
	  PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LIBS="$(call handoff_libs,$(1))")
	@$$(call record_inputs,$(HANDOFF_WORK)/$(1)/constraints_$(2).inputs.sha256)

endef
$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l))))

handoff_work_files = $(HANDOFF_WORK)/$(1)/$(1)_power.v $(HANDOFF_WORK)/$(1)/parasitics.txt \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc)

# ABSTRACT
# The unit's cells and signals take M1 to M7, which are blocked over its whole
# outline. M8 and M9 hold only its supply straps.
ABSTRACT_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7
UNIT_DATABASE := $(call handoff_layout,rdl_unit).odb
UNIT_ABSTRACT := $(HANDOFF_WORK)/rdl_unit/rdl_unit.lef

$(UNIT_ABSTRACT): $(UNIT_DATABASE) $(call handoff_inputs,$(HANDOFF_WORK)/rdl_unit/abstract.inputs.sha256,\
  scripts/handoff_abstract.tcl,$(ABSTRACT_BLOCKED_LAYERS))
	@mkdir -p $(@D)
	@$(call handoff_run,scripts/handoff_abstract.tcl,$(@D)/abstract.log,DATABASE=$< LEF=$@ \
	  BLOCKED_LAYERS="$(ABSTRACT_BLOCKED_LAYERS)")
	@$(call record_inputs,$(HANDOFF_WORK)/rdl_unit/abstract.inputs.sha256)

# CLOCK LATENCY
# The insertion delay of clk and ring_clk to every register, the partitions'
# included, from flat timing of all levels in mode func at each corner.
UNIT_LATENCY := $(HANDOFF_WORK)/rdl_unit/rdl_unit_clock_latency.rpt

# The record covers the scripts that pick and time the levels' netlists and
# the sensor's views at each corner.
LATENCY_FILES = $(call sdc_files,$(FLAT_SDC_func)) $(addprefix scripts/,flat_timing.tcl read_cells.tcl level_files.sh \
  export_level.tcl boundary_skew.py) $(SENSOR_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(call timing_sensor_lib,$(corner)))
LATENCY_SETTINGS = $(HANDOFF_CORNERS) $(CHECK_PLATFORM_DIR) $(CHECK_THREADS) $(TOP_STAGE) $(CHECK_LEFS)

# A level without its finished layout is extracted anew, so the extraction's
# kit files count as well.
LATENCY_KIT = $(KIT_LEFS) $(KIT_MACRO_LIBS) $(foreach corner,$(HANDOFF_CORNERS) TT,$(call kit_libs,$(corner))) $(KIT_EXTRACTION)

$(UNIT_LATENCY): $(foreach l,$(LEVELS),$(call handoff_layout,$(l)).spef) \
  $(call handoff_inputs,$(HANDOFF_WORK)/rdl_unit/latency.inputs.sha256,$(LATENCY_FILES),$(LATENCY_SETTINGS),$(LATENCY_KIT),PYTHON)
	@mkdir -p $(@D) && rm -rf $(HANDOFF_WORK)/flat && $(flat_inputs) && \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call flat_session,func,$(corner),$(FLAT_SDC_func),$(HANDOFF_WORK)/flat/$(corner)); ) \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "Corner $$corner, mode func"; cat $(HANDOFF_WORK)/flat/$$corner/latency.rpt || exit 1; \
	  done > $@.new && mv $@.new $@
	@$(call record_inputs,$(HANDOFF_WORK)/rdl_unit/latency.inputs.sha256)

# TIMING MODEL
# The views stage writes the unit's model for each mode and corner.
UNIT_VIEWS_TARGET ?= views-rdl_unit
UNIT_MODELS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call views_dir,rdl_unit)/rdl_unit_$(mode)_$(corner).lib))
partition_views = $(call layout_dir,$(1))/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(call layout_dir,$(1))/views/$(1)_$(corner).lib)
SENSOR_VIEWS := views/droop_temp_sensor.lef $(foreach corner,ss tt ff,views/timing/droop_temp_sensor_$(corner).lib) \
  models/droop_temp_sensor.sv

# HAND-OFF SET
# $(call require_newer,FILES,DATABASE) fails on a view that is missing or
# older than the database that it must come from.
require_newer = for file in $(1); do \
  [ $$file -nt $(2) ] || { echo "handoff: $$file is missing or older than $(2)"; exit 1; }; done

# $(call handoff_copy,LEVEL) gathers what every level hands over.
handoff_copy = mkdir -p $(HANDOFF_DIR)/$(1) && \
  cp $(call handoff_layout,$(1)).gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
  cp $(call handoff_layout,$(1)).v $(HANDOFF_DIR)/$(1)/$(1).v && \
  cp $(HANDOFF_WORK)/$(1)/$(1)_power.v $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc) \
    $(HANDOFF_DIR)/$(1)/ && \
  for corner in $$(cut -d' ' -f2 $(HANDOFF_WORK)/$(1)/parasitics.txt); do \
    cp $(HANDOFF_WORK)/$(1)/$(1)_$$corner.spef $(HANDOFF_DIR)/$(1)/ || exit 1; done

.PHONY: handoff
handoff: $(foreach p,$(PARTITIONS),final-$(p) gds-$(p) views-$(p)) $(handoff_layout_target) $(UNIT_VIEWS_TARGET) \
  $(foreach l,$(LEVELS),$(call handoff_work_files,$(l))) $(UNIT_ABSTRACT) $(UNIT_LATENCY)
	@$(foreach p,$(PARTITIONS),$(call require_newer,$(call partition_views,$(p)),$(call handoff_layout,$(p)).odb) && ) \
	  $(call require_newer,$(UNIT_MODELS),$(UNIT_DATABASE))
	@rm -rf $(HANDOFF_DIR)
	@$(foreach l,$(LEVELS),$(call handoff_copy,$(l)) && ) true
	@$(foreach p,$(PARTITIONS),cp $(call partition_views,$(p)) $(HANDOFF_DIR)/$(p)/ && ) \
	  cp $(UNIT_ABSTRACT) $(UNIT_LATENCY) $(HANDOFF_DIR)/rdl_unit/ && \
	  for model in $(UNIT_MODELS); do cp $$model $(HANDOFF_DIR)/rdl_unit/ || exit 1; done && \
	  mkdir -p $(HANDOFF_DIR)/droop_temp_sensor && cp $(SENSOR_VIEWS) $(HANDOFF_DIR)/droop_temp_sensor/

# The manifest names the commit, and whether the tree held changes that it
# does not have.
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain | wc -l) && \
	  if [ $$changes = 0 ]; then tree="clean"; else tree="dirty, $$changes paths differ from the commit"; fi && \
	  cd $(HANDOFF_DIR) && { \
	    echo "# commit $$commit"; echo "# tree $$tree"; \
	    $(foreach l,$(LEVELS),echo "# $(l) from its $(call handoff_stage,$(l)) database";) \
	    find * -type f ! -name MANIFEST | sort | xargs sha256sum; \
	  } > MANIFEST && \
	  echo "handoff: $$(grep -vc '^#' MANIFEST) files in $(HANDOFF_DIR) at commit $$commit, tree $$tree"

# INTEGRATION TABLES
# The pins, supply straps and clock insertion of the integration notes are
# written from the hand-off set that make handoff left in its folder.
INTEGRATION_TABLES := doc/integration_tables$(if $(filter ready_eco,$(UNIT_STAGE)),_ready)$(if $(VARIANT),_$(VARIANT)).rst
integration_tables = python3 scripts/integration_tables.py --handoff $(1) --corners "$(HANDOFF_CORNERS)" --output $(2)

.PHONY: integration-tables check-fault-integration-tables

integration-tables:
	@$(call integration_tables,$(HANDOFF_DIR),$(INTEGRATION_TABLES))

# The first summary line of the latency report is cut short. The rest of the
# set is linked from the hand-off folder, which must pass first.
INTEGRATION_FAULT_DIR = $(FAULTS_DIR)/integration

check-fault-integration-tables:
	@mkdir -p $(INTEGRATION_FAULT_DIR)/handoff/rdl_unit && \
	  $(call integration_tables,$(HANDOFF_DIR),$(INTEGRATION_FAULT_DIR)/tables.rst) && \
	  cp $(HANDOFF_DIR)/MANIFEST $(INTEGRATION_FAULT_DIR)/handoff/ && \
	  ln -sf $(abspath $(HANDOFF_DIR))/rdl_unit/rdl_unit.lef $(abspath $(HANDOFF_DIR))/rdl_unit/rdl_unit_func.sdc \
	    $(INTEGRATION_FAULT_DIR)/handoff/rdl_unit/ && \
	  sed -f tests/cases/clock_latency_cut.sed $(HANDOFF_DIR)/rdl_unit/rdl_unit_clock_latency.rpt \
	    > $(INTEGRATION_FAULT_DIR)/handoff/rdl_unit/rdl_unit_clock_latency.rpt && \
	  $(call expect_failure,$(call integration_tables,$(INTEGRATION_FAULT_DIR)/handoff,$(INTEGRATION_FAULT_DIR)/cut.rst),integration tables)

check-faults: check-fault-integration-tables
