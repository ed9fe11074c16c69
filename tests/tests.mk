# bench runs, twelve of them, on the simulator of tools/tools.mk
BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
BENCH_LIST := $(BENCH_BUILD)/bench.f
BENCH_LAUNCHER := $(BENCH_BUILD)/xfb_tb
# core periods of the 1.2 GHz grade and of release 1.2's 1.0 GHz; fabric_clk stays at 2 ns.
# A single run takes BENCH_PERIOD_NS, make sim and sim-random-start take each period.
BENCH_PERIODS := 0.833 1
BENCH_PERIOD_NS ?= 0.833
BENCH_SEED ?= 1

BENCH_TESTS := workload latency strips overflow backpressure link_errors registers bist \
	bist_fault resets single_stream commit
BENCH_FILES := tb/xfb_model_pkg.sv tb/xfb_vertex_source.sv tb/xfb_axi_memory.sv \
	tb/xfb_ahb_master.sv tb/xfb_tb.sv
BENCH_RTL := rtl/xfb_pkg.sv $(filter-out rtl/xfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := sim/macros/xfb_macro_pkg.sv $(filter-out sim/macros/xfb_macro_pkg.sv,$(sort $(wildcard sim/macros/*.sv)))
BENCH_CELLS := $(BUILD)/cell-models/asap7_cells.v
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES)

# extra plusargs of a run, as design.json lists them
BENCH_ARGS_bist_fault := +sram_fault=fakeram_32x46,fakeram7_64x256
# the workload run also counts each macro's gated clock edges against its accesses
BENCH_ARGS_workload := +macro_clock_counts

# the bench command for file list $(1), seed $(2) and start options $(3)
bench_command = $(call SIM_RUN,$(abspath $(1)),xfb_tb,$(2)) $(SIM_TIMESCALE) $(3)

# The block starts from random register values drawn from the seed. Started from X
# instead, every gated macro clock takes an X edge in each cycle before the synchronous
# reset lands, and the workload run counts those as idle edges.
BENCH_START = $(call SIM_TWO_STATE,$(BENCH_SEED),xfb)
BENCH_COMMAND = $(call bench_command,$(BENCH_LIST),$(BENCH_SEED),$(BENCH_START))

.PHONY: sim bench-build check-faults-bench $(addprefix sim-,$(BENCH_TESTS))

bench-build: $(BENCH_LAUNCHER)

# $(call bench_list,SOURCES) elaborates SOURCES into the file list $@, so that a source
# error stops make before any run
define bench_list
	@mkdir -p $(dir $@)
	@echo "bench: elaborating $@"
	@printf '%s\n' $(abspath $(1)) > $@.new
	@$(call SIM_ELAB,$@.new,xfb_tb) $(SIM_TIMESCALE) > $(dir $@)build.log 2>&1 \
		|| { tail -20 $(dir $@)build.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
endef

# The runs and the fault cases take a launcher that holds the whole command. It is
# rewritten only when the command changes, for example with a new BENCH_SEED.
define bench_launcher
	@printf '#!/usr/bin/env bash\nexec %s "$$@"\n' '$(strip $(1))' > $@.new
	@chmod +x $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BENCH_LIST): $(BENCH_SOURCES) tests/tests.mk tools/tools.mk
	$(call bench_list,$(BENCH_SOURCES))

$(BENCH_LAUNCHER): $(BENCH_LIST) FORCE
	$(call bench_launcher,$(BENCH_COMMAND))

# a run passes on exit 0 with BENCH PASS as its last line of its own
$(addprefix sim-,$(BENCH_TESTS)): sim-%: $(BENCH_LAUNCHER)
	@tests/bench_run.sh $(BENCH_LAUNCHER) $(BENCH_BUILD)/$(BENCH_PERIOD_NS)ns/$*.log +test=$* $(BENCH_ARGS_$*) \
		+period_ns=$(BENCH_PERIOD_NS)

# The registers run's idle-window check holds only where fabric edges fall on every second
# core edge. At other ratios the idle probe judges the run as well (tests/idle_status.mk),
# and at the grade's period the plain run is reported open while the pending list holds it.
sim: $(BENCH_LAUNCHER)
	@passed=0; open=0; failed=0; \
	for period in $(BENCH_PERIODS); do \
		for test in $(BENCH_TESTS); do \
			targets=sim-$$test; \
			if [ "$$test" = registers ] && [ "$$period" != 1 ]; then targets=sim-idle-status-bench; fi; \
			if [ "$$test" = registers ] && [ "$$period" = $(REGISTERS_GRADE_PERIOD_NS) ]; then \
				targets="$$targets sim-registers-grade"; fi; \
			for target in $$targets; do \
				verdict=$$($(MAKE) --no-print-directory $$target BENCH_PERIOD_NS=$$period 2>&1); status=$$?; \
				echo "$$verdict"; \
				if [ $$status -ne 0 ]; then failed=$$((failed + 1)); \
				elif grep -q '^open: ' <<< "$$verdict"; then open=$$((open + 1)); \
				else passed=$$((passed + 1)); fi; \
			done; \
		done; \
	done; \
	echo "bench: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# The bench must fail on each bad input listed in tests/cases/bench_faults.txt. They run at
# 1.0 ns, since at 0.833 ns the registers run fails without a fault (tests/idle_status.mk).
check-faults-bench: $(BENCH_LAUNCHER)
	@tests/bench_faults.sh $(BENCH_LAUNCHER) tests/cases/bench_faults.txt $(BENCH_BUILD)/faults 1

check-faults: check-faults-bench check-faults-tracker check-faults-skid

# random starts and the tracker assertions
include tests/random_start.mk
include tests/idle_status.mk
include tests/bench_correction.mk
include tests/response.mk
include tests/mutants.mk
include tests/skid.mk
