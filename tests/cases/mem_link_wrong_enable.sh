#!/bin/bash
# =============================================================================
# mem_link_wrong_enable.sh  Memory link with a wrong receive slot gate
# =============================================================================
# Writes a copy of the memory link in which the clock gate of receive slot 5
# opens when rx_write is 6, for the module equivalence run that must fail.

set -u
wrong=${1:-build/module_equivalence/scu_mem_link/wrong/scu_mem_link.sv}
mkdir -p "$(dirname "$wrong")"

sed "s/(rx_write == 3'(slot)),/(rx_write == 3'(slot == 5 ? 6 : slot)),/" rtl/scu_mem_link.sv > "$wrong"
changed=$(diff rtl/scu_mem_link.sv "$wrong" | grep -c '^>')
if [ "$changed" != 1 ]; then
    echo "mem_link_wrong_enable: the slot gate enable was not found once ($changed lines changed)"
    exit 1
fi
echo "mem_link_wrong_enable: slot 5's gate opens on rx_write 6 in $wrong"
