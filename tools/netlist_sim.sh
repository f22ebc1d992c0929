#!/bin/sh
# ====================================================================
# netlist_sim.sh    Runs a netlist testbench in the simulator
# ====================================================================

# netlist_sim.sh FILE_LIST TOP [PLUSARGS...]
list=$1
top=$2
shift 2
exec poppy sim -nospecify --threads 4 -f "$list" --top "$top" "$@"
