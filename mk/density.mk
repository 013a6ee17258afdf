# ----------------------------------------------------------------------------
# density.mk : layer density of the filled and unfilled GDS
# ----------------------------------------------------------------------------

DENSITY_DIR := $(BUILD)/density

.PHONY: density-figures density-figures-bad

# ---------------------------------------------------------------- figures
# The top is the die and is held to the kit's limits. The partition alone is
# measured but not judged, because its density only counts inside the die.
density-figures: $(BUILD)/lsf_part/6_final.gds $(BUILD)/lsf_top/6_final.gds scripts/density.py
	@mkdir -p $(DENSITY_DIR)
	python3 scripts/density.py --judge --threads $(THREADS) --out $(DENSITY_DIR)/lsf_part.txt $(BUILD)/lsf_part/6_final.gds
	python3 scripts/density.py --threads $(THREADS) --out $(DENSITY_DIR)/lsf_top.txt $(BUILD)/lsf_top/6_final.gds

# ---------------------------------------------------------------- bad input
# The top's stream before fill is under the kit's minimum on most layers.
density-figures-bad: $(BUILD)/lsf_top/6_stream.gds scripts/density.py
	@mkdir -p $(DENSITY_DIR)
	@if python3 scripts/density.py --threads $(THREADS) --out $(DENSITY_DIR)/bad.txt $< > /dev/null; then \
	    echo "density-figures-bad: the unfilled top passed"; exit 1; fi
	@echo "density-figures-bad: the unfilled top failed as it must"
