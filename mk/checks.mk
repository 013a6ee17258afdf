# ----------------------------------------------------------------------------
# checks.mk : inputs of the own checks
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- checked top
# The own checks read the top in the build folder unless a make session sets
# these.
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
