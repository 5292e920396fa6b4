1 GHz speed grade (release 1.2)
===============================

This record describes the layout built from the RTL before the END mend. The
release's layout with the mend and its sign-off are in ``send_complete.rst``.

Release 1.2 is the function of release 1.1 closed at a 1.0 ns clock in release
1.1's outline, with its ports, pin shapes and pin order, laid out anew with
spare cells (plan, section Speed grade: 1 GHz). It is built by ``make grade``
from the grade tree, which takes release 1.1's two patches and gives ``clk`` a
1.0 ns period, with ``constraints/grade_func.sdc`` and ``flow/grade.mk``. No
RTL patch was needed, so ``grade/`` holds none. The figures below come from
the working checkout at 7 threads, at commit ``7f9943f`` of the flow, unless a
row names another run. ``make grade-signoff`` on a clean checkout of
``cbc03cc`` (release 1.2) with an empty build folder, at 8 threads, rebuilt the
grade with the same figures, down to the flow's final report (+43.5 ps at SS,
+15.1 ps at FF), and gave SIGNOFF PASS with 30 checks, its record check holding
all 22 of the grade's figures, and the eight scripts' figures below. It took
59 minutes with other runs beside it. ``make grade-views`` in the same checkout
wrote the grade's views and read them back (integration notes, section
Release 1.2 views).

Runs
----

Timing figures are the flow's own, as in the run table of ``README.rst``:
setup at SS and hold at FF, on placement estimates up to the clock tree, on
global routes at global route and on extracted parasitics at the final stage.

=====================  ==============  ========================  =========  ======  =====  ===============================
Run                    stage reached   worst setup (ps), where   hold (ps)  edges   DRC    what changed, and why
=====================  ==============  ========================  =========  ======  =====  ===============================
1, regions kept        clock tree      +25.9, not kept           +14.9      n/a     n/a    lane regions through every
                                                                                           stage; the tree came out at
                                                                                           212 to 347 ps, skew 134 ps
2, regions released    final, GDS      +42.2, lane 2 multiplier  +15.1      7       0      regions released after global
                                                                                           placement (commit ``0a8f10e``)
3, spares              sign-off        +43.5, lane 3 multiplier  +15.1      4       0      41 spare clusters after
                                                                                           stitching (commit ``7f9943f``)
=====================  ==============  ========================  =========  ======  =====  ===============================

Run 1 kept the lane regions through the clock tree. The placer keeps every
cell outside a region's group out of the region, so none of the 502 clock
buffers, and no repair buffer, was placed in a lane's strip. Leaf wires then
ran up to 34 um to the registers, the largest slew at a register was 101 ps
and the tree's insertion reached 358 ps, over the 350 ps limit. Run 2 releases
the regions in the global placement hook, after the lanes have taken their
strips, and the tree came out at 229 to 261 ps with 32 ps of skew. Run 3 adds
the spare cells and is the layout that was signed off. Its global placement
is run 2's, since the spares come after it, and it was repeated once with the
same figures after a picture target, started without the grade's settings,
had rebuilt the 800 MHz flow in the grade's build folder. Run 2's partial
sign-off (slack, electrical, clocks, sdc, constrained) passed with setup
+50.5 ps and hold +14.1 ps.

Budgets by stage
----------------

Worst setup slack of each budget of the plan at each stage, from ``make
grade-paths`` (``flow/path_report.tcl``). The first column is release 1.1's
layout timed with ``grade_func.sdc``, and the synthesis column the
estimate's worst path at ideal wires.

=====================  ============  =========  =========  ==========  ============  =========
budget                 1.1 at 1 GHz  synthesis  placement  clock tree  global route  final
=====================  ============  =========  =========  ==========  ============  =========
lanes (chaining)       -212.0        -142       -28.8      +38.8       +34.6         +43.5
west inputs (decode)   -113.3        -175       -52.8      +48.6       +37.9         +54.7
``e_ready``            +98.2         n/a        +175.6     +79.7       +60.9         +65.3
outputs                +186.3        n/a        +263.3     +192.5      +173.7        +194.8
=====================  ============  =========  =========  ==========  ============  =========

Placement times an ideal clock without the 140 ps of the tree, so its input
paths read worst there. Synthesis estimated the clock missed by 163 ps with
its estimate of the layout. Repair at each stage aimed at 20 ps of slack, and
the final layout meets every budget with at least 43.5 ps to spare. The ECO
stage added 24 hold buffers on 48 nets at FF and changed no setup figure.

Worst paths
-----------

Release 1.1 timed at 1 GHz misses by 212.0 ps on ``mul_b_sel[2]`` to
``mul_high_q[16]`` of lane 0, the path the plan names, with the launch clock
at 280.0 ps and the capture clock at 233.9 ps. Its west inputs miss by
113.3 ps. In the grade's final layout the 20 worst setup paths are all inside
the lanes, from operand selects and register reads to the multiplier's
product registers::

    slack  launch  capture  credit  path
     43.5   282.4    235.8    21.3  g_lane[3].u_lane.mul_a_sel[2] to mul_low_q[23]
     45.8   280.8    234.3    13.0  g_lane[0].u_lane.rda[1] to mul_high_q[16]
     46.7   282.8    236.6    17.9  g_lane[1].u_lane.rda[13] to mul_low_q[18]
     51.4   282.7    235.0    37.9  g_lane[0].u_lane.mul_high_q[0] to mul_out[26]

The launch registers hang on the lane's configuration gate and the product
registers on the lane gate, whose leaves the tree reaches about 21 ps later
at nominal delay, and the 5% derates on the parts of the two clock paths that
are not shared make up the rest of the difference. ``make grade-skew-trial``
let the router's tree repair spend up to 30 ps of skew on the data paths,
within a 60 ps bound, on a copy of the clock-tree database: setup stayed at
+38.8 ps and hold fell from +14.0 to +4.6 ps, so the tree stays as built.

Thresholds and utilization
--------------------------

==========================  =========  =========  ==========  ============  =========
figure                      synthesis  placement  clock tree  global route  final
==========================  =========  =========  ==========  ============  =========
SLVT cells                  5.2%       4.1%       5.9%        5.8%          5.8%
LVT cells                   13.3%      12.7%      14.9%       14.7%         14.7%
cell area (um2)             6,526      7,571      7,859       7,919         7,921
utilization with macros     53.9%      59.5%      61.1%       61.4%         61.4%
==========================  =========  =========  ==========  ============  =========

The SLVT share stays far under the 35% limit at every stage (3,191 of 55,111
cells at the end by ``make slvt-share``). The floorplan report gives a
starting utilization of 54.33% after the scan swap. The outline check reads
release 1.1's floorplan report instead (53.89%), since the grade keeps that
outline.

Floorplan and congestion
------------------------

Each lane takes one strip in the picture (``doc/layout_1g.png``), with the
crossbar and channels under the bank row, the link along the band at the
stream pins and the queues between the list SRAMs. The nets inside a lane
average 4.37 to 4.52 um at the final stage against 4.17 to 4.70 um in release
1.0's layout, so the strips hold each lane together without shortening its
nets. Global routing ends with 4 gcell edges over the adjusted capacity, all
with free tracks, and its tightest area, at (79.8, 74.1) um in lane 2's strip,
is at 104% of what detailed routing can fill, with none of the die above 100%.
The detailed route ends with no violation.

Sign-off
--------

``signoff run signoff/caqueta_dsp_1g.toml -j 6 --record`` on run 3's layout in
the working checkout gave SIGNOFF PASS for ``caqueta_dsp_1g`` with 29 checks
passed and wrote the grade's rows of ``runs/signoff.csv``. Antenna, rebuilt,
levels and faults do not apply, as for release 1.0::

    PASS  frozen       4 of 4 items passed, 347 s
    PASS  slack        36 of 36 items passed, 1317 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.052061 hold_slack_ns=0.014379 timed_endpoints=31295 ...
    SIGNOFF PASS caqueta_dsp_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ===================================================
figure                      sign-off
==========================  ===================================================
setup at SS, mode func      +52.1 ps (TT +177.9 ps, FF +239.9 ps)
hold at FF and SS           +14.4 ps at FF, +35.8 ps at SS
shift mode                  setup +4.56 ns at SS, hold +14.4 ps at FF
static drop                 0.43% VDD, 0.44% VSS, at the 128x64 SRAM (estimate)
power at TT                 30.3 mW, 23.5 mW of it in the SRAM estimates
frozen                      ports, pins, pin order and outline unchanged
goals                       FIR 8.00 cycles an output, forwarding in 3, outline
mutants, coverage           29 of 30 caught, 892 of 893 lines
==========================  ===================================================

The project's own scripts passed on the same layout with ``make
grade-signoff-scripts``:

==================  ==============================================================
script              result
==================  ==============================================================
reset-x             0 unknown control output samples in 3 runs
scan-shift          8 chains of 941 to 942 flip-flops (7,532), 82 spares left out
slvt-share          5.8% SLVT (3,191 of 55,111 cells)
outline             53.89%, 1.3011 from release 1.1's floorplan report
clock-tree          insertion 293.8 ps, skew 32.2 ps at SS, 82 spares left out
idle-power          8.5% (1.006 of 11.855 mW)
liberty-models      1.3 ps at SS, TT and FF
spare-cells         574 spare cells in 41 clusters, 1.05% of 54,496 logic cells
==================  ==============================================================

Spare cells
-----------

``flow/spares.tcl`` counted 51,011 logic cells after global placement and
added 41 clusters (574 cells and 41 tie cells) on a grid of 6 columns and 9
rows, three of them moved off a macro. On the final layout ``make
spare-cells`` finds them all, 1.05% of 54,496 logic cells, with every input
tied and every output open, and the scan-shift and clock-tree scripts leave
out all 82 spare flip-flops.

.. include:: grade_spares.rst
