ifndef TOOLS_INCLUDED
include tools/tools.mk
endif

# ECO 1 on release 1.0: the BIST drop at the descriptor banks. The release's database is
# rebuilt by the flow as it stands; the grid change is applied to a copy of it here.
ECO_DIR := $(BUILD)/eco
ECO_FINAL := $(ECO_DIR)/final
ECO_START := $(BUILD)/flow/6_final.odb
ECO_LIBRARY := flow/setup.tcl flow/settings.tcl floorplan/floorplan.tcl

.PHONY: eco-layout eco-final eco-views

$(ECO_DIR)/6_final.sum: $(BUILD)/flow/6_final.sum FORCE
	$(call content_stamp,$(ECO_LIBRARY) eco/grid.tcl $(BUILD)/flow/6_final.sum $(wildcard constraints/*.sdc))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sum $(ECO_START)
	FLOW_BUILD=$(ECO_DIR) ECO_START=$(ECO_START) ECO_SCAN=$(BUILD)/flow/3_cts.scan $(PNR_RUN) eco/grid.tcl \
		> $(ECO_DIR)/6_final.log 2>&1 || { tail -30 $(ECO_DIR)/6_final.log; exit 1; }
	grep "^eco:" $(ECO_DIR)/6_final.log
	test -s $@ && test -s $(ECO_FINAL)/xfb.def
	rm -rf $(ECO_DIR)/3_cts.scan && cp -r $(BUILD)/flow/3_cts.scan $(ECO_DIR)/3_cts.scan

$(ECO_FINAL)/$(TOP).gds: $(ECO_DIR)/6_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(ECO_FINAL)/$(TOP).def $@ > $(ECO_DIR)/stream.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/stream.log; exit 1; }

$(ECO_FINAL)/$(TOP)_%.lib: $(ECO_DIR)/6_final.odb flow/views.tcl
	FLOW_BUILD=$(ECO_DIR) FLOW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(ECO_DIR)/views.$*.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/views.$*.log; exit 1; }

eco-layout: $(ECO_DIR)/6_final.odb
eco-views: $(ECO_FINAL)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)/$(TOP)_$(corner).lib)
eco-final: eco-layout eco-views

# The ECO's test changes are a patch to a copy of the bench, the macro models and the test
# scripts; the sign-off configuration of the ECO reads that copy.
ECO_SOURCES := $(ECO_DIR)/src
ECO_COPIED := tb sim tests design.json

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: eco/tests.patch eco/design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --batch < eco/tests.patch
	python3 eco/design.py $(ECO_SOURCES) $@

# the ECO's tests: its sign-off configuration's bench, coverage and mutants, and its bench
# on the simulator from seed 1, three random starts and all ones
.PHONY: eco-test eco-sim
eco-test: eco-sources
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-eco-ci

eco-sim: eco-sources
	$(MAKE) sim sim-random-start BENCH_BUILD=$(ECO_DIR)/bench RANDOM_START_BUILD=$(ECO_DIR)/random-start \
		BENCH_FILES="$(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))" BENCH_MACROS="$$(echo $(ECO_SOURCES)/sim/macros/*.sv)"
