# ----------------------------------------------------------------------------
# timing.mk : flat timing, clock trees and floorplan figures
# ----------------------------------------------------------------------------

TIMING_DIR     := $(BUILD)/timing$(CHECK_SUFFIX)
TIMING_MODES   := func shift mbist
TIMING_CORNERS := slow fast
TIMING_LEVELS  := lsf_part lsf_top
CLOCK_LEVELS   := $(CHECK_LEVELS)
FLAT_RUNS      := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
FLAT_RECORDS   := $(FLAT_RUNS:%=$(TIMING_DIR)/flat_%.txt)
FLAT_INPUTS    := $(foreach level,$(TIMING_LEVELS),$(foreach file,6_final.v 6_final.slow.spef 6_final.fast.spef,$(call level_build,$(level))/$(file)))

.PHONY: flat-timing clock-tree floorplan-figures

# ---------------------------------------------------------------- flat timing
# One session a mode and corner, side by side under make -j. A session that
# fails leaves no record, and the summary fails on the missing line, so every
# other run still completes. The partition's constraints give the banks' BIST
# enable and the spine budget, so they are inputs too.
$(TIMING_DIR)/flat.key: FORCE
	$(call input_key,$(FLAT_INPUTS))

$(TIMING_DIR)/flat_%.txt: $(TIMING_DIR)/flat.key scripts/flat_timing.tcl scripts/clock_tree.tcl \
                          $(foreach level,$(TIMING_LEVELS),$(TIMING_MODES:%=constraints/$(level).%.sdc))
	@mkdir -p $(@D)
	@rm -f $@ $(if $(filter func_%,$*),$(@D)/clock_tree_flat_$(lastword $(subst _, ,$*)).txt)
	-MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	PART_DIR=$(BUILD)/lsf_part TOP_DIR=$(CHECK_TOP) OUT_DIR=$(@D) \
	$(LAYOUT_RUN) scripts/flat_timing.tcl > $(@D)/flat_$*.log 2>&1

flat-timing: $(FLAT_RECORDS)
	@{ echo "Worst slack in ns. Into: spine to partition ports. Out: partition ports to spine."; \
	   printf '%-6s %-5s %8s %8s %8s %8s %8s %8s %8s %8s\n' mode corner setup tns hold hold_tns \
	       into_su into_ho out_su out_ho; \
	   for run in $(FLAT_RUNS); do \
	       cat $(TIMING_DIR)/flat_$$run.txt 2>/dev/null || echo "$$run did not complete"; \
	   done; } > $(TIMING_DIR)/flat_timing.txt
	@verdict=$$(awk -v runs=$(words $(FLAT_RUNS)) -v modes="$(TIMING_MODES)" ' \
	    BEGIN { split(modes, names); for (i in names) mode[names[i]] = 1 } \
	    $$1 in mode { seen++; if (NF != 10) bad = 1; \
	                  for (i = 3; i <= NF; i++) if ($$i !~ /^-?[0-9]+\.[0-9]+$$/ || $$i + 0 < 0) bad = 1 } \
	    END { print (bad || seen != runs) ? "FAIL" : "PASS" }' $(TIMING_DIR)/flat_timing.txt); \
	echo "flat timing: $$verdict" >> $(TIMING_DIR)/flat_timing.txt; \
	cat $(TIMING_DIR)/flat_timing.txt; \
	[ "$$verdict" = PASS ]

# ---------------------------------------------------------------- clock trees
# Each level alone from its routed database, and the flat design measured in
# the functional flat sessions. A flop's arrival is the midpoint of its early
# and late clock arrival with the derates, from the clock port of its level.
# The partitions' flops are timed against the top's flops in the flat design
# only, and the partition pin's load is read from its slow view.
CLOCK_RECORDS := $(foreach run,lsf_part_slow lsf_top_slow lsf_top_fast flat_slow flat_fast,$(TIMING_DIR)/clock_tree_$(run).txt)
CLOCK_LIBERTY := $(BUILD)/lsf_part/views/lsf_part_slow.lib

# Targets of release 1.3, and the latest flop arrivals of release 1.1
CLOCK_TARGETS := CLOCK_SPREAD_MAX=0.150 CLOCK_PIN_SPREAD_MAX=0.030 CLOCK_OFFSET_MAX=0.050 \
                 CLOCK_PIN_CAP_MAX=0.100 CLOCK_PART_LATEST_BELOW=3.040 CLOCK_TOP_LATEST_BELOW=4.680 CLOCK_PORT=clk
CLOCK_JUDGE   := $(CLOCK_TARGETS) tclsh scripts/clock_tree_judge.tcl

# $(call clock_tree_session,LEVEL,CORNER,LEVEL FOLDER,OUT FOLDER)
clock_tree_session = LEVEL=$(1) CORNER=$(2) OUT_DIR=$(4) DESIGN=$(1) BUILD_DIR=$(abspath $(3)) \
	SDC=$(CURDIR)/constraints/$(1).func.sdc FLOW_DIR=$(CURDIR)/flow

define clock_tree_level
$(TIMING_DIR)/clock_tree_$(1)_$(2).key: FORCE
	$$(call input_key,$(call level_build,$(1))/6_final.odb $(call level_build,$(1))/6_final.$(2).spef)

$(TIMING_DIR)/clock_tree_$(1)_$(2).txt: $(TIMING_DIR)/clock_tree_$(1)_$(2).key scripts/clock_tree.tcl constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	@rm -f $$@
	-$$(call clock_tree_session,$(1),$(2),$(call level_build,$(1)),$$(@D)) \
	$(LAYOUT_RUN) scripts/clock_tree.tcl > $$(@D)/clock_tree_$(1)_$(2).log 2>&1
endef
$(eval $(call clock_tree_level,lsf_part,slow))
$(eval $(call clock_tree_level,lsf_top,slow))
$(eval $(call clock_tree_level,lsf_top,fast))

$(TIMING_DIR)/clock_tree_flat_%.txt: $(TIMING_DIR)/flat_func_%.txt ;

clock-tree: $(CLOCK_RECORDS)
	@$(CLOCK_JUDGE) $(CLOCK_LIBERTY) $(CLOCK_RECORDS) > $(TIMING_DIR)/clock_tree.txt; \
	status=$$?; cat $(TIMING_DIR)/clock_tree.txt; exit $$status

# ---------------------------------------------------------------- floorplan figures
FLOORPLAN_STAGES := 3_scan 4_place 6_final

floorplan-figures: $(foreach level,$(TIMING_LEVELS),$(FLOORPLAN_STAGES:%=$(BUILD)/$(level)/%.odb))
	@mkdir -p $(TIMING_DIR)
	python3 scripts/floorplan_figures.py --build $(BUILD) --out $(TIMING_DIR)/floorplan_figures.txt
