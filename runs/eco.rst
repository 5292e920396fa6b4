ECO after detailed routing
==========================

The ``eco`` stage sits between ``route`` and ``final``. It extracts the routed block at both corners,
repairs it where a slack is under the margin of ``flow/config.mk`` or a slew, capacitance or fanout
limit is broken, and routes again only the nets whose pins changed or moved. This record covers its run
on the routed layout of commit ``dff943f``. The stages up to ``route`` ran at 8 threads, and ``eco`` and
``final`` at 4.

On the extracted wires the block met every limit, and setup at SS had +24.8 ps. Hold at FF had +13.1 ps,
which is under the hold margin of 15 ps at 21 endpoints, the worst of them scan inputs (SI). The stage
therefore repaired hold and nothing else::

    ECO before: slow corner setup 24.8 ps, fast corner hold 13.1 ps, 0 slew, 0 capacitance and 0 fanout violations
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    ECO: 22 cells added, 0 resized, 0 removed, 0 others moved
    ECO: 44 nets to route again
    ECO after: slow corner setup 24.8 ps, fast corner hold 15.1 ps, 0 slew, 0 capacitance and 0 fanout violations

The existing cells were locked during legalization, and none moved. The router closed in its first
iteration with no violation, and no pin lost its access point (no DRT-1231). The final report and the
GDS merge then ran on the ECO result, and their figures match the stage's own. The stage took 15 s and
the final stage 26 s.

Flow figures are from ``5_4_eco_summary.txt`` and the final report. Sign-off figures are from
``signoff run --only slack,electrical`` on the final DEF before and after the ECO, both of which passed.

===============================  ==============  ==============
Figure                           before ECO      after ECO
===============================  ==============  ==============
setup WNS, SS                    +24.8 ps        +24.8 ps
hold WNS, SS                     +39.9 ps        +39.9 ps
setup WNS, FF                    +293.0 ps       +293.0 ps
hold WNS, FF                     +13.1 ps        +15.1 ps
slew, capacitance, fanout        0, 0, 0         0, 0, 0
cells (without fill and decap)   54,938          54,960
standard-cell area               7700.7 um2      7702.4 um2
router violations                0               0
antenna violations               0               0
sign-off setup slack             +38.2 ps        +38.2 ps
sign-off hold slack at FF        +11.7 ps        +13.9 ps
===============================  ==============  ==============

Sign-off's worst hold path at FF is not the flow's. Before the ECO it ran into an SRAM address
(``u_xbar.ram_row[5]`` to ``u_bank0.u_ram/addr_in[5]``), and after it into a scan input
(``u_xbar.sample_data[29]`` to ``g_lane[1].u_regbank.g_half[2].entry_q[0]``). Both are positive.

An earlier run of the script with the repair's default hold padding served the same 21 endpoints with
841 buffers and 242 resized cells, and rerouted 2,137 nets, for +16.3 ps of hold at FF and +24.6 ps of
setup at SS. The stage now keeps the padding to the ends under the margin (``ECO_HOLD_ARGS``).

The other branches of the script were tried by hand on the same layout, outside make. With the hold
margin set to 0 the stage printed ``no change``, wrote the database byte for byte as the router left it
and took 7 s. With a setup margin of 40 ps it swapped the threshold of five cells, and setup at SS rose
to +40.8 ps. The retry after DRT-1231 ran only against a message from a stand-in for
``detailed_route``, because the router did not stop on this layout, so the parsing of the router's own
message is untested. The slew, capacitance and fanout repair did not run, since nothing broke a limit.

Not checked on the ECO result: the drc, lvs, antenna, routing and equivalence checks of sign-off, and
the rest of a whole sign-off run. The GDS of two runs with identical DEF files had the same size but
different bytes, and the difference was not looked into.

In the release run (``signoff.rst``) the stage found hold at FF at +14.2 ps on the layout of commit
``35e5bc2``, added 13 hold buffers, resized one cell and routed 28 nets again, and the whole sign-off
run then passed on the result.
