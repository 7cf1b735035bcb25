# ============================================================================
# Makefile
# Build of the lane tile from RTL to placed views
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME    ?= $(error FLOW_HOME must point at the installed ORFS flow)
YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3
TMPDIR       := /tmp
export FLOW_HOME TMPDIR

# ----------------------------------------------------------------------------
# Tile paths
# ----------------------------------------------------------------------------

TILE         ?= build/xlu_tile
STAMPS       := $(TILE)/stamps
LOGS         := $(TILE)/logs
TILE_SDC     ?= constraints/xlu_tile_func.sdc

LIB_LIBRARY  := flow/lib/platform.tcl
ODB_LIBRARY  := $(LIB_LIBRARY) flow/lib/stage.tcl flow/xlu_tile/setup.tcl flow/xlu_tile/clock.tcl

PACKED_LIBS  := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_2*.lib.gz)
PACKED_LIBS  := $(filter-out %_250407.lib.gz,$(PACKED_LIBS))
UNPACKED     := $(patsubst %.gz,$(TILE)/platform/%,$(notdir $(PACKED_LIBS)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on dates alone.
# Each stamp holds the hashes of its inputs and is rewritten only on change.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2); echo "sdc $(TILE_SDC)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# run STAGE, TOOL ARGUMENTS: log and time one tool session
define run
	@echo "== $(1)"
	@/usr/bin/time -f "$(1) %e s %M KB" -o $(LOGS)/$(1).time env $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time
endef

OPENROAD_RUN  = DESIGN=xlu_tile OUT_DIR=$(TILE) SDC_FILE=$(TILE_SDC) $(OPENROAD) -no_init -exit -threads 4

.PHONY: all FORCE tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route \
        tile-final tile-eco tile-gds tile-views tile-picture clean-tile
FORCE:

all: tile-views tile-picture

# ----------------------------------------------------------------------------
# Platform copies
# ----------------------------------------------------------------------------

$(TILE)/platform/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# ----------------------------------------------------------------------------
# Tile synthesis
# ----------------------------------------------------------------------------

tile-synth: $(TILE)/1_synth.v

# the tile's sources, in the order that its setup lists them
TILE_RTL     := $(shell awk '/^set rtl_files/ { keep = 1; next } keep && /^}/ { keep = 0 } keep { print $$1 }' flow/xlu_tile/setup.tcl)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,flow/lib/synth.tcl $(LIB_LIBRARY) flow/xlu_tile/setup.tcl $(TILE_RTL))

$(TILE)/1_synth.v: $(STAMPS)/synth.sha | $(UNPACKED)
	$(call run,1_synth,DESIGN=xlu_tile OUT_DIR=$(TILE) $(YOSYS) -c flow/lib/synth.tcl)

# ----------------------------------------------------------------------------
# Tile floorplan, pins and power grid
# ----------------------------------------------------------------------------

tile-floorplan: $(TILE)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(TILE)/1_synth.v FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/scan_swap.tcl flow/xlu_tile/floorplan.tcl)

$(TILE)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,2_1_floorplan,$(OPENROAD_RUN) flow/xlu_tile/floorplan.tcl)

$(STAMPS)/pins.sha: $(TILE)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/xlu_tile/pins.tcl)

$(TILE)/2_2_pins.odb: $(STAMPS)/pins.sha
	$(call run,2_2_pins,$(OPENROAD_RUN) flow/xlu_tile/pins.tcl)

$(STAMPS)/pdn.sha: $(TILE)/2_2_pins.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/xlu_tile/pdn.tcl)

$(TILE)/2_floorplan.odb: $(STAMPS)/pdn.sha
	$(call run,2_3_pdn,$(OPENROAD_RUN) flow/xlu_tile/pdn.tcl)

# ----------------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------------

tile-gpl: $(TILE)/3_1_gpl.odb

$(STAMPS)/gpl.sha: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/scan_stitch.tcl flow/xlu_tile/place.tcl $(TILE_SDC))

$(TILE)/3_1_gpl.odb: $(STAMPS)/gpl.sha
	$(call run,3_1_gpl,PLACE_STEP=global $(OPENROAD_RUN) flow/xlu_tile/place.tcl)

tile-place: $(TILE)/3_place.odb

$(STAMPS)/dpl.sha: $(TILE)/3_1_gpl.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/xlu_tile/place.tcl $(TILE_SDC))

$(TILE)/3_place.odb: $(STAMPS)/dpl.sha
	$(call run,3_2_dpl,PLACE_STEP=detail $(OPENROAD_RUN) flow/xlu_tile/place.tcl)

# ----------------------------------------------------------------------------
# Tile clock tree and routing
# ----------------------------------------------------------------------------

tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/7_eco.gds

$(STAMPS)/cts.sha: $(TILE)/3_place.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/clock_balance.tcl flow/lib/gate_split.tcl flow/xlu_tile/cts.tcl $(TILE_SDC))

$(TILE)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run,4_cts,$(OPENROAD_RUN) flow/xlu_tile/cts.tcl)

$(STAMPS)/grt.sha: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/route.tcl $(TILE_SDC))

$(TILE)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call run,5_1_grt,ROUTE_STEP=global $(OPENROAD_RUN) flow/lib/route.tcl)

$(STAMPS)/route.sha: $(TILE)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/route.tcl)

# Detailed routing is most of the run and takes eight threads.
$(TILE)/5_2_route.odb: $(STAMPS)/route.sha
	$(call run,5_2_route,ROUTE_STEP=detail FLOW_THREADS=8 $(OPENROAD_RUN) flow/lib/route.tcl)

$(STAMPS)/final.sha: $(TILE)/5_2_route.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/route.tcl $(TILE_SDC))

$(TILE)/6_final.odb: $(STAMPS)/final.sha
	$(call run,6_final,ROUTE_STEP=final $(OPENROAD_RUN) flow/lib/route.tcl)

# Timing repair on the extracted routed database, routed again in place,
# in two rounds: the second repairs what the first one's new route left.
tile-eco: $(TILE)/7_eco.odb

$(STAMPS)/eco.sha: $(TILE)/6_final.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/eco.tcl flow/lib/clock_balance.tcl flow/lib/cut_keepout.tcl \
	  flow/xlu_tile/eco.tcl $(TILE_SDC))

$(TILE)/7_eco.odb: $(STAMPS)/eco.sha
	$(call run,7_eco_1,ECO_TO=7_eco_1 FLOW_THREADS=8 $(OPENROAD_RUN) flow/xlu_tile/eco.tcl)
	$(call run,7_eco,ECO_FROM=7_eco_1 FLOW_THREADS=8 $(OPENROAD_RUN) flow/xlu_tile/eco.tcl)

# ----------------------------------------------------------------------------
# Layout streams
# ----------------------------------------------------------------------------

PLATFORM     := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS   := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM       = $(PYTHON_EXE) flow/lib/stream.py --technology $(PLATFORM)/KLayout/asap7.lyt \
                 $(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_GDS),--gds $(gds))

$(STAMPS)/gds.sha: $(TILE)/7_eco.odb FORCE
	$(call stamp,$@,$(TILE)/7_eco.def flow/lib/stream.py)

$(TILE)/7_eco.gds: $(STAMPS)/gds.sha
	$(call run,7_gds,$(STREAM) --def $(TILE)/7_eco.def --top xlu_tile --out $@)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

VIEWS        := $(TILE)/views
VIEW_CORNERS := ss tt ff

tile-views: $(VIEWS)/xlu_tile.lef $(foreach c,$(VIEW_CORNERS),$(VIEWS)/xlu_tile_$(c).lib)

$(STAMPS)/views.sha: $(TILE)/7_eco.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/views.tcl $(TILE_SDC))

$(VIEWS)/xlu_tile.lef: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	$(call run,7_lef,VIEW=lef VIEW_STAGE=7_eco $(OPENROAD_RUN) flow/lib/views.tcl)

# Each corner is written in a session of its own, so that no view takes
# another corner's clock-to-output arcs.
$(VIEWS)/xlu_tile_%.lib: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	$(call run,7_lib_$*,VIEW=$* VIEW_STAGE=7_eco $(OPENROAD_RUN) flow/lib/views.tcl)

# Views of the routed tile before its ECO, on its extracted parasitics, so
# that the top's tree and routing can run while the tile's ECO does. The
# top's ECO stage and sign-off read the final views above.
ROUTE_VIEWS  := $(TILE)/views_route

.PHONY: tile-route-views
tile-route-views: $(ROUTE_VIEWS)/xlu_tile.lef $(foreach c,$(VIEW_CORNERS),$(ROUTE_VIEWS)/xlu_tile_$(c).lib)

$(STAMPS)/route_views.sha: $(TILE)/6_final.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/views.tcl $(TILE_SDC))

$(ROUTE_VIEWS)/xlu_tile.lef: $(STAMPS)/route_views.sha
	@mkdir -p $(@D)
	$(call run,6_lef,VIEW=lef VIEW_STAGE=6_final VIEW_DIR=$(@D) $(OPENROAD_RUN) flow/lib/views.tcl)

$(ROUTE_VIEWS)/xlu_tile_%.lib: $(STAMPS)/route_views.sha
	@mkdir -p $(@D)
	$(call run,6_lib_$*,VIEW=$* VIEW_STAGE=6_final VIEW_DIR=$(@D) $(OPENROAD_RUN) flow/lib/views.tcl)

# Early views of the tile after its tree, on placement parasitics, so that
# the top's floorplan, placement and tree can start before the tile is
# routed. Pins and outline are those of the routed tile; the top's final
# stage and sign-off read the routed views above.
EARLY_VIEWS  := $(TILE)/views_cts

.PHONY: tile-early-views
tile-early-views: $(EARLY_VIEWS)/xlu_tile.lef $(foreach c,$(VIEW_CORNERS),$(EARLY_VIEWS)/xlu_tile_$(c).lib)

$(STAMPS)/early_views.sha: $(TILE)/4_cts.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/views.tcl $(TILE_SDC))

$(EARLY_VIEWS)/xlu_tile.lef: $(STAMPS)/early_views.sha
	@mkdir -p $(@D)
	$(call run,4_lef,VIEW=lef VIEW_STAGE=4_cts VIEW_DIR=$(@D) $(OPENROAD_RUN) flow/lib/views.tcl)

$(EARLY_VIEWS)/xlu_tile_%.lib: $(STAMPS)/early_views.sha
	@mkdir -p $(@D)
	$(call run,4_lib_$*,VIEW=$* VIEW_STAGE=4_cts VIEW_DIR=$(@D) VIEW_PARASITICS=placement \
	  $(OPENROAD_RUN) flow/lib/views.tcl)

# ----------------------------------------------------------------------------
# Tile picture
# ----------------------------------------------------------------------------

tile-picture: $(TILE)/placed.png

$(STAMPS)/picture.sha: $(TILE)/3_place.odb FORCE
	$(call stamp,$@,$< $(ODB_LIBRARY) flow/lib/write_def.tcl flow/lib/picture.py)

$(TILE)/placed.png: $(STAMPS)/picture.sha
	$(call run,5_def,STAGE_DB=3_place $(OPENROAD_RUN) flow/lib/write_def.tcl)
	$(call run,5_picture,$(PYTHON_EXE) flow/lib/picture.py $(TILE)/3_place.def $@)

clean-tile:
	rm -rf $(TILE)

# ============================================================================
# Top level
# ============================================================================

-include flow/xlu_top/top.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash .ci/steps.sh

# ----------------------------------------------------------------------------
# Project checks on the final netlists
# ----------------------------------------------------------------------------

.PHONY: check-scan check-reset check-floorplan

check-scan: $(TILE)/7_eco.odb $(TOP)/7_eco.odb
	python3 scripts/scan_shift.py $(TILE)/7_eco.v --top xlu_tile --out build/checks/scan_tile
	python3 scripts/scan_shift.py $(TOP)/7_eco.v $(TILE)/7_eco.v --top xlu_top --out build/checks/scan_top

check-reset: $(TILE)/7_eco.odb $(TOP)/7_eco.odb
	python3 scripts/reset_xcheck.py --top $(TOP)/7_eco.v --tile $(TILE)/7_eco.v --out build/checks/reset

# The 52% utilization is measured after global placement, on the
# synthesized cells with scan, taps and port buffers; the repair, tree and
# fill that follow are reported in the run table.
check-floorplan: $(TILE)/3_1_gpl.odb $(TOP)/3_place.odb
	$(OPENROAD) -no_init -exit -python flow/check_floorplan.py \
	  --top $(TOP)/3_place.odb --tile $(TILE)/3_1_gpl.odb --stitched

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# make signoff builds both levels from the committed files with their
# hand-off views, signs off the tile and then the top (whose levels check
# reads the tile's run), and runs the project's checks, the flat timing and
# the insertion report on the final netlists. SIGNOFF_FLAGS = --release
# applies the release bars. Every step runs even when one before it failed;
# the target then fails, naming each failed step. Each level's wall-clock
# time is written to build/times/.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
CHECK_OUT     := build/checks

# step NAME, COMMAND: run one step, keep its output and exit status
define step
	@mkdir -p $(CHECK_OUT)
	@echo "== $(1)"
	@set +e; $(2) > $(CHECK_OUT)/$(1).out 2>&1; echo $$? > $(CHECK_OUT)/$(1).rc; \
	  tail -n 3 $(CHECK_OUT)/$(1).out; echo "$(1) exit $$(cat $(CHECK_OUT)/$(1).rc)"
endef

# stamp_time NAME: the date at which a level's build or sign-off ended
define stamp_time
	@mkdir -p build/times
	@date -u +%s > build/times/$(1)
endef

.PHONY: signoff signoff-tile signoff-top signoff-rest time-start

time-start:
	$(call stamp_time,start)

# The hand-off steps hash the final databases, which are no prerequisites
# of make's (flow/handoff.mk), so they run once the level is built.
signoff-tile: tile-gds tile-views | time-start
	$(call stamp_time,tile_built)
	$(call step,handoff_tile,$(MAKE) handoff-tile)
	$(call step,signoff_xlu_tile,signoff run signoff/xlu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call stamp_time,tile_signed)

signoff-top: top-gds signoff-tile
	$(call stamp_time,top_built)
	$(call step,signoff_xlu_top,signoff run signoff/xlu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call stamp_time,top_signed)

signoff-rest: signoff-top
	$(call step,handoff,$(MAKE) handoff-top handoff-views handoff-notes)
	$(call step,check_floorplan,$(MAKE) check-floorplan)
	$(call step,check_scan,$(MAKE) check-scan)
	$(call step,check_reset,$(MAKE) check-reset)
	$(call step,flat_timing,python3 scripts/flat_timing.py --jobs 2 --threads 8 --out build/flat)
	$(call step,clock_insertion,python3 scripts/clock_insertion.py --jobs 3 --threads 9 \
	  --out build/clock_insertion --runs "make signoff at $$(git rev-parse --short HEAD)")
	$(call stamp_time,end)

signoff: signoff-rest
	@failed=""; for rc in $(CHECK_OUT)/*.rc; do \
	  [ "$$(cat $$rc)" = 0 ] || failed="$$failed $$(basename $$rc .rc)"; done; \
	  if [ -n "$$failed" ]; then echo "failed steps:$$failed"; exit 1; fi; echo "every step passed"
