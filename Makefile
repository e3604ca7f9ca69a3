NUM_THREADS ?= 8
export NUM_THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# REVISIONS
# The base fce is built stage by stage in build/fce. The second revision
# fce_eco is an ECO on the base's final database, in build/fce_eco.
# REVISION selects the one that the views, sign-off and final checks judge.
REVISION ?= fce
BASE := build/fce
BUILD := build/$(REVISION)
LOGS := $(BASE)/logs
design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)
RTL := $(call design,fce,["files"])
BASE_SDC := $(call design,fce,["flow"]["sdc"])
SDC_FILES := $(call design,$(REVISION),["flow"]["sdc"])
BASE_ENV := DESIGN=fce DESIGN_JSON=designs/fce.json SDC_FILES="$(BASE_SDC)"
DESIGN := $(REVISION)
DESIGN_JSON := designs/$(REVISION).json
export DESIGN DESIGN_JSON SDC_FILES
SIGNOFF_DIR := build/signoff/$(if $(filter fce,$(REVISION)),full,eco_full)

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
COMMON := flow/settings.tcl flow/common.tcl

# Yosys's abc can hang without a terminal when TMPDIR is long.
YOSYS := TMPDIR=/tmp yosys -c

.PHONY: synth floorplan scan pdn place spares stitch repair detail_place flow-ci clean FORCE

synth: $(BASE)/1_synth.v
floorplan: $(BASE)/2_floorplan.odb
scan: $(BASE)/3_scan.odb
pdn: $(BASE)/4_pdn.odb
place: $(BASE)/5_place.odb
spares: $(BASE)/5_1_spares.odb
stitch: $(BASE)/5_2_stitch.odb
repair: $(BASE)/6_repair.odb
detail_place: $(BASE)/7_detail_place.odb
flow-ci: place spares

# STAGES
# Each stage depends on a hash of its inputs, which flow/hash.sh rewrites only
# when their content changes.
define stage
$(BASE)/$(1).hash: $(3) FORCE
	@mkdir -p $(LOGS)
	@flow/hash.sh $$@ $(4) $(3)

$(2): $(BASE)/$(1).hash
	@echo "== $(1)"
	@SECONDS=0; $(5) 2>&1 | tee $(LOGS)/$(1).log && echo "$(1) took $$$$SECONDS s" | tee -a $(LOGS)/$(1).log
endef

$(eval $(call stage,synth,$(BASE)/1_synth.v,,flow/synth.tcl flow/settings.tcl designs/fce.json $(RTL),\
  $(BASE_ENV) $(YOSYS) flow/synth.tcl))
$(eval $(call stage,floorplan,$(BASE)/2_floorplan.odb,$(BASE)/1_synth.v,flow/floorplan.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/floorplan.tcl))
$(eval $(call stage,scan,$(BASE)/3_scan.odb,$(BASE)/2_floorplan.odb,flow/scan.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/scan.tcl))
$(eval $(call stage,pdn,$(BASE)/4_pdn.odb,$(BASE)/3_scan.odb,flow/pdn.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/pdn.tcl))
$(eval $(call stage,place,$(BASE)/5_place.odb,$(BASE)/4_pdn.odb,flow/place.tcl flow/picture.py $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/place.tcl))
$(eval $(call stage,spares,$(BASE)/5_1_spares.odb,$(BASE)/5_place.odb,flow/spares.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/spares.tcl))
$(eval $(call stage,stitch,$(BASE)/5_2_stitch.odb,$(BASE)/5_1_spares.odb,flow/stitch.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/stitch.tcl))
$(eval $(call stage,repair,$(BASE)/6_repair.odb,$(BASE)/5_2_stitch.odb,flow/repair.tcl flow/picture.py $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/repair.tcl))
$(eval $(call stage,detail_place,$(BASE)/7_detail_place.odb,$(BASE)/6_repair.odb,flow/detail_place.tcl flow/picture.py $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/detail_place.tcl))

clean:
	rm -rf $(BASE)

# REPORTS AND CHECKS
.PHONY: loop-report scan-flush targets early bench stream model-test signoff-ci sram-pins reset-sim test

loop-report: $(BASE)/7_detail_place.odb
	$(BASE_ENV) $(OPENROAD) flow/report_loop.tcl

# Each chain shifts a known pattern from scan_in to scan_out, in simulation of a netlist written from the database
scan-flush: $(BASE)/7_detail_place.odb
	scripts/scan_flush.sh $(BASE)/7_detail_place.odb $(BASE)/reports/scan_chains.txt

targets: $(BASE)/5_place.odb
	$(BASE_ENV) ODB=$(BASE)/5_place.odb $(OPENROAD) flow/check_targets.tcl

early: $(BASE)/5_place.odb
	signoff run signoff/fce.toml --early $(BASE)/5_place.odb -j $(NUM_THREADS)

bench:
	python3 scripts/run_bench.py --jobs $(NUM_THREADS)

# The workload's estimate stream, word by word with its cycle, against the record of the last revision.
stream:
	python3 scripts/run_bench.py --jobs $(NUM_THREADS) --only workload --out build/tb_stream
	python3 scripts/compare_stream.py build/tb_stream/test=workload.log runs/streams/fce_workload.stream

model-test:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

signoff-ci:
	signoff run signoff/fce.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/ci

# SRAM pins never fed by an asynchronously reset flop, checked on the synthesized netlist
sram-pins: $(BASE)/1_synth.v
	$(BASE_ENV) NETLIST=$(BASE)/1_synth.v $(OPENROAD) scripts/check_sram_pins.tcl

# No control output unknown after reset, in four-state simulation
reset-sim: $(BASE)/1_synth.v
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh netlist $(BASE)/1_synth.v

test: model-test signoff-ci stream flow-ci sram-pins reset-sim targets early antenna-selftest eco-ci meco-ci grade-ci \
  power-split-selftest

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts groute route antenna final gds

cts: $(BASE)/8_cts.odb
groute: $(BASE)/9_groute.odb
route: $(BASE)/10_route.odb
antenna: $(BASE)/10_1_antenna.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(eval $(call stage,cts,$(BASE)/8_cts.odb,$(BASE)/7_detail_place.odb,flow/cts.tcl flow/clock.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/cts.tcl))
$(eval $(call stage,groute,$(BASE)/9_groute.odb,$(BASE)/8_cts.odb,flow/groute.tcl flow/clock.tcl flow/picture.py $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/groute.tcl))
$(eval $(call stage,route,$(BASE)/10_route.odb,$(BASE)/9_groute.odb,flow/route.tcl flow/clock.tcl $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/route.tcl))
$(eval $(call stage,antenna,$(BASE)/10_1_antenna.odb,$(BASE)/10_route.odb,flow/antenna.tcl flow/clock.tcl flow/gds.py scripts/antenna_strict.sh $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/antenna.tcl))
$(eval $(call stage,final,$(BASE)/final.odb,$(BASE)/10_1_antenna.odb,flow/final.tcl flow/picture.py $(COMMON) $(BASE_SDC),\
  $(BASE_ENV) $(OPENROAD) flow/final.tcl))
$(eval $(call stage,gds,$(BASE)/final.gds,$(BASE)/final.odb,flow/gds.py,\
  klayout -zz -r flow/gds.py -rd def_file=$(BASE)/final.def -rd out=$(BASE)/final.gds))

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own corner.
VIEWS := $(BUILD)/views
VIEW_LOGS := $(BUILD)/logs
.PHONY: views

views: $(VIEWS)/fce.gds $(VIEWS)/fce.lef $(VIEWS)/fce_slow.lib $(VIEWS)/fce_fast.lib $(VIEWS)/fce.v \
  $(VIEWS)/fce_slow.spef $(VIEWS)/fce_fast.spef $(VIEWS)/fce_func.sdc $(VIEWS)/fce_shift.sdc

$(VIEWS)/fce_%.lib: $(BUILD)/final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	CORNER=$* $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_$*.log; exit 1; }

$(VIEWS)/fce.lef: $(BUILD)/final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_lef.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_lef.log; exit 1; }

$(VIEWS)/fce.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/fce.v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/fce_%.spef: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final_$*.spef $@

# Each mode's constraints with the port delays resolved on the routed tree
$(VIEWS)/fce_%.sdc: $(BUILD)/final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES) constraints/fce_shift.sdc
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	MODE=$* $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_sdc_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/views_sdc_$*.log; exit 1; }

# SIGN-OFF
# The sign-off command judges the layout, then the project's own checks run on
# the final database and netlist. Every check runs, and the target fails if any
# of them failed. RECORD=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 6
RECORD ?=
.PHONY: signoff signoff-revision final-checks scan-flush-final reset-sim-final sram-pins-final targets-final antenna-strict antenna-selftest \
  current-density current-density-selftest clock-report spare-sinks spare-sinks-selftest final-paths pictures density \
  power-split power-split-selftest cts-power spare-report spare-report-selftest sram-pins-spare-reset sram-pins-spare-reset-selftest

# The third revision and the grade have folders of their own.
ifeq ($(REVISION),fce_meco)
SIGNOFF_DIR := build/signoff/meco_full
endif
ifeq ($(REVISION),fce_150)
SIGNOFF_DIR := build/signoff/grade_full
endif

# Every revision, the base first, since the others start from its database.
# The grade's flow runs beside them from the base's floorplan on, at its own
# thread count, and its sign-off follows once the base's layout exists.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory floorplan || exit 1; \
	mkdir -p $(GRADE)/logs; \
	$(MAKE) --no-print-directory grade-gds > $(GRADE)/logs/flow.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory REVISION=fce signoff-revision || status=1; \
	$(MAKE) --no-print-directory REVISION=fce_eco signoff-revision || status=1; \
	$(MAKE) --no-print-directory REVISION=fce_meco signoff-revision || status=1; \
	wait $$grade || { tail -20 $(GRADE)/logs/flow.log; echo "make signoff: the grade's flow failed"; status=1; }; \
	$(MAKE) --no-print-directory REVISION=fce_150 signoff-revision || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed, see above"; fi; \
	exit $$status

# Sign-off's equivalence needs the third revision's own netlist.
signoff-revision: gds views $(if $(filter fce_meco,$(REVISION)),build/fce_meco/1_synth.v)
	@status=0; \
	signoff run signoff/$(REVISION).toml $(RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	exit $$status

final-checks: scan-flush-final reset-sim-final sram-pins-final targets-final antenna-strict \
  current-density current-density-selftest clock-report spare-sinks spare-sinks-selftest final-paths pictures density \
  power-split power-split-selftest spare-report spare-report-selftest sram-pins-spare-reset sram-pins-spare-reset-selftest \
  $(if $(filter fce_150,$(REVISION)),grade-classes grade-classes-selftest base-md5 base-md5-selftest)

scan-flush-final: $(BUILD)/final.odb
	SCAN_FLUSH_DIR=build/checks/$(REVISION)/flush_final scripts/scan_flush.sh $(BUILD)/final.odb $(BUILD)/reports/scan_chains.txt

reset-sim-final: $(BUILD)/final.odb
	RESET_SIM_DIR=build/checks/$(REVISION)/reset_sim scripts/reset_sim.sh netlist $(BUILD)/final.v

sram-pins-final: $(BUILD)/final.odb
	NETLIST=$(BUILD)/final.v $(OPENROAD) scripts/check_sram_pins.tcl

# The same check with every spare flop's reset on the core reset, as a metal
# fix could connect it. The metal-only revision's own flops keep theirs.
sram-pins-spare-reset: $(BUILD)/final.odb
	@mkdir -p build/checks/$(REVISION)/spare_reset
	OUT=build/checks/$(REVISION)/spare_reset/final_spare_reset.v $(OPENROAD) scripts/spare_reset_netlist.tcl
	NETLIST=build/checks/$(REVISION)/spare_reset/final_spare_reset.v $(OPENROAD) scripts/check_sram_pins.tcl

# The check must fail a copy in which a spare flop with a live reset gives
# scan data to a register that drives an SRAM pin.
sram-pins-spare-reset-selftest: $(BUILD)/final.odb
	@mkdir -p build/checks/$(REVISION)/spare_reset_bad
	BAD=1 OUT=build/checks/$(REVISION)/spare_reset_bad/final_bad.v $(OPENROAD) scripts/spare_reset_netlist.tcl
	@NETLIST=build/checks/$(REVISION)/spare_reset_bad/final_bad.v $(OPENROAD) scripts/check_sram_pins.tcl \
	  > build/checks/$(REVISION)/spare_reset_bad/verdict.txt 2>&1 || true
	@grep -E "^(OFFENDER|FAIL|PASS)|Error" build/checks/$(REVISION)/spare_reset_bad/verdict.txt
	@grep -q "^OFFENDER spare_[0-9]*_flop_[01] feeds .* and has RESET_B connected" build/checks/$(REVISION)/spare_reset_bad/verdict.txt \
	  && grep -q "^FAIL" build/checks/$(REVISION)/spare_reset_bad/verdict.txt \
	  || { echo "sram-pins-spare-reset-selftest: the check did not fail the spare flop ahead of an SRAM pin register"; exit 1; }
	@echo "sram-pins-spare-reset-selftest: the check failed the spare flop ahead of an SRAM pin register, as it must"

# The later revisions have no floorplan of their own: their utilization at
# the floorplan is the base's. The grade has its own.
targets-final: $(BUILD)/final.odb
	ODB=$(BUILD)/final.odb FLOORPLAN_ODB=$(if $(filter fce_150,$(REVISION)),$(GRADE),$(BASE))/3_scan.odb \
	  $(OPENROAD) flow/check_targets.tcl

antenna-strict: $(BUILD)/final.gds
	scripts/antenna_strict.sh $(BUILD)/final.gds build/checks/$(REVISION)/antenna

# The strict antenna check must fail on an inverter with a large plate on its input.
antenna-selftest:
	@mkdir -p build/checks/antenna_bad
	klayout -b -r scripts/antenna_bad_gds.py -rd cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd out=build/checks/antenna_bad/antenna_bad.gds
	@scripts/antenna_strict.sh build/checks/antenna_bad/antenna_bad.gds build/checks/antenna_bad antenna_bad \
	  > build/checks/antenna_bad/verdict.txt || true
	@cat build/checks/antenna_bad/verdict.txt
	@grep -q "^Ant.b_Metal1: [1-9]" build/checks/antenna_bad/verdict.txt && grep -q "^ANTENNA FAIL" build/checks/antenna_bad/verdict.txt \
	  || { echo "antenna-selftest: the strict check did not fail the bad layout on Ant.b"; exit 1; }
	@echo "antenna-selftest: the strict check failed the bad layout, as it must"

# GRID CURRENT DENSITY
# Every rail, strap and via of the grid against the technology LEF's DC limit,
# from the per-edge currents of the sign-off IR run. The solve occupies at most
# 1,505 of 2,740 cycles of a frame, and the peak factor of 4 covers that and
# every lane and SRAM switching in the same cycles.
PEAK_FACTOR ?= 4
IR_DIR ?= $(SIGNOFF_DIR)/ir
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_DENSITY = openroad -python -exit scripts/check_current_density.py --odb $(BUILD)/final.odb --tech-lef $(TECH_LEF) \
  --peak-factor $(PEAK_FACTOR)

current-density: $(BUILD)/final.odb
	@mkdir -p build/checks/$(REVISION)/current
	$(CURRENT_DENSITY) --currents VDD=$(IR_DIR)/VDD.current.csv VSS=$(IR_DIR)/VSS.current.csv \
	  --report build/checks/$(REVISION)/current/report.txt

# The check must fail when one Metal1 rail segment carries 2 mA.
current-density-selftest: $(BUILD)/final.odb
	@mkdir -p build/checks/$(REVISION)/current_bad
	python3 scripts/current_density_bad.py $(IR_DIR)/VDD.current.csv build/checks/$(REVISION)/current_bad/VDD.current.csv
	@$(CURRENT_DENSITY) --currents VDD=build/checks/$(REVISION)/current_bad/VDD.current.csv VSS=$(IR_DIR)/VSS.current.csv \
	  --report build/checks/$(REVISION)/current_bad/report.txt > build/checks/$(REVISION)/current_bad/verdict.txt 2>&1 || true
	@tail -3 build/checks/$(REVISION)/current_bad/verdict.txt
	@grep -q "^CURRENT DENSITY FAIL" build/checks/$(REVISION)/current_bad/verdict.txt \
	  || { echo "current-density-selftest: the check did not fail the overloaded rail"; exit 1; }
	@echo "current-density-selftest: the check failed the overloaded rail, as it must"

# PICTURES
# The routed layout with the macros named, the final placement coloured by
# unit, and the routed clock nets coloured by tree level. doc/layout.png and doc/unit_map.png are copies from the signed-off run.
.PHONY: pictures

pictures: $(BUILD)/reports/final_layout.png $(BUILD)/reports/unit_map.png $(BUILD)/reports/clock_tree.png \
  $(BUILD)/reports/spare_map.png

$(BUILD)/reports/final_layout.png: $(BUILD)/final.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/final.def -rd out=$@

$(BUILD)/reports/clock_tree.png: $(BUILD)/final.odb scripts/clock_picture.py
	klayout -zz -r scripts/clock_picture.py -rd def_file=$(BUILD)/final.def -rd out=$@

# The islands, and in fce_meco the spares used and the nets rerouted
SPARE_MAP_LISTS = $(if $(filter fce_meco,$(REVISION)),-rd used=$(BUILD)/reports/meco_spares.txt -rd nets=$(BUILD)/reports/meco_nets.txt)

$(BUILD)/reports/spare_map.png: $(BUILD)/final.odb scripts/spare_map.py
	$(if $(filter fce_meco,$(REVISION)),awk 'table && NF == 10 { print $$1 } /^net /{ table = 1 }' \
	  $(BUILD)/reports/meco_rerouted.txt > $(BUILD)/reports/meco_nets.txt)
	klayout -zz -r scripts/spare_map.py -rd def_file=$(BUILD)/final.def $(SPARE_MAP_LISTS) -rd out=$@

$(BUILD)/reports/unit_map.txt: $(BUILD)/final.odb scripts/unit_assign.py
	openroad -threads $(NUM_THREADS) -python -exit scripts/unit_assign.py $(BUILD)/final.odb $(BUILD)/reports/unit_cells.txt $@

$(BUILD)/reports/unit_map.png: $(BUILD)/reports/unit_map.txt scripts/unit_map.py
	klayout -zz -r scripts/unit_map.py -rd cells_file=$(BUILD)/reports/unit_cells.txt -rd out=$@

# CLOCK FIGURES AND SPARE SINKS
# Insertion delay, skew and slew of both clocks at each corner and mode, one
# session each, and the room left on the leaves of SOLVER_CTRL and its
# frame-start copy. Each added flop is allowed 2 fF of wire, about 10 um.
SPARE_WIRE_FF ?= 2.0
.PHONY: clock-report spare-sinks spare-sinks-selftest final-paths

clock-report: $(BUILD)/final.odb
	CLOCK_REPORT_DIR=$(BUILD)/reports/clock scripts/clock_report.sh

spare-sinks: $(BUILD)/final.odb
	@status=0; for corner in slow fast; do \
	  SPARE_FLOPS=$(if $(filter fce_eco,$(REVISION)),0,4) SPARE_WIRE_FF=$(SPARE_WIRE_FF) CORNER=$$corner \
	    $(OPENROAD) scripts/check_spare_sinks.tcl || status=1; \
	done; exit $$status

# The check must fail a leaf that already carries the four added flops.
spare-sinks-selftest: $(BUILD)/final.odb
	@mkdir -p build/checks/$(REVISION)/spare_bad
	BAD_ODB=build/checks/$(REVISION)/spare_bad/final_bad.odb $(OPENROAD) scripts/spare_sinks_bad_db.tcl
	@ODB=build/checks/$(REVISION)/spare_bad/final_bad.odb CORNER=slow $(OPENROAD) scripts/check_spare_sinks.tcl \
	  > build/checks/$(REVISION)/spare_bad/verdict.txt 2>&1 || true
	@grep -E "FAIL|PASS|Error" build/checks/$(REVISION)/spare_bad/verdict.txt
	@grep -q "FAIL fanout" build/checks/$(REVISION)/spare_bad/verdict.txt && grep -q "^FAIL:" build/checks/$(REVISION)/spare_bad/verdict.txt \
	  || { echo "spare-sinks-selftest: the check did not fail the full leaf"; exit 1; }
	@echo "spare-sinks-selftest: the check failed the full leaf, as it must"

# SPARE ISLANDS
# Every island with its cells, and a failure for any spare cell that is not
# left tied and open (a spare flop sits in its scan chain, on its clock).
spare-report: $(BUILD)/final.odb
	$(OPENROAD) scripts/spare_report.tcl

# The check must fail a copy with one spare input on a logic net and one
# spare output driving a buffer.
spare-report-selftest: $(BUILD)/final.odb
	@mkdir -p build/checks/$(REVISION)/spare_report_bad
	BAD_ODB=build/checks/$(REVISION)/spare_report_bad/final_bad.odb $(OPENROAD) scripts/spare_report_bad_db.tcl
	@ODB=build/checks/$(REVISION)/spare_report_bad/final_bad.odb REPORT=build/checks/$(REVISION)/spare_report_bad/spare_report.txt \
	  $(OPENROAD) scripts/spare_report.tcl > build/checks/$(REVISION)/spare_report_bad/verdict.txt 2>&1 || true
	@grep -E "FAIL|PASS|Error" build/checks/$(REVISION)/spare_report_bad/verdict.txt
	@grep -q "^FAIL spare_0_nand2/A is on .*, not on a tie net" build/checks/$(REVISION)/spare_report_bad/verdict.txt \
	  && grep -q "^FAIL spare_1_inv_0 drives selftest_load/A" build/checks/$(REVISION)/spare_report_bad/verdict.txt \
	  && grep -q "^SPARE REPORT FAIL" build/checks/$(REVISION)/spare_report_bad/verdict.txt \
	  || { echo "spare-report-selftest: the check did not fail both bad spares"; exit 1; }
	@echo "spare-report-selftest: the check failed the moved input and the loaded output, as it must"

# CLOCK POWER
# The power of the workload split by class of cell, the clock network's
# classes apart, from sign-off's power/instances.tsv. Before routing, the same
# split of the placed tree (8_cts.odb) at the typical corner, with the
# workload's activity from an earlier sign-off run of the base.
ACTIVITY ?= build/signoff/full/activity/activity.tcl

power-split:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_split.py $(SIGNOFF_DIR)/power/instances.tsv | tee $(BUILD)/reports/power_split.txt

# The split must fail on a table with a line it cannot read.
power-split-selftest:
	@mkdir -p build/checks/power_split_bad
	@python3 scripts/power_split.py tests/cases/power_split_bad.tsv > /dev/null 2>build/checks/power_split_bad/verdict.txt \
	  && { echo "power-split-selftest: the split read the bad table"; exit 1; } || true
	@cat build/checks/power_split_bad/verdict.txt
	@grep -q "unparsed line" build/checks/power_split_bad/verdict.txt \
	  || { echo "power-split-selftest: the split did not fail on the unparsed line"; exit 1; }
	@echo "power-split-selftest: the split failed on the bad table, as it must"

cts-power: $(BASE)/8_cts.odb
	ODB=$(BASE)/8_cts.odb ACTIVITY=$(ACTIVITY) OUT=$(BASE)/reports/8_cts.power.tsv $(OPENROAD) scripts/cts_power.tcl
	python3 scripts/power_split.py $(BASE)/reports/8_cts.power.tsv | tee $(BASE)/reports/8_cts.power_split.txt

# Loop stages and the worst paths of each mode, from the extracted database
final-paths: $(BUILD)/final.odb
	scripts/final_paths.sh

# REVISION SOURCES
# The RTL and testbench of each later revision are the frozen base's with that
# revision's own patches in eco/REVISION/ applied, in a copy of its own:
# build/eco/src for fce_eco and build/meco/src for fce_meco. rsync -c keeps
# the dates of unchanged files.
ECO_SRC := build/eco/src
MECO_SRC := build/meco/src
.PHONY: eco-src meco-src

define revision_src
$(1):
	@rm -rf $(2)/patched && mkdir -p $(2)/patched $(2)/src
	@cp -r rtl tb $(2)/patched/
	@for patch in eco/$(3)/*.patch; do patch -s -p1 -d $(2)/patched < $$$$patch || exit 1; done
	@rsync -rc --delete $(2)/patched/ $(2)/src/
	@echo "$(1): $(2)/src holds rtl/ and tb/ with $$$$(ls eco/$(3)/*.patch | tr '\n' ' ')"
endef

$(eval $(call revision_src,eco-src,build/eco,fce_eco))
$(eval $(call revision_src,meco-src,build/meco,fce_meco))

# SECOND REVISION: FUNCTION
# The second revision's bench runs the base's runs at LEAVE_K = 0 and its own
# runs. Its k = 0 workload must give the base's stream, and its workload at
# LEAVE_K = 10 the second revision's own record.
ECO_BUILD := build/fce_eco
ECO_ENV := DESIGN=fce_eco DESIGN_JSON=designs/fce_eco.json
.PHONY: eco-bench eco-stream signoff-ci-eco eco-synth eco-early eco-ci eco

eco-bench: eco-src
	python3 scripts/run_bench.py --design designs/fce_eco.json --jobs $(NUM_THREADS) --out build/ecobench/all

eco-stream: eco-src
	python3 scripts/run_bench.py --design designs/fce_eco.json --jobs $(NUM_THREADS) --only workload --out build/ecobench/stream
	python3 scripts/compare_stream.py build/ecobench/stream/test=workload.log runs/streams/fce_workload.stream
	python3 scripts/compare_stream.py build/ecobench/stream/test=leave_workload.log runs/streams/fce_eco_leave_workload.stream

signoff-ci-eco: eco-src
	signoff run signoff/fce_eco.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/eco_ci

eco-synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/final.odb

$(eval $(call stage,eco_synth,$(ECO_BUILD)/1_synth.v,,flow/synth.tcl flow/settings.tcl designs/fce_eco.json $(wildcard rtl/*.sv) $(wildcard eco/fce_eco/*.patch),\
  $(MAKE) --no-print-directory eco-src && $(ECO_ENV) $(YOSYS) flow/synth.tcl))

# THIRD REVISION: FUNCTION
# The third revision's bench judges the base's runs with the late flag and
# adds its own late run. Its workload must give the base's stream.
.PHONY: meco-bench meco-stream signoff-ci-meco meco-early meco-ci

meco-bench: meco-src
	python3 scripts/run_bench.py --design designs/fce_meco.json --jobs $(NUM_THREADS) --out build/mecobench/all

meco-stream: meco-src
	python3 scripts/run_bench.py --design designs/fce_meco.json --jobs $(NUM_THREADS) --only workload --out build/mecobench/stream
	python3 scripts/compare_stream.py build/mecobench/stream/test=workload.log runs/streams/fce_workload.stream

signoff-ci-meco: meco-src
	signoff run signoff/fce_meco.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/meco_ci

# MECO_BUILD is set in the synthesis section below, so it is named here only in the recipe.
meco-early: meco-synth
	signoff run signoff/fce_meco.toml --early $(MECO_BUILD)/1_synth.v -j $(NUM_THREADS)

meco-ci: signoff-ci-meco meco-stream meco-early

# PLANTED CHANGES TO THE LATE FLAG
# The third revision's bench must fail each hand-written change to the late
# flag's logic in a copy of its sources, and pass the unmodified copy. Each
# copy is built on its own, which takes minutes, so make test leaves it out.
.PHONY: meco-late-plant meco-late-plant-selftest

meco-late-plant: meco-src
	python3 scripts/meco_late_plant.py --jobs $(NUM_THREADS)

# The check must fail a plant that changes nothing observable.
meco-late-plant-selftest: meco-src
	@mkdir -p build/checks/fce_meco/late_plant_bad
	@python3 scripts/meco_late_plant.py --jobs $(NUM_THREADS) --harmless --only bound_in_hex \
	  --out build/checks/fce_meco/late_plant_bad > build/checks/fce_meco/late_plant_bad/verdict.txt 2>&1 || true
	@cat build/checks/fce_meco/late_plant_bad/verdict.txt
	@grep -q "^MISSED bound_in_hex" build/checks/fce_meco/late_plant_bad/verdict.txt \
	  && grep -q "^LATE PLANT FAIL" build/checks/fce_meco/late_plant_bad/verdict.txt \
	  || { echo "meco-late-plant-selftest: the check did not fail the plant that changes nothing"; exit 1; }
	@echo "meco-late-plant-selftest: the check failed the plant that changes nothing, as it must"

# PLANTED CHANGE TO THE FRAME SETTINGS
# The second revision's assertion on the frame-start copy must stop a func run
# of a copy in which the frame gate also opens on a SOLVER_CTRL write.
.PHONY: eco-settings-plant eco-settings-plant-selftest

eco-settings-plant: eco-src
	python3 scripts/eco_settings_plant.py --jobs $(NUM_THREADS)

# The check must fail a plant that changes nothing.
eco-settings-plant-selftest: eco-src
	@mkdir -p build/checks/fce_eco/settings_plant_bad
	@python3 scripts/eco_settings_plant.py --jobs $(NUM_THREADS) --harmless \
	  --out build/checks/fce_eco/settings_plant_bad > build/checks/fce_eco/settings_plant_bad/verdict.txt 2>&1 || true
	@cat build/checks/fce_eco/settings_plant_bad/verdict.txt
	@grep -q "^MISSED gate_opens_on_no_write" build/checks/fce_eco/settings_plant_bad/verdict.txt \
	  && grep -q "^SETTINGS PLANT FAIL" build/checks/fce_eco/settings_plant_bad/verdict.txt \
	  || { echo "eco-settings-plant-selftest: the check did not fail the plant that changes nothing"; exit 1; }
	@echo "eco-settings-plant-selftest: the check failed the plant that changes nothing, as it must"

# SECOND REVISION: ECO
# The patch is copied into the base's final database, placed, repaired,
# routed incrementally and filled; the stage writes the GDS too.
ECO_SDC := $(call design,fce_eco,["flow"]["sdc"])

$(eval $(call stage,eco,$(ECO_BUILD)/final.odb,$(BASE)/final.odb $(ECO_BUILD)/1_synth.v,flow/eco.py flow/gds.py flow/clock.tcl $(COMMON) $(ECO_SDC),\
  $(ECO_ENV) SDC_FILES="$(ECO_SDC)" openroad -python -exit -threads $(NUM_THREADS) flow/eco.py))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb ;

eco-early: $(ECO_BUILD)/1_synth.v
	signoff run signoff/fce_eco.toml --early $(ECO_BUILD)/1_synth.v -j $(NUM_THREADS)

eco-ci: signoff-ci-eco eco-stream eco-early

# THIRD REVISION: SYNTHESIS
# The metal-only revision's own netlist is the patched RTL synthesized as the
# base is. Sign-off proves the rewired base equivalent to it.
MECO_BUILD := build/fce_meco
MECO_ENV := DESIGN=fce_meco DESIGN_JSON=designs/fce_meco.json
.PHONY: meco-synth

meco-synth: $(MECO_BUILD)/1_synth.v

$(eval $(call stage,meco_synth,$(MECO_BUILD)/1_synth.v,,flow/synth.tcl flow/settings.tcl designs/fce_meco.json $(wildcard rtl/*.sv) $(wildcard eco/fce_meco/*.patch),\
  $(MAKE) --no-print-directory meco-src && $(MECO_ENV) $(YOSYS) flow/synth.tcl))

# THIRD REVISION: METAL-ONLY CHANGE
# The patch is mapped onto spare cells of the base's islands and wired into
# the base's final database. No cell moves, and only the changed nets get new
# wires, on Metal2 to Metal4. The stage writes the GDS too.
.PHONY: meco

meco: $(MECO_BUILD)/final.odb

$(eval $(call stage,meco,$(MECO_BUILD)/final.odb,$(BASE)/final.odb,flow/meco.tcl flow/meco_session.py eco/fce_meco/patch.v eco/fce_meco/ports.txt flow/gds.py flow/clock.tcl $(COMMON) $(BASE_SDC),\
  $(MECO_ENV) SDC_FILES="$(BASE_SDC)" $(OPENROAD) flow/meco.tcl))

$(MECO_BUILD)/final.gds: $(MECO_BUILD)/final.odb ;

# LAYER DENSITY
# Merged area of each drawn layer over the die, which the chip's fill must
# bring to the kit's density rules.
.PHONY: density

density: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/layer_density.py $(BUILD)/final.gds $(BUILD)/reports/density.txt

# 150 MHZ GRADE
# fce_150 is the base's RTL closed at 6.666 ns on the base's floorplan, built
# stage by stage in build/fce_150 by the base's scripts with DESIGN=fce_150.
# Its hashes hold GRADE_THREADS, and the base's files are order-only inputs,
# so no grade target rebuilds or rewrites a stage of the base.
GRADE := build/fce_150
GRADE_THREADS ?= 4
GRADE_SDC := $(call design,fce_150,["flow"]["sdc"])
GRADE_ENV := DESIGN=fce_150 DESIGN_JSON=designs/fce_150.json SDC_FILES="$(GRADE_SDC)" NUM_THREADS=$(GRADE_THREADS)
GRADE_OPENROAD := openroad -exit -no_init -threads $(GRADE_THREADS)
.PHONY: grade-synth grade-floorplan grade-place grade-spares grade-repair grade-detail-place grade-cts grade-groute \
  grade-route grade-route-eco grade-antenna grade-final grade-gds grade-flow-ci

grade-synth: $(GRADE)/1_synth.v
grade-floorplan: $(GRADE)/2_floorplan.odb
grade-place: $(GRADE)/5_place.odb
grade-spares: $(GRADE)/5_2_stitch.odb
grade-repair: $(GRADE)/6_repair.odb
grade-detail-place: $(GRADE)/7_detail_place.odb
grade-cts: $(GRADE)/8_cts.odb
grade-groute: $(GRADE)/9_groute.odb
grade-route: $(GRADE)/10_route.odb
grade-route-eco: $(GRADE)/10_route_eco.odb
grade-antenna: $(GRADE)/10_1_antenna.odb
grade-final: $(GRADE)/final.odb
grade-gds: $(GRADE)/final.gds
grade-flow-ci: grade-place grade-spares

define grade_stage
$(GRADE)/$(1).hash: $(3) FORCE
	@mkdir -p $(GRADE)/logs
	@NUM_THREADS=$(GRADE_THREADS) flow/hash.sh $$@ $(4) $(3)

$(2): $(GRADE)/$(1).hash | $(6)
	@echo "== fce_150 $(1)"
	@SECONDS=0; $(5) 2>&1 | tee $(GRADE)/logs/$(1).log && echo "$(1) took $$$$SECONDS s" | tee -a $(GRADE)/logs/$(1).log
endef

$(eval $(call grade_stage,synth,$(GRADE)/1_synth.v,,flow/synth.tcl flow/settings.tcl designs/fce_150.json $(RTL),\
  $(GRADE_ENV) $(YOSYS) flow/synth.tcl))
$(eval $(call grade_stage,floorplan,$(GRADE)/2_floorplan.odb,$(GRADE)/1_synth.v,flow/floorplan.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) OUTLINE_ODB=$(BASE)/2_floorplan.odb $(GRADE_OPENROAD) flow/floorplan.tcl,$(BASE)/2_floorplan.odb))
$(eval $(call grade_stage,scan,$(GRADE)/3_scan.odb,$(GRADE)/2_floorplan.odb,flow/scan.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/scan.tcl))
$(eval $(call grade_stage,pdn,$(GRADE)/4_pdn.odb,$(GRADE)/3_scan.odb,flow/pdn.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/pdn.tcl))
$(eval $(call grade_stage,place,$(GRADE)/5_place.odb,$(GRADE)/4_pdn.odb,flow/place.tcl flow/picture.py $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/place.tcl))
$(eval $(call grade_stage,spares,$(GRADE)/5_1_spares.odb,$(GRADE)/5_place.odb,flow/spares.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/spares.tcl))
$(eval $(call grade_stage,stitch,$(GRADE)/5_2_stitch.odb,$(GRADE)/5_1_spares.odb,flow/stitch.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/stitch.tcl))
$(eval $(call grade_stage,repair,$(GRADE)/6_repair.odb,$(GRADE)/5_2_stitch.odb,flow/repair.tcl flow/picture.py $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/repair.tcl))
$(eval $(call grade_stage,detail_place,$(GRADE)/7_detail_place.odb,$(GRADE)/6_repair.odb,flow/detail_place.tcl flow/picture.py $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/detail_place.tcl))
$(eval $(call grade_stage,cts,$(GRADE)/8_cts.odb,$(GRADE)/7_detail_place.odb,flow/cts.tcl flow/clock.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/cts.tcl))
$(eval $(call grade_stage,groute,$(GRADE)/9_groute.odb,$(GRADE)/8_cts.odb,flow/groute.tcl flow/clock.tcl flow/picture.py $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/groute.tcl))
$(eval $(call grade_stage,route,$(GRADE)/10_route.odb,$(GRADE)/9_groute.odb,flow/route.tcl flow/clock.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/route.tcl))
# The grade repairs slew, capacitance and fanout on the extracted routed
# layout before the strict antenna stage judges it.
$(eval $(call grade_stage,route_eco,$(GRADE)/10_route_eco.odb,$(GRADE)/10_route.odb,flow/route_eco.tcl flow/extract.tcl flow/clock.tcl $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/route_eco.tcl))
$(eval $(call grade_stage,antenna,$(GRADE)/10_1_antenna.odb,$(GRADE)/10_route_eco.odb,flow/antenna.tcl flow/clock.tcl flow/gds.py scripts/antenna_strict.sh $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) ROUTED_ODB=$(GRADE)/10_route_eco.odb $(GRADE_OPENROAD) flow/antenna.tcl))
$(eval $(call grade_stage,final,$(GRADE)/final.odb,$(GRADE)/10_1_antenna.odb,flow/final.tcl flow/picture.py $(COMMON) $(GRADE_SDC),\
  $(GRADE_ENV) $(GRADE_OPENROAD) flow/final.tcl))
$(eval $(call grade_stage,gds,$(GRADE)/final.gds,$(GRADE)/final.odb,flow/gds.py,\
  klayout -zz -r flow/gds.py -rd def_file=$(GRADE)/final.def -rd out=$(GRADE)/final.gds))

# RELEASED BASE
# Every stage database and netlist of build/fce against release 1.2's (R021).
.PHONY: base-md5 base-md5-selftest

base-md5:
	scripts/base_md5.sh build/fce

# The check must fail a list in which one database's md5 differs.
base-md5-selftest:
	@mkdir -p build/checks/base_md5_bad
	@sed '/ 8_cts.odb$$/s/^./x/' runs/r021_fce_md5.txt > build/checks/base_md5_bad/list.txt
	@BASE_MD5_LIST=build/checks/base_md5_bad/list.txt scripts/base_md5.sh build/fce > build/checks/base_md5_bad/verdict.txt 2>&1 || true
	@grep -E "DIFFERS|FAIL|PASS" build/checks/base_md5_bad/verdict.txt
	@grep -q "^8_cts.odb .* DIFFERS" build/checks/base_md5_bad/verdict.txt && grep -q "^BASE MD5 FAIL" build/checks/base_md5_bad/verdict.txt \
	  || { echo "base-md5-selftest: the check did not fail the altered list"; exit 1; }
	@echo "base-md5-selftest: the check failed the altered list, as it must"

# 150 MHZ GRADE: CI
# The grade's bench is the base's at 6.666 ns. Its placed database is held
# to the floorplan targets on its own floorplan, and judged by --early.
.PHONY: signoff-ci-grade grade-targets grade-early grade-ci

signoff-ci-grade:
	signoff run signoff/fce_150.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff/grade_ci

grade-targets: $(GRADE)/5_place.odb
	$(GRADE_ENV) ODB=$(GRADE)/5_place.odb FLOORPLAN_ODB=$(GRADE)/3_scan.odb $(GRADE_OPENROAD) flow/check_targets.tcl

grade-early: $(GRADE)/5_place.odb
	signoff run signoff/fce_150.toml --early $(GRADE)/5_place.odb -j $(GRADE_THREADS) --out build/signoff/grade_early

grade-ci: signoff-ci-grade grade-flow-ci grade-targets grade-early

# 150 MHZ GRADE: PATH CLASSES
# The loop stages and the classes found short at 6.666 ns, each against its
# setup floor at slow on the extracted layout.
.PHONY: grade-classes grade-classes-selftest

grade-classes: $(GRADE)/final.odb
	$(GRADE_ENV) ODB=$(GRADE)/final.odb SPEF=$(GRADE)/final_slow.spef OUT=$(GRADE)/reports/classes_slow.txt \
	  $(GRADE_OPENROAD) scripts/class_slack.tcl > $(GRADE)/logs/classes.log 2>&1 || { tail -5 $(GRADE)/logs/classes.log; exit 1; }
	python3 scripts/grade_classes.py $(GRADE)/reports/classes_slow.txt | tee $(GRADE)/reports/classes_verdict.txt

# The check must fail a table in which S4 has 0.5 ns.
grade-classes-selftest: $(GRADE)/final.odb
	@mkdir -p build/checks/fce_150/classes_bad
	@test -s $(GRADE)/reports/classes_slow.txt || { echo "grade-classes-selftest: run make grade-classes first"; exit 1; }
	@sed -E 's/^(S4 shift, clamp, broadcast +)-?[0-9]+\.[0-9]+/\1 0.500/' $(GRADE)/reports/classes_slow.txt > build/checks/fce_150/classes_bad/table.txt
	@python3 scripts/grade_classes.py build/checks/fce_150/classes_bad/table.txt > build/checks/fce_150/classes_bad/verdict.txt 2>&1 || true
	@grep -E "^S4 shift|GRADE CLASSES" build/checks/fce_150/classes_bad/verdict.txt
	@grep -q "^S4 shift, clamp, broadcast  *0.500 .*FAIL" build/checks/fce_150/classes_bad/verdict.txt \
	  && grep -q "^GRADE CLASSES FAIL" build/checks/fce_150/classes_bad/verdict.txt \
	  || { echo "grade-classes-selftest: the check did not fail S4 at 0.5 ns"; exit 1; }
	@echo "grade-classes-selftest: the check failed S4 at 0.5 ns, as it must"
