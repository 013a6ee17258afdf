# ----------------------------------------------------------------------------
# eco.mk : release 1.2, the saturated-value count as an ECO of the top
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- patched sources
# The released sources stay as committed. eco/*.patch applies to a copy under
# the build folder, whose cases are written again by the patched model, and
# only files whose content changed get a new time.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := design.json $(shell find rtl tb tests model doc constraints -type f -not -path '*__pycache__*' 2>/dev/null)

$(BUILD)/eco/src.stamp: $(ECO_PATCHES) $(ECO_INPUTS) scripts/eco_sources.py
	@mkdir -p $(@D)
	python3 scripts/eco_sources.py --out $(ECO_SRC) --cases $(ECO_PATCHES)
	@touch $@

eco-src: $(BUILD)/eco/src.stamp

.PHONY: eco-src

# ---------------------------------------------------------------- patched synthesis
# The patched top is synthesized with the top's own script and settings. Its
# key hashes the patches and the released sources that the copy is made
# from, as the released levels' keys do, and the copy is brought up to date
# before synthesis reads it.
ECO_BUILD       := $(BUILD)/lsf_top_eco
ECO_SYNTH_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(lsf_top_SYNTH_FILES))

$(call content_key,$(ECO_BUILD)/synth.key,$(ECO_PATCHES) scripts/eco_sources.py $(call synth_sources,lsf_top))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key $(PART_VIEWS)/lsf_part_slow.lib $(PART_LEF) | $(BUILD)/eco/src.stamp
	DESIGN=lsf_top OUT_DIR=$(CURDIR)/$(@D) \
	TECH_LEF=$(word 1,$(STD_LEFS)) SC_LEF=$(word 2,$(STD_LEFS)) SLOW_LIB=$(SLOW_LIB) \
	MACRO_LEFS="$(lsf_top_MACRO_LEFS)" MACRO_SLOW_LIBS="$(lsf_top_MACRO_LIBS)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$(ECO_SYNTH_FILES))" INCLUDE_DIR=$(CURDIR)/$(ECO_SRC)/rtl \
	SDC=$(CURDIR)/constraints/lsf_top.func.sdc SDC_SOURCE_DIR=/opt/signoff \
	$(call timed,$(@D)/synth) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

lsf_top_eco-synth: $(ECO_BUILD)/synth.v

.PHONY: lsf_top_eco-synth

# ---------------------------------------------------------------- netlist edits
# The released and patched syntheses are compared register by register, and
# the edit list ties each changed or new register's cone to the nets of the
# start database's netlist.
ECO_PATCH_LIBS := --lib $(SLOW_LIB) \
	$(foreach lib,$(lsf_top_MACRO_LIBS),--block-lib $(lib))

$(ECO_BUILD)/patch.edits: $(BUILD)/lsf_top/synth.v $(ECO_BUILD)/synth.v $(BUILD)/lsf_top/6_final.odb $(lsf_top_MACRO_LIBS) \
                          scripts/eco_patch.py scripts/scan_shift.py
	python3 scripts/eco_patch.py --old $(BUILD)/lsf_top/synth.v --new $(ECO_BUILD)/synth.v \
	    --layout $(BUILD)/lsf_top/6_final.v $(ECO_PATCH_LIBS) --clock clk --clock tck \
	    --edits $@.new --report $(ECO_BUILD)/patch.report
	@mv $@.new $@

# ---------------------------------------------------------------- layout stages
# The start is a copy of the released top's final database. Each stage reads
# the database of the one before and writes its own, in the order of the
# specification's ECO steps. The Makefile sets some of the names used here
# after it reads this file, so they expand late.
ECO_FLOW    = flow/lsf_top_eco/setup.tcl $(FLOW_COMMON) flow/lsf_top/setup.tcl flow/common/route.tcl
eco_layout  = CORNERS="slow fast" DESIGN=lsf_top_eco BUILD_DIR=$(CURDIR)/$(ECO_BUILD) \
	SDC=$(CURDIR)/constraints/lsf_top.func.sdc FLOW_DIR=$(CURDIR)/flow $(3) \
	$(call timed,$(ECO_BUILD)/$(2)) $(LAYOUT_RUN) $(1) > $(ECO_BUILD)/$(2).log 2>&1 \
	|| (tail -n 20 $(ECO_BUILD)/$(2).log; exit 1)

$(ECO_BUILD)/7_0_start.odb: $(BUILD)/lsf_top/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/7_1_patch.odb: $(ECO_BUILD)/7_0_start.odb $(ECO_BUILD)/patch.edits flow/lsf_top_eco/patch.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/patch.tcl,7_1_patch,EDITS=$(CURDIR)/$(ECO_BUILD)/patch.edits)
	@grep '^patch:' $(ECO_BUILD)/7_1_patch.log

$(ECO_BUILD)/7_2_unfill.odb: $(ECO_BUILD)/7_1_patch.odb flow/lsf_top_eco/unfill.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/unfill.tcl,7_2_unfill)
	@grep '^unfill:' $(ECO_BUILD)/7_2_unfill.log

$(ECO_BUILD)/7_3_place.odb: $(ECO_BUILD)/7_2_unfill.odb flow/lsf_top_eco/place.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/place.tcl,7_3_place)
	@cat $(ECO_BUILD)/reports/7_3_place.rpt

$(ECO_BUILD)/7_4_buffer.odb: $(ECO_BUILD)/7_3_place.odb flow/lsf_top_eco/buffer.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/buffer.tcl,7_4_buffer)
	@grep '^buffer:' $(ECO_BUILD)/7_4_buffer.log
	@cat $(ECO_BUILD)/reports/7_4_buffer.rpt

$(ECO_BUILD)/7_5_clock.odb: $(ECO_BUILD)/7_4_buffer.odb flow/lsf_top_eco/clock.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/clock.tcl,7_5_clock)
	@cat $(ECO_BUILD)/reports/7_5_clock.leaves

$(ECO_BUILD)/7_6_scan.odb: $(ECO_BUILD)/7_5_clock.odb flow/lsf_top_eco/scan.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/scan.tcl,7_6_scan)
	@cat $(ECO_BUILD)/reports/7_6_scan.chains

$(ECO_BUILD)/7_7_route.odb: $(ECO_BUILD)/7_6_scan.odb flow/lsf_top_eco/route.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/route.tcl,7_7_route)
	@grep '^route:' $(ECO_BUILD)/7_7_route.log

# ---------------------------------------------------------------- extraction
# Each routed stage is extracted from its DEF as the released levels are,
# and reported on those parasitics with the cells added since the start.
define eco_routed_stage
$(ECO_BUILD)/$(1).spef $(ECO_BUILD)/$(1).slow.spef $(ECO_BUILD)/$(1).fast.spef &: $(ECO_BUILD)/$(1).odb flow/common/extract.tcl
	BUILD_DIR=$(CURDIR)/$(ECO_BUILD) STAGE=$(1) LEF_FILES="$(STD_LEFS) $(lsf_top_MACRO_LEFS)" \
	$(call timed,$(ECO_BUILD)/$(1)_extract) $(OPENROAD_RUN) flow/common/extract.tcl > $(ECO_BUILD)/$(1)_extract.log 2>&1 \
	|| (tail -n 20 $(ECO_BUILD)/$(1)_extract.log; exit 1)
	@grep -h 'RCX-0045\|RCX-0043' $(ECO_BUILD)/$(1)_extract.log | tail -n 1

$(ECO_BUILD)/reports/$(1).corners: $(ECO_BUILD)/$(1).slow.spef flow/lsf_top_eco/report.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/report.tcl,$(1)_report,STAGE=$(1))
	@cat $(ECO_BUILD)/reports/$(1).rpt $$@
endef
ECO_ROUTED := 7_7_route 7_8_repair 7_9_antenna 6_final
$(foreach stage,$(ECO_ROUTED),$(eval $(call eco_routed_stage,$(stage))))

$(ECO_BUILD)/7_8_repair.odb: $(ECO_BUILD)/7_7_route.odb $(ECO_BUILD)/7_7_route.slow.spef flow/lsf_top_eco/repair.tcl $(ECO_FLOW) $(LAYOUT_HOOK)
	$(call eco_layout,flow/lsf_top_eco/repair.tcl,7_8_repair)
	@grep '^repair:' $(ECO_BUILD)/7_8_repair.log

$(ECO_BUILD)/7_9_antenna.odb: $(ECO_BUILD)/7_8_repair.odb flow/lsf_top_eco/antenna.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/antenna.tcl,7_9_antenna)
	@grep '^antenna:' $(ECO_BUILD)/7_9_antenna.log

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/7_9_antenna.odb flow/lsf_top_eco/finish.tcl $(ECO_FLOW)
	$(call eco_layout,flow/lsf_top_eco/finish.tcl,6_final)
	@grep '^finish:' $(ECO_BUILD)/6_final.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb ;

# ---------------------------------------------------------------- layout stream
# Streamed and filled as the top is, with the released partition's stream.
# The top's settings are made after this file is read, so these expand late.
lsf_top_eco_STREAM_LEFS  = $(lsf_top_STREAM_LEFS)
lsf_top_eco_STREAM_GDS   = $(lsf_top_STREAM_GDS)
lsf_top_eco_FILL_LAYERS  = $(lsf_top_FILL_LAYERS)
lsf_top_eco_FILL_MACROS  = $(lsf_top_FILL_MACROS)
lsf_top_eco_FILL_BLOCKS  = $(lsf_top_FILL_BLOCKS)

$(ECO_BUILD)/6_stream.gds: $(BUILD)/lsf_part/6_final.gds

# Pictures as the top's, and one of the cells that the ECO added
lsf_top_eco_IMAGE_LEFS = $(lsf_top_IMAGE_LEFS)

$(ECO_BUILD)/added_cells.txt: $(ECO_BUILD)/6_final.odb $(BUILD)/lsf_top/6_final.odb scripts/eco_new_cells.py
	python3 scripts/eco_new_cells.py $(BUILD)/lsf_top/6_final.def $(ECO_BUILD)/6_final.def > $@.new
	@mv $@.new $@

$(ECO_BUILD)/added.png: $(ECO_BUILD)/added_cells.txt flow/lsf_top_eco/image.tcl
	IMAGE_LEFS="$(lsf_top_eco_IMAGE_LEFS)" IMAGE_DEF=$(ECO_BUILD)/6_final.def IMAGE_PNG=$@ IMAGE_CELLS=$< \
	$(IMAGE_RUN) flow/lsf_top_eco/image.tcl > $(ECO_BUILD)/image_added.log 2>&1 || (tail -n 20 $(ECO_BUILD)/image_added.log; exit 1)

# ---------------------------------------------------------------- targets
lsf_top_eco-final: $(ECO_ROUTED:%=$(ECO_BUILD)/reports/%.corners)
lsf_top_eco-picture: $(ECO_BUILD)/routed.png $(ECO_BUILD)/routed_small.png $(ECO_BUILD)/added.png
lsf_top_eco-gds:   $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/6_final.corners

# Early sign-off on the ECO's placement once its clocks and scan are tied in,
# since the new flops have no clock before the clock stage
$(ECO_BUILD)/early.verdict: $(ECO_BUILD)/7_6_scan.odb signoff/lsf_top_eco.toml $(wildcard signoff/*.limits.toml) \
                            $(foreach mode,func shift mbist,constraints/lsf_top.$(mode).sdc) $(BUILD)/eco/src.stamp
	rm -rf $(BUILD)/signoff-early/lsf_top_eco
	signoff run signoff/lsf_top_eco.toml --early $(ECO_BUILD)/7_6_scan.def --out $(BUILD)/signoff-early/lsf_top_eco \
	    > $(ECO_BUILD)/early.log 2>&1; \
	status=$$?; tail -n 1 $(ECO_BUILD)/early.log; tail -n 1 $(ECO_BUILD)/early.log > $@; exit $$status

lsf_top_eco-early: $(ECO_BUILD)/early.verdict

lsf_top_eco-equiv: $(ECO_BUILD)/6_final.odb
	DESIGN=lsf_top BUILD_DIR=$(CURDIR)/$(ECO_BUILD) SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(lsf_top_MACRO_LIBS)" \
	RTL_FILES="$(addprefix $(CURDIR)/,$(ECO_SYNTH_FILES))" INCLUDE_DIR=$(CURDIR)/$(ECO_SRC)/rtl \
	$(EQUIV_RUN) 6_final

.PHONY: lsf_top_eco-final lsf_top_eco-picture lsf_top_eco-gds lsf_top_eco-early lsf_top_eco-equiv
