Release 1.3: broadcast mask, metal-only ECO
===========================================

This record describes the layout built from the RTL before the END mend. The
release's layout with the mend and its sign-off are in ``send_complete.rst``.

Release 1.3 adds ``LINK.BCAST_IGNORE`` to release 1.2's routed layout by wiring
nine spare cells. No cell was added, removed, resized or moved, fill
included, and 26 nets have new wires. ``make grade-eco`` checks the rebuilt
release 1.2 against its committed digest, synthesizes the release 1.3 RTL,
runs ``eco/broadcast_mask.tcl`` on release 1.2's routed database and then
only the final report and the GDS merge. The figures below come from the
second ECO run in the development build, whose sign-off figures are the ones
recorded in ``signoff.csv``, and from the release run in a clean clone, which
gave the same spares, nets and figures (see the README).

Nets tapped
-----------

The nets were read from release 1.2's routed netlist before the script was
written. The script holds each one to its driver and fanout and stops if a
rebuilt release 1.2 differs.
Every tapped net keeps its driver and its loads, and gains an input of a
spare, except the select net ``u_link._1897_``, which the select now drives,
and ``u_link._0526_``, whose loads take status bit 3 behind two gates. The
broadcast net ``u_link._1396_``, which also drives forwarding, is not gated,
and the header decode from the pins is not touched.

==================  ===============================  ======  =====================================================
net                 driver                           fanout  carries
==================  ===============================  ======  =====================================================
``_3674_``          ``_5647_`` (AND4)                2       a configuration write of index 0x00 to 0x03
``_0735_``          ``u_link.write_addr[0]`` QN      3       ``!cfg_index[0]``
``_0736_``          ``u_link.write_addr[1]`` QN      4       ``!cfg_index[1]``
``_0752_``          ``u_link.write_data[0]`` QN      2       ``!cfg_data[0]``
``_2266_``          ``link_rst_n`` QN                7       the link's reset, asserted high
``u_link._1406_``   ``remap5641`` (AND3)             4       ``head_here``
``u_link._1396_``   ``remap5621`` (AND3)             3       ``head_broadcast``
``net5324``         ``remap5657`` (INV)              1       ``!head_broadcast``
``u_link._1897_``   ``u_link._3392_`` (OR2)          3       ``head_here || head_broadcast``, the packet kind's select
``u_link._0526_``   ``u_link._2021_`` (OA22)         2       complement of merge bit 3 outside the status state
``u_link._0502_``   ``u_link._1997_`` (OR2)          21      not in the status state
==================  ===============================  ======  =====================================================

Synthesis folded status word bit 3, a constant 0 in release 1.2, into the
merge's OA332 of ``e_data[3]`` and ``spare_data[3]``, so no net carries that
bit alone. The bit enters through the complement of merge bit 3 (``_0526_``),
ANDed in the status state with the register's complement, and so needs two
gates.

Spares taken
------------

``build/grade-eco/spares_used.txt`` lists them. The decode and the hold
multiplexer sit in cluster ``spare_c35`` beside the link's write registers
(x about 31 um), and the register, its reset, the select and the status bit in
cluster ``spare_c36`` beside the router (x about 91 um).

=====================  ==========  ===============  ===========================================================
spare                  master      role             function
=====================  ==========  ===============  ===========================================================
``spare_c35_nor2_2``   NOR2x1      index_decode     ``cfg_index[1:0] == 3``
``spare_c35_nand2_2``  NAND2x1     write_strobe_n   ``!link_write``, with ``_3674_``
``spare_c35_inv_1``    INVx2       write_strobe     ``link_write``
``spare_c35_ao22_1``   AO22x1      hold_mux         ``!bcast_ignore_next``
``spare_c36_sdff_1``   SDFHx1      register         ``bcast_ignore``, QN drives its complement
``spare_c36_nor2_2``   NOR2x1      sync_reset       D, cleared in the link's reset
``spare_c36_ao22_1``   AO22x1      apply_select     ``head_broadcast ? !bcast_ignore_next : head_here``
``spare_c36_oai21_1``  OAI21x1     status_bit_n     bit 3 in the status state
``spare_c36_inv_1``    INVx2       status_bit       drives the OA332's A2 and A3
=====================  ==========  ===============  ===========================================================

The OR2 ``u_link._3392_`` keeps its inputs and has no load, since its output
net now comes from the select. The register hangs on
``clknet_leaf_6_u_link__0467_``, a leaf of the link's gated clock
``u_link.u_core_gate``, and sits in chain 6 between ``u_link.write_data[35]``
and ``u_link.write_data[34]``, both on the same leaf, so chain 6 grew from 941
to 942 flip-flops. Its scan enable is the net of ``write_data[34]``.

Nets with new wires
-------------------

The script destroys the wires of the 24 nets whose pins changed, routes them
in an incremental global and detailed route, and counts every net whose wire
changed in length or in its number of entries: 26, the 24 and two neighbours
that the detailed router moved. Sign-off's ``nets_rerouted`` gives 26 against
the goal of 1,102. The route ended with no violation and no antenna.

.. include:: grade_eco_nets.rst

Timing on the touched paths
---------------------------

The flow's final report gives setup at SS +43.5 ps before and after, and hold
at FF +15.1 ps before and +15.0 ps after. The table gives the worst slack
through each touched net, in release 1.2 and then in release 1.3, from
``make grade-eco-paths``, one static timing session for each release, mode and
corner on the final netlist and SPEF. The kit's clock gate with its SE pin
held at 1 passes no edge in the static timer, so in the ``shift`` mode the
link's gated registers show as untimed there. Sign-off times them: shift
setup +4.56 ns at SS and hold +14.4 ps at FF for the whole block.

.. include:: grade_eco_paths.rst

The select's path from the link's input stage to the packet kind lost 110 ps
(+431.2 to +321.1 ps) but keeps 321 ps, and status bit 3's path to
``e_data[3]`` lost 61 ps to +160.5 ps. The new register's D input holds by
+44.6 ps at FF and its scan input by +23.6 ps.

Sign-off
--------

``make grade-eco-signoff`` in the development build gave SIGNOFF PASS for
``caqueta_dsp_1g-eco`` with 29 checks, frozen 5 of 5 (``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline``) and goals 9 of 9:

.. code-block:: none

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26
   setup_slack_ns=0.052061 hold_slack_ns=0.014379 power_mw=30.35 ir_drop_pct 0.442
   SIGNOFF PASS caqueta_dsp_1g-eco: 29 passed

======================================  ==================  ==================
figure                                  release 1.2         release 1.3
======================================  ==================  ==================
setup at SS, func                       +52.1 ps            +52.1 ps
hold at FF, func and shift              +14.4 ps            +14.4 ps
setup at SS, shift                      +4.56 ns            +4.56 ns
clock insertion and skew at SS          293.8 ps, 32.2 ps   293.8 ps, 32.2 ps
scan chains                             941 to 942, 7,532   941 to 942, 7,533
static drop                             0.44%               0.44%
total power (estimate)                  30.3 mW             30.35 mW
======================================  ==================  ==================

First ECO run
-------------

The first run put the register in cluster ``spare_c35`` with the decode, on
the nearest leaf of the link's gated clock, and took the nearest chain link
of any clock, from ``u_xbar.read_data[194]`` to ``u_xbar.read_data[143]``.
That link's launch arrives 23 ps before the register's leaf, and hold at FF
fell from +15.1 ps to +8.0 ps in the flow (+7.6 ps in a partial sign-off
run). The register's reset wire also ran about 50 um and added 11 fF to the
link's reset net. The script now places the register beside the router,
takes only a chain link whose two ends hang on the register's leaf, and
stops on a setup, hold or limit miss after the route. Hold came back to
+15.0 ps in the flow and +14.4 ps in sign-off. No spare buffer was needed.

Masks
-----

``make gds-compare`` compared the GDS of releases 1.2 and 1.3 by geometry,
layer by layer, after flattening and merging. No base layer changed. Twelve
masks change: M2 to M7 and V1 to V6. M1, V7, M8, V8, M9 and every layer below
M1 are release 1.2's. The layer-by-layer table (``make grade-eco-record``
copies it from the comparison):

.. include:: grade_eco_masks.rst

Spares and own scripts
----------------------

``make grade-eco-signoff-scripts`` passed every script on the ECO layout with
the list of used spares:

.. code-block:: none

   PASS scan-shift: 8 chains of 941 to 942 flip-flops (7533 in all, 1 of them used spares)
   PASS clock-tree: insertion 293.8 ps (limit 350), skew 32.2 ps (limit 80) over 7539 clock pins at SS
   PASS spare-cells: 565 spare cells left and 9 used in 41 clusters, 1.04% of 54505 logic cells (limit 0.8%)
   PASS gds-compare: no base layer changes, 12 of 42 layers change
   PASS mask-gates: the mask cases passed
   mask-gates-frozen: the mask cases failed, as they must

Reset-x, slvt-share (5.8%), outline, idle-power (8.5%) and liberty-models
(1.3 ps at each corner) gave release 1.2's figures. The mask bench passed on
the ECO netlist and failed on release 1.2's routed netlist at its first
status word after the addressed write of ``LINK``.

What was not run
----------------

A row bench case that resets the ignoring instance and follows the recovery
of the specification's section Broadcast mask is not written. The shift-mode
slack of the touched nets is not in the table above (see Timing). The digest
covers cells and base layers, not the metal layers, which the GDS comparison
covers instead.
