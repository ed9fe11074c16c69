ifndef TOOLS_INCLUDED
include tools/tools.mk
endif

FLOW_DIR ?= $(BUILD)/flow
FLOW_ENV = OUTLINE=$(OUTLINE) FLOW_BUILD=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v CTS_OPTIONS='$(PNR_CTS_OPTIONS)'
FLOW_LIBRARY := flow/setup.tcl flow/settings.tcl floorplan/floorplan.tcl

# Each stage reads the previous stage's database and saves its own with a DEF. Its stamp
# holds the content of its scripts, its settings and the stamp before it. From the repair
# after the clock tree on, a stage times every mode at once.
define flow_stage
$(FLOW_DIR)/$(1).sum: $(3) FORCE
	$$(call content_stamp,$(FLOW_LIBRARY) $(2) $(3) $(wildcard constraints/*.sdc))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum $(5)
	$$(FLOW_ENV) $(6) $$(PNR_RUN) flow/$(strip $(4)).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
	test -s $$@ && test -s $(FLOW_DIR)/$(1).def
endef

$(eval $(call flow_stage,1_floorplan,flow/floorplan.tcl flow/pins.tcl flow/power.tcl flow/scan.tcl \
	floorplan/pin_order.csv,$(SYNTH_DIR)/inputs.sum,floorplan,$(SYNTH_DIR)/$(TOP).v))
$(eval $(call flow_stage,2_place,flow/place.tcl flow/scan.tcl flow/port_regions.tcl flow/port_fanout.tcl,$(FLOW_DIR)/1_floorplan.sum,place,\
	$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_cts,flow/cts.tcl flow/scan.tcl flow/steps.tcl,$(FLOW_DIR)/2_place.sum,cts,$(FLOW_DIR)/2_place.odb))
$(eval $(call flow_stage,3_skew,flow/skew.tcl flow/steps.tcl,$(FLOW_DIR)/3_cts.sum,skew,$(FLOW_DIR)/3_cts.odb,FLOW_MODE=all))
$(eval $(call flow_stage,3_repair,flow/repair.tcl flow/steps.tcl,$(FLOW_DIR)/3_skew.sum,repair,$(FLOW_DIR)/3_skew.odb,FLOW_MODE=all))
$(eval $(call flow_stage,4_global_route,flow/global_route.tcl flow/steps.tcl,$(FLOW_DIR)/3_repair.sum,\
	global_route,$(FLOW_DIR)/3_repair.odb,FLOW_MODE=all))
$(eval $(call flow_stage,5_route,flow/route.tcl flow/steps.tcl,$(FLOW_DIR)/4_global_route.sum,route,\
	$(FLOW_DIR)/4_global_route.odb,FLOW_MODE=all))
$(eval $(call flow_stage,5_eco,flow/eco.tcl flow/steps.tcl flow/eco_steps.tcl flow/bank_straps.tcl,$(FLOW_DIR)/5_route.sum,eco,$(FLOW_DIR)/5_route.odb,FLOW_MODE=all))
$(eval $(call flow_stage,5_trim,flow/trim.tcl flow/steps.tcl flow/eco_steps.tcl,$(FLOW_DIR)/5_eco.sum,trim,$(FLOW_DIR)/5_eco.odb,FLOW_MODE=all))
$(eval $(call flow_stage,6_final,flow/finish.tcl,$(FLOW_DIR)/5_trim.sum,finish,$(FLOW_DIR)/5_trim.odb))

# GDS and the Liberty views, one session a corner, from the final database
FINAL_DIR := $(FLOW_DIR)/final
VIEW_CORNERS := slow typical fast

$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/6_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(FINAL_DIR)/$(TOP).def $@ > $(FLOW_DIR)/stream.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/stream.log; exit 1; }

$(FINAL_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/6_final.odb flow/views.tcl
	$(FLOW_ENV) FLOW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/views.$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/views.$*.log; exit 1; }

views: $(FINAL_DIR)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).lib)

# every mode at both corners for a stage's database, with the commit path: make timing-5_route
timing-%: $(FLOW_DIR)/%.odb
	$(FLOW_ENV) FLOW_MODE=all FLOW_STAGE=$* $(PNR_RUN) flow/timing.tcl > $(FLOW_DIR)/timing.$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/timing.$*.log; exit 1; }
	cat $(FLOW_DIR)/reports/$*.all.summary.rpt

.PHONY: floorplan place cts route final views ci-flow flow-checks signoff-early floorplan-check pictures check-cases

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_repair.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb views

# CI: through placement, the constraints of every mode on the placed design, equivalence with
# the RTL, the early sign-off run on the placed DEF, then the floorplan and scan targets.
MODES := func shift capture bist

flow-checks: $(FLOW_DIR)/2_place.odb
	for mode in $(MODES); do \
		$(FLOW_ENV) FLOW_MODE=$$mode $(PNR_RUN) flow/check.tcl > $(FLOW_DIR)/check.$$mode.log 2>&1; \
		status=$$?; grep "^check:" $(FLOW_DIR)/check.$$mode.log | tail -20; \
		grep -q "^check: $$mode passed" $(FLOW_DIR)/check.$$mode.log && test $$status = 0 || exit 1; \
	done

signoff-early: flow-checks equivalence
	signoff run signoff/$(CONFIG).toml --early $(FLOW_DIR)/2_place.def --out $(BUILD)/signoff-early$(OUTLINE_SUFFIX)

floorplan-check: signoff-early
	python3 scripts/check_floorplan.py $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/2_place.def $(FLOW_DIR)/2_place.scan
	python3 scripts/count_vt.py $(FLOW_DIR)/2_place.def

ci-flow: floorplan-check

# a picture of a stage's DEF, for the run records
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

pictures: $(FLOW_DIR)/2_place.png $(FLOW_DIR)/5_route.png

# Each own check is seen to fail on a bad input kept under tests/cases.
check-cases: $(FLOW_DIR)/2_place.odb
	mkdir -p $(BUILD)/check-cases
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def tests/cases/floorplan_bad/placed.def \
		tests/cases/floorplan_bad > $(BUILD)/check-cases/floorplan.log 2>&1
	grep "is turned E" $(BUILD)/check-cases/floorplan.log
	grep "die 244.510 x 152.820 um, frozen at" $(BUILD)/check-cases/floorplan.log
	# the placed layout with chain 4 cut to 950 flops in its definitions
	rm -rf $(BUILD)/check-cases/uneven.scan && cp -r $(FLOW_DIR)/2_place.scan $(BUILD)/check-cases/uneven.scan
	awk -F, '!($$1 == 4 && $$2 >= 950)' $(FLOW_DIR)/2_place.scan/chains.csv > $(BUILD)/check-cases/uneven.scan/chains.csv
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/2_place.def $(BUILD)/check-cases/uneven.scan \
		> $(BUILD)/check-cases/chain_spread.log 2>&1
	grep "FAIL chain lengths 950 to .* over 5%" $(BUILD)/check-cases/chain_spread.log
	# the placed layout with axi_wdata[70], a lane pin of stripe 1, two tracks closer to axi_wdata[69]
	awk '/^    - axi_wdata\[70\] \+ NET/ { moved = 1 } moved && /\+ FIXED \(/ { $$4 = $$4 - 96; moved = 0 } { print }' \
		$(FLOW_DIR)/2_place.def > $(BUILD)/check-cases/pin_pitch.def
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/1_floorplan.def $(BUILD)/check-cases/pin_pitch.def $(FLOW_DIR)/2_place.scan \
		> $(BUILD)/check-cases/pin_pitch.log 2>&1
	grep "port axi_wdata\[70\] is 0.192 um from its neighbour, under the least pitch of 0.288 um" $(BUILD)/check-cases/pin_pitch.log
	! python3 scripts/count_vt.py tests/cases/count_vt_slvt.def > $(BUILD)/check-cases/count_vt.log 2>&1
	grep "SLVT 50.0%" $(BUILD)/check-cases/count_vt.log
	! $(FLOW_ENV) FLOW_SDC=tests/cases/unmatched.sdc $(PNR_RUN) flow/check.tcl > $(BUILD)/check-cases/constraints.log 2>&1
	grep "constraint matches nothing: get_pins" $(BUILD)/check-cases/constraints.log
	# release_1_1.json holds the figures of release 1.1's sign-off report (run 11) that the
	# targets read, here with one placed cell over release 2.0's ceiling
	! python3 scripts/release_targets.py tests/cases/release_targets/release_1_1.json 52501 \
		> $(BUILD)/check-cases/release_targets.log 2>&1
	grep "release-target: FAIL placed standard cells: 52,501" $(BUILD)/check-cases/release_targets.log

# the committed pin places of the selected outline, from its floorplan stage
.PHONY: pin-places
pin-places: $(FLOW_DIR)/1_floorplan.odb
	cp $(FLOW_DIR)/pin_places.csv floorplan/pin_places_$(OUTLINE).csv
