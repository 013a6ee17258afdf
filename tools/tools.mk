# ----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- synthesis
# One run a level. The script takes its inputs from the environment.
SYNTH_RUN  = gatesyn tools/synth.tcl

# ---------------------------------------------------------------- layout
# Each stage is one session of the router in OpenROAD's Tcl. The hook holds
# what the router does beyond OpenROAD's commands.
LAYOUT_HOOK    := $(CURDIR)/tools/hooks/layout.tcl
NET_LAYER_HOOK := $(CURDIR)/tools/hooks/net_layers.tcl
LAYOUT_RUN      = env LAYOUT_HOOK=$(LAYOUT_HOOK) NET_LAYER_HOOK=$(NET_LAYER_HOOK) laypnr -exit

# Pictures come from OpenROAD itself, which draws what the router can't.
IMAGE_RUN  = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# The hand-off's parasitics and stand-alone constraints come from OpenROAD,
# as in sign-off: the router's extractor gives other figures, and its timer
# picks other registers for the port budgets.
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# ---------------------------------------------------------------- simulation
# $(SIM_RUN) FILELIST TOP [+PLUSARG ...], also from scripts through the
# exported variable SIM_RUN.
SIM_RUN    = $(CURDIR)/tools/hooks/sim.sh
export SIM_RUN

# Netlists run in four states without the cells' timing checks.
NETLIST_SIM_RUN = $(CURDIR)/tools/hooks/netlist_sim.sh
export NETLIST_SIM_RUN

UNIT_BENCHES = $(wildcard tb/unit/tb_*.sv)

$(BUILD)/unit/%.log: tb/unit/%.sv $(TOP_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_FILES) $< > $(@D)/$*.f
	@$(SIM_RUN) $(@D)/$*.f $* > $@ 2>&1 || true
	@tail -n 1 $@

unit: $(UNIT_BENCHES:tb/unit/%.sv=$(BUILD)/unit/%.log)
	@tools/hooks/unit_summary.sh $^

# ---------------------------------------------------------------- planted memory fault
planted-fault:
	THREADS=$(THREADS) scripts/planted_fault.sh

# ---------------------------------------------------------------- equivalence
# The last netlist of the flow against the RTL.
EQUIV_RUN  = tools/hooks/equiv.sh

.PHONY: unit planted-fault
