# ============================================================================
# own_checks.mk : simulator bindings of the project's own checks
# ============================================================================

# Netlists run on the kit's cell models with their timing left out

# $(call simulate_netlist,FILES,TOP,SEED,LOG)
simulate_netlist = $(POPPY) sim $(1) --top $(2) --seed $(3) -nospecify --threads $(THREADS) > $(4) 2>&1

# $(call simulate_dump,FILES,TOP,SEED,PLUSARGS,VCD,LOG): the whole design's
# signals dumped to VCD from the command line
simulate_dump = $(POPPY) sim $(1) $(4) --top $(2) --seed $(3) -nospecify --threads $(THREADS) -vcd $(5) > $(6) 2>&1
