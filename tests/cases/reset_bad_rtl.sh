#!/bin/bash
# =============================================================================
# reset_bad_rtl.sh    Control register without its reset, for the X check
# =============================================================================
# Drops the reset of bvalid_q in a copy of the register file RTL, then
# expects scripts/reset_xcheck to report axi_bvalid unknown.

set -u
work=build/ownchecks/bad_rtl
mkdir -p "$work"

awk '/bvalid_q  <= 1.b0;/ && !done { done = 1; next } { print }' rtl/scu_csr.sv > "$work/scu_csr.sv"
if cmp -s rtl/scu_csr.sv "$work/scu_csr.sv"; then
    echo "reset_bad_rtl: the reset of bvalid_q was not found"
    exit 1
fi

if python3 scripts/reset_xcheck --replace "$work/scu_csr.sv" --out "$work/sim" > "$work/check.log"; then
    cat "$work/check.log"
    echo "reset_bad_rtl: the check passed a register without reset"
    exit 1
fi
cat "$work/check.log"
grep -q '^FAIL  axi_bvalid .* in reset' "$work/check.log" || {
    echo "reset_bad_rtl: the check failed for another reason"
    exit 1
}
echo "reset_bad_rtl: the unknown axi_bvalid was caught"
