Compact part (release 1.5)
==========================

This record describes the layout built from the RTL before the END mend. The
release's layout with the mend and its sign-off are in ``send_complete.rst``.

Release 1.5 is release 1.4's RTL in an outline of its own, at least 15%
smaller than the 19,240.8 um2 of releases 1.0 to 1.4 and still 1.3 times as
tall as wide (plan, section Compact part). The outline was chosen by trial
layouts, each taken through global routing with the same settings, and the
passing ones were routed in detail and judged by the sign-off's own power
run. ``make compact-trials`` builds the trials in ``build/compact-trials`` at
four threads from release 1.4's tree, ``make compact-route-NN`` routes one,
``make compact-candidate-NN`` judges a routed trial, and ``make
compact-trial-figures`` prints the table below from the trials' reports
(``scripts/trial_summary.py``).

Baseline
--------

Release 1.4's routed layout holds 7,610.0 um2 of cells in 14,306.6 um2 of
free core (53.2%): 4,182.0 um2 of logic, 2,749.3 um2 of flip-flops,
179.2 um2 of clock tree and gates, 233.3 um2 of repair buffers, 60.5 um2 of
logic that repair rebuilt, 68.2 um2 of hold buffers, 71.2 um2 of spares and
66.3 um2 of taps (``make area-breakdown``, the plan's tables). At global
route it ended with 10 overflowing routing cells, all of them in lane 0's
register bank, and none in the crossbar band or the bank row.

Trials
------

The trials size the die from the synthesized area (6,422.3 um2 of cells and
3,521.2 um2 of macros) at 63%, 65% and 67% starting utilization. A trial
passes at global route with no more overflowing routing cells than release
1.4 (10), none in the crossbar band, and setup and hold at least 0 ps at SS
and FF on the global routes (findings C1 and C3).

===========================  ===========  ===========  ===========  ===========
figure                       release 1.4  63%          65%          67%
===========================  ===========  ===========  ===========  ===========
die (um)                     121.608 x    112.104 x    110.376 x    108.756 x
                             158.220      145.800      143.370      141.480
die area (um2)               19,240.8     16,344.8     15,824.6     15,386.8
aspect                       1.3011       1.3006       1.2989       1.3009
starting utilization         53.34%       62.96%       65.07%       66.96%
placement utilization        48.98%       61.41%       64.18%       66.95%
crossbar band (um)           100.98 to    88.02 to     85.86 to     83.70 to
                             112.32       99.36        97.20        95.04
strap pitch (um)             5.4          5.497        5.411        5.330
===========================  ===========  ===========  ===========  ===========

Four trial runs were made, each with every outline. Each changed one thing,
chosen from the last run's congestion report:

===  ================================================================
run  settings
===  ================================================================
1    density 0.08 over the placer's own uniform density, which counts
     only the cells outside the lane regions (0.54 to 0.57); strips of
     equal width made at the floorplan; straps at 5.4 um
4    density 0.13 over the movable cells' share of the free rows of the
     whole core (release 1.4's headroom over its 48.98%); straps fitted
     to the core; scan pins moved to the trials' bands
5    lane strips made before global placement, ending 11.34 um below the
     placed bank row, each holding the same free area around the list
     SRAMs; density 0.10 over the free-row share
6    the placer's swelling aimed at 0.9 of routing capacity
===  ================================================================

Runs 2 and 3 were stopped during placement, once the placer's uniform
density was seen to leave the lanes out (finding K1 of the review).

Overflowing routing cells (and tracks) at the end of global routing, by place, and timing
on the global routes:

=====  =======  ===========  ===========  =============  =========  =======  =======
run    outline  all, tracks  lane band    crossbar band  bank row   setup    hold
=====  =======  ===========  ===========  =============  =========  =======  =======
1      63%      3 (3)        n.k.         0              n.k.       +21.6    +7.7
1      65%      5 (1)        n.k.         0              n.k.       +17.9    +10.5
1      67%      20 (16)      n.k.         0              n.k.       +17.0    +10.2
4      63%      45 (20)      45           0              0          +20.3    +10.7
4      65%      37 (9)       37           0              0          +27.1    +9.7
4      67%      42 (20)      35           3              4          +14.9    +9.6
5      63%      23 (21)      22           0              1          +14.3    +9.0
5      65%      29 (15)      27           0              2          +16.9    +10.2
5      67%      12 (8)       8            1              3          +31.4    +11.0
6      63%      23 (24)      0            4              20         +20.4    +10.6
6      65%      24 (21)      4            3              17         +14.1    +10.5
6      67%      9 (9)        5            0              4          +26.8    +9.9
=====  =======  ===========  ===========  =============  =========  =======  =======

Setup in ps at SS and hold in ps at FF, each against the constraints'
uncertainty. Run 1's script split off only the crossbar band, and later runs
overwrote its congestion reports, so its other places were not kept (n.k.).
The review read them before that: the 63% trial's three cells at bank 2's
pin edge, four of the 65% trial's five in lane 0's strip, and 14 of the 67%
trial's 20 over banks 1 and 2 with six in lane 3's strip.

* Run 1 measured the wrong utilization. The placer's uniform density counts
  only the cells outside the lane regions, so the density of 0.54 to 0.57
  held the top-level cells loose while the placer raised each lane's target
  to the lane's own fill (0.68 to 0.90, lane 0 highest, since the transfer
  list SRAM stands in its strip).
* Run 4 placed at release 1.4's headroom over the whole core's
  utilization. The lanes, at 68% to 80% of their strips, could then crowd up
  to 0.74 to 0.80, and 35 to 45 routing cells overflowed in the lane band,
  most of them in lanes 2 and 3.
* Run 5 gave every strip the same free area and the lanes a target at their
  fill. The lane band still overflowed in lanes 0 and 1 at mid height, over
  the register banks, whose read logic makes up 680 of the 776 cells in
  that spot of the 63% trial.
* Run 6 cleared the lane band (0 to 5 cells). In the 63% and 65% trials the
  overflow moved to the bank row and the crossbar band, in columns at the
  pin edges of the inner banks (bank 1 at x = 39.33 um and bank 2 at
  x = 71.25 um in the 63% trial), where a routing cell holds one to three
  horizontal tracks over the SRAM.

Only the 67% trial of run 6 passed: 9 overflowing cells against 10, none in
the crossbar band, four in the bank row at the pin edges of banks 1 and 2.
The rule then routes the two smallest passing trials in detail, so the 65%
trial of run 6 was routed as the fallback although it had failed at global
route.

.. image:: ../doc/compact_trial_67.png
   :width: 300
   :alt: cells of the 67% trial at global route by unit, with its overflowing routing cells in red

The picture shows the 67% trial of run 6 at global route (``make
compact-trial-picture-67``), with each overflowing routing cell in red.
``doc/compact_trial_63.png`` and ``doc/compact_trial_65.png`` show the other
two trials of run 6, with their columns of overflow at the inner banks' pin
edges.

Routed candidates
-----------------

Both candidates routed with no router violation, and the ECO stage changed
nothing:

============================  ===========  ===========
figure                        65%          67%
============================  ===========  ===========
router violations             0            0
setup at SS (ps)              +22.6        +34.9
hold at FF (ps)               +9.9         +9.7
clock arrivals at SS (ps)     244.1 to     250.5 to
                              292.0        293.6
cells                         51,813       51,721
cell area (um2)               7,539.2      7,523.6
utilization                   72.38%       74.37%
============================  ===========  ===========

From the flow's final report with extracted parasitics.

Both were then judged as the frozen layout would be, by ``make
compact-candidate-67`` and ``make compact-candidate-65``: the sign-off's own
power check (``signoff run signoff/caqueta_dsp_compact.toml -D
build=build/compact-trials/uNN --only power``, each with its own ``--out``),
then the idle-power script with the 0.45 mW bound and the clock-tree script
(over every clock pin, the ungated link branch included) on the trial's
routed netlist and SPEF:

=====================================  ===========  ===========  ===========
figure                                 release 1.4  65%          67%
=====================================  ===========  ===========  ===========
standard-cell power, whole workload    4.117        4.144        4.040
(mW)
clock network (mW)                     0.953        0.997        0.937
flip-flops (mW)                        1.393        1.395        1.387
combinational logic (mW)               1.772        1.753        1.715
idle window (mW)                       0.337        0.379        0.302
idle against load window               4.5%         5.0%         4.0%
insertion at SS (ps)                   326.9        317.7        318.8
skew at SS (ps)                        53.2         52.7         46.3
=====================================  ===========  ===========  ===========

Release 1.4's figures are those of its release run. The 65% layout met the
goal by 0.006 mW and the 67% layout by 0.110 mW, which is more than the
0.06 mW by which layouts of one RTL varied in release 1.4's runs. The power
check took 29 minutes on each, beside other runs.

Frozen outline
--------------

The 67% outline was frozen: it is the smaller of the two, and its routed
layout had no router violation, met setup and hold in the flow's final
report, and met both power bounds. ``flow/compact.mk`` holds its sizes
(108.756 x 141.480 um) and its starting utilization (67, recorded as
66.96%). ``make compact`` with these settings rebuilt the trial's routed
DEF, its netlist and its synthesized netlist byte for byte. The 65% outline
is the fallback.

Cells and utilization by stage, for the frozen layout and release 1.4, with
the utilization counting the macros:

=================  ====================  ====================
stage              release 1.4           release 1.5
=================  ====================  ====================
global placement   7,120.9 um2, 57.09%   7,112.5 um2, 71.60%
placement          7,273.1 um2, 57.91%   7,196.1 um2, 72.17%
clock tree         7,559.1 um2, 59.44%   7,472.6 um2, 74.03%
global route       7,610.0 um2, 59.71%   7,523.6 um2, 74.37%
final              7,610.0 um2, 59.71%   7,523.6 um2, 74.37%
=================  ====================  ====================

By kind (``make area-breakdown`` on the routed DEF) the compact layout holds
4,216.1 um2 of logic, 2,749.3 um2 of flip-flops, 173.8 um2 of clock tree and
gates, 184.5 um2 of repair buffers, 70.8 um2 of hold buffers, 71.2 um2 of
spares and 57.9 um2 of taps and end caps, 71.8% of its 10,475.7 um2 of free
core. Against release 1.4 it holds 48.8 um2 less of repair buffers, 5.4 um2
less of tree and 2.6 um2 more of hold buffers, and none of the logic that
release 1.4's repair rebuilt (60.5 um2 there).

Timing and clock against release 1.4, from each flow's final report:

==============================  ===========  ===========
figure                          release 1.4  release 1.5
==============================  ===========  ===========
setup at SS (ps)                +23.3        +34.9
hold at FF (ps)                 +9.3         +9.7
clock arrivals at SS (ps)       251.5 to     250.5 to
                                299.2        293.6
clock spread at SS (ps)         47.7         43.0
==============================  ===========  ===========

Attempts that did not pay
-------------------------

* Release 1.4's density headroom of 0.13 (run 4) crowded the lanes and
  left 35 to 45 overflowing routing cells in the lane band.
* Strips of equal free area alone (run 5) left 8 to 27 in the lane band,
  over the register banks.
* The placer's routing aim at 0.9 (run 6) cleared the lane band, but moved
  the 63% and 65% trials' overflow to the inner banks' pin edges and the
  crossbar band below them.

Release run
-----------

The release run is a clean clone of ``427f71e`` with an empty build folder,
at four threads, on 2026-12-21, beside other runs. ``make compact-signoff
SIGNOFF_RECORD=--record`` rebuilt release 1.4 and release 1.5 from the RTL,
the latter's final DEF the same file as the 67% trial's, and gave:

.. code-block:: text

    PASS  frozen       2 of 2 items passed, 474 s
    PASS  power        3 of 3 items passed, 2951 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... die_area_um2=15387 ... power_mw=22.978 period_ns=1.25 setup_slack_ns=0.043694 hold_slack_ns=0.00933 ...
    SIGNOFF PASS caqueta_dsp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS scan-shift: 8 chains of 942 to 943 flip-flops (7542 in all) shift 2929 cycles from scan_in to scan_out in caqueta_dsp.v
    PASS slvt-share: 4.2% SLVT (2082 of 49735 cells), limit 35%
    PASS outline: starting utilization 66.96%, height over width 1.3009, targets 67% and 1.3, die as frozen
    PASS clock-tree: insertion 318.8 ps (limit 350), skew 46.3 ps (limit 80) over 7548 clock pins at SS, with extracted parasitics from caqueta_dsp.spef
    PASS idle-power: idle 0.302 mW (bound 0.450 mW) against 7.467 mW at full load, 4.0% (limit 15%), standard cells of caqueta_dsp.v with caqueta_dsp.spef
    PASS spare-cells: 518 spare cells in 37 clusters, 1.05% of 49180 logic cells (limit 0.8%), every region not mostly under macros has a cluster, every input tied and every output open
    PASS gate-clocks: 7542 flip-flops (7514 behind 134 clock gates), 6 macro clock pins and 146 clock gates are clocked as the RTL clocks them, 555 cells named by spare_.* not checked

The goals read 15,387 um2 of die (15,386.8), a height over width of 1.3009
and 4.0397 mW of standard cells. The drop was 0.35% on VDD and 0.36% on VSS
at the macro-operation list, the DRC deck ran on 36 of the die's 165 windows
with no marker beyond a stock block's, and the default mutant draw caught 28
of 30 mutants (one more proved equivalent) and 20 of 20 in control logic. By
group the standard cells take 0.937 mW in the clock network, 1.387 mW in the
flip-flops and 1.715 mW in combinational logic, each below release 1.4's.
The Liberty models came within 2.1, 1.9 and 1.7 ps of flat timing at SS, TT
and FF.

``make compact-views`` in the same clone then wrote release 1.5's views and
read them back. ``block-sdc`` passed with all 7,542 registers and the six
SRAMs clocked in both modes and the 24 worst slack figures within 0.28 ps,
``row-abutment`` passed with 237 of 237 pin pairs meeting, ``row-timing``
passed at 800 MHz with setup +540.6 ps at SS and hold +89.5 ps at FF over 237
boundary paths, and ``edge-order`` found all 162 pins in release 1.4's order
on every edge. ``row-gds`` failed on the six empty SRAM cells, as for every
release, and each check failed on its bad input. The Liberty models carry
0.806 mW of leakage and 6.574 pJ a cycle at TT (1.046 mW and 5.580 pJ at SS,
0.794 mW and 8.139 pJ at FF).

What was not checked
--------------------

Each trial was run once at each setting, and layouts of one RTL vary by a
few overflowing routing cells from run to run, so the runs' differences in
overflow rest on one draw each. No stage power estimate was made for the
trials of run 6, since the routed candidates went to the sign-off's own power
check. The candidates' slack and electrical checks were not run before the
freeze. The stream pins were placed level with the 65% trial's crossbar band
and not moved for the frozen outline, where they end up to 0.9 um above its
band. The halos stay release 1.4's 2.16 um, since the routed layouts left no
violation at the banks' pins.
