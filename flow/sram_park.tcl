# ---------------------------------------------------------------------------
# sram_park.tcl    SRAM clock pins held off the register tree
# ---------------------------------------------------------------------------

# With an own SRAM trunk the tree builder must not see the SRAMs. In a
# trial it traced through trunk buffers laid before it and put the SRAM
# pins back on its register tree, so the pins wait on an undriven net and
# the trunk is laid once the tree stands (sram_trunk.tcl).
if {![info exists ::env(SRAM_TRUNK_STEP)] || $::env(SRAM_TRUNK_STEP) eq ""} { return }

set block [ord::get_db_block]
set port [$block findBTerm $::env(SRAM_TRUNK_CLOCK)]
if {$port eq "NULL"} { utl::error FLW 907 "sram park: no port $::env(SRAM_TRUNK_CLOCK)" }
set port_net [$port getNet]
set parked [odb::dbNet_create $block sramclk_parked]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getId] != [$port_net getId]} {
      utl::error FLW 908 "sram park: [$inst getName]/[[$iterm getMTerm] getName] is not on the port's net"
    }
    $iterm disconnect
    $iterm connect $parked
    incr count
  }
}
utl::info FLW 909 "sram park: $count SRAM clock pins off the clock until the tree is built"
