# Top flow: synthesis to global placement of csl_top

THREADS ?= 4
export THREADS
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

# Run a step with its log, and keep the step's exit status through tee
define top_run
	@echo "== $(1)"
	@{ $(2) 2>&1; echo $$? > $(TOP_DIR)/logs/$(1).status; } | tee $(TOP_DIR)/logs/$(1).log
	@exit $$(cat $(TOP_DIR)/logs/$(1).status)
endef

.PHONY: top-always top-synth top-floorplan top-pdn top-place top-ci top-clean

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
$(TOP_DIR)/3_pdn.sha: $(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl $(TOP_LOAD) $(TOP_TILE_VIEWS) top-always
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

# Continuous integration: through placement, then the floorplan targets
top-ci: top-place
	$(call top_run,check_floorplan,$(TOP_OPENROAD) scripts/check_floorplan_top.tcl)

top-clean:
	rm -rf $(TOP_DIR)
