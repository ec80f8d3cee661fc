# ---------------------------------------------------------------------------
# eco_route.tcl    Routing and fill after the hold repair
# ---------------------------------------------------------------------------

read_db $::env(ODB_IN)
source $::env(AMBD_FLOW)/fastroute.tcl

# Nets without wires get new routes, the others keep theirs. The repair
# runs before fill: new cells placed in a filled database and then unfilled
# leave the router no access to many of their pins.
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ODB_OUT)
