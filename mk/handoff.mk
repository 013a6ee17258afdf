# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of a release and their load check
# ----------------------------------------------------------------------------

HANDOFF_RUN     ?= handoff
HANDOFF_SIGNOFF ?=
HANDOFF_LEVELS  := lsf_part lsf_top
HANDOFF_MODES   := func shift mbist
HANDOFF_CORNERS := slow typ fast
ANTENNA_SCRIPT  := flow/common/antenna_values.tcl

.PHONY: handoff check-handoff check-handoff-spoiled

# ---------------------------------------------------------------- release
# The views of the release that this checkout builds. Releases 1.1 and 1.2
# are built from their own commits.
RELEASE := 2.0

HANDOFF_DIR := $(BUILD)/handoff-$(RELEASE)
HANDOFF_TOP := lsf_top

lsf_part_LAYOUT := $(BUILD)/lsf_part
lsf_top_LAYOUT  := $(BUILD)/$(HANDOFF_TOP)

# ---------------------------------------------------------------- libraries
# Cells are timed with the flow platform's Liberty, as sign-off times them,
# and memories with the kit's.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ  := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

lsf_part_HANDOFF_SRAMS := $(SRAM_WIDE)
lsf_top_HANDOFF_SRAMS  := $(SRAM_TABLE)
lsf_part_HANDOFF_LEFS  := $(STD_LEFS) $(lsf_part_MACRO_LEFS)
lsf_top_HANDOFF_LEFS   := $(STD_LEFS) $(KIT)/sg13g2_sram/lef/$(SRAM_TABLE).lef $(HANDOFF_DIR)/lsf_part/lsf_part.lef

# $(call handoff_libs,LEVEL,CORNER): the Liberty that times LEVEL at CORNER
handoff_libs = $(PLATFORM_LIBS)/sg13g2_stdcell_$(CELL_CORNER_$(2)).lib \
	$(foreach master,$($(1)_HANDOFF_SRAMS),$(KIT)/sg13g2_sram/lib/$(master)_$(SRAM_CORNER_$(2)).lib) \
	$(if $(filter lsf_top,$(1)),$(HANDOFF_DIR)/lsf_part/lsf_part_$(2).lib)

# ---------------------------------------------------------------- provenance
# Every view depends on a key of the commit, its dirty flag and the run name,
# rewritten only when one of them moves, so that the manifest never names a
# commit that did not make the files.
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null || echo unknown)
HANDOFF_DIRTY  := $(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo dirty || echo clean)
HANDOFF_KEY    := $(HANDOFF_DIR)/handoff.key

# The key is written while make reads its files, as the synthesis keys are,
# so that make -n never takes it for remade.
$(shell mkdir -p $(HANDOFF_DIR) && key="$(HANDOFF_COMMIT) $(HANDOFF_DIRTY) $(HANDOFF_RUN)" && \
	if [ "$$key" != "$$(cat $(HANDOFF_KEY) 2>/dev/null)" ]; then echo "$$key" > $(HANDOFF_KEY).$$$$ && mv $(HANDOFF_KEY).$$$$ $(HANDOFF_KEY); fi)

handoff_env = DESIGN=$(1) BUILD_DIR=$(CURDIR)/$($(1)_LAYOUT) FLOW_DIR=$(CURDIR)/flow \
	COMMIT=$(HANDOFF_COMMIT) RUN=$(HANDOFF_RUN)

# ---------------------------------------------------------------- both levels
# GDS, netlists and parasitics come from each level's final layout. The
# netlist with supply pins keeps the fill and decap cells.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $($(1)_LAYOUT)/6_final.gds $(HANDOFF_KEY)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v $(if $(filter lsf_top,$(1)),$(HANDOFF_DIR)/$(1)/$(1).abstract.lef) &: \
		$($(1)_LAYOUT)/6_final.odb scripts/handoff_layout.tcl $(HANDOFF_KEY)
	@mkdir -p $$(@D)
	$(call handoff_env,$(1)) OUT_DIR=$$(@D) $(if $(filter lsf_top,$(1)),ABSTRACT=$$(@D)/$(1).abstract.lef) \
	$(LAYOUT_RUN) scripts/handoff_layout.tcl > $$(@D)/layout.log 2>&1 || (tail -n 20 $$(@D)/layout.log; exit 1)

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_typ.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef &: \
		$($(1)_LAYOUT)/6_final.def $(filter $(HANDOFF_DIR)/%,$($(1)_HANDOFF_LEFS)) scripts/handoff_spef.tcl $(HANDOFF_KEY)
	@mkdir -p $$(@D)
	$(call handoff_env,$(1)) OUT_DIR=$$(@D) LEF_FILES="$($(1)_HANDOFF_LEFS)" \
	$(OPENROAD_RUN) scripts/handoff_spef.tcl > $$(@D)/spef.log 2>&1 || (tail -n 20 $$(@D)/spef.log; exit 1)
	@grep RCX-0045 $$(@D)/spef.log

HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# ---------------------------------------------------------------- constraints
# One session a mode and corner. The files name the register that each
# clock's port budgets count from.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $($(1)_LAYOUT)/6_final.def $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
		$(filter $(HANDOFF_DIR)/%,$($(1)_HANDOFF_LEFS)) constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl \
		$(call handoff_libs,$(1),$(3)) $(HANDOFF_KEY)
	@mkdir -p $$(@D)
	$(call handoff_env,$(1)) MODE=$(2) CORNER=$(3) OUTPUT=$$@ SDC=$(CURDIR)/constraints/$(1).$(2).sdc \
	LEF_FILES="$($(1)_HANDOFF_LEFS)" LIBERTY_FILES="$(call handoff_libs,$(1),$(3))" SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	$(OPENROAD_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).log 2>&1 \
	|| (tail -n 20 $(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).log; rm -f $$@; exit 1)
	@tail -n 1 $(HANDOFF_DIR)/$(1)/sdc_$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ---------------------------------------------------------------- partition abstract and models
# The partition's views are the ones that the top was built and signed off
# on, so they are copied as they stand.
$(HANDOFF_DIR)/lsf_part/lsf_part.lef: $(PART_LEF) $(HANDOFF_KEY)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lsf_part/lsf_part_%.lib: $(PART_VIEWS)/lsf_part_%.lib $(HANDOFF_KEY)
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- top abstract and models
# The abstract writer gives every signal pin the antenna figures of the top's
# own wires and gates. A script that adds or corrects antenna values runs on
# it where the tree holds one.
$(HANDOFF_DIR)/lsf_top/lsf_top.lef: $(HANDOFF_DIR)/lsf_top/lsf_top.abstract.lef $(wildcard $(ANTENNA_SCRIPT))
	@if [ -f $(ANTENNA_SCRIPT) ]; then \
	    $(call handoff_env,lsf_top) LEF_IN=$(CURDIR)/$< LEF_OUT=$(CURDIR)/$@ \
	    $(LAYOUT_RUN) $(ANTENNA_SCRIPT) > $(@D)/antenna.log 2>&1 || { tail -n 20 $(@D)/antenna.log; rm -f $@; exit 1; }; \
	    echo "$(@F): antenna values from $(ANTENNA_SCRIPT)"; \
	else \
	    cp $< $@; echo "$(@F): $(ANTENNA_SCRIPT) is not in this tree, antenna values as the abstract writer gives them"; \
	fi

# One corner a session, from the functional constraints without drivers
$(HANDOFF_DIR)/lsf_top/lsf_top_%.lib: $(lsf_top_LAYOUT)/6_final.odb $(HANDOFF_DIR)/lsf_top/lsf_top_%.spef \
		constraints/lsf_top.func.sdc scripts/handoff_liberty.tcl $(HANDOFF_DIR)/lsf_part/lsf_part_%.lib $(HANDOFF_KEY)
	$(call handoff_env,lsf_top) CORNER=$* OUTPUT=$@ SDC=$(CURDIR)/constraints/lsf_top.func.sdc \
	LIBERTY_FILES="$(call handoff_libs,lsf_top,$*)" SPEF=$(HANDOFF_DIR)/lsf_top/lsf_top_$*.spef \
	$(LAYOUT_RUN) scripts/handoff_liberty.tcl > $(@D)/liberty_$*.log 2>&1 || (tail -n 20 $(@D)/liberty_$*.log; rm -f $@; exit 1)

# ---------------------------------------------------------------- manifest
# Commit, run and the hash of every view, and the antenna figures of each
# abstract. A view that is missing fails the target.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_KEY)
	@{ echo "release $(RELEASE)"; \
	   echo "commit  $(HANDOFF_COMMIT)"; \
	   echo "tree    $(HANDOFF_DIRTY)"; \
	   echo "run     $(HANDOFF_RUN)"; \
	   echo "layout  $$(sha256sum $(lsf_part_LAYOUT)/6_final.odb | cut -c1-16) lsf_part/6_final.odb, $$(sha256sum $(lsf_top_LAYOUT)/6_final.odb | cut -c1-16) $(HANDOFF_TOP)/6_final.odb"; \
	   for lef in $(filter %.lef,$(HANDOFF_FILES)); do \
	       awk -v name=$$(basename $$lef) ' \
	           /^  PIN / { pin = $$2; signal = 0; antenna = 0 } \
	           /USE SIGNAL/ { signal = 1 } /ANTENNA/ { antenna = 1 } \
	           /^  END / && pin != "" { if (signal) { pins++; if (antenna) with++ } pin = "" } \
	           END { printf "antenna %s: %d of %d signal pins carry antenna values\n", name, with, pins }' $$lef; \
	   done; \
	   [ -f $(ANTENNA_SCRIPT) ] || echo "antenna lsf_top.lef: $(ANTENNA_SCRIPT) is not in this tree"; \
	   echo; \
	   cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); } > $@.new
	@mv $@.new $@
	@grep -E '^(release|commit|tree|run|antenna)' $@

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# ---------------------------------------------------------------- load check
# The top's views timed afresh at slow and fast in every mode, against the
# slack that sign-off gives on the same build.
CHECK_DIR     := $(HANDOFF_DIR)/check
CHECK_RUNS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
CHECK_RECORDS := $(CHECK_RUNS:%=$(CHECK_DIR)/check_%.txt)

# The router's timer counts the clock path that a port's register shares with
# the reference register otherwise than sign-off, and was seen 15 to 37 ps
# off on output budgets. OpenROAD's timer, which sign-off runs, times the
# check unless CHECK_RUN names another.
CHECK_RUN ?= $(OPENROAD_RUN)

check_env = HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) MODE=$(1) CORNER=$(2) \
	LEF_FILES="$(lsf_top_HANDOFF_LEFS)" LIBERTY_FILES="$(call handoff_libs,lsf_top,$(2))"

# A session that fails leaves no record, which the comparison counts as a miss.
$(CHECK_DIR)/check_%.txt: scripts/check_handoff.tcl $(HANDOFF_DIR)/MANIFEST.txt FORCE
	@mkdir -p $(@D)
	-$(call check_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) RECORD=$@ \
	$(CHECK_RUN) scripts/check_handoff.tcl > $(@D)/check_$*.log 2>&1

# ---------------------------------------------------------------- sign-off run
# The slack is compared with a sign-off run whose inputs hold the top's final
# DEF, the partition's views and the top's constraints as they are now, by
# their hashes. The run that HANDOFF_SIGNOFF names is taken as it stands.
# Otherwise the level's whole run is taken if it matches, then the hand-off's
# own slack run, and the slack run is made again when neither matches.
SIGNOFF_WHOLE  := $(BUILD)/signoff/$(HANDOFF_TOP)
SIGNOFF_SLACK  := $(BUILD)/so-slack-top
SIGNOFF_INPUTS := $(lsf_top_LAYOUT)/6_final.def $(PART_LEF) $(PART_LIBS) $(HANDOFF_MODES:%=constraints/lsf_top.%.sdc)

$(CHECK_DIR)/signoff.txt: $(SIGNOFF_INPUTS) FORCE
	@mkdir -p $(@D)
	@run=$(HANDOFF_SIGNOFF); \
	for candidate in $(SIGNOFF_WHOLE) $(SIGNOFF_SLACK); do \
	    [ -z "$$run" ] && [ -f $$candidate/report.json ] || continue; \
	    if tclsh scripts/handoff_compare.tcl $$candidate - $(SIGNOFF_INPUTS) > $(@D)/candidate.txt; then \
	        run=$$candidate; \
	    else \
	        echo "$$candidate is not a run of these files:"; grep -E '^ +(DIFFERS|MISSING|UNTIMED)' $(@D)/candidate.txt; \
	    fi; \
	done; \
	if [ -z "$$run" ]; then \
	    echo "no sign-off run of this layout: signoff run signoff/$(HANDOFF_TOP).toml --only slack --out $(SIGNOFF_SLACK)"; \
	    signoff run signoff/$(HANDOFF_TOP).toml --only slack --out $(SIGNOFF_SLACK) > $(@D)/signoff.log 2>&1; \
	    tail -n 1 $(@D)/signoff.log; \
	    run=$(SIGNOFF_SLACK); \
	fi; \
	echo "sign-off run: $$run"; \
	echo $$run > $@

check-handoff: $(CHECK_RECORDS) $(CHECK_DIR)/signoff.txt
	@tclsh scripts/handoff_compare.tcl $$(cat $(CHECK_DIR)/signoff.txt) $(CHECK_DIR) $(SIGNOFF_INPUTS) > $(CHECK_DIR)/check_handoff.txt; \
	status=$$?; cat $(CHECK_DIR)/check_handoff.txt; exit $$status

# ---------------------------------------------------------------- spoiled inputs
# Each spoiled copy must fail the comparison for its own reason: the
# functional slow constraints with a clock 0.1 ns shorter, a run whose
# record is missing, and a sign-off report whose top DEF was another.
SPOILED_DIR := $(HANDOFF_DIR)/spoiled

check-handoff-spoiled: $(CHECK_RECORDS) $(CHECK_DIR)/signoff.txt
	@rm -rf $(SPOILED_DIR) && mkdir -p $(SPOILED_DIR)/period $(SPOILED_DIR)/missing $(SPOILED_DIR)/layout
	@cp $(CHECK_RECORDS) $(SPOILED_DIR)/period/
	@sed 's/^create_clock -name clk -period 6.944000 /create_clock -name clk -period 6.844000 /' \
	    $(HANDOFF_DIR)/lsf_top/lsf_top.func.slow.sdc > $(SPOILED_DIR)/lsf_top.func.slow.sdc
	@grep -q 'period 6.844000' $(SPOILED_DIR)/lsf_top.func.slow.sdc
	-@$(call check_env,func,slow) SDC_FILE=$(CURDIR)/$(SPOILED_DIR)/lsf_top.func.slow.sdc \
	    RECORD=$(SPOILED_DIR)/period/check_func_slow.txt \
	    $(CHECK_RUN) scripts/check_handoff.tcl > $(SPOILED_DIR)/period.log 2>&1
	@run=$$(cat $(CHECK_DIR)/signoff.txt); \
	if tclsh scripts/handoff_compare.tcl $$run $(SPOILED_DIR)/period $(SIGNOFF_INPUTS) > $(SPOILED_DIR)/period.txt; then \
	    echo "check-handoff-spoiled: the shorter clock passed"; exit 1; fi
	@grep -E '^func +slow .*FAIL: setup differs' $(SPOILED_DIR)/period.txt
	@cp $(filter-out %/check_shift_fast.txt,$(CHECK_RECORDS)) $(SPOILED_DIR)/missing/
	@run=$$(cat $(CHECK_DIR)/signoff.txt); \
	if tclsh scripts/handoff_compare.tcl $$run $(SPOILED_DIR)/missing $(SIGNOFF_INPUTS) > $(SPOILED_DIR)/missing.txt; then \
	    echo "check-handoff-spoiled: the missing record passed"; exit 1; fi
	@grep -E '^shift +fast .*FAIL: no record' $(SPOILED_DIR)/missing.txt
	@def=$$(sha256sum $(lsf_top_LAYOUT)/6_final.def | cut -c1-64); \
	sed "s/$$def/$$(echo $$def | tr 0-9a-f 1-9a-f0)/" $$(cat $(CHECK_DIR)/signoff.txt)/report.json > $(SPOILED_DIR)/layout/report.json; \
	if tclsh scripts/handoff_compare.tcl $(SPOILED_DIR)/layout $(CHECK_DIR) $(SIGNOFF_INPUTS) > $(SPOILED_DIR)/layout.txt; then \
	    echo "check-handoff-spoiled: the run of another DEF passed"; exit 1; fi
	@grep -E '^ *DIFFERS .*6_final.def' $(SPOILED_DIR)/layout.txt
	@echo "check-handoff-spoiled: all three spoiled inputs failed as they must"
