# checks that answer the mutants surviving the sign-off's draw
# A check runs on the design and on a copy of one source with its mutant planted, and
# must pass on the first and fail on the second. Every list has the copy in place of the
# original and the check's probe, if it has one.
MUTANT_BUILD := $(BUILD)/mutants
MUTANT_CHECKS := ready contention
MUTANTS := take_ready ready_more

MUTANT_SOURCE_take_ready := rtl/xfb_splitter.sv
MUTANT_SOURCE_ready_more := rtl/xfb_vertex_input.sv
MUTANT_CHECK_take_ready := contention
MUTANT_CHECK_ready_more := ready

# vin_ready after the middle beats of a vertex, over the run that clears ENABLE inside one
MUTANT_RUN_ready := link_errors
MUTANT_PROBE_ready := tests/ready/xfb_ready_probe.sv
MUTANT_VERDICT_ready := ready

# the triangles of one-beat vertices on consecutive cycles, at the 16 cycles that the
# interface document gives for them
MUTANT_RUN_contention := latency
MUTANT_PROBE_contention :=
MUTANT_VERDICT_contention := contention 16

MUTANT_PERIOD_NS := 0.833

$(foreach check,$(MUTANT_CHECKS),$(MUTANT_BUILD)/design/$(check)/bench.f): $(MUTANT_BUILD)/design/%/bench.f: \
	$(BENCH_SOURCES) $(MUTANT_PROBE_ready) tests/mutants.mk tools/tools.mk
	$(call bench_list,$(BENCH_SOURCES) $(MUTANT_PROBE_$*))

$(foreach mutant,$(MUTANTS),$(MUTANT_BUILD)/$(mutant)/copy.sv): $(MUTANT_BUILD)/%/copy.sv: \
	$(MUTANT_SOURCE_take_ready) $(MUTANT_SOURCE_ready_more) tests/mutants/plant.py
	@mkdir -p $(dir $@)
	@python3 tests/mutants/plant.py $* $(MUTANT_SOURCE_$*) $@

$(foreach mutant,$(MUTANTS),$(MUTANT_BUILD)/$(mutant)/bench.f): $(MUTANT_BUILD)/%/bench.f: \
	$(MUTANT_BUILD)/%/copy.sv $(BENCH_SOURCES) $(MUTANT_PROBE_ready) tests/mutants.mk tools/tools.mk
	$(call bench_list,$(patsubst $(MUTANT_SOURCE_$*),$<,$(BENCH_SOURCES)) $(MUTANT_PROBE_$(MUTANT_CHECK_$*)))

$(MUTANT_BUILD)/%/xfb_tb: $(MUTANT_BUILD)/%/bench.f FORCE
	$(call bench_launcher,$(call bench_command,$<,$(BENCH_SEED),$(BENCH_START)))

# $(call mutant_run,LAUNCHER,CHECK,LOG[,--expect-fail]) runs and judges one check
define mutant_run
	timeout 300 $(1) +test=$(MUTANT_RUN_$(2)) +period_ns=$(MUTANT_PERIOD_NS) > $(3) 2>&1; \
	python3 tests/mutants/verdict.py $(4) $$? $(3) $(MUTANT_VERDICT_$(2))
endef

.PHONY: check-mutants $(addprefix mutant-check-,$(MUTANT_CHECKS)) $(addprefix check-mutant-,$(MUTANTS))
check-mutants: $(addprefix mutant-check-,$(MUTANT_CHECKS)) $(addprefix check-mutant-,$(MUTANTS))

$(addprefix mutant-check-,$(MUTANT_CHECKS)): mutant-check-%: $(MUTANT_BUILD)/design/%/xfb_tb
	@$(call mutant_run,$<,$*,$(MUTANT_BUILD)/design/$*/run.log)

$(addprefix check-mutant-,$(MUTANTS)): check-mutant-%: $(MUTANT_BUILD)/%/xfb_tb
	@$(call mutant_run,$<,$(MUTANT_CHECK_$*),$(MUTANT_BUILD)/$*/run.log,--expect-fail) || exit 1; \
	echo "  $* first error: $$($(call SIM_FIRST_ERROR,$(MUTANT_BUILD)/$*/run.log) | cut -c 1-220)"

check-faults: check-mutants
