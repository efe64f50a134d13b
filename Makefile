SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PRECIOUS: build/stamps/%.sum

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
RM := build/report_mask
OPENROAD := openroad -no_init -threads $(THREADS) -exit

.PHONY: report-mask-sources report-mask-check scan-flush reset-x mbist-faults vt-mix all synth floorplan place picture picture-final ir-map cts route final eco signoff macro-libs bumps-check check early model model-test function own-checks reset-x-netlist bad-inputs bad-inputs-handoff ci ci-function handoff clean FORCE
all: place

# content stamps
# each stage hangs on a stamp holding the hashes of its inputs, rewritten only
# when a hash changes, so a new date alone reruns nothing.
build/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
RTL := $(sort $(wildcard rtl/*.sv))
INPUTS_synth := $(RTL) flow/config.mk constraints/flow.sdc
ORFS_WORK := $(CURDIR)/build/synth/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/bitonto_itc/base

synth: build/synth/bitonto_itc.v

# the platform overwrites DONT_USE_CELLS, so the list is given here. DFFHQx4
# has no scan twin, and ICG and SDFH stay usable.
build/synth/bitonto_itc.v: build/stamps/synth.sum
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_WORK)
	time $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*' \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tail -n 40
	cp $(ORFS_WORK)/reports/asap7/bitonto_itc/base/synth_stat.txt build/synth/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan, pins, scan flops, taps and grid
INPUTS_floorplan := build/synth/bitonto_itc.v constraints/flow.sdc \
  flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/tapcells.tcl flow/pdn.tcl

floorplan: build/floorplan/floorplan.odb

build/stamps/floorplan.sum: build/synth/bitonto_itc.v

build/floorplan/floorplan.odb: build/stamps/floorplan.sum
	mkdir -p $(@D)
	time $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null
	$(OPENROAD) -python flow/bumps.py $@ flow/bump_map.csv signoff/bitonto_itc.bumps.toml

# placement and scan chains
INPUTS_place := build/floorplan/floorplan.odb constraints/flow.sdc flow/setup.tcl flow/place.tcl flow/scan.tcl

place: build/place/placed.odb build/place/timing_func.rpt build/place/timing_bist.rpt

build/stamps/place.sum: build/floorplan/floorplan.odb

build/place/placed.odb: build/stamps/place.sum
	mkdir -p $(@D)
	time $(OPENROAD) -log $(@D)/place.log flow/place.tcl > /dev/null

# timing of the placed design in each mode
INPUTS_timing_func := build/place/placed.odb constraints/func.sdc flow/setup.tcl flow/timing.tcl
INPUTS_timing_bist := build/place/placed.odb constraints/bist.sdc flow/setup.tcl flow/timing.tcl

build/stamps/timing_%.sum: build/place/placed.odb

build/place/timing_%.rpt: build/stamps/timing_%.sum
	MODE=$* $(OPENROAD) -log $(@D)/timing_$*.log flow/timing.tcl > /dev/null
	head -n 16 $@

# layout picture
INPUTS_picture := build/place/placed.odb flow/picture.tcl

picture: build/place/placed.png

build/stamps/picture.sum: build/place/placed.odb

build/place/placed.png: build/stamps/picture.sum
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -gui -exit -log $(@D)/picture.log flow/picture.tcl > /dev/null

# layout picture of the final database, without the M8 and M9 mesh
INPUTS_picture_final := build/final/bitonto_itc.gds flow/picture.tcl

picture-final: build/final/bitonto_itc.png

build/stamps/picture_final.sum: build/final/bitonto_itc.gds

build/final/bitonto_itc.png: build/stamps/picture_final.sum
	PICTURE_DB=build/final/bitonto_itc.odb PICTURE_OUT=$@ PICTURE_HIDE="M8 M9" PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -gui -exit -log $(@D)/picture.log flow/picture.tcl > /dev/null

# clock tree, SRAM clock lead, and repair at both corners
INPUTS_cts := build/place/placed.odb constraints/flow.sdc flow/setup.tcl flow/cts.tcl flow/scan_order.tcl

cts: build/cts/cts.odb

build/stamps/cts.sum: build/place/placed.odb

build/cts/cts.odb: build/stamps/cts.sum
	mkdir -p $(@D)
	time $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl > /dev/null
	cat $(@D)/sram_lead.rpt

# global and detailed routing
INPUTS_route := build/cts/cts.odb constraints/flow.sdc flow/setup.tcl flow/route.tcl

route: build/route/route.odb

build/stamps/route.sum: build/cts/cts.odb

build/route/route.odb: build/stamps/route.sum
	mkdir -p $(@D)
	time $(OPENROAD) -log $(@D)/route.log flow/route.tcl > /dev/null

# fill, final database and GDS
INPUTS_final := build/route/route.odb flow/setup.tcl flow/final.tcl flow/stream.tcl

final: build/final/bitonto_itc.gds

build/stamps/final.sum: build/route/route.odb

build/final/bitonto_itc.gds: build/stamps/final.sum
	mkdir -p $(@D)
	time $(OPENROAD) -log $(@D)/final.log flow/final.tcl > /dev/null

# sign-off's extraction and timing of the final database, then the scripted
# ECO on the routed database from those parasitics and hold reports.
# Slack may fail here, since the ECO repairs it, or be open where a pending
# row names it, so the run's exit status is not taken: the stage fails unless
# the extraction passed, the slack check ran and the run printed its verdict.
build/signoff_pre/report.json: build/final/bitonto_itc.gds build/kit/fakeram_256x64.lib
	signoff run signoff/bitonto_itc.toml --only parasitics,slack --out build/signoff_pre -j $(THREADS) > build/signoff_pre.log || true
	tail -n 1 build/signoff_pre.log
	grep -qE '^PASS +parasitics ' build/signoff_pre.log
	grep -qE '^(PASS|FAIL|OPEN) +slack ' build/signoff_pre.log
	grep -qE '^SIGNOFF (FAIL|PARTIAL) ' build/signoff_pre.log
	test -s $@

INPUTS_eco := build/final/bitonto_itc.odb build/signoff_pre/report.json \
  $(foreach corner,SS FF,build/signoff_pre/parasitics/$(corner).spef) \
  constraints/flow.sdc constraints/func.sdc flow/setup.tcl flow/eco_view.tcl flow/eco_clock.tcl flow/eco.tcl flow/stream.tcl

eco: build/eco/bitonto_itc.odb

build/stamps/eco.sum: build/signoff_pre/report.json

# threshold-voltage swaps on the final database, which keep every wire
build/eco/bitonto_itc.odb: build/stamps/eco.sum
	mkdir -p $(@D)
	rm -f $@ $(@D)/clock.odb $(@D)/margins.tcl $(@D)/clock_swaps.txt
	time THREADS=$(THREADS) $(OPENROAD) -log $(@D)/eco_clock.log flow/eco_clock.tcl > /dev/null
	time THREADS=$(THREADS) $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl > /dev/null
	grep -h '^eco:' $(@D)/eco_clock.log $(@D)/eco.log

# placed timing, then full sign-off of the ECO database and the own checks on its netlist
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: build/place/placed.odb build/place/timing_func.rpt build/place/timing_bist.rpt build/eco/bitonto_itc.odb build/kit/fakeram_256x64.lib
	status=0; own=pass; \
	signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc -j $(THREADS) $(SIGNOFF_ARGS) | tee build/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks reset-x-netlist DESIGN_DB=build/eco/bitonto_itc.odb || own=fail; \
	$(MAKE) --no-print-directory check ir-map || own=fail; \
	verdict=$$(grep -E '^SIGNOFF ' build/signoff.log | tail -n 1 || true); \
	echo "VERDICT bitonto_itc: $${verdict:-signoff printed no verdict}; own checks: $$own"; \
	[[ $$status -eq 0 && $$own == pass && $$verdict == "SIGNOFF PASS "* ]]

# IR drop map at 1.25 times the load, from the voltage files of the last sign-off run,
# whose power runs at the SS corner's 0.63 V
ir-map:
	python3 tests/ir_map.py build/signoff/bitonto_itc/ir 0.63 build/signoff/ir_map.png

# run-time copies of the macro Liberty files for power and IR, without their placeholder energies
MACRO_LIBS := $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

macro-libs: build/kit/fakeram_256x64.lib

build/kit/fakeram_256x64.lib: flow/macro_power.py
	python3 flow/macro_power.py build/kit $(MACRO_LIBS)

# checks of the placed design against the floorplan and scan targets
check: build/place/placed.odb
	$(OPENROAD) -python tests/floorplan_check.py build/floorplan/floorplan.odb build/place/placed.odb

early: build/place/placed.odb build/kit/fakeram_256x64.lib
	signoff run signoff/bitonto_itc.toml --early build/place/placed.odb -j $(THREADS)

# reference model and its generated cases
model-test:
	python3 -m pytest -q tests/model
	tests/model/check_generated.sh

# protocol models, outside CI
model:
	bash protocol/run.sh

# lock, design, bench, coverage and mutants on the RTL
function:
	signoff run signoff/bitonto_itc.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# the committed bump map and feed points must be the ones that the floorplan writes
bumps-check: build/floorplan/floorplan.odb
	git diff --exit-code flow/bump_map.csv signoff/bitonto_itc.bumps.toml

# own checks: scan flush, four-state reset, threshold-voltage mix
DESIGN_DB ?= build/place/placed.odb

own-checks: scan-flush reset-x mbist-faults vt-mix

scan-flush: $(DESIGN_DB)
	tests/scan_flush/run.sh $(DESIGN_DB)

reset-x:
	tests/reset_x/run.sh

mbist-faults:
	tests/mbist_faults/run.sh

vt-mix: $(DESIGN_DB)
	python3 tests/vt_mix.py $(DESIGN_DB)

# the four-state reset run on a netlist, which make signoff runs on the final one
reset-x-netlist: $(DESIGN_DB)
	WORK=$(CURDIR)/build/reset_x_netlist tests/reset_x/run.sh $(DESIGN_DB)

# own checks on damaged inputs
bad-inputs: build/place/placed.odb
	tests/bad_inputs/run.sh

# The function checks and the RTL's own checks run beside placement once the
# floorplan has written the bump files that sign-off's configuration reads.
# The placed design's checks then run side by side, since each has a folder
# of its own.
ci:
	$(MAKE) --no-print-directory -j 3 ci-function reset-x mbist-faults build/place/placed.odb
	$(MAKE) --no-print-directory -j 5 check bumps-check scan-flush vt-mix reset-x-netlist bad-inputs early

ci-function: build/floorplan/floorplan.odb
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory function

# hand-off views of the signed-off database
# Run after make signoff, whose parasitics the views carry. The database is the
# ECO one where it exists, and the sign-off run must have read exactly it.
HANDOFF_STAGE ?= $(if $(wildcard build/eco/bitonto_itc.odb),eco,final)/bitonto_itc
HANDOFF_SIGNOFF ?= build/signoff/bitonto_itc
HANDOFF_CORNERS := SS FF TT
HANDOFF_SDCS := $(foreach mode,func shift bist,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF := build/handoff
INPUTS_handoff := build/$(HANDOFF_STAGE).odb build/$(HANDOFF_STAGE).gds $(HANDOFF_SIGNOFF)/report.json \
  $(wildcard $(HANDOFF_SIGNOFF)/parasitics/*.spef) $(wildcard $(HANDOFF_SIGNOFF)/timing/*/*/sta.tsv) \
  constraints/func.sdc constraints/shift.sdc constraints/bist.sdc \
  flow/handoff.tcl flow/handoff_model.tcl flow/handoff_lef.tcl flow/handoff_spef.tcl flow/handoff_lib.tcl \
  flow/handoff_ports.tcl flow/handoff_inputs.py flow/handoff_sdc.sh flow/handoff_sdc.tcl flow/handoff_readback.tcl \
  flow/handoff_readback.py

handoff: $(HANDOFF)/load.log

$(HANDOFF)/load.log: build/stamps/handoff.sum
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	python3 flow/handoff_inputs.py $(HANDOFF_STAGE) $(HANDOFF_SIGNOFF) $(HANDOFF)
	HANDOFF_STAGE=$(HANDOFF_STAGE) $(OPENROAD) -log $(HANDOFF)/logs/views.log flow/handoff.tcl > /dev/null
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(OPENROAD) -log $(HANDOFF)/logs/model_$$corner.log flow/handoff_model.tcl > /dev/null; \
	done
	HANDOFF_NETLIST=$(HANDOFF)/work/bitonto_itc_top.v HANDOFF_TOP=bitonto_itc_top \
	  $(OPENROAD) -log $(HANDOFF)/logs/lef_top.log flow/handoff_lef.tcl > /dev/null
	HANDOFF_NETLIST=$(HANDOFF)/bitonto_itc.v HANDOFF_TOP=bitonto_itc \
	  $(OPENROAD) -log $(HANDOFF)/logs/lef_logic.log flow/handoff_lef.tcl > /dev/null
	HANDOFF_NETLIST=$(HANDOFF)/bitonto_itc_physical.v HANDOFF_TOP=bitonto_itc \
	  $(OPENROAD) -log $(HANDOFF)/logs/lef_physical.log flow/handoff_lef.tcl > /dev/null
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner sta -no_init -exit flow/handoff_spef.tcl > $(HANDOFF)/logs/spef_$$corner.log; \
	  HANDOFF_CORNER=$$corner sta -no_init -exit flow/handoff_lib.tcl > $(HANDOFF)/logs/lib_$$corner.log; \
	done
	printf '%s\n' $(HANDOFF_SDCS) | HANDOFF_STAGE=$(HANDOFF_STAGE) xargs -P $(THREADS) -n 1 flow/handoff_sdc.sh
	python3 flow/handoff_readback.py $(HANDOFF_SIGNOFF) $(HANDOFF)/logs $(HANDOFF_SDCS) > $(HANDOFF)/readback.txt \
	  || { cat $(HANDOFF)/readback.txt; exit 1; }
	for log in views model_SS model_FF model_TT lef_top lef_logic lef_physical spef_SS spef_FF spef_TT lib_SS lib_FF lib_TT \
	  $(addprefix sdc_,$(HANDOFF_SDCS)); do \
	  echo "== logs/$$log.log"; \
	  grep -E '^handoff:|bitonto_itc\.lef, created|^Found [0-9]+ (partially )?unannotated|^(Error|\[ERROR)' $(HANDOFF)/logs/$$log.log; \
	done > $@.new
	echo "== readback.txt" >> $@.new
	cat $(HANDOFF)/readback.txt >> $@.new
	mv $@.new $@
	cat $@

# the read-back check of the hand-off SDCs on damaged inputs
bad-inputs-handoff: $(HANDOFF)/load.log
	tests/bad_inputs/handoff_sdc.sh

# The report-mask ECO of release 1.2 is outside the build and CI. Its patches
# still apply to copies of the sources, whose model tests and bench this target
# runs by hand.
RM_PATCHES := $(wildcard eco/report_mask/*.patch)
INPUTS_rm_sources := eco/report_mask/sources.sh $(RM_PATCHES) design.json $(RTL) $(wildcard tests/model/*.py tests/cases/*/*) \
  $(wildcard tb/*.sv) $(wildcard model/*.py)

report-mask-sources: $(RM)/src/design.json

$(RM)/src/design.json: build/stamps/rm_sources.sum
	eco/report_mask/sources.sh $(RM)/src

report-mask-check: build/floorplan/floorplan.odb $(RM)/src/design.json
	cd $(RM)/src && python3 -m pytest -q tests/model
	signoff run signoff/bitonto_itc_report_mask.toml --only lock,design,bench --out $(RM)/signoff_bench -j 4

clean:
	rm -rf build/*
