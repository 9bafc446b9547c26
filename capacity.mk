# RELEASE 1.4
# The sequencer parks a stash entry after 256 rounds instead of 32. The change
# is a patch of the frozen sources like release 1.1's, applied after them to a
# copy of its own, and the sequencer is laid out again from the copy in
# release 1.1's outline. Release 1.1's lanes and top, with its alarm ECO, are
# reused unopened.
CAPACITY_PATCHES := $(RELEASE_1_1_PATCHES) eco/03_relocation_limit_rtl.patch eco/04_relocation_limit_bench.patch
CAPACITY_SOURCE_DIR := build/capacity_src

.PHONY: capacity-sources capacity-sequencer synth-rdl_sequencer_capacity equiv-rdl_sequencer_capacity

capacity-sources:
	@$(call patched_copy,$(CAPACITY_SOURCE_DIR),$(CAPACITY_PATCHES),capacity=build/capacity \
	  rdl_sequencer=build/capacity/rdl_sequencer extraction=build/extraction)

# SEQUENCER
# The copy lays the sequencer out as VARIANT=capacity, whose layouts go to its
# build/capacity, a link to the checkout's. Both trees then name every layout
# of the release by the same path. The copy's build/rdl_sequencer, where its
# netlist goes, is build/capacity/rdl_sequencer as well.
# The netlist is made by a make of its own: the layout's make names it by the
# path through build/capacity, where it has no rule, and make would not see it
# appear there while it runs.
capacity-sequencer: capacity-sources
	$(MAKE) -C $(CAPACITY_SOURCE_DIR) VARIANT=capacity synth-rdl_sequencer
	$(MAKE) -C $(CAPACITY_SOURCE_DIR) VARIANT=capacity final-rdl_sequencer gds-rdl_sequencer views-rdl_sequencer

synth-rdl_sequencer_capacity: capacity-sources
	$(MAKE) -C $(CAPACITY_SOURCE_DIR) synth-rdl_sequencer

equiv-rdl_sequencer_capacity: capacity-sources
	$(MAKE) -C $(CAPACITY_SOURCE_DIR) equiv-rdl_sequencer

# TOP
# The own checks read every level of the unit under build/capacity. The lanes
# and the top are copies of release 1.1's layouts, with their times, so that
# nothing built for release 1.4 can write into release 1.1's folders. The top's
# GDS is merged anew with the new sequencer's.
CAPACITY_LANE_FILES := final.odb final.def final.v final.spef final.gds final.gds.sha256 views
CAPACITY_TOP_FILES := place.odb final.odb eco.odb eco.def eco.v eco.spef alarm_eco.odb alarm_eco.def alarm_eco.v \
  alarm_eco.spef
CAPACITY_TOP_DIR := build/capacity/rdl_unit/layout
CAPACITY_GDS_PARTS := build/capacity/rdl_lane/layout/final.gds build/capacity/rdl_sequencer/layout/final.gds

.PHONY: capacity-unit capacity-unit-copies four-state-capacity same-sequencer-abstract check-fault-same-sequencer-abstract \
  handoff-capacity same-top check-fault-same-top

capacity-unit-copies:
	@mkdir -p build/capacity/rdl_lane/layout $(CAPACITY_TOP_DIR)
	@rsync -a --checksum $(addprefix build/rdl_lane/layout/,$(CAPACITY_LANE_FILES)) build/capacity/rdl_lane/layout/
	@rsync -a --checksum $(addprefix build/rdl_unit/layout/,$(CAPACITY_TOP_FILES)) $(CAPACITY_TOP_DIR)/

# The merge's rule is read only by the make that capacity-unit calls, after
# the copies exist, since its record reads them.
ifdef CAPACITY_MERGE
$(CAPACITY_TOP_DIR)/alarm_eco.gds: $(CAPACITY_TOP_DIR)/alarm_eco.def $(CAPACITY_GDS_PARTS) \
  $(call inputs_changed,$(CAPACITY_TOP_DIR)/alarm_eco_gds.inputs.sha256,flow/gds.py $(CAPACITY_TOP_DIR)/alarm_eco.def \
  $(CAPACITY_GDS_PARTS) $(SENSOR_LEF) build/capacity/rdl_lane/layout/views/rdl_lane.lef build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef,\
  $(KLAYOUT) $(PLATFORM_DIR) $(GDS_EMPTY),KLAYOUT,$(GDS_TECH) $(GDS_LEFS) $(CELL_GDS))
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd top=rdl_unit -rd out=$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(SENSOR_LEF) build/capacity/rdl_lane/layout/views/rdl_lane.lef build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef" \
	  -rd gds="$(CELL_GDS) $(CAPACITY_GDS_PARTS)" -rd empty='$(GDS_EMPTY)' > $(CAPACITY_TOP_DIR)/alarm_eco_gds.log 2>&1 \
	  || { tail -20 $(CAPACITY_TOP_DIR)/alarm_eco_gds.log; exit 1; }
	@$(call record_inputs,$(CAPACITY_TOP_DIR)/alarm_eco_gds.inputs.sha256)
endif

# The merge's make takes the copies as they stand: otherwise it lays the
# copied lane out again for its GDS, whose records were not copied, which
# gives the same layout but leaves it newer than its copied views.
capacity-unit: capacity-unit-copies
	@$(MAKE) --no-print-directory CAPACITY_MERGE=1 $(addprefix -o ,$(CAPACITY_KEPT)) $(CAPACITY_TOP_DIR)/alarm_eco.gds

# The checks of the top run with VARIANT=capacity on the copies. Make must not
# rebuild a copied layout or its views, whose records name release 1.1's
# inputs, so they are taken as they stand.
CAPACITY_KEPT := $(addprefix build/capacity/rdl_lane/layout/,final.odb final.def final.gds views/rdl_lane.parasitics) \
  build/capacity/rdl_sequencer/layout/views/rdl_sequencer.parasitics $(addprefix $(CAPACITY_TOP_DIR)/,eco.odb alarm_eco.odb)

four-state-capacity: capacity-sources
	$(MAKE) -C $(CAPACITY_SOURCE_DIR) four-state

# The sequencer's abstract must be release 1.1's line for line.
SEQUENCER_ABSTRACT := runs/rdl_sequencer.lef
same_sequencer_abstract = grep -v '^\#' $(SEQUENCER_ABSTRACT) | diff - <(grep -v '^\#' $(1)) > $(2); status=$$?; \
  if [ $$status -eq 0 ]; then echo "SAME SEQUENCER ABSTRACT PASS"; else head -20 $(2); echo "SAME SEQUENCER ABSTRACT FAIL"; fi; \
  exit $$status

same-sequencer-abstract:
	@mkdir -p build/checks/capacity && \
	  bash -c '$(call same_sequencer_abstract,build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef,build/checks/capacity/same_sequencer.diff)'

# The clk pin one M5 track along the south edge.
check-fault-same-sequencer-abstract:
	@mkdir -p $(FAULTS_DIR)/same_sequencer_abstract && \
	  awk -f tests/cases/abstract_clock_pin_moved.awk build/capacity/rdl_sequencer/layout/views/rdl_sequencer.lef \
	    > $(FAULTS_DIR)/same_sequencer_abstract/rdl_sequencer.lef && \
	  $(call expect_failure,( bash -c '$(call same_sequencer_abstract,$(FAULTS_DIR)/same_sequencer_abstract/rdl_sequencer.lef,$(FAULTS_DIR)/same_sequencer_abstract/same.diff)' ),same sequencer abstract)

check-faults: check-fault-same-sequencer-abstract

# The top's DEF, netlist and parasitics must be release 1.1's alarm ECO, by
# the checksums of its release.
same_top = grep ' build/rdl_unit/layout/alarm_eco\.' $(1) | sed 's| build/rdl_unit/layout/| $(CAPACITY_TOP_DIR)/|' \
  | sha256sum --check --strict && echo "SAME TOP PASS"

same-top:
	@$(call same_top,$(RELEASE_1_1_LAYOUTS))

# The list's first line of the three is given a checksum of zeros.
check-fault-same-top:
	@mkdir -p $(FAULTS_DIR)/same_top && grep ' build/rdl_unit/layout/alarm_eco\.' $(RELEASE_1_1_LAYOUTS) \
	  | sed -f tests/cases/release_layouts_zero.sed > $(FAULTS_DIR)/same_top/layouts.sha256 && \
	  $(call expect_failure,( $(call same_top,$(FAULTS_DIR)/same_top/layouts.sha256) ),same top)

check-faults: check-fault-same-top

# HAND-OFF
# Release 1.1's set with release 1.4's sequencer, the merged GDS, and the
# unit's models and clock latency timed with the new sequencer.
handoff-capacity:
	@$(MAKE) --no-print-directory handoff VARIANT=capacity UNIT_STAGE=alarm_eco $(addprefix -o ,$(CAPACITY_KEPT))
