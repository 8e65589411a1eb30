# Tile flow: synthesis to global placement, and the tile's views for the top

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

.PHONY: tile-always tile-synth tile-floorplan tile-pdn tile-place tile-abstract tile-ci tile-clean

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

# Abstract LEF and one Liberty view a corner, each corner in its own run
$(TILE_DIR)/5_abstract.sha: $(TILE_DIR)/4_place.odb flow/tile/abstract.tcl $(TILE_LOAD) $(TILE_SDC) tile-always
	$(tile_checksum)
$(TILE_DIR)/csl_tile_ss.lib $(TILE_DIR)/csl_tile.lef &: $(TILE_DIR)/5_abstract.sha
	$(call tile_run,5_abstract_slow,CORNER=slow $(TILE_OPENROAD) flow/tile/abstract.tcl)
$(TILE_DIR)/csl_tile_tt.lib: $(TILE_DIR)/5_abstract.sha
	$(call tile_run,5_abstract_typical,CORNER=typical $(TILE_OPENROAD) flow/tile/abstract.tcl)
$(TILE_DIR)/csl_tile_ff.lib: $(TILE_DIR)/5_abstract.sha
	$(call tile_run,5_abstract_fast,CORNER=fast $(TILE_OPENROAD) flow/tile/abstract.tcl)
tile-abstract: $(TILE_DIR)/csl_tile.lef $(TILE_DIR)/csl_tile_ss.lib $(TILE_DIR)/csl_tile_tt.lib $(TILE_DIR)/csl_tile_ff.lib

# Continuous integration: through placement, then the floorplan targets
tile-ci: tile-place
	$(call tile_run,check_floorplan,$(TILE_OPENROAD) scripts/check_floorplan_tile.tcl)

tile-clean:
	rm -rf $(TILE_DIR)
