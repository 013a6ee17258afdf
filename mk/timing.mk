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
	@rm -f $@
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
# the functional flat sessions.
define clock_tree_level
$(TIMING_DIR)/clock_tree_$(1)_$(2).key: FORCE
	$$(call input_key,$(call level_build,$(1))/6_final.odb $(call level_build,$(1))/6_final.$(2).spef)

$(TIMING_DIR)/clock_tree_$(1)_$(2).txt: $(TIMING_DIR)/clock_tree_$(1)_$(2).key scripts/clock_tree.tcl constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	@rm -f $$@
	-LEVEL=$(1) CORNER=$(2) OUT_DIR=$$(@D) DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(call level_build,$(1)) \
	SDC=$(CURDIR)/constraints/$(1).func.sdc FLOW_DIR=$(CURDIR)/flow \
	$(LAYOUT_RUN) scripts/clock_tree.tcl > $$(@D)/clock_tree_$(1)_$(2).log 2>&1
endef
$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(eval $(call clock_tree_level,$(level),$(corner)))))

$(TIMING_DIR)/clock_tree_flat_%.txt: $(TIMING_DIR)/flat_func_%.txt ;

CLOCK_TABLES := $(foreach level,$(CLOCK_LEVELS) flat,$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/clock_tree_$(level)_$(corner).txt))

# The top's tree must clock the partitions' flops with its own, within the
# level skew of 150 ps.
clock-tree: $(CLOCK_TABLES)
	@{ echo "Clock arrival in ns at the rising edge: earliest early, latest late, and the mean and spread of midpoints."; \
	   printf '%-8s %-5s %-5s %-16s %6s %6s %8s %8s %8s %8s\n' level corner clock sinks pins timed earliest latest mean spread; \
	   for table in $(CLOCK_TABLES); do \
	       cat $$table 2>/dev/null || echo "$$(basename $$table .txt) did not complete"; \
	   done; } > $(TIMING_DIR)/clock_tree.txt
	@verdict=$$(awk -v tables=$(words $(CLOCK_TABLES)) ' \
	    /did not complete|no arrival/ { bad = 1 } \
	    $$1 == "flat" && $$4 == "offset" { offsets++; if ($$5 > 0.150 || $$5 < -0.150) bad = 1 } \
	    END { print (bad || offsets < $(words $(TIMING_CORNERS))) ? "FAIL" : "PASS" }' $(TIMING_DIR)/clock_tree.txt); \
	echo "clock tree: $$verdict (partition flops against top flops within 0.150 ns)" >> $(TIMING_DIR)/clock_tree.txt; \
	cat $(TIMING_DIR)/clock_tree.txt; \
	[ "$$verdict" = PASS ]

# ---------------------------------------------------------------- floorplan figures
FLOORPLAN_STAGES := 3_scan 4_place 6_final

floorplan-figures: $(foreach level,$(TIMING_LEVELS),$(FLOORPLAN_STAGES:%=$(BUILD)/$(level)/%.odb))
	@mkdir -p $(TIMING_DIR)
	python3 scripts/floorplan_figures.py --build $(BUILD) --out $(TIMING_DIR)/floorplan_figures.txt
