# ECO SOURCES
# Release 1.1 changes the frozen sources only through the patches in eco/.
# make copies the checkout to build/eco/src, applies every patch in the order
# of its number, and builds the copy with its own make and the frozen rules.
# The copy's level folder build/rdl_unit is build/rdl_unit_eco here, so the
# patched top lies beside the frozen one.
ECO_SOURCE_DIR := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVEL_DIR := build/rdl_unit_eco

.PHONY: eco-sources synth-rdl_unit_eco equiv-rdl_unit_eco clean-eco

# The copy is replaced only when its content changes. A patch must apply as
# written, without fuzz or reversal, or the copy is not made.
eco-sources:
	@rm -rf $(ECO_SOURCE_DIR).new
	@mkdir -p $(ECO_SOURCE_DIR).new/build $(ECO_LEVEL_DIR)
	@git ls-files -z | grep -zv '^eco' | xargs -0 cp --parents -t $(ECO_SOURCE_DIR).new
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE_DIR).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "$$patch does not apply to the checkout"; exit 1; }; \
	done
	@ln -s $(abspath $(ECO_LEVEL_DIR)) $(ECO_SOURCE_DIR).new/build/rdl_unit
	@if diff -r -q --no-dereference $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR) > /dev/null 2>&1; then \
	  rm -rf $(ECO_SOURCE_DIR).new; \
	else \
	  rm -rf $(ECO_SOURCE_DIR) && mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR); \
	fi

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

$(ALARM_ECO_DIR)/alarm_eco.odb: $(ALARM_ECO_DIR)/eco.odb $(ALARM_ECO_DIR)/eco.spef $(call stage_inputs,rdl_unit,eco_sensor_alarm,SS FF,\
  flow/eco_sensor_alarm.tcl $(BACKEND_SCRIPTS) $(foreach mode,func shift,$(call sdc_files,constraints/rdl_unit_$(mode).sdc)))
	$(call stage,rdl_unit,eco_sensor_alarm)
	@$(call record_stage,rdl_unit,eco_sensor_alarm)

$(ALARM_ECO_DIR)/alarm_eco.def $(ALARM_ECO_DIR)/alarm_eco.v $(ALARM_ECO_DIR)/alarm_eco.spef: $(ALARM_ECO_DIR)/alarm_eco.odb ;

$(ALARM_ECO_DIR)/alarm_eco.gds: $(ALARM_ECO_DIR)/alarm_eco.def $(GDS_CHECKSUMS_rdl_unit) $(PARTITION_CHECKSUMS_rdl_unit) \
  $(call gds_inputs,rdl_unit,alarm_eco_gds)
	$(call merge_gds,rdl_unit,alarm_eco_gds)
	@$(call record_stage,rdl_unit,alarm_eco_gds)

# The four-state run of the own checks takes the patched sources and bench.
.PHONY: four-state-eco
four-state-eco: eco-sources
	$(MAKE) -C $(ECO_SOURCE_DIR) four-state
