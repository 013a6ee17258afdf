# ----------------------------------------------------------------------------
# checks.mk : top level of the own checks, and the ECO's checks
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- checked top
# The own checks read the top of release 1.1 unless a make session sets
# these, as the ECO targets below do. The partition is always that of
# release 1.1.
CHECK_TOP     ?= $(BUILD)/lsf_top
CHECK_DESIGN  ?= design.json
CHECK_SIGNOFF ?= $(BUILD)/signoff/lsf_top
CHECK_LEVELS  ?= lsf_part lsf_top
CHECK_SUFFIX  ?=

# $(call level_build,LEVEL): folder of the level's final layout
level_build = $(if $(filter lsf_top,$(1)),$(CHECK_TOP),$(BUILD)/$(1))

# ---------------------------------------------------------------- layout inputs
# No check names a layout file as a prerequisite, so that a check never
# runs synthesis or layout where a level looks stale to make.
# A check's records depend on a key of their own instead, which holds the
# size and time of every layout file that they read and is rewritten only
# when one of them moves. A missing file fails the key and the check.
# $(call input_key,FILES) is the recipe of a key that depends on FORCE.
input_key = @mkdir -p $(@D); new=$@.$$$$; \
	stat -L -c '%n %s %.9Y' $(1) > $$new || { rm -f $$new; echo "$@: the build does not hold these files"; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ---------------------------------------------------------------- release 1.2
# Each check of the ECO level is the release 1.1 check, run in a make session
# of its own on the ECO's layout, patched RTL and sign-off folder, with its
# results in folders ending in _eco beside those of release 1.1. Only the
# top is checked again, since the partition is that of release 1.1. The
# broken copies of the scan check take a chain of the top and the clock
# gate that the ECO adds.
ECO_BROKEN_CHAIN ?= 12
ECO_BROKEN_GATE  ?= u_config.u_sat_gate.u_gate

ECO_CHECK_SETTINGS = CHECK_TOP=$(BUILD)/lsf_top_eco CHECK_DESIGN=$(BUILD)/eco/src/design.json \
	CHECK_SIGNOFF=$(BUILD)/signoff/lsf_top_eco CHECK_LEVELS=lsf_top CHECK_SUFFIX=_eco \
	SCAN_BROKEN_LEVEL=lsf_top SCAN_BROKEN_CHAIN=$(ECO_BROKEN_CHAIN) SCAN_BROKEN_GATE=$(ECO_BROKEN_GATE)

ECO_CHECKS := scan-shift scan-shift-broken scan-shift-gate-broken reset-xcheck reset-xcheck-broken \
	gate-mbist gate-mbist-fault flat-timing clock-tree fill-timing fill-timing-spoiled \
	power-figures power-figures-bad

$(ECO_CHECKS:%=%-eco): %-eco:
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $*

# The reset check and BIST simulate the patched RTL as well.
reset-xcheck-eco reset-xcheck-broken-eco gate-mbist-eco gate-mbist-fault-eco: $(BUILD)/eco/src.stamp

.PHONY: $(ECO_CHECKS:%=%-eco)
