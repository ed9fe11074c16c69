# STATUS.IDLE at any clock ratio
# The registers run with tests/idle/xfb_idle_probe.sv bound in. The probe judges every read
# of STATUS and every write of an idle register against the core cycles it can have
# sampled, and each idle-traffic report of the bench must be one of its answered accesses.
IDLE_STATUS_BUILD := $(BUILD)/idle-status
IDLE_STATUS_LIST := $(IDLE_STATUS_BUILD)/bench.f
IDLE_STATUS_PROBE := tests/idle/xfb_idle_probe.sv
IDLE_STATUS_STARTS := bench $(RANDOM_STARTS)
IDLE_STATUS_LAUNCHERS := $(foreach start,$(IDLE_STATUS_STARTS),$(IDLE_STATUS_BUILD)/$(start)/xfb_tb)

idle_status_command = $(call bench_command,$(1),$(if $(filter bench,$(2)),$(BENCH_SEED),$(call random_start_seed,$(2))),$(if $(filter bench,$(2)),$(BENCH_START),$(call random_start,$(2))))

$(IDLE_STATUS_LIST): $(BENCH_SOURCES) $(IDLE_STATUS_PROBE) tests/idle_status.mk tools/tools.mk
	$(call bench_list,$(BENCH_SOURCES) $(IDLE_STATUS_PROBE))

$(IDLE_STATUS_LAUNCHERS): $(IDLE_STATUS_BUILD)/%/xfb_tb: $(IDLE_STATUS_LIST) FORCE
	@mkdir -p $(dir $@)
	$(call bench_launcher,$(call idle_status_command,$(IDLE_STATUS_LIST),$*))

# a run of the registers test from one start, at BENCH_PERIOD_NS
.PHONY: sim-idle-status $(addprefix sim-idle-status-,$(IDLE_STATUS_STARTS))
$(addprefix sim-idle-status-,$(IDLE_STATUS_STARTS)): sim-idle-status-%: $(IDLE_STATUS_BUILD)/%/xfb_tb
	@log=$(IDLE_STATUS_BUILD)/$(BENCH_PERIOD_NS)ns/$*.log; mkdir -p $$(dirname $$log); \
	timeout 300 $< +test=registers +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	if python3 tests/idle/idle_verdict.py $$status $$log; then \
		echo "pass: +test=registers +period_ns=$(BENCH_PERIOD_NS), start $*, idle probe"; \
	else echo "FAIL: +test=registers +period_ns=$(BENCH_PERIOD_NS), start $*, idle probe (log $$log)"; exit 1; fi

sim-idle-status: sim-idle-status-bench

# faulty copies of the top level, whose idle term is set too early or too late; the probe
# must report each at the grade's period
IDLE_FAULTS := without_writes late
IDLE_FAULT_BUILD := $(IDLE_STATUS_BUILD)/faults

$(foreach fault,$(IDLE_FAULTS),$(IDLE_FAULT_BUILD)/$(fault)/xfb.sv): $(IDLE_FAULT_BUILD)/%/xfb.sv: \
	rtl/xfb.sv tests/idle/idle_fault.py
	@mkdir -p $(dir $@)
	@python3 tests/idle/idle_fault.py $* $< $@

$(foreach fault,$(IDLE_FAULTS),$(IDLE_FAULT_BUILD)/$(fault)/bench.f): $(IDLE_FAULT_BUILD)/%/bench.f: \
	$(IDLE_FAULT_BUILD)/%/xfb.sv $(BENCH_SOURCES) $(IDLE_STATUS_PROBE) tests/idle_status.mk tools/tools.mk
	$(call bench_list,$(patsubst rtl/xfb.sv,$<,$(BENCH_SOURCES)) $(IDLE_STATUS_PROBE))

$(foreach fault,$(IDLE_FAULTS),$(IDLE_FAULT_BUILD)/$(fault)/xfb_tb): $(IDLE_FAULT_BUILD)/%/xfb_tb: \
	$(IDLE_FAULT_BUILD)/%/bench.f FORCE
	$(call bench_launcher,$(call idle_status_command,$<,bench))

.PHONY: check-faults-idle $(addprefix check-faults-idle-,$(IDLE_FAULTS))
check-faults-idle: $(addprefix check-faults-idle-,$(IDLE_FAULTS))

$(addprefix check-faults-idle-,$(IDLE_FAULTS)): check-faults-idle-%: $(IDLE_FAULT_BUILD)/%/xfb_tb
	@timeout 300 $< +test=registers +period_ns=0.833 > $(IDLE_FAULT_BUILD)/$*/run.log 2>&1; \
	python3 tests/idle/idle_verdict.py --expect-fault $$? $(IDLE_FAULT_BUILD)/$*/run.log

check-faults: check-faults-idle

# The locked bench's own registers run at the grade's period, without the probe. It fails
# there with the error reports listed in REGISTERS_GRADE_KNOWN, and that failure is
# reported open while the pending list holds REGISTERS_GRADE_KEY. A crash, a time-out or any
# other report fails, and so does a pass while the key is listed.
REGISTERS_GRADE_PERIOD_NS := 0.833
REGISTERS_GRADE_KEY := locked-bench-registers-grade
REGISTERS_GRADE_KNOWN := tests/idle/registers_grade.txt
REGISTERS_GRADE_PENDING ?= signoff/pending
REGISTERS_GRADE_CASES := $(BENCH_BUILD)/registers-grade-cases

# $(call registers_grade,LOG,PENDING,PLUSARGS): the run and its verdict
registers_grade = mkdir -p $(dir $(1)); \
	timeout 300 $(BENCH_LAUNCHER) +test=registers $(3) +period_ns=$(REGISTERS_GRADE_PERIOD_NS) > $(1) 2>&1; \
	status=$$?; $(call SIM_ERRORS,$(1)) > $(1).errors; \
	python3 tests/idle/registers_grade.py $$status $(1) $(1).errors $(REGISTERS_GRADE_KNOWN) $(2) $(REGISTERS_GRADE_KEY)

.PHONY: sim-registers-grade check-faults-registers-grade
sim-registers-grade: $(BENCH_LAUNCHER)
	@$(call registers_grade,$(BENCH_BUILD)/$(REGISTERS_GRADE_PERIOD_NS)ns/registers.locked.log,$(REGISTERS_GRADE_PENDING))

# $(call registers_grade_case,NAME,PENDING,PLUSARGS,TEXT): the verdict must fail and say TEXT
registers_grade_case = if verdict=$$($(call registers_grade,$(REGISTERS_GRADE_CASES)/$(1).log,$(2),$(3))); then \
		echo "FAIL: the $(1) case passed: $$verdict"; exit 1; \
	elif [[ "$$verdict" != *"$(4)"* ]]; then echo "FAIL: the $(1) case failed otherwise: $$verdict"; exit 1; fi; \
	echo "caught: $(1): $$verdict"

# the known failure with a pending list that lacks the key, and a different failure of the
# run with the key listed
check-faults-registers-grade: $(BENCH_LAUNCHER)
	@mkdir -p $(REGISTERS_GRADE_CASES)
	@grep -v '^$(REGISTERS_GRADE_KEY)[[:space:]]' signoff/pending > $(REGISTERS_GRADE_CASES)/pending; \
	if cmp -s signoff/pending $(REGISTERS_GRADE_CASES)/pending; then \
		echo "FAIL: signoff/pending has no $(REGISTERS_GRADE_KEY) row to leave out"; exit 1; fi
	@$(call registers_grade_case,unlisted,$(REGISTERS_GRADE_CASES)/pending,,lists no $(REGISTERS_GRADE_KEY))
	@$(call registers_grade_case,reset_value,signoff/pending,+model_fault=reset_value,not the known failure)

check-faults: check-faults-registers-grade
