# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the final netlists
# ----------------------------------------------------------------------------

# Netlists run through the gate-level hook, which leaves out the cells' timing.
# The checks read the final netlists that the build holds and never start
# the layout.

SCAN_SHIFT := THREADS=$(THREADS) NETLIST_SIM_RUN=$(NETLIST_SIM_RUN) python3 scripts/scan_shift.py --build $(BUILD) \
	--top-build $(CHECK_TOP)
SCAN_BENCH := scripts/scan_shift.py $(wildcard tb/scan/*.sv)

# Broken copies are made of this level, chain, gate and macro (empty for
# the first gate or macro by name).
SCAN_BROKEN_LEVEL ?= lsf_part
SCAN_BROKEN_CHAIN ?= 1
SCAN_BROKEN_GATE  ?=
SCAN_BROKEN_MACRO ?=

# ---------------------------------------------------------------- every chain
# The partition alone, then the top with the partition's netlist in all four
# places. Every chain must shift its length, and no A_MEN, A_BIST_MEN or
# A_BIST_EN of any macro may rise, be high or be unknown after the reset.
scan-shift: $(SCAN_BENCH)
	$(SCAN_SHIFT) --out $(BUILD)/scan_shift$(CHECK_SUFFIX) $(CHECK_LEVELS)

# ---------------------------------------------------------------- broken chain
# A copy of the level in which one chain skips one flop. The target passes
# only when that chain fails and every other chain passes.
scan-shift-broken: $(SCAN_BENCH)
	$(SCAN_SHIFT) --break --chain $(SCAN_BROKEN_CHAIN) --out $(BUILD)/scan_shift_broken$(CHECK_SUFFIX) $(SCAN_BROKEN_LEVEL)

# ---------------------------------------------------------------- broken gate
# A copy of the level in which one clock gate's test enable is tied low.
# The target passes only when that gate is reported and the chains that it
# clocks fail with every functional enable held low, while the others pass.
scan-shift-gate-broken: $(SCAN_BENCH)
	$(SCAN_SHIFT) --break-gate $(if $(SCAN_BROKEN_GATE),--gate $(SCAN_BROKEN_GATE)) \
	    --out $(BUILD)/scan_shift_gate_broken$(CHECK_SUFFIX) $(SCAN_BROKEN_LEVEL)

# ---------------------------------------------------------------- broken enable gate
# A copy of the level in which the test_mode gate on one macro's A_MEN, found
# by connection, has its test_mode input tied to its functional value. The
# target passes only when the enables behind that gate fail and every chain
# and other enable passes. A level without such a gate fails the target.
scan-shift-enable-broken: $(SCAN_BENCH)
	$(SCAN_SHIFT) --break-enable $(if $(SCAN_BROKEN_MACRO),--macro $(SCAN_BROKEN_MACRO)) \
	    --out $(BUILD)/scan_shift_enable_broken$(CHECK_SUFFIX) $(SCAN_BROKEN_LEVEL)

.PHONY: scan-shift scan-shift-broken scan-shift-gate-broken scan-shift-enable-broken
