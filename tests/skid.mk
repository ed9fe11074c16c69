# the vertex link while a first beat waits in the skid buffer
SKID_BUILD := $(BUILD)/skid
# the design's sources, or a copy of them kept elsewhere, which builds in a folder named
# after its own
SKID_RTL ?= $(BENCH_RTL)
SKID_COPY ?= $(if $(filter-out $(abspath $(BENCH_RTL)),$(abspath $(SKID_RTL))),$(subst /,-,$(patsubst /%,%,$(abspath $(dir $(firstword $(SKID_RTL)))))),design)
SKID_DIR := $(SKID_BUILD)/$(SKID_COPY)
SKID_LIST := $(SKID_DIR)/bench.f
SKID_LAUNCHER := $(SKID_DIR)/xfb_skid_tb
SKID_TOP := xfb_skid_tb
SKID_TESTS := restart link_count_short link_count_long vertex_open_single vertex_open_short \
	vertex_open_partial
SKID_FILES := tb/xfb_model_pkg.sv tb/xfb_vertex_source.sv tb/xfb_axi_memory.sv tb/xfb_ahb_master.sv \
	tests/skid/xfb_skid_tb.sv

# the cell models follow the cells that the sources name
ifeq ($(SKID_COPY),design)
SKID_CELLS := $(BENCH_CELLS)
else
SKID_CELLS := $(SKID_DIR)/cell-models/asap7_cells.v
$(SKID_CELLS): sim/cell_models.tcl $(SKID_RTL)
	tclsh sim/cell_models.tcl $@ $(SKID_RTL)
endif

SKID_SOURCES := $(SKID_RTL) $(BENCH_MACROS) $(SKID_CELLS) $(SKID_FILES)

# as bench_list, for the skid bench's own top
define skid_list
	@mkdir -p $(dir $@)
	@echo "skid: elaborating $@"
	@printf '%s\n' $(abspath $(1)) > $@.new
	@$(call SIM_ELAB,$@.new,$(SKID_TOP)) $(SIM_TIMESCALE) > $(dir $@)build.log 2>&1 \
		|| { tail -20 $(dir $@)build.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
endef

$(SKID_LIST): $(SKID_SOURCES) tests/skid.mk tests/tests.mk tools/tools.mk
	$(call skid_list,$(SKID_SOURCES))

$(SKID_LAUNCHER): $(SKID_LIST) FORCE
	$(call bench_launcher,$(call SIM_RUN,$(abspath $<),$(SKID_TOP),$(BENCH_SEED)) $(SIM_TIMESCALE) $(BENCH_START))

.PHONY: sim-skid $(addprefix sim-skid-,$(SKID_TESTS))

# one case at BENCH_PERIOD_NS
$(addprefix sim-skid-,$(SKID_TESTS)): sim-skid-%: $(SKID_LAUNCHER)
	@tests/bench_run.sh $(SKID_LAUNCHER) $(SKID_DIR)/$(BENCH_PERIOD_NS)ns/$*.log +test=$* \
		+period_ns=$(BENCH_PERIOD_NS)

# every case at both core periods
sim-skid: $(SKID_LAUNCHER)
	@passed=0; failed=0; \
	for period in $(BENCH_PERIODS); do \
		for test in $(SKID_TESTS); do \
			if tests/bench_run.sh $(SKID_LAUNCHER) $(SKID_DIR)/$${period}ns/$$test.log +test=$$test \
				+period_ns=$$period; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		done; \
	done; \
	echo "skid ($(SKID_COPY)): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The bench must fail on the RTL without the mend, a patched copy of rtl/, in every case
# but the partly received vertex, which reads the same on both.
SKID_UNMENDED := $(SKID_BUILD)/unmended
SKID_UNMENDED_RTL := $(patsubst rtl/%,$(SKID_UNMENDED)/rtl/%,$(BENCH_RTL))
SKID_FAILING := $(filter-out vertex_open_partial,$(SKID_TESTS))

.PHONY: check-faults-skid

$(SKID_UNMENDED)/patched: $(BENCH_RTL) tests/skid/unmended.patch
	@rm -rf $(SKID_UNMENDED)/rtl
	@mkdir -p $(SKID_UNMENDED)
	@cp -r rtl $(SKID_UNMENDED)/rtl
	@patch -s -d $(SKID_UNMENDED) -p1 < tests/skid/unmended.patch
	@touch $@

check-faults-skid: $(SKID_UNMENDED)/patched
	@caught=0; missed=0; \
	for test in $(SKID_TESTS); do \
		$(MAKE) --no-print-directory sim-skid-$$test SKID_RTL="$(SKID_UNMENDED_RTL)" SKID_COPY=unmended \
			BENCH_PERIOD_NS=1 > $(SKID_UNMENDED)/$$test.out 2>&1; status=$$?; \
		if [ -n "$$(echo $(SKID_FAILING) | tr ' ' '\n' | grep -x $$test)" ]; then \
			if [ $$status -ne 0 ]; then caught=$$((caught + 1)); echo "caught: $$test"; \
			else missed=$$((missed + 1)); echo "missed: $$test passes without the mend"; fi; \
		elif [ $$status -ne 0 ]; then missed=$$((missed + 1)); echo "missed: $$test fails without the mend"; \
		else echo "unchanged: $$test"; fi; \
	done; \
	echo "skid faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
