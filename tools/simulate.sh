#!/bin/bash
# =============================================================================
# simulate.sh         Simulator runs of the own sign-off checks
# =============================================================================

set -u
mode=$1
sources=$2
top=$3
log=$4
seconds=${5:-900}

# Netlists run with specify blocks off, because the SRAM models' timing
# checks fail on every zero-delay clock edge. Both modes are four-state and
# start every register at X.
case $mode in
    netlist) options=(-nospecify) ;;
    rtl)     options=() ;;
    *)       echo "simulate.sh: unknown mode $mode"; exit 2 ;;
esac

timeout --kill-after=10 "$seconds" \
    poppy sim "${options[@]}" --threads 4 --build-threads 4 -f "$sources" --top "$top" \
    > "$log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "simulate.sh: time-out after $seconds s" | tee -a "$log"
fi
exit $status
