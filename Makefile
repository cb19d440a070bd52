# ============================================================================
# Makefile : aktau_rcd flow, checks and models
# ============================================================================

TOP            := aktau_rcd
NUM_CORES      ?= 8
VT_LIST        ?= LVT RVT SLVT
DIE_SIDE       ?= 170.64
GATE_MIN_FLOPS ?= 8
PLACE_DENSITY  ?= 0.60
# Hold margin of every repair on estimated parasitics (tree, shift, capture
# and route stages), set once: sign-off keeps 5 ps of hold at FF over the
# 10 ps uncertainty in the constraints, and extraction took up to 7.7 ps from
# the global-route estimate at the endpoints within 15 ps of hold at FF in
# build I of the hold-buffer run (SRAM write data; median 0.6 ps), where a
# margin of 10 left +3.8 ps at FF. The ECO on the extracted database keeps
# the 5 ps alone.
HOLD_MARGIN    ?= 13
SIGNOFF_ARGS   ?=
TOP_PARAMS     ?=

FLOW          := build/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE      ?= constraints/flow.sdc
SDC_INPUTS    := $(SDC_FILE) $(wildcard constraints/*.tcl)

export TOP NUM_CORES VT_LIST DIE_SIDE GATE_MIN_FLOPS PLACE_DENSITY TOP_PARAMS HOLD_MARGIN
export PLATFORM_DIR RTL_FILES SDC_FILE
export FLOW_DIR := $(FLOW)

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth scan floorplan place cts route finish eco signoff ci-place \
        check-floorplan pin-order ci signoff-ci early model clock-test four-state hold-crossings scan-shift views abstract-test figures capture-timing check-cases hold-classes hold-classes-cases scan-rules shift-clocks ir-budget grade-switch reference-pins compare-builds clean-flow cycle-carry sim-cases views-commit FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the sha256 of its inputs and settings. It is
# rewritten only when that hash changes, so a stage reruns on a change of
# content and never on a touch or a rebuilt but identical input.
define stamp
$(FLOW)/$(1).sha: $(2) FORCE | $(FLOW)/reports $(FLOW)/logs
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs a stage with its log, and records its wall time
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW)/logs/$(1).log 2>&1 || { tail -40 $(FLOW)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW)/reports/runtime.txt
endef

OPENROAD := openroad -no_splash -no_init -threads $(NUM_CORES) -exit

$(FLOW)/reports $(FLOW)/logs:
	mkdir -p $@

# ============================================================================
# Stages
# ============================================================================

$(eval $(call stamp,1_synth,$(RTL_FILES) flow/synth.tcl,$(VT_LIST) $(GATE_MIN_FLOPS) $(TOP_PARAMS)))
$(FLOW)/1_synth.v: $(FLOW)/1_synth.sha
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

$(eval $(call stamp,2_1_scan,$(FLOW)/1_synth.v flow/scan.tcl flow/setup.tcl,$(VT_LIST)))
$(FLOW)/2_1_scan.odb: $(FLOW)/2_1_scan.sha
	$(call run_stage,2_1_scan,$(OPENROAD) flow/scan.tcl)

$(eval $(call stamp,2_floorplan,$(FLOW)/2_1_scan.odb flow/floorplan.tcl flow/power.tcl flow/setup.tcl flow/pin_order.txt,$(DIE_SIDE)))
$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(eval $(call stamp,3_1_global,$(FLOW)/2_floorplan.odb flow/global_place.tcl flow/setup.tcl $(SDC_INPUTS),$(PLACE_DENSITY)))
$(FLOW)/3_1_global.odb: $(FLOW)/3_1_global.sha
	$(call run_stage,3_1_global,$(OPENROAD) flow/global_place.tcl)

$(eval $(call stamp,3_place,$(FLOW)/3_1_global.odb flow/place.tcl flow/stitch.tcl flow/setup.tcl flow/report.tcl $(SDC_INPUTS),))
$(FLOW)/3_place.odb: $(FLOW)/3_place.sha
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

synth:     $(FLOW)/1_synth.v
scan:      $(FLOW)/2_1_scan.odb
floorplan: $(FLOW)/2_floorplan.odb
place:     $(FLOW)/3_place.odb

pin-order:
	tclsh flow/pin_order.tcl > flow/pin_order.txt

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

BACKEND_INPUTS := flow/setup.tcl flow/report.tcl $(SDC_INPUTS)

$(eval $(call stamp,4_1_cts,$(FLOW)/3_place.odb flow/cts.tcl flow/restitch.tcl $(BACKEND_INPUTS),$(HOLD_MARGIN)))
$(FLOW)/4_1_cts.odb: $(FLOW)/4_1_cts.sha
	$(call run_stage,4_1_cts,$(OPENROAD) flow/cts.tcl)

# Hold in the test modes, one mode a session, since a session holds one set
# of constraints:
# - shift: the PHY inputs, which take no PHY budget in shift
# - capture: between the two roots, which the other modes leave free because
#   the roots are asynchronous there
$(eval $(call stamp,4_cts,$(FLOW)/4_1_cts.odb flow/modes.tcl constraints/shift.sdc constraints/capture.sdc $(BACKEND_INPUTS),$(HOLD_MARGIN)))
$(FLOW)/4_cts.odb: $(FLOW)/4_cts.sha
	$(call run_stage,4_2_shift,MODES_INPUT=$(FLOW)/4_1_cts.odb MODES_OUTPUT=$(FLOW)/4_2_shift.odb \
	    MODES_SDC=constraints/shift.sdc MODES_HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/modes.tcl)
	$(call run_stage,4_3_capture,MODES_INPUT=$(FLOW)/4_2_shift.odb MODES_OUTPUT=$(FLOW)/4_cts.odb \
	    MODES_SDC=constraints/capture.sdc MODES_HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/modes.tcl)

# route.tcl writes 5_1_grt.odb, stops there unless the global routes have
# no overflow and setup is within 30 ps, then writes 5_2_route.odb
$(eval $(call stamp,5_route,$(FLOW)/4_cts.odb flow/route.tcl $(BACKEND_INPUTS),$(HOLD_MARGIN)))
$(FLOW)/5_2_route.odb: $(FLOW)/5_route.sha
	$(call run_stage,5_route,$(OPENROAD) flow/route.tcl)

# The ECO stage mends hold under ECO_HOLD_MARGIN in sign-off's constraints of
# one mode on the routed database, with its own extraction (flow/eco.tcl), and
# writes the database unrouted again when nothing is under it. The mode is
# shift: it times the scan inputs into the first flops of the chains as the
# DDR modes do, and the PHY inputs against the mean register arrival, which
# the DDR modes time against the PHY clock with their whole budget.
ECO_SDC         ?= constraints/shift.sdc
ECO_HOLD_MARGIN ?= 5
export ECO_HOLD_MARGIN
$(eval $(call stamp,5_3_eco,$(FLOW)/5_2_route.odb flow/eco.tcl $(ECO_SDC) constraints/reference_pins.txt $(BACKEND_INPUTS),$(ECO_HOLD_MARGIN)))
$(FLOW)/5_3_eco.odb: $(FLOW)/5_3_eco.sha
	$(call run_stage,5_3_eco,ECO_SDC=$(ECO_SDC) $(OPENROAD) flow/eco.tcl)

$(eval $(call stamp,6_final,$(FLOW)/5_3_eco.odb flow/finish.tcl $(BACKEND_INPUTS),$(VT_LIST)))
$(FLOW)/6_final.odb $(FLOW)/6_final.gds: $(FLOW)/6_final.sha
	$(call run_stage,6_final,FINISH_INPUT=$(FLOW)/5_3_eco.odb $(OPENROAD) flow/finish.tcl)

# The ECO stage reads ECO_SDC as sign-off reads it, with the reference
# registers of reference_pins.txt, and fails if it cannot keep them.
# ECO_SPEF_SLOW and ECO_SPEF_FAST can name sign-off's SPEF of SS and FF in
# place of its own extraction. Each route runs in a session of its own. When
# the router stops on a pin of an untouched net (DRT-1231), that net's wires
# are removed and the route runs again, up to ECO_ROUTE_ROUNDS rounds (3).
# ECO_REROUTE_NETS can name further nets to route again.
eco: $(FLOW)/5_3_eco.odb

cts:    $(FLOW)/4_cts.odb
route:  $(FLOW)/5_2_route.odb
finish: $(FLOW)/6_final.odb

# ============================================================================
# Checks
# ============================================================================

# CI places the design and stitches its chains, then stops on an
# unconstrained endpoint, an unmatched constraint, an illegal macro, an
# unconnected supply or a broken floorplan or scan rule. The rules judge the
# legal placement, since global placement may leave a cell centre just
# inside the notch's corner.
ci-place: $(FLOW)/3_place.odb
	CHECK_ODB=$(FLOW)/3_place.odb $(OPENROAD) flow/ci_checks.tcl
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW)/3_place.odb
	$(MAKE) shift-clocks SHIFT_ODB=$(FLOW)/3_place.odb
	bash tests/cases/shift_clocks_must_fail.sh $(FLOW)/3_place.odb

CHECK_ODB ?= $(FLOW)/3_place.odb
# The chains are stitched again after the tree, so the floorplan and scan
# rules are read again on the tree stage's database, the last that orders
# them (the rules script does not read a routed database)
scan-rules: $(FLOW)/4_cts.odb
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW)/4_cts.odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Every scan flip-flop and register has a rising clock edge in shift, with
# the shift constraints on the final database (CI: the placed one)
SHIFT_ODB ?= $(FLOW)/6_final.odb
shift-clocks: $(SHIFT_ODB)
	CHECK_ODB=$(SHIFT_ODB) CHECK_REPORT=build/shift_clocks/$(basename $(notdir $(SHIFT_ODB))).txt \
	    $(OPENROAD) scripts/shift_clocks.tcl

signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

early: $(FLOW)/3_1_global.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/3_1_global.odb

ci: signoff-ci clock-test four-state cycle-carry hold-classes-cases ci-place early

# The whole sign-off: every stage to GDS, the command, then the project's own
# checks, each run whatever the others gave
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
signoff: $(FLOW)/6_final.odb build/views/views.txt
	signoff run signoff/$(TOP).toml -D flow=$(FLOW) -j $(NUM_CORES) $(SIGNOFF_ARGS); status=$$?; \
	FLOW=$(FLOW) bash scripts/own_checks.sh || status=1; exit $$status

# ============================================================================
# Models and unit tests
# ============================================================================

model:
	bash model/murphi/run.sh

clock-test:
	bash tests/clock_control/run.sh
	bash tests/clock_control/must_fail.sh

# Routed netlist and parasitics of the timed simulations
SIM_INPUTS := NETLIST=$(FLOW)/6_final.v ODB=$(FLOW)/6_final.odb SPEF=$(FLOW)/6_final.spef \
              ORDER_FILE=$(FLOW)/4_cts_chains.txt

# Scan shift through every chain of the routed netlist at zero delay, then
# at 100 MHz with the SS and FF delays of the grade-switch SDF
scan-shift: $(FLOW)/6_final.odb
	@status=0; \
	NETLIST=$(FLOW)/6_final.v ORDER_FILE=$(FLOW)/4_cts_chains.txt bash tests/scan_shift/run.sh || status=1; \
	for corner in SS FF; do \
	    CORNER=$$corner $(SIM_INPUTS) bash tests/scan_shift/run.sh || status=1; \
	done; exit $$status

# Hand-off views of the final database, one corner a session. views/ holds
# the LEF, Liberty, SDC and pin order as built, which sign-off compares, so
# the views are made ahead of the sign-off run.
VIEW_INPUTS := $(FLOW)/6_final.odb scripts/views.sh scripts/views.tcl scripts/views_model.sdc \
               flow/setup.tcl flow/pin_order.txt $(wildcard constraints/*)
$(eval $(call stamp,views,$(VIEW_INPUTS),))
build/views/views.txt: $(FLOW)/views.sha
	VIEW_ODB=$(FLOW)/6_final.odb VIEW_THREADS=$(NUM_CORES) bash scripts/views.sh \
	    || { rm -f $@; exit 1; }

views: build/views/views.txt

# The reference registers of the port budgets, chosen on the final database
# with the views' SPEF. Run by hand after a release build, like views-commit:
# the file is an input of the sign-off constraints and of the ECO stage, so
# a new choice runs the ECO stage again.
reference-pins: views
	mkdir -p build/reference
	rm -f build/reference/offsets_*.txt
	for mode in ddr7200 ddr4800 shift; do for corner in ss ff tt; do \
	    echo "$$mode $$corner"; done; done | \
	xargs -P $(NUM_CORES) -L 1 sh -c 'REF_STEP=measure REF_MODE=$$0 REF_CORNER=$$1 \
	    REF_ODB=$(FLOW)/6_final.odb REF_SPEF=build/views/aktau_rcd_$$1.spef REF_OUT=build/reference \
	    NUM_CORES=1 openroad -no_splash -no_init -threads 1 -exit scripts/reference_pins.tcl \
	    > build/reference/$$0_$$1.log 2>&1 || { tail -5 build/reference/$$0_$$1.log; exit 255; }'
	REF_STEP=pick REF_OUT=build/reference REF_ODB=$(FLOW)/6_final.odb \
	    tclsh scripts/reference_pins.tcl

views-commit: views
	cp build/views/aktau_rcd.lef build/views/aktau_rcd_*.lib build/views/aktau_rcd_*.sdc \
	    build/views/aktau_rcd_pins.txt views/

# Both instances in a scratch chip: routing, DRC along their edges, timing of
# each mode at SS and FF, and the bad cases
abstract-test: views
	ABSTRACT_THREADS=$(NUM_CORES) bash tests/abstract/run.sh

# Figures that sign-off does not measure: utilization, SLVT share, insertion
# from each PHY pin, match, skew and the port registers' early branch
figures: $(FLOW)/6_final.odb
	FIGURES_ODB=$(FLOW)/6_final.odb bash scripts/figures.sh

# Capture mode between the two roots at SS and FF
capture-timing: $(FLOW)/6_final.odb
	CAPTURE_ODB=$(FLOW)/6_final.odb bash scripts/capture_timing.sh

# Static drop of each rail, as the whole sign-off run measured it, against
# the block's own budget of 1.5%
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
ir-budget:
	python3 scripts/ir_budget.py $(SIGNOFF_REPORT)

# Bad inputs that the figures, capture and drop checks must reject
check-cases: $(FLOW)/6_final.odb
	FIGURES_ODB=$(FLOW)/6_final.odb FIGURES_UNBUILT_ODB=$(FLOW)/3_place.odb bash tests/cases/figures_must_fail.sh
	CAPTURE_ODB=$(FLOW)/6_final.odb bash tests/cases/capture_must_fail.sh
	! IR_BUDGET_PCT=0.5 python3 scripts/ir_budget.py $(SIGNOFF_REPORT)
	FOUR_STATE_NETLIST=$(FLOW)/1_synth.v bash tests/four_state/must_fail.sh
	bash tests/cases/eco_route_must_fail.sh
	COMPARE_BUILD=build bash tests/cases/compare_builds_must_fail.sh
	bash tests/cases/shift_clocks_must_fail.sh $(FLOW)/6_final.odb
	$(MAKE) hold-classes-cases

# Hold buffers of every stage by the path each repairs, its corner and mode,
# with the bar of 3,800 in all (HOLD_BUFFERS_MAX may tighten it)
hold-classes: $(FLOW)/6_final.odb
	bash scripts/hold_classes.sh $(FLOW) build/hold_classes

# The classifier on its small case and on broken copies of it
hold-classes-cases:
	bash tests/cases/hold_classes_must_fail.sh

# This build against another of the same commit (OTHER=folder)
compare-builds:
	@[ -n "$(OTHER)" ] || { echo "give OTHER=build folder"; exit 1; }
	bash scripts/compare_builds.sh build $(OTHER)

# Grade switches and shift entries on the routed netlist with SS and then FF
# delays, each corner run whatever the other gave
grade-switch: $(FLOW)/6_final.odb
	@status=0; for corner in SS FF; do \
	    CORNER=$$corner $(SIM_INPUTS) bash tests/grade_switch/run.sh || status=1; \
	done; exit $$status

# Planted faults that the timed and zero-delay simulations must find. A scan
# case exits 1 when the check fails and 3 when it does not apply to the run.
sim-cases: $(FLOW)/6_final.odb
	@for corner in "" SS FF; do for case in clock_root falling_edge se_low swap_si late_clock; do \
	    $(SIM_INPUTS) CORNER=$$corner bash tests/scan_shift/run.sh --case $$case > /dev/null; status=$$?; \
	    if [ $$status -eq 3 ] && [ -z "$$corner" ] && [ $$case = late_clock ]; then continue; fi; \
	    [ $$status -eq 1 ] || { echo "scan case $$case ($${corner:-zero delay}) did not fail"; exit 1; }; \
	done; done
	@for corner in SS FF; do for case in glitch threshold core_reset; do \
	    ! $(SIM_INPUTS) CORNER=$$corner CASE=$$case bash tests/grade_switch/run.sh > /dev/null \
	        || { echo "grade-switch case $$case ($$corner) did not fail"; exit 1; }; \
	done; done

# Hold buffers on crossing paths after the last hold repair
hold-crossings: $(FLOW)/6_final.odb
	CHECK_ODB=$(FLOW)/6_final.odb bash scripts/hold_crossings.sh

# Log timestamps across the cycle counter's carries into bits 24 and 36, on a
# preset counter, and the stuck carries that the test must reject
cycle-carry:
	bash tests/cycle_carry/run.sh
	bash tests/cycle_carry/must_fail.sh

# Four-state simulation after reset, of the RTL and of the synthesized netlist
four-state: $(FLOW)/1_synth.v
	bash tests/four_state/run.sh; status=$$?; \
	FOUR_STATE_NETLIST=$(FLOW)/1_synth.v bash tests/four_state/run.sh || status=1; exit $$status

clean-flow:
	rm -rf $(FLOW)
