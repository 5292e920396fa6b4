Broadcast packets ECO (release 1.1)
===================================

This record describes the layout built from the RTL before the END mend. The
release's layout with the mend and its sign-off are in ``send_complete.rst``.

Release 1.1 gives header bit 55 on packet types 0 to 3 its broadcast meaning
(specification, section Broadcast packets). The change was made as an ECO on
the routed database of release 1.0, which ``make final`` rebuilds unchanged
from the frozen tree. This record covers the run of ``make eco-signoff`` on a
clean checkout of commit ``024cf2a`` with an empty build folder, at 8 threads,
with the layout of release 1.0 from the same checkout as its start. Runs in
the working checkout and in a clean checkout of ``44cf48c``, which differs only
in writing ``runs/signoff.csv`` instead of holding the run to it, gave the same
figures. On 2026-12-20 the run was repeated on a replaced machine, with
``signoff`` 1.6d, on a clean checkout of ``af7da74``, whose changes since
``024cf2a`` are documents and records only. Every ECO log line quoted below,
the sign-off verdict, the frozen lines, the goals and the seven scripts'
figures came out the same, and the record check held all 22 figures. That
run took 58 minutes, since a CI run and two mutant draws ran beside it.

The patch
---------

``eco/01_link_rtl.patch`` changes only ``caq_link.sv``. A header of type 0 to
3 with bit 55 set is forwarded as well as consumed, its payload words are
forwarded and written, and the merge counts such a header at the west pins or
in the input stage, and an open broadcast packet, as forwarded traffic. One
register, ``packet_broadcast``, holds the flag of the open packet on the
link's gated clock. ``eco/02_bench.patch`` carries the reference model, the
case generator, four regenerated case files, the bench sections and a row
bench of four instances (``doc/verification.rst``, section Release 1.1). On
the frozen RTL with only the bench patch, the runs ``packets`` (section
``broadcast types 0 to 3``), ``reset`` (``reset during a broadcast``) and
``backpressure`` with seeds 1 and 2 (``broadcast under east backpressure``)
fail, and so does the row bench, with 35 errors such as ``broadcast samples
packet ... left instance 1 0 times``. Run one by one on the frozen RTL, every broadcast section
fails except the one with bit 55 on types 4 to 15.

Synthesis of the patched copy gave 46,826 cells and 7,532 registers, 6 cells
and one register more than release 1.0. Its estimate put the worst path from
``w_data[60]`` to ``u_link.e_sop``, 60 ps short of the period, where release
1.0's estimate was 34 ps short on a lane's multiplier. The patch lengthens the
decode of the header at the west pins, which the merge reads in the same
cycle.

The ECO
-------

``eco/target_netlist.py`` gives the patched netlist the masters and scan links
of the routed release: each of its 7,531 register names takes the scan
flip-flop of the layout and the scan input that its chain gives, and each scan
output its chain's last register. The router's netlist update then changed
the routed database until its registers and ports had the signals of that
netlist. It kept every cell that still served::

    [INFO ECO-0020] Of 30922 inputs of registers, blocks and output ports 3 get another signal. 13 gates of the new netlist come, 1 signals are mended by a few gates, 10 inputs of gates move.
    [INFO ECO-0023] Of 114827 cells 6 go and 30 come; 11 pins of cells that stay change nets; 75 nets have other pins.

``eco/broadcast.tcl`` then moved four new loads of ``w_data[55]``,
``[56]``, ``[58]`` and ``[59]`` behind their port buffers, swapped the new
register for ``SDFHx1_ASAP7_75t_R`` and stitched it into chain 5 in front of
``u_link.in_sop[0]``, the nearest scan flip-flop, so that chain 5 now holds
943 flip-flops. Its clock comes from ``clknet_leaf_2_u_link__0466_``, the
nearest leaf of the link's gated branch, and its scan enable from that
neighbour's net. Every start cell was locked while the router placed the new
cells and routed the changed nets, and fillers gave way where a new cell
needed room::

    ECO: overflow 0.0 edges 0 violations 0 setup -58.2264404296875 hold 3.77816390991211 tns -140.8931884765625
    ECO: 30 cells added, 6 removed, 0 resized, 0 start cells moved
    ECO: 73 of 54538 signal nets routed again

Threshold swaps of the new cells, which keep footprints and wires, brought
setup at SS to -7.4 ps on extracted wires. The ECO stage of the frozen flow
(``flow/eco.tcl``) then swapped three more thresholds and added two hold
buffers for the new register's scan input::

    ECO before: slow corner setup -7.4 ps, fast corner hold 3.4 ps, 0 slew, 0 capacitance and 0 fanout violations
    ECO: 2 cells added, 3 resized, 0 removed, 0 others moved
    ECO: 17 nets to route again
    ECO after: slow corner setup 9.0 ps, fast corner hold 15.1 ps, 0 slew, 0 capacitance and 0 fanout violations

Two earlier runs decided the present script. The first joined the new gates
to the port nets themselves, and the sign-off's ``port_buffers`` item failed
on the four ports above. The second left setup to the ECO stage at a 25 ps
margin. It reached +35.9 ps at sign-off, but it sized the port buffer
``input73`` of ``w_data[60]`` from ``BUFx2`` to ``BUFx6f``, which took a new
place, and the ``cells_moved`` goal failed at 1.

Sign-off
--------

``signoff run signoff/caqueta_dsp_eco.toml`` gave SIGNOFF PASS with 30 checks
passed and goals 6 of 6, the locked ones included. Its record check held all
22 figures to the rows of ``caqueta_dsp-eco`` in ``runs/signoff.csv``, which the
run on ``44cf48c`` wrote. Its ``[frozen]`` table
compares the final layout with the release 1.0 DEF::

    PASS  frozen       4 of 4 items passed, 283 s
    PASS  goals        6 of 6 items passed, 0 s
            note: cells_added = 32, with no bound
            note: cells_removed = 6, with no bound
            note: cells_resized = 3, with no bound

``ports``, ``pins``, ``pin_order`` and ``outline`` each show 0 changes. The
netlist and logic change by design, the clock tree gains one sink, and the
base layers gain the new cells' wires, so those kinds are left out. Placement
is held by the ``cells_moved`` goal, since the kind ``placement`` also counts
the six removed gates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0
     - release 1.1 (ECO)
     - limit
   * - setup slack at SS, ``func``
     - +44.3 ps
     - +19.1 ps
     - at least 0
   * - hold slack at FF, both modes
     - +13.9 ps
     - +13.9 ps
     - at least 0
   * - setup slack at SS, ``shift``
     - +4.42 ns
     - +4.39 ns
     - at least 0
   * - cells added, removed, resized, moved
     -
     - 32, 6, 3, 0
     - moved at most 0
   * - signal nets routed again
     -
     - 97 of 54,538 (0.18%)
     - at most 1,090 (2%)
   * - FIR cycles an output, forward latency
     - 8.00, 3 cycles
     - 8.00, 3 cycles
     - 8, 3
   * - die area
     - 19,240.8 um2
     - 19,240.8 um2
     - 19,240 to 19,241
   * - registers, placed cells
     - 7,531, 53,157
     - 7,532, 53,183
     -
   * - static IR drop (estimate)
     - 0.36%
     - 0.36%
     - at most 3%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - lines and branches covered
     - 883 of 884, 338 of 341
     - 892 of 893, 341 of 344
     - 90%

The sign-off's nets figure (97) also counts the nets that the ECO stage routed
again, and its resized figure only start cells, so the swapped new cells are
among the 32 added. The worst setup path at SS runs from ``w_data[63]``
through the header decode to ``u_link.e_sop``. The survivor is mutant 26 of
release 1.0, in the register bank's write priority, which the specification
leaves free.

The project's own scripts
-------------------------

``make eco-signoff-scripts`` ran the seven scripts on the ECO layout. The
simulating ones took the patched copy's design description and bench. The
outline script read the release's floorplan report, since the ECO keeps the
outline and the frozen check holds it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - script
     - release 1.0
     - release 1.1 (ECO)
   * - ``reset-x``
     - pass, 0 unknown in 1,215 cycles
     - pass, 0 unknown in 1,215 cycles
   * - ``scan-shift``
     - pass, 8 chains of 941 and 942 (7,531)
     - pass, 8 chains of 941 to 943 (7,532)
   * - ``slvt-share``
     - 3.3% (1,775 of 53,157)
     - 3.3% (1,779 of 53,183)
   * - ``outline``
     - 53.89%, 1.3011
     - 53.89%, 1.3011
   * - ``clock-tree``
     - 287.1 ps, skew 34.9 ps
     - 287.1 ps, skew 34.9 ps
   * - ``idle-power``
     - 9.8% (0.895 of 9.115 mW)
     - 9.8% (0.895 of 9.117 mW)
   * - ``liberty-models``
     - 2.3, 2.0, 1.9 ps
     - 2.3, 2.0, 1.9 ps

Time
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - release 1.0 layout, synthesis to GDS (``make final``)
     - 2 minutes 46 s
   * - patched copy and its synthesis (``make eco-tree eco-synth``)
     - 23 s
   * - target netlist
     - 2 s
   * - netlist update, stitching, placement, routing and swaps
     - 13 s
   * - ECO stage, extraction and repair at both corners
     - 10 s
   * - final report and GDS merge
     - 24 s
   * - ``signoff run``, whole configuration
     - 19 minutes
   * - the seven own scripts
     - 13 minutes 10 s
   * - ``make eco-signoff`` from an empty build folder, in all
     - 36 minutes

Not checked
-----------

The DRC deck reads 42 of the die's 208 windows, as for release 1.0. The
placement of each new cell near its loads is the router's, and no script
measures the distance. The row bench ties the last instance's ``e_ready``
high and resets no instance during a broadcast, which ``test=reset`` covers
for one block.
