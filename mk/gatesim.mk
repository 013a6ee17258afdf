# ----------------------------------------------------------------------------
# gatesim.mk : four-state reset check and memory BIST on final netlists
# ----------------------------------------------------------------------------

# The checks read the final netlists that the build holds and never start the
# layout, so a level's own targets must have run first.
GATESIM = BUILD=$(BUILD) TOP_BUILD=$(CHECK_TOP) TOP_DESIGN=$(CHECK_DESIGN) GATESIM_DIR=$(BUILD)/gatesim$(CHECK_SUFFIX)

# ---------------------------------------------------------------- reset check
reset-xcheck:
	$(GATESIM) scripts/reset_xcheck.sh

# Passes when the copy without the out_valid reset fails the check
reset-xcheck-broken:
	$(GATESIM) scripts/reset_xcheck.sh --break

# ---------------------------------------------------------------- memory BIST
gate-mbist:
	$(GATESIM) scripts/gate_mbist.sh

# Passes when a stuck cell fails the run in its own bank alone
gate-mbist-fault:
	$(GATESIM) scripts/gate_mbist.sh --fault

.PHONY: reset-xcheck reset-xcheck-broken gate-mbist gate-mbist-fault
