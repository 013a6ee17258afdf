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
# key hashes the patched sources as the Makefile's key hashes the released
# ones, so that a new copy from eco-src with the same content reruns nothing.
ECO_BUILD       := $(BUILD)/lsf_top_eco
ECO_SYNTH_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(lsf_top_SYNTH_FILES))
ECO_HEADERS      = $(wildcard $(ECO_SRC)/rtl/*.svh)
ECO_SYNTH_INPUTS = $(ECO_SYNTH_FILES) $(ECO_HEADERS) tools/synth.tcl constraints/lsf_top.func.sdc $(lsf_top_MACRO_LIBS)

$(ECO_BUILD)/synth.key: $(BUILD)/eco/src.stamp $(PART_VIEWS)/lsf_part_slow.lib $(PART_LEF) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; \
	sha256sum $(ECO_SYNTH_INPUTS) | sed 's|$(CURDIR)/||' | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key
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
