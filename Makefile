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
        check-floorplan-compact early-compact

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

# The routing stage writes the parasitics too. The check makes make read
# their dates again once the stage has run.
$(TILE)/route.spef: $(TILE)/route.odb
	@test -f $@

# Cells move toward RVT where their slack allows, on the routed wires.
VT_SWAP := flow/common/vt_swap.tcl

$(TILE)/.final.sum: $(TILE)/route.odb $(TILE)/route.spef flow/tile/vt_swap.tcl $(VT_SWAP) $(COMMON) \
                    constraints/wlx_tile_func.sdc FORCE
	$(call stamp,$(ROUTER))

$(TILE)/final.odb: $(TILE)/.final.sum
	$(ROUTER) -log $(TILE)/final.log flow/tile/vt_swap.tcl > /dev/null
	@grep '^vt: ' $(TILE)/final.log
	@head -4 $(TILE)/final.rpt

$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb
	@test -f $@

$(TILE)/final.gds: $(TILE)/final.def flow/common/stream.py
	$(STREAM) $@ $< $(LYT) --lef $(KIT_LEFS) --gds $(KIT_GDS) > $(TILE)/stream.log

# The views are written one corner a session, from constraints without the
# driving cell. The LEF comes with the slow view.
$(TILE)/views.sdc: constraints/wlx_tile_func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE)/wlx_tile_%.lib: $(TILE)/final.odb $(TILE)/final.spef $(TILE)/views.sdc flow/tile/views.tcl $(COMMON)
	VIEW_CORNER=$* $(ROUTER) -log $(TILE)/views_$*.log flow/tile/views.tcl > /dev/null

$(TILE)/wlx_tile.lef: $(TILE)/wlx_tile_slow.lib
	@test -f $@

TILE_VIEWS := $(TILE)/wlx_tile.lef $(foreach corner,slow typical fast,$(TILE)/wlx_tile_$(corner).lib)

synth-tile:     $(TILE)/synth/wlx_tile.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile:     $(TILE)/place.odb $(TILE)/place.png
check-tile:     $(TILE)/check_func.log $(TILE)/check_shift.log
cts-tile:       $(TILE)/cts.odb
route-tile:     $(TILE)/route.odb
vt-tile:        $(TILE)/final.odb
views-tile:     $(TILE_VIEWS)
gds-tile:       $(TILE)/final.gds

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
TOP     := build/wlx_top
COMPACT := build/wlx_top_compact

TOP_FLOW := flow/top/settings.tcl flow/top/trunk.tcl $(COMMON) constraints/wlx_top_func.sdc

# $(1): outline, $(2): short name of its make targets, $(3): folder of the
# tile's views
define top_rules
$(1)_DIR        := build/$(1)
$(1)_TILE_VIEWS := $(3)/wlx_tile.lef $(foreach corner,slow typical fast,$(3)/wlx_tile_$(corner).lib)
$(1)_FLOW       := $(TOP_FLOW) flow/top/outlines/$(1).tcl
$(1)_ROUTER     := $(if $(filter wlx_top,$(1)),,TOP_OUTLINE=$(1) )$(ROUTER)
$(1)_SYNTH      := $(SYNTH) -top wlx_top -out build/$(1)/synth -sdc constraints/wlx_top_func.sdc \
                   -reset rst_n -reset hresetn -blackbox wlx_tile \
                   -macro_lib $(3)/wlx_tile_slow.lib \
                   $(foreach sram,$(SRAMS),-macro_lib $(KIT)/lib/NLDM/$(sram).lib)

build/$(1)/.synth.sum: $(TOP_RTL) tools/synth.tcl constraints/wlx_top_func.sdc \
                       $(3)/wlx_tile_slow.lib FORCE
	$$(call stamp,$$($(1)_SYNTH))

build/$(1)/synth/wlx_top.v: build/$(1)/.synth.sum
	@mkdir -p $$(@D)
	$$($(1)_SYNTH) $(TOP_RTL) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@cat build/$(1)/synth/cells.txt

# The top's stages load the tile's LEF and its timing views at both corners.
build/$(1)/.floorplan.sum: build/$(1)/synth/wlx_top.v $$($(1)_TILE_VIEWS) flow/top/floorplan.tcl \
                           flow/top/pins.tcl flow/top/pdn.tcl $$($(1)_FLOW) FORCE
	$$(call stamp,$$($(1)_ROUTER))

build/$(1)/pdn.odb: build/$(1)/.floorplan.sum
	$$($(1)_ROUTER) -log build/$(1)/floorplan.log flow/top/floorplan.tcl > /dev/null
	$$($(1)_ROUTER) -log build/$(1)/pins.log flow/top/pins.tcl > /dev/null
	$$($(1)_ROUTER) -log build/$(1)/pdn.log flow/top/pdn.tcl > /dev/null

# The top's chains run through the tiles', whose length it reads from the
# tile's final netlist.
build/$(1)/.place.sum: build/$(1)/pdn.odb $(TILE)/final.v flow/top/place.tcl $$($(1)_FLOW) FORCE
	$$(call stamp,$$($(1)_ROUTER))

build/$(1)/place.odb: build/$(1)/.place.sum
	$$($(1)_ROUTER) -log build/$(1)/place.log flow/top/place.tcl > /dev/null

build/$(1)/.cts.sum: build/$(1)/place.odb $$($(1)_TILE_VIEWS) flow/top/cts.tcl $$($(1)_FLOW) FORCE
	$$(call stamp,$$($(1)_ROUTER))

build/$(1)/cts.odb: build/$(1)/.cts.sum
	$$($(1)_ROUTER) -log build/$(1)/cts.log flow/top/cts.tcl > /dev/null
	@head -3 build/$(1)/reports/cts.rpt

build/$(1)/.route.sum: build/$(1)/cts.odb flow/top/route.tcl $$($(1)_FLOW) FORCE
	$$(call stamp,$$($(1)_ROUTER))

build/$(1)/route.odb: build/$(1)/.route.sum
	$$($(1)_ROUTER) -log build/$(1)/route.log flow/top/route.tcl > /dev/null
	@head -4 build/$(1)/reports/route.rpt

# Violations left after routing are repaired on the extracted database,
# and only the nets of touched cells are routed again.
build/$(1)/route.spef: build/$(1)/route.odb
	@test -f $$@

build/$(1)/.eco.sum: build/$(1)/route.odb flow/top/eco.tcl $$($(1)_FLOW) FORCE
	$$(call stamp,$$($(1)_ROUTER))

build/$(1)/eco.odb: build/$(1)/.eco.sum
	$$($(1)_ROUTER) -log build/$(1)/eco.log flow/top/eco.tcl > /dev/null
	@head -4 build/$(1)/reports/eco.rpt

build/$(1)/eco.spef: build/$(1)/eco.odb
	@test -f $$@

build/$(1)/.final.sum: build/$(1)/eco.odb build/$(1)/eco.spef flow/top/vt_swap.tcl $(VT_SWAP) $$($(1)_FLOW) FORCE
	$$(call stamp,$$($(1)_ROUTER))

build/$(1)/final.odb: build/$(1)/.final.sum
	$$($(1)_ROUTER) -log build/$(1)/final.log flow/top/vt_swap.tcl > /dev/null
	@grep '^vt: ' build/$(1)/final.log
	@head -4 build/$(1)/reports/final.rpt

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb
	@test -f $$@

# The SRAMs come as abstracts only, and keep no layout in the GDS.
build/$(1)/final.gds: build/$(1)/final.def $(TILE)/final.gds $(3)/wlx_tile.lef flow/common/stream.py
	$(STREAM) $$@ $$< $(LYT) --lef $(KIT_LEFS) $(3)/wlx_tile.lef \
	  $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef) \
	  --gds $(KIT_GDS) $(TILE)/final.gds --empty 'fake.*' > build/$(1)/stream.log

# The top's views, as the tile's
build/$(1)/views.sdc: constraints/wlx_top_func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

build/$(1)/wlx_top_%.lib: build/$(1)/final.odb build/$(1)/final.spef build/$(1)/views.sdc $(3)/wlx_tile_%.lib \
                          flow/top/views.tcl $$($(1)_FLOW)
	VIEW_CORNER=$$* $$($(1)_ROUTER) -log build/$(1)/views_$$*.log flow/top/views.tcl > /dev/null

build/$(1)/wlx_top.lef: build/$(1)/wlx_top_slow.lib
	@test -f $$@

$(1)_VIEWS := build/$(1)/wlx_top.lef $(foreach corner,slow typical fast,build/$(1)/wlx_top_$(corner).lib)

synth-$(2):     build/$(1)/synth/wlx_top.v
floorplan-$(2): build/$(1)/pdn.odb
place-$(2):     build/$(1)/place.odb
cts-$(2):       build/$(1)/cts.odb
route-$(2):     build/$(1)/route.odb
eco-$(2):       build/$(1)/eco.odb
vt-$(2):        build/$(1)/final.odb
gds-$(2):       build/$(1)/final.gds
views-$(2):     $$($(1)_VIEWS)
endef

$(eval $(call top_rules,wlx_top,top,$(TILE)))
$(eval $(call top_rules,wlx_top_compact,compact,views))

TOP_VIEWS     := $(wlx_top_VIEWS)
COMPACT_VIEWS := $(wlx_top_compact_VIEWS)

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

TARGETS := build/targets
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef)

$(TARGETS)/vt_mix_tile.log: $(TILE)/final.def scripts/targets/vt_mix.py scripts/targets/layout.py
	@mkdir -p $(@D)
	python3 scripts/targets/vt_mix.py $< > $@.new
	@mv $@.new $@

$(TARGETS)/utilization.log: $(TILE)/final.def scripts/targets/utilization.py scripts/targets/layout.py
	@mkdir -p $(@D)
	python3 scripts/targets/utilization.py $< > $@.new
	@mv $@.new $@

# Insertion delay and skew of the tile at each corner, one corner a session
$(TARGETS)/clock_tile_%.log: $(TILE)/final.odb scripts/targets/clock_tree.tcl scripts/targets/corner.tcl
	@mkdir -p $(@D)
	DB_FILE=$(TILE)/final.odb SDC_FILE=constraints/wlx_tile_func.sdc SPEF_FILE=$(TILE)/final.spef \
	  CORNER=$* $(ROUTER) -log $@.new scripts/targets/clock_tree.tcl > /dev/null
	@mv $@.new $@

# Leakage at TT of the tile before and after its Vt swap
$(TARGETS)/leakage_tile.log: $(TILE)/route.odb $(TILE)/final.odb scripts/targets/leakage.tcl flow/common/libraries.tcl
	@mkdir -p $(@D)
	DB_FILE=$(TILE)/route.odb $(ROUTER) -log $@.before scripts/targets/leakage.tcl > /dev/null
	DB_FILE=$(TILE)/final.odb $(ROUTER) -log $@.after scripts/targets/leakage.tcl > /dev/null
	grep -h '^leakage: ' $@.before $@.after > $@
	@rm $@.before $@.after

# The targets of each outline of the top. $(1): outline, $(2): folder of
# its logs, $(3): folder of the tile's views
define top_targets
$(2)/vt_mix.log: build/$(1)/final.def scripts/targets/vt_mix.py scripts/targets/layout.py
	@mkdir -p $$(@D)
	python3 scripts/targets/vt_mix.py $$< > $$@.new
	@mv $$@.new $$@

$(2)/channels.log: build/$(1)/final.def $(3)/wlx_tile.lef scripts/targets/channels.py scripts/targets/layout.py
	@mkdir -p $$(@D)
	python3 scripts/targets/channels.py $$< --lef $(3)/wlx_tile.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef)) > $$@.new
	@mv $$@.new $$@

# Insertion delay and skew at each corner, one corner a session
$(2)/clock_top_%.log: build/$(1)/final.odb $$($(1)_TILE_VIEWS) scripts/targets/clock_tree.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/final.odb SDC_FILE=constraints/wlx_top_func.sdc SPEF_FILE=build/$(1)/final.spef \
	  TILE_LIB=$(3)/wlx_tile_$$*.lib CORNER=$$* $(ROUTER) -log $$@.new scripts/targets/clock_tree.tcl > /dev/null
	@mv $$@.new $$@

# Arrival at each stage of the clock trunk, a report without a verdict
$(2)/clock_trunk.log: build/$(1)/final.odb $$($(1)_TILE_VIEWS) scripts/targets/clock_trunk.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/final.odb SDC_FILE=constraints/wlx_top_func.sdc SPEF_FILE=build/$(1)/final.spef \
	  TILE_LIB=$(3)/wlx_tile_slow.lib CORNER=slow $(ROUTER) -log $$@.new scripts/targets/clock_trunk.tcl > /dev/null
	@mv $$@.new $$@

# The top with every tile by instance, against the top's own figures
$(2)/flat_%.log: build/$(1)/final.odb $(TILE)/final.odb scripts/targets/flat_timing.tcl scripts/targets/corner.tcl
	@mkdir -p $$(@D)
	TOP_NETLIST=build/$(1)/final.v TOP_SPEF=build/$(1)/final.spef TILE_NETLIST=$(TILE)/final.v \
	  TILE_SPEF=$(TILE)/final.spef TOP_REPORT=build/$(1)/reports/final.rpt CORNER=$$* \
	  $(ROUTER) -log $$@.new scripts/targets/flat_timing.tcl > /dev/null
	@mv $$@.new $$@

# Leakage at TT before and after the Vt swap
$(2)/leakage_top.log: build/$(1)/eco.odb build/$(1)/final.odb scripts/targets/leakage.tcl flow/common/libraries.tcl
	@mkdir -p $$(@D)
	DB_FILE=build/$(1)/eco.odb $(ROUTER) -log $$@.before scripts/targets/leakage.tcl > /dev/null
	DB_FILE=build/$(1)/final.odb $(ROUTER) -log $$@.after scripts/targets/leakage.tcl > /dev/null
	grep -h '^leakage: ' $$@.before $$@.after > $$@
	@rm $$@.before $$@.after

# The drops of the tile and this top from their sign-off reports
$(2)/ir_share.log: build/signoff/wlx_tile/report.json build/signoff/$(1)/report.json scripts/targets/ir_share.py
	@mkdir -p $$(@D)
	python3 scripts/targets/ir_share.py $$(wordlist 1,2,$$^) > $$@.new
	@mv $$@.new $$@

$(1)_TARGET_LOGS := $(foreach name,vt_mix channels clock_top_slow clock_top_fast flat_slow flat_fast,$(2)/$(name).log)
endef

$(eval $(call top_targets,wlx_top,$(TARGETS),$(TILE)))
$(eval $(call top_targets,wlx_top_compact,$(TARGETS)/compact,views))

TARGET_LOGS := $(foreach name,vt_mix_tile utilization clock_tile_slow clock_tile_fast,$(TARGETS)/$(name).log) \
               $(wlx_top_TARGET_LOGS) $(wlx_top_compact_TARGET_LOGS)

targets: $(TARGET_LOGS)
	@grep -H -e '^PASS' -e '^FAIL' $^ | sed 's|^build/targets/||'

leakage: $(TARGETS)/leakage_tile.log $(TARGETS)/leakage_top.log $(TARGETS)/compact/leakage_top.log
	@grep -H '' $^ | sed 's|^build/targets/||'

ir-share: $(TARGETS)/ir_share.log $(TARGETS)/compact/ir_share.log
	@grep -H -e '^PASS' -e '^FAIL' $^ | sed 's|^build/targets/||'

clock-trunk: $(TARGETS)/clock_trunk.log $(TARGETS)/compact/clock_trunk.log
	@for log in $^; do echo "$$log:"; sed -n '/corner, late/,$$p' $$log | grep -v '^\['; done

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
# any did. The tops' levels check reads the tile's report, so the tile runs
# first; the two tops then run side by side, each on half the cores.
SIGNOFF_JOBS := 7

signoff: gds-tile views-tile gds-top gds-compact handoff signoff/wlx_top.sources.toml \
         signoff/wlx_top_compact.sources.toml
	@mkdir -p build/logs
	status=0; \
	signoff run signoff/wlx_tile.toml --record -j 14 > build/logs/signoff_wlx_tile.log 2>&1 || status=1; \
	tail -n 1 build/logs/signoff_wlx_tile.log; \
	for level in wlx_top wlx_top_compact; do \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) > build/logs/signoff_$$level.log 2>&1 & \
	done; \
	for level in wlx_top wlx_top_compact; do wait -n || status=1; done; \
	for level in wlx_top wlx_top_compact; do tail -n 1 build/logs/signoff_$$level.log; done; \
	$(MAKE) -k targets ir-share scan xprop reset-bypass band-hold leakage clock-trunk pictures || status=1; \
	exit $$status

# The views that chip integration takes: GDS, LEF, Liberty at SS, TT and FF,
# netlist, SPEF and constraints of every level, and each level's pin order.
# Each is named by its level: wlx_tile, wlx_top or wlx_top_compact, whose
# design is wlx_top.
HANDOFF := build/handoff
LEVELS  := wlx_tile:wlx_tile:tile wlx_top:wlx_top:top wlx_top_compact:wlx_top:top

HANDOFF_INPUTS := $(foreach level,$(TILE) $(TOP) $(COMPACT),$(level)/final.gds $(level)/final.v $(level)/final.spef) \
                  $(TILE_VIEWS) $(TOP_VIEWS) $(COMPACT_VIEWS) scripts/pin_order.py \
                  $(foreach level,wlx_tile wlx_top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

# The abstracts and timing views are committed under views/. Their first
# line, where the router names itself and its build, is replaced by one that
# names this target and the view script, so that a rebuild of the same layout
# gives the same files.
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for entry in $(LEVELS); do \
	  IFS=: read -r level design stage <<< "$$entry"; \
	  dir=build/$$level; \
	  script=flow/$$stage/views.tcl; \
	  cp $$dir/final.gds $(HANDOFF)/$$level.gds; \
	  sed -e '1{/^# generated-by:/d}' $$dir/$$design.lef | \
	    { echo "# generated-by: make handoff, $$script"; cat; } > $(HANDOFF)/$$level.lef; \
	  for corner in slow typical fast; do \
	    sed -e '1{/^\/\* generated-by:.*\*\/$$/d}' $$dir/$${design}_$$corner.lib | \
	      { echo "/* generated-by: make handoff, $$script */"; cat; } > $(HANDOFF)/$${level}_$$corner.lib; \
	  done; \
	  cp $$dir/final.v $(HANDOFF)/$$level.v; \
	  cp $$dir/final.spef $(HANDOFF)/$$level.spef; \
	  for mode in func shift; do \
	    cp constraints/$${design}_$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc; \
	  done; \
	  python3 scripts/pin_order.py $$dir/$$design.lef $$design > $(HANDOFF)/$${level}_pins.csv; \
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

scan: $(TILE)/final.v $(TOP)/final.v $(COMPACT)/final.v
	tests/scan/run.sh
	SCAN_DIR=build/scan/compact tests/scan/run.sh top $(COMPACT)/final.v $(TILE)/final.v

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

# The floorplan and scan targets of the placed tile and each placed top
check-floorplan: $(TILE)/place.odb $(TOP)/place.odb
	$(VIEWER) scripts/check_floorplan.tcl

# The compact top's, beside the placed tile
check-floorplan-compact: $(TILE)/place.odb $(COMPACT)/place.odb
	TOP_OUTLINE=wlx_top_compact $(VIEWER) scripts/check_floorplan.tcl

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

pictures: $(TILE)/final.png $(TOP)/final.png $(COMPACT)/final.png

# Every check of continuous integration, in three lanes side by side
ci:
	scripts/ci.sh
