FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL_PATH ?= rtl

PROJECT_DIR := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ENGINE := $(BUILD)/engine
TILE := $(BUILD)/tile

.PHONY: test flow engine-cts engine-route tile-cts tile-route scan-shift fourstate engine-synth engine-floorplan engine-pdn engine-taps engine-scan engine-place engine-abstract \
	tile-synth tile-floorplan tile-pdn tile-taps tile-scan tile-place clean-engine clean-tile FORCE

flow: tile-place engine-abstract

.DELETE_ON_ERROR:

# RTL
# File lists follow the instances from each top, one module per file. A stage restarts only when
# the content of its sources changes, not their dates.
ENGINE_RTL = $(shell python3 flow/rtl_files.py cdpc_engine $(RTL_PATH))
TILE_RTL = $(shell python3 flow/rtl_files.py cdpc_tile $(RTL_PATH))

$(ENGINE)/rtl.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(ENGINE_RTL)"
	@md5sum $(ENGINE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE)/rtl.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(TILE_RTL)"
	@md5sum $(TILE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# ORFS at the slow corner. The platform overwrites DONT_USE_CELLS, so DFFHQx4 (no scan twin) is
# barred on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT_DIR=$(PROJECT_DIR) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_NETLIST = orfs/results/asap7/$(1)/base/1_2_yosys.v

$(ENGINE)/synth.v: $(ENGINE)/rtl.sum flow/engine/config.mk
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/engine/config.mk WORK_HOME=$(abspath $(ENGINE))/orfs \
		RTL_FILES="$(abspath $(ENGINE_RTL))" NUM_CORES=8 clean_synth
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/engine/config.mk WORK_HOME=$(abspath $(ENGINE))/orfs \
		RTL_FILES="$(abspath $(ENGINE_RTL))" NUM_CORES=8 $(abspath $(ENGINE))/$(call ORFS_NETLIST,cdpc_engine)
	mkdir -p $(ENGINE)/reports
	cp $(ENGINE)/orfs/reports/asap7/cdpc_engine/base/synth_stat.txt $(ENGINE)/reports/synth_stat.txt
	cp $(ENGINE)/$(call ORFS_NETLIST,cdpc_engine) $@

$(TILE)/synth.v: $(TILE)/rtl.sum flow/tile/config.mk
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/tile/config.mk WORK_HOME=$(abspath $(TILE))/orfs \
		RTL_FILES="$(abspath $(TILE_RTL))" NUM_CORES=4 clean_synth
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/tile/config.mk WORK_HOME=$(abspath $(TILE))/orfs \
		RTL_FILES="$(abspath $(TILE_RTL))" NUM_CORES=4 $(abspath $(TILE))/$(call ORFS_NETLIST,cdpc_tile)
	mkdir -p $(TILE)/reports
	cp $(TILE)/orfs/reports/asap7/cdpc_tile/base/synth_stat.txt $(TILE)/reports/synth_stat.txt
	cp $(TILE)/$(call ORFS_NETLIST,cdpc_tile) $@

# OPENROAD STAGES
# Every stage reads the previous database and writes its own, with its log and report beside it.
# The flow times the func mode with scan_en and test_mode free, so that shift paths get repaired.
STAGE_ENV = FLOW_DIR=flow SIGNOFF_MODE=func TEST_PINS_FREE=1
run_stage = mkdir -p $(@D)/logs $(@D)/reports && $(STAGE_ENV) $(2) INPUT=$< OUTPUT=$@ \
	openroad -threads $(3) -no_splash -exit $(1) > $(@D)/logs/$(basename $(@F)).log 2>&1 \
	|| { tail -20 $(@D)/logs/$(basename $(@F)).log; exit 1; }

# A report reads a stage's database and writes its timing, cells, utilization and a picture.
run_report = $(STAGE_ENV) $(1) INPUT=$< REPORT=$@ IMAGE=$(@:.rpt=.png) \
	openroad -threads $(2) -no_splash -exit flow/report.tcl > $(@:.rpt=.log) 2>&1 \
	|| { tail -20 $(@:.rpt=.log); exit 1; }

ENGINE_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
ENGINE_LIBS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ENGINE_ENV = DESIGN=cdpc_engine SDC_FILE=flow/cdpc_engine.sdc \
	MACRO_LEFS="$(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	SLOW_MACRO_LIBS="$(ENGINE_LIBS)" TYPICAL_MACRO_LIBS="$(ENGINE_LIBS)" FAST_MACRO_LIBS="$(ENGINE_LIBS)"

TILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TILE_ENV = DESIGN=cdpc_tile SDC_FILE=flow/cdpc_tile.sdc \
	MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ENGINE)/cdpc_engine.lef" \
	SLOW_MACRO_LIBS="$(TILE_LIBS) $(ENGINE)/cdpc_engine_slow.lib" \
	FAST_MACRO_LIBS="$(TILE_LIBS) $(ENGINE)/cdpc_engine_fast.lib"

# Global placement density. The engine packs a little above its utilization after scan. The top's
# strip is mostly free, and a moderate density keeps its logic near the buffers and pins.
ENGINE_ENV += PLACE_DENSITY=0.65
TILE_ENV += PLACE_DENSITY=0.55

# Signal layers: the engine routes to M5 under the top's M6 straps, the top to M7.
ENGINE_ENV += TOP_LAYER=M5
TILE_ENV += TOP_LAYER=M7

$(ENGINE)/floorplan.odb: $(ENGINE)/synth.v flow/engine/floorplan.tcl flow/open.tcl
	$(call run_stage,flow/engine/floorplan.tcl,$(ENGINE_ENV),8)

$(ENGINE)/pdn.odb: $(ENGINE)/floorplan.odb flow/engine/pdn.tcl
	$(call run_stage,flow/engine/pdn.tcl,$(ENGINE_ENV),8)

$(ENGINE)/taps.odb: $(ENGINE)/pdn.odb flow/taps.tcl
	$(call run_stage,flow/taps.tcl,$(ENGINE_ENV),8)

$(ENGINE)/scan.odb: $(ENGINE)/taps.odb flow/scan.tcl
	$(call run_stage,flow/scan.tcl,$(ENGINE_ENV),8)

$(ENGINE)/place.odb: $(ENGINE)/scan.odb flow/place.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/place.tcl,$(ENGINE_ENV),8)

# SCAN CHAINS
$(ENGINE)/reports/scan_chains.rpt: $(ENGINE)/stitch.odb

# Chains are stitched by location once the flops have their places, one clock domain per chain.
$(ENGINE)/stitch.odb: $(ENGINE)/place.odb flow/scan_stitch.tcl
	$(call run_stage,flow/scan_stitch.tcl,$(ENGINE_ENV) CHAIN_REPORT=$(ENGINE)/reports/scan_chains.rpt,8)

$(ENGINE)/reports/place.rpt: $(ENGINE)/stitch.odb flow/report.tcl
	$(call run_report,$(ENGINE_ENV),8)

# ENGINE ABSTRACT
# The LEF comes from the placed and stitched engine. Each Liberty view is written in a session with its corner
# alone, from the SDC without driving cells, so that neither corner nor driver leaks into the arcs.
# A view is published only when its content changes, so the tile restarts only where it must.
$(ENGINE)/views/cdpc_engine.lef $(ENGINE)/views/cdpc_engine_slow.lib &: $(ENGINE)/stitch.odb flow/abstract.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/abstract.tcl,$(ENGINE_ENV) CORNERS=slow TIMING_VIEW=1 \
		LEF=$(ENGINE)/views/cdpc_engine.lef LIBERTY=$(ENGINE)/views/cdpc_engine_slow.lib,4)

$(ENGINE)/views/cdpc_engine_%.lib: $(ENGINE)/stitch.odb flow/abstract.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/abstract.tcl,$(ENGINE_ENV) CORNERS=$* TIMING_VIEW=1 LIBERTY=$@,4)

$(ENGINE)/cdpc_engine%: $(ENGINE)/views/cdpc_engine%
	@cmp -s $< $@ || cp $< $@

ENGINE_VIEWS = $(ENGINE)/cdpc_engine.lef $(ENGINE)/cdpc_engine_slow.lib $(ENGINE)/cdpc_engine_fast.lib
ENGINE_TYPICAL = $(ENGINE)/cdpc_engine_typical.lib
.SECONDARY: $(ENGINE)/views/cdpc_engine_fast.lib $(ENGINE)/views/cdpc_engine_typical.lib

$(TILE)/floorplan.odb: $(TILE)/synth.v $(ENGINE)/cdpc_engine.lef flow/tile/floorplan.tcl flow/open.tcl | $(ENGINE_VIEWS)
	$(call run_stage,flow/tile/floorplan.tcl,$(TILE_ENV),4)

$(TILE)/pdn.odb: $(TILE)/floorplan.odb flow/tile/pdn.tcl
	$(call run_stage,flow/tile/pdn.tcl,$(TILE_ENV),4)

$(TILE)/taps.odb: $(TILE)/pdn.odb flow/taps.tcl
	$(call run_stage,flow/taps.tcl,$(TILE_ENV),4)

$(TILE)/scan.odb: $(TILE)/taps.odb flow/scan.tcl
	$(call run_stage,flow/scan.tcl,$(TILE_ENV),4)

$(TILE)/place.odb: $(TILE)/scan.odb $(ENGINE_VIEWS) flow/place.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/place.tcl,$(TILE_ENV),4)

$(TILE)/stitch.odb: $(TILE)/place.odb $(ENGINE)/reports/scan_chains.rpt flow/scan_stitch.tcl
	$(call run_stage,flow/scan_stitch.tcl,$(TILE_ENV) CHAIN_REPORT=$(TILE)/reports/scan_chains.rpt \
		ENGINE_CHAIN_REPORT=$(ENGINE)/reports/scan_chains.rpt,4)

$(TILE)/reports/place.rpt: $(TILE)/stitch.odb flow/report.tcl
	$(call run_report,$(TILE_ENV),4)

# CLOCK TREE AND ROUTING
# The tree starts from the stitched database; SRAM clock pins join the register tree after it is built.
$(ENGINE)/cts.odb: $(ENGINE)/stitch.odb flow/cts.tcl flow/figures.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/cts.tcl,$(ENGINE_ENV),6)

$(ENGINE)/route.odb: $(ENGINE)/cts.odb flow/route.tcl flow/figures.tcl
	$(call run_stage,flow/route.tcl,$(ENGINE_ENV),6)

$(TILE)/cts.odb: $(TILE)/stitch.odb flow/cts.tcl flow/figures.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/cts.tcl,$(TILE_ENV),4)

$(TILE)/route.odb: $(TILE)/cts.odb flow/route.tcl flow/figures.tcl
	$(call run_stage,flow/route.tcl,$(TILE_ENV),4)

# SCAN SHIFT AND FOUR-STATE SIMULATIONS
# Every chain is flushed in shift mode against its report. A copy with one flop bypassed must fail on
# its length, so the shift check is seen to catch a broken chain.
$(ENGINE)/reports/scan_shift.log: $(ENGINE)/stitch.odb scripts/scan_shift.py
	python3 scripts/scan_shift.py --top cdpc_engine --chains $(ENGINE)/reports/scan_chains.rpt \
		--work $(ENGINE)/scan_shift $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(TILE)/reports/scan_shift.log: $(TILE)/stitch.odb $(ENGINE)/stitch.odb scripts/scan_shift.py
	python3 scripts/scan_shift.py --top cdpc_tile --chains $(TILE)/reports/scan_chains.rpt \
		--work $(TILE)/scan_shift $(TILE)/stitch.odb $(ENGINE)/stitch.odb > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ENGINE)/reports/scan_shift_broken.log: $(ENGINE)/reports/scan_shift.log tests/cases/scan_break.py
	python3 tests/cases/scan_break.py $(ENGINE)/scan_shift/engine_stitch.v $(ENGINE)/scan_broken.v
	! python3 scripts/scan_shift.py --top cdpc_engine --chains $(ENGINE)/reports/scan_chains.rpt \
		--work $(ENGINE)/scan_broken $(ENGINE)/scan_broken.v > $@.new
	grep -q 'length differs' $@.new
	mv $@.new $@

scan-shift: $(ENGINE)/reports/scan_shift.log $(ENGINE)/reports/scan_shift_broken.log $(TILE)/reports/scan_shift.log

fourstate:
	scripts/fourstate.sh --work $(BUILD)/fourstate
	! scripts/fourstate.sh --work $(BUILD)/fourstate_no_reset --no-reset

# TARGETS
test:
	bash scripts/test.sh

engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-taps: $(ENGINE)/taps.odb
engine-scan: $(ENGINE)/scan.odb
engine-place: $(ENGINE)/stitch.odb $(ENGINE)/reports/place.rpt
engine-abstract: $(ENGINE_VIEWS) $(ENGINE_TYPICAL)
engine-cts: $(ENGINE)/cts.odb
engine-route: $(ENGINE)/route.odb
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-taps: $(TILE)/taps.odb
tile-scan: $(TILE)/scan.odb
tile-place: $(TILE)/stitch.odb $(TILE)/reports/place.rpt
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb

# Other work shares the level folders, so only the flow's own outputs go.
FLOW_OUTPUTS = orfs logs reports views rtl.sum synth.v *.odb *.v cdpc_engine.lef cdpc_engine_*.lib

clean-engine:
	cd $(ENGINE) && rm -rf $(FLOW_OUTPUTS)

clean-tile:
	cd $(TILE) && rm -rf $(FLOW_OUTPUTS)
