# macro clock gates on faulty copies of the BIST collar
# A late enable or one stuck off must stop the run with the collar's assertion as its first
# error, and an enable stuck on with the macro models' count of edges without an access. Every copy has
# a file list of its own, with the copy in place of the original.
GATE_FAULT_BUILD := $(BUILD)/gate-faults
GATE_FAULT_TEST_late_enable := latency
GATE_FAULT_TEST_enable_stuck_on := workload
GATE_FAULT_TEST_enable_stuck_off := latency
GATE_FAULT_MESSAGE_late_enable := chip enable high without a gated macro clock edge
GATE_FAULT_MESSAGE_enable_stuck_on := gated clock edges without an access
GATE_FAULT_MESSAGE_enable_stuck_off := chip enable high without a gated macro clock edge
GATE_FAULTS := late_enable enable_stuck_on enable_stuck_off

$(foreach fault,$(GATE_FAULTS),$(GATE_FAULT_BUILD)/$(fault)/xfb_mbist_collar.sv): $(GATE_FAULT_BUILD)/%/xfb_mbist_collar.sv: \
	rtl/xfb_mbist_collar.sv tests/gate_fault.py
	@mkdir -p $(dir $@)
	@python3 tests/gate_fault.py $* $< $@

$(foreach fault,$(GATE_FAULTS),$(GATE_FAULT_BUILD)/$(fault)/bench.f): $(GATE_FAULT_BUILD)/%/bench.f: \
	$(GATE_FAULT_BUILD)/%/xfb_mbist_collar.sv $(BENCH_SOURCES) tests/gate_faults.mk tools/tools.mk
	$(call bench_list,$(patsubst rtl/xfb_mbist_collar.sv,$<,$(BENCH_SOURCES)))

$(foreach fault,$(GATE_FAULTS),$(GATE_FAULT_BUILD)/$(fault)/xfb_tb): $(GATE_FAULT_BUILD)/%/xfb_tb: \
	$(GATE_FAULT_BUILD)/%/bench.f FORCE
	$(call bench_launcher,$(call bench_command,$<,$(BENCH_SEED),$(BENCH_START)))

.PHONY: check-faults-gates $(addprefix check-faults-gate-,$(GATE_FAULTS))
check-faults-gates: $(addprefix check-faults-gate-,$(GATE_FAULTS))

$(addprefix check-faults-gate-,$(GATE_FAULTS)): check-faults-gate-%: $(GATE_FAULT_BUILD)/%/xfb_tb
	@if tests/bench_run.sh $< $(GATE_FAULT_BUILD)/$*/run.log \
		+test=$(GATE_FAULT_TEST_$*) +period_ns=$(BENCH_PERIOD_NS) > /dev/null; then \
		echo "FAIL: the bench passed with the $* fault"; exit 1; fi
	@first=$$($(call SIM_FIRST_ERROR,$(GATE_FAULT_BUILD)/$*/run.log)); \
	if [[ "$$first" == *"$(GATE_FAULT_MESSAGE_$*)"* ]]; then echo "caught: $*"; \
	else echo "FAIL: the $* fault stopped on '$${first:-no error}'"; exit 1; fi

check-faults: check-faults-gates
