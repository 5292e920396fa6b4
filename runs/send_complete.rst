Send completion at END: every release laid out again
====================================================

The transfer queue stopped on END once the result reader was idle. The reader
hands the last words of a result packet to the link's two-entry local result
buffer, where they can wait behind forwarded packets and status replies, and
then in the spare register and ``e_data`` until ``e_ready`` takes them. A
status reply read in that window showed status bit 1 clear while the list's
last SEND had not completed, which breaks the specification's rule that a send
completes when its last word has left on the east edge (section Transfers).

The mend is in release 1.0's RTL, so every later tree takes it. The link marks
the result words of its output stage (``spare_result``, ``e_result``) and
drives ``result_held`` while a result word is in the local buffer, the sender
is inside a result packet, or the spare register or ``e_data`` holds one, and
END's stop condition also waits for it. The RTL patches of releases 1.1, 1.3
and 1.4 were regenerated so that they apply without offsets, and release 1.4's
patch clocks the two new flags from the output stage's gated clock. The
locked bench passed on all six trees with the figures it gave before (1,679
cycles, FIR 8.00 cycles an output, forwarding in 3 cycles).
``tests/send_complete_tb.sv`` missed 32 of its 129 cases on the RTL of every
release before the mend and none after it (``doc/verification.rst``, section
Send completion at END).

A new RTL needs new masks, so each release was built again by the flow that
made it: releases 1.0, 1.2, 1.4 and 1.5 by new layout runs, release 1.1 by its
functional ECO on the new release 1.0, and release 1.3 by its metal-only ECO
on the new release 1.2.

Release run
-----------

The runs took place on 2026-12-22 in a clean clone of ``86dc715`` with an
empty build folder. ``make signoff``, ``make grade``, ``make lp`` and ``make
compact`` started from that commit. The clone was updated to each later
commit before the run that needed it, and no update changed an input of a
stage that had already run, except where the table says so.

=======  ==============================  =====================================
release  run                             inputs changed after ``86dc715``
=======  ==============================  =====================================
1.0      ``make signoff``                none
1.1      ``make eco-signoff``            ``eco/broadcast.tcl`` (``c565933``),
                                         then the route bound (``a707c84``)
1.2      ``make grade-signoff``          none
1.3      ``make grade-eco-signoff``      release 1.2's digest (``074e88e``),
                                         the ECO's taps (``d88c5d4``), the
                                         route bound (``a707c84``)
1.4      ``make lp-signoff``             the tree cells (``da8b0bf``)
1.5      ``make compact-signoff``        the tree cells (``da8b0bf``)
=======  ==============================  =====================================

Each sign-off ran with ``SIGNOFF_RECORD=--record``, which wrote its figures
to ``signoff.csv``.

Results
-------

=======  ========================  ===============  ===============  ===============  ===============
release  sign-off                  setup at SS      hold at FF       standard cells   synthesized
=======  ========================  ===============  ===============  ===============  ===============
1.0      PASS, 28 checks           +44.3 / +45.7    +13.9 / +13.6    5.159 / 5.241    46,820 / 46,778
1.1      PASS, 30 checks           +19.1 / +23.9    +13.9 / +13.6    5.160 / 5.243    46,826 / 46,828
1.2      PASS, 29 checks           +52.1 / +50.9    +14.4 / +14.1    6.864 / 6.936    47,752 / 47,880
1.3      PASS, 30 checks           +52.1 / +49.5    +14.4 / +14.1    6.866 / 6.937    47,787 / 47,721
1.4      PASS, 29 checks           +31.0 / +31.5    +9.2 / +11.0     4.117 / 4.124    45,333 / 45,357
1.5      PASS, 29 checks           +43.7 / +30.8    +9.3 / +10.0     4.040 / 3.976    45,333 / 45,357
=======  ========================  ===============  ===============  ===============  ===============

Each pair gives the release run before the mend and this run, slacks in ps from
the sign-off, standard cells in mW over the workload (``power_mw`` less
``macro_power_mw``), and cells after synthesis. The runs with
``--record`` pass 28 or 29 checks, with the record check not applicable, and
the ECO configurations were signed off again without it at ``a707c84``, their
record checks holding every figure. Every goal passed, and every one of the
project's scripts passed on every layout with the figures of the README's
table, the spare counts, the GDS comparison, the mask cases on the ECO netlist
and the gate clock check included. The bench figures (1,679 cycles, FIR 8.00
cycles an output, forwarding in 3 cycles) are those of the runs before the
mend.

.. code-block:: text

    SIGNOFF PASS caqueta_dsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS caqueta_dsp-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS caqueta_dsp_1g-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS caqueta_dsp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Confirmation run
----------------

A second clean clone, of ``7950dab`` with an empty build folder and no update
during the runs, ran ``make signoff``, ``make grade``, ``make lp`` and ``make
compact`` side by side, then ``make eco-signoff``, ``make grade-signoff``,
``make grade-eco``, ``make lp-signoff``, ``make compact-signoff`` and ``make
grade-eco-signoff`` without ``--record``, from 07:53 to about 09:00. The final
DEF of each of the six layouts was the same file, byte for byte, as in the
first clone, and each sign-off gave the figures of the table above with its
record check passing.

.. code-block:: text

    SIGNOFF PASS caqueta_dsp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp_1g-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS caqueta_dsp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1: new cells under old names
--------------------------------------

The first ``make eco-signoff`` failed one goal, ``cells_moved`` at 2 against
0. The netlist update had removed ``u_link._2029_`` (NOR2x1) and
``u_link._2030_`` (AND5x1) and placed new gates, an AOI21x1 and an OA21x2,
under the same names elsewhere, because the patched netlist's numbering
reuses them. The ECO counted them as resized and the sign-off as start cells
moved. ``eco/broadcast.tcl`` now renames such a cell with the suffix ``_eco``
after the ECO's placement, so that it counts as the new cell that it is.

.. code-block:: text

    ECO: new OA21x2_ASAP7_75t_SL cell u_link._2030_, where the start had a AND5x1_ASAP7_75t_R, renamed u_link._2030__eco
    ECO: new AOI21x1_ASAP7_75t_R cell u_link._2029_, where the start had a NOR2x1_ASAP7_75t_R, renamed u_link._2029__eco
    ECO: 30 cells added, 6 removed, 0 resized, 0 start cells moved
    ECO: 74 of 54332 signal nets routed again

The ECO stage then added one hold buffer, so the sign-off counts 31 cells
added, 6 removed, none resized or moved, and 80 nets routed again against the
bound of 1,086, 2% of the new start's 54,332 signal nets.

Release 1.3: the taps found again
---------------------------------

The metal-only ECO taps eleven nets of release 1.2 by name, and synthesis
numbers the nets anew. Each new net was matched to the old one by its logic
function over the same registers, evaluated from the cells' Liberty functions
on 4,096 random states of those registers, and its driver and loads were
checked to play the same part. For the status state, whose function five
nets share, the ECO taps the OR2 that the tree of buffers starts from.

===================  ===================  ===============================
role                 release 1.2 before   release 1.2 now
===================  ===================  ===============================
index decode         ``_3674_``           ``_4483_`` (``_6465_``, AND4)
``!cfg_index[0]``    ``_0735_``           ``_0737_``
``!cfg_index[1]``    ``_0736_``           ``_0738_``
``!cfg_data[0]``     ``_0752_``           ``_0754_``
link reset           ``_2266_``           ``_2269_``
``head_here``        ``u_link._1406_``    ``u_link._0502_`` (AND5)
``head_broadcast``   ``u_link._1396_``    ``u_link._0507_`` (AND3)
``!head_broadcast``  ``net5324``          ``u_link._0508_`` (INV)
packet-kind select   ``u_link._1897_``    ``u_link._1897_`` (``u_link._3400_``)
merge bit 3          ``u_link._0526_``    ``u_link._0567_`` (OA22)
status state         ``u_link._0502_``    ``u_link._0544_`` (OR2x4)
===================  ===================  ===============================

``make grade-eco`` then compared the rebuilt release 1.2 with its new digest
(121,517 cells and 16 base layers), wired nine spares, added, removed,
resized or moved no cell and gave 26 nets new wires.

.. code-block:: text

    Mask ECO: 0 cells added, 0 removed, 0 resized, 0 moved, 26 nets with new wires
    Mask ECO: at SS setup 46.7 ps before and 46.7 ps after, at FF hold 15.1 ps before and 14.9 ps after

Release 1.4: the clock trunk
----------------------------

The first ``make lp-signoff`` failed one goal, ``standard_cell_power_mw`` at
4.1664 against 4.15, where release 1.4's layout before the mend took 4.1171.
``make lp`` on the commit before the mend rebuilt that layout, and the
sign-off's power run on it gave 4.1171 again, so the two instance tables
could be compared cell by cell. The clock buffers took 0.952 mW against
0.894 mW, the flip-flops 0.007 mW less, and the clock gates, the logic and the
repair and hold buffers together 0.002 mW less.

Of the clock network's rise, 0.051 mW was the ungated trunk from ``clk``,
38 buffers against 21 (0.201 mW against 0.151 mW). The tree builder balances
the link's shallow gated branches against the lanes' deeper ones, and this
time it gave each of the link's eleven gates a leaf of its own behind a chain
of one-load BUFx6f, all switching in every cycle. ``-may_skew 20`` left the
tree as it was. With BUFx4f added to the tree cells the standard cells took
4.162 mW, and with BUFx2 and BUFx4f 4.124 mW, the trunk 0.156 mW with 28 BUFx2
in it. The clock-tree script gave insertion 336.9 ps and skew 48.2 ps on that
layout, and the idle window 0.348 mW. ``flow/lp.mk`` lists both cells since
``da8b0bf``, and ``make lp`` in the release clone rebuilt that trial's final
DEF byte for byte. Release 1.5 includes release 1.4's settings. Its first
sign-off, with the earlier tree cells, passed with 4.031 mW and was stopped
in its scripts once the cells changed.

What was not checked
--------------------

- The standard cells of releases 1.0 to 1.3 take 0.07 to 0.08 mW more than
  before the mend (about 1.5%). Those releases have no power goal, and the
  rise was not broken down by group.
- The first layout of release 1.5 with the mend, with the earlier tree cells,
  passed its sign-off (4.031 mW, setup +36.0 ps, hold +10.0 ps) but was
  stopped in its scripts after the idle-power script, and its views were not
  written. The release's figures are those of the layout with the new cells.
- The trial layouts of release 1.5's outline, the enable draw, the mutant
  proofs and the stage power runs of release 1.4 were not run again on the
  mended RTL, and release 1.2's digest was written anew rather than compared
  with the old one, since the layout changed.
- Two new tree cell lists were laid out for release 1.4, BUFx4f added and
  BUFx2 and BUFx4f added, so the 0.026 mW margin rests on one layout, within
  the spread that layouts of one RTL showed before.
- The sign-off's default draw on every tree left the held-flag mutant, which
  the locked bench cannot reach. The send completion bench's held cases catch
  it, and the sign-off still lists it as a survivor.
- The run records of the releases before the mend (``signoff.rst``,
  ``eco_broadcast.rst``, ``grade.rst``, ``grade_eco.rst``, ``lp.rst``,
  ``compact.rst``) and their generated tables keep their figures, which are
  those of the old layouts.
