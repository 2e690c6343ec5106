# SIMULATOR FOR THE OWN CHECKS
# Runs are four-state. The simulator exits non-zero on $error, $fatal or a
# failed assertion.
CHECK_SIMULATOR := poppy

# simulate: top, plusargs and options, files
simulate = $(CHECK_SIMULATOR) sim --top $(1) --threads $(CHECK_THREADS) $(2) $(3)

# Cell models carry specify blocks that the netlist runs do without.
SIM_NETLIST_OPTIONS := -nospecify

# Flops without a reset start from a random value, as on silicon, so that the
# activity is not lost to unknowns.
SIM_RANDOM_START := -initreg random:1

# sim_activity: SAIF file, scope, start in ns
# The start is given in ticks of the finest time precision, 1 ps in the bench.
SIM_TICKS_PER_NS := 1000
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $$(( $(3) * $(SIM_TICKS_PER_NS) ))
