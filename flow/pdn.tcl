# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps of 10 um in VDD and VSS pairs every 75.6 um cover 26% of
# the core, inside the layer's density window of 25 to 70%, and stay under
# the 30 um above which the kit asks for slits. They are the block's supply
# pins, which the chip's TopMetal2 grid will meet. TopMetal2 itself is not
# drawn.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 158.76 -spacing 77.38 -offset 35.91 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 75.6 -spacing 27.8 -offset 13.6

# The rail stacks are kept two cuts wide, because a stack as wide as the
# TopMetal1 strap would take 10 um of Metal2 to Metal4 tracks at every row.
# Each Metal5 strap runs midway between two rails. Over a rail it would block
# that rail's stacks, and joining the two along their length puts a wall of
# vias across every vertical track of Metal2 to Metal4, which a trial global
# route showed as overflow at every strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 straps run across each SRAM over its upright Metal4 supply pins
# (VDD!, VDDARRAY! and VSS!) and meet the TopMetal1 straps above. The halo
# trims the rail pieces that would otherwise be left between the SRAM's own
# Metal1 shapes along its edge.
define_pdn_grid -macro -name sram -grid_over_boundary -halo {1.0} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
