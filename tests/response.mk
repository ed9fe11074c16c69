# write-response bound at the grade's core period
# The workload and the single-stream run with every write response held at a latency of
# the run's own, by tests/response/xfb_response_probe.sv over the latency the bench sets.
RESPONSE_BUILD := $(BUILD)/response
RESPONSE_LIST := $(RESPONSE_BUILD)/bench.f
RESPONSE_LAUNCHER := $(RESPONSE_BUILD)/xfb_tb
RESPONSE_PROBE := tests/response/xfb_response_probe.sv
RESPONSE_PERIOD_NS := 0.833
# The full rate holds for responses within 124 core cycles. 149 cycles is a crossbar that
# answers in 124 ns at 1.2 GHz, where a rate above 12 cycles is expected and recorded.
RESPONSE_BOUND := 124
RESPONSE_SLOW := 149
# one stream keeps six cycles per triangle only while responses come within about 20 cycles
RESPONSE_SINGLE_LATENCIES := 16 20 22 24 28 32 40 60
RESPONSE_RATE_MISS_workload := workload: [0-9.]+ cycles per triangle, goal 12.0$$
RESPONSE_RATE_MISS_single_stream := single_stream: [0-9.]+ cycles per triangle, goal 6.0$$
RESPONSE_FIGURE_workload := cycles_per_triangle
RESPONSE_FIGURE_single_stream := single_stream_cycles_per_triangle

$(RESPONSE_LIST): $(BENCH_SOURCES) $(RESPONSE_PROBE) tests/response.mk tools/tools.mk
	$(call bench_list,$(BENCH_SOURCES) $(RESPONSE_PROBE))

$(RESPONSE_LAUNCHER): $(RESPONSE_LIST) FORCE
	$(call bench_launcher,$(call bench_command,$<,$(BENCH_SEED),$(BENCH_START)))

# $(call response_run,TEST,LATENCY[,VERDICT OPTIONS]) runs and judges one run
define response_run
	timeout 300 $(RESPONSE_LAUNCHER) +test=$(1) +period_ns=$(RESPONSE_PERIOD_NS) +response_latency=$(2) \
		> $(RESPONSE_BUILD)/$(1).$(2).log 2>&1; \
	python3 tests/response/response_verdict.py $(3) $$? $(RESPONSE_BUILD)/$(1).$(2).log $(RESPONSE_FIGURE_$(1)) $(2)
endef

.PHONY: response response-bound response-slow response-single-stream check-faults-response
response: response-bound response-slow response-single-stream

response-bound: $(RESPONSE_LAUNCHER)
	@$(call response_run,workload,$(RESPONSE_BOUND))

response-slow: $(RESPONSE_LAUNCHER)
	@$(call response_run,workload,$(RESPONSE_SLOW),--allow '$(RESPONSE_RATE_MISS_workload)')

response-single-stream: $(RESPONSE_LAUNCHER)
	@status=0; for latency in $(RESPONSE_SINGLE_LATENCIES); do \
		$(call response_run,single_stream,$$latency,--allow '$(RESPONSE_RATE_MISS_single_stream)') || status=1; \
	done; exit $$status

# the bound's run must fail when the responses come later than the bound
check-faults-response: $(RESPONSE_LAUNCHER)
	@$(call response_run,workload,$(RESPONSE_SLOW),--expect-fail)

check-faults: check-faults-response
