# ============================================================================
# Makefile
# Synthesis, layout, equivalence and sign-off of both levels
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all ci ci-flow equivalence equivalence-routed early check-floorplan picture-top \
        synth-tile floorplan-tile place-tile check-tile cts-tile route-tile \
        vt-tile views-tile gds-tile \
        synth-top floorplan-top place-top cts-top route-top eco-top vt-top gds-top views-top \
        synth-compact floorplan-compact place-compact cts-compact route-compact eco-compact \
        vt-compact gds-compact views-compact \
        leakage targets clock-trunk ir-share signoff handoff pictures xprop scan reset-bypass \
        check-floorplan-compact early-compact plan \
        synth-tile-1200 floorplan-tile-1200 place-tile-1200 check-tile-1200 cts-tile-1200 route-tile-1200 \
        vt-tile-1200 views-tile-1200 gds-tile-1200 \
        synth-compact-1200 floorplan-compact-1200 place-compact-1200 cts-compact-1200 route-compact-1200 \
        eco-compact-1200 vt-compact-1200 gds-compact-1200 views-compact-1200 \
        check-floorplan-compact-1200 early-1200 review

TILE      := build/wlx_tile
TILE_1200 := build/wlx_tile_1200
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

# Each speed grade builds the tile in a folder of its own from the same
# scripts, which read the grade's settings under grades/: build/wlx_tile at
# the grade of release 1.0 and 1.1 (1125), and build/wlx_tile_1200 at 1.2
# GHz. The grade's constraints read the tile's and the grade's settings.

# $(1): grade, $(2): suffix of its level names, $(3): suffix of its make
# targets
define tile_rules
T$(2)            := build/wlx_tile$(2)
T$(2)_SDC        := constraints/wlx_tile$(2)_func.sdc
T$(2)_SDCS       := $$(sort $$(T$(2)_SDC) constraints/wlx_tile_func.sdc grades/$(1).tcl)
T$(2)_ROUTER     := $(if $(2),WLX_GRADE=$(1) )$(ROUTER)
T$(2)_PINS       := $$(shell sed -n 's/^set tile_pins_lef //p' grades/$(1).tcl | tr -d '"')
T$(2)_SYNTH      := $(SYNTH) -top wlx_tile -out build/wlx_tile$(2)/synth -sdc $$(T$(2)_SDC) -reset rst_n

build/wlx_tile$(2)/.synth.sum: $(TILE_RTL) tools/synth.tcl $$(T$(2)_SDCS) FORCE
	$$(call stamp,$$(T$(2)_SYNTH))

build/wlx_tile$(2)/synth/wlx_tile.v: build/wlx_tile$(2)/.synth.sum
	@mkdir -p $$(@D)
	$$(T$(2)_SYNTH) $(TILE_RTL) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	$(SYNTH_SDC_CHECK) $$(@D)/synth.log
	@cat $$(@D)/cells.txt

build/wlx_tile$(2)/.floorplan.sum: build/wlx_tile$(2)/synth/wlx_tile.v flow/tile/floorplan.tcl \
                                   flow/tile/settings.tcl $(COMMON) $$(T$(2)_SDCS) $$(T$(2)_PINS) FORCE
	$$(call stamp,$$(T$(2)_ROUTER))

build/wlx_tile$(2)/floorplan.odb: build/wlx_tile$(2)/.floorplan.sum
	$$(T$(2)_ROUTER) -log $$(@D)/floorplan.log flow/tile/floorplan.tcl > /dev/null

build/wlx_tile$(2)/.place.sum: build/wlx_tile$(2)/floorplan.odb flow/tile/place.tcl flow/tile/settings.tcl \
                               $(COMMON) $$(T$(2)_SDCS) FORCE
	$$(call stamp,$$(T$(2)_ROUTER))

build/wlx_tile$(2)/place.odb: build/wlx_tile$(2)/.place.sum
	$$(T$(2)_ROUTER) -log $$(@D)/place.log flow/tile/place.tcl > /dev/null
	@head -3 $$(@D)/place.rpt

build/wlx_tile$(2)/place.png: build/wlx_tile$(2)/place.odb flow/common/picture.tcl
	DEF_FILE=$$(@D)/place.def IMAGE_FILE=$$@ $(VIEWER) -log $$(@D)/picture.log \
	  flow/common/picture.tcl > /dev/null

# Each mode's constraints are read again, strictly, on the placed tile.
build/wlx_tile$(2)/check_%.log: build/wlx_tile$(2)/place.odb flow/tile/check.tcl flow/tile/settings.tcl \
                                flow/common/checks.tcl flow/common/libraries.tcl constraints/wlx_tile_%.sdc \
                                $$(T$(2)_SDCS)
	SDC_FILE=$$(if $$(filter func,$$*),$$(T$(2)_SDC),constraints/wlx_tile_$$*.sdc) \
	  $$(T$(2)_ROUTER) -log $$@.new flow/tile/check.tcl > /dev/null
	@mv $$@.new $$@

build/wlx_tile$(2)/.cts.sum: build/wlx_tile$(2)/place.odb flow/tile/cts.tcl flow/tile/settings.tcl \
                             $(COMMON) $$(T$(2)_SDCS) FORCE
	$$(call stamp,$$(T$(2)_ROUTER))

build/wlx_tile$(2)/cts.odb: build/wlx_tile$(2)/.cts.sum
	$$(T$(2)_ROUTER) -log $$(@D)/cts.log flow/tile/cts.tcl > /dev/null
	@head -3 $$(@D)/cts.rpt

build/wlx_tile$(2)/.route.sum: build/wlx_tile$(2)/cts.odb flow/tile/route.tcl flow/tile/settings.tcl \
                               $(COMMON) $$(T$(2)_SDCS) FORCE
	$$(call stamp,$$(T$(2)_ROUTER))

build/wlx_tile$(2)/route.odb: build/wlx_tile$(2)/.route.sum
	$$(T$(2)_ROUTER) -log $$(@D)/route.log flow/tile/route.tcl > /dev/null
	@head -4 $$(@D)/route.rpt

# The routing stage writes the parasitics too. The check makes make read
# their dates again once the stage has run.
build/wlx_tile$(2)/route.spef: build/wlx_tile$(2)/route.odb
	@test -f $$@

# Cells move toward RVT where their slack allows, on the routed wires.
build/wlx_tile$(2)/.final.sum: build/wlx_tile$(2)/route.odb build/wlx_tile$(2)/route.spef flow/tile/vt_swap.tcl \
                               flow/tile/settings.tcl $(VT_SWAP) $(COMMON) $$(T$(2)_SDCS) FORCE
	$$(call stamp,$$(T$(2)_ROUTER))

build/wlx_tile$(2)/final.odb: build/wlx_tile$(2)/.final.sum
	$$(T$(2)_ROUTER) -log $$(@D)/final.log flow/tile/vt_swap.tcl > /dev/null
	@grep '^vt: ' $$(@D)/final.log
	@head -4 $$(@D)/final.rpt

build/wlx_tile$(2)/final.def build/wlx_tile$(2)/final.v build/wlx_tile$(2)/final.spef: build/wlx_tile$(2)/final.odb
	@test -f $$@

build/wlx_tile$(2)/final.gds: build/wlx_tile$(2)/final.def flow/common/stream.py
	$(STREAM) $$@ $$< $(LYT) --lef $(KIT_LEFS) --gds $(KIT_GDS) > $$(@D)/stream.log

# The views are written one corner a session, from the grade's constraints
# in one file without the driving cell. The LEF comes with the slow view.
build/wlx_tile$(2)/views.sdc: $$(T$(2)_SDCS) scripts/flat_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/flat_sdc.py $$(T$(2)_SDC) --views > $$@

build/wlx_tile$(2)/wlx_tile_%.lib: build/wlx_tile$(2)/final.odb build/wlx_tile$(2)/final.spef \
                                   build/wlx_tile$(2)/views.sdc flow/tile/views.tcl flow/tile/settings.tcl $(COMMON)
	VIEW_CORNER=$$* $$(T$(2)_ROUTER) -log $$(@D)/views_$$*.log flow/tile/views.tcl > /dev/null

build/wlx_tile$(2)/wlx_tile.lef: build/wlx_tile$(2)/wlx_tile_slow.lib
	@test -f $$@

T$(2)_VIEWS := build/wlx_tile$(2)/wlx_tile.lef $(foreach corner,slow typical fast,build/wlx_tile$(2)/wlx_tile_$(corner).lib)

synth-tile$(3):     build/wlx_tile$(2)/synth/wlx_tile.v
floorplan-tile$(3): build/wlx_tile$(2)/floorplan.odb
place-tile$(3):     build/wlx_tile$(2)/place.odb build/wlx_tile$(2)/place.png
check-tile$(3):     build/wlx_tile$(2)/check_func.log build/wlx_tile$(2)/check_shift.log
cts-tile$(3):       build/wlx_tile$(2)/cts.odb
route-tile$(3):     build/wlx_tile$(2)/route.odb
vt-tile$(3):        build/wlx_tile$(2)/final.odb
views-tile$(3):     $$(T$(2)_VIEWS)
gds-tile$(3):       build/wlx_tile$(2)/final.gds
endef

VT_SWAP := flow/common/vt_swap.tcl

$(eval $(call tile_rules,1125,,))
$(eval $(call tile_rules,1200,_1200,-1200))

TILE_VIEWS      := $(T_VIEWS)
TILE_1200_VIEWS := $(T_1200_VIEWS)

# ----------------------------------------------------------------------------
# Top partition
# ----------------------------------------------------------------------------

# Each outline of the top builds in a folder of its own name from the same
# scripts, which read the outline's settings from flow/top/outlines/.
# Release 1.0 takes the tile's views from the tile's build, and the compact
# outline the tile's released views under views/. The tile is a black box,
# timed by its own slow view, and the SRAM views come last. The view is a
# prerequisite, so that a clean build synthesizes the top exactly as a
# build in which the tile already stands.
TOP          := build/wlx_top
COMPACT      := build/wlx_top_compact
COMPACT_1200 := build/wlx_top_compact_1200

TOP_FLOW := flow/top/settings.tcl flow/top/trunk.tcl $(COMMON)

# $(1): outline, $(2): short name of its make targets, $(3): path of the
# tile's views without the ending (.lef, _slow.lib), $(4): speed grade,
# $(5): suffix of the grade's level names, $(6): the tile's build folder.
# A level, an outline at a grade, builds in build/ under its own name.
define top_rules
$(1)$(5)_DIR        := build/$(1)$(5)
$(1)$(5)_TILE_VIEWS := $(3).lef $(foreach corner,slow typical fast,$(3)_$(corner).lib)
$(1)$(5)_SDCS       := $$(sort constraints/wlx_top$(5)_func.sdc constraints/wlx_top_func.sdc grades/$(4).tcl)
$(1)$(5)_FLOW       := $(TOP_FLOW) flow/top/outlines/$(1).tcl $$($(1)$(5)_SDCS)
$(1)$(5)_ROUTER     := $(if $(filter wlx_top,$(1)),,TOP_OUTLINE=$(1) )$(if $(5),WLX_GRADE=$(4) )$(ROUTER)
$(1)$(5)_SYNTH      := $(SYNTH) -top wlx_top -out build/$(1)$(5)/synth -sdc constraints/wlx_top$(5)_func.sdc \
                   -reset rst_n -reset hresetn -blackbox wlx_tile \
                   -macro_lib $(3)_slow.lib \
                   $(foreach sram,$(SRAMS),-macro_lib $(KIT)/lib/NLDM/$(sram).lib)

build/$(1)$(5)/.synth.sum: $(TOP_RTL) tools/synth.tcl $$($(1)$(5)_SDCS) \
                       $(3)_slow.lib FORCE
	$$(call stamp,$$($(1)$(5)_SYNTH))

build/$(1)$(5)/synth/wlx_top.v: build/$(1)$(5)/.synth.sum
	@mkdir -p $$(@D)
	$$($(1)$(5)_SYNTH) $(TOP_RTL) > build/$(1)$(5)/synth/synth.log 2>&1 || { tail -20 build/$(1)$(5)/synth/synth.log; exit 1; }
	$(SYNTH_SDC_CHECK) build/$(1)$(5)/synth/synth.log
	@cat build/$(1)$(5)/synth/cells.txt

# The top's stages load the tile's LEF and its timing views at both corners.
build/$(1)$(5)/.floorplan.sum: build/$(1)$(5)/synth/wlx_top.v $$($(1)$(5)_TILE_VIEWS) flow/top/floorplan.tcl \
                           flow/top/pins.tcl flow/top/pdn.tcl $$($(1)$(5)_FLOW) FORCE
	$$(call stamp,$$($(1)$(5)_ROUTER))

build/$(1)$(5)/pdn.odb: build/$(1)$(5)/.floorplan.sum
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/floorplan.log flow/top/floorplan.tcl > /dev/null
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/pins.log flow/top/pins.tcl > /dev/null
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/pdn.log flow/top/pdn.tcl > /dev/null

# The top's chains run through the tiles', whose length it reads from the
# tile's final netlist.
build/$(1)$(5)/.place.sum: build/$(1)$(5)/pdn.odb $(6)/place.odb flow/top/place.tcl $$($(1)$(5)_FLOW) FORCE
	$$(call stamp,$$($(1)$(5)_ROUTER))

build/$(1)$(5)/place.odb: build/$(1)$(5)/.place.sum
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/place.log flow/top/place.tcl > /dev/null

build/$(1)$(5)/.cts.sum: build/$(1)$(5)/place.odb $$($(1)$(5)_TILE_VIEWS) flow/top/cts.tcl $$($(1)$(5)_FLOW) FORCE
	$$(call stamp,$$($(1)$(5)_ROUTER))

build/$(1)$(5)/cts.odb: build/$(1)$(5)/.cts.sum
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/cts.log flow/top/cts.tcl > /dev/null
	@head -3 build/$(1)$(5)/reports/cts.rpt

build/$(1)$(5)/.route.sum: build/$(1)$(5)/cts.odb flow/top/route.tcl $$($(1)$(5)_FLOW) FORCE
	$$(call stamp,$$($(1)$(5)_ROUTER))

build/$(1)$(5)/route.odb: build/$(1)$(5)/.route.sum
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/route.log flow/top/route.tcl > /dev/null
	@head -4 build/$(1)$(5)/reports/route.rpt

# Violations left after routing are repaired on the extracted database,
# and only the nets of touched cells are routed again.
build/$(1)$(5)/route.spef: build/$(1)$(5)/route.odb
	@test -f $$@

build/$(1)$(5)/.eco.sum: build/$(1)$(5)/route.odb flow/top/eco.tcl $$($(1)$(5)_FLOW) FORCE
	$$(call stamp,$$($(1)$(5)_ROUTER))

build/$(1)$(5)/eco.odb: build/$(1)$(5)/.eco.sum
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/eco.log flow/top/eco.tcl > /dev/null
	@head -4 build/$(1)$(5)/reports/eco.rpt

build/$(1)$(5)/eco.spef: build/$(1)$(5)/eco.odb
	@test -f $$@

build/$(1)$(5)/.final.sum: build/$(1)$(5)/eco.odb build/$(1)$(5)/eco.spef flow/top/vt_swap.tcl $(VT_SWAP) $$($(1)$(5)_FLOW) FORCE
	$$(call stamp,$$($(1)$(5)_ROUTER))

build/$(1)$(5)/final.odb: build/$(1)$(5)/.final.sum
	$$($(1)$(5)_ROUTER) -log build/$(1)$(5)/final.log flow/top/vt_swap.tcl > /dev/null
	@grep '^vt: ' build/$(1)$(5)/final.log
	@head -4 build/$(1)$(5)/reports/final.rpt

build/$(1)$(5)/final.def build/$(1)$(5)/final.v build/$(1)$(5)/final.spef: build/$(1)$(5)/final.odb
	@test -f $$@

# The SRAMs come as abstracts only, and keep no layout in the GDS.
build/$(1)$(5)/final.gds: build/$(1)$(5)/final.def $(6)/final.gds $(3).lef flow/common/stream.py
	$(STREAM) $$@ $$< $(LYT) --lef $(KIT_LEFS) $(3).lef \
	  $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef) \
	  --gds $(KIT_GDS) $(6)/final.gds --empty 'fake.*' > build/$(1)$(5)/stream.log

# The top's views, as the tile's
build/$(1)$(5)/views.sdc: $$($(1)$(5)_SDCS) scripts/flat_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/flat_sdc.py constraints/wlx_top$(5)_func.sdc --views > $$@

build/$(1)$(5)/wlx_top_%.lib: build/$(1)$(5)/final.odb build/$(1)$(5)/final.spef build/$(1)$(5)/views.sdc $(3)_%.lib \
                          flow/top/views.tcl $$($(1)$(5)_FLOW)
	VIEW_CORNER=$$* $$($(1)$(5)_ROUTER) -log build/$(1)$(5)/views_$$*.log flow/top/views.tcl > /dev/null

build/$(1)$(5)/wlx_top.lef: build/$(1)$(5)/wlx_top_slow.lib
	@test -f $$@

$(1)$(5)_VIEWS := build/$(1)$(5)/wlx_top.lef $(foreach corner,slow typical fast,build/$(1)$(5)/wlx_top_$(corner).lib)

synth-$(2):     build/$(1)$(5)/synth/wlx_top.v
floorplan-$(2): build/$(1)$(5)/pdn.odb
place-$(2):     build/$(1)$(5)/place.odb
cts-$(2):       build/$(1)$(5)/cts.odb
route-$(2):     build/$(1)$(5)/route.odb
eco-$(2):       build/$(1)$(5)/eco.odb
vt-$(2):        build/$(1)$(5)/final.odb
gds-$(2):       build/$(1)$(5)/final.gds
views-$(2):     $$($(1)$(5)_VIEWS)
endef

$(eval $(call top_rules,wlx_top,top,$(TILE)/wlx_tile,1125,,$(TILE)))
$(eval $(call top_rules,wlx_top_compact,compact,views/wlx_tile,1125,,$(TILE)))
$(eval $(call top_rules,wlx_top_compact,compact-1200,views/wlx_tile_1200,1200,_1200,$(TILE_1200)))

TOP_VIEWS          := $(wlx_top_VIEWS)
COMPACT_VIEWS      := $(wlx_top_compact_VIEWS)
COMPACT_1200_VIEWS := $(wlx_top_compact_1200_VIEWS)

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

TARGETS := build/targets
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef)

# The targets of each tile level. $(1): level, $(2): folder of its logs,
# $(3): its functional constraints. Each script prints the level's name.
define tile_targets
$(2)/vt_mix_tile.log: build/$(1)/final.def scripts/targets/vt_mix.py scripts/targets/layout.py
	@mkdir -p $$(@D)
	python3 scripts/targets/vt_mix.py $$< --level $(1) > $$@.new
	@mv $$@.new $$@

$(2)/utilization.log: build/$(1)/final.def scripts/targets/utilization.py scripts/targets/layout.py
	@mkdir -p $$(@D)
	python3 scripts/targets/utilization.py $$< --level $(1) > $$@.new
	@mv $$@.new $$@

# Insertion delay and skew of the tile at each corner, one corner a session
$(2)/clock_tile_%.log: build/$(1)/final.odb $(3) scripts/targets/clock_tree.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/final.odb SDC_FILE=$(3) SPEF_FILE=build/$(1)/final.spef \
	  CORNER=$$* $(ROUTER) -log $$@.new scripts/targets/clock_tree.tcl > /dev/null
	@mv $$@.new $$@

# Leakage at TT of the tile before and after its Vt swap
$(2)/leakage_tile.log: build/$(1)/route.odb build/$(1)/final.odb scripts/targets/leakage.tcl flow/common/libraries.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DB_FILE=build/$(1)/route.odb $(ROUTER) -log $$@.before scripts/targets/leakage.tcl > /dev/null
	LEVEL=$(1) DB_FILE=build/$(1)/final.odb $(ROUTER) -log $$@.after scripts/targets/leakage.tcl > /dev/null
	grep -h '^leakage: ' $$@.before $$@.after > $$@
	@rm $$@.before $$@.after

$(1)_TARGET_LOGS := $(foreach name,vt_mix_tile utilization clock_tile_slow clock_tile_fast,$(2)/$(name).log)
endef

$(eval $(call tile_targets,wlx_tile,$(TARGETS),constraints/wlx_tile_func.sdc))
$(eval $(call tile_targets,wlx_tile_1200,$(TARGETS)/tile_1200,constraints/wlx_tile_1200_func.sdc))

# The grade's tile drops into the released floorplan, so its abstract keeps
# the released tile's size and pins.
$(TARGETS)/tile_1200/tile_pins.log: views/wlx_tile.lef views/wlx_tile_1200.lef scripts/targets/tile_pins.py
	@mkdir -p $(@D)
	python3 scripts/targets/tile_pins.py $(wordlist 1,2,$^) > $@.new
	@mv $@.new $@

# The targets of each top level. $(1): level, $(2): folder of its logs,
# $(3): the tile's views without the ending, $(4): the tile's build folder,
# $(5): the level's functional constraints
define top_targets
$(2)/vt_mix.log: build/$(1)/final.def scripts/targets/vt_mix.py scripts/targets/layout.py
	@mkdir -p $$(@D)
	python3 scripts/targets/vt_mix.py $$< --level $(1) > $$@.new
	@mv $$@.new $$@

$(2)/channels.log: build/$(1)/final.def $(3).lef scripts/targets/channels.py scripts/targets/layout.py
	@mkdir -p $$(@D)
	python3 scripts/targets/channels.py $$< --lef $(3).lef $(foreach lef,$(SRAM_LEFS),--lef $(lef)) > $$@.new
	@mv $$@.new $$@

# Insertion delay and skew at each corner, one corner a session
$(2)/clock_top_%.log: build/$(1)/final.odb $(3)_slow.lib $(3)_fast.lib $(5) scripts/targets/clock_tree.tcl \
                      scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/final.odb SDC_FILE=$(5) SPEF_FILE=build/$(1)/final.spef \
	  TILE_LIB=$(3)_$$*.lib CORNER=$$* $(ROUTER) -log $$@.new scripts/targets/clock_tree.tcl > /dev/null
	@mv $$@.new $$@

# Arrival at each stage of the clock trunk, a report without a verdict
$(2)/clock_trunk.log: build/$(1)/final.odb $(3)_slow.lib $(5) scripts/targets/clock_trunk.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/final.odb SDC_FILE=$(5) SPEF_FILE=build/$(1)/final.spef \
	  TILE_LIB=$(3)_slow.lib CORNER=slow $(ROUTER) -log $$@.new scripts/targets/clock_trunk.tcl > /dev/null
	@mv $$@.new $$@

# The fast corner's trunk, for the grade's record of insertion and skew
$(2)/clock_trunk_fast.log: build/$(1)/final.odb $(3)_fast.lib $(5) scripts/targets/clock_trunk.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/final.odb SDC_FILE=$(5) SPEF_FILE=build/$(1)/final.spef \
	  TILE_LIB=$(3)_fast.lib CORNER=fast $(ROUTER) -log $$@.new scripts/targets/clock_trunk.tcl > /dev/null
	@mv $$@.new $$@

# The top with every tile by instance, against the top's own figures
$(2)/flat_%.log: build/$(1)/final.odb $(4)/final.odb $(5) scripts/targets/flat_timing.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	TOP_NETLIST=build/$(1)/final.v TOP_SPEF=build/$(1)/final.spef TILE_NETLIST=$(4)/final.v \
	  TILE_SPEF=$(4)/final.spef TOP_REPORT=build/$(1)/reports/final.rpt SDC_FILE=$(5) CORNER=$$* \
	  $(ROUTER) -log $$@.new scripts/targets/flat_timing.tcl > /dev/null
	@mv $$@.new $$@

# Leakage at TT before and after the Vt swap
$(2)/leakage_top.log: build/$(1)/eco.odb build/$(1)/final.odb scripts/targets/leakage.tcl flow/common/libraries.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DB_FILE=build/$(1)/eco.odb $(ROUTER) -log $$@.before scripts/targets/leakage.tcl > /dev/null
	LEVEL=$(1) DB_FILE=build/$(1)/final.odb $(ROUTER) -log $$@.after scripts/targets/leakage.tcl > /dev/null
	grep -h '^leakage: ' $$@.before $$@.after > $$@
	@rm $$@.before $$@.after

# The drops of the tile and this top from their sign-off reports
$(2)/ir_share.log: build/signoff/$(notdir $(4))/report.json build/signoff/$(1)/report.json scripts/targets/ir_share.py
	@mkdir -p $$(@D)
	python3 scripts/targets/ir_share.py $$(wordlist 1,2,$$^) > $$@.new
	@mv $$@.new $$@

$(1)_TARGET_LOGS := $(foreach name,vt_mix channels clock_top_slow clock_top_fast flat_slow flat_fast,$(2)/$(name).log)
endef

$(eval $(call top_targets,wlx_top,$(TARGETS),$(TILE)/wlx_tile,$(TILE),constraints/wlx_top_func.sdc))
$(eval $(call top_targets,wlx_top_compact,$(TARGETS)/compact,views/wlx_tile,$(TILE),constraints/wlx_top_func.sdc))
$(eval $(call top_targets,wlx_top_compact_1200,$(TARGETS)/compact_1200,views/wlx_tile_1200,$(TILE_1200),constraints/wlx_top_1200_func.sdc))

TARGET_LOGS := $(wlx_tile_TARGET_LOGS) $(wlx_tile_1200_TARGET_LOGS) $(TARGETS)/tile_1200/tile_pins.log \
               $(wlx_top_TARGET_LOGS) $(wlx_top_compact_TARGET_LOGS) $(wlx_top_compact_1200_TARGET_LOGS)

targets: $(TARGET_LOGS)
	@grep -H -e '^PASS' -e '^FAIL' $^ | sed 's|^build/targets/||'

leakage: $(TARGETS)/leakage_tile.log $(TARGETS)/tile_1200/leakage_tile.log $(TARGETS)/leakage_top.log \
         $(TARGETS)/compact/leakage_top.log $(TARGETS)/compact_1200/leakage_top.log
	@grep -H '' $^ | sed 's|^build/targets/||'

ir-share: $(TARGETS)/ir_share.log $(TARGETS)/compact/ir_share.log $(TARGETS)/compact_1200/ir_share.log
	@grep -H -e '^PASS' -e '^FAIL' $^ | sed 's|^build/targets/||'

CLOCK_TRUNK_LOGS := $(TARGETS)/clock_trunk.log $(TARGETS)/compact/clock_trunk.log \
                    $(TARGETS)/compact_1200/clock_trunk.log $(TARGETS)/compact/clock_trunk_fast.log \
                    $(TARGETS)/compact_1200/clock_trunk_fast.log

clock-trunk: $(CLOCK_TRUNK_LOGS)
	@for log in $^; do echo "$$log:"; sed -n '/corner, late/,$$p' $$log | grep -v '^\['; done

# The routed tile and compact top at the 1.2 GHz grade's period, with their
# failing endpoints sorted by class: the plan of the grade
PLAN := build/plan

$(PLAN)/tile_%.log: $(TILE)/final.odb constraints/wlx_tile_1200_func.sdc scripts/plan/retime.tcl
	@mkdir -p $(@D)
	DB_FILE=$(TILE)/final.odb SPEF_FILE=$(TILE)/final.spef SDC_FILE=constraints/wlx_tile_1200_func.sdc \
	  CORNER=$(word 2,$(subst _, ,$*)) CHECK=$(word 1,$(subst _, ,$*)) \
	  $(ROUTER) -log $@.new scripts/plan/retime.tcl > /dev/null
	@mv $@.new $@

$(PLAN)/compact_%.log: $(COMPACT)/final.odb constraints/wlx_top_1200_func.sdc scripts/plan/retime.tcl
	@mkdir -p $(@D)
	DB_FILE=$(COMPACT)/final.odb SPEF_FILE=$(COMPACT)/final.spef SDC_FILE=constraints/wlx_top_1200_func.sdc \
	  TILE_LIB=views/wlx_tile_$(word 2,$(subst _, ,$*)).lib \
	  CORNER=$(word 2,$(subst _, ,$*)) CHECK=$(word 1,$(subst _, ,$*)) \
	  $(ROUTER) -log $@.new scripts/plan/retime.tcl > /dev/null
	@mv $@.new $@

plan: $(foreach level,tile compact,$(foreach check,setup_slow hold_slow hold_fast,$(PLAN)/$(level)_$(check).log))
	@for log in $^; do sed -n '/^retime: /,$$p' $$log | grep -v '^\['; done

# The grade's review cases on the release 1.1 layouts and the grade's: SRAM
# and port paths, the reset drop, hold with the failing paths' cells in
# SLVT, and the clock at every flop timed flat. Each level is timed at SS,
# which writes its list of cells on failing paths, and then at FF.
REVIEW := build/review

review: $(TILE)/final.odb $(TILE_1200)/final.odb $(COMPACT)/final.odb $(COMPACT_1200)/final.odb \
        constraints/wlx_tile_1200_func.sdc constraints/wlx_top_1200_func.sdc
	@mkdir -p $(REVIEW)
	for entry in tile:$(TILE) tile_1200:$(TILE_1200); do \
	  IFS=: read -r name dir <<< "$$entry"; \
	  for corner in slow fast; do \
	    DB_FILE=$$dir/final.odb SPEF_FILE=$$dir/final.spef SDC_FILE=constraints/wlx_tile_1200_func.sdc \
	      CORNER=$$corner SWAP_LIST=$(REVIEW)/$${name}_swap.txt \
	      $(ROUTER) -log $(REVIEW)/$${name}_$$corner.log scripts/review/grade_tile.tcl > /dev/null; \
	  done; \
	done
	for entry in compact:$(COMPACT):views/wlx_tile compact_1200:$(COMPACT_1200):views/wlx_tile_1200; do \
	  IFS=: read -r name dir view <<< "$$entry"; \
	  for corner in slow fast; do \
	    DB_FILE=$$dir/final.odb SPEF_FILE=$$dir/final.spef SDC_FILE=constraints/wlx_top_1200_func.sdc \
	      CORNER=$$corner TILE_LIB=$${view}_$$corner.lib SWAP_LIST=$(REVIEW)/$${name}_swap.txt \
	      $(ROUTER) -log $(REVIEW)/$${name}_$$corner.log scripts/review/grade_top.tcl > /dev/null; \
	  done; \
	done
	for entry in flat:$(COMPACT):$(TILE):tile:compact flat_1200:$(COMPACT_1200):$(TILE_1200):tile_1200:compact_1200; do \
	  IFS=: read -r name top tile tile_name top_name <<< "$$entry"; \
	  for corner in slow fast; do \
	    TOP_NETLIST=$$top/final.v TOP_SPEF=$$top/final.spef TILE_NETLIST=$$tile/final.v \
	      TILE_SPEF=$$tile/final.spef SDC_FILE=constraints/wlx_top_1200_func.sdc CORNER=$$corner \
	      TILE_SWAP_LIST=$(REVIEW)/$${tile_name}_swap.txt TOP_SWAP_LIST=$(REVIEW)/$${top_name}_swap.txt \
	      $(ROUTER) -log $(REVIEW)/$${name}_$$corner.log scripts/review/grade_flat.tcl > /dev/null; \
	  done; \
	done
	@grep -h '^review' $(REVIEW)/*.log

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Each top's feed points follow its M9 straps. The files are committed,
# since the tops' configurations include them.
signoff/%.sources.toml: build/%/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# Every level from its RTL to GDS, the sign-off command on each in turn,
# recording its figures, then the targets that it does not measure, the
# simulations beside the testbench and the pictures. The command refuses to
# record in a run with the release bars, so a release run follows once the
# record is committed.
# Every step runs even where an earlier one fails, and the target fails if
# any did. A top's levels check reads its tile's report, so both tiles run
# first, side by side. The tops follow two at a time, since a third run at
# once would not fit the memory. The runs of a group share the cores.
SIGNOFF_CORES  := 14
SIGNOFF_GROUPS := "wlx_tile wlx_tile_1200" "wlx_top_compact_1200 wlx_top" "wlx_top_compact"

signoff: gds-tile views-tile gds-top gds-compact gds-tile-1200 views-tile-1200 gds-compact-1200 handoff \
         signoff/wlx_top.sources.toml signoff/wlx_top_compact.sources.toml signoff/wlx_top_compact_1200.sources.toml
	@mkdir -p build/logs
	status=0; \
	for group in $(SIGNOFF_GROUPS); do \
	  jobs=$$(( $(SIGNOFF_CORES) / $$(wc -w <<< "$$group") )); \
	  for level in $$group; do \
	    signoff run signoff/$$level.toml --record -j $$jobs > build/logs/signoff_$$level.log 2>&1 & \
	  done; \
	  for level in $$group; do wait -n || status=1; done; \
	  for level in $$group; do tail -n 1 build/logs/signoff_$$level.log; done; \
	done; \
	$(MAKE) -k plan targets ir-share scan xprop reset-bypass band-hold leakage clock-trunk pictures || status=1; \
	exit $$status

# The views that chip integration takes: GDS, LEF, Liberty at SS, TT and FF,
# netlist, SPEF and constraints of every level, and each level's pin order.
# Each is named by its level: wlx_tile and wlx_tile_1200, whose design is
# wlx_tile, and wlx_top, wlx_top_compact and wlx_top_compact_1200, whose
# design is wlx_top. An entry is level:design:stage:grade.
HANDOFF := build/handoff
LEVELS  := wlx_tile:wlx_tile:tile:1125 wlx_top:wlx_top:top:1125 wlx_top_compact:wlx_top:top:1125 \
           wlx_tile_1200:wlx_tile:tile:1200 wlx_top_compact_1200:wlx_top:top:1200

HANDOFF_INPUTS := $(foreach level,$(TILE) $(TOP) $(COMPACT) $(TILE_1200) $(COMPACT_1200), \
                    $(level)/final.gds $(level)/final.v $(level)/final.spef) \
                  $(TILE_VIEWS) $(TOP_VIEWS) $(COMPACT_VIEWS) $(TILE_1200_VIEWS) $(COMPACT_1200_VIEWS) \
                  scripts/pin_order.py scripts/flat_sdc.py scripts/handoff_level.sh grades/1125.tcl grades/1200.tcl \
                  $(wildcard constraints/*.sdc)

# The abstracts and timing views are committed under views/, as this
# target writes them.
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	for entry in $(LEVELS); do \
	  IFS=: read -r level design stage grade <<< "$$entry"; \
	  suffix=$$(sed -n 's/^set grade_suffix "\(.*\)"$$/\1/p' grades/$$grade.tcl); \
	  scripts/handoff_level.sh $$level $$design $$stage "$$suffix" $(HANDOFF); \
	done
	@if grep -l -i -w $(foreach name,$(TOOL_NAMES),-e $(name)) $(HANDOFF)/*.lef $(HANDOFF)/*.lib; then \
	  echo "handoff: the views above name a tool"; exit 1; fi
	@ls $(HANDOFF)

# ----------------------------------------------------------------------------
# Simulations beside the testbench
# ----------------------------------------------------------------------------

# The top's RTL from an unknown start through both resets, and a shift
# through every chain of both routed levels
xprop:
	tests/xprop/run.sh

scan: $(TILE)/final.v $(TOP)/final.v $(COMPACT)/final.v $(TILE_1200)/final.v $(COMPACT_1200)/final.v
	tests/scan/run.sh
	SCAN_DIR=build/scan/compact tests/scan/run.sh top $(COMPACT)/final.v $(TILE)/final.v
	SCAN_DIR=build/scan/tile_1200 tests/scan/run.sh tile $(TILE_1200)/final.v
	SCAN_DIR=build/scan/compact_1200 tests/scan/run.sh top $(COMPACT_1200)/final.v $(TILE_1200)/final.v

# The proof behind the shift mode's false path to the reset synchronisers
reset-bypass:
	tests/reset/prove_bypass.sh 1

# Every run of the testbench with the band registers' hold check bound into
# each tile. Sign-off's bench refuses a checker that binds into the design,
# so only this target runs it.
.PHONY: band-hold
band-hold:
	tb/run.sh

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

# The routed tile against the RTL through its synthesis netlist, one group
# of registers at a time: the logic outside the datapath, the rest of the
# datapath, the screen unit and each multiply-add unit
EQUIV_UNITS := -unit '^(?!u_datapath\.)' -unit '^u_datapath\.(?!units\[|u_screen\.)' \
  -unit '^u_datapath\.u_screen\.' \
  $(foreach unit,1 3 4 6 0 2 5,-unit '^u_datapath\.units\[$(unit)\]\.')

equivalence-routed: $(TILE)/final.v $(TILE)/synth/wlx_tile.v
	$(EQUIV) -top wlx_tile -netlist $(TILE)/final.v -synthesis $(TILE)/synth/wlx_tile.v \
	  -stages $(TILE)/synth/stages -pair '.' $(EQUIV_UNITS) -budget 900 \
	  -work $(TILE)/equiv-routed $(TILE_RTL)

# Sign-off's early checks: the tile on its placement, the top on its netlist.
# They take the threads that every other tool takes.
early: $(TILE)/place.odb $(TOP)/synth/wlx_top.v $(TILE_VIEWS)
	signoff run signoff/wlx_tile.toml --early $(TILE)/place.def -j $(THREADS)
	signoff run signoff/wlx_top.toml --early $(TOP)/synth/wlx_top.v -j $(THREADS)

# The compact top's early check, on its netlist synthesized with the tile's
# released views
early-compact: $(COMPACT)/synth/wlx_top.v $(wlx_top_compact_TILE_VIEWS)
	signoff run signoff/wlx_top_compact.toml --early $(COMPACT)/synth/wlx_top.v -j $(THREADS)

# The grade's tile on its placement, and its compact top on its netlist
# synthesized with the grade's committed tile views
early-1200: $(TILE_1200)/place.odb $(COMPACT_1200)/synth/wlx_top.v $(wlx_top_compact_1200_TILE_VIEWS)
	signoff run signoff/wlx_tile_1200.toml --early $(TILE_1200)/place.def -j $(THREADS)
	signoff run signoff/wlx_top_compact_1200.toml --early $(COMPACT_1200)/synth/wlx_top.v -j $(THREADS)

# The floorplan and scan targets of the placed tile and each placed top
check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	$(VIEWER) scripts/check_floorplan.tcl

# The compact top's, beside the placed tile
check-floorplan-compact: $(TILE)/place.odb $(COMPACT)/place.odb
	TOP_OUTLINE=wlx_top_compact $(VIEWER) scripts/check_floorplan.tcl

# The grade's compact top, beside the grade's placed tile
check-floorplan-compact-1200: $(TILE_1200)/place.odb $(COMPACT_1200)/place.odb
	TOP_OUTLINE=wlx_top_compact WLX_GRADE=1200 TILE_DEF=$(TILE_1200)/place.def $(VIEWER) scripts/check_floorplan.tcl

# The top's layout picture
$(TOP)/reports/place.png: $(TOP)/place.odb flow/top/picture.tcl
	$(VIEWER) -log $(TOP)/picture.log flow/top/picture.tcl > /dev/null

picture-top: $(TOP)/reports/place.png

# Pictures of both routed levels
$(TILE)/final.png: $(TILE)/final.def flow/common/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) -log $(TILE)/final_picture.log flow/common/picture.tcl > /dev/null

$(TOP)/final.png: $(TOP)/final.def $(TILE)/wlx_tile.lef flow/common/picture.tcl
	MACRO_LEFS="$(TILE)/wlx_tile.lef $(SRAM_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  $(VIEWER) -log $(TOP)/final_picture.log flow/common/picture.tcl > /dev/null

$(COMPACT)/final.png: $(COMPACT)/final.def views/wlx_tile.lef flow/common/picture.tcl
	MACRO_LEFS="views/wlx_tile.lef $(SRAM_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  $(VIEWER) -log $(COMPACT)/final_picture.log flow/common/picture.tcl > /dev/null

$(TILE_1200)/final.png: $(TILE_1200)/final.def flow/common/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) -log $(TILE_1200)/final_picture.log flow/common/picture.tcl > /dev/null

$(COMPACT_1200)/final.png: $(COMPACT_1200)/final.def views/wlx_tile_1200.lef flow/common/picture.tcl
	MACRO_LEFS="views/wlx_tile_1200.lef $(SRAM_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ \
	  $(VIEWER) -log $(COMPACT_1200)/final_picture.log flow/common/picture.tcl > /dev/null

pictures: $(TILE)/final.png $(TOP)/final.png $(COMPACT)/final.png $(TILE_1200)/final.png $(COMPACT_1200)/final.png

# Every check of continuous integration, in three lanes side by side
ci:
	scripts/ci.sh
