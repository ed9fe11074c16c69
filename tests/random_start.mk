# RTL bench in Verilator, as the sign-off bench check builds it
VERILATOR_THREADS := 4

# $(call verilator_bench,FOLDER,RTL) builds FOLDER/obj/xfb_tb from RTL and the bench sources
define verilator_bench
	@mkdir -p $(1)
	@echo "bench: building $(1)/obj/xfb_tb"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
		-j $(VERILATOR_THREADS) --Mdir $(1)/obj --top-module xfb_tb -o xfb_tb \
		$(2) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) \
		> $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log | head -40; exit 1; }
	@touch $(1)/obj/xfb_tb
endef

# random start states
# Every bench run is repeated from random flop values (three seeds) and from all ones, so
# that neither the design nor the bench judges anything before the resets have acted.
RANDOM_START_BUILD := $(BUILD)/random-start
RANDOM_START_BINARY := $(RANDOM_START_BUILD)/obj/xfb_tb
RANDOM_START_SEEDS := 1 2 3
RANDOM_START_RUNS := $(foreach test,$(BENCH_TESTS),$(foreach start,$(RANDOM_START_SEEDS) ones,$(test).$(start)))
random_start = $(if $(filter ones,$(1)),+verilator+rand+reset+1,+verilator+rand+reset+2 +verilator+seed+$(1))

$(RANDOM_START_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(BENCH_CELLS) tests/random_start.mk
	$(call verilator_bench,$(RANDOM_START_BUILD),$(BENCH_RTL))

.PHONY: sim-random-start $(addprefix sim-random-start-,$(RANDOM_START_RUNS))
$(addprefix sim-random-start-,$(RANDOM_START_RUNS)): sim-random-start-%: $(RANDOM_START_BINARY)
	@tests/bench_run.sh $(RANDOM_START_BINARY) $(RANDOM_START_BUILD)/$*.log \
		$(call random_start,$(subst .,,$(suffix $*))) +test=$(basename $*) $(BENCH_ARGS_$(basename $*)) \
		+period_ns=$(BENCH_PERIOD_NS)

sim-random-start: $(RANDOM_START_BINARY)
	@passed=0; failed=0; \
	for run in $(RANDOM_START_RUNS); do \
		if $(MAKE) --no-print-directory sim-random-start-$$run; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "random starts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# tracker assertions on faulty copies
# Each copy of rtl/xfb_patch_tracker.sv carries the fault of one assertion and must stop
# the run with that assertion as its first error.
TRACKER_FAULTS := refill_apart queue_bounded record_order
TRACKER_FAULT_BUILD := $(BUILD)/tracker-faults
TRACKER_FAULT_TEST := strips

$(foreach fault,$(TRACKER_FAULTS),$(TRACKER_FAULT_BUILD)/$(fault)/xfb_patch_tracker.sv): $(TRACKER_FAULT_BUILD)/%/xfb_patch_tracker.sv: \
	rtl/xfb_patch_tracker.sv tests/tracker_fault.py
	@mkdir -p $(dir $@)
	@python3 tests/tracker_fault.py $* $< $@

$(foreach fault,$(TRACKER_FAULTS),$(TRACKER_FAULT_BUILD)/$(fault)/obj/xfb_tb): $(TRACKER_FAULT_BUILD)/%/obj/xfb_tb: \
	$(TRACKER_FAULT_BUILD)/%/xfb_patch_tracker.sv $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(BENCH_CELLS) \
	tests/random_start.mk
	$(call verilator_bench,$(TRACKER_FAULT_BUILD)/$*,$(patsubst rtl/xfb_patch_tracker.sv,$<,$(BENCH_RTL)))

.PHONY: check-faults-tracker $(addprefix check-faults-tracker-,$(TRACKER_FAULTS))
check-faults-tracker: $(addprefix check-faults-tracker-,$(TRACKER_FAULTS))

$(addprefix check-faults-tracker-,$(TRACKER_FAULTS)): check-faults-tracker-%: $(TRACKER_FAULT_BUILD)/%/obj/xfb_tb
	@if tests/bench_run.sh $< $(TRACKER_FAULT_BUILD)/$*/run.log +verilator+seed+$(BENCH_SEED) \
		+test=$(TRACKER_FAULT_TEST) +period_ns=$(BENCH_PERIOD_NS) > /dev/null; then \
		echo "FAIL: the bench passed with the $* fault"; exit 1; fi
	@first=$$(grep -m 1 '%Error' $(TRACKER_FAULT_BUILD)/$*/run.log); \
	if [[ "$$first" == *"Assertion failed in "*".$*: "* ]]; then echo "caught: $*"; \
	else echo "FAIL: the $* fault stopped on '$${first:-no error}'"; exit 1; fi
