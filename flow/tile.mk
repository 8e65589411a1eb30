# Tile flow: synthesis to GDS, the tile's views for the top, and its signoff

THREADS ?= 4
export THREADS
TILE_DIR := build/csl_tile
TILE_OPENROAD := openroad -no_init -exit
TILE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/csl_tile_func.sdc constraints/csl_tile_common.sdc
TILE_LOAD := flow/lib.tcl flow/load.tcl

# Each stage rebuilds when the content of its inputs changes. Its .sha file
# lists their checksums and is rewritten only when one of them differs.
define tile_checksum
	@mkdir -p $(TILE_DIR)/logs
	@sha256sum $(filter-out tile-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step with its log and its time, and keep its exit status through tee
define tile_run
	@echo "== $(1)"
	@start=$$(date +%s); \
	{ $(2) 2>&1; echo $$? > $(TILE_DIR)/logs/$(1).status; } | tee $(TILE_DIR)/logs/$(1).log; \
	echo "== $(1) took $$(($$(date +%s) - start)) s"; \
	exit $$(cat $(TILE_DIR)/logs/$(1).status)
endef

.PHONY: tile-always tile-synth tile-floorplan tile-pdn tile-place tile-abstract tile-ci tile-ci-floorplan tile-ci-chains tile-clean \
  tile-scan tile-cts tile-groute tile-route tile-eco tile-mend tile-final tile-gds tile-views tile-scan-sim tile-checks tile-signoff

# Synthesis
$(TILE_DIR)/1_synth.sha: $(TILE_RTL) flow/synth.tcl flow/lib.tcl $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.sha
	$(call tile_run,1_synth,LEVEL=csl_tile yosys -c flow/synth.tcl)
tile-synth: $(TILE_DIR)/1_synth.v

# Floorplan: size, rows, taps and pins
$(TILE_DIR)/2_floorplan.sha: $(TILE_DIR)/1_synth.v flow/tile/floorplan.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.sha
	$(call tile_run,2_floorplan,$(TILE_OPENROAD) flow/tile/floorplan.tcl)
tile-floorplan: $(TILE_DIR)/2_floorplan.odb

# Power grid
$(TILE_DIR)/3_pdn.sha: $(TILE_DIR)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.sha
	$(call tile_run,3_pdn,$(TILE_OPENROAD) flow/tile/pdn.tcl)
tile-pdn: $(TILE_DIR)/3_pdn.odb

# Global placement, repair and legalisation
$(TILE_DIR)/4_place.sha: $(TILE_DIR)/3_pdn.odb flow/tile/place.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.sha
	$(call tile_run,4_place,$(TILE_OPENROAD) flow/tile/place.tcl)
tile-place: $(TILE_DIR)/4_place.odb

# Scan flops and 16 chains, stitched by location
$(TILE_DIR)/5_scan.sha: $(TILE_DIR)/4_place.odb flow/tile/scan.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/5_scan.odb $(TILE_DIR)/5_scan.v &: $(TILE_DIR)/5_scan.sha
	$(call tile_run,5_scan,$(TILE_OPENROAD) flow/tile/scan.tcl)
tile-scan: $(TILE_DIR)/5_scan.odb

# Clock tree, then timing repair at both corners
$(TILE_DIR)/6_cts.sha: $(TILE_DIR)/5_scan.odb flow/tile/cts.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/6_cts.odb: $(TILE_DIR)/6_cts.sha
	$(call tile_run,6_cts,$(TILE_OPENROAD) flow/tile/cts.tcl)
tile-cts: $(TILE_DIR)/6_cts.odb

# Global route, which stops on any overflow, and its congestion picture
$(TILE_DIR)/7_groute.sha: $(TILE_DIR)/6_cts.odb flow/tile/groute.tcl flow/tile/mend_hold.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/7_groute.odb: $(TILE_DIR)/7_groute.sha
	$(call tile_run,7_groute,$(TILE_OPENROAD) flow/tile/groute.tcl)
$(TILE_DIR)/reports/groute_congestion.png: $(TILE_DIR)/7_groute.odb flow/tile/congestion.tcl
	$(call tile_run,7_congestion,QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/tile/congestion.tcl)
tile-groute: $(TILE_DIR)/7_groute.odb $(TILE_DIR)/reports/groute_congestion.png

# Detailed route, ending after pass TILE_ROUTE_ITERATIONS of the router
# (counted from 0; 64 is the router's own limit). The first pass takes 40 to
# 50 minutes and a peak of over 30 GB, so the tile routes alone.
TILE_ROUTE_ITERATIONS ?= 64
$(TILE_DIR)/8_route.sha: $(TILE_DIR)/7_groute.odb flow/tile/route.tcl flow/tile/route_resume.tcl flow/tile/route_stage.sh $(TILE_LOAD) $(TILE_SDC) tile-always
	@mkdir -p $(TILE_DIR)/logs
	@{ sha256sum $(filter-out tile-always,$^); echo "ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TILE_DIR)/8_route.odb: $(TILE_DIR)/8_route.sha
	$(call tile_run,8_route,ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) flow/tile/route_stage.sh)
tile-route: tile-groute $(TILE_DIR)/8_route.odb

# Timing ECO on the routed tile: setup, then hold with margin, and the
# changed cells legalised with their nets' wires removed. The ECO's route
# then routes them and repairs what the detailed route left, stepped from
# the first row of the router's schedule, bounded by ROUTE_MINUTES if set.
$(TILE_DIR)/9_eco_cells.sha: $(TILE_DIR)/8_route.odb flow/tile/eco_extract.tcl flow/tile/eco.tcl flow/tile/mend_hold.tcl \
  $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/9_eco_cells.odb: $(TILE_DIR)/9_eco_cells.sha
	$(call tile_run,9_eco_cells,$(TILE_OPENROAD) flow/tile/eco_extract.tcl && $(TILE_OPENROAD) flow/tile/eco.tcl)
$(TILE_DIR)/9_eco.sha: $(TILE_DIR)/9_eco_cells.odb flow/tile/route.tcl flow/tile/route_resume.tcl flow/tile/route_stage.sh $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/9_eco.odb: $(TILE_DIR)/9_eco.sha
	$(call tile_run,9_eco_route,ROUTE_STAGE=eco flow/tile/route_stage.sh)
tile-eco: $(TILE_DIR)/9_eco.odb

# The routed database that the final tile comes from: the detailed route
# (TILE_ECO=0, the default while the ECO's route does not converge) or the
# ECO's route (TILE_ECO=1), with the router's report of its violations.
# TILE_MEND=1 puts the route mending below between that database and fill.
TILE_ECO ?= 0
TILE_MEND ?= 0
ifeq ($(TILE_ECO),1)
TILE_ROUTED = $(TILE_DIR)/9_eco.odb
TILE_ROUTED_REPORT = $(TILE_DIR)/reports/eco_drc.rpt
else
TILE_ROUTED = $(TILE_DIR)/8_route.odb
TILE_ROUTED_REPORT = $(TILE_DIR)/reports/route_drc.rpt
endif
ifeq ($(TILE_MEND),1)
TILE_FINISH_SOURCE = $(TILE_DIR)/10_mend.odb
else
TILE_FINISH_SOURCE = $(TILE_ROUTED)
endif

# Route mending: the nets that the router's last violations name, and those
# within MEND_MARGIN um of them, are rerouted with every other wire held
# (flow/tile/mend.py); the router's checker then reads the mended windows
# (flow/tile/mend_check.tcl). The stage fails if either finds a violation.
MEND_MARGIN ?= 0.5
MEND_ITERATIONS ?= 20
$(TILE_DIR)/10_mend.sha: $(TILE_ROUTED) flow/tile/mend.py flow/tile/mend_check.tcl tile-always
	@mkdir -p $(TILE_DIR)/logs
	@{ sha256sum $(filter-out tile-always,$^); echo "MEND_MARGIN=$(MEND_MARGIN) MEND_ITERATIONS=$(MEND_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TILE_DIR)/10_mend.odb: $(TILE_DIR)/10_mend.sha
	$(call tile_run,10_mend,MEND_IN=$(TILE_ROUTED) MEND_REPORT=$(TILE_ROUTED_REPORT) MEND_OUT=$(TILE_DIR)/10_mend_open.odb \
	  MEND_WINDOWS=$(TILE_DIR)/reports/mend_windows.txt MEND_MARGIN=$(MEND_MARGIN) MEND_ITERATIONS=$(MEND_ITERATIONS) \
	  openroad -python -exit flow/tile/mend.py && \
	  MEND_ODB=$(TILE_DIR)/10_mend_open.odb MEND_WINDOWS=$(TILE_DIR)/reports/mend_windows.txt \
	  MEND_CHECK_REPORT=$(TILE_DIR)/reports/mend_check.rpt $(TILE_OPENROAD) flow/tile/mend_check.tcl && \
	  mv $(TILE_DIR)/10_mend_open.odb $@)
tile-mend: $(TILE_DIR)/10_mend.odb

# Fill, the final database, DEF, netlist and parasitics
$(TILE_DIR)/final.sha: $(TILE_FINISH_SOURCE) flow/tile/finish.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef &: $(TILE_DIR)/final.sha
	$(call tile_run,10_final,FINISH_SOURCE=$(TILE_FINISH_SOURCE) $(TILE_OPENROAD) flow/tile/finish.tcl)
tile-final: $(TILE_DIR)/final.odb

# GDS streamed from the DEF with the kit's cell layouts
TILE_KIT = $(FLOW_HOME)/platforms/asap7
TILE_GDS_LEF = $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(TILE_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TILE_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TILE_GDS_CELLS = $(TILE_KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(TILE_KIT)/gds/asap7sc7p5t_28_L_220121a.gds
$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def flow/tile/gds.py
	$(call tile_run,11_gds,$(PYTHON_EXE) flow/tile/gds.py $(TILE_DIR)/final.def $@ --top csl_tile \
	  --lef $(TILE_GDS_LEF) --cells $(TILE_GDS_CELLS))
tile-gds: $(TILE_DIR)/final.gds

# Views for the top: abstract LEF and one Liberty view a corner, each
# corner in its own run, from the routed tile. The landing checks (make ci)
# take them from the tile's power grid stage, so that the top's stages run
# beside the tile's placement; TILE_VIEWS_FROM=place takes the placed tile.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
TILE_VIEWS_FROM ?= pdn
endif
TILE_VIEWS_FROM ?= final
ifeq ($(TILE_VIEWS_FROM),place)
TILE_VIEW_INPUTS = $(TILE_DIR)/4_place.odb
else ifeq ($(TILE_VIEWS_FROM),pdn)
TILE_VIEW_INPUTS = $(TILE_DIR)/3_pdn.odb
else
TILE_VIEW_INPUTS = $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef
endif
TILE_VIEW_RUN = VIEW_SOURCE=$(TILE_VIEWS_FROM) $(TILE_OPENROAD) flow/tile/abstract.tcl
$(TILE_DIR)/views.sha: $(TILE_VIEW_INPUTS) flow/tile/abstract.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/csl_tile_ss.lib $(TILE_DIR)/csl_tile.lef &: $(TILE_DIR)/views.sha
	$(call tile_run,11_views_slow,CORNER=slow $(TILE_VIEW_RUN))
$(TILE_DIR)/csl_tile_tt.lib: $(TILE_DIR)/views.sha
	$(call tile_run,11_views_typical,CORNER=typical $(TILE_VIEW_RUN))
$(TILE_DIR)/csl_tile_ff.lib: $(TILE_DIR)/views.sha
	$(call tile_run,11_views_fast,CORNER=fast $(TILE_VIEW_RUN))
tile-views: $(TILE_DIR)/csl_tile.lef $(TILE_DIR)/csl_tile_ss.lib $(TILE_DIR)/csl_tile_tt.lib $(TILE_DIR)/csl_tile_ff.lib
tile-abstract: tile-views

# The project's own checks: a shift through every chain of the scanned and
# the final netlist, the share of SLVT cells and the utilisation
tile-scan-sim: $(TILE_DIR)/5_scan.v $(TILE_DIR)/final.v scripts/scan_shift_sim.py
	$(call tile_run,scan_shift_scan,python3 scripts/scan_shift_sim.py --work $(TILE_DIR)/scan_sim/scan $(TILE_DIR)/5_scan.v)
	$(call tile_run,scan_shift_final,python3 scripts/scan_shift_sim.py --work $(TILE_DIR)/scan_sim/final $(TILE_DIR)/final.v)
tile-checks: tile-scan-sim $(TILE_DIR)/final.odb scripts/check_vt.tcl
	$(call tile_run,check_vt,LEVEL=csl_tile ODB=$(TILE_DIR)/final.odb $(TILE_OPENROAD) scripts/check_vt.tcl)

# Signoff of the routed tile, then the project's own checks
tile-signoff: tile-gds tile-views
	@status=0; \
	signoff run signoff/csl_tile.toml -j $(THREADS) --out $(SIGNOFF_OUT)/tile-full || status=1; \
	$(MAKE) tile-checks || status=1; \
	exit $$status

# Continuous integration: the floorplan targets on the placed tile, and
# the chain targets once scan has stitched it
tile-ci: tile-ci-floorplan tile-ci-chains
tile-ci-floorplan: tile-place
	$(call tile_run,check_floorplan,$(TILE_OPENROAD) scripts/check_floorplan_tile.tcl)
tile-ci-chains: tile-scan scripts/check_scan_chains.tcl
	$(call tile_run,check_chains,LEVEL=csl_tile $(TILE_OPENROAD) scripts/check_scan_chains.tcl)

tile-clean:
	rm -rf $(TILE_DIR)
