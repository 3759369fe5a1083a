# Always-on top: tile views, synthesis, floorplan, power grid, pins, bumps and placement

top_settings := flow/top/settings.tcl
top_env := SETTINGS=$(top_settings) OUT_DIR=build/fbc_top
top_logs := build/fbc_top/logs
# Detailed routing of the top takes most of its run: 2 h 20 min at 8 threads
# on top-route-10, with 22.6 GB at its peak, and 2 h 25 min at 12 threads in
# release-3. Nothing else runs beside it, so its stages are pinned to 14 of
# the machine's 15 cores.
TOP_ROUTE_THREADS ?= 14
top_route_backend := openroad -no_init -exit -threads $(TOP_ROUTE_THREADS)
top_rtl := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fbc_top.json)
# The flow reads the functional constraints alone; the other modes are sign-off's
top_common := $(top_settings) flow/constraints/fbc_top_func.sdc
top_own := $(top_common) $(foreach file,floorplan.tcl pdn.tcl pins.py bumps.py global_place.tcl scan_stitch.py \
  detail_place.tcl spine.tcl,flow/top/$(file))
tile_views := build/fbc_tile/views
FBC_TOP_EARLY ?= build/fbc_top/1_synth.v

.PHONY: fbc_tile-views fbc_top-synth fbc_top-floorplan fbc_top-pdn fbc_top-pins fbc_top-place \
  fbc_top-early fbc_top-function
fbc_tile-views: $(tile_views)/fbc_tile.lef
fbc_top-synth: build/fbc_top/1_synth.v
fbc_top-floorplan: build/fbc_top/2_2_scan.odb
fbc_top-pdn: build/fbc_top/2_3_pdn.odb
fbc_top-pins: build/fbc_top/2_4_pins.odb
fbc_top-place: build/fbc_top/3_place.odb build/fbc_top/3_place.png

# Synthesis with the tile and the SRAMs as black boxes from their Liberty. Only the
# tile's pins enter synthesis and the floorplan, so those stages follow its abstract,
# and its timing views enter at the clock tree. The design file lists the bench runs
# too, so synthesis follows the RTL files that it names rather than the file itself.
tile_timing := $(tile_views)/fbc_tile_SS.lib $(tile_views)/fbc_tile_FF.lib
build/fbc_top/synth.stamp: $(tile_views)/fbc_tile.lef build/kit/fakeregfile_128x64.lib FORCE
	@$(PYTHON) flow/stamp.py $@ flow/synth.tcl flow/top/synth.tcl flow/kit.tcl flow/unit_cells.py $(top_settings) \
	  $(top_rtl) $(tile_views)/fbc_tile.lef

build/fbc_top/1_synth.v: build/fbc_top/synth.stamp
	@mkdir -p $(top_logs)
	$(top_env) RTL_FILES="$(filter-out rtl/fbc_tile.sv,$(top_rtl))" $(YOSYS) -l $(top_logs)/1_synth.log -c flow/top/synth.tcl
	$(PYTHON) flow/unit_cells.py build/fbc_top/1_synth_hier.json fbc_top | tee build/fbc_top/cells_per_unit.txt

# Floorplan and scan flops, power grid, then pins between the straps
build/fbc_top/floorplan.stamp: build/fbc_top/1_synth.v FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/scan_swap.py flow/kit.tcl flow/load.tcl $(top_own) $(tile_views)/fbc_tile.lef

build/fbc_top/2_2_scan.odb: build/fbc_top/floorplan.stamp
	$(top_env) $(OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(top_logs)/2_1_floorplan.log
	$(top_env) $(OPENROAD_PYTHON) flow/scan_swap.py 2>&1 | tee $(top_logs)/2_2_scan.log

build/fbc_top/2_3_pdn.odb: build/fbc_top/2_2_scan.odb
	$(top_env) $(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(top_logs)/2_3_pdn.log

build/fbc_top/2_4_pins.odb: build/fbc_top/2_3_pdn.odb
	$(OPENROAD_PYTHON) flow/top/pins.py $< $@ flow/top/south_pin_order.txt 2>&1 | tee $(top_logs)/2_4_pins.log
	$(top_env) $(OPENROAD_PYTHON) flow/top/bumps.py $< flow/top/bumps.csv flow/top/power_sources.toml 2>&1 \
	  | tee $(top_logs)/2_5_bumps.log

# Placement: global, scan chains by clock domain, repair and detailed placement
build/fbc_top/3_place.odb: build/fbc_top/2_4_pins.odb
	$(top_env) $(OPENROAD) flow/top/global_place.tcl 2>&1 | tee $(top_logs)/3_1_global.log
	$(top_env) $(OPENROAD_PYTHON) flow/top/scan_stitch.py 2>&1 | tee $(top_logs)/3_2_scan.log
	$(top_env) $(OPENROAD) flow/top/detail_place.tcl 2>&1 | tee $(top_logs)/3_3_detail.log

build/fbc_top/3_place.png: build/fbc_top/3_place.odb
	QT_QPA_PLATFORM=offscreen $(top_env) openroad -no_init -gui -exit flow/top/image.tcl 2>&1 | tee $(top_logs)/3_4_image.log

# Sign-off on sources, and on the synthesized or placed top
fbc_top-function:
	$(SIGNOFF) run signoff/fbc_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/fbc_top_function

fbc_top-early: $(FBC_TOP_EARLY)
	$(SIGNOFF) run signoff/fbc_top.toml -j 4 --early $< --out build/ci/fbc_top_early

# Clock tree, routing, fill and the final views
.PHONY: fbc_top-cts fbc_top-route fbc_top-eco fbc_top-final fbc_top-gds fbc_top-signoff
fbc_top-cts: build/fbc_top/4_cts.odb
fbc_top-route: build/fbc_top/5_route.odb
fbc_top-eco: build/fbc_top/5_4_eco.odb
fbc_top-final: build/fbc_top/6_final.odb
fbc_top-gds: build/fbc_top/6_final.gds

build/fbc_top/cts.stamp: build/fbc_top/3_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/kit.tcl flow/load.tcl flow/top/cts.tcl flow/top/balance.tcl flow/top/spine.tcl flow/top/tile_clocks.tcl flow/top/timing_fixes.tcl $(top_common) $(tile_timing)

build/fbc_top/4_cts.odb: build/fbc_top/cts.stamp
	$(top_env) $(OPENROAD_BACKEND) flow/top/cts.tcl 2>&1 | tee $(top_logs)/4_cts.log

build/fbc_top/route.stamp: build/fbc_top/4_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/kit.tcl flow/load.tcl flow/top/route.tcl flow/top/spine.tcl flow/top/tile_clocks.tcl flow/top/timing_fixes.tcl $(top_common) $(tile_timing)

build/fbc_top/5_route.odb: build/fbc_top/route.stamp
	$(top_env) $(top_route_backend) flow/top/route.tcl 2>&1 | tee $(top_logs)/5_route.log

# Extract the routed top in a session of its own, repair on the extracted
# wires, then route the changed nets again with every other wire held
build/fbc_top/eco.stamp: build/fbc_top/5_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/kit.tcl flow/load.tcl flow/top/extract.tcl flow/top/eco.tcl flow/top/eco_route.tcl flow/top/eco_route.sh \
	  flow/top/held_wires.tcl flow/top/eco_fixes.tcl flow/top/clock_eco.tcl flow/top/spine.tcl flow/top/timing_fixes.tcl $(top_common) $(tile_timing)

build/fbc_top/5_3_eco.odb: build/fbc_top/eco.stamp
	$(top_env) $(OPENROAD_BACKEND) flow/top/extract.tcl 2>&1 | tee $(top_logs)/5_3_extract.log
	ECO_IN=5_route ECO_OUT=5_3_eco $(top_env) $(top_route_backend) flow/top/eco.tcl 2>&1 | tee $(top_logs)/5_3_eco.log
	bash flow/top/eco_route.sh 5_route 5_3_eco $(TOP_ROUTE_THREADS)

# A second pass of the same stage on the first pass's routed and extracted
# result, where its routed changes miss setup or hold at zero or an
# electrical limit; otherwise the first pass's database goes on as it is
build/fbc_top/eco2.stamp: build/fbc_top/5_3_eco.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< build/fbc_top/5_3_eco_result.txt flow/kit.tcl flow/load.tcl flow/top/eco.tcl \
	  flow/top/eco_route.tcl flow/top/eco_route.sh flow/top/held_wires.tcl flow/top/eco_fixes.tcl flow/top/clock_eco.tcl flow/top/spine.tcl \
	  flow/top/timing_fixes.tcl $(top_common) $(tile_timing)

build/fbc_top/5_4_eco.odb: build/fbc_top/eco2.stamp
	@result=$$(cat build/fbc_top/5_3_eco_result.txt); echo "eco: first pass $$result the margins"; \
	if [ "$$result" = met ]; then \
	  cp build/fbc_top/5_3_eco.odb $@; \
	elif [ "$$result" = missed ]; then \
	  ECO_IN=5_3_eco ECO_OUT=5_4_eco $(top_env) $(top_route_backend) flow/top/eco.tcl 2>&1 | tee $(top_logs)/5_4_eco.log && \
	  bash flow/top/eco_route.sh 5_3_eco 5_4_eco $(TOP_ROUTE_THREADS); \
	else \
	  echo "eco: no result of the first pass"; exit 1; \
	fi

build/fbc_top/final.stamp: build/fbc_top/5_4_eco.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/kit.tcl flow/load.tcl flow/top/final.tcl $(top_common) $(tile_timing)

build/fbc_top/6_final.odb: build/fbc_top/final.stamp
	$(top_env) $(OPENROAD_BACKEND) flow/top/final.tcl 2>&1 | tee $(top_logs)/6_final.log

# Stream the top with the tile's own GDS and the SRAMs as black boxes
top_sram_lefs := $(foreach master,fakeregfile_128x64 fakeram_256x128 fakeram7_64x21,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

build/fbc_top/gds.stamp: build/fbc_top/6_final.odb build/fbc_tile/6_final.gds FORCE
	@$(PYTHON) flow/stamp.py $@ $< build/fbc_top/6_final.def build/fbc_tile/6_final.gds $(tile_views)/fbc_tile.lef \
	  flow/gds.py flow/layout_image.py

build/fbc_top/6_final.gds: build/fbc_top/gds.stamp
	$(KLAYOUT_PYTHON) flow/gds.py build/fbc_top/6_final.def $@ R L SL \
	  --macro $(tile_views)/fbc_tile.lef build/fbc_tile/6_final.gds \
	  $(foreach lef,$(top_sram_lefs),--black-box $(lef)) 2>&1 | tee $(top_logs)/6_gds.log
	$(KLAYOUT_PYTHON) flow/layout_image.py $@ build/fbc_top/6_final.png 1400

# Whole sign-off of the routed top, after the tile's own
fbc_top-signoff: build/fbc_top/6_final.gds
	$(SIGNOFF) run signoff/fbc_top.toml -j $(BACKEND_THREADS) $(SIGNOFF_ARGS)
