# =============================================================================
# pdn.tcl             Power grid on Metal5 and TopMetal1
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage pins

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Metal5 runs parallel to the rails, so each strap is centred on a rail of
# its own net (VSS on even row edges, VDD on odd ones). A pair every
# 60.48 um blocks about 14 of 144 tracks, which leaves 90% of Metal5 to
# signals. TopMetal1 straps are the block's supply pins, and TopMetal2
# stays free for the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 60.48 -spacing 24.26 \
    -offset 14.02 -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 90.0 -offset 30.0 \
    -extend_to_boundary

# A Metal1 to Metal5 connection along a strap would by default lay a via
# bar the width of the core on Metal2 to Metal4, which no vertical signal
# can cross. Each strap therefore joins its rail by one stack of four cuts
# across, and the rails are fed mainly by the stacks under the TopMetal1
# straps, also four cuts across so that each blocks four tracks of Metal2
# and Metal4 rather than twelve.
add_pdn_connect -grid core -layers {Metal1 Metal5}     -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}  -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# Each SRAM brings VDD!, VDDARRAY! and VSS! up as Metal4 stripes along its
# pin edge, so denser Metal5 straps cross them over the whole macro.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
