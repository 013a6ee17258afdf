# ----------------------------------------------------------------------------
# power.mk : current density, tap currents and drop of the grid
# ----------------------------------------------------------------------------

POWER_PART_SIGNOFF ?= $(BUILD)/signoff/lsf_part
POWER_TOP_SIGNOFF  ?= $(BUILD)/signoff/lsf_top
POWER_DIR          := $(BUILD)/power

power_figures = python3 scripts/power_figures.py \
	--tech-lef $(word 1,$(STD_LEFS)) \
	--part $(1) --part-lef $(word 2,$(STD_LEFS)) $(lsf_part_MACRO_LEFS) \
	--top $(2) --top-lef $(word 2,$(STD_LEFS)) $(lsf_top_MACRO_LEFS)

# ---------------------------------------------------------------- figures
# Reads what the sign-off runs of both levels left in their ir folders, and
# fails on any violation or on an input that is missing or unreadable.
power-figures:
	$(call power_figures,$(POWER_PART_SIGNOFF),$(POWER_TOP_SIGNOFF)) --out $(POWER_DIR)/power_figures.txt

# ---------------------------------------------------------------- bad inputs
# Each run must fail for its own reason: DC limits cut to a twentieth, a copy
# of the partition's currents with one value spoiled, and a top DEF without
# rows, which leaves no spine to measure.
POWER_BAD := $(POWER_DIR)/bad

power-figures-bad:
	@mkdir -p $(POWER_BAD)
	@if $(call power_figures,$(POWER_PART_SIGNOFF),$(POWER_TOP_SIGNOFF)) --limit-scale 0.05 \
	    --out $(POWER_BAD)/limit.txt > /dev/null; then \
	    echo "power-figures-bad: scaled limits passed"; exit 1; fi
	@grep -q 'over 70% of the DC limit' $(POWER_BAD)/limit.txt
	@grep -q 'spine via stack' $(POWER_BAD)/limit.txt
	@tail -n 1 $(POWER_BAD)/limit.txt
	@rm -rf $(POWER_BAD)/lsf_part
	@mkdir -p $(POWER_BAD)/lsf_part/ir $(POWER_BAD)/lsf_part/layout
	@cp $(POWER_PART_SIGNOFF)/ir/*.csv $(POWER_PART_SIGNOFF)/ir/*.log $(POWER_BAD)/lsf_part/ir/
	@ln -sf $(abspath $(POWER_PART_SIGNOFF))/layout/final.def $(POWER_BAD)/lsf_part/layout/final.def
	@sed -i '2s/,[^,]*$$/,1.0e-0x/' $(POWER_BAD)/lsf_part/ir/VDD.current.csv
	@if $(call power_figures,$(POWER_BAD)/lsf_part,$(POWER_TOP_SIGNOFF)) \
	    --out $(POWER_BAD)/spoiled.txt > /dev/null; then \
	    echo "power-figures-bad: spoiled currents passed"; exit 1; fi
	@grep -q 'cannot parse' $(POWER_BAD)/spoiled.txt
	@tail -n 1 $(POWER_BAD)/spoiled.txt
	@rm -rf $(POWER_BAD)/lsf_part
	@grep -v '^ROW ' $(POWER_TOP_SIGNOFF)/layout/final.def > $(POWER_BAD)/no_rows.def
	@if $(call power_figures,$(POWER_PART_SIGNOFF),$(POWER_TOP_SIGNOFF)) --top-def $(POWER_BAD)/no_rows.def \
	    --out $(POWER_BAD)/no_rows.txt > /dev/null; then \
	    echo "power-figures-bad: a top without rows passed"; exit 1; fi
	@grep -q 'no rows, so no spine' $(POWER_BAD)/no_rows.txt
	@tail -n 1 $(POWER_BAD)/no_rows.txt
	@rm -f $(POWER_BAD)/no_rows.def
	@echo "power-figures-bad: all three bad inputs failed as they must"

.PHONY: power-figures power-figures-bad
