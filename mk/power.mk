# ----------------------------------------------------------------------------
# power.mk : current density, tap currents and drop of the grid
# ----------------------------------------------------------------------------

POWER_PART_SIGNOFF ?= $(BUILD)/signoff/lsf_part
POWER_TOP_SIGNOFF  ?= $(CHECK_SIGNOFF)
POWER_DIR          := $(BUILD)/power$(CHECK_SUFFIX)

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

# ---------------------------------------------------------------- breakdown
# Power by cell kind and unit from a sign-off folder per level, with the
# planned gating and tree figures. Registers that the keep patterns match stay
# on the free-running clock: state machines, pulse flops, synchronizers.
SIGNOFF_DIR   ?= $(BUILD)/signoff
BREAKDOWN_DIR := $(BUILD)/power/breakdown
TYPICAL_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BIST_KEEP     := state|address|element|ramp_count|read_captured|read_sampled|second_op|done|mem_bist_en

lsf_part_BREAKDOWN := --gate u_config --gate u_mbist --keep 'u_mbist\.($(BIST_KEEP))'
lsf_part_CLOCKS    := clk
# The top's command fields load with each control word, and command_done
# pulses in about one cycle in twenty at the workload, so every top gate is
# taken as open for that share.
lsf_top_BREAKDOWN  := --gate u_config --gate u_mbist_ctrl --gate u_table_mbist --open-fraction 0.05 \
	--keep 'u_config\.(state|cfg_valid|cfg_write|command_done|ctrl_response|ctrl_valid|read_table|read_wait|ref_start|table_valid|table_write)|u_mbist_ctrl\.(bist_|done|drain_request|idle_count|running|state|table_start|toggle_seen|u_toggle_sync)|u_table_mbist\.($(BIST_KEEP))'
lsf_top_CLOCKS     := clk tck

power_netlist = SIGNOFF_DIR=$(1) OUT=$(2) CLOCK_PORTS="$($(3)_CLOCKS)" STD_LIB=$(TYPICAL_LIB) \
	$(OPENROAD_RUN) scripts/power_netlist.tcl > $(2).log 2>&1 || (tail -n 5 $(2).log; exit 1)
power_breakdown = python3 scripts/power_breakdown.py --signoff $(1) --netlist $(2) --level $(3) $($(3)_BREAKDOWN)

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@for level in lsf_part lsf_top; do test -d $(SIGNOFF_DIR)/$$level || { echo "power-breakdown: no $(SIGNOFF_DIR)/$$level"; exit 1; }; done
	$(call power_netlist,$(SIGNOFF_DIR)/lsf_part,$(BREAKDOWN_DIR)/lsf_part.net,lsf_part)
	$(call power_netlist,$(SIGNOFF_DIR)/lsf_top,$(BREAKDOWN_DIR)/lsf_top.net,lsf_top)
	$(call power_breakdown,$(SIGNOFF_DIR)/lsf_part,$(BREAKDOWN_DIR)/lsf_part.net,lsf_part) > $(BREAKDOWN_DIR)/lsf_part.txt
	$(call power_breakdown,$(SIGNOFF_DIR)/lsf_top,$(BREAKDOWN_DIR)/lsf_top.net,lsf_top) > $(BREAKDOWN_DIR)/lsf_top.txt
	@cat $(BREAKDOWN_DIR)/lsf_part.txt $(BREAKDOWN_DIR)/lsf_top.txt

# A spoiled power value and a sign-off folder without its layout must each
# stop the breakdown.
power-breakdown-bad: power-breakdown
	@rm -rf $(BREAKDOWN_DIR)/bad
	@mkdir -p $(BREAKDOWN_DIR)/bad/lsf_part/power
	@sed '3s/\t[^\t]*$$/\t1.0e-0x/' $(SIGNOFF_DIR)/lsf_part/power/instances.tsv > $(BREAKDOWN_DIR)/bad/lsf_part/power/instances.tsv
	@if $(call power_breakdown,$(BREAKDOWN_DIR)/bad/lsf_part,$(BREAKDOWN_DIR)/lsf_part.net,lsf_part) \
	    > /dev/null 2> $(BREAKDOWN_DIR)/bad/spoiled.txt; then \
	    echo "power-breakdown-bad: spoiled instances passed"; exit 1; fi
	@grep 'cannot parse' $(BREAKDOWN_DIR)/bad/spoiled.txt
	@if $(call power_netlist,$(BREAKDOWN_DIR)/bad/lsf_part,$(BREAKDOWN_DIR)/bad/lsf_part.net,lsf_part) > /dev/null; then \
	    echo "power-breakdown-bad: a folder without its layout passed"; exit 1; fi
	@grep 'missing input' $(BREAKDOWN_DIR)/bad/lsf_part.net.log
	@echo "power-breakdown-bad: both bad inputs failed as they must"

.PHONY: power-breakdown power-breakdown-bad
