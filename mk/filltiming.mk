# ----------------------------------------------------------------------------
# filltiming.mk : slack of both levels with their metal fill
# ----------------------------------------------------------------------------

FILL_DIR      := $(BUILD)/fill_timing$(CHECK_SUFFIX)
FILL_LEVELS   := $(CHECK_LEVELS)
FILL_MODES    := func shift mbist
FILL_CORNERS  := slow fast
FILL_VARIANTS := unfilled filled
FILL_SHAPES   := klayout -zz -r scripts/fill_shapes.py
FILL_COMPARE  := tclsh scripts/fill_compare.tcl

PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: fill-timing fill-timing-spoiled

# ---------------------------------------------------------------- libraries
# As sign-off reads them: the platform's cells and wide banks, the kit's log
# tables, and at the top the partition's timing view, whose own fill is
# timed in the partition's run.
fill_cell_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
fill_sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
fill_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(call fill_cell_corner,$(2)).lib \
	$(PLATFORM_LIB)/$(SRAM_WIDE)_$(call fill_sram_corner,$(2)).lib \
	$(KIT)/sg13g2_sram/lib/$(SRAM_TABLE)_$(call fill_sram_corner,$(2)).lib \
	$(if $(filter lsf_top,$(1)),$(CURDIR)/$(PART_VIEWS)/lsf_part_$(2).lib)

# ---------------------------------------------------------------- one level
# Fill shapes from the level's own cell of the filled GDS, one extraction
# without them and one with them, and a session for each mode, corner and
# extraction. A session that fails leaves no record, which the comparison
# counts as a miss. The level's layout files and, at the top, the
# partition's views are read through a key.
define fill_level
$(1)_FILL_INPUTS := $(call level_build,$(1))/6_final.gds $(call level_build,$(1))/6_final.def \
    $(if $(filter lsf_top,$(1)),$(PART_LIBS) $(PART_LEF))

$(FILL_DIR)/$(1)/inputs.key: FORCE
	$$(call input_key,$$($(1)_FILL_INPUTS))

$(FILL_DIR)/$(1)/fill.txt: $(FILL_DIR)/$(1)/inputs.key scripts/fill_shapes.py
	@mkdir -p $$(@D)
	$(FILL_SHAPES) -rd IN_GDS=$(call level_build,$(1))/6_final.gds -rd OUT_FILE=$$@ > $$(@D)/fill.log 2>&1 \
	    || (tail -n 5 $$(@D)/fill.log; rm -f $$@; exit 1)
	@tail -n 1 $$(@D)/fill.log

$(FILL_DIR)/$(1)/unfilled.slow.spef $(FILL_DIR)/$(1)/unfilled.fast.spef &: $(FILL_DIR)/$(1)/inputs.key scripts/fill_extract.tcl
	@mkdir -p $$(@D)
	LEF_FILES="$(STD_LEFS) $($(1)_MACRO_LEFS)" DEF_FILE=$(call level_build,$(1))/6_final.def FILL_SHAPES= OUT_PREFIX=$(FILL_DIR)/$(1)/unfilled \
	$(OPENROAD_RUN) scripts/fill_extract.tcl > $(FILL_DIR)/$(1)/unfilled.log 2>&1 || (tail -n 5 $(FILL_DIR)/$(1)/unfilled.log; exit 1)
	@grep -h '^nominal' $(FILL_DIR)/$(1)/unfilled.log

$(FILL_DIR)/$(1)/filled.slow.spef $(FILL_DIR)/$(1)/filled.fast.spef &: $(FILL_DIR)/$(1)/inputs.key $(FILL_DIR)/$(1)/fill.txt scripts/fill_extract.tcl
	@mkdir -p $$(@D)
	LEF_FILES="$(STD_LEFS) $($(1)_MACRO_LEFS)" DEF_FILE=$(call level_build,$(1))/6_final.def FILL_SHAPES=$(FILL_DIR)/$(1)/fill.txt OUT_PREFIX=$(FILL_DIR)/$(1)/filled \
	$(OPENROAD_RUN) scripts/fill_extract.tcl > $(FILL_DIR)/$(1)/filled.log 2>&1 || (tail -n 5 $(FILL_DIR)/$(1)/filled.log; exit 1)
	@grep -h '^nominal\|^fill shapes' $(FILL_DIR)/$(1)/filled.log

$(1)_FILL_RECORDS := $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach variant,$(FILL_VARIANTS), \
	$(FILL_DIR)/$(1)/$(mode)_$(corner)_$(variant).txt)))

$(FILL_DIR)/$(1)/%.txt: $(FILL_DIR)/$(1)/unfilled.slow.spef $(FILL_DIR)/$(1)/filled.slow.spef scripts/fill_timing.tcl \
                        $(FILL_MODES:%=constraints/$(1).%.sdc)
	@rm -f $$@
	-DESIGN=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) VARIANT=$$(word 3,$$(subst _, ,$$*)) \
	SPEF=$(FILL_DIR)/$(1)/$$(word 3,$$(subst _, ,$$*)).$$(word 2,$$(subst _, ,$$*)).spef \
	LIBERTY_FILES="$$(call fill_libs,$(1),$$(word 2,$$(subst _, ,$$*)))" LEF_FILES="$(STD_LEFS) $($(1)_MACRO_LEFS)" \
	DEF_FILE=$(call level_build,$(1))/6_final.def RECORD=$$@ REPORT=$(FILL_DIR)/$(1)/$$*.rpt \
	$(OPENROAD_RUN) scripts/fill_timing.tcl > $(FILL_DIR)/$(1)/$$*.log 2>&1

# The report is kept when the comparison fails, so it is not the target.
fill-timing-$(1): $$($(1)_FILL_RECORDS) scripts/fill_compare.tcl
	@$(FILL_COMPARE) $(1) $(FILL_DIR)/$(1) "$(FILL_MODES)" "$(FILL_CORNERS)" > $(FILL_DIR)/$(1).txt; \
	status=$$$$?; cat $(FILL_DIR)/$(1).txt; exit $$$$status
.PHONY: fill-timing-$(1)
endef
$(foreach level,$(FILL_LEVELS),$(eval $(call fill_level,$(level))))

# ---------------------------------------------------------------- both levels
# Both comparisons run before the verdict, so that one level's miss does not
# hide the other's figures.
fill-timing:
	@failed=""; \
	for level in $(FILL_LEVELS); do \
	    $(MAKE) --no-print-directory fill-timing-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "fill timing: FAIL at$$failed"; exit 1; fi; \
	echo "fill timing: PASS at $(if $(word 2,$(FILL_LEVELS)),both levels,$(FILL_LEVELS))"

# ---------------------------------------------------------------- spoiled inputs
# Each spoiled copy of the top's inputs must fail the comparison for its own
# reason: fill grown by 0.2 um on every side, so that it comes within
# 0.23 um of the signal wires, fill grown by 0.5 um, so that it overlaps
# them, each timed in the functional mode at the slow corner beside the real
# records, and the stream before fill, which holds no fill shape. Every copy
# is run, and the target fails if any of them passes.
SPOIL_LEVEL := lsf_top
SPOIL_BUILD := $(call level_build,$(SPOIL_LEVEL))
SPOIL_DIR   := $(FILL_DIR)/spoiled
SPOIL_RUN   := func_slow_filled
SPOIL_ENV    = LEF_FILES="$(STD_LEFS) $($(SPOIL_LEVEL)_MACRO_LEFS)" DEF_FILE=$(SPOIL_BUILD)/6_final.def

# $(call spoil_grown,NAME,GROWTH)
define spoil_grown
	@rm -rf $(SPOIL_DIR)/$(1) && mkdir -p $(SPOIL_DIR)/$(1)
	@cp $(FILL_DIR)/$(SPOIL_LEVEL)/*_*.txt $(FILL_DIR)/$(SPOIL_LEVEL)/unfilled.log $(FILL_DIR)/$(SPOIL_LEVEL)/unfilled.nets $(SPOIL_DIR)/$(1)/
	@rm -f $(SPOIL_DIR)/$(1)/$(SPOIL_RUN).txt
	-$(FILL_SHAPES) -rd IN_GDS=$(SPOIL_BUILD)/6_final.gds -rd OUT_FILE=$(SPOIL_DIR)/$(1)/fill.txt -rd GROW=$(2) \
	    > $(SPOIL_DIR)/$(1)/fill.log 2>&1
	-$(SPOIL_ENV) FILL_SHAPES=$(SPOIL_DIR)/$(1)/fill.txt OUT_PREFIX=$(SPOIL_DIR)/$(1)/filled \
	$(OPENROAD_RUN) scripts/fill_extract.tcl > $(SPOIL_DIR)/$(1)/filled.log 2>&1
	-$(SPOIL_ENV) DESIGN=$(SPOIL_LEVEL) MODE=func CORNER=slow VARIANT=filled SPEF=$(SPOIL_DIR)/$(1)/filled.slow.spef \
	LIBERTY_FILES="$(call fill_libs,$(SPOIL_LEVEL),slow)" RECORD=$(SPOIL_DIR)/$(1)/$(SPOIL_RUN).txt REPORT=$(SPOIL_DIR)/$(1)/$(SPOIL_RUN).rpt \
	$(OPENROAD_RUN) scripts/fill_timing.tcl > $(SPOIL_DIR)/$(1)/$(SPOIL_RUN).log 2>&1
endef

# $(call spoil_verdict,NAME,EXPECTED)
define spoil_verdict
	@if $(FILL_COMPARE) $(SPOIL_LEVEL) $(SPOIL_DIR)/$(1) "$(FILL_MODES)" "$(FILL_CORNERS)" > $(SPOIL_DIR)/$(1).txt; then \
	    echo "spoiled $(1): PASSED, which it must not"; \
	elif grep -Eq '^FAIL: ($(2))' $(SPOIL_DIR)/$(1).txt; then \
	    echo "spoiled $(1): failed as it must"; grep -E '^FAIL: ($(2))' $(SPOIL_DIR)/$(1).txt; \
	else \
	    echo "spoiled $(1): failed for another reason"; grep '^FAIL' $(SPOIL_DIR)/$(1).txt; \
	fi | tee -a $(SPOIL_DIR)/verdicts.txt
endef

fill-timing-spoiled: $($(SPOIL_LEVEL)_FILL_RECORDS)
	@test -s $(SPOIL_BUILD)/6_stream.gds || { echo "fill-timing-spoiled: the build holds no $(SPOIL_BUILD)/6_stream.gds"; exit 1; }
	@rm -rf $(SPOIL_DIR) && mkdir -p $(SPOIL_DIR)/empty
	$(call spoil_grown,close,0.2)
	$(call spoil_verdict,close,func slow: setup slack with fill)
	$(call spoil_grown,overlap,0.5)
	$(call spoil_verdict,overlap,func slow: setup slack with fill)
	@cp $(FILL_DIR)/$(SPOIL_LEVEL)/*_*.txt $(FILL_DIR)/$(SPOIL_LEVEL)/unfilled.log $(FILL_DIR)/$(SPOIL_LEVEL)/unfilled.nets $(SPOIL_DIR)/empty/
	-$(FILL_SHAPES) -rd IN_GDS=$(SPOIL_BUILD)/6_stream.gds -rd OUT_FILE=$(SPOIL_DIR)/empty/fill.txt \
	    > $(SPOIL_DIR)/empty/fill.log 2>&1
	-$(SPOIL_ENV) FILL_SHAPES=$(SPOIL_DIR)/empty/fill.txt OUT_PREFIX=$(SPOIL_DIR)/empty/filled \
	$(OPENROAD_RUN) scripts/fill_extract.tcl > $(SPOIL_DIR)/empty/filled.log 2>&1
	$(call spoil_verdict,empty,no fill shape was read)
	@if grep -q 'PASSED\|another reason' $(SPOIL_DIR)/verdicts.txt; then \
	    echo "fill-timing-spoiled: FAIL, a spoiled input was not caught as it must be"; exit 1; fi
	@echo "fill-timing-spoiled: every spoiled input failed as it must"
