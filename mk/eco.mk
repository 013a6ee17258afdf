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
