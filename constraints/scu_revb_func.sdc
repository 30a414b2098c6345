# =============================================================================
# scu_revb_func.sdc   Revision B port budgets, functional mode
# =============================================================================

# Read after scu_func.sdc, whose clocks, port lists and other budgets stand.
# The memory controller moves north in revision B, so the core ports get
# 50% of the clk_core period and the memory link 55%, as derived in the
# specification, section 16.4 Port budgets. A later set_input_delay or
# set_output_delay on the same port replaces the earlier value.

# -----------------------------------------------------------------------------
# Core ports
# -----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 4.00 $core_inputs
set_input_delay  {*}$core_clock -min 0.00 $core_inputs
set_output_delay {*}$core_clock -max 4.00 $core_outputs
set_output_delay {*}$core_clock -min 0.00 $core_outputs

# -----------------------------------------------------------------------------
# Memory link
# -----------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 4.40 $memory_inputs
set_input_delay  {*}$core_clock -min 0.00 $memory_inputs
set_output_delay {*}$core_clock -max 4.40 $memory_outputs
set_output_delay {*}$core_clock -min 0.00 $memory_outputs
