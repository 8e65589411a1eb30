# Top flow: synthesis to GDS of csl_top, and its signoff

SHELL := /bin/bash
THREADS ?= 4
export THREADS
SIGNOFF_OUT ?= build/signoff-runs
TOP_DIR := build/csl_top
TOP_OPENROAD := openroad -no_init -exit
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/csl_top_func.sdc constraints/csl_top_shift.sdc constraints/csl_top_common.sdc
TOP_LOAD := flow/lib.tcl flow/load.tcl flow/top/views.tcl
TOP_KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The tile is a black box with the tile flow's views
TILE_LEF ?= build/csl_tile/csl_tile.lef
TILE_LIB_SLOW ?= build/csl_tile/csl_tile_ss.lib
TILE_LIB_FAST ?= build/csl_tile/csl_tile_ff.lib
TILE_LIB_TYPICAL ?= build/csl_tile/csl_tile_tt.lib
export TILE_LEF TILE_LIB_SLOW TILE_LIB_FAST
TOP_TILE_VIEWS = $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST)

# Each stage rebuilds when the content of its inputs changes. Its .sha file
# lists their checksums and is rewritten only when one of them differs.
define top_checksum
	@mkdir -p $(TOP_DIR)/logs
	@sha256sum $(filter-out top-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step with its log and its time, and keep its exit status through tee
define top_run
	@echo "== $(1)"
	@mkdir -p $(TOP_DIR)/logs
	@start=$$(date +%s); \
	{ $(2) 2>&1; echo $$? > $(TOP_DIR)/logs/$(1).status; } | tee $(TOP_DIR)/logs/$(1).log; \
	echo "== $(1) took $$(($$(date +%s) - start)) s"; \
	exit $$(cat $(TOP_DIR)/logs/$(1).status)
endef

.PHONY: top-always top-synth top-floorplan top-pdn top-place top-ci top-ci-floorplan top-ci-chains top-clean \
  top-scan top-cts top-groute top-route top-eco top-final top-gds top-views top-macro-views top-bumps top-drop-estimate flat top-port-skew top-vt top-scan-sim top-checks top-signoff

# Synthesis, the tile and the macros as black boxes
TOP_MACRO_LIBERTY = $(TOP_KIT_LIBERTY)/fakeram7_64x256.lib $(TOP_KIT_LIBERTY)/fakeram_32x46.lib $(TILE_LIB_SLOW)
$(TOP_DIR)/1_synth.sha: $(TOP_RTL) flow/synth.tcl flow/lib.tcl $(TOP_SDC) $(TILE_LIB_SLOW) top-always
	$(top_checksum)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sha
	$(call top_run,1_synth,LEVEL=csl_top MACRO_LIBERTY="$(TOP_MACRO_LIBERTY)" yosys -c flow/synth.tcl)
top-synth: $(TOP_DIR)/1_synth.v

# Floorplan: tiles, banks, list macros, rows, taps and pins
$(TOP_DIR)/2_floorplan.sha: $(TOP_DIR)/1_synth.v flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.sha
	$(call top_run,2_floorplan,$(TOP_OPENROAD) flow/top/floorplan.tcl)
top-floorplan: $(TOP_DIR)/2_floorplan.odb

# Power grid
$(TOP_DIR)/3_pdn.sha: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl flow/top/grid.tcl $(TOP_LOAD) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.sha
	$(call top_run,3_pdn,$(TOP_OPENROAD) flow/top/pdn.tcl)
top-pdn: $(TOP_DIR)/3_pdn.odb

# Global placement, repair and legalisation
$(TOP_DIR)/4_place.sha: $(TOP_DIR)/3_pdn.odb flow/top/place.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.sha
	$(call top_run,4_place,$(TOP_OPENROAD) flow/top/place.tcl)
top-place: $(TOP_DIR)/4_place.odb

# Continuous integration: the floorplan targets on the placed top, and the
# chain targets, the tiles' chains included, once scan has stitched it
top-ci: top-ci-floorplan top-ci-chains
top-ci-floorplan: top-place
	$(call top_run,check_floorplan,$(TOP_OPENROAD) scripts/check_floorplan_top.tcl)
top-ci-chains: top-scan scripts/check_scan_chains.tcl
	$(call top_run,check_chains,LEVEL=csl_top $(TOP_OPENROAD) scripts/check_scan_chains.tcl)

# Scan flops and eight chains, stitched by location
TOP_STAGE := $(TOP_LOAD) flow/top/stage.tcl
$(TOP_DIR)/5_scan.sha: $(TOP_DIR)/4_place.odb flow/top/scan.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/5_scan.odb $(TOP_DIR)/5_scan.v &: $(TOP_DIR)/5_scan.sha
	$(call top_run,5_scan,$(TOP_OPENROAD) flow/top/scan.tcl)
top-scan: $(TOP_DIR)/5_scan.odb

# Clock tree balanced to the tiles' insertion delay, then timing repair at both corners
$(TOP_DIR)/6_cts.sha: $(TOP_DIR)/5_scan.odb flow/top/cts.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/6_cts.sha
	$(call top_run,6_cts,$(TOP_OPENROAD) flow/top/cts.tcl)
top-cts: $(TOP_DIR)/6_cts.odb

# Global route, which stops on any overflow, and the congestion picture over the bank groups
$(TOP_DIR)/7_groute.sha: $(TOP_DIR)/6_cts.odb flow/top/groute.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/7_groute.odb: $(TOP_DIR)/7_groute.sha
	$(call top_run,7_groute,$(TOP_OPENROAD) flow/top/groute.tcl)
$(TOP_DIR)/7_congestion.sha: $(TOP_DIR)/7_groute.odb flow/top/congestion.tcl $(TOP_LOAD) top-always
	$(top_checksum)
$(TOP_DIR)/reports/groute_congestion.png: $(TOP_DIR)/7_congestion.sha
	$(call top_run,7_congestion,QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/top/congestion.tcl)
top-groute: $(TOP_DIR)/7_groute.odb $(TOP_DIR)/reports/groute_congestion.png

# Detailed route, capped at TOP_ROUTE_ITERATIONS passes of the router after
# the first. Passes 7 and 8 of the top ended after 30 with 18 and 17
# violations; one run sat at 16 from its seventh pass to its forty-second.
TOP_ROUTE_ITERATIONS ?= 30
$(TOP_DIR)/8_route.sha: $(TOP_DIR)/7_groute.odb flow/top/route.tcl $(TOP_STAGE) top-always
	@mkdir -p $(TOP_DIR)/logs
	@{ sha256sum $(filter-out top-always,$^); echo "ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_route.sha
	$(call top_run,8_route,ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(TOP_OPENROAD) flow/top/route.tcl)
top-route: top-groute $(TOP_DIR)/8_route.odb

# Timing ECO on the routed top: repair on the extracted wires, then route
# the changed nets and what the route stage left, capped as that stage is.
# It is not yet in the chain to the final database, which the first signoff
# run of the top read straight from the route.
$(TOP_DIR)/9_eco.sha: $(TOP_DIR)/8_route.odb flow/top/eco_extract.tcl flow/top/eco.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	@mkdir -p $(TOP_DIR)/logs
	@{ sha256sum $(filter-out top-always,$^); echo "ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_DIR)/9_eco.odb: $(TOP_DIR)/9_eco.sha
	$(call top_run,9_eco,$(TOP_OPENROAD) flow/top/eco_extract.tcl && ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(TOP_OPENROAD) flow/top/eco.tcl)
top-eco: $(TOP_DIR)/9_eco.odb

# Fill, the final database, DEF, netlist and parasitics
$(TOP_DIR)/final.sha: $(TOP_DIR)/8_route.odb flow/top/finish.tcl $(TOP_STAGE) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.sha
	$(call top_run,10_final,$(TOP_OPENROAD) flow/top/finish.tcl)
top-final: $(TOP_DIR)/final.odb

# GDS streamed from the DEF with the kit's cells and the tile's own GDS. The
# macros ship no layout and stay empty cells, which signoff takes as black boxes.
TILE_GDS ?= build/csl_tile/final.gds
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEF = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT)/lef/fakeram7_64x256.lef $(TOP_KIT)/lef/fakeram_32x46.lef \
  $(TILE_LEF)
TOP_GDS_CELLS = $(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(TOP_DIR)/11_gds.sha: $(TOP_DIR)/final.def flow/top/gds.py $(TILE_GDS) $(TOP_GDS_LEF) $(TOP_GDS_CELLS) top-always
	$(top_checksum)
$(TOP_DIR)/final.gds: $(TOP_DIR)/11_gds.sha
	$(call top_run,11_gds,$(PYTHON_EXE) flow/top/gds.py --top csl_top --lef $(TOP_GDS_LEF) \
	  --cells $(TOP_GDS_CELLS) --block csl_tile $(TILE_GDS) \
	  --black-box fakeram7_64x256 --black-box fakeram_32x46 $(TOP_DIR)/final.def $@)
top-gds: $(TOP_DIR)/final.gds

# Views for the chip: abstract LEF and one Liberty view a corner, each
# corner in its own run, from the routed top. TOP_VIEWS_FROM=place writes
# them from the placed top, to try the step before routing.
TOP_VIEWS_FROM ?= final
ifeq ($(TOP_VIEWS_FROM),place)
TOP_VIEW_INPUTS = $(TOP_DIR)/4_place.odb
else
TOP_VIEW_INPUTS = $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
endif
TOP_VIEW_RUN = VIEW_SOURCE=$(TOP_VIEWS_FROM) $(TOP_OPENROAD) flow/top/abstract.tcl
$(TOP_DIR)/views.sha: $(TOP_VIEW_INPUTS) flow/top/abstract.tcl $(TOP_LOAD) $(TOP_SDC) $(TOP_TILE_VIEWS) top-always
	$(top_checksum)
$(TOP_DIR)/csl_top_ss.lib $(TOP_DIR)/csl_top.lef &: $(TOP_DIR)/views.sha
	$(call top_run,12_views_slow,CORNER=slow $(TOP_VIEW_RUN))
$(TOP_DIR)/csl_top_ff.lib: $(TOP_DIR)/views.sha
	$(call top_run,12_views_fast,CORNER=fast $(TOP_VIEW_RUN))
top-views: $(TOP_DIR)/csl_top.lef $(TOP_DIR)/csl_top_ss.lib $(TOP_DIR)/csl_top_ff.lib

# Macro views for the power analysis, without the power that the limits already give
MACRO_VIEWS := build/macro_views
TOP_MACRO_VIEWS := $(MACRO_VIEWS)/fakeram7_64x256.lib $(MACRO_VIEWS)/fakeram_32x46.lib
TOP_KIT_MACRO_LIBERTY := $(TOP_KIT_LIBERTY)/fakeram7_64x256.lib $(TOP_KIT_LIBERTY)/fakeram_32x46.lib
$(MACRO_VIEWS)/views.sha: scripts/strip_macro_power.py $(TOP_KIT_MACRO_LIBERTY) top-always
	@mkdir -p $(MACRO_VIEWS)
	@sha256sum $(filter-out top-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_MACRO_VIEWS) &: $(MACRO_VIEWS)/views.sha
	$(call top_run,macro_views,python3 scripts/strip_macro_power.py --out $(MACRO_VIEWS) $(TOP_KIT_MACRO_LIBERTY))
top-macro-views: $(TOP_MACRO_VIEWS)

# The early signoff run times the top with the power views named in its configuration
early-top: $(TOP_MACRO_VIEWS)

# Static drop estimate of the present grid definition on the cells of an
# earlier placed or routed top, each tile at its signoff run's power:
# make top-drop-estimate ODB=... SDC=... TAG=...
TILE_REPORT ?= $(SIGNOFF_OUT)/tile-full/report.json
top-drop-estimate:
	$(call top_run,drop_estimate,ODB=$(ODB) SDC=$(SDC) TAG=$(TAG) KEEP_GRID=$(KEEP_GRID) SPLIT_PINS=$(SPLIT_PINS) \
	  TILE_REPORT=$(TILE_REPORT) $(TOP_OPENROAD) scripts/grid_drop_estimate.tcl)

# Supply bumps as signoff's power sources, from the final grid
$(TOP_DIR)/bumps.sha: $(TOP_DIR)/final.odb scripts/bump_sources.tcl flow/top/views.tcl top-always
	$(top_checksum)
signoff/csl_top.bumps.toml: $(TOP_DIR)/bumps.sha
	$(call top_run,bumps,$(TOP_OPENROAD) scripts/bump_sources.tcl)
top-bumps: signoff/csl_top.bumps.toml

# The project's own checks on the whole die, from both levels' netlists and
# parasitics. Each corner runs in a session of its own, because clock
# latencies mix when several corners are loaded.
TILE_NETLIST ?= build/csl_tile/final.v
TILE_SPEF ?= build/csl_tile/final.spef
TILE_ODB ?= build/csl_tile/final.odb
FLAT_INPUTS = $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TILE_NETLIST) $(TILE_SPEF) scripts/flat_design.tcl \
  constraints/csl_top_func.sdc constraints/csl_top_common.sdc
FLAT_RUN = TOP_DIR=$(TOP_DIR) TILE_DIR=$(dir $(TILE_NETLIST)) sta -no_init -threads $(THREADS) -exit

# Run a flat script at the slow and the fast corner, and fail if either fails
define top_flat_corners
	@mkdir -p $(TOP_DIR)/logs
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner $(FLAT_RUN) $(2) 2>&1 | tee $(TOP_DIR)/logs/$(1)_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status
endef

# Flat setup and hold across the hierarchy
flat: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call top_flat_corners,flat,scripts/flat_timing.tcl)

# Clock arrival at the port registers and in the tiles, then the SLVT share
# and utilisation of the top and of the whole die
top-port-skew: $(FLAT_INPUTS) scripts/port_skew.tcl
	$(call top_flat_corners,port_skew,scripts/port_skew.tcl)
top-vt: $(TOP_DIR)/final.odb $(TILE_ODB) scripts/check_vt.tcl
	$(call top_run,check_vt,LEVEL=csl_top ODB=$(TOP_DIR)/final.odb TILE_ODB=$(TILE_ODB) $(TOP_OPENROAD) scripts/check_vt.tcl)

# A shift through every top and tile chain of the scanned and the final
# netlist, with the tile's final netlist inside
top-scan-sim: $(TOP_DIR)/5_scan.v $(TOP_DIR)/final.v $(TILE_NETLIST) scripts/scan_shift_sim.py
	$(call top_run,scan_shift_scan,python3 scripts/scan_shift_sim.py --top csl_top --tile $(TILE_NETLIST) \
	  --work $(TOP_DIR)/scan_sim/scan $(TOP_DIR)/5_scan.v)
	$(call top_run,scan_shift_final,python3 scripts/scan_shift_sim.py --top csl_top --tile $(TILE_NETLIST) \
	  --work $(TOP_DIR)/scan_sim/final $(TOP_DIR)/final.v)
top-checks:
	@status=0; \
	$(MAKE) top-scan-sim || status=1; \
	$(MAKE) top-port-skew || status=1; \
	$(MAKE) top-vt || status=1; \
	exit $$status

# Signoff of the routed top, then the project's own checks
top-signoff: top-gds top-macro-views top-bumps block-power
	@status=0; \
	signoff run signoff/csl_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top-full || status=1; \
	$(MAKE) flat || status=1; \
	$(MAKE) top-checks || status=1; \
	exit $$status

top-clean:
	rm -rf $(TOP_DIR)
