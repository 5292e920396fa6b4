Runs
====

Each row is one run of the layout flow from the synthesized netlist, at 8 threads. Timing figures are the
flow's own: setup at SS and hold at FF, on placement estimates up to the clock tree, on global routes at
global route, and on extracted parasitics at the final stage. Overflow counts gcell edges over the
adjusted capacity at the end of global routing. DRC counts the router's violations after detailed
routing. Area is the standard-cell area without fill and decap, and the utilization counts the macros.

========================  ===============  =========  ======  ========  ==========  =====  ===================
Run                       Stage reached    WNS (ps)   TNS     Hold      Overflow    DRC    Area (um2), util.
========================  ===============  =========  ======  ========  ==========  =====  ===================
placement (before)        placement        +59.1      0       +3.5      n/a         n/a    7381.0, 58.7%
sram_pins_off_track       clock tree       +24.8      0       +15.0     n/a         n/a    7633.2, 60.0%
bank_gap                  detailed route   +19.7      0       +15.0     1 edge      1      7701.3, 60.4%
routed                    final, GDS       +32.2      0       +12.7     4 edges     0      7683.2, 60.3%
========================  ===============  =========  ======  ========  ==========  =====  ===================

The placement row is the ideal-clock placement that the clock tree started from. The runs that decided
something have their own records: ``sram_pins_off_track.rst``, ``bank_gap.rst`` and ``routed.rst``.
