# Bugleweed-FBC

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PYTHON ?= python3
YOSYS := YOSYS_MAX_THREADS=4 yosys -q
OPENROAD := openroad -no_init -exit -threads 4
OPENROAD_PYTHON := openroad -no_init -python -exit -threads 4
BACKEND_THREADS ?= 8
OPENROAD_BACKEND := openroad -no_init -exit -threads $(BACKEND_THREADS)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
SIGNOFF ?= signoff
# --record for a release run, which renews runs/signoff.csv
SIGNOFF_ARGS ?=

# Add ",mutants" to a level's landing run once its bench passes
MUTANTS ?=
fbc_tile_mutants ?= ,mutants

all: fbc_tile-place

FORCE:
.PHONY: FORCE all kit ci

# SRAM Liberty without internal power, read by the flow and sign-off
kit: build/kit/fakeregfile_128x64.lib

build/kit/kit.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ scripts/sram_liberty.py

build/kit/fakeregfile_128x64.lib: build/kit/kit.stamp
	$(PYTHON) scripts/sram_liberty.py build/kit

# Stages of one level: name, settings, design file
define level
$(1)_rtl := $$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(3))
$(1)_pins := $$(shell sed -n 's/^set pin_script //p' $(2))
$(1)_own := $$(filter-out %.txt,$$(wildcard $$(dir $(2))*)) $$(wildcard flow/constraints/$(1)_*.sdc)
$(1)_vt := $$(shell sed -n 's/^set synth_vt {\(.*\)}/\1/p' $(2))
$(1)_env := SETTINGS=$(2) OUT_DIR=build/$(1)
$(1)_early ?= build/$(1)/3_place.odb
$(1)_mutants ?= $(MUTANTS)
$(1)_logs := build/$(1)/logs

build/$(1)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $$@ flow/synth.tcl flow/kit.tcl flow/unit_cells.py $(2) $(3) $$($(1)_rtl)

build/$(1)/1_synth.v: build/$(1)/synth.stamp
	@mkdir -p $$($(1)_logs)
	$$($(1)_env) RTL_FILES="$$($(1)_rtl)" $(YOSYS) -l $$($(1)_logs)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/unit_cells.py build/$(1)/1_synth_hier.json $(1) | tee build/$(1)/cells_per_unit.txt

build/$(1)/floorplan.stamp: build/$(1)/1_synth.v FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/floorplan.tcl flow/scan_swap.py flow/kit.tcl $$($(1)_own)

build/$(1)/2_3_pins.odb: build/$(1)/floorplan.stamp
	@mkdir -p $$($(1)_logs)
	$$($(1)_env) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $$($(1)_logs)/2_1_floorplan.log
	$$($(1)_env) $(OPENROAD_PYTHON) flow/scan_swap.py 2>&1 | tee $$($(1)_logs)/2_2_scan.log
	$$($(1)_env) $(OPENROAD_PYTHON) $$($(1)_pins) 2>&1 | tee $$($(1)_logs)/2_3_pins.log

build/$(1)/pdn.stamp: build/$(1)/2_3_pins.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/pdn.tcl flow/load.tcl flow/kit.tcl $$($(1)_own)

build/$(1)/2_4_pdn.odb: build/$(1)/pdn.stamp
	$$($(1)_env) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $$($(1)_logs)/2_4_pdn.log

build/$(1)/place.stamp: build/$(1)/2_4_pdn.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/global_place.tcl flow/scan_stitch.py flow/detail_place.tcl \
	  flow/load.tcl flow/kit.tcl $$($(1)_own)

build/$(1)/3_place.odb: build/$(1)/place.stamp
	$$($(1)_env) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $$($(1)_logs)/3_1_global.log
	$$($(1)_env) $(OPENROAD_PYTHON) flow/scan_stitch.py 2>&1 | tee $$($(1)_logs)/3_2_scan.log
	$$($(1)_env) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $$($(1)_logs)/3_3_detail.log

build/$(1)/cts.stamp: build/$(1)/3_place.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/cts.tcl flow/load.tcl flow/kit.tcl $$($(1)_own)

build/$(1)/4_cts.odb: build/$(1)/cts.stamp
	$$($(1)_env) $(OPENROAD_BACKEND) flow/cts.tcl 2>&1 | tee $$($(1)_logs)/4_cts.log

build/$(1)/route.stamp: build/$(1)/4_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/route.tcl flow/load.tcl flow/kit.tcl $$($(1)_own)

build/$(1)/5_route.odb: build/$(1)/route.stamp
	$$($(1)_env) $(OPENROAD_BACKEND) flow/route.tcl 2>&1 | tee $$($(1)_logs)/5_route.log

# Fill, then the database, DEF, netlist and SPEF together
build/$(1)/final.stamp: build/$(1)/5_route.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< flow/final.tcl flow/load.tcl flow/kit.tcl $$($(1)_own)

build/$(1)/6_final.odb: build/$(1)/final.stamp
	$$($(1)_env) $(OPENROAD_BACKEND) flow/final.tcl 2>&1 | tee $$($(1)_logs)/6_final.log

# Stream the cells' own layout into the routed DEF, and draw it
build/$(1)/gds.stamp: build/$(1)/6_final.odb FORCE
	@$(PYTHON) flow/stamp.py $$@ $$< build/$(1)/6_final.def flow/gds.py flow/layout_image.py

build/$(1)/6_final.gds: build/$(1)/gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py build/$(1)/6_final.def $$@ $$($(1)_vt) 2>&1 | tee $$($(1)_logs)/6_gds.log
	$(KLAYOUT_PYTHON) flow/layout_image.py $$@ build/$(1)/6_final.png 900

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-check $(1)-slvt $(1)-early $(1)-function
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-signoff
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_3_pins.odb
$(1)-pdn: build/$(1)/2_4_pdn.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/6_final.gds

# Floorplan and scan targets, and the SLVT share
$(1)-check: build/$(1)/3_place.odb
	$$($(1)_env) $(OPENROAD_PYTHON) scripts/check_floorplan.py $$< signoff/$(1).limits.toml

$(1)-slvt: build/$(1)/3_place.odb
	$(OPENROAD_PYTHON) scripts/slvt_share.py $$<

# Sign-off on sources, and on the placed or synthesized level
$(1)-function:
	$(SIGNOFF) run signoff/$(1).toml -j 4 --only lock,design,bench,coverage$$($(1)_mutants) --out build/ci/$(1)_function

$(1)-early: $$($(1)_early)
	$(SIGNOFF) run signoff/$(1).toml -j 4 --early $$< --out build/ci/$(1)_early

# Whole sign-off on the routed level
$(1)-signoff: build/$(1)/6_final.gds
	$(SIGNOFF) run signoff/$(1).toml -j $(BACKEND_THREADS) $(SIGNOFF_ARGS)
endef

$(eval $(call level,fbc_tile,flow/tile/settings.tcl,designs/fbc_tile.json))

# The top's own stages and settings
-include flow/top.mk

# Tile views from the routed tile, one corner a session. This recipe takes
# the place of the top's, which reads the placed tile. CI passes the placed
# database, and its views then rest on placement estimates.
fbc_tile_views_odb ?= build/fbc_tile/6_final.odb
fbc_tile_views_spef := $(if $(filter %/6_final.odb,$(fbc_tile_views_odb)),build/fbc_tile/6_final.spef)
fbc_tile_views_env := SETTINGS=flow/tile/settings.tcl VIEW_ODB=$(fbc_tile_views_odb) \
  VIEW_SPEF=$(fbc_tile_views_spef) VIEW_DIR=build/fbc_tile/views

build/fbc_tile/views_source.stamp: $(fbc_tile_views_odb) FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(fbc_tile_views_spef) flow/tile_views.tcl flow/kit.tcl flow/tile/settings.tcl \
	  flow/constraints/fbc_tile_func.sdc

build/fbc_tile/views/fbc_tile.lef: build/fbc_tile/views_source.stamp
	@mkdir -p build/fbc_tile/views build/fbc_tile/logs
	CORNER=SS $(fbc_tile_views_env) $(OPENROAD_BACKEND) flow/tile_views.tcl 2>&1 | tee build/fbc_tile/logs/7_views_SS.log
	CORNER=TT $(fbc_tile_views_env) $(OPENROAD_BACKEND) flow/tile_views.tcl 2>&1 | tee build/fbc_tile/logs/7_views_TT.log
	CORNER=FF $(fbc_tile_views_env) $(OPENROAD_BACKEND) flow/tile_views.tcl 2>&1 | tee build/fbc_tile/logs/7_views_FF.log

# Landing checks, counted step by step. The top reads the placed tile's
# views here, so that CI needs no routing.
CI_VARS ?= fbc_tile_views_odb=build/fbc_tile/3_place.odb
CI_STEPS ?= model-test power-sim fbc_tile-function fbc_top-function fbc_top-crossing \
  fbc_tile-synth fbc_tile-floorplan fbc_tile-pdn fbc_tile-place \
  fbc_tile-check fbc_tile-slvt fbc_tile-early fbc_top-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step $(CI_VARS); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The register-crossing race with the bench's checks inside fbc_reg_cdc on.
# Sign-off builds the bench without them, since the netlists that it also
# runs on lose those names.
.PHONY: fbc_top-crossing
fbc_top-crossing:
	BENCH_BUILD=build/bench/top_crossing BENCH_DEFINES=-DFBC_TB_INTERNAL_CHECKS bash scripts/run_bench.sh top regrace
	@grep -q "accesses watched inside the crossing" "build/bench/top_crossing/test=regrace,seed=11.log" || \
	  { echo "fbc_top-crossing: the checks inside the crossing did not run"; exit 1; }

# Reference model: unit tests in CI, Murphi models outside it
.PHONY: model model-test power-sim
model-test:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider model

model:
	bash model/run_murphi.sh

# Four-state power simulation of the top in Icarus
power-sim:
	bash scripts/power_sim.sh

# Four-state power simulation on the final netlists of both levels, two runs side by side
.PHONY: power-sim-netlist
power-sim-netlist: build/fbc_tile/6_final.odb build/fbc_top/6_final.odb
	bash scripts/power_sim.sh --netlist --jobs 2

# Hand-off views of both levels: GDS, abstracts, timing views at SS, TT and FF,
# netlists, parasitics, constraints of every mode, power intent, bump map with
# its feed points, and pin orders. The kit has one extraction rule set, so each
# level has one SPEF, which serves every corner.
handoff := build/handoff
handoff_work := $(handoff)/work
handoff_corners := SS TT FF
handoff_modes := func sleep shift
handoff_levels := fbc_tile fbc_top
handoff_files := $(foreach level,$(handoff_levels),$(addprefix $(handoff)/$(level)/$(level), \
  .gds .lef .v .spef .upf _pin_order.txt $(foreach corner,$(handoff_corners),_$(corner).lib) \
  $(foreach mode,$(handoff_modes),_$(mode).sdc))) $(handoff)/fbc_top/fbc_top_bumps.csv \
  $(handoff)/fbc_top/fbc_top_bump_feeds.toml

.PHONY: handoff fbc_top-channels
handoff: $(handoff_files)
	@for file in $^; do printf 'handoff: %12d bytes  %s\n' $$(stat -c %s $$file) $$file; done

# Copy one view: hand-off name, source, and the stage that writes the source
# where that is another file
define handoff_copy
$(handoff)/$(1): $(or $(3),$(2))
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# The final stage writes the netlist and parasitics beside its database, and
# the tile's views stage every corner beside the abstract
$(foreach level,$(handoff_levels),$(eval build/$(level)/6_final.v build/$(level)/6_final.spef: build/$(level)/6_final.odb ;))
$(foreach corner,$(handoff_corners),build/fbc_tile/views/fbc_tile_$(corner).lib): build/fbc_tile/views/fbc_tile.lef ;

# Copy the layout, netlist, parasitics, constraints and power intent of each level
$(foreach level,$(handoff_levels), \
  $(eval $(call handoff_copy,$(level)/$(level).gds,build/$(level)/6_final.gds)) \
  $(eval $(call handoff_copy,$(level)/$(level).v,build/$(level)/6_final.v,build/$(level)/6_final.odb)) \
  $(eval $(call handoff_copy,$(level)/$(level).spef,build/$(level)/6_final.spef,build/$(level)/6_final.odb)) \
  $(eval $(call handoff_copy,$(level)/$(level).upf,upf/$(level).upf)) \
  $(foreach mode,$(handoff_modes),$(eval $(call handoff_copy,$(level)/$(level)_$(mode).sdc,flow/constraints/$(level)_$(mode).sdc))))

# Copy the tile's abstract and timing views, written from the routed tile
$(eval $(call handoff_copy,fbc_tile/fbc_tile.lef,build/fbc_tile/views/fbc_tile.lef))
$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_copy,fbc_tile/fbc_tile_$(corner).lib,build/fbc_tile/views/fbc_tile_$(corner).lib)))

# Copy the bump map and the IR feed points under each bump
$(eval $(call handoff_copy,fbc_top/fbc_top_bumps.csv,flow/top/bumps.csv))
$(eval $(call handoff_copy,fbc_top/fbc_top_bump_feeds.toml,flow/top/power_sources.toml))

# Write the top's timing views, one corner a session, and its abstract with the
# slow view
top_handoff_env := SETTINGS=flow/top/settings.tcl VIEW_ODB=build/fbc_top/6_final.odb \
  VIEW_SPEF=build/fbc_top/6_final.spef VIEW_DIR=$(handoff)/fbc_top VIEW_WORK=$(handoff_work)

$(handoff)/fbc_top/fbc_top_%.lib: build/fbc_top/6_final.odb build/fbc_top/6_final.spef \
  build/fbc_tile/views/fbc_tile_%.lib build/kit/fakeregfile_128x64.lib flow/top/views.tcl flow/kit.tcl \
  flow/load.tcl flow/top/settings.tcl flow/constraints/fbc_top_func.sdc
	@mkdir -p $(@D) $(handoff_work)
	CORNER=$* $(top_handoff_env) $(OPENROAD_BACKEND) flow/top/views.tcl 2>&1 | tee $(handoff_work)/fbc_top_views_$*.log

$(handoff)/fbc_top/fbc_top.lef: $(handoff)/fbc_top/fbc_top_SS.lib ;

# Write both pin orders from the routed databases, held to the committed orders
$(handoff)/fbc_tile/fbc_tile_pin_order.txt: build/fbc_tile/6_final.odb flow/tile/pin_order.txt scripts/pin_orders.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/pin_orders.py $< tile $@

$(handoff)/fbc_top/fbc_top_pin_order.txt: build/fbc_top/6_final.odb flow/top/south_pin_order.txt \
  flow/tile/pin_order.txt scripts/pin_orders.py
	@mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/pin_orders.py $< top $@

# Channel width and emptiness between the tiles
fbc_top-channels: build/fbc_top/6_final.odb
	$(OPENROAD_PYTHON) scripts/check_channels.py $<

# Scan shift through every chain of the final netlists, in Verilator and in
# four-state Icarus (about 25 minutes, most of it the top in Icarus)
.PHONY: scan-shift
scan-shift: build/fbc_tile/6_final.odb build/fbc_top/6_final.odb
	bash scripts/scan_shift.sh all

# Flat timing of the top with every tile in place, in each mode at SS and FF,
# and clock arrival at the port registers of both levels together
.PHONY: flat-timing clock-skew
flat-timing: build/fbc_tile/6_final.odb build/fbc_top/6_final.odb build/kit/fakeregfile_128x64.lib
	@mkdir -p build/flat_timing
	bash scripts/flat_timing.sh 2>&1 | tee build/flat_timing/flat_timing.log

clock-skew: build/fbc_tile/6_final.odb build/fbc_top/6_final.odb build/kit/fakeregfile_128x64.lib
	@mkdir -p build/flat_timing
	bash scripts/clock_skew.sh 2>&1 | tee build/flat_timing/clock_skew.log

# Power intent against the final databases of both levels and the bump map
.PHONY: upf-check
upf-check: build/fbc_tile/6_final.odb build/fbc_top/6_final.odb upf/fbc_top.upf upf/fbc_tile.upf flow/top/bumps.csv
	$(OPENROAD_PYTHON) scripts/check_upf.py

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. It takes hours, runs outside CI, and goes on past
# a failed step so that every failure is seen. Nothing that reads the top runs
# after the top's GDS step fails, since two such steps side by side had each
# started the failed stage again in one build folder. The tile's sign-off runs
# beside the top's flow, and the top's sign-off beside the own checks, once
# every database that they share is built.
SIGNOFF_CHECKS ?= scan-shift flat-timing clock-skew fbc_top-channels upf-check handoff power-sim power-sim-netlist
signoff_steps := build/signoff_steps

.PHONY: signoff signoff-checks fbc_tile-views
fbc_tile-views: build/fbc_tile/views/fbc_tile.lef

signoff:
	@rm -rf $(signoff_steps) && mkdir -p $(signoff_steps)
	@$(MAKE) --no-print-directory signoff-step-fbc_tile-gds signoff-step-fbc_tile-views
	@$(MAKE) --no-print-directory -j2 signoff-step-fbc_tile-signoff signoff-step-fbc_top-gds
	@if grep -q passed $(signoff_steps)/fbc_top-gds; then \
	  $(MAKE) --no-print-directory -j2 signoff-step-fbc_top-signoff signoff-checks; \
	else \
	  for step in fbc_top-signoff $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$step not run, since the top's GDS step failed" | tee $(signoff_steps)/$$step; \
	  done; \
	fi
	@passed=$$(grep -l passed $(signoff_steps)/* | wc -l); failed=$$(grep -L passed $(signoff_steps)/* | wc -l); \
	cat $(signoff_steps)/*; echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-checks:
	@for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory signoff-step-$$step; \
	done

# Run one step, and note its result and time for the summary
signoff-step-%:
	@echo "signoff: $* started at $$(date -u +%H:%M)"; \
	start=$$SECONDS; \
	if $(MAKE) --no-print-directory $*; then \
	  echo "signoff: $* passed in $$((SECONDS - start)) s" | tee $(signoff_steps)/$*; \
	else \
	  echo "signoff: $* FAILED after $$((SECONDS - start)) s" | tee $(signoff_steps)/$*; \
	fi
