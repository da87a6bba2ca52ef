LANES ?= 3
THREADS ?= 8
export THREADS

# kit and platform of the installed tools
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: macro-edges macro-edges-eco macro-edges-170 macro-edges-selftest release-1.3 drain drain-empty og2deq-170 sram-ports-log-170 sram-ports-170 round-log-170 equivalence-170 clock-report-170 scan-shift-170 idle-power-170 spare-count-170 signoff-170 full-deck-170 picture-170 release-1.2 spare picture-spares unit all synth floorplan place equivalence equivalence-synth early bench root-gates root-gates-selftest check-floorplan check-floorplan-selftest model check-model xcheck picture picture-routed cts route final eco equivalence-eco round-log clock-report scan-shift idle-power clock-report-eco scan-shift-eco idle-power-eco eco-budget eco-signoff full-deck full-deck-eco140 release-1.1 function equivalence-function equivalence-release-1.1 eco-budget-function views ci signoff FORCE

# build is a link to a cache on the work machines and a plain folder in a fresh clone
BUILD := build
$(shell mkdir -p "$$(readlink -f $(BUILD))")

include tools/tools.mk

# RTL_ROOT is the folder that holds rtl/, with a trailing slash: empty for
# this release, the extracted release 1.1 or 1.4 for the layouts built from it
RTL_ROOT ?=
RTL_LIST := $(RTL_ROOT)rtl/files.f
RTL_WORDS := $(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(RTL_LIST) 2>/dev/null)
RTL_FILES := $(addprefix $(RTL_ROOT),$(RTL_WORDS))

SYNTH_SDC := constraints/func.sdc
FLOW_SDC := constraints/func.sdc
SDC_INPUTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LAYOUT_SETTINGS := flow/settings.tcl $(FLOW_SDC) $(SDC_INPUTS) tools/tools.mk

# every stage of a LANES other than 3 gets folders of its own, and the flow of
# release 1.1 runs under FLOW_ROOT=$(RELEASE_1_1_DIR)
FLOW_ROOT ?= $(BUILD)
VARIANT := $(if $(filter-out 3,$(LANES)),-lanes$(LANES))
SYNTH_DIR := $(FLOW_ROOT)/synth$(VARIANT)
FLOORPLAN_DIR := $(FLOW_ROOT)/floorplan$(VARIANT)
PLACE_DIR := $(FLOW_ROOT)/place$(VARIANT)
EQUIV_DIR := $(FLOW_ROOT)/equivalence$(VARIANT)
SIGNOFF_DIR := $(BUILD)/signoff

NETLIST := $(SYNTH_DIR)/og2deq.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/og2deq.odb
PLACE_DB := $(PLACE_DIR)/og2deq.odb
PLACE_DEF := $(PLACE_DIR)/og2deq.def
PLACE_NETLIST := $(PLACE_DIR)/og2deq.v

# a level built at its own clk_rd period and clock plan (the 170 MHz grade)
# passes both to every stage, in the environment, and into the stamps
LEVEL_SETTINGS := $(if $(CLK_RD_PERIOD), PERIOD=$(CLK_RD_PERIOD))$(if $(CLOCK_PLAN), PLAN=$(CLOCK_PLAN))

# A stage is redone when the contents of its inputs or its settings change, not their dates. The
# stamp holds their hashes and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: place

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -s $(RTL_LIST) || { echo "$(RTL_LIST) is missing or empty"; exit 1; }
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) $(SDC_INPUTS) tools/synth.tcl tools/tools.mk,LANES=$(LANES) SDC=$(SYNTH_SDC)$(LEVEL_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(LANES),$(SYNTH_SDC))
	cat $(SYNTH_DIR)/counts.txt

# floorplan, scan swap and power grid
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) SDC=$(FLOW_SDC)$(LEVEL_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout,flow/floorplan.tcl,NETLIST=$(NETLIST) OUT_DB=$(@D)/1_floorplan.odb OUT_DEF=$(@D)/1_floorplan.def,$(@D)/1_floorplan.log)
	$(call layout,flow/scan_swap.tcl,IN_DB=$(@D)/1_floorplan.odb OUT_DB=$(@D)/2_scan_swap.odb OUT_DEF=$(@D)/2_scan_swap.def,$(@D)/2_scan_swap.log)
	$(call layout,flow/pdn.tcl,IN_DB=$(@D)/2_scan_swap.odb OUT_DB=$@ OUT_DEF=$(@D)/og2deq.def,$(@D)/3_pdn.log)

# global placement and scan stitching
place: $(PLACE_NETLIST)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) SDC=$(FLOW_SDC)$(LEVEL_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	$(call layout,flow/place.tcl,IN_DB=$(FLOORPLAN_DB) OUT_DB=$@ OUT_DEF=$(PLACE_DEF),$(@D)/place.log)

$(PLACE_NETLIST): $(PLACE_DB)
	$(call write_netlist,$<,$@)

# equivalence of the last netlist of the flow, or of the synthesized one, with the RTL
equivalence: $(EQUIV_DIR)/place.passed
equivalence-synth: $(EQUIV_DIR)/synth.passed

$(EQUIV_DIR)/place.sha256: $(PLACE_NETLIST) FORCE
	$(call stamp,$(PLACE_NETLIST) $(NETLIST) $(RTL_FILES) $(PROVE_INPUTS),LANES=$(LANES))

$(EQUIV_DIR)/place.passed: $(EQUIV_DIR)/place.sha256
	$(call prove,$(EQUIV_DIR)/place,$(PLACE_NETLIST),$(SYNTH_DIR)/hints,$(LANES))
	cp $< $@

$(EQUIV_DIR)/synth.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(RTL_FILES) $(PROVE_INPUTS),LANES=$(LANES))

$(EQUIV_DIR)/synth.passed: $(EQUIV_DIR)/synth.sha256
	$(call prove,$(EQUIV_DIR)/synth,$(NETLIST),$(SYNTH_DIR)/hints,$(LANES))
	cp $< $@

# constraints and taps on the placed design
early: $(SIGNOFF_DIR)/early.passed

$(SIGNOFF_DIR)/early.inputs.sha256: $(PLACE_DEF) FORCE
	$(call stamp,$(PLACE_DEF) signoff/og2deq.toml signoff/og2deq.limits.toml design.json $(SDC_INPUTS),)

$(SIGNOFF_DIR)/early.passed: $(SIGNOFF_DIR)/early.inputs.sha256
	signoff run signoff/og2deq.toml --early $(PLACE_DEF) -j $(THREADS) | tail -12
	cp $< $@

# testbench, coverage and mutants on the RTL; the planted faults are left to
# make signoff. The command gives each Verilator build 4 of its cores, and a
# build spends most of its time compiling one large file on one core, so 12
# let the bench, coverage and mutant builds run at once.
BENCH_JOBS ?= 12

bench:
	signoff run signoff/og2deq.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/ci-bench -j $(BENCH_JOBS) | tail -24

# unit tests of the RTL units under tests/unit, in Verilator: register port,
# soft-symbol store and top, each lane, and the intake, equalizer and output
# unit; every script runs, and the target fails if one of them fails
unit:
	@status=0; \
	bash tests/unit/top/run.sh || status=1; \
	python3 tests/unit/lane/run_lane.py || status=1; \
	python3 tests/unit/front/run_front.py || status=1; \
	if [ $$status -eq 0 ]; then echo "UNIT TESTS PASS"; else echo "UNIT TESTS FAIL"; fi; \
	exit $$status

# floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/1_floorplan.def --placed $(PLACE_DEF)

check-floorplan-selftest:
	python3 scripts/check_floorplan.py --self-test

# reference model, its own checks and the committed cases
model:
	python3 model/make_cases.py
	python3 tb/make_tb_cases.py

check-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check
	python3 tb/make_tb_cases.py --check

# four-state runs of the bench: no output unknown after reset
xcheck:
	SIMULATE='$(call simulate,@FILES@,og2deq_tb,@SEED@)' OUT=$(BUILD)/xcheck sh tb/xcheck.sh

# root clock gates at rest: every bench run on the RTL with the gate watch
# bound in, and the check's own test on a short bound and two mutants
root-gates:
	SIMULATE='$(call simulate,@FILES@,og2deq_tb,@SEED@)' python3 tb/root_gates.py --out $(BUILD)/root_gates

root-gates-selftest:
	SIMULATE='$(call simulate,@FILES@,og2deq_tb,@SEED@)' python3 tb/root_gates.py --out $(BUILD)/root_gates --self-test

# small layout picture for the README, from the placed design
picture: doc/layout_placed.png

doc/layout_placed.png: $(PLACE_DB)
	mkdir -p $(BUILD)/picture
	env IN_DEF=$(PLACE_DEF) OUT_IMAGE=$(BUILD)/picture/placed.png RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1
	cp $(BUILD)/picture/placed.png $@

# what CI runs, in this order, except that the steps of CI_BESIDE run beside
# the others: the sign-off command's checks on the RTL take the longest and
# build no stage of the flow. Every step runs, and its output is printed when
# it ends.
CI_STEPS := check-model xcheck root-gates root-gates-selftest bench synth floorplan place equivalence early check-floorplan check-floorplan-selftest unit
CI_BESIDE := bench

ci:
	@rm -rf $(BUILD)/ci
	@mkdir -p $(BUILD)/ci
	@run_steps() { \
	    local step start result; \
	    for step in "$$@"; do \
	        start=$$SECONDS; \
	        if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	        echo "$$result $$step ($$((SECONDS - start)) s)" > $(BUILD)/ci/$$step.result; \
	        cat $(BUILD)/ci/$$step.log $(BUILD)/ci/$$step.result; \
	    done; \
	}; \
	began=$$SECONDS; \
	run_steps $(CI_BESIDE) & \
	run_steps $(filter-out $(CI_BESIDE),$(CI_STEPS)); \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -q '^PASS ' $(BUILD)/ci/$$step.result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    cat $(BUILD)/ci/$$step.result 2>/dev/null || echo "FAIL $$step (not run)"; \
	done > $(BUILD)/ci/steps.txt; \
	echo "all steps ($$((SECONDS - began)) s)" >> $(BUILD)/ci/steps.txt; \
	cat $(BUILD)/ci/steps.txt; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# clock tree, routing and the finished views
CTS_DIR := $(FLOW_ROOT)/cts$(VARIANT)
ROUTE_DIR := $(FLOW_ROOT)/route$(VARIANT)
FINAL_DIR := $(FLOW_ROOT)/final$(VARIANT)
CTS_DB := $(CTS_DIR)/og2deq.odb
ROUTE_DB := $(ROUTE_DIR)/og2deq.odb
FINAL_GDS := $(FINAL_DIR)/og2deq.gds
BASE_PERIOD := 7.407

# Release 1.2 changes the RTL after the layout was signed off. Its layouts start
# from release 1.1's routed layout, which the flow rebuilds from that release's
# RTL, taken from the repository's history, and which must come out byte for
# byte as in run r32.
RELEASE_1_1 := c078f7e
RELEASE_1_1_DIR := $(BUILD)/release_1_1
RELEASE_1_1_FINAL := $(RELEASE_1_1_DIR)/final/og2deq
RELEASE_1_1_DEF_SHA256 := cc3c3331f7edec83baaa5fa2e3f89ddab08b3496411985d9227e832ffe26fa8c

# Release 1.3 adds spare cells to the routed base of release 1.2, which the
# functional round rebuilds on release 1.1 and which must come out byte for
# byte as in run r32.
RELEASE_1_2_DIR := $(BUILD)/release_1_2
RELEASE_1_2_FINAL := $(RELEASE_1_2_DIR)/final/og2deq
RELEASE_1_2_DEF_SHA256 := 8847026318c3601c1685fe570217ef4e80292c4954bad516649903ec1a454f83

# Release 1.5 changes the RTL of the intake after release 1.3's layout was
# signed off. Its base starts from release 1.3's routed base, which the spare
# round rebuilds and which must come out byte for byte as in run r32.
RELEASE_1_3_DIR := $(BUILD)/release_1_3
RELEASE_1_3_FINAL := $(RELEASE_1_3_DIR)/final/og2deq
RELEASE_1_3_DEF_SHA256 := b7c007baea193d58c2b93c1c5a5fc7dc7fcca3d60537ef9044a29da221e6fa66

# the spare-cell plan: clusters and the reach that each logic cell must
# find one within (specification, ECO revisions, Spare cells)
SPARE_CLUSTERS := 56
SPARE_REACH_UM := 277

ifneq ($(FLOW_ROOT),$(BUILD))

cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_GDS)

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/cts.tcl $(if $(CLOCK_PLAN),flow/sram_read_clock.tcl) $(LAYOUT_SETTINGS),THREADS=$(THREADS) SDC=$(FLOW_SDC)$(LEVEL_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call layout_late,flow/cts.tcl,IN_DB=$(PLACE_DB) OUT_DB=$@ OUT_DEF=$(@D)/og2deq.def,$(@D)/cts.log)

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/route.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) SDC=$(FLOW_SDC)$(LEVEL_SETTINGS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	$(call layout_late,flow/route.tcl,IN_DB=$(CTS_DB) OUT_DB=$@ OUT_DEF=$(@D)/og2deq.def,$(@D)/route.log)

$(FINAL_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/finish.tcl flow/gds.py constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS),THREADS=$(THREADS)$(LEVEL_SETTINGS))

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256
	$(call layout_late,flow/finish.tcl,IN_DB=$(ROUTE_DB) OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE),$(@D)/finish.log)

else

# release 1.1 layout
release-1.1: $(RELEASE_1_1_DIR)/layout.sha256

$(RELEASE_1_1_DIR)/rtl/files.f: FORCE
	@git cat-file -e '$(RELEASE_1_1)^{commit}' 2>/dev/null \
	    || { echo "release 1.1: commit $(RELEASE_1_1) is not in this checkout; the layouts need a clone with that history"; exit 1; }
	@rm -rf $(RELEASE_1_1_DIR)/rtl
	@mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) rtl | tar -x -C $(RELEASE_1_1_DIR)

$(RELEASE_1_1_DIR)/layout.sha256: $(RELEASE_1_1_DIR)/rtl/files.f FORCE
	$(MAKE) --no-print-directory final FLOW_ROOT=$(RELEASE_1_1_DIR) RTL_ROOT=$(RELEASE_1_1_DIR)/
	echo '$(RELEASE_1_1_DEF_SHA256)  $(RELEASE_1_1_FINAL).def' | sha256sum --check --quiet \
	    || { echo "the rebuilt release 1.1 DEF differs from that of run r32"; exit 1; }
	$(call stamp,$(RELEASE_1_1_FINAL).odb $(RELEASE_1_1_FINAL).def $(RELEASE_1_1_FINAL)_slow.spef $(RELEASE_1_1_FINAL)_fast.spef,)

# functional round: release 1.2's RTL change on the routed release 1.1 layout
FUNCTION_DIR := $(BUILD)/function
FUNCTION_DB := $(FUNCTION_DIR)/og2deq.odb

function: $(FUNCTION_DB)

$(FUNCTION_DIR)/inputs.sha256: $(RELEASE_1_1_DIR)/layout.sha256 FORCE
	$(call stamp,$(RELEASE_1_1_DIR)/layout.sha256 flow/eco_function.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(BASE_PERIOD))

$(FUNCTION_DB): $(FUNCTION_DIR)/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_function.tcl,IN_DB=$(RELEASE_1_1_FINAL).odb SPEF_SLOW=$(RELEASE_1_1_FINAL)_slow.spef SPEF_FAST=$(RELEASE_1_1_FINAL)_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(BASE_PERIOD) ECO_LOG=$(@D)/rounds.csv,$(@D)/round1.log)
	grep '^eco:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv

# release 1.2 base layout, finished as in release 1.2, whose DEF must come
# out byte for byte as in run r32
release-1.2: $(RELEASE_1_2_DIR)/layout.sha256

$(RELEASE_1_2_DIR)/final/inputs.sha256: $(FUNCTION_DB) FORCE
	$(call stamp,$(FUNCTION_DB) flow/finish.tcl flow/gds.py constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS),THREADS=$(THREADS))

$(RELEASE_1_2_FINAL).gds: $(RELEASE_1_2_DIR)/final/inputs.sha256
	$(call layout_late,flow/finish.tcl,IN_DB=$(FUNCTION_DB) OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE),$(@D)/finish.log)

$(RELEASE_1_2_DIR)/layout.sha256: $(RELEASE_1_2_FINAL).gds
	echo '$(RELEASE_1_2_DEF_SHA256)  $(RELEASE_1_2_FINAL).def' | sha256sum --check --quiet \
	    || { echo "the rebuilt release 1.2 base DEF differs from that of run r32"; exit 1; }
	$(call stamp,$(RELEASE_1_2_FINAL).odb $(RELEASE_1_2_FINAL).def $(RELEASE_1_2_FINAL)_slow.spef $(RELEASE_1_2_FINAL)_fast.spef,)

# spare round: clusters of spare cells on the fill sites of the release 1.2
# base, whose plan the specification gives (ECO revisions, Spare cells)
SPARE_DIR := $(BUILD)/spare
SPARE_DB := $(SPARE_DIR)/og2deq.odb
SPARE_PLAN := SPARE_CLUSTERS=$(SPARE_CLUSTERS) SPARE_REACH_UM=$(SPARE_REACH_UM)

spare: $(SPARE_DB)

$(SPARE_DIR)/inputs.sha256: $(RELEASE_1_2_DIR)/layout.sha256 FORCE
	$(call stamp,$(RELEASE_1_2_DIR)/layout.sha256 flow/eco_spare.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(BASE_PERIOD) $(SPARE_PLAN))

$(SPARE_DB): $(SPARE_DIR)/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_spare.tcl,IN_DB=$(RELEASE_1_2_FINAL).odb SPEF_SLOW=$(RELEASE_1_2_FINAL)_slow.spef SPEF_FAST=$(RELEASE_1_2_FINAL)_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(BASE_PERIOD) ECO_LOG=$(@D)/rounds.csv $(SPARE_PLAN),$(@D)/round1.log)
	grep '^eco: round\|^spare:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv $(@D)/round1_reach.txt

# release 1.3 base layout, finished as in release 1.3
release-1.3: $(RELEASE_1_3_DIR)/layout.sha256

$(RELEASE_1_3_DIR)/final/inputs.sha256: $(SPARE_DB) FORCE
	$(call stamp,$(SPARE_DB) flow/finish.tcl flow/gds.py constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS),THREADS=$(THREADS))

$(RELEASE_1_3_FINAL).gds: $(RELEASE_1_3_DIR)/final/inputs.sha256
	$(call layout_late,flow/finish.tcl,IN_DB=$(SPARE_DB) OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE),$(@D)/finish.log)

$(RELEASE_1_3_DIR)/layout.sha256: $(RELEASE_1_3_FINAL).gds
	echo '$(RELEASE_1_3_DEF_SHA256)  $(RELEASE_1_3_FINAL).def' | sha256sum --check --quiet \
	    || { echo "the rebuilt release 1.3 base DEF differs from that of run r32"; exit 1; }
	$(call stamp,$(RELEASE_1_3_FINAL).odb $(RELEASE_1_3_FINAL).def $(RELEASE_1_3_FINAL)_slow.spef $(RELEASE_1_3_FINAL)_fast.spef,)

# drain round: release 1.5's change of the intake on the routed release 1.3 base
DRAIN_DIR := $(BUILD)/drain
DRAIN_DB := $(DRAIN_DIR)/og2deq.odb

drain: $(DRAIN_DB)

$(DRAIN_DIR)/inputs.sha256: $(RELEASE_1_3_DIR)/layout.sha256 FORCE
	$(call stamp,$(RELEASE_1_3_DIR)/layout.sha256 flow/eco_drain.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(BASE_PERIOD))

$(DRAIN_DB): $(DRAIN_DIR)/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_drain.tcl,IN_DB=$(RELEASE_1_3_FINAL).odb SPEF_SLOW=$(RELEASE_1_3_FINAL)_slow.spef SPEF_FAST=$(RELEASE_1_3_FINAL)_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(BASE_PERIOD) ECO_LOG=$(@D)/rounds.csv,$(@D)/round1.log)
	grep '^eco:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv

# empty drain round: release 1.6's change of the intake on the drain round
DRAIN_EMPTY_DIR := $(BUILD)/drain_empty
DRAIN_EMPTY_DB := $(DRAIN_EMPTY_DIR)/og2deq.odb

drain-empty: $(DRAIN_EMPTY_DB)

$(DRAIN_EMPTY_DIR)/inputs.sha256: $(DRAIN_DB) FORCE
	$(call stamp,$(DRAIN_DB) $(DRAIN_DIR)/round1_slow.spef $(DRAIN_DIR)/round1_fast.spef flow/eco_drain_empty.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(BASE_PERIOD))

$(DRAIN_EMPTY_DB): $(DRAIN_EMPTY_DIR)/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_drain_empty.tcl,IN_DB=$(DRAIN_DB) SPEF_SLOW=$(DRAIN_DIR)/round1_slow.spef SPEF_FAST=$(DRAIN_DIR)/round1_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(BASE_PERIOD) ECO_LOG=$(@D)/rounds.csv,$(@D)/round1.log)
	grep '^eco:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv

# release 1.6 base layout, the 135 MHz revision
final: $(FINAL_GDS)

$(FINAL_DIR)/inputs.sha256: $(DRAIN_EMPTY_DB) FORCE
	$(call stamp,$(DRAIN_EMPTY_DB) flow/finish.tcl flow/gds.py constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS),THREADS=$(THREADS))

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256
	$(call layout_late,flow/finish.tcl,IN_DB=$(DRAIN_EMPTY_DB) OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE),$(@D)/finish.log)

# 170 MHz speed grade: release 1.4's RTL through the whole flow at its own
# period, with the SRAM read-port clock plan (specification, Clocking), then
# the spare round and the finish, which must give release 1.4's DEF byte for
# byte as in run r32, then the drain round and the finish
RELEASE_1_4 := 238bb7c
L170_PERIOD := 5.882
L170_DIR := $(BUILD)/og2deq_170
L170_FINAL := $(L170_DIR)/final
L170_RELEASE_1_4 := $(L170_DIR)/release_1_4
L170_RELEASE_1_4_DEF_SHA256 := d58bae4871066afdcdadd6217b797f9b0f2ca16a1c958d6ca96c95ecdcc8e388
L170_FLOW := FLOW_ROOT=$(L170_DIR) FINAL_DIR=$(L170_DIR)/routed CLK_RD_PERIOD=$(L170_PERIOD) CLOCK_PLAN=sram_read RTL_ROOT=$(L170_DIR)/

og2deq-170: $(L170_FINAL)/og2deq.gds

$(L170_DIR)/rtl/files.f: FORCE
	@git cat-file -e '$(RELEASE_1_4)^{commit}' 2>/dev/null \
	    || { echo "release 1.4: commit $(RELEASE_1_4) is not in this checkout; the 170 MHz grade needs a clone with that history"; exit 1; }
	@rm -rf $(L170_DIR)/rtl
	@mkdir -p $(L170_DIR)
	git archive $(RELEASE_1_4) rtl | tar -x -C $(L170_DIR)

$(L170_DIR)/layout.sha256: $(L170_DIR)/rtl/files.f FORCE
	$(MAKE) --no-print-directory final $(L170_FLOW)
	$(call stamp,$(L170_DIR)/routed/og2deq.odb $(L170_DIR)/routed/og2deq_slow.spef $(L170_DIR)/routed/og2deq_fast.spef,)

$(L170_DIR)/spare/inputs.sha256: $(L170_DIR)/layout.sha256 FORCE
	$(call stamp,$(L170_DIR)/layout.sha256 flow/eco_spare.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(L170_PERIOD) $(SPARE_PLAN))

$(L170_DIR)/spare/og2deq.odb: $(L170_DIR)/spare/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_spare.tcl,IN_DB=$(L170_DIR)/routed/og2deq.odb SPEF_SLOW=$(L170_DIR)/routed/og2deq_slow.spef SPEF_FAST=$(L170_DIR)/routed/og2deq_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(L170_PERIOD) ECO_LOG=$(@D)/rounds.csv $(SPARE_PLAN),$(@D)/round1.log)
	grep '^eco: round\|^spare:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv $(@D)/round1_reach.txt

$(L170_RELEASE_1_4)/inputs.sha256: $(L170_DIR)/spare/og2deq.odb FORCE
	$(call stamp,$(L170_DIR)/spare/og2deq.odb flow/finish.tcl flow/gds.py constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(L170_PERIOD))

$(L170_RELEASE_1_4)/og2deq.gds: $(L170_RELEASE_1_4)/inputs.sha256
	$(call layout_late,flow/finish.tcl,IN_DB=$(L170_DIR)/spare/og2deq.odb OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE) CLK_RD_PERIOD=$(L170_PERIOD),$(@D)/finish.log)

$(L170_RELEASE_1_4)/layout.sha256: $(L170_RELEASE_1_4)/og2deq.gds
	echo '$(L170_RELEASE_1_4_DEF_SHA256)  $(L170_RELEASE_1_4)/og2deq.def' | sha256sum --check --quiet \
	    || { echo "the rebuilt release 1.4 DEF of the 170 MHz grade differs from that of run r32"; exit 1; }
	$(call stamp,$(L170_RELEASE_1_4)/og2deq.odb $(L170_RELEASE_1_4)/og2deq.def $(L170_RELEASE_1_4)/og2deq_slow.spef $(L170_RELEASE_1_4)/og2deq_fast.spef,)

$(L170_DIR)/drain/inputs.sha256: $(L170_RELEASE_1_4)/layout.sha256 FORCE
	$(call stamp,$(L170_RELEASE_1_4)/layout.sha256 flow/eco_drain.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(L170_PERIOD))

$(L170_DIR)/drain/og2deq.odb: $(L170_DIR)/drain/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_drain.tcl,IN_DB=$(L170_RELEASE_1_4)/og2deq.odb SPEF_SLOW=$(L170_RELEASE_1_4)/og2deq_slow.spef SPEF_FAST=$(L170_RELEASE_1_4)/og2deq_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(L170_PERIOD) ECO_LOG=$(@D)/rounds.csv,$(@D)/round1.log)
	grep '^eco:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv

$(L170_DIR)/drain_empty/inputs.sha256: $(L170_DIR)/drain/og2deq.odb FORCE
	$(call stamp,$(L170_DIR)/drain/og2deq.odb $(L170_DIR)/drain/round1_slow.spef $(L170_DIR)/drain/round1_fast.spef flow/eco_drain_empty.tcl flow/eco_common.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(L170_PERIOD))

$(L170_DIR)/drain_empty/og2deq.odb: $(L170_DIR)/drain_empty/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call layout_late,flow/eco_drain_empty.tcl,IN_DB=$(L170_DIR)/drain/og2deq.odb SPEF_SLOW=$(L170_DIR)/drain/round1_slow.spef SPEF_FAST=$(L170_DIR)/drain/round1_fast.spef OUT_DB=$(@D)/round1.odb OUT_DEF=$(@D)/round1.def ECO_PERIOD=$(L170_PERIOD) ECO_LOG=$(@D)/rounds.csv,$(@D)/round1.log)
	grep '^eco:' $(@D)/round1.log
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv

$(L170_FINAL)/inputs.sha256: $(L170_DIR)/drain_empty/og2deq.odb FORCE
	$(call stamp,$(L170_DIR)/drain_empty/og2deq.odb flow/finish.tcl flow/gds.py constraints/func.sdc constraints/shift.sdc $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(L170_PERIOD))

$(L170_FINAL)/og2deq.gds: $(L170_FINAL)/inputs.sha256
	$(call layout_late,flow/finish.tcl,IN_DB=$(L170_DIR)/drain_empty/og2deq.odb OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE) CLK_RD_PERIOD=$(L170_PERIOD),$(@D)/finish.log)

endif

# the picture of the routed base layout, set after FINAL_GDS is known
picture-routed: doc/layout_routed.png

doc/layout_routed.png: $(FINAL_GDS)
	mkdir -p $(BUILD)/picture
	env IN_DEF=$(FINAL_DIR)/og2deq.def OUT_IMAGE=$(BUILD)/picture/routed.png RESOLUTION=3.0 ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit flow/picture.tcl > $(BUILD)/picture/routed.log 2>&1
	cp $(BUILD)/picture/routed.png $@

# the release 1.3 base with its spare clusters marked
picture-spares: doc/layout_spares.png

doc/layout_spares.png: $(FINAL_GDS)
	mkdir -p $(BUILD)/picture
	env IN_DEF=$(FINAL_DIR)/og2deq.def OUT_IMAGE=$(BUILD)/picture/spares.png RESOLUTION=2.5 SPARES=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit flow/picture.tcl > $(BUILD)/picture/spares.log 2>&1 \
	    || { tail -5 $(BUILD)/picture/spares.log; exit 1; }
	grep 'spare cells marked' $(BUILD)/picture/spares.log
	cp $(BUILD)/picture/spares.png $@

# the routed 170 MHz grade
picture-170: doc/layout_170.png

doc/layout_170.png: $(L170_FINAL)/og2deq.gds
	mkdir -p $(BUILD)/picture
	env IN_DEF=$(L170_FINAL)/og2deq.def OUT_IMAGE=$(BUILD)/picture/routed_170.png RESOLUTION=3.0 ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -exit flow/picture.tcl > $(BUILD)/picture/routed_170.log 2>&1
	cp $(BUILD)/picture/routed_170.png $@

# timing ECO rounds on the routed 135 MHz database of release 1.3
# $(call eco_round,FOLDER,ROUND,START,PERIOD): START is the database and SPEF
# files' common stem, the finished base layout or the round before
define eco_round
	$(call layout_late,flow/eco.tcl,IN_DB=$(3).odb SPEF_SLOW=$(3)_slow.spef SPEF_FAST=$(3)_fast.spef OUT_DB=$(1)/round$(2).odb OUT_DEF=$(1)/round$(2).def ECO_ROUND=$(2) ECO_PERIOD=$(4) ECO_LOG=$(1)/rounds.csv,$(1)/round$(2).log)
	grep '^eco:' $(1)/round$(2).log
endef

# 140 MHz revision
ECO_PERIOD := 7.142
ECO_DIR := $(BUILD)/eco140
ECO_DB := $(ECO_DIR)/og2deq.odb

eco: $(ECO_DIR)/final/og2deq.gds

$(ECO_DIR)/inputs.sha256: $(FINAL_GDS) FORCE
	$(call stamp,$(FINAL_DIR)/og2deq.odb flow/eco.tcl $(LAYOUT_SETTINGS),THREADS=$(THREADS) PERIOD=$(ECO_PERIOD))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	rm -f $(@D)/rounds.csv
	$(call eco_round,$(@D),1,$(FINAL_DIR)/og2deq,$(ECO_PERIOD))
	cp $(@D)/round1.odb $@
	cat $(@D)/rounds.csv

$(ECO_DIR)/final/og2deq.gds: $(ECO_DB)
	mkdir -p $(@D)
	$(call layout_late,flow/finish.tcl,IN_DB=$(ECO_DB) OUT_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE) CLK_RD_PERIOD=$(ECO_PERIOD),$(@D)/finish.log)

# the base netlist (functional, spare and drain rounds) proved equal to this
# release's RTL; the same proof against the release 1.1 RTL, with FLOW_ROOT
# and RTL_ROOT of that release, fails at the changed registers only
BASE_NETLIST := $(BUILD)/final/og2deq.v

equivalence-function: $(EQUIV_DIR)/function.passed

$(EQUIV_DIR)/function.sha256: $(FINAL_GDS) $(NETLIST) FORCE
	$(call stamp,$(BASE_NETLIST) $(NETLIST) $(RTL_FILES) $(PROVE_INPUTS),LANES=$(LANES))

$(EQUIV_DIR)/function.passed: $(EQUIV_DIR)/function.sha256
	$(call prove,$(EQUIV_DIR)/function,$(BASE_NETLIST),$(SYNTH_DIR)/hints,$(LANES))
	cp $< $@

equivalence-release-1.1: $(FINAL_GDS) $(RELEASE_1_1_DIR)/layout.sha256
	$(MAKE) --no-print-directory equivalence-function FLOW_ROOT=$(RELEASE_1_1_DIR) RTL_ROOT=$(RELEASE_1_1_DIR)/

# the 140 MHz round's netlist proved equal to this release's RTL
equivalence-eco: $(EQUIV_DIR)/eco.passed

$(EQUIV_DIR)/eco.sha256: $(ECO_DIR)/final/og2deq.gds $(NETLIST) FORCE
	$(call stamp,$(ECO_DIR)/final/og2deq.v $(NETLIST) $(RTL_FILES) $(PROVE_INPUTS),LANES=$(LANES))

$(EQUIV_DIR)/eco.passed: $(EQUIV_DIR)/eco.sha256
	$(call prove,$(EQUIV_DIR)/eco,$(ECO_DIR)/final/og2deq.v,$(SYNTH_DIR)/hints,$(LANES))
	cp $< $@

# the 170 MHz grade's final netlist, spare cells and drain round included,
# proved equal to this release's RTL with the hints of its own synthesis
equivalence-170: $(EQUIV_DIR)/og2deq_170.passed

$(EQUIV_DIR)/og2deq_170.sha256: $(L170_FINAL)/og2deq.gds FORCE
	$(call stamp,$(L170_FINAL)/og2deq.v $(L170_DIR)/synth/og2deq.v $(RTL_FILES) $(PROVE_INPUTS),LANES=$(LANES))

$(EQUIV_DIR)/og2deq_170.passed: $(EQUIV_DIR)/og2deq_170.sha256
	$(call prove,$(EQUIV_DIR)/og2deq_170,$(L170_FINAL)/og2deq.v,$(L170_DIR)/synth/hints,$(LANES))
	cp $< $@

# the round logs of the functional, spare, both drain and 140 MHz rounds, the
# functional rounds' touched instances and the spare list,
# committed as generated files; the last column counts each round's DEF
# against release 1.1 with the ECO budget script
ROUND_LOG_HEADER := round,period_ns,setup_wns_before_ns,setup_tns_before_ns,hold_wns_before_ns,setup_wns_ns,setup_tns_ns,hold_wns_ns,added,resized,moved,removed,touched,instances,touched_since_release_1_1

# $(call round_log,FOLDER,FILE,SCRIPT)
define round_log
	since=$$(python3 scripts/eco_budget.py --base $(RELEASE_1_1_FINAL).def --eco $(1)/round1.def | awk '$$1 == "touched" { print $$2 }'); \
	test -n "$$since" || { echo "$(1): no count against release 1.1"; exit 1; }; \
	{ echo '# generated by make round-log from $(3): slack on extracted wires, slow corner for setup and fast for hold'; \
	  echo '$(ROUND_LOG_HEADER)'; sed "s/\$$/,$$since/" $(1)/rounds.csv; } > $(2)
	cat $(2)
endef

round-log: $(FUNCTION_DB) $(SPARE_DB) $(DRAIN_DB) $(DRAIN_EMPTY_DB) $(ECO_DB) $(RELEASE_1_1_DIR)/layout.sha256
	$(call round_log,$(FUNCTION_DIR),runs/function_rounds.csv,flow/eco_function.tcl)
	{ echo '# generated by make round-log from flow/eco_function.tcl: instances that the functional round added, resized, moved or removed'; \
	  cat $(FUNCTION_DIR)/round1_touched.txt; } > runs/function_touched.txt
	cat runs/function_touched.txt
	$(call round_log,$(SPARE_DIR),runs/spare_rounds.csv,flow/eco_spare.tcl)
	{ echo '# generated by make round-log from flow/eco_spare.tcl: every spare instance, its cluster and its lower-left corner'; \
	  cat $(SPARE_DIR)/round1_spares.csv; } > runs/spare_cells.csv
	{ echo '# generated by make round-log from flow/eco_spare.tcl: logic cells and clusters by region, and the largest distance along the routing grid from a logic cell to the middle of the nearest cluster'; \
	  cat $(SPARE_DIR)/round1_reach.txt; } > runs/spare_reach.csv
	cat runs/spare_reach.csv
	$(call round_log,$(DRAIN_DIR),runs/drain_rounds.csv,flow/eco_drain.tcl)
	{ echo '# generated by make round-log from flow/eco_drain.tcl: instances that the drain round added, resized, moved or removed'; \
	  cat $(DRAIN_DIR)/round1_touched.txt; } > runs/drain_touched.txt
	cat runs/drain_touched.txt
	$(call round_log,$(DRAIN_EMPTY_DIR),runs/drain_empty_rounds.csv,flow/eco_drain_empty.tcl)
	{ echo '# generated by make round-log from flow/eco_drain_empty.tcl: instances that the empty drain round added, resized, moved or removed'; \
	  cat $(DRAIN_EMPTY_DIR)/round1_touched.txt; } > runs/drain_empty_touched.txt
	cat runs/drain_empty_touched.txt
	$(call round_log,$(ECO_DIR),runs/eco140_rounds.csv,flow/eco.tcl)

# the 170 MHz grade's spare and drain rounds, its spare list and reach,
# committed as generated files
round-log-170: $(L170_DIR)/spare/og2deq.odb $(L170_DIR)/drain/og2deq.odb $(L170_DIR)/drain_empty/og2deq.odb
	{ echo '# generated by make round-log-170 from flow/eco_spare.tcl: slack on extracted wires, slow corner for setup and fast for hold'; \
	  echo '$(ROUND_LOG_HEADER)' | sed 's/,touched_since_release_1_1$$//'; cat $(L170_DIR)/spare/rounds.csv; } > runs/og2deq_170_spare_rounds.csv
	{ echo '# generated by make round-log-170 from flow/eco_spare.tcl: every spare instance, its cluster and its lower-left corner'; \
	  cat $(L170_DIR)/spare/round1_spares.csv; } > runs/og2deq_170_spare_cells.csv
	{ echo '# generated by make round-log-170 from flow/eco_spare.tcl: logic cells and clusters by region, and the largest distance along the routing grid from a logic cell to the middle of the nearest cluster'; \
	  cat $(L170_DIR)/spare/round1_reach.txt; } > runs/og2deq_170_spare_reach.csv
	{ echo '# generated by make round-log-170 from flow/eco_drain.tcl: slack on extracted wires, slow corner for setup and fast for hold'; \
	  echo '$(ROUND_LOG_HEADER)' | sed 's/,touched_since_release_1_1$$//'; cat $(L170_DIR)/drain/rounds.csv; } > runs/og2deq_170_drain_rounds.csv
	{ echo '# generated by make round-log-170 from flow/eco_drain_empty.tcl: slack on extracted wires, slow corner for setup and fast for hold'; \
	  echo '$(ROUND_LOG_HEADER)' | sed 's/,touched_since_release_1_1$$//'; cat $(L170_DIR)/drain_empty/rounds.csv; } > runs/og2deq_170_drain_empty_rounds.csv
	cat runs/og2deq_170_spare_rounds.csv runs/og2deq_170_spare_reach.csv runs/og2deq_170_drain_rounds.csv runs/og2deq_170_drain_empty_rounds.csv

# insertion delay, skew and clock slew of the final layout at every corner and mode
# $(call clock_report,FOLDER,CLK_RD_PERIOD)
define clock_report
	env DEF=$(1)/og2deq.def SPEF=$(1)/og2deq_%s.spef SDC_DIR=constraints CLK_RD_PERIOD=$(2) \
	    openroad -no_init -exit scripts/clock_tree_report.tcl > $(1)/clock_report.log 2>&1 \
	    || { tail -30 $(1)/clock_report.log; exit 1; }
	tail -20 $(1)/clock_report.log
endef

clock-report: $(FINAL_GDS)
	$(call clock_report,$(FINAL_DIR),$(BASE_PERIOD))

clock-report-eco: $(ECO_DIR)/final/og2deq.gds
	$(call clock_report,$(ECO_DIR)/final,$(ECO_PERIOD))

clock-report-170: $(L170_FINAL)/og2deq.gds
	$(call clock_report,$(L170_FINAL),$(L170_PERIOD))

# the project's own sign-off scripts on the final layout
OWN_DIR := $(BUILD)/ownchecks
TYPICAL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# $(call scan_shift,NETLIST,WORK)
define scan_shift
	python3 scripts/scan_shift.py --netlist $(1) --liberty $(TYPICAL_LIB) --sram-models $(SRAM_MODELS) \
	    --chain-clocks $(foreach chain,0 1 2 3 4 5 6 7,clk_rd) clk_cfg --spares 'spare_*' --work $(2) \
	    --simulate '$(call simulate,{files},scan_tb,1)'
endef

scan-shift: $(FINAL_GDS)
	$(call scan_shift,$(FINAL_DIR)/og2deq.v,$(OWN_DIR)/scan)

scan-shift-eco: $(ECO_DIR)/final/og2deq.gds
	$(call scan_shift,$(ECO_DIR)/final/og2deq.v,$(OWN_DIR)/scan_eco140)

scan-shift-170: $(L170_FINAL)/og2deq.gds
	$(call scan_shift,$(L170_FINAL)/og2deq.v,$(OWN_DIR)/scan_170)

idle-power: $(FINAL_GDS)
	python3 scripts/idle_power.py --final $(FINAL_DIR) --liberty $(TYPICAL_LIB) --sram-models $(SRAM_MODELS) \
	    --period-ns $(BASE_PERIOD) --work $(OWN_DIR)/power --threads $(THREADS)

idle-power-eco: $(ECO_DIR)/final/og2deq.gds
	python3 scripts/idle_power.py --final $(ECO_DIR)/final --liberty $(TYPICAL_LIB) --sram-models $(SRAM_MODELS) \
	    --period-ns $(ECO_PERIOD) --work $(OWN_DIR)/power_eco140 --threads $(THREADS)

idle-power-170: $(L170_FINAL)/og2deq.gds
	python3 scripts/idle_power.py --final $(L170_FINAL) --liberty $(TYPICAL_LIB) --sram-models $(SRAM_MODELS) \
	    --period-ns $(L170_PERIOD) --work $(OWN_DIR)/power_170 --threads $(THREADS)

# per-port SRAM clock arrivals and slack of the 170 MHz grade, on the sign-off
# command's parasitics, setup at the slow corner and hold at the fast one; a
# report for the run record, which judges nothing
SIGNOFF_PARASITICS_170 := $(SIGNOFF_DIR)/og2deq_170/parasitics

sram-ports-170: $(L170_FINAL)/og2deq.gds
	mkdir -p $(OWN_DIR)
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    env CORNER=$${corner%%:*} DEF=$(L170_FINAL)/og2deq.def SPEF=$(SIGNOFF_PARASITICS_170)/$${corner#*:}.spef PERIOD=$(L170_PERIOD) \
	        OUT=$(OWN_DIR)/sram_ports_170_$${corner%%:*}.csv openroad -no_init -exit scripts/sram_ports.tcl \
	        > $(OWN_DIR)/sram_ports_170_$${corner%%:*}.log 2>&1 || { tail -5 $(OWN_DIR)/sram_ports_170_$${corner%%:*}.log; exit 1; }; \
	done
	paste -d, <(cut -d, -f1-11 $(OWN_DIR)/sram_ports_170_slow.csv) \
	    <(sed '1s/.*/input_hold_slack_slow_ns/' <(cut -d, -f12 $(OWN_DIR)/sram_ports_170_slow.csv)) \
	    <(sed '1s/.*/input_hold_slack_fast_ns/' <(cut -d, -f12 $(OWN_DIR)/sram_ports_170_fast.csv)) > $(OWN_DIR)/sram_ports_170.csv
	column -s, -t $(OWN_DIR)/sram_ports_170.csv

# the same table in runs/, as a generated file
sram-ports-log-170: sram-ports-170
	{ echo "# generated by make sram-ports-log-170 from scripts/sram_ports.tcl on the sign-off command's parasitics: late arrivals, clock-to-output before derates, setup slack at the slow corner, input hold slack at the slow and fast corners, clk_rd at $(L170_PERIOD) ns"; \
	  cat $(OWN_DIR)/sram_ports_170.csv; } > runs/og2deq_170_sram_ports.csv

# instances and spare clusters of the 170 MHz grade against the spare plan
spare-count-170: $(L170_FINAL)/og2deq.gds
	python3 scripts/spare_count.py --def $(L170_FINAL)/og2deq.def --clusters $(SPARE_CLUSTERS)

# the kit's main and maximal decks on a band along every SRAM edge, flat with
# the SRAMs' own layout, which the sign-off command's DRC leaves out
MACRO_EDGE_JOBS ?= 8

macro-edges: $(FINAL_GDS)
	python3 scripts/macro_edge_drc.py --gds $(FINAL_GDS) --run-dir $(OWN_DIR)/macro_edges --jobs $(MACRO_EDGE_JOBS)

macro-edges-eco: $(ECO_DIR)/final/og2deq.gds
	python3 scripts/macro_edge_drc.py --gds $(ECO_DIR)/final/og2deq.gds --run-dir $(OWN_DIR)/macro_edges_eco140 --jobs $(MACRO_EDGE_JOBS)

macro-edges-170: $(L170_FINAL)/og2deq.gds
	python3 scripts/macro_edge_drc.py --gds $(L170_FINAL)/og2deq.gds --run-dir $(OWN_DIR)/macro_edges_170 --jobs $(MACRO_EDGE_JOBS)

macro-edges-selftest:
	python3 scripts/macro_edge_drc.py --self-test --run-dir $(OWN_DIR)/macro_edges_selftest --jobs $(MACRO_EDGE_JOBS)

# instances added, resized or moved since the release 1.1 layout: the base
# counts the functional, spare and drain rounds, the 140 MHz revision its
# timing round too
eco-budget-function: $(FINAL_GDS) $(RELEASE_1_1_DIR)/layout.sha256
	mkdir -p $(OWN_DIR)
	python3 scripts/eco_budget.py --base $(RELEASE_1_1_FINAL).def --eco $(FINAL_DIR)/og2deq.def --list $(OWN_DIR)/function_touched.txt

eco-budget: $(ECO_DIR)/final/og2deq.gds $(RELEASE_1_1_DIR)/layout.sha256
	mkdir -p $(OWN_DIR)
	python3 scripts/eco_budget.py --base $(RELEASE_1_1_FINAL).def --eco $(ECO_DIR)/final/og2deq.def --list $(OWN_DIR)/eco_touched.txt

# the sign-off command and the project's own sign-off scripts, all three
# levels; SIGNOFF_FLAGS may add --record or --release, ECO_SIGNOFF_FLAGS and
# L170_SIGNOFF_FLAGS differ for the 140 MHz revision and the 170 MHz grade,
# and SIGNOFF_JOBS sets the command's parallel jobs
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= $(THREADS)
# the levels that make signoff judges, all three unless a run splits them
# into invocations side by side; the unit tests run with the base revision
SIGNOFF_REVISIONS ?= base eco140 170

signoff: $(FINAL_GDS) $(NETLIST)
	@status=0; \
	if [[ " $(SIGNOFF_REVISIONS) " == *" base "* ]]; then \
	    $(MAKE) --no-print-directory unit || status=1; \
	    $(MAKE) --no-print-directory equivalence-function || status=1; \
	    $(MAKE) --no-print-directory eco-budget-function || status=1; \
	    signoff run signoff/og2deq.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/og2deq > $(BUILD)/signoff.log 2>&1 || status=1; \
	    tail -40 $(BUILD)/signoff.log; \
	    $(MAKE) --no-print-directory clock-report || status=1; \
	    $(MAKE) --no-print-directory scan-shift || status=1; \
	    $(MAKE) --no-print-directory idle-power || status=1; \
	    $(MAKE) --no-print-directory macro-edges-selftest || status=1; \
	    $(MAKE) --no-print-directory macro-edges || status=1; \
	fi; \
	if [[ " $(SIGNOFF_REVISIONS) " == *" eco140 "* ]]; then $(MAKE) --no-print-directory eco-signoff || status=1; fi; \
	if [[ " $(SIGNOFF_REVISIONS) " == *" 170 "* ]]; then $(MAKE) --no-print-directory signoff-170 || status=1; fi; \
	exit $$status

# the 170 MHz grade's sign-off and own scripts
L170_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-170: $(L170_FINAL)/og2deq.gds $(NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory equivalence-170 || status=1; \
	$(MAKE) --no-print-directory spare-count-170 || status=1; \
	signoff run signoff/og2deq_170.toml $(L170_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/og2deq_170 > $(BUILD)/signoff_170.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff_170.log; \
	$(MAKE) --no-print-directory sram-ports-170 || status=1; \
	$(MAKE) --no-print-directory clock-report-170 || status=1; \
	$(MAKE) --no-print-directory scan-shift-170 || status=1; \
	$(MAKE) --no-print-directory idle-power-170 || status=1; \
	$(MAKE) --no-print-directory macro-edges-170 || status=1; \
	exit $$status

# the 140 MHz revision's sign-off, ECO budget and own scripts
eco-signoff: $(ECO_DIR)/final/og2deq.gds $(NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory equivalence-eco || status=1; \
	$(MAKE) --no-print-directory eco-budget || status=1; \
	signoff run signoff/og2deq_eco140.toml $(ECO_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/og2deq_eco140 > $(BUILD)/signoff_eco140.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff_eco140.log; \
	$(MAKE) --no-print-directory clock-report-eco || status=1; \
	$(MAKE) --no-print-directory scan-shift-eco || status=1; \
	$(MAKE) --no-print-directory idle-power-eco || status=1; \
	$(MAKE) --no-print-directory macro-edges-eco || status=1; \
	exit $$status

# the kit's whole DRC deck, extra rules included, on one core, for the base
# GDS and, each on its own, the 140 MHz revision's and the 170 MHz grade's
full-deck: $(FINAL_GDS) $(NETLIST)
	signoff run signoff/og2deq_full_deck.toml --only drc -j 1 --out $(SIGNOFF_DIR)/full_deck_base > $(BUILD)/full_deck_base.log 2>&1 \
	    || { tail -12 $(BUILD)/full_deck_base.log; exit 1; }
	tail -12 $(BUILD)/full_deck_base.log

full-deck-eco140: $(ECO_DIR)/final/og2deq.gds $(NETLIST)
	signoff run signoff/og2deq_full_deck.toml -D layout=$(ECO_DIR)/final --only drc -j 1 --out $(SIGNOFF_DIR)/full_deck_eco140 > $(BUILD)/full_deck_eco140.log 2>&1 \
	    || { tail -12 $(BUILD)/full_deck_eco140.log; exit 1; }
	tail -12 $(BUILD)/full_deck_eco140.log

full-deck-170: $(L170_FINAL)/og2deq.gds $(NETLIST)
	signoff run signoff/og2deq_full_deck.toml -D layout=$(L170_FINAL) --only drc -j 1 --out $(SIGNOFF_DIR)/full_deck_170 > $(BUILD)/full_deck_170.log 2>&1 \
	    || { tail -12 $(BUILD)/full_deck_170.log; exit 1; }
	tail -12 $(BUILD)/full_deck_170.log

# hand-off views of the three levels, a folder each
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := og2deq.gds og2deq.lef og2deq.def og2deq.v og2deq_slow.lib og2deq_typical.lib og2deq_fast.lib \
    og2deq_slow.spef og2deq_typical.spef og2deq_fast.spef og2deq_func.sdc og2deq_shift.sdc

# $(call collect_views,FOLDER,REVISION,CLK_RD_PERIOD)
define collect_views
	rm -rf $(VIEWS_DIR)/$(2)
	mkdir -p $(VIEWS_DIR)/$(2)
	cp $(addprefix $(1)/,$(VIEW_FILES)) $(VIEWS_DIR)/$(2)/
	grep -q 'create_clock -name clk_rd -period $(3)0* ' $(VIEWS_DIR)/$(2)/og2deq_func.sdc \
	    || { echo "$(2): og2deq_func.sdc does not give clk_rd $(3) ns"; exit 1; }
	awk '/pin\("clk_rd"\)/ { pin = 1 } pin && /minimum_period/ { period = 1 } \
	    period && /values/ { gsub(/[^0-9.]/, ""); print; exit }' $(VIEWS_DIR)/$(2)/og2deq_slow.lib > $(VIEWS_DIR)/$(2)/min_period.txt
	awk -v limit=$(3) 'NR == 1 { found = 1; if ($$1 + 0 > limit) { print "$(2): the slow Liberty view needs clk_rd at " $$1 " ns, over " limit; exit 1 } \
	    print "$(2): the slow Liberty view needs clk_rd at " $$1 " ns, within " limit } \
	    END { if (!found) { print "$(2): no minimum period of clk_rd in the slow Liberty view"; exit 1 } }' $(VIEWS_DIR)/$(2)/min_period.txt
	rm $(VIEWS_DIR)/$(2)/min_period.txt
	cd $(VIEWS_DIR)/$(2) && sha256sum $(VIEW_FILES) > SHA256SUMS
endef

views: $(FINAL_GDS) $(ECO_DIR)/final/og2deq.gds $(L170_FINAL)/og2deq.gds
	$(call collect_views,$(FINAL_DIR),og2deq,$(BASE_PERIOD))
	$(call collect_views,$(ECO_DIR)/final,og2deq_eco140,$(ECO_PERIOD))
	$(call collect_views,$(L170_FINAL),og2deq_170,$(L170_PERIOD))
	ls -l $(VIEWS_DIR)/og2deq $(VIEWS_DIR)/og2deq_eco140 $(VIEWS_DIR)/og2deq_170

FORCE:
