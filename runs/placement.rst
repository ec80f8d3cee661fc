=====================
R2 First Placement
=====================

The synthesized netlist of R1 was floorplanned and placed by the flow
(``make place``) at the outline that the floorplan script derives: core
2,123.04 x 1,326.78 um (aspect 1.600), die 2,142.24 x 1,364.58 um, 53.04%
starting utilization. Channels C0 and C1 are 122.40 um high, the middle
band 315.18 um, and the FIFO channel 100.15 um. Scan flops were swapped in
after the floorplan and stitched into eight chains after global placement.

After detailed placement the utilization is 57.2%, there are no placement
violations and global placement converged. With ideal clocks and before the
clock tree's repair, the flow reports a worst setup slack of -1.40 ns and
-215 ns of total negative slack at the slow corner, and -0.61 ns of hold.
The worst path is the recovery check of the synchronized core reset, which
fans out to 4,473 flops through a chain of placement buffers (-1.41 ns at
``u_tac.mbist_fail``); next come FIFO write data into the SRAM's setup
window (-0.56 ns at ``u_fifo.u_sram_high``). Both are judged with ideal
clocks and before the timing repair that follows the clock tree. The
placement target of these runs, a worst slack no worse than 5% of the core
period (-0.43 ns), is therefore not met at this stage. After the clock tree and its repair the same layout
met setup with +0.51 ns at global routing, and sign-off on the routed layout
measured +0.42 ns (R3), so no RTL change was made for it.

The CI floorplan check (``scripts/check_floorplan.py``) passes on this
placement, and fails as it must when one soft-bit SRAM is moved by one row
in a copy of the DEF.
