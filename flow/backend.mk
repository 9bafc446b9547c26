KLAYOUT ?= klayout
KLAYOUT_VERSION_COMMAND = $(KLAYOUT) -v
BACKEND_SCRIPTS := flow/corners.tcl flow/report.tcl flow/layer_rc.tcl

# GDS
# The memories and the sensor have no layout in the kit, so they stay empty
# cells. The top takes the partitions' own GDS.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY := fakeram_.*|fakeregfile_.*|droop_temp_sensor
GDS_PARTS_rdl_unit = $(foreach p,$(PARTITIONS),$(call layout_dir,$(p))/final.gds)
GDS_CHECKSUMS_rdl_unit = $(addsuffix .sha256,$(GDS_PARTS_rdl_unit))

# $(call merge_gds,LEVEL,LOG) streams the rule's DEF into the rule's target.
merge_gds = $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd top=$(1) -rd out=$@ \
  -rd tech=$(GDS_TECH) -rd lefs="$(GDS_LEFS) $(EXTRA_LEFS_$(1))" \
  -rd gds="$(CELL_GDS) $(GDS_PARTS_$(1))" -rd empty='$(GDS_EMPTY)' > $(call layout_dir,$(1))/$(2).log 2>&1 \
  || { tail -20 $(call layout_dir,$(1))/$(2).log; exit 1; }

# $(call gds_inputs,LEVEL,LOG) records the merge's script, the sensor's LEF at
# the top, the merge's settings, KLayout's version and the kit files that the
# merge reads. The partitions' layouts count by their checksums, because the
# merge writes no time stamps.
gds_inputs = $(call inputs_changed,$(call layout_record,$(1),$(2)),flow/gds.py $(call sensor_views,$(1)),\
  $(1) $(KLAYOUT) $(PLATFORM_DIR) $(GDS_EMPTY) $(EXTRA_LEFS_$(1)) $(GDS_PARTS_$(1)),KLAYOUT,$(GDS_TECH) $(GDS_LEFS) $(CELL_GDS))

.PHONY: $(foreach s,cts route final gds,$(addprefix $(s)-,$(LEVELS))) $(addprefix views-,$(LEVELS))

# TOP STAGE
# The top's last stage, which its views, hand-off and own checks read, is the
# ECO round of release 1.0.1. Release 1.1 reads the alarm ECO instead
# (UNIT_STAGE=alarm_eco, which CHECK_STAGE=alarm_eco implies), and release 1.5
# its ECO on release 1.4's, the compact unit's or the grade's top
# (UNIT_STAGE=ready_eco with VARIANT=capacity, compact or fast), each with its
# views in a folder of their own and its own sign-off configuration.
ECO_STAGES := alarm_eco ready_eco
UNIT_STAGE ?= $(or $(filter $(ECO_STAGES),$(CHECK_STAGE)),eco)
SIGNOFF_NAME_rdl_unit = $(if $(filter alarm_eco,$(UNIT_STAGE)),$(if $(filter capacity,$(VARIANT)),rdl_unit,rdl_unit_eco),rdl_unit)
SIGNOFF_FULL_NAME_rdl_unit = $(if $(filter ready_eco,$(UNIT_STAGE)),rdl_unit_ready$(if $(filter compact fast,$(VARIANT)),_$(VARIANT)))
VIEWS_FOLDER_rdl_unit = $(if $(filter $(ECO_STAGES),$(UNIT_STAGE)),views_$(UNIT_STAGE),views)
signoff_name = $(or $(SIGNOFF_FULL_NAME_$(1)),$(or $(SIGNOFF_NAME_$(1)),$(1))$(if $(VARIANT),$(if $(filter $(1),$(REUSED_LEVELS)),,_$(VARIANT))))

# VIEWS
# A level's views come from its last stage, and the unit's model is written
# for each mode. They are written again when the level's sign-off extracts it
# anew, and the top's when a partition's views change.
views_stage = $(if $(filter rdl_unit,$(1)),$(UNIT_STAGE),final)
views_dir = $(call layout_dir,$(1))/$(or $(VIEWS_FOLDER_$(1)),views)
VIEWS_MODES_rdl_unit := func shift
# Only the layout that the sign-off reads can take its extraction. A
# partition's views always wait for an extraction of its layout by the
# sign-off, so that the top is laid out on the same views in every build. The
# unit's model takes the extraction of the top's own sign-off once that has
# run on the layout.
views_extraction = $(if $(filter $(PARTITIONS),$(1)),build/extraction,build/signoff)/$(call signoff_name,$(1))
views_signoff_parasitics = $(if $(filter $(SIGNOFF_ROOT)/$(1)/layout,$(call layout_dir,$(1))),$(call views_extraction,$(1))/parasitics)
views_signoff_inputs = $(if $(call views_signoff_parasitics,$(1)),$(if $(filter $(PARTITIONS),$(1)),\
  $(call views_extraction,$(1))/report.json,$(wildcard $(call views_signoff_parasitics,$(1))/*.spef)))
EXTRACTION_THREADS ?= 4
views_names = $(foreach c,$(VIEW_CORNERS),$(if $(VIEWS_MODES_$(1)),$(foreach m,$(VIEWS_MODES_$(1)),$(1)_$(m)_$(c)),$(1)_$(c)))

# $(call views_session,LEVEL,CORNER,MODE[,FOLDER,SDC]) writes the views of one
# corner, and of one mode at the top, in a session of its own.
views_session = { mkdir -p $(or $(4),$(call views_dir,$(1))) && \
  LEVEL=$(1) VARIANT=$(VARIANT) LAYOUT_DIR=$(call layout_dir,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$(2) \
  VIEWS_STAGE=$(call views_stage,$(1)) VIEWS_MODE=$(3) VIEWS_DIR=$(or $(4),$(call views_dir,$(1))) \
  FLOW_SDC=$(or $(5),$(if $(3),$(CONSTRAINTS_DIR)/$(1)_$(3).sdc,$(SDC_$(1)))) SIGNOFF_PARASITICS=$(call views_signoff_parasitics,$(1)) \
  EXTRA_LEFS="$(EXTRA_LEFS_$(1))" EXTRA_LIBS="$(call extra_libs,$(1),$(2))" \
  $(PNR) $(PNR_OPTIONS) -log $(call views_log,$(1),$(2),$(3),$(4)) flow/views.tcl > /dev/null \
  || { tail -5 $(call views_log,$(1),$(2),$(3),$(4)); false; }; }
views_log = $(or $(4),$(call views_dir,$(1)))/$(1)$(if $(3),_$(3))_$(2).log

# The views stage reads the constraints of each mode, the margin script, a
# derivative's margin settings and the sensor's views at every corner.
views_sdc = $(if $(VIEWS_MODES_$(1)),$(foreach m,$(VIEWS_MODES_$(1)),$(CONSTRAINTS_DIR)/$(1)_$(m).sdc),$(SDC_$(1)))
views_inputs = $(call stage_inputs,$(1),views,$(VIEW_CORNERS),flow/views.tcl scripts/view_margin.py \
  $(wildcard flow/levels/$(VARIANT)/$(1)_views.tcl) $(foreach sdc,$(call views_sdc,$(1)),$(call sdc_files,$(sdc))),$(call views_stage,$(1)) $(VIEWS_MODES_$(1)) \
  $(call views_sdc,$(1)) $(call views_signoff_parasitics,$(1)))

define backend_rules
cts-$(1): $(call layout_dir,$(1))/cts.odb
route-$(1): $(call layout_dir,$(1))/route.odb
final-$(1): $(call layout_dir,$(1))/final.odb
gds-$(1): $(call layout_dir,$(1))/final.gds
views-$(1): $(call views_dir,$(1))/$(1).parasitics

$(call layout_dir,$(1))/cts.odb: $(call layout_dir,$(1))/place.odb $(CTS_LIBS_$(1)) $(call stage_inputs,$(1),cts,SS FF,\
  flow/cts.tcl flow/ports.tcl $(BACKEND_SCRIPTS) $(call sdc_files,$(SDC_$(1))),$(SDC_$(1)))
	$$(call stage,$(1),cts)
	@$$(call record_stage,$(1),cts)

$(call layout_dir,$(1))/route.odb: $(call layout_dir,$(1))/cts.odb $(call stage_inputs,$(1),route,SS FF,\
  flow/route.tcl flow/ports.tcl $(BACKEND_SCRIPTS) $(call sdc_files,$(SDC_$(1))),$(SDC_$(1)))
	$$(call stage,$(1),route)
	@$$(call record_stage,$(1),route)

$(call layout_dir,$(1))/final.odb: $(call layout_dir,$(1))/route.odb $(call stage_inputs,$(1),finish,SS FF,\
  flow/finish.tcl $(BACKEND_SCRIPTS) $(call sdc_files,$(SDC_$(1))),$(SDC_$(1)))
	$$(call stage,$(1),finish)
	@$$(call record_stage,$(1),finish)

$(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.v $(call layout_dir,$(1))/final.spef: \
  $(call layout_dir,$(1))/final.odb ;

$(call layout_dir,$(1))/final.gds: $(call layout_dir,$(1))/final.def $(GDS_CHECKSUMS_$(1)) $(PARTITION_CHECKSUMS_$(1)) \
  $(call gds_inputs,$(1),gds) $(call checksum_missing,$(call layout_dir,$(1))/final.gds.sha256)
	$$(call merge_gds,$(1),gds)
	@$$(call record_checksum,$(call layout_dir,$(1)),final.gds,final.gds.sha256)
	@$$(call record_stage,$(1),gds)

$(call checksum_rule,$(call layout_dir,$(1))/final.gds.sha256,$(call layout_dir,$(1))/final.gds)

# The record of the parasitics that each view was written from stands for
# them all, because the abstract is not rewritten for a new extraction.
$(call views_dir,$(1))/$(1).parasitics: $(call layout_dir,$(1))/$(call views_stage,$(1)).spef \
  $(call views_signoff_inputs,$(1)) \
  $(PARTITION_CHECKSUMS_$(1)) $(if $(filter $(PARTITIONS),$(1)),$(call checksum_missing,$(call views_dir,$(1))/$(1).views.sha256)) \
  $(call views_inputs,$(1))
	$(foreach c,$(VIEW_CORNERS),$(foreach m,$(or $(VIEWS_MODES_$(1)),-),$$(call views_session,$(1),$(c),$(filter-out -,$(m))) && )) \
	  cat $(foreach n,$(call views_names,$(1)),$(call views_dir,$(1))/$(n).parasitics) > $$@
	$(if $(filter $(PARTITIONS),$(1)),@$$(call record_views,$(call views_dir,$(1)),$(1)))
	@$$(call record_stage,$(1),views)

$(call views_dir,$(1))/$(1).lef $(foreach n,$(call views_names,$(1)),$(call views_dir,$(1))/$(n).lib): \
  $(call views_dir,$(1))/$(1).parasitics ;
endef

# TREE VIEWS
# The top's tree takes each partition's insertion delay as the middle of the
# partition's own tree, where its port registers lie, and not as its latest
# register, which the view's max_clock_tree_path gives. Only the clock tree
# stage reads these copies; their timing arcs are the views' own.
TREE_VIEWS_DIR = $(call layout_dir,rdl_unit)/tree_views
CTS_LIBS_rdl_unit = $(foreach p,$(PARTITIONS),$(foreach c,SS FF,$(TREE_VIEWS_DIR)/$(p)_$(c).lib))
STAGE_LIBS_rdl_unit_cts = $(call sensor_lib,SS) $(foreach p,$(PARTITIONS),$(TREE_VIEWS_DIR)/$(p)_SS.lib)

define tree_view_rule
$(TREE_VIEWS_DIR)/$(1)_$(2).lib: $(call views_checksum,$(1)) \
  $(call inputs_changed,$(TREE_VIEWS_DIR)/$(1)_$(2).inputs.sha256,scripts/tree_views.py,$(PARTITION_VIEWS_$(1))/$(1)_$(2).lib,PYTHON)
	@mkdir -p $$(@D) && python3 scripts/tree_views.py $(PARTITION_VIEWS_$(1))/$(1)_$(2).lib $$@
	@$$(call record_inputs,$(TREE_VIEWS_DIR)/$(1)_$(2).inputs.sha256)
endef
$(foreach p,$(PARTITIONS),$(foreach c,SS FF,$(eval $(call tree_view_rule,$(p),$(c)))))

$(foreach l,$(LEVELS),$(eval $(call backend_rules,$(l))))

# EXTRACTION FOR THE VIEWS
# The sign-off's extraction alone, in a folder of its own, for each partition
# laid out where the sign-off reads it.
define extraction_rule
$(call views_extraction,$(1))/report.json: $(call layout_dir,$(1))/final.def $(call layout_dir,$(1))/final.gds
	mkdir -p $$(@D) && signoff run signoff/$(call signoff_name,$(1)).toml --only parasitics --out $$(@D) -j $(EXTRACTION_THREADS) > $$(@D).log 2>&1 \
	  || { tail -5 $$(@D).log; false; }
endef
$(foreach p,$(PARTITIONS),$(if $(call views_signoff_parasitics,$(p)),$(eval $(call extraction_rule,$(p)))))

$(foreach p,$(PARTITIONS),$(eval $(call checksum_rule,$(call views_dir,$(p))/$(p).views.sha256,$(call views_dir,$(p))/$(p).parasitics)))

# ECO
# A round on the routed top, timed with the flow's own extraction. It writes
# its own database, DEF, netlist and GDS beside the finish stage's, which stay
# as they are.
ECO_DIR := $(call layout_dir,rdl_unit)

.PHONY: eco-rdl_unit
eco-rdl_unit: $(ECO_DIR)/eco.gds

$(ECO_DIR)/eco.odb: $(ECO_DIR)/final.odb $(call stage_inputs,rdl_unit,eco,SS FF,\
  flow/eco.tcl $(BACKEND_SCRIPTS) $(call sdc_files,$(SDC_rdl_unit)),$(SDC_rdl_unit))
	$(call stage,rdl_unit,eco)
	@$(call record_stage,rdl_unit,eco)

$(ECO_DIR)/eco.def $(ECO_DIR)/eco.v $(ECO_DIR)/eco.spef: $(ECO_DIR)/eco.odb ;

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.def $(GDS_CHECKSUMS_rdl_unit) $(PARTITION_CHECKSUMS_rdl_unit) $(call gds_inputs,rdl_unit,eco_gds)
	$(call merge_gds,rdl_unit,eco_gds)
	@$(call record_stage,rdl_unit,eco_gds)

# PICTURES
# doc/images holds a picture of each level's last layout, written by
# make picture-LEVEL (with VARIANT=compact for the derivative's).
picture_name = doc/images/$(1)$(if $(filter ready_eco,$(UNIT_STAGE)),_ready)$(if $(VARIANT),_$(VARIANT)).png
picture_def = $(call layout_dir,$(1))/$(call views_stage,$(1)).def
picture_lefs = $(if $(filter rdl_unit,$(1)),$(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p).lef))

.PHONY: $(addprefix picture-,$(LEVELS))
$(addprefix picture-,$(LEVELS)):
	DEF=$(call picture_def,$(patsubst picture-%,%,$@)) PLATFORM_DIR=$(PLATFORM_DIR) WIDTH=700 \
	  EXTRA_LEFS="$(call picture_lefs,$(patsubst picture-%,%,$@))" IMAGE=$(call picture_name,$(patsubst picture-%,%,$@)) \
	  $(PYTHON_EXE) scripts/layout_picture.py
