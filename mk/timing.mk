# ----------------------------------------------------------------------------
# timing.mk : flat timing, clock trees and floorplan figures
# ----------------------------------------------------------------------------

TIMING_DIR     := $(BUILD)/timing$(CHECK_SUFFIX)
TIMING_MODES   := func shift mbist
TIMING_CORNERS := slow fast
TIMING_LEVELS  := lsf_part lsf_top
FLAT_RUNS      := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
FLAT_RECORDS   := $(FLAT_RUNS:%=$(TIMING_DIR)/flat_%.txt)
FLAT_INPUTS    := $(foreach level,$(TIMING_LEVELS),$(foreach file,6_final.v 6_final.slow.spef 6_final.fast.spef,$(call level_build,$(level))/$(file)))

.PHONY: flat-timing clock-tree clock-tree-spoiled floorplan-figures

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
# The partition alone at slow, the top alone at slow and fast, and the flat
# design in the functional flat sessions. Each session records every sink
# group's arrivals, a flop's arrival being the midpoint of its early and late
# clock arrival with the derates, from the clock port of its level. The judge
# holds the flop spread and insertion of each level, the spread of the four
# partition pins, the flat offset of the partitions' mean flop arrival from
# the top's and the partition clk pin's load in its slow view to the targets
# below. Each record also lists every macro with the nets of A_CLK and
# A_BIST_CLK, which must be one net. It fails on a miss, a missing record or
# an unparsed line.
CLOCK_RECORDS := $(foreach run,lsf_part_slow lsf_top_slow lsf_top_fast flat_slow flat_fast,$(TIMING_DIR)/clock_tree_$(run).txt)
CLOCK_LIBERTY := $(BUILD)/lsf_part/views/lsf_part_slow.lib

# Targets of release 1.3, and the latest flop arrivals of release 1.1
CLOCK_SPREAD_MAX        := 0.150
CLOCK_PIN_SPREAD_MAX    := 0.030
CLOCK_OFFSET_MAX        := 0.050
CLOCK_PIN_CAP_MAX       := 0.100
CLOCK_PART_LATEST_BELOW := 3.040
CLOCK_TOP_LATEST_BELOW  := 4.680
CLOCK_PORT              := clk

# Macros of a partition, of the top alone and of the flat design
CLOCK_PART_MACROS := 3
CLOCK_TOP_MACROS  := 4
CLOCK_FLAT_MACROS := 16

CLOCK_TARGETS := CLOCK_SPREAD_MAX CLOCK_PIN_SPREAD_MAX CLOCK_OFFSET_MAX CLOCK_PIN_CAP_MAX \
                 CLOCK_PART_LATEST_BELOW CLOCK_TOP_LATEST_BELOW CLOCK_PORT \
                 CLOCK_PART_MACROS CLOCK_TOP_MACROS CLOCK_FLAT_MACROS
# The spoiled copies are judged without the pending list, so that a listed
# miss cannot pass them.
CLOCK_STRICT  := $(foreach name,$(CLOCK_TARGETS),$(name)=$($(name))) tclsh scripts/clock_tree_judge.tcl
CLOCK_JUDGE   := CLOCK_PENDING=signoff/pending $(CLOCK_STRICT)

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

# ---------------------------------------------------------------- spoiled inputs
# Each spoiled copy must fail the clock-tree check for its own reason, with
# its figure moved from the clean record by more than 0.1: a delay cell on
# the latest partition flop's branch (flop spread), on the partition clock
# port (insertion, spread unmoved), on the latest partition pin at the top
# (pin spread) and on all four pins (mean offset), and a slow view whose clk
# pin reads 2 pF. A last copy moves A_BIST_CLK of one bank behind a delay
# cell, which the partition's record and all four partitions of the flat one
# must show, and nothing else. The copies are made in a scratch session on
# each routed database, which stays as it is.
CLOCK_SPOIL_DIR := $(TIMING_DIR)/spoiled
CLOCK_CLEAN     := $(CLOCK_SPOIL_DIR)/clean.txt

# $(call clock_spoil,NAME,LEVEL,SETTINGS)
define clock_spoil
	@mkdir -p $(CLOCK_SPOIL_DIR)/$(1)/$(2) $(CLOCK_SPOIL_DIR)/$(1)/lsf_part
	@ln -sfn $(abspath $(BUILD)/lsf_part/views) $(CLOCK_SPOIL_DIR)/$(1)/lsf_part/views
	@for corner in $(TIMING_CORNERS); do \
	    ln -sf $(abspath $(call level_build,$(2)))/6_final.$$corner.spef $(CLOCK_SPOIL_DIR)/$(1)/$(2)/; done
	@$(call clock_tree_session,$(2),slow,$(call level_build,$(2)),$(CLOCK_SPOIL_DIR)/$(1)/$(2)) SPOIL=$(1) $(3) \
	$(LAYOUT_RUN) scripts/clock_tree_spoil.tcl > $(CLOCK_SPOIL_DIR)/$(1)/spoil.log 2>&1 \
	    || { tail -n 20 $(CLOCK_SPOIL_DIR)/$(1)/spoil.log; exit 1; }
	@grep '^spoiled:' $(CLOCK_SPOIL_DIR)/$(1)/spoil.log
endef

# $(call clock_spoil_level,NAME,LEVEL): the level's own check on the copy
define clock_spoil_level
	-@$(call clock_tree_session,$(2),slow,$(CLOCK_SPOIL_DIR)/$(1)/$(2),$(CLOCK_SPOIL_DIR)/$(1)) \
	$(LAYOUT_RUN) scripts/clock_tree.tcl > $(CLOCK_SPOIL_DIR)/$(1)/check.log 2>&1
endef

# $(call clock_spoil_verdict,NAME,RECORD,LIBERTY,FIGURE,UNMOVED FIGURE)
# The named record and Liberty view are swapped into the clean set.
define clock_spoil_verdict
	@if $(CLOCK_STRICT) $(3) $(patsubst $(TIMING_DIR)/$(2),$(CLOCK_SPOIL_DIR)/$(1)/$(2),$(CLOCK_RECORDS)) \
	        > $(CLOCK_SPOIL_DIR)/$(1).txt; then \
	    echo "spoiled $(1): PASSED, which it must not"; touch $(CLOCK_SPOIL_DIR)/missed; \
	elif awk -v figure="$(4)" -v unmoved="$(5)" ' \
	        FNR == 1 { file++ } \
	        NF >= 6 && $$4 ~ /^-?[0-9.]+$$/ { value[file, $$1 " " $$2 " " $$3] = $$4; result[file, $$1 " " $$2 " " $$3] = $$6 } \
	        END { moved = value[2, figure] - value[1, figure]; \
	              still = unmoved == "" ? 0 : value[2, unmoved] - value[1, unmoved]; \
	              if (moved < 0) moved = -moved; if (still < 0) still = -still; \
	              printf "spoiled $(1): %s %s, moved %.3f from %s", figure, result[2, figure], moved, value[1, figure]; \
	              if (unmoved != "") printf "; %s moved %.3f", unmoved, still; print ""; \
	              exit !(result[2, figure] == "FAIL" && moved > 0.1 && still < 0.02) }' \
	        $(CLOCK_CLEAN) $(CLOCK_SPOIL_DIR)/$(1).txt; then \
	    echo "spoiled $(1): failed as it must"; \
	else \
	    echo "spoiled $(1): failed for another reason"; grep '^FAIL' $(CLOCK_SPOIL_DIR)/$(1).txt; touch $(CLOCK_SPOIL_DIR)/missed; \
	fi
endef

# $(call clock_spoil_macro_verdict,NAME,RECORDS,COUNT)
# The named records are swapped into the clean set. The check must fail on
# COUNT macro lines of the spoiled macro and on nothing that the clean set
# passes.
define clock_spoil_macro_verdict
	@if $(CLOCK_STRICT) $(CLOCK_LIBERTY) $(foreach record,$(CLOCK_RECORDS),$(if $(filter $(notdir $(record)),$(2)),$(CLOCK_SPOIL_DIR)/$(1)/$(notdir $(record)),$(record))) \
	        > $(CLOCK_SPOIL_DIR)/$(1).txt; then \
	    echo "spoiled $(1): PASSED, which it must not"; touch $(CLOCK_SPOIL_DIR)/missed; \
	else \
	    macro=$$(sed -n 's|^spoiled: .* drives \(.*\)/A_BIST_CLK, .*|\1|p' $(CLOCK_SPOIL_DIR)/$(1)/spoil.log); \
	    grep '^FAIL' $(CLOCK_CLEAN) | sort > $(CLOCK_SPOIL_DIR)/$(1)/clean.fail; \
	    grep '^FAIL' $(CLOCK_SPOIL_DIR)/$(1).txt | sort | comm -13 $(CLOCK_SPOIL_DIR)/$(1)/clean.fail - > $(CLOCK_SPOIL_DIR)/$(1)/new.fail; \
	    caught=$$(grep -c -F "$$macro: A_CLK on" $(CLOCK_SPOIL_DIR)/$(1)/new.fail); \
	    found=$$(grep -c . $(CLOCK_SPOIL_DIR)/$(1)/new.fail); \
	    echo "spoiled $(1): $$caught macro_clock faults of $$macro, $$found new faults in all"; \
	    if [ -n "$$macro" ] && [ "$$caught" = $(3) ] && [ "$$found" = $(3) ]; then \
	        echo "spoiled $(1): failed as it must"; \
	    else \
	        echo "spoiled $(1): failed for another reason"; cat $(CLOCK_SPOIL_DIR)/$(1)/new.fail; touch $(CLOCK_SPOIL_DIR)/missed; \
	    fi; \
	fi
endef

clock-tree-spoiled: $(CLOCK_RECORDS) scripts/clock_tree_spoil.tcl
	@rm -rf $(CLOCK_SPOIL_DIR) && mkdir -p $(CLOCK_SPOIL_DIR)/capacitance
	@$(CLOCK_STRICT) $(CLOCK_LIBERTY) $(CLOCK_RECORDS) > $(CLOCK_CLEAN) || [ -s $(CLOCK_CLEAN) ]
	$(call clock_spoil,leaf,lsf_part)
	$(call clock_spoil_level,leaf,lsf_part)
	$(call clock_spoil_verdict,leaf,clock_tree_lsf_part_slow.txt,$(CLOCK_LIBERTY),flop_spread lsf_part slow)
	$(call clock_spoil,root,lsf_part,SPOIL_LATEST_ABOVE=$(CLOCK_PART_LATEST_BELOW))
	$(call clock_spoil_level,root,lsf_part)
	$(call clock_spoil_verdict,root,clock_tree_lsf_part_slow.txt,$(CLOCK_LIBERTY),insertion lsf_part slow,flop_spread lsf_part slow)
	$(call clock_spoil,pin,lsf_top)
	$(call clock_spoil_level,pin,lsf_top)
	$(call clock_spoil_verdict,pin,clock_tree_lsf_top_slow.txt,$(CLOCK_LIBERTY),pin_spread lsf_top slow)
	$(call clock_spoil,pins,lsf_top)
	-@MODE=func CORNER=slow PART_DIR=$(BUILD)/lsf_part TOP_DIR=$(CLOCK_SPOIL_DIR)/pins/lsf_top OUT_DIR=$(CLOCK_SPOIL_DIR)/pins \
	$(LAYOUT_RUN) scripts/flat_timing.tcl > $(CLOCK_SPOIL_DIR)/pins/check.log 2>&1
	$(call clock_spoil_verdict,pins,clock_tree_flat_slow.txt,$(CLOCK_LIBERTY),mean_offset flat slow)
	@awk '/pin *\( *"?clk"? *\)/ { pin = 1 } pin && /^ *capacitance *:/ { sub(/:.*/, ": 2.0;"); pin = 0 } { print }' \
	    $(CLOCK_LIBERTY) > $(CLOCK_SPOIL_DIR)/capacitance/lsf_part_slow.lib
	$(call clock_spoil_verdict,capacitance,,$(CLOCK_SPOIL_DIR)/capacitance/lsf_part_slow.lib,clk_capacitance lsf_part slow)
	$(call clock_spoil,bist_clock,lsf_part)
	$(call clock_spoil_level,bist_clock,lsf_part)
	-@MODE=func CORNER=slow PART_DIR=$(CLOCK_SPOIL_DIR)/bist_clock/lsf_part TOP_DIR=$(CHECK_TOP) OUT_DIR=$(CLOCK_SPOIL_DIR)/bist_clock \
	$(LAYOUT_RUN) scripts/flat_timing.tcl > $(CLOCK_SPOIL_DIR)/bist_clock/flat.log 2>&1
	$(call clock_spoil_macro_verdict,bist_clock,clock_tree_lsf_part_slow.txt clock_tree_flat_slow.txt,5)
	@if [ -e $(CLOCK_SPOIL_DIR)/missed ]; then \
	    echo "clock-tree-spoiled: FAIL, a spoiled input was not caught as it must be"; exit 1; fi
	@echo "clock-tree-spoiled: every spoiled input failed as it must"

# ---------------------------------------------------------------- floorplan figures
FLOORPLAN_STAGES := 3_scan 4_place 6_final

floorplan-figures: $(foreach level,$(TIMING_LEVELS),$(FLOORPLAN_STAGES:%=$(BUILD)/$(level)/%.odb))
	@mkdir -p $(TIMING_DIR)
	python3 scripts/floorplan_figures.py --build $(BUILD) --out $(TIMING_DIR)/floorplan_figures.txt

# ---------------------------------------------------------------- path classes
# Failing setup paths of one stage at the slow corner, grouped by the
# register groups at their ends, for the run records. Routed stages read
# their extraction (SPEF_STAGE, e.g. 6_2_route.filled), others estimate.
#   make path-classes LEVEL=lsf_top STAGE=6_2_route SPEF_STAGE=6_2_route
CLASSES_NAME = $(STAGE)$(if $(SPEF_STAGE),.$(SPEF_STAGE))_classes

path-classes:
	CORNERS="slow fast" STAGE=$(STAGE) SLACK_LIMIT=$(or $(SLACK_LIMIT),0) $(if $(SPEF_STAGE),SPEF_STAGE=$(SPEF_STAGE)) \
	$(call layout,$(LEVEL),scripts/path_classes.tcl,$(CLASSES_NAME))
	@sed -n '/^start /,$$p' $(BUILD)/$(LEVEL)/$(CLASSES_NAME).log

.PHONY: path-classes
