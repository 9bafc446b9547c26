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

.PHONY: bad-inputs $(addprefix bad-input-,$(BAD_INPUT_CASES))

bad-inputs: $(addprefix bad-input-,$(BAD_INPUT_CASES))

$(addprefix bad-input-,$(BAD_INPUT_CASES)): bad-input-%:
	@rm -rf $(BAD_INPUT_DIR)/$* && mkdir -p $(BAD_INPUT_DIR)/$*/control
	@git ls-files -z | grep -zv '^eco' | xargs -0 cp --parents -t $(BAD_INPUT_DIR)/$*/control
	@for patch in $(if $(bad_input_eco_$*),$(sort $(wildcard eco/*.patch))); do \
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
