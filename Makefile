NUM_THREADS ?= 8
DESIGN_JSON ?= designs/fce.json
export NUM_THREADS DESIGN_JSON

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/fce
LOGS := $(BUILD)/logs
design = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(DESIGN_JSON))
RTL := $(call design,["files"])
SDC_FILES ?= $(call design,["flow"]["sdc"])
export SDC_FILES

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
COMMON := flow/settings.tcl flow/common.tcl

# Yosys's abc can hang without a terminal when TMPDIR is long.
YOSYS := TMPDIR=/tmp yosys -c

.PHONY: synth floorplan scan pdn place stitch repair detail_place flow-ci clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/5_1_stitch.odb
repair: $(BUILD)/6_repair.odb
detail_place: $(BUILD)/7_detail_place.odb
flow-ci: place

# STAGES
# Each stage depends on a hash of its inputs, which flow/hash.sh rewrites only
# when their content changes.
define stage
$(BUILD)/$(1).hash: $(3) FORCE
	@mkdir -p $(LOGS)
	@flow/hash.sh $$@ $(4) $(3)

$(2): $(BUILD)/$(1).hash
	@echo "== $(1)"
	@SECONDS=0; $(5) 2>&1 | tee $(LOGS)/$(1).log && echo "$(1) took $$$$SECONDS s" | tee -a $(LOGS)/$(1).log
endef

$(eval $(call stage,synth,$(BUILD)/1_synth.v,,flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL),\
  $(YOSYS) flow/synth.tcl))
$(eval $(call stage,floorplan,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v,flow/floorplan.tcl $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/floorplan.tcl))
$(eval $(call stage,scan,$(BUILD)/3_scan.odb,$(BUILD)/2_floorplan.odb,flow/scan.tcl $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/scan.tcl))
$(eval $(call stage,pdn,$(BUILD)/4_pdn.odb,$(BUILD)/3_scan.odb,flow/pdn.tcl $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/pdn.tcl))
$(eval $(call stage,place,$(BUILD)/5_place.odb,$(BUILD)/4_pdn.odb,flow/place.tcl flow/picture.py $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/place.tcl))
$(eval $(call stage,stitch,$(BUILD)/5_1_stitch.odb,$(BUILD)/5_place.odb,flow/stitch.tcl $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/stitch.tcl))
$(eval $(call stage,repair,$(BUILD)/6_repair.odb,$(BUILD)/5_1_stitch.odb,flow/repair.tcl flow/picture.py $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/repair.tcl))
$(eval $(call stage,detail_place,$(BUILD)/7_detail_place.odb,$(BUILD)/6_repair.odb,flow/detail_place.tcl flow/picture.py $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/detail_place.tcl))

clean:
	rm -rf $(BUILD)

# REPORTS AND CHECKS
.PHONY: loop-report scan-flush targets early bench stream model-test signoff-ci sram-pins reset-sim test

loop-report: $(BUILD)/7_detail_place.odb
	$(OPENROAD) flow/report_loop.tcl

# Each chain shifts a known pattern from scan_in to scan_out, in simulation of a netlist written from the database
scan-flush: $(BUILD)/7_detail_place.odb
	scripts/scan_flush.sh $(BUILD)/7_detail_place.odb $(BUILD)/reports/scan_chains.txt

targets: $(BUILD)/5_place.odb
	ODB=$(BUILD)/5_place.odb $(OPENROAD) flow/check_targets.tcl

early: $(BUILD)/5_place.odb
	signoff run signoff/fce.toml --early $(BUILD)/5_place.odb -j $(NUM_THREADS)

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
	signoff run signoff/fce.toml --only lock,design,bench,goals,coverage,mutants -j $(NUM_THREADS) --out build/signoff/ci

# SRAM pins never fed by an asynchronously reset flop, checked on the synthesized netlist
sram-pins: $(BUILD)/1_synth.v
	NETLIST=$(BUILD)/1_synth.v $(OPENROAD) scripts/check_sram_pins.tcl

# No control output unknown after reset, in four-state simulation
reset-sim: $(BUILD)/1_synth.v
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh netlist $(BUILD)/1_synth.v

test: model-test signoff-ci stream flow-ci sram-pins reset-sim targets early

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts groute route final gds

cts: $(BUILD)/8_cts.odb
groute: $(BUILD)/9_groute.odb
route: $(BUILD)/10_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(eval $(call stage,cts,$(BUILD)/8_cts.odb,$(BUILD)/7_detail_place.odb,flow/cts.tcl $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/cts.tcl))
$(eval $(call stage,groute,$(BUILD)/9_groute.odb,$(BUILD)/8_cts.odb,flow/groute.tcl flow/picture.py $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/groute.tcl))
$(eval $(call stage,route,$(BUILD)/10_route.odb,$(BUILD)/9_groute.odb,flow/route.tcl $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/route.tcl))
$(eval $(call stage,final,$(BUILD)/final.odb,$(BUILD)/10_route.odb,flow/final.tcl flow/picture.py $(COMMON) $(SDC_FILES),\
  $(OPENROAD) flow/final.tcl))
$(eval $(call stage,gds,$(BUILD)/final.gds,$(BUILD)/final.odb,flow/gds.py,\
  klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd out=$(BUILD)/final.gds))
