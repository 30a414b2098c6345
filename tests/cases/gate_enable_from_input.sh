#!/bin/bash
# =============================================================================
# gate_enable_from_input.sh  Receive slot gate enabled from a link input
# =============================================================================
# Writes a copy of a synthesized netlist in which the clock gate of receive
# slot 5 takes mem_rd_valid as its enable, for the gate enable check that
# must fail on it.

set -u
netlist=$1
wrong=$2
mkdir -p "$(dirname "$wrong")"

awk '
    /u_mem_link\.g_rx\[5\]\.u_cg_slot\.u_cell / { inside = 1 }
    inside && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(mem_rd_valid)"); inside = 0; changed++ }
    { print }
    END { if (changed != 1) exit 1 }
' "$netlist" > "$wrong" || { echo "gate_enable_from_input: the gate of slot 5 was not found"; exit 1; }
echo "gate_enable_from_input: slot 5's gate takes mem_rd_valid in $wrong"
