# ============================================================================
# top.mk
# Build of the unit top from RTL to placement
# ============================================================================

# ----------------------------------------------------------------------------
# Top paths
# ----------------------------------------------------------------------------

TOP          ?= build/xlu_top
TOP_SDC      ?= constraints/xlu_top_func.sdc

# The floorplan and placement read the tile's views after its tree, whose
# pins and outline are those of the routed tile, so that the top can be
# placed while the tile is routed. The tree and routing read the routed
# tile's views before its ECO, and the top's ECO its final views.
TILE_EARLY   ?= $(TILE)/views_cts
TILE_VIEWS   ?= $(TILE)/views_route
TILE_FINAL   ?= $(TILE)/views
TILE_LEF     ?= $(TILE_EARLY)/xlu_tile.lef
TILE_LIB     ?= $(TILE_EARLY)/xlu_tile_ss.lib

TOP_LIBRARY  := $(LIB_LIBRARY) flow/lib/stage.tcl flow/xlu_top/setup.tcl flow/xlu_top/clock.tcl
TOP_RUN       = DESIGN=xlu_top OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
                $(OPENROAD) -no_init -exit -threads 4

# The tile's stamp and run macros serve the top with its own folders.
$(TOP)/%: private STAMPS   := $(TOP)/stamps
$(TOP)/%: private LOGS     := $(TOP)/logs
$(TOP)/%: private TILE_SDC := $(TOP_SDC)

.PHONY: top-synth top-floorplan top-place top-check

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------

top-synth: $(TOP)/1_synth.v

# tile ports only, as a black box
$(TOP)/xlu_tile_stub.sv: rtl/xlu_tile.sv
	@mkdir -p $(@D)
	{ echo "(* blackbox *)"; \
	  awk '/^module xlu_tile/ { keep = 1 } keep { print } keep && /^\);/ { exit }' $<; \
	  echo "endmodule"; } > $@

$(TOP)/stamps/synth.sha: $(TOP)/xlu_tile_stub.sv FORCE
	$(call stamp,$@,flow/lib/synth.tcl $(LIB_LIBRARY) flow/xlu_top/setup.tcl $< rtl/*.sv)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha | $(UNPACKED)
	$(call run,1_synth,DESIGN=xlu_top OUT_DIR=$(TOP) $(YOSYS) -c flow/lib/synth.tcl)

# ----------------------------------------------------------------------------
# Top floorplan, pins and power grid
# ----------------------------------------------------------------------------

top-floorplan: $(TOP)/2_floorplan.odb

$(TOP)/stamps/floorplan.sha: $(TOP)/1_synth.v $(TILE_LEF) $(TILE_LIB) FORCE
	$(call stamp,$@,$< $(TILE_LEF) $(TILE_LIB) $(TOP_LIBRARY) flow/lib/scan_swap.tcl flow/xlu_top/floorplan.tcl)

$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/floorplan.sha
	$(call run,2_1_floorplan,$(TOP_RUN) flow/xlu_top/floorplan.tcl)

$(TOP)/stamps/pins.sha: $(TOP)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_LIBRARY) flow/xlu_top/pins.tcl)

$(TOP)/2_2_pins.odb: $(TOP)/stamps/pins.sha
	$(call run,2_2_pins,$(TOP_RUN) flow/xlu_top/pins.tcl)

$(TOP)/stamps/pdn.sha: $(TOP)/2_2_pins.odb FORCE
	$(call stamp,$@,$< $(TOP_LIBRARY) flow/xlu_top/pdn.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/pdn.sha
	$(call run,2_3_pdn,$(TOP_RUN) flow/xlu_top/pdn.tcl)

# ----------------------------------------------------------------------------
# Top placement
# ----------------------------------------------------------------------------

top-place: $(TOP)/3_place.odb

$(TOP)/stamps/place.sha: $(TOP)/2_floorplan.odb $(TILE_LIB) FORCE
	$(call stamp,$@,$< $(TILE_LIB) $(TILE)/reports/scan_chains.rpt $(TOP_LIBRARY) \
	  flow/lib/scan_stitch.tcl flow/xlu_top/place.tcl $(TOP_SDC))

$(TOP)/3_place.odb: $(TOP)/stamps/place.sha
	$(call run,3_place,$(TOP_RUN) flow/xlu_top/place.tcl)

# ----------------------------------------------------------------------------
# Top clock tree and routing
# ----------------------------------------------------------------------------

.PHONY: top-cts top-grt top-route top-repair top-final top-eco top-gds

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-repair: $(TOP)/5_3_repair.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/7_eco.gds

TILE_VIEW_LIBS := $(foreach c,ss ff,$(TILE_VIEWS)/xlu_tile_$(c).lib)
TOP_CORNERS_RUN = MACRO_VIEWS=$(TILE_VIEWS)/xlu_tile_%c.lib $(TOP_RUN)

$(TOP)/stamps/cts.sha: $(TOP)/3_place.odb $(TILE_VIEW_LIBS) FORCE
	$(call stamp,$@,$< $(TILE_VIEW_LIBS) $(TOP_LIBRARY) flow/lib/clock_balance.tcl flow/lib/gate_split.tcl \
	  flow/xlu_top/cts.tcl $(TOP_SDC))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts.sha
	$(call run,4_cts,$(TOP_CORNERS_RUN) flow/xlu_top/cts.tcl)

$(TOP)/stamps/grt.sha: $(TOP)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TILE_VIEW_LIBS) $(TOP_LIBRARY) flow/lib/route.tcl $(TOP_SDC))

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt.sha
	$(call run,5_1_grt,ROUTE_STEP=global $(TOP_CORNERS_RUN) flow/lib/route.tcl)

$(TOP)/stamps/route.sha: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(TOP_LIBRARY) flow/lib/route.tcl)

$(TOP)/5_2_route.odb: $(TOP)/stamps/route.sha
	$(call run,5_2_route,ROUTE_STEP=detail FLOW_THREADS=8 $(TOP_RUN) flow/lib/route.tcl)

# The nets left in violation are routed again with the rest kept.
$(TOP)/stamps/repair.sha: $(TOP)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(TOP_LIBRARY) flow/lib/route_repair.tcl)

$(TOP)/5_3_repair.odb: $(TOP)/stamps/repair.sha
	$(call run,5_3_repair,FLOW_THREADS=8 $(TOP_RUN) flow/lib/route_repair.tcl)

$(TOP)/stamps/final.sha: $(TOP)/5_3_repair.odb FORCE
	$(call stamp,$@,$< $(TILE_VIEW_LIBS) $(TOP_LIBRARY) flow/lib/route.tcl $(TOP_SDC))

$(TOP)/6_final.odb: $(TOP)/stamps/final.sha
	$(call run,6_final,ROUTE_STEP=final $(TOP_CORNERS_RUN) flow/lib/route.tcl)

# Timing and electrical repair on the extracted routed database, with the
# changed nets routed again
top-eco: $(TOP)/7_eco.odb

TILE_FINAL_LIBS := $(foreach c,ss ff,$(TILE_FINAL)/xlu_tile_$(c).lib)

$(TOP)/stamps/eco.sha: $(TOP)/6_final.odb $(TILE_FINAL_LIBS) FORCE
	$(call stamp,$@,$< $(TILE_FINAL_LIBS) $(TOP_LIBRARY) flow/lib/eco.tcl flow/xlu_top/eco.tcl flow/xlu_top/eco_skew.tcl flow/xlu_top/eco_slew.tcl flow/xlu_top/trunk_keepout.tcl flow/xlu_top/trunk_spacing.tcl flow/xlu_top/route_grid.tcl $(TOP_SDC))

$(TOP)/7_eco.odb: $(TOP)/stamps/eco.sha
	$(call run,7_eco,FLOW_THREADS=12 MACRO_VIEWS=$(TILE_FINAL)/xlu_tile_%c.lib $(TOP_RUN) flow/xlu_top/eco.tcl)

# The tile's own layout goes into the top's stream with the cells.
$(TOP)/stamps/gds.sha: $(TOP)/7_eco.odb $(TILE)/7_eco.gds FORCE
	$(call stamp,$@,$(TOP)/7_eco.def $(TILE)/7_eco.gds flow/lib/stream.py)

$(TOP)/7_eco.gds: $(TOP)/stamps/gds.sha
	$(call run,7_gds,$(STREAM) --lef $(TILE_LEF) --macro-gds $(TILE)/7_eco.gds \
	  --def $(TOP)/7_eco.def --top xlu_top --out $@)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

top-check: $(TOP)/3_place.odb $(TILE)/3_place.odb
	$(OPENROAD) -no_init -exit -python flow/check_floorplan.py \
	  --top $(TOP)/3_place.odb --tile $(TILE)/3_place.odb

# ----------------------------------------------------------------------------
# Top picture
# ----------------------------------------------------------------------------

.PHONY: top-picture
top-picture: $(TOP)/placed.png

$(TOP)/placed.png: $(TOP)/3_place.odb flow/lib/picture.py
	DESIGN=xlu_top STAGE_DB=3_place $(OPENROAD) -no_init -exit -threads 4 flow/lib/write_def.tcl > $(TOP)/logs/5_def.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py $(TOP)/3_place.def $@ $(TILE)/views/xlu_tile.lef > $(TOP)/logs/5_picture.log 2>&1
