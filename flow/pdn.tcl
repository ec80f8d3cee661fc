# ---------------------------------------------------------------------------
# pdn.tcl    AMBD power grid and supply taps
# ---------------------------------------------------------------------------

source $::env(WORK_HOME)/floorplan.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal1 runs north-south out to the die edge, where the taps sit.
# TopMetal2 lines wider than 5 um keep 5 um to a parallel neighbour (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.0 -spacing 19.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.0 -spacing 22.0 -offset 10.0
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The rail stacks pass Metal2 to Metal5. Eight cuts wide, they take four
# more tracks under each strap than four cuts did, and halve the stack
# resistance that held most of the local drop.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 8

# ---------------------------------------------------------------------------
# SRAMs lying flat
# ---------------------------------------------------------------------------

# Their supply pins VDD!, VDDARRAY! and VSS! run north-south on Metal4, so
# Metal5 straps across each macro reach them and rise to TopMetal1.
define_pdn_grid -name sram_flat -macro -cells {RM_IHPSG13_.*} -orient {R0 MX} \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_flat -layer Metal5 -width 1.2 -pitch 12.0 -spacing 4.8 -offset 3.0
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAMs standing
# ---------------------------------------------------------------------------

# Turned by 90 degrees, the Metal4 supply pins run east-west beside Metal5.
# TopMetal1 straps cross them closer than the 47 um length of a VDD! pin
# and drop to Metal4 through stacked vias.
define_pdn_grid -name sram_standing -macro -cells {RM_IHPSG13_.*} -orient {R90 R270} \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_standing -layer TopMetal1 -width 4.0 -pitch 20.0 -spacing 6.0 -offset 3.0
add_pdn_connect -grid sram_standing -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_standing -layers {TopMetal1 TopMetal2}
