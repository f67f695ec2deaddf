# ============================================================================
# Makefile
# Synthesis, layout, equivalence and sign-off of both levels
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all ci ci-flow equivalence early check-floorplan picture-top \
        synth-tile floorplan-tile place-tile check-tile cts-tile route-tile \
        views-tile gds-tile \
        synth-top floorplan-top place-top cts-top route-top gds-top

TILE := build/wlx_tile
TOP  := build/wlx_top
KIT  := $(FLOW_HOME)/platforms/asap7

TILE_RTL := $(shell jq -r '.files[]' designs/wlx_tile.json)
TOP_RTL  := $(shell jq -r '.files[]' designs/wlx_top.json)
SRAMS    := fakeram_256x128 fakeregfile_128x64

COMMON := flow/common/libraries.tcl flow/common/tracks.tcl flow/common/straps.tcl \
          flow/common/scan.tcl

# Layout streaming with the kit's cell layouts
STREAM   := python3 flow/common/stream.py
LYT      := $(KIT)/KLayout/asap7.lyt
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

all: place-tile synth-top

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A step's stamp holds the digest of the tool versions, its command and the
# content of its inputs, and is rewritten only when that digest changes. A
# step therefore reruns when an input's content changes, never on a date
# alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(strip $(1))'; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Lane tile
# ----------------------------------------------------------------------------

TILE_SYNTH := $(SYNTH) -top wlx_tile -out $(TILE)/synth -sdc constraints/wlx_tile_func.sdc \
              -reset rst_n

$(TILE)/.synth.sum: $(TILE_RTL) tools/synth.tcl constraints/wlx_tile_func.sdc FORCE
	$(call stamp,$(TILE_SYNTH))

$(TILE)/synth/wlx_tile.v: $(TILE)/.synth.sum
	@mkdir -p $(@D)
	$(TILE_SYNTH) $(TILE_RTL) > $(TILE)/synth/synth.log 2>&1 || { tail -20 $(TILE)/synth/synth.log; exit 1; }
	@cat $(TILE)/synth/cells.txt

$(TILE)/.floorplan.sum: $(TILE)/synth/wlx_tile.v flow/tile/floorplan.tcl $(COMMON) \
                        constraints/wlx_tile_func.sdc FORCE
	$(call stamp,$(ROUTER))

$(TILE)/floorplan.odb: $(TILE)/.floorplan.sum
	$(ROUTER) -log $(TILE)/floorplan.log flow/tile/floorplan.tcl > /dev/null

$(TILE)/.place.sum: $(TILE)/floorplan.odb flow/tile/place.tcl $(COMMON) \
                    constraints/wlx_tile_func.sdc FORCE
	$(call stamp,$(ROUTER))

$(TILE)/place.odb: $(TILE)/.place.sum
	$(ROUTER) -log $(TILE)/place.log flow/tile/place.tcl > /dev/null
	@head -3 $(TILE)/place.rpt

$(TILE)/place.png: $(TILE)/place.odb flow/common/picture.tcl
	DEF_FILE=$(TILE)/place.def IMAGE_FILE=$@ $(VIEWER) -log $(TILE)/picture.log \
	  flow/common/picture.tcl > /dev/null

# Each mode's constraints are read again, strictly, on the placed tile.
$(TILE)/check_%.log: $(TILE)/place.odb flow/tile/check.tcl flow/common/checks.tcl \
                     flow/common/libraries.tcl constraints/wlx_tile_%.sdc
	SDC_FILE=constraints/wlx_tile_$*.sdc $(ROUTER) -log $@.new flow/tile/check.tcl > /dev/null
	@mv $@.new $@

$(TILE)/.cts.sum: $(TILE)/place.odb flow/tile/cts.tcl $(COMMON) constraints/wlx_tile_func.sdc FORCE
	$(call stamp,$(ROUTER))

$(TILE)/cts.odb: $(TILE)/.cts.sum
	$(ROUTER) -log $(TILE)/cts.log flow/tile/cts.tcl > /dev/null
	@head -3 $(TILE)/cts.rpt

$(TILE)/.route.sum: $(TILE)/cts.odb flow/tile/route.tcl $(COMMON) constraints/wlx_tile_func.sdc FORCE
	$(call stamp,$(ROUTER))

$(TILE)/route.odb: $(TILE)/.route.sum
	$(ROUTER) -log $(TILE)/route.log flow/tile/route.tcl > /dev/null
	@head -4 $(TILE)/route.rpt

$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/route.odb

$(TILE)/final.gds: $(TILE)/final.def flow/common/stream.py
	$(STREAM) $@ $< $(LYT) --lef $(KIT_LEFS) --gds $(KIT_GDS) > $(TILE)/stream.log

# The views are written one corner a session, from constraints without the
# driving cell. The LEF comes with the slow view.
$(TILE)/views.sdc: constraints/wlx_tile_func.sdc
	grep -v set_driving_cell $< > $@

$(TILE)/wlx_tile_%.lib: $(TILE)/route.odb $(TILE)/views.sdc flow/tile/views.tcl $(COMMON)
	VIEW_CORNER=$* $(ROUTER) -log $(TILE)/views_$*.log flow/tile/views.tcl > /dev/null

$(TILE)/wlx_tile.lef: $(TILE)/wlx_tile_slow.lib

TILE_VIEWS := $(TILE)/wlx_tile.lef $(foreach corner,slow typical fast,$(TILE)/wlx_tile_$(corner).lib)

synth-tile:     $(TILE)/synth/wlx_tile.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile:     $(TILE)/place.odb $(TILE)/place.png
check-tile:     $(TILE)/check_func.log $(TILE)/check_shift.log
cts-tile:       $(TILE)/cts.odb
route-tile:     $(TILE)/route.odb
views-tile:     $(TILE_VIEWS)
gds-tile:       $(TILE)/final.gds

# ----------------------------------------------------------------------------
# Top partition
# ----------------------------------------------------------------------------

# The tile is a black box, timed by its own view once that exists, and the
# SRAM views come last.
TOP_SYNTH := $(SYNTH) -top wlx_top -out $(TOP)/synth -sdc constraints/wlx_top_func.sdc \
             -reset rst_n -reset hresetn -blackbox wlx_tile \
             $(if $(wildcard $(TILE)/wlx_tile_slow.lib),-macro_lib $(TILE)/wlx_tile_slow.lib) \
             $(foreach sram,$(SRAMS),-macro_lib $(KIT)/lib/NLDM/$(sram).lib)

$(TOP)/.synth.sum: $(TOP_RTL) tools/synth.tcl constraints/wlx_top_func.sdc \
                   $(wildcard $(TILE)/wlx_tile_slow.lib) FORCE
	$(call stamp,$(TOP_SYNTH))

$(TOP)/synth/wlx_top.v: $(TOP)/.synth.sum
	@mkdir -p $(@D)
	$(TOP_SYNTH) $(TOP_RTL) > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@cat $(TOP)/synth/cells.txt

TOP_FLOW := flow/top/settings.tcl $(COMMON) constraints/wlx_top_func.sdc

$(TOP)/.floorplan.sum: $(TOP)/synth/wlx_top.v $(TILE)/wlx_tile.lef flow/top/floorplan.tcl \
                       flow/top/pins.tcl flow/top/pdn.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(ROUTER))

$(TOP)/pdn.odb: $(TOP)/.floorplan.sum
	$(ROUTER) -log $(TOP)/floorplan.log flow/top/floorplan.tcl > /dev/null
	$(ROUTER) -log $(TOP)/pins.log flow/top/pins.tcl > /dev/null
	$(ROUTER) -log $(TOP)/pdn.log flow/top/pdn.tcl > /dev/null

# The top's chains run through the tiles', whose length it reads from the
# tile's final netlist.
$(TOP)/.place.sum: $(TOP)/pdn.odb $(TILE)/final.v flow/top/place.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(ROUTER))

$(TOP)/place.odb: $(TOP)/.place.sum
	$(ROUTER) -log $(TOP)/place.log flow/top/place.tcl > /dev/null

$(TOP)/.cts.sum: $(TOP)/place.odb $(TILE_VIEWS) flow/top/cts.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(ROUTER))

$(TOP)/cts.odb: $(TOP)/.cts.sum
	$(ROUTER) -log $(TOP)/cts.log flow/top/cts.tcl > /dev/null
	@head -3 $(TOP)/reports/cts.rpt

$(TOP)/.route.sum: $(TOP)/cts.odb flow/top/route.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(ROUTER))

$(TOP)/route.odb: $(TOP)/.route.sum
	$(ROUTER) -log $(TOP)/route.log flow/top/route.tcl > /dev/null
	@head -4 $(TOP)/reports/route.rpt

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/route.odb

# The SRAMs come as abstracts only, and keep no layout in the GDS.
$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds $(TILE)/wlx_tile.lef flow/common/stream.py
	$(STREAM) $@ $< $(LYT) --lef $(KIT_LEFS) $(TILE)/wlx_tile.lef \
	  $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef) \
	  --gds $(KIT_GDS) $(TILE)/final.gds --empty 'fake.*' > $(TOP)/stream.log

synth-top:     $(TOP)/synth/wlx_top.v
floorplan-top: $(TOP)/pdn.odb
place-top:     $(TOP)/place.odb
cts-top:       $(TOP)/cts.odb
route-top:     $(TOP)/route.odb
gds-top:       $(TOP)/final.gds

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The tile through timing-driven placement, then the strict checks of its
# constraints, supplies and placement in both modes. Every tool takes all the
# threads that CI grants, so these targets run without -j.
ci-flow: place-tile check-tile

# The last netlist of that flow against the RTL, in functional mode
equivalence: $(TILE)/place.odb
	$(EQUIV) -top wlx_tile -netlist $(TILE)/place.v -stages $(TILE)/synth/stages \
	  -work $(TILE)/equiv $(TILE_RTL)

# Sign-off's early checks: the tile on its placement, the top on its netlist
early: $(TILE)/place.odb $(TOP)/synth/wlx_top.v
	signoff run signoff/wlx_tile.toml --early $(TILE)/place.def
	signoff run signoff/wlx_top.toml --early $(TOP)/synth/wlx_top.v

# The floorplan and scan targets of both placed levels
check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	$(VIEWER) scripts/check_floorplan.tcl

# The top's layout picture
$(TOP)/reports/place.png: $(TOP)/place.odb flow/top/picture.tcl
	$(VIEWER) -log $(TOP)/picture.log flow/top/picture.tcl > /dev/null

picture-top: $(TOP)/reports/place.png

# Every check of continuous integration, in turn
ci:
	scripts/ci.sh
