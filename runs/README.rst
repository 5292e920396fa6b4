Runs
====

Each row is one run of the layout flow from the synthesized netlist, at 8 threads. Timing figures are the
flow's own: setup at SS and hold at FF, on placement estimates up to the clock tree, on global routes at
global route, and on extracted parasitics at the final stage. Overflow counts gcell edges over the
adjusted capacity at the end of global routing. DRC counts the router's violations after detailed
routing. Area is the standard-cell area without fill and decap, and the utilization counts the macros.

==========================  ===============  =========  ======  ========  ==========  =====  ===================
Run                         Stage reached    WNS (ps)   TNS     Hold      Overflow    DRC    Area (um2), util.
==========================  ===============  =========  ======  ========  ==========  =====  ===================
placement (before)          placement        +59.1      0       +3.5      n/a         n/a    7381.0, 58.7%
sram_pins_off_track         clock tree       +24.8      0       +15.0     n/a         n/a    7633.2, 60.0%
bank_gap                    detailed route   +19.7      0       +15.0     1 edge      1      7701.3, 60.4%
routed                      final, GDS       +32.2      0       +12.7     4 edges     0      7683.2, 60.3%
grid_m6_width, 6907387      sign-off         +49.2      0       +8.6      8 edges     0      7731.8, 60.4%
grid_m6_width, 9ea8f0f      drop check       +41.0      0       +12.9     n/a         n/a    n/a, 60.5%
grid_m6_width, acc6a9e      sign-off         +33.6      0       +13.1     4 edges     0      7736.9, 60.4%
grid_m6_width, efaf65b      sign-off         +44.2      0       +12.6     26 edges    0      7746.5, 60.5%
arrive, f94bb99             final, GDS       +36.0      0       +11.5     n.k.        n.k.   7689.6, 60.1%
sram_stacks, 47c8ba6        sign-off         +24.8      0       +13.1     14 edges    0      7700.7, 60.2%
eco, dff943f                final, GDS       +24.8      0       +15.1     12 edges    0      7702.4, 60.2%
release, 35e5bc2            sign-off         +38.0      0       +15.1     7 edges     0      7727.1, 60.3%
eco_broadcast, 024cf2a      sign-off         +9.0       0       +15.1     0 edges     0      7729.2, 60.4%
==========================  ===============  =========  ======  ========  ==========  =====  ===================

The placement row is the ideal-clock placement that the clock tree started from. The last eight rows
carry the commit of the layout, and their flow figures come from the flow's final report. The
``arrive`` run is the first layout of the RTL with the ARRIVE operation, on the old grid. Its global
and detailed route logs were overwritten by the next run, so its overflow and router violations were
not kept (n.k.). The runs that decided something have their own records: ``sram_pins_off_track.rst``,
``bank_gap.rst``, ``routed.rst``, ``grid_m6_width.rst``, ``sram_stacks.rst``, ``eco.rst``,
``reset_bypass.rst`` and ``signoff.rst``, the release run. ``eco_broadcast.rst`` records the ECO
of release 1.1 on the routed release, whose row gives the figures after the ECO stage and whose overflow
is that of the incremental route of the changed nets, and ``shift_sdc.rst`` the delivered shift SDC. The ``release`` row is the layout of the RTL
with the reset bypass in its wrapper and the ARRIVE sample credit, after the ECO stage. The
first synthesis of the full RTL gave 46,727 cells, the frozen RTL (commit ``6907387``) 46,987, the RTL
with ARRIVE (commit ``f94bb99``) 46,786, and the release RTL (commit ``35e5bc2``) 46,820.
``signoff.csv`` holds the figures of the release run of each configuration, ``signoff.rst`` for
``caqueta_dsp`` and ``eco_broadcast.rst`` for ``caqueta_dsp-eco``. ``make signoff`` and ``make eco-signoff``
hold a new run to them, and ``SIGNOFF_RECORD=--record`` writes them anew.

The 1 GHz speed grade (release 1.2) is laid out anew in ``build/grade``, and its runs have a table of
their own in ``grade.rst``, with the grade's budgets, paths, thresholds and spare cells by stage.
``grade_spares.rst`` is the spare-cell table that ``scripts/spare_cells.py`` wrote from the grade's final
DEF. ``signoff.csv`` holds the grade's figures under ``caqueta_dsp_1g``, and ``make grade-signoff``
holds a new run to them.

Release 1.3 is a metal-only ECO on the grade's routed database in ``build/grade-eco``. ``grade_eco.rst``
records it: the nets tapped from release 1.2's netlist, the spares taken, the nets with new wires
(``grade_eco_nets.rst``), the worst slack through each of them before and after (``grade_eco_paths.rst``)
and the masks that change (``grade_eco_masks.rst``), with the first ECO run, whose cross-branch scan link
cost 7 ps of hold. Its flow figures are setup +43.5 ps at SS and hold +15.0 ps at FF after the ECO, with
no cell changed and no router violation. ``signoff.csv`` holds its figures under ``caqueta_dsp_1g-eco``, and
``make grade-eco-signoff`` holds a new run to them. ``release_1.2_digest.txt`` and
``release_1.2_digest.cells.gz`` are the digest of release 1.2 as signed off, which ``make grade-digest``
compares a rebuilt release 1.2 with.

Release 1.4, the 800 MHz low-power part, is laid out anew in ``build/lp`` at four threads, at which its
candidate was made and measured. ``lp_baseline.rst`` records where release 1.1's and release 1.3's
standard-cell power goes, by group, unit and clock gate, on the workload and in its idle window, and
``lp.rst`` the release 1.4 runs: each change with the power that the tree stage's estimate measured, the
attempts that did not pay, the sign-off power of each routed candidate, and the timing and clock tree
figures. ``signoff.csv`` holds its figures under ``caqueta_dsp_lp``, and ``make lp-signoff`` holds a new
run to them.

Release 1.5, the compact part, is release 1.4's RTL in an outline of its own, laid out in ``build/compact``
at four threads. ``compact.rst`` records its four trial runs at 63%, 65% and 67% starting utilization with
their overflow by place and timing at global route, the two routed candidates with their sign-off power,
idle power and clock tree, the frozen 67% outline, area and timing by stage against release 1.4, and the
release run. ``block_sdc.rst`` records the block SDC's reference register, which the views of all releases
now take from both corners. ``signoff.csv`` holds release 1.5's figures under ``caqueta_dsp_compact``, and
``make compact-signoff`` holds a new run to them.

``send_complete.rst`` records the END mend in every release: the new layout runs of releases 1.0, 1.2,
1.4 and 1.5, the ECOs of releases 1.1 and 1.3 on them, the ECO cells renamed in release 1.1, the taps of
release 1.3 found again, and the tree cells that brought release 1.4 back under its power goal. The
layouts that the other records describe were built from the RTL before the mend, and their figures are
those of those layouts. ``signoff.csv`` holds the figures of the runs of ``send_complete.rst``.
