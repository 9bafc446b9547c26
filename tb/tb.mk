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
# report it. A patch that does not apply, a run that does not end and a log without the message all fail.
BAD_INPUT_DIR := build/tb/bad_input
BAD_INPUT_CASES := sync_extra_stage clear_admits_insert alarm_cleared_by_read
bad_input_test_sync_extra_stage := directed
bad_input_message_sync_extra_stage := update ready fell after edge
bad_input_test_clear_admits_insert := directed
bad_input_message_clear_admits_insert := while the clear was still running
bad_input_test_alarm_cleared_by_read := alarm_read_clear
bad_input_message_alarm_cleared_by_read := sensor_alarm high for
bad_input_eco_alarm_cleared_by_read := yes

.PHONY: bad-inputs $(addprefix bad-input-,$(BAD_INPUT_CASES))

bad-inputs: $(addprefix bad-input-,$(BAD_INPUT_CASES))

$(addprefix bad-input-,$(BAD_INPUT_CASES)): bad-input-%:
	@rm -rf $(BAD_INPUT_DIR)/$* && mkdir -p $(BAD_INPUT_DIR)/$*/src
	@git ls-files -z | grep -zv '^eco' | xargs -0 cp --parents -t $(BAD_INPUT_DIR)/$*/src
	@for patch in $(if $(bad_input_eco_$*),$(sort $(wildcard eco/*.patch))) tests/cases/$*.patch; do \
	  patch -d $(BAD_INPUT_DIR)/$*/src -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "bad input $*: $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(filter-out rtl/droop_temp_sensor.sv,$(FILES_rdl_unit)) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BAD_INPUT_DIR)/$*/files.f
	@cd $(BAD_INPUT_DIR)/$*/src && $(call four_state_sim,../files.f,rdl_unit_tb,1,+test=$(bad_input_test_$*) +max_reports=10000 +period_ns=1) \
	  > ../run.log 2>&1; true
	@grep -F -m 3 "$(bad_input_message_$*)" $(BAD_INPUT_DIR)/$*/run.log \
	  || { echo "bad input $*: no \"$(bad_input_message_$*)\" in $(BAD_INPUT_DIR)/$*/run.log"; exit 1; }
	@echo "bad input $*: failed as expected"

check-faults: bad-inputs
