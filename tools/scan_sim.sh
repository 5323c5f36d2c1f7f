#!/bin/bash
# Scan shift bench in Poppy
[ $# -eq 4 ] || { echo "scan_sim: usage: tools/scan_sim.sh FILES.f BENCH CHAINS LENGTHS"; exit 1; }
command -v poppy > /dev/null || { echo "scan_sim: poppy is not on the path"; exit 1; }

# Run the cells without timing checks, from an unknown start state
exec ${SIM_CMD:-poppy sim} --threads 3 --seed 1 -nospecify -GCHAINS="$3" -f "$1" --top "$2" +scan_lengths="$4"
