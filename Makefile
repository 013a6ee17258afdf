# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of the partition and the top
# ----------------------------------------------------------------------------

BUILD     := build
THREADS   ?= 4
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PDK_ROOT FLOW_HOME THREADS

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all lsf_part lsf_top ci lock check-floorplan check-floorplan-moved check-trunk FORCE

all: lsf_part lsf_top

# ---------------------------------------------------------------- sources
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TOP_FILES  := $(call json_files,design.json)
PART_FILES := $(call json_files,designs/lsf_part.json)
PART_ONLY  := $(filter-out rtl/lsf_pkg.sv rtl/lsf_clock_gate.sv rtl/lsf_reset_sync.sv rtl/lsf_mbist_engine.sv,$(PART_FILES))
HEADERS    := $(wildcard rtl/*.svh)

# ---------------------------------------------------------------- views
SRAM_WIDE   := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_TABLE  := RM_IHPSG13_1P_256x32_c2_bm_bist
STD_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SLOW_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PART_VIEWS  := $(BUILD)/lsf_part/views
PART_LEF    := $(PART_VIEWS)/lsf_part.lef
PART_LIBS   := $(PART_VIEWS)/lsf_part_slow.lib $(PART_VIEWS)/lsf_part_typ.lib $(PART_VIEWS)/lsf_part_fast.lib

# Per level: synthesis sources, macro views and the picture's LEFs
lsf_part_SYNTH_FILES := $(PART_FILES)
lsf_part_MACRO_LEFS  := $(KIT)/sg13g2_sram/lef/$(SRAM_WIDE).lef
lsf_part_KIT_LIBS    := $(KIT)/sg13g2_sram/lib/$(SRAM_WIDE)_slow_1p08V_125C.lib
lsf_part_MACRO_LIBS  := $(lsf_part_KIT_LIBS)

lsf_top_SYNTH_FILES  := $(filter-out $(PART_ONLY),$(TOP_FILES))
lsf_top_MACRO_LEFS   := $(KIT)/sg13g2_sram/lef/$(SRAM_TABLE).lef $(CURDIR)/$(PART_LEF)
lsf_top_KIT_LIBS     := $(KIT)/sg13g2_sram/lib/$(SRAM_TABLE)_slow_1p08V_125C.lib
lsf_top_MACRO_LIBS   := $(lsf_top_KIT_LIBS) $(CURDIR)/$(PART_VIEWS)/lsf_part_slow.lib

# Content keys, also used by the included rules
synth_sources = $($(1)_SYNTH_FILES) $(HEADERS) tools/synth.tcl constraints/$(1).func.sdc $($(1)_KIT_LIBS)

content_key = $(shell mkdir -p $(dir $(1)) && \
	new=$$(sha256sum $(2) | sed 's|$(CURDIR)/||' | sha256sum) && \
	if [ "$$new" != "$$(cat $(1) 2>/dev/null)" ]; then echo "$$new" > $(1).$$$$ && mv $(1).$$$$ $(1); fi)

include tools/tools.mk
include $(wildcard mk/*.mk)

# ---------------------------------------------------------------- synthesis
# Synthesis reruns only when the content of its sources changes. Each level's
# key holds a hash of them and is written while make reads this file, and
# only when the hash moves, so a touched but unchanged source redoes nothing
# and make -n never takes the key for remade. The partition's views are built
# files, and the top's synthesis depends on them by time. The key goes
# through a file of this session's own, since two sessions side by side could
# otherwise read a half-written one.
$(foreach level,lsf_part lsf_top,$(call content_key,$(BUILD)/$(level)/synth.key,$(call synth_sources,$(level))))

$(BUILD)/lsf_top/synth.v: $(PART_VIEWS)/lsf_part_slow.lib $(PART_LEF)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	DESIGN=$* OUT_DIR=$(CURDIR)/$(@D) \
	TECH_LEF=$(word 1,$(STD_LEFS)) SC_LEF=$(word 2,$(STD_LEFS)) SLOW_LIB=$(SLOW_LIB) \
	MACRO_LEFS="$($*_MACRO_LEFS)" MACRO_SLOW_LIBS="$($*_MACRO_LIBS)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$($*_SYNTH_FILES))" INCLUDE_DIR=$(CURDIR)/rtl \
	SDC=$(CURDIR)/constraints/$*.func.sdc SDC_SOURCE_DIR=/opt/signoff \
	$(call timed,$(@D)/synth) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# ---------------------------------------------------------------- layout stages
# Each stage reads the database of the one before and writes its own, so a
# run restarts from the first stage whose inputs changed.
timed = /usr/bin/time -f '%e' -o $(1).seconds

layout = DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) SDC=$(CURDIR)/constraints/$(1).func.sdc FLOW_DIR=$(CURDIR)/flow \
	$(call timed,$(BUILD)/$(1)/$(3)) $(LAYOUT_RUN) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| (tail -n 20 $(BUILD)/$(1)/$(3).log; exit 1)

FLOW_COMMON := flow/common/setup.tcl flow/common/report.tcl flow/common/scan.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth.v constraints/%.func.sdc $(FLOW_COMMON) flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl
	$(call layout,$*,flow/$*/floorplan.tcl,2_floorplan)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_floorplan.odb flow/common/swap.tcl
	$(call layout,$*,flow/common/swap.tcl,3_scan)

$(BUILD)/%/4_place.odb: $(BUILD)/%/3_scan.odb flow/%/place.tcl flow/common/interface.tcl
	$(call layout,$*,flow/$*/place.tcl,4_place)
	@cat $(BUILD)/$*/reports/4_place.rpt

$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_place.odb flow/%/clock.tcl flow/common/route.tcl
	CORNERS="slow fast" $(call layout,$*,flow/$*/clock.tcl,5_cts)
	@cat $(BUILD)/$*/reports/5_cts.rpt

# Both levels balance their trees on the routed stage's own extraction.
$(BUILD)/lsf_part/6_3_eco.odb: flow/common/balance.tcl flow/common/tree.tcl $(BUILD)/lsf_part/6_2_route.slow.spef
$(BUILD)/lsf_top/6_3_eco.odb: flow/common/balance.tcl flow/common/tree.tcl flow/common/targets.tcl flow/lsf_top/balance.tcl \
                              $(BUILD)/lsf_top/6_2_route.slow.spef $(PART_LIBS)
$(BUILD)/lsf_top/5_cts.odb: flow/common/tree.tcl flow/common/targets.tcl
$(BUILD)/%/5_cts.odb $(BUILD)/%/6_1_global.odb: $(LAYOUT_HOOK)

$(BUILD)/lsf_top/2_floorplan.odb: $(PART_LEF) $(PART_VIEWS)/lsf_part_slow.lib

# ---------------------------------------------------------------- routing
# Global route with repair and fill, detailed route, repair on the extracted
# wires with a route of the changed nets, and the final database.
ROUTE_COMMON := flow/common/route.tcl flow/common/eco.tcl

$(BUILD)/%/6_1_global.odb: $(BUILD)/%/5_cts.odb flow/%/global.tcl $(ROUTE_COMMON)
	CORNERS="slow fast" $(call layout,$*,flow/$*/global.tcl,6_1_global)
	@cat $(BUILD)/$*/reports/6_1_global.corners

$(BUILD)/%/6_2_route.odb: $(BUILD)/%/6_1_global.odb flow/%/route.tcl $(ROUTE_COMMON)
	CORNERS="slow fast" $(call layout,$*,flow/$*/route.tcl,6_2_route)

$(BUILD)/%/6_3_eco.odb: $(BUILD)/%/6_2_route.odb $(BUILD)/%/6_2_route.filled.slow.spef flow/%/eco.tcl $(ROUTE_COMMON) $(LAYOUT_HOOK)
	CORNERS="slow fast" $(call layout,$*,flow/$*/eco.tcl,6_3_eco)

# The top trims its clock balance on the repaired stage's own extraction.
$(BUILD)/lsf_top/6_4_trim.odb: $(BUILD)/lsf_top/6_3_eco.odb $(BUILD)/lsf_top/6_3_eco.slow.spef flow/lsf_top/trim.tcl \
                               flow/lsf_top/balance.tcl flow/common/balance.tcl flow/common/tree.tcl flow/common/targets.tcl \
                               flow/common/route.tcl $(LAYOUT_HOOK)
	CORNERS="slow fast" $(call layout,lsf_top,flow/lsf_top/trim.tcl,6_4_trim)

$(BUILD)/lsf_top/6_final.odb: $(BUILD)/lsf_top/6_4_trim.odb

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_3_eco.odb flow/%/finish.tcl $(ROUTE_COMMON)
	CORNERS="slow fast" $(call layout,$*,flow/$*/finish.tcl,6_final)

# The final stage writes its DEF with the database. The final report is
# asked for by the level targets, not through the DEF, which it postdates, so
# that make -n sees nothing to remake behind the DEF.
$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;

# ---------------------------------------------------------------- extraction
# Every routed stage is extracted by OpenROAD from its DEF, as sign-off
# extracts, because the router's own extraction read 3.3% more capacitance
# and about 10% more on nets under 5 fF. The stage's reports and the next
# stage read the corner files.
define routed_stage
$(BUILD)/$(1)/$(2).spef $(BUILD)/$(1)/$(2).slow.spef $(BUILD)/$(1)/$(2).fast.spef &: $(BUILD)/$(1)/$(2).odb flow/common/extract.tcl
	BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) STAGE=$(2) LEF_FILES="$(STD_LEFS) $($(1)_MACRO_LEFS)" \
	$(call timed,$(BUILD)/$(1)/$(2)_extract) $(OPENROAD_RUN) flow/common/extract.tcl > $(BUILD)/$(1)/$(2)_extract.log 2>&1 \
	|| (tail -n 20 $(BUILD)/$(1)/$(2)_extract.log; exit 1)
	@grep -h 'RCX-0045\|RCX-0043' $(BUILD)/$(1)/$(2)_extract.log | tail -n 1

$(BUILD)/$(1)/reports/$(2).corners: $(BUILD)/$(1)/$(2).slow.spef flow/common/extracted.tcl $(ROUTE_COMMON)
	STAGE=$(2) CORNERS="slow fast" $(call layout,$(1),flow/common/extracted.tcl,$(2)_report)
	$(if $(filter-out 6_final,$(2)),@grep -h violations $(BUILD)/$(1)/reports/$(2).rpt)
	@cat $$@

$(1)-$(3): $(BUILD)/$(1)/reports/$(2).corners
endef
$(foreach level,lsf_part lsf_top, \
    $(eval $(call routed_stage,$(level),6_2_route,route)) \
    $(eval $(call routed_stage,$(level),6_3_eco,eco)) \
    $(eval $(call routed_stage,$(level),6_final,final)))
$(eval $(call routed_stage,lsf_top,6_4_trim,trim))

# Readers of the final parasitics and of the repaired stage's report
$(PART_LIBS): $(BUILD)/lsf_part/6_final.slow.spef
ci-route: $(BUILD)/lsf_part/reports/6_3_eco.corners $(BUILD)/lsf_top/reports/6_4_trim.corners

# ---------------------------------------------------------------- layout stream
# The routed DEF is merged with the kit's cell and memory layouts, and the top
# with the partition's filled stream.
STREAM_RUN := klayout -zz -r flow/common/stream.py
SRAM_GDS    = $(KIT)/sg13g2_sram/gds/$(1).gds

lsf_part_STREAM_LEFS := $(STD_LEFS) $(lsf_part_MACRO_LEFS)
lsf_part_STREAM_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(call SRAM_GDS,$(SRAM_WIDE))
lsf_top_STREAM_LEFS  := $(STD_LEFS) $(lsf_top_MACRO_LEFS)
lsf_top_STREAM_GDS   := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(call SRAM_GDS,$(SRAM_TABLE)) \
                        $(call SRAM_GDS,$(SRAM_WIDE)) $(BUILD)/lsf_part/6_final.gds

$(BUILD)/%/6_stream.gds: $(BUILD)/%/6_final.def flow/common/stream.py
	$(call timed,$(BUILD)/$*/6_stream) $(STREAM_RUN) -rd DEF_FILE=$< -rd GDS_FILE=$@ \
	    -rd "LEF_FILES=$($*_STREAM_LEFS)" -rd "GDS_FILES=$($*_STREAM_GDS)" > $(BUILD)/$*/6_stream.log 2>&1 \
	    || (grep -v 'No mapping for purpose' $(BUILD)/$*/6_stream.log | tail -n 20; exit 1)
	@tail -n 1 $(BUILD)/$*/6_stream.log

$(BUILD)/lsf_top/6_stream.gds: $(BUILD)/lsf_part/6_final.gds

# ---------------------------------------------------------------- fill
# Each level fills the layers that it owns. The SRAMs keep out the layers
# that they draw, and at the top the partitions keep out every layer but
# TopMetal2. Fill enters the SRAMs' placement halos up to 5 um from the
# macros, because without the halos Activ, Metal2 and Metal3 stay under the
# kit's global density minimum (runs/density.rst).
FILL_RUN := klayout -zz -r flow/common/fill.py

lsf_part_FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
lsf_part_FILL_MACROS := $(SRAM_WIDE):5
lsf_part_FILL_BLOCKS :=
lsf_top_FILL_LAYERS  := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
lsf_top_FILL_MACROS  := $(SRAM_TABLE):5
lsf_top_FILL_BLOCKS  := lsf_part

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_stream.gds flow/common/fill.py
	$(call timed,$(BUILD)/$*/6_fill) $(FILL_RUN) -rd IN_GDS=$< -rd OUT_GDS=$@ \
	    -rd "FILL_LAYERS=$($*_FILL_LAYERS)" -rd "MACROS=$($*_FILL_MACROS)" -rd "BLOCKS=$($*_FILL_BLOCKS)" \
	    > $(BUILD)/$*/6_fill.log 2>&1 || (tail -n 20 $(BUILD)/$*/6_fill.log; exit 1)
	@cat $(BUILD)/$*/6_fill.log

# ---------------------------------------------------------------- repair with fill
# The repair on extracted wires reads the routed stage extracted with its
# metal fill, drawn as a grounded net, because fill took 0.33 ns of setup
# slack from the partition's bank write paths (runs/fill_timing.rst). The
# routed stage is streamed and filled as the final one is.
FILL_SHAPES_RUN := klayout -zz -r scripts/fill_shapes.py

$(BUILD)/%/6_2_route.def: $(BUILD)/%/6_2_route.odb ;

$(BUILD)/%/6_2_route_stream.gds: $(BUILD)/%/6_2_route.def flow/common/stream.py
	$(STREAM_RUN) -rd DEF_FILE=$< -rd GDS_FILE=$@ \
	    -rd "LEF_FILES=$($*_STREAM_LEFS)" -rd "GDS_FILES=$($*_STREAM_GDS)" > $(BUILD)/$*/6_2_route_stream.log 2>&1 \
	    || (grep -v 'No mapping for purpose' $(BUILD)/$*/6_2_route_stream.log | tail -n 20; exit 1)

$(BUILD)/lsf_top/6_2_route_stream.gds: $(BUILD)/lsf_part/6_final.gds

$(BUILD)/%/6_2_route_fill.gds: $(BUILD)/%/6_2_route_stream.gds flow/common/fill.py
	$(FILL_RUN) -rd IN_GDS=$< -rd OUT_GDS=$@ \
	    -rd "FILL_LAYERS=$($*_FILL_LAYERS)" -rd "MACROS=$($*_FILL_MACROS)" -rd "BLOCKS=$($*_FILL_BLOCKS)" \
	    > $(BUILD)/$*/6_2_route_fill.log 2>&1 || (tail -n 20 $(BUILD)/$*/6_2_route_fill.log; exit 1)

$(BUILD)/%/6_2_route.fill.txt: $(BUILD)/%/6_2_route_fill.gds scripts/fill_shapes.py
	$(FILL_SHAPES_RUN) -rd IN_GDS=$< -rd OUT_FILE=$@ > $(BUILD)/$*/6_2_route_shapes.log 2>&1 \
	    || (tail -n 5 $(BUILD)/$*/6_2_route_shapes.log; rm -f $@; exit 1)

$(BUILD)/%/6_2_route.filled.slow.spef $(BUILD)/%/6_2_route.filled.fast.spef: $(BUILD)/%/6_2_route.odb $(BUILD)/%/6_2_route.fill.txt scripts/fill_extract.tcl
	LEF_FILES="$(STD_LEFS) $($*_MACRO_LEFS)" DEF_FILE=$(BUILD)/$*/6_2_route.def \
	FILL_SHAPES=$(BUILD)/$*/6_2_route.fill.txt OUT_PREFIX=$(BUILD)/$*/6_2_route.filled \
	$(call timed,$(BUILD)/$*/6_2_route_filled) $(OPENROAD_RUN) scripts/fill_extract.tcl > $(BUILD)/$*/6_2_route_filled.log 2>&1 \
	    || (tail -n 20 $(BUILD)/$*/6_2_route_filled.log; exit 1)
	@grep -h '^nominal\|^fill shapes' $(BUILD)/$*/6_2_route_filled.log

# ---------------------------------------------------------------- partition views
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The views come from the routed partition.
PART_ABSTRACT := $(PART_VIEWS)/lsf_part.abstract.lef

$(PART_VIEWS)/lsf_part_%.lib: $(BUILD)/lsf_part/6_final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	CORNER=$* $(call layout,lsf_part,flow/common/views.tcl,views_$*)

# The slow session also writes the abstract, under a name of its own, so that
# a rerun never takes away the LEF that the top reads.
$(PART_VIEWS)/lsf_part_slow.lib $(PART_ABSTRACT) &: $(BUILD)/lsf_part/6_final.odb $(BUILD)/lsf_part/6_final.slow.spef flow/common/views.tcl
	@mkdir -p $(@D)
	CORNER=slow $(call layout,lsf_part,flow/common/views.tcl,views_slow)

# The LEF that the top and sign-off read is the abstract with every signal
# pin's antenna values measured on the routed partition.
$(PART_LEF): $(PART_ABSTRACT) $(BUILD)/lsf_part/6_final.odb flow/common/antenna_values.tcl
	LEF_IN=$(CURDIR)/$(PART_ABSTRACT) LEF_OUT=$(CURDIR)/$@ \
	$(call layout,lsf_part,flow/common/antenna_values.tcl,antenna_values)
	@tail -n 1 $(BUILD)/lsf_part/antenna_values.log

# The top's tree aims its registers at the partitions' insertion of each
# corner, and its trunk keeps to its layers through the routing stages.
$(BUILD)/lsf_top/5_cts.odb: $(PART_VIEWS)/lsf_part_slow.lib $(PART_VIEWS)/lsf_part_fast.lib
$(BUILD)/lsf_top/5_cts.odb $(BUILD)/lsf_top/6_1_global.odb $(BUILD)/lsf_top/6_2_route.odb: $(NET_LAYER_HOOK)

# ---------------------------------------------------------------- pictures
lsf_part_IMAGE_LEFS := $(lsf_part_MACRO_LEFS)
lsf_top_IMAGE_LEFS  := $(lsf_top_MACRO_LEFS)

$(BUILD)/%/placed.png: $(BUILD)/%/4_place.odb flow/common/image.tcl
	IMAGE_LEFS="$($*_IMAGE_LEFS)" IMAGE_DEF=$(BUILD)/$*/4_place.def IMAGE_PNG=$@ \
	$(IMAGE_RUN) flow/common/image.tcl > $(BUILD)/$*/image.log 2>&1 || (tail -n 20 $(BUILD)/$*/image.log; exit 1)

# The routed level, once at full width and once small for the README
$(BUILD)/%/routed.png: $(BUILD)/%/6_final.odb flow/common/image.tcl
	IMAGE_LEFS="$($*_IMAGE_LEFS)" IMAGE_DEF=$(BUILD)/$*/6_final.def IMAGE_PNG=$@ IMAGE_WIDTH=1000 \
	$(IMAGE_RUN) flow/common/image.tcl > $(BUILD)/$*/image_routed.log 2>&1 || (tail -n 20 $(BUILD)/$*/image_routed.log; exit 1)

$(BUILD)/%/routed_small.png: $(BUILD)/%/6_final.odb flow/common/image.tcl
	IMAGE_LEFS="$($*_IMAGE_LEFS)" IMAGE_DEF=$(BUILD)/$*/6_final.def IMAGE_PNG=$@ IMAGE_WIDTH=360 \
	$(IMAGE_RUN) flow/common/image.tcl > $(BUILD)/$*/image_small.log 2>&1 || (tail -n 20 $(BUILD)/$*/image_small.log; exit 1)

# A level's clock tree alone, for the run records
$(BUILD)/%/clock.png: $(BUILD)/%/6_final.odb scripts/clock_image.tcl
	IMAGE_LEFS="$($*_IMAGE_LEFS)" IMAGE_DEF=$(BUILD)/$*/6_final.def IMAGE_PNG=$@ \
	$(IMAGE_RUN) scripts/clock_image.tcl > $(BUILD)/$*/image_clock.log 2>&1 || (tail -n 20 $(BUILD)/$*/image_clock.log; exit 1)

lsf_part-clock-picture: $(BUILD)/lsf_part/clock.png
lsf_top-clock-picture: $(BUILD)/lsf_top/clock.png
.PHONY: lsf_part-clock-picture lsf_top-clock-picture

# ---------------------------------------------------------------- early sign-off
$(BUILD)/%/early.verdict: $(BUILD)/%/4_place.odb signoff/%.toml $(wildcard signoff/*.limits.toml) constraints/%.func.sdc constraints/%.shift.sdc constraints/%.mbist.sdc
	rm -rf $(BUILD)/signoff-early/$*
	signoff run signoff/$*.toml --early $(BUILD)/$*/4_place.def --out $(BUILD)/signoff-early/$* > $(BUILD)/$*/early.log 2>&1; \
	status=$$?; tail -n 1 $(BUILD)/$*/early.log; tail -n 1 $(BUILD)/$*/early.log > $@; exit $$status

# The top's early run times the partition at every corner, the typical one too.
$(BUILD)/lsf_top/early.verdict: $(PART_LIBS)

# ---------------------------------------------------------------- levels
define level_targets
$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-scan:      $(BUILD)/$(1)/3_scan.odb
$(1)-place:     $(BUILD)/$(1)/4_place.odb
$(1)-clock:     $(BUILD)/$(1)/5_cts.odb
$(1)-image:     $(BUILD)/$(1)/placed.png
$(1)-picture:   $(BUILD)/$(1)/routed.png $(BUILD)/$(1)/routed_small.png
$(1)-early:     $(BUILD)/$(1)/early.verdict
$(1)-global:    $(BUILD)/$(1)/6_1_global.odb
$(1)-route:     $(BUILD)/$(1)/6_2_route.odb
$(1)-eco:       $(BUILD)/$(1)/6_3_eco.odb
$(1)-final:     $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/reports/6_final.corners
$(1)-gds:       $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/reports/6_final.corners
$(1)-equiv:     $(BUILD)/$(1)/6_final.odb
	DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	RTL_FILES="$$(addprefix $(CURDIR)/,$$($(1)_SYNTH_FILES))" INCLUDE_DIR=$(CURDIR)/rtl \
	$(EQUIV_RUN) 6_final
$(1): $(1)-place $(1)-image $(1)-early
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-place $(1)-clock $(1)-global $(1)-route $(1)-eco $(1)-final $(1)-gds
.PHONY: $(1)-image $(1)-picture $(1)-early $(1)-equiv
endef
$(eval $(call level_targets,lsf_part))
$(eval $(call level_targets,lsf_top))

lsf_part-views: $(PART_LEF) $(PART_LIBS)
.PHONY: lsf_part-views

# ---------------------------------------------------------------- checks
lock:
	signoff lock

# The top's routed clock trunk crosses the log tables above Metal4.
check-trunk:
	python3 scripts/check_trunk.py --def $(CHECK_TOP)/6_final.def

check-floorplan: $(BUILD)/lsf_part/4_place.odb $(BUILD)/lsf_top/4_place.odb
	python3 scripts/check_floorplan.py lsf_part
	python3 scripts/check_floorplan.py lsf_top

# Each register rule must fail on a copy of the placed level in which the
# worst of its registers is moved 300 um east.
MOVED_DIR := $(BUILD)/floorplan-moved
lsf_part_REGISTER_RULES := launch capture
lsf_top_REGISTER_RULES  := launch capture output input

check-floorplan-moved: $(BUILD)/lsf_part/4_place.odb $(BUILD)/lsf_top/4_place.odb
	@mkdir -p $(MOVED_DIR); missed=0; \
	for level in lsf_part lsf_top; do \
	    rules="$(lsf_part_REGISTER_RULES)"; [ $$level = lsf_top ] && rules="$(lsf_top_REGISTER_RULES)"; \
	    python3 scripts/check_floorplan.py $$level > $(MOVED_DIR)/$$level.txt; \
	    for rule in $$rules; do \
	        name=$$(sed -n "s/^pass  $$level: [0-9]* $$rule registers .* at \(.*\))$$/\1/p" $(MOVED_DIR)/$$level.txt); \
	        if [ -z "$$name" ]; then echo "$$level $$rule: no passing register to move"; missed=1; continue; fi; \
	        awk -v name="$$name" '$$1 == "-" { n = $$2; gsub(/\\/, "", n); if (n == name) for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 300000; break } } { print }' \
	            $(BUILD)/$$level/4_place.def > $(MOVED_DIR)/$$level.$$rule.def; \
	        if python3 scripts/check_floorplan.py $$level --def $(MOVED_DIR)/$$level.$$rule.def > $(MOVED_DIR)/$$level.$$rule.txt; then \
	            echo "$$level $$rule: PASSED with $$name moved, which it must not"; missed=1; \
	        elif grep "^FAIL  $$level: [0-9]* $$rule registers" $(MOVED_DIR)/$$level.$$rule.txt; then \
	            echo "$$level $$rule: failed as it must with $$name moved"; \
	        else \
	            echo "$$level $$rule: failed for another reason"; grep '^FAIL' $(MOVED_DIR)/$$level.$$rule.txt; missed=1; \
	        fi; \
	    done; \
	done; \
	[ $$missed -eq 0 ]

# ---------------------------------------------------------------- sign-off
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. Every step runs, and the summary lists what failed.
SIGNOFF_STEPS := signoff-lsf_part signoff-lsf_top \
                 scan-shift reset-xcheck gate-mbist flat-timing clock-tree clock-tree-spoiled floorplan-figures \
                 power-figures fill-timing

signoff:
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "$$passed steps passed; failed:$${failed:- none}"; \
	[ -z "$$failed" ]

signoff-lsf_part: lsf_part-gds lsf_part-views
	signoff run signoff/lsf_part.toml --out $(BUILD)/signoff/lsf_part

# The top's levels check reads the partition's last report, so the partition
# runs first in SIGNOFF_STEPS.
signoff-lsf_top: lsf_top-gds lsf_part-views
	signoff run signoff/lsf_top.toml --out $(BUILD)/signoff/lsf_top

.PHONY: signoff signoff-lsf_part signoff-lsf_top

# ---------------------------------------------------------------- continuous integration
# Every step runs, so that one failure does not hide the others.
CI_STEPS := ci-lock ci-function ci-lsf_part ci-lsf_top ci-equiv ci-floorplan ci-slack ci-route

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lock:
	signoff lock

ci-function:
	signoff run signoff/lsf_part.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff-ci/lsf_part
	signoff run signoff/lsf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/lsf_top

ci-lsf_part: lsf_part lsf_part-views lsf_part-gds
ci-lsf_top: ci-lsf_part lsf_top lsf_top-gds
ci-equiv: ci-lsf_top lsf_part-equiv lsf_top-equiv
ci-floorplan: ci-lsf_top check-floorplan check-floorplan-moved

# Negative setup or hold slack after the clock tree fails unless
# signoff/pending lists LEVEL_clock_slack.
ci-slack: ci-lsf_top
	@for level in lsf_part lsf_top; do \
	    report=$(BUILD)/$$level/reports/5_cts.rpt; \
	    setup=$$(awk '$$1 == "wns_ns" { print $$2 }' $$report); \
	    hold=$$(awk '$$1 == "hold_wns_ns" { print $$2 }' $$report); \
	    echo "$$level: setup $$setup ns, hold $$hold ns after the clock tree"; \
	    if awk -v s="$$setup" -v h="$$hold" 'BEGIN { exit !(s == "" || h == "" || s < 0 || h < 0) }' \
	        && ! grep -qs "^$${level}_clock_slack " signoff/pending; then \
	        echo "$$level: negative or missing slack is not in signoff/pending"; exit 1; \
	    fi; \
	done

# Router or antenna markers, or negative slack on the extracted wires, fail
# unless signoff/pending lists LEVEL_route_drc or LEVEL_route_slack.
ci-route: ci-lsf_top
	@for report in $(BUILD)/lsf_part/reports/6_3_eco.rpt $(BUILD)/lsf_top/reports/6_4_trim.rpt; do \
	    level=$$(basename $$(dirname $$(dirname $$report))); \
	    setup=$$(awk '$$1 == "wns_ns" { print $$2 }' $$report); \
	    hold=$$(awk '$$1 == "hold_wns_ns" { print $$2 }' $$report); \
	    router=$$(awk '$$1 == "router_violations" { print $$2 }' $$report); \
	    antenna=$$(awk '$$1 == "antenna_violations" { print $$2 }' $$report); \
	    echo "$$level: setup $$setup ns, hold $$hold ns, $$router router and $$antenna antenna markers after routing"; \
	    if awk -v r="$$router" -v a="$$antenna" 'BEGIN { exit !(r == "" || a == "" || r > 0 || a > 0) }' \
	        && ! grep -qs "^$${level}_route_drc " signoff/pending; then \
	        echo "$$level: router or antenna markers are not in signoff/pending"; exit 1; \
	    fi; \
	    if awk -v s="$$setup" -v h="$$hold" 'BEGIN { exit !(s == "" || h == "" || s < 0 || h < 0) }' \
	        && ! grep -qs "^$${level}_route_slack " signoff/pending; then \
	        echo "$$level: negative or missing slack is not in signoff/pending"; exit 1; \
	    fi; \
	done

.PHONY: ci-lock ci-function ci-lsf_part ci-lsf_top ci-equiv ci-floorplan ci-slack ci-route

FORCE:
