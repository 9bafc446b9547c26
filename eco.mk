# ECO SOURCES
# Release 1.1 changes the frozen sources only through the patches in eco/.
# make copies the checkout to build/eco/src, applies every patch in the order
# of its number, and builds the copy with its own make and the frozen rules.
# The copy's level folder build/rdl_unit is build/rdl_unit_eco here, so the
# patched top lies beside the frozen one.
ECO_SOURCE_DIR := build/eco/src
RELEASE_1_1_PATCHES := eco/01_sensor_alarm_rtl.patch eco/02_sensor_alarm_bench.patch
ECO_PATCHES := $(RELEASE_1_1_PATCHES)
ECO_LEVEL_DIR := build/rdl_unit_eco

.PHONY: eco-sources synth-rdl_unit_eco equiv-rdl_unit_eco clean-eco

# $(call patched_copy,FOLDER,PATCHES,LINKS) copies the checkout and applies
# the patches in order. The copy is replaced only when its content changes.
# Each of LINKS, NAME=FOLDER, makes the copy's build/NAME a link to a folder
# beside the checkout's, so that a new copy keeps the results there. A patch
# must apply as written, without fuzz or reversal, or the copy is not made.
patched_copy = rm -rf $(1).new && mkdir -p $(1).new/build && \
  git ls-files -z | grep -zv '^eco' | xargs -0 cp --parents -t $(1).new && \
  for patch in $(2); do \
    echo "applying $$patch"; \
    patch -d $(1).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
      || { echo "$$patch does not apply to the checkout"; exit 1; }; \
  done && \
  $(foreach link,$(3),mkdir -p $(word 2,$(subst =, ,$(link))) && \
    ln -s $(abspath $(word 2,$(subst =, ,$(link)))) $(1).new/build/$(word 1,$(subst =, ,$(link))) && ) \
  if diff -r -q --no-dereference $(1).new $(1) > /dev/null 2>&1; then \
    rm -rf $(1).new; \
  else \
    rm -rf $(1) && mv $(1).new $(1); \
  fi

eco-sources:
	@$(call patched_copy,$(ECO_SOURCE_DIR),$(ECO_PATCHES),rdl_unit=$(ECO_LEVEL_DIR))

# SYNTHESIS AND EQUIVALENCE OF THE PATCHED TOP
synth-rdl_unit_eco: eco-sources
	$(MAKE) -C $(ECO_SOURCE_DIR) synth-rdl_unit

equiv-rdl_unit_eco: eco-sources
	$(MAKE) -C $(ECO_SOURCE_DIR) equiv-rdl_unit

clean-eco:
	rm -rf build/eco $(ECO_LEVEL_DIR)

# METAL-ONLY ECO OF THE TOP
# Release 1.1 takes the top's routed database of release 1.0.1 and joins spare
# gates into the cone of sensor_alarm, with no cell added, moved or resized. It
# writes its own database, DEF, netlist, parasitics and GDS beside eco.*.
ALARM_ECO_DIR := $(call layout_dir,rdl_unit)

.PHONY: alarm-eco
alarm-eco: $(ALARM_ECO_DIR)/alarm_eco.gds

# Release 1.4 copies the top of this ECO and merges its GDS in capacity.mk.
ifneq ($(VARIANT),capacity)
$(ALARM_ECO_DIR)/alarm_eco.odb: $(ALARM_ECO_DIR)/eco.odb $(ALARM_ECO_DIR)/eco.spef $(call stage_inputs,rdl_unit,eco_sensor_alarm,SS FF,\
  flow/eco_sensor_alarm.tcl $(BACKEND_SCRIPTS) $(foreach mode,func shift,$(call sdc_files,constraints/rdl_unit_$(mode).sdc)))
	$(call stage,rdl_unit,eco_sensor_alarm)
	@$(call record_stage,rdl_unit,eco_sensor_alarm)

$(ALARM_ECO_DIR)/alarm_eco.def $(ALARM_ECO_DIR)/alarm_eco.v $(ALARM_ECO_DIR)/alarm_eco.spef: $(ALARM_ECO_DIR)/alarm_eco.odb ;

$(ALARM_ECO_DIR)/alarm_eco.gds: $(ALARM_ECO_DIR)/alarm_eco.def $(GDS_CHECKSUMS_rdl_unit) $(PARTITION_CHECKSUMS_rdl_unit) \
  $(call gds_inputs,rdl_unit,alarm_eco_gds)
	$(call merge_gds,rdl_unit,alarm_eco_gds)
	@$(call record_stage,rdl_unit,alarm_eco_gds)
endif

# The four-state run of the own checks takes the patched sources and bench.
.PHONY: four-state-eco
four-state-eco: eco-sources
	$(MAKE) -C $(ECO_SOURCE_DIR) four-state
