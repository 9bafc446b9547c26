# SETTINGS
# The own checks of release 1.1's alarm ECO keep their results apart.
CHECKS_DIR := build/checks$(if $(filter $(ECO_STAGES),$(UNIT_STAGE)),/$(UNIT_STAGE))$(if $(VARIANT),/$(VARIANT))
CHECK_THREADS ?= 4
CHECK_PLATFORM_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SIGNOFF_LEVELS := rdl_lane rdl_sequencer rdl_unit
SIGNOFF_THREADS ?= 5
# A release's clean run gives --release, so that its runs are the release runs.
SIGNOFF_RUN_OPTIONS ?=
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
CHECK_LEFS = $(foreach vt,R L SL,$(CHECK_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM_DIR)/lef/fakeram_256x128.lef $(CHECK_PLATFORM_DIR)/lef/fakeregfile_64x64.lef views/droop_temp_sensor.lef

# $(call level_files,LEVEL,PREFIX) sets PREFIXNETLIST, PREFIXSPEF, PREFIXDATABASE and
# PREFIXCLOCK_TREE_BUILT in the recipe's shell, from the finished layout or else
# from the latest database of the flow. The top is read at TOP_STAGE where that
# is set.
level_files = files=$$(TIMED_STAGE=$(if $(filter rdl_unit,$(1)),$(TOP_STAGE)) PNR="$(PNR) $(PNR_OPTIONS)" LAYOUT_ROOT=$(LAYOUT_ROOT) \
  PLATFORM_DIR=$(CHECK_PLATFORM_DIR) scripts/level_files.sh $(1) $(CHECKS_DIR)/$(1) $(2)) && eval "$$files"
layout_session = PLATFORM_DIR=$(CHECK_PLATFORM_DIR) THREADS=$(CHECK_THREADS) $(PNR) $(PNR_OPTIONS)

.PHONY: signoff $(addprefix scan-shift-,$(SIGNOFF_LEVELS)) flat-sessions flat-timing boundary-skew sensor-ir \
  check-faults check-fault-scan check-fault-flat-timing check-fault-boundary-skew check-fault-sensor-ir \
  check-fault-bump-pitch

# SCAN SHIFT
# $(call scan_shift,LEVEL,NETLISTS,FOLDER) traces every chain of the level and
# shifts a pattern through all of them at once.
SCAN_MODELS := models/fakeram_256x128.v models/fakeregfile_64x64.v models/droop_temp_sensor.sv
scan_shift = python3 scripts/scan_chains.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
  $(foreach model,$(SCAN_MODELS),--model $(model)) --platform $(CHECK_PLATFORM_DIR) --out $(3) \
  && { $(call four_state_sim,$(3)/files.f,scan_tb,1,-nospecify) > $(3)/sim.log 2>&1; status=$$?; \
  grep -E '^chain |^SCAN ' $(3)/sim.log; [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(3)/sim.log; }

scan-shift-rdl_lane scan-shift-rdl_sequencer:
	@$(call level_files,$(patsubst scan-shift-%,%,$@),) && \
	  $(call scan_shift,$(patsubst scan-shift-%,%,$@),$$NETLIST,$(CHECKS_DIR)/scan/$(patsubst scan-shift-%,%,$@))

# The top's chains run through the partitions' own netlists.
scan-shift-rdl_unit:
	@$(call level_files,rdl_unit,) && $(call level_files,rdl_lane,LANE_) && $(call level_files,rdl_sequencer,SEQUENCER_) && \
	  $(call scan_shift,rdl_unit,$$NETLIST $$LANE_NETLIST $$SEQUENCER_NETLIST,$(CHECKS_DIR)/scan/rdl_unit)

# FLAT TIMING
# Every level's netlist and parasitics, linked flat at the top, one session for
# each mode and corner. Each session also measures the clock arrival at the
# registers on the partitions' port paths.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SDC_func := $(CONSTRAINTS_DIR)/rdl_unit_func.sdc
FLAT_SDC_shift := $(CONSTRAINTS_DIR)/rdl_unit_shift.sdc
FUNC_PERIOD_PS := $(if $(filter fast,$(VARIANT)),909,1000)
FLAT_PERIODS := func=$(FUNC_PERIOD_PS) shift=10000

# $(call flat_session,MODE,CORNER,SDC,FOLDER) leaves FOLDER/status at 0 when the slack is met.
flat_session = mkdir -p $(4) && rm -f $(4)/slack.txt $(4)/arrivals.txt && \
  MODE=$(1) CORNER=$(2) SDC=$(3) OUT_DIR=$(4) BOUNDARY_REGISTERS=$(CHECKS_DIR)/flat/boundary_registers.txt \
  TOP_NETLIST=$$NETLIST TOP_SPEF=$$SPEF LANE_NETLIST=$$LANE_NETLIST LANE_SPEF=$$LANE_SPEF \
  SEQUENCER_NETLIST=$$SEQUENCER_NETLIST SEQUENCER_SPEF=$$SEQUENCER_SPEF \
  $(layout_session) scripts/flat_timing.tcl > $(4)/session.log 2>&1; echo $$? > $(4)/status; \
  grep '^flat timing:' $(4)/session.log | grep -v FAIL || tail -5 $(4)/session.log

# TOP_STAGE times the top at an earlier stage (cts, route) against the
# partitions' finished layouts, or at the alarm ECO of release 1.1.
TOP_STAGE ?= $(filter $(ECO_STAGES),$(UNIT_STAGE))
flat_inputs = $(call level_files,rdl_unit,) && $(call level_files,rdl_lane,LANE_) && \
  $(call level_files,rdl_sequencer,SEQUENCER_) && mkdir -p $(CHECKS_DIR)/flat && \
  python3 scripts/boundary_skew.py list --top-netlist $$NETLIST --partition-netlist $$LANE_NETLIST \
  --partition-netlist $$SEQUENCER_NETLIST $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
  --out $(CHECKS_DIR)/flat/boundary_registers.txt

flat-sessions:
	@$(flat_inputs) && \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,$(mode),$(corner),$(FLAT_SDC_$(mode)),$(CHECKS_DIR)/flat/$(mode)_$(corner)); ))

# Setup is judged at SS and hold at FF, and a session that ended without its
# figures fails.
flat_verdict = failed=0; for folder in $(1); do \
  if [ ! -s $$folder/slack.txt ] || [ "$$(cat $$folder/status)" != 0 ]; then failed=1; fi; done; \
  if [ $$failed = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$failed

FLAT_FOLDERS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner)))

flat-timing: flat-sessions
	@$(call flat_verdict,$(FLAT_FOLDERS))

# BOUNDARY SKEW
boundary-skew: flat-sessions
	@python3 scripts/boundary_skew.py judge $(foreach period,$(FLAT_PERIODS),--period $(period)) \
	  $(addsuffix /arrivals.txt,$(FLAT_FOLDERS))

# IR DROP
# Every supply node of the top, the partitions' pins and the sensor's among
# them, is held to the top's share of the rail budget. Sources come from the
# top's sign-off configuration when it names them, else each rail has a bump
# on M9 every 50 um.
IR_BUMP_PITCH := 50
IR_BUMP_SIZE := 16
# Release 1.4 takes release 1.1's lanes around its own sequencer.
IR_PARTITIONS := $(foreach lane,$(LANE_INSTANCES),$(lane)=rdl_lane) \
  u_sequencer=rdl_sequencer$(if $(filter capacity,$(VARIANT)),_capacity)
IR_PARTITION_REPORT ?= build/signoff/{level}$(if $(filter-out capacity,$(VARIANT)),_$(VARIANT))/report.json

# $(call sensor_ir,FOLDER,SOURCES[,PITCH]) reads the DEF beside the top's database.
sensor_ir = rm -f $(1)/session.log && $(call level_files,rdl_unit,) && mkdir -p $(1) && \
  power=$$(python3 scripts/partition_power.py $(addprefix --partition ,$(IR_PARTITIONS)) \
  --report $(IR_PARTITION_REPORT)) && \
  DEF=$${DATABASE%.odb}.def SPEF=$$SPEF CLOCK_TREE_BUILT=$$CLOCK_TREE_BUILT SDC=$(FLAT_SDC_func) OUT_DIR=$(1) \
  PARTITION_LEFS="$(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p).lef)" \
  PARTITION_LIBS="$(foreach p,$(PARTITIONS),$(PARTITION_VIEWS_$(p))/$(p)_TT.lib)" \
  PARTITION_POWER="$$power" SOURCES=$(2) BUMP_PITCH=$(or $(3),$(IR_BUMP_PITCH)) BUMP_SIZE=$(IR_BUMP_SIZE) \
  PLATFORM_DIR=$(CHECK_PLATFORM_DIR) THREADS=$(CHECK_THREADS) \
  $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/sensor_ir.tcl > $(1)/session.log 2>&1; \
  status=$$?; grep -sE '^IR drop|^IR DROP' $(1)/session.log || tail -5 $(1)/session.log 2>/dev/null; \
  [ $$status -eq 0 ] && grep -q '^IR DROP PASS' $(1)/session.log

sensor-ir:
	@mkdir -p $(CHECKS_DIR)/ir && python3 scripts/power_sources.py signoff/$(call signoff_name,rdl_unit).toml \
	  $(CHECKS_DIR)/ir/sources.txt && \
	  $(call sensor_ir,$(CHECKS_DIR)/ir,$(CHECKS_DIR)/ir/sources.txt)

# FAULTS
# Each check must fail on a bad input of its own, kept in tests/cases.
FAULTS_DIR := $(CHECKS_DIR)/faults
expect_failure = if $(1); then echo "$(2): the check passed a bad input"; exit 1; else echo "$(2): failed as it must"; fi

# One lane register leaves shift mode, so its chain captures data instead.
check-fault-scan:
	@$(call level_files,rdl_lane,) && mkdir -p $(FAULTS_DIR)/scan && \
	  sed -f tests/cases/scan_enable_cut.sed $$NETLIST > $(FAULTS_DIR)/scan/rdl_lane.v && \
	  $(call expect_failure,( $(call scan_shift,rdl_lane,$(FAULTS_DIR)/scan/rdl_lane.v,$(FAULTS_DIR)/scan) ),scan shift)

# The clock is given far more setup uncertainty than its period leaves.
check-fault-flat-timing:
	@$(flat_inputs) && \
	  $(call flat_session,func,SS,tests/cases/flat_timing_uncertainty.sdc,$(FAULTS_DIR)/flat/func_SS) && \
	  $(call expect_failure,( $(call flat_verdict,$(FAULTS_DIR)/flat/func_SS) ),flat timing)

# Lane 2's clock root is made late.
check-fault-boundary-skew:
	@$(flat_inputs) && \
	  $(call flat_session,func,SS,tests/cases/late_lane_clock.sdc,$(FAULTS_DIR)/skew/func_SS) && \
	  $(call expect_failure,python3 scripts/boundary_skew.py judge --period func=$(FUNC_PERIOD_PS) $(FAULTS_DIR)/skew/func_SS/arrivals.txt,boundary skew)

# The whole unit is fed from five pairs of bumps along its north edge.
check-fault-sensor-ir:
	@$(call expect_failure,( $(call sensor_ir,$(FAULTS_DIR)/ir,tests/cases/sensor_ir_north_bumps.txt) ),sensor IR)

# Bumps on a 100 um pitch leave the sensor within the limit but not the
# sequencer's pins. The fault counts only where a rail fails on its worst node
# alone and no rail on the sensor.
ir_pitch_log := $(FAULTS_DIR)/ir_pitch/session.log
check-fault-bump-pitch:
	@$(call expect_failure,( $(call sensor_ir,$(FAULTS_DIR)/ir_pitch,,100) || ! grep -q 'FAIL .worst.$$' $(ir_pitch_log) \
	  || grep -q 'FAIL .sensor' $(ir_pitch_log) ),bump pitch IR)

check-faults: check-fault-scan check-fault-flat-timing check-fault-boundary-skew check-fault-sensor-ir \
  check-fault-bump-pitch

# LAYOUT CHECK FAULTS
# $(call layout_fault,LEVEL,CHECK,SCRIPT,NAME) runs the check on a copy of the
# level's DEF edited by a sed or awk script.
layout_fault = mkdir -p $(FAULTS_DIR)/$(2) && \
  $(if $(filter %.awk,$(3)),awk,sed) -f $(3) $(call check_def,$(1)) > $(FAULTS_DIR)/$(2)/$(1).def && \
  $(call expect_failure,( $(call check,$(1),$(2),$(FAULTS_DIR)/$(2)/$(1).def) ),$(4))

LAYOUT_FAULTS := check-fault-utilization check-fault-vt-share check-fault-floorplan check-fault-channels check-fault-keepout \
  check-fault-outline \
  check-fault-channel-traffic
.PHONY: $(LAYOUT_FAULTS)

# The bad copies are made from the partitions' signed-off DEFs and from the
# top's last stage, whatever CHECK_STAGE the command gives.
check-fault-utilization check-fault-vt-share check-fault-floorplan: override CHECK_STAGE = final
check-fault-channels check-fault-keepout: override CHECK_STAGE := $(UNIT_STAGE)

# The lane is laid out without way 3's SRAM.
check-fault-utilization:
	@$(call layout_fault,rdl_lane,utilization,tests/cases/lane_way_sram_removed.awk,utilization)

# The lane's registers, clock gates and clock buffers are all SLVT.
check-fault-vt-share:
	@$(call layout_fault,rdl_lane,vt_share,tests/cases/lane_clock_network_slvt.sed,vt share)

# Way 1's SRAM is mirrored, with its pins against the back of way 2's.
check-fault-floorplan:
	@$(call layout_fault,rdl_lane,floorplan,tests/cases/lane_sram_mirrored.sed,floorplan)

# Lane 2 sits 2.16 um too far south, so the middle channel is 12.16 um wide.
check-fault-channels:
	@$(call layout_fault,rdl_unit,channels,tests/cases/lane2_moved_south.awk,channels)

# The top's die is 20 um wider than its rows and pins, which breaks its aspect
# ratio, and with VARIANT=compact its area as well.
check-fault-outline: override CHECK_STAGE := $(UNIT_STAGE)
check-fault-outline:
	@$(call layout_fault,rdl_unit,floorplan,tests/cases/die_wider.awk,outline)

# A droop register of the sensor interface lies 1 um from the sensor.
check-fault-keepout:
	@$(call layout_fault,rdl_unit,sensor_keepout,tests/cases/sensor_register_in_keepout.awk,keep-out)

# The top's last stage against a limit of 30%, and the placed top, which has
# no wires.
check-fault-channel-traffic: override CHECK_STAGE := $(UNIT_STAGE)
check-fault-channel-traffic:
	@mkdir -p $(FAULTS_DIR)/channel_traffic/limit $(FAULTS_DIR)/channel_traffic/unrouted && \
	  $(call expect_failure,( EXTRA_SETTINGS=tests/cases/channel_traffic_limit_30.tcl \
	    $(call database_check,rdl_unit,channel_traffic,,$(FAULTS_DIR)/channel_traffic/limit) ),channel traffic over the limit) && \
	  $(call expect_failure,( $(call database_check,rdl_unit,channel_traffic,$(call layout_dir,rdl_unit)/place.odb,\
	    $(FAULTS_DIR)/channel_traffic/unrouted) ),channel traffic without wires)

check-faults: $(LAYOUT_FAULTS)

# SIGN-OFF
# Each configuration in turn is built to GDS and views, then gets the sign-off
# command's whole run and the project's own checks, and every check runs even
# after another has failed. A top is laid out only after its partitions'
# sign-off, so that it is built against the views that their sign-off's
# extraction gives, as it is signed off with them. Release 1.1's alarm ECO of
# the top comes after the top, with its own configuration, and its four-state
# run takes the patched sources. The compact derivative is a second group that
# runs beside release 1.1's, after the synthesis that both read, each group
# with its own share of the threads, and the 1.1 GHz grade is a third.
# Release 1.4 reads release 1.1's layouts. Its group runs beside the others,
# and each of its configurations waits until the release group has built what
# it reads and started that layout's sign-off: its sequencer for release 1.1's
# sequencer, its top for the alarm ECO, or until the release group has ended.
# Release 1.5's ECO of each top follows that top's configuration in its group.
# The patched copies that its groups read are made before the groups start.
SIGNOFF_GROUPS := release compact fast capacity
SIGNOFF_CONFIGS_release := rdl_lane rdl_sequencer rdl_unit rdl_unit_eco
SIGNOFF_CONFIGS_compact := rdl_lane_compact rdl_sequencer_compact rdl_unit_compact rdl_unit_ready_compact
SIGNOFF_CONFIGS_fast := rdl_lane_fast rdl_sequencer_fast rdl_unit_fast rdl_unit_ready_fast
SIGNOFF_CONFIGS_capacity := rdl_sequencer_capacity rdl_unit_capacity rdl_unit_ready

own_checks_rdl_lane := check-rdl_lane scan-shift-rdl_lane
own_checks_rdl_sequencer := check-rdl_sequencer scan-shift-rdl_sequencer
own_checks_rdl_unit := check-rdl_unit scan-shift-rdl_unit four-state flat-timing boundary-skew sensor-ir
own_checks_rdl_unit_eco = $(patsubst four-state,four-state-eco,$(own_checks_rdl_unit))
own_checks_rdl_lane_compact = $(own_checks_rdl_lane) placed-utilization-rdl_lane
own_checks_rdl_sequencer_compact = $(own_checks_rdl_sequencer) placed-utilization-rdl_sequencer
own_checks_rdl_unit_compact = $(patsubst four-state,four-state-eco,$(own_checks_rdl_unit))
own_checks_rdl_lane_fast = $(own_checks_rdl_lane_compact)
own_checks_rdl_sequencer_fast = $(own_checks_rdl_sequencer_compact)
# The grade's group leaves the released layouts to the groups that build them:
# running beside them, it read release 1.1's alarm ECO before that was built.
own_checks_rdl_unit_fast = $(filter-out release-layouts,$(own_checks_rdl_unit_compact)) same-abstract
own_checks_rdl_sequencer_capacity = $(own_checks_rdl_sequencer) same-sequencer-abstract equiv-rdl_sequencer_capacity
own_checks_rdl_unit_capacity = $(patsubst four-state,four-state-capacity,$(own_checks_rdl_unit)) release-layouts same-top
own_checks_rdl_unit_ready = $(patsubst four-state,four-state-ready,$(own_checks_rdl_unit)) equiv-rdl_unit_ready
own_checks_rdl_unit_ready_compact = $(patsubst four-state,four-state-ready-compact,$(own_checks_rdl_unit)) equiv-rdl_unit_ready_compact
own_checks_rdl_unit_ready_fast = $(own_checks_rdl_unit_ready_compact) same-abstract

signoff_layout_rdl_lane := final-rdl_lane gds-rdl_lane views-rdl_lane
signoff_layout_rdl_sequencer := final-rdl_sequencer gds-rdl_sequencer views-rdl_sequencer
signoff_layout_rdl_unit := eco-rdl_unit views-rdl_unit
signoff_layout_rdl_unit_eco := synth-rdl_unit_eco alarm-eco views-rdl_unit UNIT_STAGE=alarm_eco
signoff_layout_rdl_lane_compact := $(signoff_layout_rdl_lane) VARIANT=compact
signoff_layout_rdl_sequencer_compact := $(signoff_layout_rdl_sequencer) VARIANT=compact
signoff_layout_rdl_unit_compact := $(signoff_layout_rdl_unit) VARIANT=compact
signoff_layout_rdl_lane_fast := $(signoff_layout_rdl_lane) VARIANT=fast
signoff_layout_rdl_sequencer_fast := $(signoff_layout_rdl_sequencer) VARIANT=fast
signoff_layout_rdl_unit_fast := $(signoff_layout_rdl_unit) VARIANT=fast
signoff_layout_rdl_sequencer_capacity := capacity-sequencer
signoff_layout_rdl_unit_capacity := capacity-unit
signoff_layout_rdl_unit_ready := synth-rdl_unit_ready ready-unit VARIANT=capacity
signoff_layout_rdl_unit_ready_compact := synth-rdl_unit_ready_compact ready-unit VARIANT=compact
signoff_layout_rdl_unit_ready_fast := synth-rdl_unit_ready_compact ready-unit VARIANT=fast
signoff_waits_rdl_sequencer_capacity := build/signoff/started_rdl_sequencer build/signoff/failed_release.txt
signoff_waits_rdl_unit_capacity := build/signoff/started_rdl_unit_eco build/signoff/failed_release.txt
SIGNOFF_THREADS_capacity := 4

check_settings_rdl_lane := CHECK_STAGE=final
check_settings_rdl_sequencer := CHECK_STAGE=final
check_settings_rdl_unit := CHECK_STAGE=eco
check_settings_rdl_unit_eco := CHECK_STAGE=alarm_eco
# The compact top's four-state run builds its own copy of the patched sources,
# so that it never meets release 1.1's copy while the groups run side by side.
check_settings_rdl_lane_compact := CHECK_STAGE=final VARIANT=compact
check_settings_rdl_sequencer_compact := CHECK_STAGE=final VARIANT=compact
check_settings_rdl_unit_compact := CHECK_STAGE=eco VARIANT=compact ECO_SOURCE_DIR=build/compact/eco/src
check_settings_rdl_lane_fast := CHECK_STAGE=final VARIANT=fast
check_settings_rdl_sequencer_fast := CHECK_STAGE=final VARIANT=fast
check_settings_rdl_unit_fast := CHECK_STAGE=eco VARIANT=fast ECO_SOURCE_DIR=build/fast/eco/src
check_settings_rdl_sequencer_capacity := CHECK_STAGE=final VARIANT=capacity
check_settings_rdl_unit_capacity = CHECK_STAGE=alarm_eco VARIANT=capacity $(addprefix -o ,$(CAPACITY_KEPT))
check_settings_rdl_unit_ready = CHECK_STAGE=ready_eco VARIANT=capacity $(addprefix -o ,$(CAPACITY_KEPT))
check_settings_rdl_unit_ready_compact := CHECK_STAGE=ready_eco VARIANT=compact ECO_SOURCE_DIR=build/compact/eco/src
check_settings_rdl_unit_ready_fast := CHECK_STAGE=ready_eco VARIANT=fast ECO_SOURCE_DIR=build/fast/eco/src

# Utilization of a partition once placed with scan, beside its figure at the
# end of the flow, which the level's check list judges.
.PHONY: $(addprefix placed-utilization-,$(PARTITIONS))
$(addprefix placed-utilization-,$(PARTITIONS)):
	@$(MAKE) --no-print-directory $(patsubst placed-utilization-%,check-%-utilization,$@) CHECK_STAGE=place

# The levels are built by make called from the loop, through a variable of
# its own, so that make -n prints the loop and starts no sign-off run.
signoff_make = $(MAKE) --no-print-directory
SIGNOFF_FAILURES = build/signoff/failed_$(1).txt

# $(call signoff_config,CONFIGURATION) adds each failure to the shell's list, and
# keeps the sign-off's own output in build/signoff/CONFIGURATION.txt, whole,
# since the groups' outputs interleave.
signoff_config = echo "== $(1)"; \
  $(if $(signoff_waits_$(1)),until ls $(signoff_waits_$(1)) 2> /dev/null | grep -q .; do sleep 60; done;) \
  $(signoff_make) $(signoff_layout_$(1)) || { failed="$$failed layout:$(1)"; echo "$$failed" > $(call SIGNOFF_FAILURES,$(2)); exit 1; }; \
  touch build/signoff/started_$(1); \
  signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(or $(SIGNOFF_THREADS_$(2)),$(SIGNOFF_THREADS)) $(SIGNOFF_RUN_OPTIONS) \
    > build/signoff/$(1).txt 2>&1 || failed="$$failed signoff:$(1)"; \
  cat build/signoff/$(1).txt; \
  for check in $(own_checks_$(1)); do \
    echo "== $(1) $$check"; \
    $(signoff_make) $$check $(check_settings_$(1)) || failed="$$failed $(1):$$check"; \
  done;

.PHONY: signoff $(addprefix signoff-group-,$(SIGNOFF_GROUPS))
$(addprefix signoff-group-,$(SIGNOFF_GROUPS)):
	@failed=""; mkdir -p build/signoff; \
	$(foreach c,$(SIGNOFF_CONFIGS_$(patsubst signoff-group-%,%,$@)),$(call signoff_config,$(c),$(patsubst signoff-group-%,%,$@))) \
	echo "$$failed" > $(call SIGNOFF_FAILURES,$(patsubst signoff-group-%,%,$@))

signoff:
	@rm -f $(foreach g,$(SIGNOFF_GROUPS),$(call SIGNOFF_FAILURES,$(g))) build/signoff/started_* && \
	  $(signoff_make) synth synth-rdl_unit_eco synth-rdl_unit_ready synth-rdl_unit_ready_compact
	@$(signoff_make) -j $(words $(SIGNOFF_GROUPS)) $(addprefix signoff-group-,$(SIGNOFF_GROUPS)); \
	failed=""; for group in $(SIGNOFF_GROUPS); do \
	  [ -f build/signoff/failed_$$group.txt ] || failed="$$failed group:$$group"; \
	  failed="$$failed$$(cat build/signoff/failed_$$group.txt 2>/dev/null)"; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "SIGNOFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF AND OWN CHECKS PASSED"

# ABSTRACT
# The unit's abstract, as the hand-off gives it, against the database of its
# last stage: outline, blocked layers, and every pin's name, direction, layer,
# side, track and place.
ABSTRACT_CHECK_DIR := $(CHECKS_DIR)/abstract

# $(call check_abstract,LEF,FOLDER)
check_abstract = mkdir -p $(2) && LEF=$(1) DATABASE=$(UNIT_DATABASE) REPORT=$(2)/pins.txt \
  BLOCKED_LAYERS="$(ABSTRACT_BLOCKED_LAYERS)" $(layout_session) scripts/check_abstract.tcl > $(2)/session.log 2>&1; \
  status=$$?; grep -E '^abstract|^ABSTRACT' $(2)/session.log || tail -5 $(2)/session.log; exit $$status

.PHONY: check-abstract check-fault-abstract

check-abstract: $$(UNIT_ABSTRACT)
	@$(call check_abstract,$(UNIT_ABSTRACT),$(ABSTRACT_CHECK_DIR))

# The clk pin of the abstract is moved one M5 track along the south edge.
check-fault-abstract: $$(UNIT_ABSTRACT)
	@mkdir -p $(FAULTS_DIR)/abstract && \
	  awk -f tests/cases/abstract_clock_pin_moved.awk $(UNIT_ABSTRACT) > $(FAULTS_DIR)/abstract/rdl_unit.lef && \
	  $(call expect_failure,( $(call check_abstract,$(FAULTS_DIR)/abstract/rdl_unit.lef,$(FAULTS_DIR)/abstract) ),abstract)

own_checks_rdl_unit += check-abstract
check-faults: check-fault-abstract

# SAME ABSTRACT
# The 1.1 GHz grade takes the compact unit's slot, so its abstract must equal
# release 1.2's line for line. The copy in runs/ names its source on its first
# line.
COMPACT_ABSTRACT := runs/rdl_unit_compact.lef
same_abstract = grep -v '^\#' $(COMPACT_ABSTRACT) | diff - $(1) > $(2); status=$$?; \
  if [ $$status -eq 0 ]; then echo "SAME ABSTRACT PASS"; else head -20 $(2); echo "SAME ABSTRACT FAIL"; fi; exit $$status

.PHONY: same-abstract check-fault-same-abstract
same-abstract: $$(UNIT_ABSTRACT)
	@mkdir -p $(ABSTRACT_CHECK_DIR) && $(call same_abstract,$(UNIT_ABSTRACT),$(ABSTRACT_CHECK_DIR)/same.diff)

# The clk pin one M5 track along the south edge, as in the abstract check's fault.
check-fault-same-abstract: $$(UNIT_ABSTRACT)
	@mkdir -p $(FAULTS_DIR)/same_abstract && \
	  awk -f tests/cases/abstract_clock_pin_moved.awk $(UNIT_ABSTRACT) > $(FAULTS_DIR)/same_abstract/rdl_unit.lef && \
	  $(call expect_failure,( $(call same_abstract,$(FAULTS_DIR)/same_abstract/rdl_unit.lef,$(FAULTS_DIR)/same_abstract/same.diff) ),same abstract)

check-faults: check-fault-same-abstract

# TIMING VIEWS
# Every partition port is timed in the top twice, with the partitions linked
# flat from their netlists and with their views in their place, and the unit's
# model is timed against all levels flat at the unit's ports. Both sides read
# the parasitics that the views were written from, and a view may be
# pessimistic by VIEW_TOLERANCE_PS at most and never optimistic.
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
# Each view carries 3 ps of margin, and the unit's scan chains cross a partition
# view inside the unit's model, so they carry it twice, with up to 3 ps of
# interpolation on top.
VIEW_TOLERANCE_PS := 10
VIEW_RESET_PORTS := rst_n ring_rst_n
CHECKED_VIEWS_rdl_lane ?= $(call views_dir,rdl_lane)
CHECKED_VIEWS_rdl_sequencer ?= $(call views_dir,rdl_sequencer)
CHECKED_VIEWS_rdl_unit ?= $(call views_dir,rdl_unit)
view_netlist = $(call layout_dir,$(1))/$(call views_stage,$(1)).v
view_parasitics = $$(cat $(1)/$(2).parasitics)

# $(call partition_ports,SOURCE,MODE,CORNER,FOLDER,LANE_VIEWS) times every port
# of the five partition instances.
partition_ports = mkdir -p $(4) && SOURCE=$(1) MODE=$(2) CORNER=$(3) SDC=$(FLAT_SDC_$(2)) OUT_DIR=$(4) \
  TOP_NETLIST=$(call view_netlist,rdl_unit) TOP_SPEF=$(call layout_dir,rdl_unit)/$(call views_stage,rdl_unit).spef \
  LANE_NETLIST=$(call view_netlist,rdl_lane) LANE_SPEF=$(call view_parasitics,$(5),rdl_lane_$(3)) LANE_VIEWS=$(5) \
  SEQUENCER_NETLIST=$(call view_netlist,rdl_sequencer) SEQUENCER_VIEWS=$(CHECKED_VIEWS_rdl_sequencer) \
  SEQUENCER_SPEF=$(call view_parasitics,$(CHECKED_VIEWS_rdl_sequencer),rdl_sequencer_$(3)) \
  $(layout_session) scripts/partition_ports.tcl > $(4)/session.log 2>&1 || tail -3 $(4)/session.log

# $(call unit_ports,SOURCE,MODE,CORNER,FOLDER,UNIT_VIEWS) times every port of
# the unit, on its model or flat.
unit_ports = mkdir -p $(4) && SOURCE=$(1) MODE=$(2) CORNER=$(3) SDC=$(FLAT_SDC_$(2)) OUT_DIR=$(4) \
  UNIT_VIEWS=$(5) UNIT_LIBRARY=$(5)/rdl_unit_$(2)_$(3).lib RESET_PORTS="$(VIEW_RESET_PORTS)" \
  TOP_NETLIST=$(call view_netlist,rdl_unit) TOP_SPEF=$(call view_parasitics,$(5),rdl_unit_$(2)_$(3)) \
  LANE_NETLIST=$(call view_netlist,rdl_lane) LANE_SPEF=$(call view_parasitics,$(CHECKED_VIEWS_rdl_lane),rdl_lane_$(3)) \
  SEQUENCER_NETLIST=$(call view_netlist,rdl_sequencer) \
  SEQUENCER_SPEF=$(call view_parasitics,$(CHECKED_VIEWS_rdl_sequencer),rdl_sequencer_$(3)) \
  $(layout_session) scripts/unit_ports.tcl > $(4)/session.log 2>&1 || tail -3 $(4)/session.log

# $(call view_check,NAME,SESSION,FOLDER,VIEWS,MODES,CORNERS) runs both sides in
# each mode and corner and judges them.
view_check = rm -rf $(3) && \
  $(foreach mode,$(5),$(foreach corner,$(6),$(foreach source,flat $(if $(filter unit,$(2)),model,views),\
    $(call $(2)_ports,$(source),$(mode),$(corner),$(3)/$(source)_$(mode)_$(corner),$(4)); ))) \
  python3 scripts/view_error.py --name "$(1)" --tolerance $(VIEW_TOLERANCE_PS) \
    $(foreach mode,$(5),$(foreach corner,$(6),--pair $(3)/flat_$(mode)_$(corner)/ports.txt \
      $(3)/$(if $(filter unit,$(2)),model,views)_$(mode)_$(corner)/ports.txt))

.PHONY: partition-views unit-model check-fault-partition-views check-fault-unit-model

partition-views: views-rdl_lane views-rdl_sequencer
	@sed 's/^/views: /' $(CHECKED_VIEWS_rdl_lane)/rdl_lane.parasitics $(CHECKED_VIEWS_rdl_sequencer)/rdl_sequencer.parasitics && \
	  $(call view_check,PARTITION VIEWS,partition,$(VIEWS_CHECK_DIR)/partitions,$(CHECKED_VIEWS_rdl_lane),$(FLAT_MODES),$(FLAT_CORNERS))

unit-model: views-rdl_unit
	@sed 's/^/views: /' $(CHECKED_VIEWS_rdl_unit)/rdl_unit.parasitics && \
	  $(call view_check,UNIT MODEL,unit,$(VIEWS_CHECK_DIR)/unit,$(CHECKED_VIEWS_rdl_unit),$(FLAT_MODES),$(FLAT_CORNERS))

# The views are written with the derates taken out, so that every setup and
# hold arc is short by about 5% of its paths.
check-fault-partition-views: views-rdl_lane views-rdl_sequencer
	@$(call views_session,rdl_lane,SS,,$(FAULTS_DIR)/views/rdl_lane,tests/cases/views_without_derates.sdc) \
	  || { echo "partition views: the faulty views were not written"; exit 1; } && \
	  $(call expect_failure,( $(call view_check,PARTITION VIEWS,partition,$(FAULTS_DIR)/views/partitions,$(FAULTS_DIR)/views/rdl_lane,func,SS) ),partition views)

check-fault-unit-model: views-rdl_unit
	@$(call views_session,rdl_unit,SS,func,$(FAULTS_DIR)/views/rdl_unit,tests/cases/views_without_derates.sdc) \
	  || { echo "unit model: the faulty model was not written"; exit 1; } && \
	  $(call expect_failure,( $(call view_check,UNIT MODEL,unit,$(FAULTS_DIR)/views/unit,$(FAULTS_DIR)/views/rdl_unit,func,SS) ),unit model)

# Both checks time the partitions in the top, so they follow the top's layout
# and sign-off. The partitions' views have been written again from their
# sign-off's extraction before the top was laid out.
own_checks_rdl_unit += partition-views unit-model
check-faults: check-fault-partition-views check-fault-unit-model

# CELL COUNTS
# Instances of the signed-off layouts by kind, with the unit's total.
.PHONY: cell-counts
cell-counts:
	@python3 scripts/cell_counts.py $(foreach p,$(PARTITIONS),--level $(p)=$(call layout_dir,$(p))/final.def) \
	  --level rdl_unit=$(ECO_DIR)/eco.def --copies rdl_lane=$(words $(LANE_INSTANCES))

# RELEASED LAYOUTS
# Release 1.1's and release 1.2's layouts must not move when a script that
# they share with a later derivative changes. Each list holds the sha256sum of
# the DEF, netlist and parasitics of every level and ECO stage, from the clean
# run of release 1.1.1, and of release 1.2 at 650f077. With VARIANT=compact
# the check reads release 1.2's list.
RELEASED := $(if $(filter compact,$(VARIANT)),1.2,1.1)
RELEASE_LAYOUTS := runs/release_$(subst .,_,$(RELEASED))_layouts.sha256
RELEASE_1_1_LAYOUTS := runs/release_1_1_layouts.sha256
release_layouts = sha256sum --check --strict --quiet $(1) && echo "RELEASE $(RELEASED) LAYOUTS UNCHANGED"

.PHONY: release-layouts check-fault-release-layouts
release-layouts:
	@$(call release_layouts,$(RELEASE_LAYOUTS))

own_checks_rdl_unit_eco += release-layouts
own_checks_rdl_unit_compact += release-layouts

# The lane's DEF is given a checksum of zeros.
check-fault-release-layouts:
	@mkdir -p $(FAULTS_DIR)/release && sed -f tests/cases/release_layouts_zero.sed $(RELEASE_LAYOUTS) > $(FAULTS_DIR)/release/layouts.sha256 && \
	  $(call expect_failure,( $(call release_layouts,$(FAULTS_DIR)/release/layouts.sha256) ),release layouts)

check-faults: check-fault-release-layouts
