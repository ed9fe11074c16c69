# bench runs in Verilator, as the sign-off runs them
BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
BENCH_BINARY := $(BENCH_BUILD)/obj/xfb_tb
BENCH_PERIOD_NS := 1
BENCH_SEED ?= 1
BENCH_THREADS := 4

BENCH_TESTS := workload latency strips overflow backpressure link_errors registers bist \
	bist_fault resets single_stream commit
BENCH_FILES := tb/xfb_model_pkg.sv tb/xfb_vertex_source.sv tb/xfb_axi_memory.sv \
	tb/xfb_ahb_master.sv tb/xfb_tb.sv
BENCH_RTL := rtl/xfb_pkg.sv $(filter-out rtl/xfb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := $(sort $(wildcard sim/macros/*.sv))
BENCH_CELLS := $(BUILD)/cell-models/asap7_cells.v

# extra plusargs of a run, as design.json lists them
BENCH_ARGS_bist_fault := +sram_fault=fakeram_32x46,fakeram7_64x256
# the workload run also counts each macro's gated clock edges against its accesses
BENCH_ARGS_workload := +macro_clock_counts

.PHONY: sim bench-build check-faults-bench $(addprefix sim-,$(BENCH_TESTS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(BENCH_CELLS) tests/tests.mk
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building $@"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
		-j $(BENCH_THREADS) \
		--Mdir $(BENCH_BUILD)/obj --top-module xfb_tb -o xfb_tb \
		$(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) \
		> $(BENCH_BUILD)/build.log 2>&1 || { grep -A3 "%Error" $(BENCH_BUILD)/build.log | head -40; exit 1; }
	@touch $@

# a run passes on exit 0 with BENCH PASS as its last line of its own
$(addprefix sim-,$(BENCH_TESTS)): sim-%: $(BENCH_BINARY)
	@tests/bench_run.sh $(BENCH_BINARY) $(BENCH_BUILD)/$*.log +verilator+seed+$(BENCH_SEED) \
		+test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS)

sim: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
		if $(MAKE) --no-print-directory sim-$$test; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the bench must fail on each bad input listed in tests/cases/bench_faults.txt
check-faults-bench: $(BENCH_BINARY)
	@tests/bench_faults.sh $(BENCH_BINARY) tests/cases/bench_faults.txt $(BENCH_BUILD)/faults

check-faults: check-faults-bench
