# FOUR-STATE RUN
# The sensor's behavioural model takes the place of its port list, as in the bench runs.
FOUR_STATE_SEED ?= 1
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_DIR := build/tb/four_state
BENCH_MODELS := models/droop_temp_sensor.sv models/fakeram_256x128.v models/fakeregfile_64x64.v \
  models/ICGx1_ASAP7_75t_R.v
BENCH_FILES := tb/rdl_model_pkg.sv tb/rdl_unit_tb.sv

-include tools/four_state.mk

.PHONY: four-state

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(filter-out rtl/droop_temp_sensor.sv,$(FILES_rdl_unit)) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(FOUR_STATE_DIR)/files.f
	tb/four_state.sh $(FOUR_STATE_DIR)/run.log $(call four_state_sim,$(FOUR_STATE_DIR)/files.f,rdl_unit_tb,$(FOUR_STATE_SEED),+test=four_state +period_ns=1 $(FOUR_STATE_PLUSARGS))

# BAD INPUTS
# Each patch in tests/cases breaks a copy of the sources in one way, and one named check of the bench must
# report it. The same test on an unpatched copy is the control, which must end in BENCH PASS without the
# message. A patch that does not apply, a run that does not end and a log without the message all fail.
BAD_INPUT_DIR := build/tb/bad_input
BAD_INPUT_CASES := sync_extra_stage clear_admits_insert alarm_cleared_by_read stale_read_after_ring_reset
bad_input_test_sync_extra_stage := directed
bad_input_message_sync_extra_stage := update port closed by CLEAR after edge
bad_input_test_clear_admits_insert := directed
bad_input_message_clear_admits_insert := while the clear was still running
bad_input_test_alarm_cleared_by_read := alarm_read_clear
bad_input_message_alarm_cleared_by_read := sensor_alarm held only
bad_input_eco_alarm_cleared_by_read := yes
bad_input_test_stale_read_after_ring_reset := alarm_ring_reset
bad_input_message_stale_read_after_ring_reset := cycles into a clear performed, ALARM read
bad_input_eco_stale_read_after_ring_reset := yes

# Relocation limit of release 1.4. These apply after release 1.1's and release 1.4's patches.
BAD_INPUT_CASES += parking_limit_early parked_entry_carried unpark_keeps_counts clear_keeps_parked \
  round_not_abandoned round_cut_short victim_copied_late
bad_input_test_parking_limit_early := directed
bad_input_message_parking_limit_early := rounds wrote the lanes after a new stash entry changed before its first round
bad_input_capacity_parking_limit_early := yes
bad_input_test_parked_entry_carried := directed
bad_input_message_parked_entry_carried := rounds wrote the lanes after a new stash entry beside a parked one
bad_input_capacity_parked_entry_carried := yes
bad_input_test_unpark_keeps_counts := directed
bad_input_message_unpark_keeps_counts := rounds wrote the lanes after a delete part-way through two chains
bad_input_capacity_unpark_keeps_counts := yes
bad_input_test_clear_keeps_parked := directed
bad_input_message_clear_keeps_parked := rounds wrote the lanes after a clear with two entries parked
bad_input_capacity_clear_keeps_parked := yes
bad_input_test_round_not_abandoned := race
bad_input_message_round_not_abandoned := came before its write steps
bad_input_capacity_round_not_abandoned := yes
bad_input_test_round_cut_short := race
bad_input_message_round_cut_short := after its first write had begun
bad_input_capacity_round_cut_short := yes
bad_input_test_victim_copied_late := race
bad_input_message_victim_copied_late := while a relocation chain moved it
bad_input_capacity_victim_copied_late := yes

BAD_INPUT_CASES += queued_update_abandons waiting_insert_skips_retry clear_stops_waiting_rounds \
  clear_ignores_waiting_insert order_ready_while_clear_waits stale_delete_unparks clear_blocks_no_round
bad_input_test_queued_update_abandons := directed
bad_input_message_queued_update_abandons := rounds for the insert waiting under rule 4 wrote the lanes after edges
bad_input_capacity_queued_update_abandons := yes
bad_input_test_waiting_insert_skips_retry := directed
bad_input_message_waiting_insert_skips_retry := cycles, not 13 to 14 a round
bad_input_capacity_waiting_insert_skips_retry := yes
bad_input_test_clear_stops_waiting_rounds := directed
bad_input_message_clear_stops_waiting_rounds := no status for the insert that waited under rule 4 when CLEAR was written
bad_input_capacity_clear_stops_waiting_rounds := yes
bad_input_test_clear_ignores_waiting_insert := directed
bad_input_message_clear_ignores_waiting_insert := of the last update queued before the CLEAR written at edge
bad_input_capacity_clear_ignores_waiting_insert := yes
bad_input_test_order_ready_while_clear_waits := directed
bad_input_message_order_ready_while_clear_waits := during the clear written at edge
bad_input_capacity_order_ready_while_clear_waits := yes
bad_input_test_stale_delete_unparks := directed
bad_input_message_stale_delete_unparks := rounds wrote the lanes after deletes that wrote nothing beside a parked entry
bad_input_capacity_stale_delete_unparks := yes
bad_input_test_clear_blocks_no_round := clear_rounds
bad_input_message_clear_blocks_no_round := started while the clear waited
bad_input_capacity_clear_blocks_no_round := yes
BAD_INPUT_CASES += clear_skips_idle clear_moves_victim
bad_input_test_clear_skips_idle := clear_rounds
bad_input_message_clear_skips_idle := too early for 256 clear broadcasts after the round that started
bad_input_capacity_clear_skips_idle := yes
bad_input_test_clear_moves_victim := clear_rounds
bad_input_message_clear_moves_victim := more rounds than the one due at edge
bad_input_capacity_clear_moves_victim := yes

# Core reset readies of release 1.5, after release 1.5's patches.
BAD_INPUT_CASES += ready_reset_with_logic
bad_input_test_ready_reset_with_logic := reset_ready
bad_input_message_ready_reset_with_logic := accepted at edge S + 4 of a core reset
bad_input_ready_ready_reset_with_logic := yes

.PHONY: bad-inputs $(addprefix bad-input-,$(BAD_INPUT_CASES))

bad-inputs: $(addprefix bad-input-,$(BAD_INPUT_CASES))

$(addprefix bad-input-,$(BAD_INPUT_CASES)): bad-input-%:
	@rm -rf $(BAD_INPUT_DIR)/$* && mkdir -p $(BAD_INPUT_DIR)/$*/control
	@git ls-files -z | grep -zv '^eco' | xargs -0 cp --parents -t $(BAD_INPUT_DIR)/$*/control
	@for patch in $(if $(bad_input_eco_$*),$(ECO_PATCHES)) $(if $(bad_input_capacity_$*),$(CAPACITY_PATCHES)) \
	  $(if $(bad_input_ready_$*),$(READY_PATCHES)); do \
	  patch -d $(BAD_INPUT_DIR)/$*/control -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "bad input $*: $$patch does not apply"; exit 1; }; \
	done
	@cp -r $(BAD_INPUT_DIR)/$*/control $(BAD_INPUT_DIR)/$*/src
	@patch -d $(BAD_INPUT_DIR)/$*/src -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet < tests/cases/$*.patch \
	  || { echo "bad input $*: tests/cases/$*.patch does not apply"; exit 1; }
	@printf '%s\n' $(filter-out rtl/droop_temp_sensor.sv,$(FILES_rdl_unit)) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BAD_INPUT_DIR)/$*/files.f
	@for copy in src control; do \
	  (cd $(BAD_INPUT_DIR)/$*/$$copy && $(call four_state_sim,../files.f,rdl_unit_tb,1,+test=$(bad_input_test_$*) +max_reports=10000 +period_ns=1) \
	    > ../$$copy.log 2>&1; true); \
	done
	@grep -F -m 3 "$(bad_input_message_$*)" $(BAD_INPUT_DIR)/$*/src.log \
	  || { echo "bad input $*: no \"$(bad_input_message_$*)\" in $(BAD_INPUT_DIR)/$*/src.log"; exit 1; }
	@! grep -F -m 3 "$(bad_input_message_$*)" $(BAD_INPUT_DIR)/$*/control.log \
	  || { echo "bad input $*: the control run $(BAD_INPUT_DIR)/$*/control.log reports it too"; exit 1; }
	@tail -n 1 $(BAD_INPUT_DIR)/$*/control.log | grep -qx "BENCH PASS" \
	  || { echo "bad input $*: the control run $(BAD_INPUT_DIR)/$*/control.log does not end in BENCH PASS"; exit 1; }
	@echo "bad input $*: failed as expected, control passed"

check-faults: bad-inputs

# CAPACITY
# Loads of random instruments through the reference model's placement and relocation, outside CI. The model
# is that of CAPACITY_SOURCES: "." holds the released rules, the patched copy release 1.4's. CAPACITY_WAYS=3
# runs a copy of the package with three ways.
CAPACITY_SOURCES ?= $(CAPACITY_SOURCE_DIR)
CAPACITY_WAYS ?= 4
CAPACITY_IDS ?= 950
CAPACITY_LOADS ?= 10000
CAPACITY_SEED ?= 1
CAPACITY_PLUSARGS ?=
CAPACITY_NAME = $(if $(filter .,$(CAPACITY_SOURCES)),released,release_1_4)_$(CAPACITY_WAYS)_ways_$(CAPACITY_IDS)
CAPACITY_RUN_DIR := build/capacity_runs

# $(call capacity_run,FOLDER,MODEL) passes when the run ends and holds the failed loads to the target.
capacity_run = mkdir -p $(1) && \
  sed 's/localparam int WAYS = 4;/localparam int WAYS = $(CAPACITY_WAYS);/' $(CAPACITY_SOURCES)/rtl/rdl_pkg.sv > $(1)/rdl_pkg.sv && \
  grep -q 'localparam int WAYS = $(CAPACITY_WAYS);' $(1)/rdl_pkg.sv && \
  printf '%s\n' $(abspath $(1)/rdl_pkg.sv $(2) tb/rdl_capacity.sv) > $(1)/files.f && \
  { (cd $(1) && $(SIM_RUN) -f files.f --top rdl_capacity --seed 1 --threads 1 +seed=$(CAPACITY_SEED) \
    +loads=$(CAPACITY_LOADS) +ids=$(CAPACITY_IDS) $(CAPACITY_PLUSARGS)) > $(1)/run.log 2>&1; status=$$?; \
  grep -E '^(capacity|CAPACITY)' $(1)/run.log; grep -E 'ERROR|Error' $(1)/run.log | head -5; \
  [ $$status -eq 0 ] && grep -q '^CAPACITY PASS' $(1)/run.log; }

.PHONY: capacity check-fault-capacity
capacity: $(if $(filter $(CAPACITY_SOURCE_DIR),$(CAPACITY_SOURCES)),capacity-sources)
	@$(call capacity_run,$(CAPACITY_RUN_DIR)/$(CAPACITY_NAME),$(CAPACITY_SOURCES)/tb/rdl_model_pkg.sv)

# Release 1.4's model parks after 2 rounds.
check-fault-capacity: capacity-sources
	@mkdir -p $(FAULTS_DIR)/capacity && \
	  sed 's/localparam int ROUND_LIMIT = 256;/localparam int ROUND_LIMIT = 2;/' $(CAPACITY_SOURCE_DIR)/tb/rdl_model_pkg.sv \
	    > $(FAULTS_DIR)/capacity/rdl_model_pkg.sv && grep -q 'ROUND_LIMIT = 2;' $(FAULTS_DIR)/capacity/rdl_model_pkg.sv && \
	  $(call expect_failure,( $(call capacity_run,$(FAULTS_DIR)/capacity,$(FAULTS_DIR)/capacity/rdl_model_pkg.sv) ),capacity)

check-faults: check-fault-capacity
