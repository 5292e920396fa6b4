800 MHz low-power part (release 1.4)
====================================

This record describes the layout built from the RTL before the END mend. The
release's layout with the mend and its sign-off are in ``send_complete.rst``.

Release 1.4 is release 1.3's function laid out anew at 1.25 ns for power, in
release 1.1's outline with its ports, pin shapes and pin order (plan, section
Low-power part: 800 MHz). ``make lp`` builds the release 1.4 tree (release
1.1's and release 1.3's patches, then ``eco/release_1.4_rtl.patch`` and
``eco/release_1.4_bench.patch``) and runs the flow in ``build/lp`` with
``constraints/func.sdc`` and ``flow/lp.mk``. The baseline is in
``runs/lp_baseline.rst``: release 1.1's standard cells take 5.160 mW over the
workload and 0.895 mW in its idle window. Release 1.4's take 4.117 mW and
0.337 mW in the release run (Release run, below).

Changes and what each saved
---------------------------

Runs 0 to 6 were judged at the clock-tree stage by ``make lp-stage-power``,
which simulates the stage's netlist over the workload and reports its power
with the stage's estimated wires (an estimate, see Calibration). Runs 0 and 1
used the first flow settings, so the RTL change between them is measured
alone. Run 2 changed the RTL and the flow together. Runs 7 to 11 were routed
and judged by the sign-off's power check (Sign-off power of the routed
layouts, below).

===  ============================================  ==========  =====  =====  =====  =====  =====
run  change                                        clock (ps)  seq    comb   clock  whole  idle
===  ============================================  ==========  =====  =====  =====  =====  =====
ref  release 1.0's tree stage, same measure        239 - 269   2.122  1.979  1.243  5.345  0.898
0    release 1.3's RTL, first settings             308 - 334   2.180  2.076  1.339  5.594  n.k.
1    unit gates of the lanes, crossbar, queues     313 - 334   1.679  1.881  1.246  4.806  1.046
     and result reader
2    link east and west gates, branch roots;       291 - 324   1.508  1.868  1.053  4.430  0.391
     release 1.1's tree cells, no setup margin,
     8 ps hold margin
3    power recovery after the tree, which changed  291 - 324   as 2   as 2   as 2   as 2   as 2
     no cell
4    70 ps skew aim, clusters of 30 sinks          287 - 323   1.508  1.861  0.993  4.363  0.317
5    link data gates, low-threshold gates          247 - 298   1.448  1.830  1.000  4.279  0.352
6    placement keeps no trial buffering            259 - 305   1.458  1.864  1.111  4.433  0.393
===  ============================================  ==========  =====  =====  =====  =====  =====

Power in mW over the workload (0 to 2,047.5 ns in these runs) and in the
idle window, clock arrivals at SS from the tree stage's summary. Run 0's
idle figure was not kept (n.k.), because a second run overwrote its trace.

* The unit gates of part B (run 0 to run 1) saved 0.79 mW, 0.50 mW of it in
  the flip-flops: the lanes' clock-pin edges fell from 1.02 M to 0.70 M over
  the workload, the transfer queue's from 0.18 M to 0.02 M and the result
  reader's from 0.11 M to 0.01 M. The idle window rose to 1.046 mW, because
  the trunk now reached 30 more gates.
* The link gates and branch roots, with release 1.1's tree cells and
  margins (run 1 to run 2), saved 0.38 mW, and the idle window fell to
  0.391 mW, 0.26 mW of it the clock tree.
* The skew aim (run 2 to run 4) let the builder drop balancing buffers on
  the ungated branch: the clock fell by 0.06 mW and the idle window by
  0.07 mW. The larger clusters did not cut the leaf buffers (599 to 619).
* The link's data registers on their own gates and the low-threshold gate
  cell (run 4 to run 5) saved 0.06 mW of flip-flops and cut the latest
  arrival from 323 to 298 ps.
* The scan order (run 7 to run 10, measured by the sign-off's power run on
  the routed layouts) saved 0.019 mW: the flip-flops fell from 1.412 to
  1.392 mW and the logic from 1.803 to 1.790 mW, while the clock network rose
  from 0.938 to 0.953 mW. Chained by x, run 7's bands took 35.5 mm of scan
  links, 4,490 of them between two clock nets, with 1,767 buffers on those
  scan inputs. By columns run 10 has 628 such links with 387 buffers, the
  tree's hold repair added 275 buffers against 978, and the hold buffers of
  the layout fell from 1,987 (0.043 mW) to 837 (0.033 mW). The rest of the
  saving is the shorter scan wires on the flip-flops' outputs.
* The 3 ps hold margin on top of the scan order (run 10 to run 11) gave
  4.117 mW against 4.134 mW, 0.017 mW less logic, though the tree's hold
  repair added 274 buffers against 275 and the layout holds 845 hold
  buffers against 837. The difference is within the spread of layouts of
  one RTL, so it is not counted as the margin's saving. Run 11's settings
  are the release's.

Attempts that did not pay
-------------------------

* Regular-threshold tree cells of BUFx4f to BUFx12f (run 0) built 604 clock
  buffers and reached 334 ps. Release 1.1's cells were taken back in run 2.
* A 10 ps setup margin upsized 800 flip-flops after the tree (run 0). Repair
  aims at zero since run 2.
* The flow's own power recovery at global route stopped on a power report
  that names no corner. Recovery after the tree (run 3) changed no cell,
  because each trial move was taken back on the worst path.
* Larger sink clusters (run 4) left the leaf buffers as they were.
* Placement without its trial buffering (run 6) halved the repair buffers
  (3,830 to 1,916) and met setup by 26.9 ps at the tree stage, against
  15.4 ps, but its tree drew 0.11 mW more at that stage.
* The 3 ps hold margin alone (run 9, run 7's settings otherwise) cut the
  tree's hold buffers from 978 to 700 and the layout's from 1,987 to 1,568,
  0.005 mW of hold buffers, and the standard cells took 4.154 mW against
  4.153 mW.
* Power recovery after the tree over all paths rather than half of them
  (run 9 with ``LP_RECOVER_POWER_PCT`` 100) gave the same routed DEF as
  run 9, byte for byte.

Sign-off power of the routed layouts
------------------------------------

Each candidate was routed and its power measured by the sign-off itself
(``signoff run signoff/caqueta_dsp_lp.toml --only power``), since the stage
estimate proved too coarse at this margin.

=============================================  =====  =====  =====  ======  =========================
layout                                         clock  seq    comb   cells   figures of the flow
=============================================  =====  =====  =====  ======  =========================
run 5, eight threads                           0.962  1.400  1.778  4.140   scan chains broken (R1)
run 8, run 5 with the tie fix, eight threads   1.024  1.403  1.790  4.217   +18.1 ps, +8.8 ps, 301 ps
run 7, run 8 without trial buffering, four     0.938  1.412  1.803  4.153   +25.3 ps, +8.6 ps, 299 ps
threads
run 9, run 7 with a 3 ps hold margin           0.938  1.412  1.804  4.154   +24.7 ps, +7.1 ps, 299 ps
run 10, run 7 with the scan order              0.953  1.392  1.790  4.134   +23.6 ps, +9.0 ps, 299 ps
run 11, run 10 with a 3 ps hold margin         0.953  1.393  1.772  4.117   +23.3 ps, +9.3 ps, 299 ps
=============================================  =====  =====  =====  ======  =========================

Standard cells in mW from each run's ``power_mw`` less ``macro_power_mw``,
with setup at SS, hold at FF and the latest clock arrival at SS from the
flow's final report. Run 5 met the goal, but its eight scan-out ports shared
one net (finding R1), so it was not a candidate. The tie fix changed the
netlist ahead of placement, and run 8's tree drew 0.06 mW more than run 5's.
Run 7 keeps none of placement's trial buffering. Its repair buffers fell from
3,741 (0.26 mW) to 2,606 (0.09 mW), with 954 buffers of placement's own
repair (0.11 mW) in their place, and its clock network from 1.024 to
0.938 mW. Its lanes' logic rose by 0.03 mW, so it missed the goal by
0.003 mW. Runs 9 to 11 started from run 7's power report: its hold buffers
and their scan inputs. Run 11 meets the goal with 0.033 mW to spare, and its
settings are those of the release. Runs 7, 9, 10 and 11 ran at four threads
on 2026-12-21, run 7 in a clean clone of ``2cf9254`` through the whole
sign-off, and runs 9 to 11 through the sign-off's power check alone
(``signoff run signoff/caqueta_dsp_lp.toml --only power``). Run 7's whole
sign-off gave SIGNOFF OPEN, 28 checks passed and goals 5 of 6, with
``standard_cell_power_mw`` at 4.1527 against 4.15, and its scripts passed,
the idle window at 0.328 mW, insertion at 324.8 ps and skew at 56.1 ps.

By unit, run 11 against release 1.1 (``scripts/power_breakdown.py`` on the
sign-off's instance table, with the clock network traced from ``clk``; run
11's from the release run):

==============================  ===========  ===========
unit                            release 1.1  release 1.4
==============================  ===========  ===========
lanes, datapath                 2.140        1.943
lanes, register banks           0.266        0.281
link                            0.480        0.255
crossbar                        0.176        0.099
macro-operation queue           0.170        0.133
transfer queue                  0.125        0.042
result reader                   0.085        0.032
clock tree, root                0.543        0.151
clock tree, root gates          n/a          0.008
clock tree, branch roots        n/a          0.216
clock tree, unit branches       0.618        0.528
top-level buffers               0.381        0.241
==============================  ===========  ===========

What limits the figure is the lanes' arithmetic, 1.1 mW of logic that the
workload keeps busy in every active cycle, and the clock network, about
0.95 mW, whose leaf buffers drive the 7,542 register clock pins behind 140
gates. Layouts of the same RTL with one flow setting changed varied by
0.06 mW in their trees.

Calibration
-----------

The stage estimate runs from a random start with the stage's estimated
wires. On release 1.1's routed netlist and SPEF it read 5.369 mW where the
sign-off gives 5.160 mW, 4% high, and on run 5's tree stage 4.279 mW where
its routed layout gave 4.140 mW. It ranks large changes, but at this margin
each candidate went to the sign-off's own power run.

Timing and clock tree
---------------------

==================================  ===================  =====================
figure                              release 1.1          release 1.4 (run 11)
==================================  ===================  =====================
setup at SS, flow's final report    +9.0 ps              +23.3 ps
hold at FF, flow's final report     +15.1 ps             +9.3 ps
clock arrivals at SS, final report  232 to 264 ps        251.5 to 299.2 ps
clock buffers                       490                  734
clock gates                         100                  146, 6 of them roots
==================================  ===================  =====================

The branch roots add a gate level, so the low-threshold gate cell and the
skew aim were needed to keep the insertion inside its limit. Run 4 reached
323 ps at the tree stage and 341 ps at global route, and run 5 298 and 309 ps.
The sign-off figures and the project's scripts on the release layout are in
the README.

.. image:: ../doc/layout_lp.png
   :width: 440
   :alt: placed cells of release 1.4 coloured by unit

Release run
-----------

The release run is a clean clone of ``7616675`` with an empty build folder,
at four threads, on 2026-12-21. ``make lp`` rebuilt the final DEF that run 11
had made, byte for byte, and ``make lp-signoff SIGNOFF_RECORD=--record`` gave
SIGNOFF PASS for ``caqueta_dsp_lp``, 29 checks passed, then the project's
scripts on the layout:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 528 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=23.054 period_ns=1.25 setup_slack_ns=0.031035 hold_slack_ns=0.009237 ... standard_cell_power_mw=4.1171
    SIGNOFF PASS caqueta_dsp_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS scan-shift: 8 chains of 942 to 943 flip-flops (7542 in all) shift 2929 cycles from scan_in to scan_out in caqueta_dsp.v
    PASS slvt-share: 3.0% SLVT (1496 of 50709 cells), limit 35%
    PASS clock-tree: insertion 326.9 ps (limit 350), skew 53.2 ps (limit 80) over 7548 clock pins at SS, with extracted parasitics from caqueta_dsp.spef
    PASS idle-power: idle 0.337 mW (bound 0.450 mW) against 7.574 mW at full load, 4.5% (limit 15%), standard cells of caqueta_dsp.v with caqueta_dsp.spef
    PASS spare-cells: 518 spare cells in 37 clusters, 1.03% of 50154 logic cells (limit 0.8%), every region not mostly under macros has a cluster, every input tied and every output open

By group the standard cells take 0.953 mW in the clock network, 1.393 mW in
the flip-flops and 1.772 mW in combinational logic, against the plan's
budget of 0.95, 1.40 and 1.71 mW. The logic is over its budget by 0.06 mW,
which the clock network and the flip-flops, at their budgets, do not make
up, and the whole is 0.057 mW over the plan's 4.06 mW and 0.033 mW under
the goal. The idle window took 0.337 mW against the plan's 0.42 mW.

What was not checked
--------------------

The stage power runs of runs 0 to 6 were not repeated with the corrected
window of the stage power script (finding R3), so their figures stop at the
idle window's end. Runs 9 to 11 went from the flow straight to the
sign-off's power check, without a stage power run. The scan order's column
width and penalty were chosen from a count of the links between clock nets
and of the scan wire length, made on run 7's routed flip-flop places for
columns of 10 to 30 um and penalties of 0 to 20 um: 15 um and 10 um gave 620
such links and 14.8 mm, against 3,453 links and 10.5 mm without a penalty.
Only that pair was laid out. After run 8's tree the recovery resized 4,079
cells for 0.1% of area, and over all paths (run 9) it changed nothing more.
