# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR := laypnr
PNR_THREADS := 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS := 8
EQUIV_WALL_S := 1800
EQUIV_RUN = tools/equiv.sh
