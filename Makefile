FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL_PATH ?= rtl

PROJECT_DIR := $(abspath .)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ENGINE := $(BUILD)/engine
TILE := $(BUILD)/tile

.PHONY: test flow signoff checks eco-checks handoff flat-timing power bumps pictures engine-cts engine-route engine-final engine-views tile-cts tile-route tile-final tile-views scan-shift fourstate engine-synth engine-floorplan engine-pdn engine-taps engine-scan engine-place engine-abstract \
	tile-synth tile-floorplan tile-pdn tile-taps tile-scan tile-place tile-spares clean-engine clean-tile pins tile-eco eco-tree FORCE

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
ENGINE_LEFS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ENGINE_ENV = DESIGN=cdpc_engine SDC_FILE=flow/cdpc_engine.sdc MACRO_LEFS="$(ENGINE_LEFS)" \
	SLOW_MACRO_LIBS="$(ENGINE_LIBS)" TYPICAL_MACRO_LIBS="$(ENGINE_LIBS)" FAST_MACRO_LIBS="$(ENGINE_LIBS)"

# The top is built on the routed engine's views, as sign-off and the hand-off read it. A top built on
# the abstract after the engine's tree missed an output budget by 12 ps once the routed view, whose
# scan output arc is slower, was read (runs/08).
TILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TILE_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ENGINE)/cdpc_engine.lef
TILE_ENV = DESIGN=cdpc_tile SDC_FILE=flow/cdpc_tile.sdc MACRO_LEFS="$(TILE_LEFS)" \
	SLOW_MACRO_LIBS="$(TILE_LIBS) $(ENGINE)/cdpc_engine_slow.lib" \
	TYPICAL_MACRO_LIBS="$(TILE_LIBS) $(ENGINE)/cdpc_engine_typical.lib" \
	FAST_MACRO_LIBS="$(TILE_LIBS) $(ENGINE)/cdpc_engine_fast.lib"

# Global placement density. The engine packs a little above its utilization after scan. The top's
# strip is mostly free, and a moderate density keeps its logic near the buffers and pins.
ENGINE_ENV += PLACE_DENSITY=0.65
TILE_ENV += PLACE_DENSITY=0.55

# Signal layers: the engine routes to M5 under the top's M6 straps, the top to M7.
ENGINE_ENV += TOP_LAYER=M5
TILE_ENV += TOP_LAYER=M7

# Repair margins (flow/margins.tcl). The engine met sign-off on the defaults. The top's repairs at
# estimated parasitics came out 28 ps short of setup (41 ps on a scan output's long wire) and 20 pins
# over the slew limit once extracted, and four ring registers far from their clock leaf saw 77 ps at
# the typical corner (runs/06). With a slew margin of 20%, six BUFx2 drivers of configuration data
# that cross two engines still came out up to 12% over the limit (runs/08).
# Hold is repaired at the tree and again after the routing stage's last setup repair, each margin from
# what that stage's estimate loses by extraction on the top of runs/15 (runs/16). From global route, a
# scan input lost at most 7.4 ps in 99 of 100 cases and a register's D 10.6 ps. A buffer macro's input
# lost 17.5 ps, but few lie near the margin, and the final stage's Vt swaps mended the five that came
# out short (+0.9 ps); a routing margin of 15 ps bought 1.1 ps of hold for 56 more buffers and 6.6 ps
# of setup. The tree's margins only keep the routing stage's work small: a tree margin of 10 ps left
# more to routing (1,220 buffers in all) and cost 21 ps of setup at global route. A single margin of
# 25 ps put a buffer on four of five scan hops (3,690 at the tree). A register clock pin over 50 um
# from its driver gets a buffer beside it whatever its estimate: a ring register 89 um from a repair
# buffer on its clock saw 63 ps at TT in one trial, with the router's wire on M2 and M3 (runs/16).
# On the last global route the top repairs slew once more, to a margin of 40%: a multiplier input net of
# 22 loads, 64 um from its BUFx5 driver on M2 to M4, estimated 227 ps at its far pins on that route
# and 375 ps once extracted (1.65 times, release 1.3's first build), and failed sign-off's 320 ps.
TILE_ENV += SETUP_MARGIN=40 SLEW_MARGIN=30 CLOCK_PIN_SLEW=65 CLOCK_PIN_DISTANCE=50 HOLD_MARGIN=15 SCAN_HOLD_MARGIN=4 \
	ROUTE_HOLD_MARGIN=12 ROUTE_SCAN_HOLD_MARGIN=7 ROUTE_SLEW_MARGIN=40
# The engine repairs hold in the same order, with the same margins by class at the routing stage, where
# its estimate loses what the top's does: one margin of 10 ps at both stages, repaired before the
# routing stage's setup repair, put 1,283 hold buffers into the engine of release 1.1, 751 of the 1,063
# left in its final database on scan hops (runs/19). The tree keeps 10 ps for data and takes the top's
# 4 ps for scan inputs.
ENGINE_ENV += HOLD_MARGIN=10 SCAN_HOLD_MARGIN=4 ROUTE_HOLD_MARGIN=12 ROUTE_SCAN_HOLD_MARGIN=7

# Power recovery (flow/finish.tcl): the engine's final stage moves cells with setup slack to higher Vt
# while every corner keeps this margin, in ps. It is the largest setup loss that any engine endpoint
# showed in release 1.1 from the routing stage's estimate to extraction (17.9 ps, of 673 endpoints under
# 300 ps); from the engine alone to the flat tile, and from the flow's extraction to sign-off's, no
# endpoint lost any (runs/19). The top keeps its cells as repaired.
ENGINE_ENV += POWER_SETUP_MARGIN=17.9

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

# ENGINE VIEWS
# The top takes the routed engine's views: a placed engine's clock net is still unbuffered, and its
# Liberty view then gave a clock insertion delay of 23 ns. Each Liberty view and SPEF is written in a
# session with its corner alone, from the SDC without driving cells, so that neither corner nor driver
# leaks into the arcs. A view is published only when its content changes, so the tile restarts only
# where it must.
$(ENGINE)/views/cdpc_engine.lef $(ENGINE)/views/cdpc_engine_slow.lib $(ENGINE)/views/cdpc_engine_slow.spef &: \
		$(ENGINE)/6_final.odb flow/views.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/views.tcl,$(ENGINE_ENV) CORNERS=slow TIMING_VIEW=1 LEF=$(ENGINE)/views/cdpc_engine.lef \
		LIBERTY=$(ENGINE)/views/cdpc_engine_slow.lib SPEF=$(ENGINE)/views/cdpc_engine_slow.spef,4)

$(ENGINE)/views/cdpc_engine_%.lib: $(ENGINE)/6_final.odb flow/views.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/views.tcl,$(ENGINE_ENV) CORNERS=$* TIMING_VIEW=1 LIBERTY=$@ SPEF=$(@:.lib=.spef),4)

$(ENGINE)/cdpc_engine%: $(ENGINE)/views/cdpc_engine%
	@cmp -s $< $@ || cp $< $@

ENGINE_VIEWS = $(ENGINE)/cdpc_engine.lef $(ENGINE)/cdpc_engine_slow.lib $(ENGINE)/cdpc_engine_fast.lib
ENGINE_TYPICAL = $(ENGINE)/cdpc_engine_typical.lib
.SECONDARY: $(ENGINE)/views/cdpc_engine_fast.lib $(ENGINE)/views/cdpc_engine_typical.lib

# EARLY ENGINE VIEWS
# CI checks the top's constraints long before the engine is routed, against views of the placed
# engine. They are published only where no routed view exists yet, and the top's own stages still
# wait for the routed views, whose rule sees them as missing.
$(ENGINE)/early/cdpc_engine.lef $(ENGINE)/early/cdpc_engine_slow.lib &: $(ENGINE)/stitch.odb flow/abstract.tcl \
		flow/cdpc_engine.sdc
	$(call run_stage,flow/abstract.tcl,$(ENGINE_ENV) CORNERS=slow TIMING_VIEW=1 \
		LEF=$(ENGINE)/early/cdpc_engine.lef LIBERTY=$(ENGINE)/early/cdpc_engine_slow.lib,4)

$(ENGINE)/early/cdpc_engine_%.lib: $(ENGINE)/stitch.odb flow/abstract.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/abstract.tcl,$(ENGINE_ENV) CORNERS=$* TIMING_VIEW=1 LIBERTY=$@,4)

ENGINE_EARLY = $(patsubst $(ENGINE)/%,$(ENGINE)/early/%,$(ENGINE_VIEWS) $(ENGINE_TYPICAL))

$(TILE)/floorplan.odb: $(TILE)/synth.v $(ENGINE_VIEWS) flow/tile/floorplan.tcl flow/open.tcl
	$(call run_stage,flow/tile/floorplan.tcl,$(TILE_ENV),4)

$(TILE)/pdn.odb: $(TILE)/floorplan.odb flow/tile/pdn.tcl
	$(call run_stage,flow/tile/pdn.tcl,$(TILE_ENV),4)

$(TILE)/taps.odb: $(TILE)/pdn.odb flow/taps.tcl
	$(call run_stage,flow/taps.tcl,$(TILE_ENV),4)

$(TILE)/scan.odb: $(TILE)/taps.odb flow/scan.tcl
	$(call run_stage,flow/scan.tcl,$(TILE_ENV),4)

$(TILE)/place.odb: $(TILE)/scan.odb $(ENGINE_VIEWS) flow/place.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/place.tcl,$(TILE_ENV),4)

# Spare gates and scan flops for metal-only changes: a cluster at the read sequencer, one at the slip
# pin and small groups along the strip. The spare flops join the chains in the stitch stage.
$(TILE)/spares.odb: $(TILE)/place.odb flow/spares.tcl
	$(call run_stage,flow/spares.tcl,$(TILE_ENV) SPARE_REPORT=$(TILE)/reports/spares.rpt,4)

$(TILE)/reports/spares.rpt: $(TILE)/spares.odb
	@test -f $@

$(TILE)/stitch.odb: $(TILE)/spares.odb $(ENGINE)/reports/scan_chains.rpt flow/scan_stitch.tcl
	$(call run_stage,flow/scan_stitch.tcl,$(TILE_ENV) CHAIN_REPORT=$(TILE)/reports/scan_chains.rpt \
		ENGINE_CHAIN_REPORT=$(ENGINE)/reports/scan_chains.rpt,4)

$(TILE)/reports/place.rpt: $(TILE)/stitch.odb flow/report.tcl
	$(call run_report,$(TILE_ENV),4)

# CLOCK TREE AND ROUTING
# The tree starts from the stitched database; SRAM clock pins join the register tree after it is built.
$(ENGINE)/cts.odb: $(ENGINE)/stitch.odb flow/cts.tcl flow/figures.tcl flow/margins.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/cts.tcl,$(ENGINE_ENV),6)
	python3 scripts/vt_share.py $(@:.odb=.v)

# The router's result depends on its thread count, so each level's count is fixed here.
$(ENGINE)/route.odb: $(ENGINE)/cts.odb flow/route.tcl flow/figures.tcl flow/margins.tcl
	$(call run_stage,flow/route.tcl,$(ENGINE_ENV) ROUTE_THREADS=8,8)

$(TILE)/cts.odb: $(TILE)/stitch.odb $(ENGINE_VIEWS) flow/cts.tcl flow/figures.tcl flow/margins.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/cts.tcl,$(TILE_ENV),4)
	python3 scripts/vt_share.py $(@:.odb=.v)

$(TILE)/route.odb: $(TILE)/cts.odb flow/route.tcl flow/figures.tcl flow/margins.tcl
	$(call run_stage,flow/route.tcl,$(TILE_ENV) ROUTE_THREADS=12,12)

# FINAL DATABASE AND GDS
# Hold misses found once extracted are mended by LVT to RVT swaps, which move no wire; the final stage
# lists them and a session of their own makes them on the written database.
run_swaps = test ! -s $(@:.odb=.swaps) || INPUT=$@ openroad -no_splash -exit flow/swap.tcl \
	> $(@D)/logs/6_final_swaps.log 2>&1 || { tail -20 $(@D)/logs/6_final_swaps.log; exit 1; }

# The final database is the routed one with its DEF, netlist, SDC and SPEF beside it, and its slack
# from extracted parasitics. The platform's KLayout script merges the DEF with the kit's cell GDS, as
# ORFS does, and the fakeram and fakeregfile macros, which have no GDS, stay empty. Its technology file
# is made beside the DEF, since its LEF paths count from the DEF's folder and the GDS otherwise loses
# its vias with only a warning.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
run_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(@D)/klayout.lyt --reference-dir $(@D) --lef-files $(CELL_LEFS) $(2) \
	&& GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(<:.odb=.def) \
	-rd in_files="$(CELL_GDS) $(3)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	-rd tech_file=$(@D)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/$(basename $(@F))_gds.log 2>&1 \
	|| { tail -20 $(@D)/logs/$(basename $(@F))_gds.log; exit 1; }

$(ENGINE)/6_final.odb: $(ENGINE)/route.odb flow/finish.tcl flow/swap.tcl flow/figures.tcl
	$(call run_stage,flow/finish.tcl,$(ENGINE_ENV),6)
	$(call run_swaps)
	python3 scripts/vt_share.py $(@:.odb=.v)

$(ENGINE)/6_final.gds: $(ENGINE)/6_final.odb
	$(call run_gds,cdpc_engine,$(ENGINE_LEFS))

$(TILE)/6_final.odb: $(TILE)/route.odb flow/finish.tcl flow/swap.tcl flow/figures.tcl
	$(call run_stage,flow/finish.tcl,$(TILE_ENV),4)
	$(call run_swaps)
	python3 scripts/vt_share.py $(@:.odb=.v)

$(TILE)/6_final.gds: $(TILE)/6_final.odb $(ENGINE)/6_final.gds
	$(call run_gds,cdpc_tile,$(TILE_LEFS),$(ENGINE)/6_final.gds)

# Sign-off reads the synthesized netlist under the name that ORFS gives it.
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.v
	cp $< $@

# HAND-OFF VIEWS
# The engine's LEF, Liberty and SPEF are those that the top reads, above. The top's are written the
# same way, and each level's netlist and SDC come from its final database.
$(TILE)/views/cdpc_tile.lef $(TILE)/views/cdpc_tile_slow.lib $(TILE)/views/cdpc_tile_slow.spef &: \
		$(TILE)/6_final.odb flow/views.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/views.tcl,$(TILE_ENV) CORNERS=slow TIMING_VIEW=1 LEF=$(TILE)/views/cdpc_tile.lef \
		LIBERTY=$(TILE)/views/cdpc_tile_slow.lib SPEF=$(TILE)/views/cdpc_tile_slow.spef,4)

$(TILE)/views/cdpc_tile_%.lib: $(TILE)/6_final.odb flow/views.tcl flow/cdpc_tile.sdc $(ENGINE_TYPICAL)
	$(call run_stage,flow/views.tcl,$(TILE_ENV) CORNERS=$* TIMING_VIEW=1 LIBERTY=$@ SPEF=$(@:.lib=.spef),4)

$(ENGINE)/views/cdpc_engine.v $(ENGINE)/views/cdpc_engine.sdc: $(ENGINE)/6_final.odb
	mkdir -p $(@D) && cp $(<:.odb=$(suffix $@)) $@

# The final stage writes the netlist beside the database.
$(TILE)/6_final.v: $(TILE)/6_final.odb
	@test -f $@

$(TILE)/views/cdpc_tile.v $(TILE)/views/cdpc_tile.sdc: $(TILE)/6_final.odb
	mkdir -p $(@D) && cp $(<:.odb=$(suffix $@)) $@

# The integrator's SDC of each mode, written from the final database with scan_en and test_mode held.
$(ENGINE)/views/cdpc_engine_%.sdc: $(ENGINE)/6_final.odb flow/mode_sdc.tcl flow/cdpc_engine.sdc
	$(call run_stage,flow/mode_sdc.tcl,$(ENGINE_ENV) CORNERS=slow SIGNOFF_MODE=$*,1)

$(TILE)/views/cdpc_tile_%.sdc: $(TILE)/6_final.odb flow/mode_sdc.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/mode_sdc.tcl,$(TILE_ENV) CORNERS=slow SIGNOFF_MODE=$*,1)

ENGINE_HANDOFF = $(ENGINE_VIEWS) $(ENGINE_TYPICAL) $(ENGINE)/views/cdpc_engine_slow.spef \
	$(ENGINE)/views/cdpc_engine.v $(ENGINE)/views/cdpc_engine.sdc
TILE_HANDOFF = $(TILE)/views/cdpc_tile.lef $(TILE)/views/cdpc_tile_slow.lib $(TILE)/views/cdpc_tile_fast.lib \
	$(TILE)/views/cdpc_tile_slow.spef $(TILE)/views/cdpc_tile.v $(TILE)/views/cdpc_tile.sdc

# SIGN-OFF
# Every level is built to its GDS and judged, the engine first, since the top's levels check reads the
# engine's run; the engine's run overlaps the top's build. Each run's exit status is kept beside its
# folder, so that the top is judged even when the engine fails, and the project's own checks follow,
# those that read no sign-off run beside the top's. Run it as make -j 3 signoff: each job pins its own
# thread count, and three jobs keep the machine's 15 cores busy without oversubscribing them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs, after a change that moves their main
# figures; without it each run's record check holds the figures to that file.
ENGINE_VERDICT = $(BUILD)/signoff/cdpc_engine.status
TILE_VERDICT = $(BUILD)/signoff/cdpc_tile.status

$(ENGINE_VERDICT): $(ENGINE)/6_final.gds $(ENGINE)/1_synth.v $(ENGINE_HANDOFF) signoff/cdpc_engine.toml
	mkdir -p $(@D)
	signoff run signoff/cdpc_engine.toml -j 6 $(SIGNOFF_FLAGS); echo $$? > $@

$(TILE_VERDICT): $(ENGINE_VERDICT) $(TILE)/6_final.gds $(TILE)/1_synth.v $(TILE_HANDOFF) signoff/cdpc_tile.toml
	signoff run signoff/cdpc_tile.toml -j 10 $(SIGNOFF_FLAGS); echo $$? > $@

# Both revisions are signed off: the slip revision's run and checks follow the base's, and the hand-off
# sets of every level are checked complete.
signoff: $(ENGINE_VERDICT) $(TILE_VERDICT) $(ECO_VERDICT) checks eco-checks handoff
	@echo "signoff: cdpc_engine exit $$(cat $(ENGINE_VERDICT)), cdpc_tile exit $$(cat $(TILE_VERDICT)), cdpc_tile-eco exit $$(cat $(ECO_VERDICT)), project checks passed"
	test "$$(cat $(ENGINE_VERDICT))" = 0 -a "$$(cat $(TILE_VERDICT))" = 0 -a "$$(cat $(ECO_VERDICT))" = 0
	@# Exit 0 covers SIGNOFF OPEN as well as PASS, so each run's verdict is printed; only PASS is signed off.
	@for run in cdpc_engine cdpc_tile cdpc_tile-eco; do \
		python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("signoff:", r["name"], r["verdict"])' \
			$(BUILD)/signoff/$$run/report.json || exit 1; done

# SLIP REVISION (ECO)
# The slip revision is a metal-only change of the base's final top. The patches in eco/ are applied to
# a copy of rtl/ and tb/, and the copy's top is synthesized as the base's was. eco/patch.py derives
# the change from the base's final netlist and that netlist, mapped onto the spares' masters and
# proved, and the edit stage connects it on the base's spare cells. Only the touched nets are routed
# again; no cell is added, removed, moved or resized.
ECO ?= $(BUILD)/tile_eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_START ?= $(TILE)/6_final.odb
ECO_START_SYNTH ?= $(TILE)/synth.v
ECO_START_CHAINS ?= $(TILE)/reports/scan_chains.rpt
ECO_START_NETLIST ?= $(TILE)/6_final.v
ECO_START_SPARES ?= $(TILE)/reports/spares.rpt
ECO_START_SPEF ?= $(BUILD)/signoff/cdpc_tile/parasitics
ECO_ENGINE_GDS ?= $(ENGINE)/6_final.gds
# The tree exists only once its rule has run, so the file list is read in the recipe, not when make
# parses this file (a clean make found no files there).
ECO_RTL = $$(python3 flow/rtl_files.py cdpc_tile $(abspath $(ECO))/tree/rtl)

$(ECO)/tree.stamp: $(ECO_PATCHES) $(TILE_RTL) designs/cdpc_tile.json eco/design_json.py
	rm -rf $(ECO)/tree && mkdir -p $(ECO)/tree
	cp -r rtl tb $(ECO)/tree/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/tree < $$patch || exit 1; done
	python3 eco/design_json.py designs/cdpc_tile.json $(ECO)/tree $(ECO)/cdpc_tile-eco.json
	touch $@

$(ECO)/synth.v: $(ECO)/tree.stamp flow/tile/config.mk
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/tile/config.mk WORK_HOME=$(abspath $(ECO))/orfs \
		RTL_FILES="$(ECO_RTL)" NUM_CORES=4 clean_synth
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/tile/config.mk WORK_HOME=$(abspath $(ECO))/orfs \
		RTL_FILES="$(ECO_RTL)" NUM_CORES=4 $(abspath $(ECO))/$(call ORFS_NETLIST,cdpc_tile)
	cp $(ECO)/$(call ORFS_NETLIST,cdpc_tile) $@

$(ECO)/1_synth.v: $(ECO)/synth.v
	cp $< $@

# The patch: a select on the slip term at each changed next state or at a net shared by several,
# from take_q, take_enable and slip_q, with the patched function mapped onto the spares' masters.
# The Liberty files of every Vt give every base cell's function; the mapping uses the spares' RVT
# masters only.
$(ECO)/patch.tcl: $(ECO)/synth.v $(ECO_START_NETLIST) $(ECO_START_SYNTH) $(ECO_START_SPARES) eco/patch.py
	python3 eco/patch.py --base $(ECO_START_NETLIST) --base-synth $(ECO_START_SYNTH) --new $(ECO)/synth.v \
		--module read_sequencer --instance u_seq --select take_q take_enable slip_q --spares $(ECO_START_SPARES) \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*" \
		--output $@ > $(ECO)/patch.log || { tail -20 $(ECO)/patch.log; exit 1; }

# The start's parasitics come from the base top's sign-off run, which must have run first; it is an
# order-only prerequisite, so that a later run of the base alone does not redo the ECO. The edit
# stage leaves the touched nets without wires, and they are routed in a scratch session with every
# other wire held, on 12 threads as the base top's routing; under make -j 3 signoff only one-thread
# checks run beside it. The splice puts their wires into the patched database.
$(ECO)/patched.odb: $(ECO_START) $(ECO)/patch.tcl eco/spare_patch.tcl | $(TILE_VERDICT)
	$(call run_stage,eco/spare_patch.tcl,$(TILE_ENV) EDITS=$(ECO)/patch.tcl START_SPEF=$(ECO_START_SPEF) \
		START_CHAINS=$(ECO_START_CHAINS) CHAIN_REPORT=$(ECO)/reports/scan_chains.rpt \
		TOUCHED_NETS=$(ECO)/touched_nets.txt,4)

# The scratch session holds every other wire as routing obstructions. A held net in a router marker
# (one with a shape within 0.05 um of it), or one near a marker between routed nets that the router
# could not clear, joins the routed nets, and the scratch session runs again. The spliced design is
# checked once more by the router's checker, with every wire an ordinary one, and a held net in or
# near a marker that it finds joins the routed nets in the same way. At most six scratch sessions run
# in all.
ECO_ROUTE_ENV = $(STAGE_ENV) $(TILE_ENV) CONFLICTS=$(ECO)/conflicts.txt MARKER_DISTANCE_UM=1

# The scratch sessions take up to 26 GB and the splice's check up to 35 GB (release 1.3's trial, whose
# check region spans the sequencer's registers from 164 to 403 um), so under make -j 3 the stage waits
# for the base's checks and hand-off views, and nothing else of the make runs beside it.
$(ECO)/route.odb: $(ECO)/patched.odb eco/route_touched.tcl eco/splice_touched.tcl | checks $(ENGINE_HANDOFF) $(TILE_HANDOFF)
	mkdir -p $(@D)/logs $(@D)/reports
	rm -f $@ $(ECO)/touched.odb && cp $(ECO)/touched_nets.txt $(ECO)/routed_nets.txt
	for attempt in 1 2 3 4 5 6; do \
		rm -f $(ECO)/touched.odb $(ECO)/conflicts.txt; \
		$(ECO_ROUTE_ENV) DEF=$(ECO)/patched.def TOUCHED_NETS=$(ECO)/routed_nets.txt \
			HOLD_DISTANCE_UM=10 OBSTRUCTION_DISTANCE_UM=0.05 ROUTE_THREADS=12 ROUTE_ITERATIONS=8 \
			INPUT=$< OUTPUT=$(ECO)/touched.odb openroad -threads 12 -no_splash -exit eco/route_touched.tcl \
			> $(ECO)/logs/touched_$$attempt.log 2>&1 || { tail -20 $(ECO)/logs/touched_$$attempt.log; exit 1; }; \
		if test -f $(ECO)/touched.odb; then \
			$(ECO_ROUTE_ENV) ROUTES=$(ECO)/touched.odb TOUCHED_NETS=$(ECO)/routed_nets.txt CHECK_MARGIN_UM=2 \
				INPUT=$< OUTPUT=$@ openroad -threads 4 -no_splash -exit eco/splice_touched.tcl \
				> $(ECO)/logs/splice_$$attempt.log 2>&1 || { tail -20 $(ECO)/logs/splice_$$attempt.log; exit 1; }; \
		fi; \
		test -f $@ && break; \
		test -s $(ECO)/conflicts.txt || { echo "no held net to add after attempt $$attempt"; exit 1; }; \
		echo >> $(ECO)/routed_nets.txt && cat $(ECO)/conflicts.txt >> $(ECO)/routed_nets.txt; \
	done; \
	test -f $@ || { echo "markers against held nets after six attempts"; exit 1; }

# No Vt swap here: a swap changes a cell's master, which a metal-only change may not.
$(ECO)/6_final.odb: $(ECO)/route.odb flow/finish.tcl flow/figures.tcl
	$(call run_stage,flow/finish.tcl,$(TILE_ENV) VT_SWAPS=0,4)
	python3 scripts/vt_share.py $(@:.odb=.v)

$(ECO)/6_final.gds: $(ECO)/6_final.odb $(ECO_ENGINE_GDS)
	$(call run_gds,cdpc_tile,$(TILE_LEFS),$(ECO_ENGINE_GDS))

# Loop slack of the sequencer at SS, before and after, each from its final stage's own extraction.
$(ECO)/reports/loop.rpt: $(ECO)/6_final.odb eco/loop.tcl
	INPUT=$(ECO_START) SPEF=$(ECO_START:.odb=.spef) LABEL=base $(STAGE_ENV) $(TILE_ENV) CORNERS=slow \
		openroad -threads 4 -no_splash -exit eco/loop.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	INPUT=$< SPEF=$(<:.odb=.spef) LABEL=slip ECO_REPORT=$(ECO)/reports/eco.rpt $(STAGE_ENV) $(TILE_ENV) CORNERS=slow \
		openroad -threads 4 -no_splash -exit eco/loop.tcl >> $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

eco-tree: $(ECO)/tree.stamp

tile-eco: $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/1_synth.v $(ECO)/reports/loop.rpt

# Sign-off of the slip revision, after the base's.
ECO_VERDICT = $(BUILD)/signoff/cdpc_tile-eco.status

$(ECO_VERDICT): $(TILE_VERDICT) $(ECO)/6_final.gds $(ECO)/synth.v signoff/cdpc_tile-eco.toml
	signoff run signoff/cdpc_tile-eco.toml -D eco=$(ECO) -j 10 $(SIGNOFF_FLAGS); echo $$? > $@

# Hand-off views of the slip revision, written as the base top's.
$(ECO)/views/cdpc_tile.lef $(ECO)/views/cdpc_tile_slow.lib $(ECO)/views/cdpc_tile_slow.spef &: \
		$(ECO)/6_final.odb flow/views.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/views.tcl,$(TILE_ENV) CORNERS=slow TIMING_VIEW=1 LEF=$(ECO)/views/cdpc_tile.lef \
		LIBERTY=$(ECO)/views/cdpc_tile_slow.lib SPEF=$(ECO)/views/cdpc_tile_slow.spef,4)

$(ECO)/views/cdpc_tile_%.lib: $(ECO)/6_final.odb flow/views.tcl flow/cdpc_tile.sdc $(ENGINE_TYPICAL)
	$(call run_stage,flow/views.tcl,$(TILE_ENV) CORNERS=$* TIMING_VIEW=1 LIBERTY=$@ SPEF=$(@:.lib=.spef),4)

$(ECO)/views/cdpc_tile_%.sdc: $(ECO)/6_final.odb flow/mode_sdc.tcl flow/cdpc_tile.sdc
	$(call run_stage,flow/mode_sdc.tcl,$(TILE_ENV) CORNERS=slow SIGNOFF_MODE=$*,1)

$(ECO)/views/cdpc_tile.v: $(ECO)/6_final.odb
	mkdir -p $(@D) && cp $(<:.odb=.v) $@

# CHECKS OF THE SLIP REVISION
# Scan shift of every chain with the two new flops, four-state simulation with one slip, flat timing
# with the slip revision's top, the latency script on a run with eight slips (and on the base RTL under
# the same bench, where it must fail), the trace match with slip low and the SLVT share, and which of
# the windows that hold the ECO's cells the sign-off run's DRC sample checked.
ECO_OUT = $(BUILD)/signoff/cdpc_tile-eco
ECO_LATENCY_TEST = sl_eight

$(ECO)/reports/scan_shift.log: $(ECO)/6_final.odb $(ENGINE)/6_final.odb scripts/scan_shift.py
	python3 scripts/scan_shift.py --top cdpc_tile --chains $(ECO)/reports/scan_chains.rpt \
		--work $(ECO)/scan_shift $(ECO)/6_final.odb $(ENGINE)/6_final.odb > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO)/reports/latency_base_rtl.log: $(ECO)/tree.stamp eco/base_rtl_json.py scripts/latency.sh scripts/latency.py
	python3 eco/base_rtl_json.py designs/cdpc_tile.json $(ECO)/cdpc_tile-eco.json $(ECO)/base-rtl.json
	mkdir -p $(@D)
	! scripts/latency.sh --design $(ECO)/base-rtl.json --work $(ECO)/latency_base_rtl \
		--slip-test $(ECO_LATENCY_TEST) > $@.new 2>&1
	grep -q 'no single delay presents the model' $@.new
	mv $@.new $@

eco-checks: $(ECO)/reports/scan_shift.log $(ECO)/reports/latency_base_rtl.log $(ECO_VERDICT)
	scripts/fourstate.sh --work $(ECO)/fourstate --rtl $(ECO)/tree/rtl --slip
	scripts/flat_timing.sh --top-run $(ECO_OUT) --work $(ECO)/flat_timing
	scripts/latency.sh --design $(ECO)/cdpc_tile-eco.json --work $(ECO)/latency --slip-test $(ECO_LATENCY_TEST)
	WORK=$(ECO)/trace DESIGN=$(ECO)/cdpc_tile-eco.json scripts/trace_match.sh
	python3 scripts/vt_share.py --top cdpc_tile $(ECO)/6_final.v
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --drc $(ECO_OUT)/drc --def $(ECO)/6_final.def --cells $(ECO)/reports/eco.rpt
	@# The patch's proof, failing as it must on the patch with one select's data inputs swapped.
	! python3 eco/patch.py --base $(ECO_START_NETLIST) --base-synth $(ECO_START_SYNTH) --new $(ECO)/synth.v \
		--module read_sequencer --instance u_seq --select take_q take_enable slip_q --spares $(ECO_START_SPARES) \
		--liberty "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*" \
		--output $(ECO)/patch_broken.tcl --broken > $(ECO)/patch_broken.log
	grep -q "^patch: FAIL: the broken patch" $(ECO)/patch_broken.log

# HAND-OFF SETS
# Each level and revision: database, GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of
# each mode. The SPEF of a corner is written with its Liberty.
CORNER_NAMES = slow typical fast
MODE_NAMES = func shift
handoff_set = $(1)/6_final.odb $(1)/6_final.gds $(1)/views/$(2).lef $(1)/views/$(2).v \
	$(foreach corner,$(CORNER_NAMES),$(1)/views/$(2)_$(corner).lib) $(foreach mode,$(MODE_NAMES),$(1)/views/$(2)_$(mode).sdc)
HANDOFF_SETS = $(call handoff_set,$(ENGINE),cdpc_engine) $(call handoff_set,$(TILE),cdpc_tile) \
	$(call handoff_set,$(ECO),cdpc_tile)

# Every port delay of a mode SDC must name its reference pin, since the budgets count from the mean
# clock arrival at the port registers. A copy with two delays written from the clock pin must fail.
handoff: $(HANDOFF_SETS) scripts/sdc_reference.py tests/cases/mode_sdc_no_reference.sdc
	@for lib in $(filter %.lib,$(HANDOFF_SETS)); do test -s $${lib%.lib}.spef || { echo "handoff: no $${lib%.lib}.spef"; exit 1; }; done
	python3 scripts/sdc_reference.py $(filter %.sdc,$(HANDOFF_SETS))
	! python3 scripts/sdc_reference.py tests/cases/mode_sdc_no_reference.sdc > $(BUILD)/sdc_reference_bad.log
	grep -q "^FAIL .*: 2 port delays of 3 commands have no reference pin (take smp_x0\[0\])" $(BUILD)/sdc_reference_bad.log
	@echo "handoff: $(words $(HANDOFF_SETS)) files and $(words $(filter %.lib,$(HANDOFF_SETS))) SPEF files in place for cdpc_engine, cdpc_tile and cdpc_tile-eco, mode SDCs referenced"

# POWER BY CORNER
# The engine's power by group (clock network, registers, combinational, macros) and kind, its
# standard-cell leakage, cells and area by Vt, and at SS the cells by setup slack, at each corner with
# the workload's activity and the parasitics of its sign-off run (scripts/power_corners.tcl). The SRAM
# views are typical-only, so their share at SS and FF is an estimate and is kept out of the standard-cell
# leakage. An activity file that annotates no pin must stop the script.
ENGINE_OUT = $(BUILD)/signoff/cdpc_engine
corner_process = $(word 2,$(subst :, ,$(filter $(1):%,slow:SS typical:TT fast:FF)))
POWER_ENV = FLOW_DIR=flow SIGNOFF_MODE=func $(ENGINE_ENV) ACTIVITY=$(ENGINE_OUT)/activity/activity.tcl \
	PORTS=$(ENGINE_OUT)/power/ports.sdc

$(ENGINE)/reports/power_%.log: $(ENGINE_VERDICT) scripts/power_corners.tcl
	$(POWER_ENV) CORNERS=$* SPEF=$(ENGINE_OUT)/parasitics/$(call corner_process,$*).spef INPUT=$(ENGINE)/6_final.odb \
		openroad -threads 1 -no_splash -exit scripts/power_corners.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	grep -q '^power_corners: done' $@.new
	mv $@.new $@

$(BUILD)/power_bad.log: $(ENGINE_VERDICT) scripts/power_corners.tcl tests/cases/activity_none.tcl
	! $(POWER_ENV) ACTIVITY=tests/cases/activity_none.tcl CORNERS=typical SPEF=$(ENGINE_OUT)/parasitics/TT.spef \
		INPUT=$(ENGINE)/6_final.odb openroad -threads 1 -no_splash -exit scripts/power_corners.tcl > $@.new 2>&1
	grep -q 'activity annotates 0 of' $@.new
	mv $@.new $@

# The engine's standard-cell leakage at SS is held to half of release 1.1's, 1,052.83 uW by this script
# (runs/19), and release 1.1's own figures must fail that limit.
ENGINE_LEAKAGE_SS_UW = 526.4

power: $(foreach corner,slow typical fast,$(ENGINE)/reports/power_$(corner).log) $(BUILD)/power_bad.log
	@grep -h '^FIGURE \(power_.._total\|cell_leakage\|vt_\|cells_setup\)' $(filter %.log,$(filter-out $(BUILD)/power_bad.log,$^))
	python3 scripts/power_limit.py $(ENGINE)/reports/power_slow.log --figure cell_leakage_SS_uw --max $(ENGINE_LEAKAGE_SS_UW)
	! python3 scripts/power_limit.py tests/cases/power_slow_release_1.1.log --figure cell_leakage_SS_uw \
		--max $(ENGINE_LEAKAGE_SS_UW)

# PROJECT CHECKS
# Each runs on the final databases and the sign-off runs' netlists and parasitics, and each has a
# case that must fail. Under make signoff they wait for the runs that they read.
checks: scan-shift fourstate flat-timing pins power
	scripts/latency.sh
	scripts/trace_match.sh
	python3 scripts/vt_share.py --top cdpc_engine --max-pct 8 $(ENGINE)/6_final.v
	! python3 scripts/vt_share.py --top vt_share_over --max-pct 8 tests/cases/vt_share_over.v > /dev/null
	python3 scripts/vt_share.py --top cdpc_tile $(TILE)/6_final.v

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flat-timing: $(TILE_VERDICT)
endif

flat-timing:
	scripts/flat_timing.sh
	! scripts/flat_timing.sh --work $(BUILD)/flat_timing_bad --extra-uncertainty-ps 700 > $(BUILD)/flat_timing_bad.log
	grep -q 'FAIL, setup slack' $(BUILD)/flat_timing_bad.log

# PIN ORDER
# The integrator's pin order is generated from each level's final database and committed. A copy of
# the engine with one pin moved inside the die and one without a shape must stop the script.
PIN_ORDER = doc/pins/cdpc_engine.csv doc/pins/cdpc_tile.csv

doc/pins/cdpc_engine.csv: $(ENGINE)/6_final.odb scripts/pin_order.tcl
doc/pins/cdpc_tile.csv: $(TILE)/6_final.odb scripts/pin_order.tcl
$(PIN_ORDER):
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ openroad -threads 1 -no_splash -exit scripts/pin_order.tcl

$(BUILD)/pin_order_bad.log: $(ENGINE)/6_final.odb scripts/pin_order.tcl tests/cases/pin_order_bad.tcl
	INPUT=$< OUTPUT=$(BUILD)/pin_order_bad.odb openroad -threads 1 -no_splash -exit tests/cases/pin_order_bad.tcl > $@.new 2>&1
	! INPUT=$(BUILD)/pin_order_bad.odb OUTPUT=$(BUILD)/pin_order_bad.csv openroad -threads 1 -no_splash -exit scripts/pin_order.tcl >> $@.new 2>&1
	grep -q 'out_valid inside the die' $@.new
	grep -q 'cfg_bank has no placed pin shape' $@.new
	rm -f $(BUILD)/pin_order_bad.odb
	mv $@.new $@

pins: $(PIN_ORDER) $(BUILD)/pin_order_bad.log

# SCAN SHIFT AND FOUR-STATE SIMULATIONS
# Every chain is flushed in shift mode against its report. A copy with one flop bypassed must fail on
# its length, so the shift check is seen to catch a broken chain.
$(ENGINE)/reports/scan_shift.log: $(ENGINE)/6_final.odb scripts/scan_shift.py
	python3 scripts/scan_shift.py --top cdpc_engine --chains $(ENGINE)/reports/scan_chains.rpt \
		--work $(ENGINE)/scan_shift $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(TILE)/reports/scan_shift.log: $(TILE)/6_final.odb $(ENGINE)/6_final.odb scripts/scan_shift.py
	python3 scripts/scan_shift.py --top cdpc_tile --chains $(TILE)/reports/scan_chains.rpt \
		--work $(TILE)/scan_shift $(TILE)/6_final.odb $(ENGINE)/6_final.odb > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ENGINE)/reports/scan_shift_broken.log: $(ENGINE)/reports/scan_shift.log tests/cases/scan_break.py
	python3 tests/cases/scan_break.py $(ENGINE)/scan_shift/engine_6_final.v $(ENGINE)/scan_broken.v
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
engine-abstract: $(ENGINE_EARLY)
	@for view in $(notdir $^); do \
		test -e $(ENGINE)/views/$$view || test -e $(ENGINE)/$$view || cp $(ENGINE)/early/$$view $(ENGINE)/$$view; \
	done
engine-cts: $(ENGINE)/cts.odb
engine-route: $(ENGINE)/route.odb
engine-final: $(ENGINE)/6_final.odb $(ENGINE)/6_final.gds $(ENGINE)/1_synth.v
engine-views: $(ENGINE_HANDOFF)
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-taps: $(TILE)/taps.odb
tile-scan: $(TILE)/scan.odb
tile-place: $(TILE)/stitch.odb $(TILE)/reports/place.rpt
tile-spares: $(TILE)/spares.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/1_synth.v
tile-views: $(TILE_HANDOFF)

# Other work shares the level folders, so only the flow's own outputs go.
FLOW_OUTPUTS = orfs logs reports views early rtl.sum synth.v *.odb *.v 6_final.* klayout.lyt cdpc_engine.lef \
	cdpc_engine_*.lib

clean-engine:
	cd $(ENGINE) && rm -rf $(FLOW_OUTPUTS)

clean-tile:
	cd $(TILE) && rm -rf $(FLOW_OUTPUTS)

# BUMPS
# The top's feed points for the IR check are generated from its power grid and committed.
bumps: $(TILE)/pdn.odb scripts/bumps.tcl
	INPUT=$< OUTPUT=signoff/cdpc_tile.bumps.toml openroad -no_splash -exit scripts/bumps.tcl

# Layout pictures for a run record (make pictures RUN=09), from each level's GDS. The Python must
# have the klayout module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
pictures: $(ENGINE)/6_final.gds $(TILE)/6_final.gds $(TILE)/reports/spares.rpt scripts/layout_picture.py
	test -n "$(RUN)"
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --width 300 $(ENGINE)/6_final.gds runs/img/engine_final_$(RUN).png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(TILE)/6_final.gds runs/img/tile_final_$(RUN).png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --spares $(TILE)/reports/spares.rpt --mark 4 \
		$(TILE)/6_final.gds runs/img/tile_spares_$(RUN).png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --spares $(TILE)/reports/spares.rpt --mark 1 --width 600 \
		--box $(ECO_WINDOW) $(TILE)/6_final.gds runs/img/tile_spares_window_$(RUN).png

# The slip revision's top, a window around the read sequencer with the M1 shapes that differ from
# the base's (the ECO's added and removed cells show as clusters; the scattered shapes are the
# rerouted nets' M1 pin access), and the whole die's M2 to M7 shapes that differ from the base's (the
# wires that the ECO changed; about two and a half minutes).
ECO_WINDOW = 250,0,330,30
eco-pictures: $(ECO)/6_final.gds $(TILE)/6_final.gds scripts/layout_picture.py
	test -n "$(RUN)"
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(ECO)/6_final.gds runs/img/tile_eco_final_$(RUN).png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --width 600 --box $(ECO_WINDOW) --layers 19 \
		--diff $(TILE)/6_final.gds $(ECO)/6_final.gds runs/img/tile_eco_diff_$(RUN).png
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --layers 20,30,40,50,60,70 \
		--diff $(TILE)/6_final.gds $(ECO)/6_final.gds runs/img/tile_eco_wires_$(RUN).png
