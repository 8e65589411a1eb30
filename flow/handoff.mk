# Hand-off views of both levels

HANDOFF_DIR := build/handoff
TOP_GDS ?= $(TOP_DIR)/final.gds
TOP_NETLIST ?= $(TOP_DIR)/final.v
TOP_SPEF ?= $(TOP_DIR)/final.spef

# Layout, netlist, parasitics and views of each level, copied under the level's name
HANDOFF_TILE = $(addprefix $(HANDOFF_DIR)/csl_tile/,csl_tile.gds csl_tile.lef csl_tile_ss.lib csl_tile_ff.lib \
  csl_tile.v csl_tile.spef csl_tile_func.sdc csl_tile_shift.sdc)
HANDOFF_TOP = $(addprefix $(HANDOFF_DIR)/csl_top/,csl_top.gds csl_top.lef csl_top_ss.lib csl_top_ff.lib \
  csl_top.v csl_top.spef csl_top_func.sdc csl_top_shift.sdc)

define handoff_copy
	@mkdir -p $(dir $@)
	cp $< $@
endef

$(HANDOFF_DIR)/csl_tile/csl_tile.gds: $(TILE_GDS)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_tile/csl_tile.lef: $(TILE_LEF)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_tile/csl_tile_ss.lib: $(TILE_LIB_SLOW)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_tile/csl_tile_ff.lib: $(TILE_LIB_FAST)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_tile/csl_tile.v: $(TILE_NETLIST)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_tile/csl_tile.spef: $(TILE_SPEF)
	$(handoff_copy)

$(HANDOFF_DIR)/csl_top/csl_top.gds: $(TOP_GDS)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_top/csl_top.lef: $(TOP_DIR)/csl_top.lef
	$(handoff_copy)
$(HANDOFF_DIR)/csl_top/csl_top_ss.lib: $(TOP_DIR)/csl_top_ss.lib
	$(handoff_copy)
$(HANDOFF_DIR)/csl_top/csl_top_ff.lib: $(TOP_DIR)/csl_top_ff.lib
	$(handoff_copy)
$(HANDOFF_DIR)/csl_top/csl_top.v: $(TOP_NETLIST)
	$(handoff_copy)
$(HANDOFF_DIR)/csl_top/csl_top.spef: $(TOP_SPEF)
	$(handoff_copy)

# Constraints of each mode, written by the timer from the level's database
# with every port budget resolved, so that they read without the flow's own Tcl.
# They come from the database that the level's views come from.
ifeq ($(TILE_VIEWS_FROM),place)
TILE_SDC_SOURCE = $(TILE_DIR)/4_place.odb
else
TILE_SDC_SOURCE = $(TILE_ODB) $(TILE_SPEF)
endif
ifeq ($(TOP_VIEWS_FROM),place)
TOP_SDC_SOURCE = $(TOP_DIR)/4_place.odb
else
TOP_SDC_SOURCE = $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
endif
HANDOFF_SDC_RUN = DATABASE=$(word 1,$(1)) $(if $(word 2,$(1)),SPEF=$(word 2,$(1)))
$(HANDOFF_DIR)/csl_tile/csl_tile_%.sdc: constraints/csl_tile_%.sdc $(TILE_SDC) $(TILE_SDC_SOURCE) \
  flow/handoff_sdc.tcl $(TILE_LOAD)
	$(call tile_run,handoff_sdc_$*,LEVEL=csl_tile MODE=$* $(call HANDOFF_SDC_RUN,$(TILE_SDC_SOURCE)) \
	  $(TILE_OPENROAD) flow/handoff_sdc.tcl)
$(HANDOFF_DIR)/csl_top/csl_top_%.sdc: constraints/csl_top_%.sdc $(TOP_SDC) $(TOP_SDC_SOURCE) $(TOP_TILE_VIEWS) \
  flow/handoff_sdc.tcl $(TOP_LOAD)
	$(call top_run,handoff_sdc_$*,LEVEL=csl_top MODE=$* $(call HANDOFF_SDC_RUN,$(TOP_SDC_SOURCE)) \
	  $(TOP_OPENROAD) flow/handoff_sdc.tcl)

# Every view of both levels, then the list of what was written
.PHONY: handoff
handoff: $(HANDOFF_TILE) $(HANDOFF_TOP)
	@cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$^)
