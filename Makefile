# Greenfinch-CSL build
SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
export THREADS

include flow/tile.mk
include flow/top.mk
include flow/handoff.mk

SIGNOFF_OUT := build/signoff-runs

.PHONY: help ci ci-flow bench-tile bench-top early-tile early-top floorplan-check model signoff

help:
	@echo "make ci          checks run on every landing (see README)"
	@echo "make signoff     every level from RTL to GDS, then signoff and the project's own scripts"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make model       the tile cycle model that sized the wave storage"
	@echo "make formal      proofs for mutants that the benches cannot catch"

# function checks at both levels
bench-tile:
	signoff run signoff/csl_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/tile-function

bench-top:
	signoff run signoff/csl_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/top-function

# constraints and taps before routing
early-tile: tile-place
	signoff run signoff/csl_tile.toml --early build/csl_tile/4_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/tile-early

early-top: top-place
	signoff run signoff/csl_top.toml --early build/csl_top/4_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/top-early

model:
	python3 model/tile_cycle_model.py

# every level from RTL to GDS, then signoff and the project's own checks.
# A failing level does not stop the next one; the target fails at the end.
signoff:
	@status=0; \
	$(MAKE) tile-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) reset-x || status=1; \
	exit $$status

# Proofs for mutants that no test can tell apart (outside CI). Each task
# takes the facts of those before it as given, so the target stops at the
# first task that fails or reaches its time limit. Task prove of the tile
# (PDR) is left out, because task queue proves its properties from count,
# facts and pool. FORMAL_DIR moves the run folders out of build/formal.
.PHONY: formal formal-bounded
formal:
	@dir="$(or $(FORMAL_DIR),build/formal)"; \
	for run in tile:count tile:facts tile:pool_buffers tile:pool_queue tile:pool_counts tile:pool_places \
	           tile:pool_reservations tile:pool recompact:queue list:take list:reread_counts list:reread_order \
	           list:reread_written list:reread_reads list:reread; do \
	  harness=$${run%%:*}; \
	  task=$${run#*:}; \
	  echo "formal: $$harness, $$task"; \
	  sby -j 1 -f formal/csl_$$harness.sby -d $$dir/$${harness}_$$task $$task || exit 1; \
	done

# the tile's wave storage checks over the first cycles after reset only
formal-bounded:
	sby -f formal/csl_tile.sby -d build/formal/tile_bounded bounded
	sby -f formal/csl_recompact.sby -d build/formal/recompact_bounded bounded

# each hardened block at the top draws its own signoff run's power
.PHONY: block-power
block-power:
	python3 scripts/check_block_power.py signoff/csl_top.toml csl_tile=$(SIGNOFF_OUT)/tile-full/report.json

# four-state reset simulation: no control output unknown after reset
.PHONY: reset-x
reset-x:
	scripts/reset_x_sim.sh

# the function checks and the flow side by side
ci:
	$(MAKE) -j 4 TILE_VIEWS_FROM=pdn bench-tile bench-top ci-flow reset-x block-power

# Both levels through placement and scan, with their floorplan, chain and
# early checks. The top's stages are the longest chain, so they are named
# first and take the tile's views from its power grid stage; the tile's
# placement, scan and checks run beside them in the second job slot.
ci-flow:
	$(MAKE) TILE_VIEWS_FROM=pdn top-ci early-top tile-ci early-tile

# Layout pictures for the README and runs/, from the placed databases
.PHONY: pictures
pictures: build/csl_top/4_place.odb build/csl_tile/4_place.odb
	mkdir -p build/pictures
	ODB=build/csl_top/4_place.odb BOXES=build/pictures/top.txt openroad -no_init -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) scripts/render_layout.py build/pictures/top.txt runs/top_placement.png
	ODB=build/csl_tile/4_place.odb BOXES=build/pictures/tile.txt openroad -no_init -exit scripts/dump_layout.tcl
	$(PYTHON_EXE) scripts/render_layout.py build/pictures/tile.txt runs/tile_placement.png

# Routed tile from its GDS, whole and a 12 x 4.4 um window
.PHONY: tile-pictures
tile-pictures: build/csl_tile/final.gds
	$(PYTHON_EXE) scripts/render_gds.py build/csl_tile/final.gds runs/tile_routed.png
	$(PYTHON_EXE) scripts/render_gds.py build/csl_tile/final.gds runs/tile_routed_window.png --window 130,44,142,48.4

# Routed top from its GDS, the tiles' own layout included
.PHONY: top-pictures
top-pictures: build/csl_top/final.gds
	$(PYTHON_EXE) scripts/render_gds.py build/csl_top/final.gds runs/top_routed.png --width 1200 --layers M2,M3,M4,M5,M6,M7
