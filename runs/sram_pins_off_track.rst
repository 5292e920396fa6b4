SRAM pins off the M4 tracks
===========================

The first run past placement built the clock tree and stopped at the start of global routing, in pin
access. None of the 769 signal pins of the six SRAMs had an access point::

    [ERROR DRT-0073] No access point for u_mop_list.u_ram/rd_out[0] (fakeram7_128x64). 769 pins have none
    ... 769 pins of blocks lie on no track of their layer, or fixed metal shuts them in.

Each SRAM pin is a 24 nm M4 stub on one edge, on a 48 nm pitch, and M4 runs horizontally, so the router
can enter a pin only along an M4 track. The floorplan snapped each SRAM to a row (270 nm), and the M4
track grid (48 nm, offset 12 nm) meets the row grid only every eight rows. The banks at y = 114.750 um
put their pin centres 30 nm off the nearest track, and the list SRAMs at y = 1.080 um did the same.

The macro placement now moves each SRAM row by row until its first signal pin lies on an M4 track, which
takes at most seven rows. The banks went down one row to y = 114.480 um, and the list SRAMs up four rows
to y = 2.160 um. The outline, the orientations and the channel widths are unchanged.

===============================  =====================  =====================
Figure                           before                 after
===============================  =====================  =====================
SRAM pins without access         769                    0
bank row, y                      114.750 um             114.480 um
list SRAMs, y                    1.080 um               2.160 um
setup WNS at the clock tree, SS  +24.8 ps               +26.0 ps
===============================  =====================  =====================

The clock tree figures of this run stand in the run table, and nothing after global routing ran on it.
