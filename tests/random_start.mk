# random start states
# Every bench run is repeated from random flop values (three seeds) and from all ones, so
# that neither the design nor the bench judges anything before the resets have acted.
RANDOM_START_BUILD := $(BUILD)/random-start
RANDOM_START_SEEDS := 2 3 4
RANDOM_STARTS := $(RANDOM_START_SEEDS) ones
RANDOM_START_LAUNCHERS := $(foreach start,$(RANDOM_STARTS),$(RANDOM_START_BUILD)/$(start)/xfb_tb)
RANDOM_START_RUNS := $(foreach test,$(BENCH_TESTS),$(foreach start,$(RANDOM_STARTS),$(test).$(start)))

# the all-ones start takes the bench seed, a random start its own; make sim runs seed 1
random_start_seed = $(if $(filter ones,$(1)),$(BENCH_SEED),$(1))
random_start = $(if $(filter ones,$(1)),$(call SIM_ALL_ONES,xfb),$(call SIM_TWO_STATE,$(1),xfb))

$(RANDOM_START_LAUNCHERS): $(RANDOM_START_BUILD)/%/xfb_tb: $(BENCH_LIST) FORCE
	@mkdir -p $(dir $@)
	$(call bench_launcher,$(call bench_command,$(BENCH_LIST),$(call random_start_seed,$*),$(call random_start,$*)))

.PHONY: sim-random-start $(addprefix sim-random-start-,$(RANDOM_START_RUNS))
$(addprefix sim-random-start-,$(RANDOM_START_RUNS)): sim-random-start-%: $(RANDOM_START_LAUNCHERS)
	@set -o pipefail; start=$(subst .,,$(suffix $*)); \
	tests/bench_run.sh $(RANDOM_START_BUILD)/$$start/xfb_tb $(RANDOM_START_BUILD)/$(BENCH_PERIOD_NS)ns/$*.log \
		+test=$(basename $*) $(BENCH_ARGS_$(basename $*)) +period_ns=$(BENCH_PERIOD_NS) | sed "s/^/start $$start: /"

sim-random-start: $(RANDOM_START_LAUNCHERS)
	@passed=0; failed=0; \
	for period in $(BENCH_PERIODS); do \
		for run in $(RANDOM_START_RUNS); do \
			if [ "$${run%%.*}" = registers ] && [ "$$period" != 1 ]; then target=sim-idle-status-$${run#*.}; \
			else target=sim-random-start-$$run; fi; \
			if $(MAKE) --no-print-directory $$target BENCH_PERIOD_NS=$$period; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); fi; \
		done; \
	done; \
	echo "random starts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# tracker assertions on faulty copies
# Each copy of rtl/xfb_patch_tracker.sv carries the fault of one assertion and must stop
# the run with that assertion as its first error. Every copy has a file list of its own,
# with the copy in place of the original.
TRACKER_FAULTS := refill_apart queue_bounded record_order
TRACKER_FAULT_BUILD := $(BUILD)/tracker-faults
TRACKER_FAULT_TEST := strips

$(foreach fault,$(TRACKER_FAULTS),$(TRACKER_FAULT_BUILD)/$(fault)/xfb_patch_tracker.sv): $(TRACKER_FAULT_BUILD)/%/xfb_patch_tracker.sv: \
	rtl/xfb_patch_tracker.sv tests/tracker_fault.py
	@mkdir -p $(dir $@)
	@python3 tests/tracker_fault.py $* $< $@

$(foreach fault,$(TRACKER_FAULTS),$(TRACKER_FAULT_BUILD)/$(fault)/bench.f): $(TRACKER_FAULT_BUILD)/%/bench.f: \
	$(TRACKER_FAULT_BUILD)/%/xfb_patch_tracker.sv $(BENCH_SOURCES) tests/random_start.mk tools/tools.mk
	$(call bench_list,$(patsubst rtl/xfb_patch_tracker.sv,$<,$(BENCH_SOURCES)))

$(foreach fault,$(TRACKER_FAULTS),$(TRACKER_FAULT_BUILD)/$(fault)/xfb_tb): $(TRACKER_FAULT_BUILD)/%/xfb_tb: \
	$(TRACKER_FAULT_BUILD)/%/bench.f FORCE
	$(call bench_launcher,$(call bench_command,$<,$(BENCH_SEED),$(BENCH_START)))

.PHONY: check-faults-tracker $(addprefix check-faults-tracker-,$(TRACKER_FAULTS))
check-faults-tracker: $(addprefix check-faults-tracker-,$(TRACKER_FAULTS))

$(addprefix check-faults-tracker-,$(TRACKER_FAULTS)): check-faults-tracker-%: $(TRACKER_FAULT_BUILD)/%/xfb_tb
	@if tests/bench_run.sh $< $(TRACKER_FAULT_BUILD)/$*/run.log \
		+test=$(TRACKER_FAULT_TEST) +period_ns=$(BENCH_PERIOD_NS) > /dev/null; then \
		echo "FAIL: the bench passed with the $* fault"; exit 1; fi
	@first=$$($(call SIM_FIRST_ERROR,$(TRACKER_FAULT_BUILD)/$*/run.log)); \
	if [[ "$$first" == $(call SIM_ASSERTION_FAILED,$*) ]]; then echo "caught: $*"; \
	else echo "FAIL: the $* fault stopped on '$${first:-no error}'"; exit 1; fi
