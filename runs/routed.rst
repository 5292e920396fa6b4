Routed block
============

This run took the block from the placement through the clock tree, global and detailed routing, fill and
the GDS merge, with the SRAMs on the M4 tracks and 74 nm between the back-to-back banks. It is the first
layout that sign-off read.

The tree was built from the south-centre ``clk`` pin with BUFx6f to BUFx16f cells, clock wires
estimated as M5, and a skew limit of 50 ps, of which the builder kept 25 ps for routing. Timing repair
ran only after the tree, once the block SDC had been read again with the ports timed against the mean
register arrival. Each SRAM is clocked by its own gate and one buffer, and lands inside the register
spread at both corners::

    [INFO CTS-0901]  Latency 220.9 - 249.2 ps, skew 28.3 ps, largest slew at a register 38.1 ps, wire 14675 um
    [INFO RSZ-0032] Inserted 1876 hold buffers.

Global routing ended with four gcell edges one track over the adjusted capacity and none over the track
count, and detailed routing closed in five rounds with no violation. Global routing added another 885
hold buffers, because the routed clock wires differ from the estimate.

Flow figures, with the clock arrival as the middle of the early and late figures at each of the 7,521
register and SRAM clock pins:

=================================  ==============  ==============  ===============
Figure                             clock tree      global route    final, extracted
=================================  ==============  ==============  ===============
setup WNS, SS                      +26.0 ps        +19.7 ps        +32.2 ps
setup TNS, SS                      0               0               0
hold WNS, FF                       +15.0 ps        +15.0 ps        +12.7 ps
clock arrival at SS, min to max    232.6-259.2 ps  235.6-269.6 ps  227.0-257.2 ps
clock spread at SS                 26.5 ps         34.1 ps         30.2 ps
SRAM clock arrival at SS           n/a             n/a             227.0-234.9 ps
standard-cell area                 7606.4 um2      7701.3 um2      7683.2 um2
utilization with macros            59.9%           60.4%           60.3%
=================================  ==============  ==============  ===============

The stages took 32 s (clock tree), 21 s (global route), 40 s (detailed route and fill) and 44 s (final
report and GDS merge) at 8 threads. The worst static drop in the flow's own analysis was 19 mV on VDD
and 20 mV on VSS, with the grid fed over all its M9 straps.

Sign-off on this layout passed placement, grid, routing, macros, electrical, slack, corners, parasitics,
lvs and equivalence. The worst hold slack at FF was +12.2 ps in sign-off against +12.7 ps in the flow.
Coverage and crossings failed on the RTL and the sign-off configuration, not on the layout::

    FAIL  coverage     branches: 88.485 % (at least 90), 292 of 330 covered
    FAIL  crossings    2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.first_stage (clk)

The clocks, drc, power and ir checks had not reported when this record was written. The DRC windows
that had finished held markers of rules outside the stock set, among them M6.W.2 (99), GCUT.AUX.1 (187),
M2.A.1 (43) and M4.W.5 (10), and these are unchecked against the stock list.
