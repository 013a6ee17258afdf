# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of the final netlists
# ----------------------------------------------------------------------------

# Netlists run through the gate-level hook, which leaves out the cells' timing.

SCAN_SHIFT := THREADS=$(THREADS) NETLIST_SIM_RUN=$(NETLIST_SIM_RUN) python3 scripts/scan_shift.py --build $(BUILD)
SCAN_BENCH := scripts/scan_shift.py $(wildcard tb/scan/*.sv)

# ---------------------------------------------------------------- every chain
# The partition alone, then the top with the partition's netlist in all four
# places.
scan-shift: $(BUILD)/lsf_part/6_final.odb $(BUILD)/lsf_top/6_final.odb $(SCAN_BENCH)
	$(SCAN_SHIFT) lsf_part lsf_top

# ---------------------------------------------------------------- broken chain
# A copy of the partition in which chain 1 skips one flop. The target passes
# only when that chain fails and every other chain passes.
scan-shift-broken: $(BUILD)/lsf_part/6_final.odb $(SCAN_BENCH)
	$(SCAN_SHIFT) --break --out $(BUILD)/scan_shift_broken lsf_part

# ---------------------------------------------------------------- broken gate
# A copy of the partition in which one clock gate's test enable is tied low.
# The target passes only when that gate is reported and the chains that it
# clocks fail with every functional enable held low, while the others pass.
scan-shift-gate-broken: $(BUILD)/lsf_part/6_final.odb $(SCAN_BENCH)
	$(SCAN_SHIFT) --break-gate --out $(BUILD)/scan_shift_gate_broken lsf_part

.PHONY: scan-shift scan-shift-broken scan-shift-gate-broken
