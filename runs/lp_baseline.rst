Power of releases 1.1 and 1.3, the baseline of release 1.4
==========================================================

Release 1.4 is laid out at 800 MHz with release 1.3's function, and its power is judged on the standard cells
over the workload and in the workload's idle window. This record gives where that power goes in release 1.1
at 800 MHz and in release 1.3 at 1 GHz, by group, by unit and by clock gate. Each figure names the run that
made it.

Whole-workload figures come from two sign-off runs, both signoff 1.6d with verdict PASS, in the func mode at
the typical corner over the whole workload of 1679 cycles:

=======  ==================  =======================  =======  ===========  ==============
Release  Configuration       Output folder            Clock    power (mW)   standard cells
=======  ==================  =======================  =======  ===========  ==============
1.1      caqueta_dsp-eco     build/signoff/eco        800 MHz  24.098       5.160 mW
1.3      caqueta_dsp_1g-eco  build/signoff/grade-eco  1 GHz    30.350       6.866 mW
=======  ==================  =======================  =======  ===========  ==============

The standard-cell power is ``power_mw`` less ``macro_power_mw``. The report's macro figure holds the
specification's SRAM estimates (17 mW at 800 MHz and 21.25 mW at 1 GHz) on top of the 1.938 mW and
2.234 mW that the instance table gives the six macros, so macros are left out of every table below.

Groups
------

``scripts/power_breakdown.py --signoff build/signoff/eco`` reads the run's ``report.json``, its instance
table (``power/instances.tsv``) and the group lists of its clock run (``power/clocks.log``). The groups follow
the sign-off's own group figures. The clock network holds every instance that drives a clock: the root
tree from ``clk``, the buffers behind the clock gates and the 100 gates themselves. The sequential group holds
the registers, and the combinational group the rest. The script fails when a group, the standard-cell total
or the design's internal, switching or leakage sum is off the report by more than 0.5%. Both runs passed with
every part equal to the report to four decimals.

==============  ========  =========  =======  =====  ========  =========  =======  =====
in mW           release 1.1                          release 1.3
--------------  -----------------------------------  -----------------------------------
group           internal  switching  leakage  total  internal  switching  leakage  total
==============  ========  =========  =======  =====  ========  =========  =======  =====
clock network      0.492      0.708    0.003  1.203     0.711      0.920    0.003  1.634
sequential         1.822      0.236    0.004  2.062     2.291      0.305    0.004  2.600
combinational      0.691      1.179    0.026  1.896     0.975      1.614    0.042  2.631
standard cells     3.005      2.123    0.033  5.160     3.977      2.840    0.049  6.866
==============  ========  =========  =======  =====  ========  =========  =======  =====

Units
-----

Units are taken from the instance name by one table of prefixes in ``scripts/power_breakdown.py``, and an
instance that no prefix takes fails the run. A clock gate counts in its own unit, in the clock column. The tree
builder names each buffer after the clock net that it buffers, so the root tree's buffers end in ``_clk`` and
the others carry the gated net's name. A trace of both final netlists from ``clk`` through buffers found the
same split, 73 root buffers in release 1.1 and 95 in release 1.3. Top-level buffers are the repair, hold, port
and scan buffers (``rebuffer*``, ``hold*``, ``input*``, ``output*``, ``load_slew*``, ``scan_*_buffer``).
Top-level logic is the synthesized top-level cells and the ``remap*`` and ``eco*`` cells. The reset
pipeline is ``u_reset_sync`` and the 12 reset flip-flops at the top.

==========================  =====  =====  ==========  =============  =====  ==========  =============  =====
in mW                              release 1.1                              release 1.3
---------------------------------  ---------------------------------------  --------------------------------
unit                        flops  clock  sequential  combinational  total  sequential  combinational  total
==========================  =====  =====  ==========  =============  =====  ==========  =============  =====
lane 0 datapath               423  0.003       0.250          0.246  0.498       0.317          0.349  0.669
lane 1 datapath               423  0.003       0.263          0.277  0.542       0.331          0.379  0.713
lane 2 datapath               423  0.003       0.255          0.263  0.521       0.328          0.346  0.677
lane 3 datapath               423  0.003       0.272          0.303  0.578       0.342          0.408  0.754
lane 0 register bank          576  0.003       0.015          0.049  0.067       0.019          0.057  0.080
lane 1 register bank          576  0.003       0.015          0.049  0.067       0.019          0.058  0.081
lane 2 register bank          576  0.003       0.016          0.049  0.068       0.019          0.060  0.083
lane 3 register bank          576  0.003       0.015          0.046  0.064       0.019          0.061  0.084
link                          621  0.001       0.423          0.056  0.480       0.535          0.066  0.602
crossbar                      500  0.001       0.164          0.011  0.176       0.202          0.012  0.216
macro-operation queue        1016  0.006       0.146          0.018  0.170       0.182          0.022  0.212
transfer queue                229  0.002       0.111          0.012  0.125       0.140          0.016  0.157
result reader                 361  0.001       0.074          0.010  0.085       0.093          0.013  0.107
control registers             527  0.003       0.019          0.006  0.028       0.024          0.009  0.036
channels                      268  0.004       0.010          0.002  0.015       0.012          0.003  0.019
bank wrappers                   0  0.002       0.000          0.030  0.032       0.000          0.033  0.035
list wrappers                   0  0.001       0.000          0.002  0.003       0.000          0.002  0.003
clock tree, root                0  0.543       0.000          0.000  0.543       0.000          0.000  0.787
clock tree, gated branches      0  0.618       0.000          0.000  0.618       0.000          0.000  0.795
reset pipeline                 14  0.000       0.014          0.000  0.014       0.017          0.000  0.017
top-level buffers               0  0.000       0.000          0.381  0.381       0.000          0.590  0.590
top-level logic                 0  0.000       0.000          0.084  0.084       0.000          0.148  0.148
spare cells (1.3 only)         82      -           -              -      -       0.000          0.000  0.001
all lanes, datapath          1692  0.010       1.040          1.090  2.140       1.318          1.483  2.814
all lanes, register bank     2304  0.012       0.062          0.193  0.266       0.077          0.235  0.327
==========================  =====  =====  ==========  =============  =====  ==========  =============  =====

The last two rows add up the lanes and are not part of the sum. The macro-operation queue's 1016 flip-flops
are its 316 own and the 700 of its macro-operation and slot stores. The table leaves out release 1.3's clock
column, which holds only the units' gates.

Clock gates
-----------

``scripts/gate_duty.py`` simulates the final netlist over the workload from the same random start as the
idle-power run and records the whole run, cycles 1 to 1678. It follows each gate's ``GCLK`` through clock
buffers to its registers and counts, for every gate, the cycles whose rising edge finds ``ENA`` high (open
share) and the cycles in which at least one register behind the gate changes its output (update share). The
enable duty is the ``ENA`` pin's duty in the sign-off run's ``activity/activity.tcl``. The trace's open share
matches it within 0.0013 on every gate of both releases, and the script fails above 0.02.

Both releases give the same figures per cycle, so the tables are release 1.1's. The one difference is a spare
flip-flop that release 1.3's ECO wired behind the link's core gate (``spare_c36_sdff_1``), which makes the
link 622 flip-flops there. A flip-flop without a gate counts as open in every cycle.

=====================  =====  =======  ===========  ============  ==================  ==================
unit                   flops  no gate  enable duty  update share  updates/flop/cycle  updates/flop clock
=====================  =====  =======  ===========  ============  ==================  ==================
lane datapaths          1692        0        0.394         0.391              0.1226               0.311
register banks          2304        0        0.020         0.021              0.0034               0.167
link                     621      275        0.657         0.384              0.0490               0.075
crossbar                 500        0        0.305         0.299              0.0227               0.074
macro-operation queue   1016        0        0.129         0.121              0.0109               0.084
transfer queue           229        0        0.483         0.236              0.0143               0.030
result reader            361        0        0.206         0.187              0.0088               0.042
control registers        527        0        0.010         0.001              0.0006               0.058
channels                 268        0        0.028         0.019              0.0036               0.131
reset pipeline            14       14        1.000         0.004              0.0018               0.002
=====================  =====  =======  ===========  ============  ==================  ==================

Shares are weighted by flip-flops. "Updates/flop clock" divides the output changes by the clock edges that
reached the flip-flops. The first estimate from the instance table gave half the updates per cycle (lanes
0.060, link 0.024), because it divided the outputs' toggle density by the clock's, which has two transitions
per cycle.

=====================  =======================  =====  =====  ===========  ============  ==================
unit                   gate                     gates  flops  enable duty  update share  updates/flop clock
=====================  =======================  =====  =====  ===========  ============  ==================
lane datapaths         u_lane_gate                  4   1220        0.498         0.494               0.296
lane datapaths         u_operand_gate               4    128        0.457         0.458               0.471
lane datapaths         u_cfg_gate                   4    344        0.001         0.001               0.520
register banks         g_half[*].u_half_gate       32   2048        0.015         0.016               0.124
register banks         u_read_gate                  4    256        0.057         0.058               0.263
link                   u_core_gate                  1    346        0.384         0.377               0.109
link                   no gate                      1    275        1.000         0.393               0.058
crossbar               u_gate                       1    500        0.305         0.299               0.074
macro-operation queue  u_main_gate                  1    259        0.503         0.475               0.084
macro-operation queue  u_setup_gate                 1     57        0.001         0.001               0.596
macro-operation queue  g_mop[*].u_def_a_gate        4    224        0.000         0.000               0.482
macro-operation queue  g_mop[*].u_def_b_gate        4    224        0.000         0.000               0.554
macro-operation queue  g_mop[*].u_count_gate        4     64        0.009         0.001               0.034
macro-operation queue  g_mop[*].u_pointer_gate      4     60        0.000         0.000               0.267
macro-operation queue  g_slot[*].u_slot_gate        2    128        0.001         0.001               0.328
transfer queue         u_gate                       1    213        0.513         0.247               0.029
transfer queue         u_credit_gate                1     16        0.088         0.080               0.115
result reader          u_gate                       1    361        0.206         0.187               0.042
control registers      g_param[*].u_param_gate      8    512        0.010         0.001               0.058
control registers      u_base_gate                  1     15        0.010         0.002               0.035
channels               u_gate                      12    268        0.028         0.019               0.131
bank wrappers          u_gate                       4      0        0.062         0.000               -
list wrappers          u_gate                       2      0        0.143         0.000               -
reset pipeline         no gate                      1     14        1.000         0.004               0.002
=====================  =======================  =====  =====  ===========  ============  ==================

Gates of the same name in the four lanes, the 32 register-bank halves, the queue's stores and the 12 channels
are added up in one row. The bank and list gates clock one SRAM macro each and no flip-flop. No gate drives
another gate. The script writes every gate on its own line to ``gates.tsv`` in its output folder.

Idle window
-----------

The idle window is the one that the idle-power script takes from the workload run, 451 cycles from
1483.75 ns to 2047.50 ns at 800 MHz and from 1187 ns to 1638 ns at 1 GHz. ``scripts/window_power.tcl``
writes an instance table beside each window's trace when ``POWER_INSTANCE_TABLE`` is 1, with each instance's
group by the power report's own rule (macros, then the clock network, then registers). ``power_breakdown.py
--table idle_instances.tsv --report idle_power.log`` breaks the window down with the same unit table and holds
the groups to the window's report within 0.5%. Both windows passed.

==============  ===========  ===========
group (mW)      release 1.1  release 1.3
==============  ===========  ===========
clock network         0.577        0.834
sequential            0.285        0.357
combinational         0.034        0.052
standard cells        0.895        1.243
==============  ===========  ===========

===========================  ===========  ===========
unit (mW)                    release 1.1  release 1.3
===========================  ===========  ===========
clock tree, root                   0.547        0.797
link                               0.268        0.337
reset pipeline                     0.014        0.017
all lanes, datapath                0.022        0.028
all lanes, register bank           0.014        0.022
macro-operation queue              0.006        0.008
top-level buffers and logic        0.013        0.018
other units                        0.013        0.016
===========================  ===========  ===========

"Other units" are the crossbar, the queues' wrappers, the transfer queue, the result reader, the control
registers, the channels and the gated branches of the clock tree (0.003 mW). In the link, 0.267 mW of release
1.1's 0.268 mW is its 275 flip-flops without a gate, and the 346 behind the core gate take 0.0001 mW.

Release 1.3's windows are analysed with its own SDC (``constraints/grade_func.sdc``), because the power
analysis takes the clock tree's toggle rate from the SDC's clock and not from the trace. The idle-power run of
the release's sign-off scripts reads ``constraints/func.sdc``, whose clock is 1.25 ns, and reports 1.006 mW
in idle against 11.857 mW at full load, which is the clock tree at 800 MHz. With the 1 GHz SDC the same windows
give 1.243 mW against 12.088 mW (10.3%). Release 1.1 and release 1.4 run at the clock of
``constraints/func.sdc``, so their figures are not touched.

Where the power goes
--------------------

The clock network takes 1.203 mW of release 1.1's 5.160 mW. The root tree, 73 buffers from ``clk`` to the 100
gates and the 289 flip-flops without a gate, toggles in every cycle and takes 0.543 mW over the workload and
0.547 mW in idle. The branches behind the gates take 0.618 mW over the workload and nothing but leakage in
idle.

In release 1.1, most of the sequential power is the cost of a clock edge at a flip-flop. A flip-flop clocked in every cycle
with no change at its output costs 0.97 uW at 800 MHz (the link's 275 ungated flip-flops in idle). Multiplied
by the clock edges that each unit's flip-flops receive, that gives about 1.57 mW of the 2.06 mW sequential
group, an estimate that leaves the data toggles out:

=====================  ================  =======================  ========================
unit                   sequential (mW)   flops clocked per cycle  cost of the clocks (mW)
=====================  ================  =======================  ========================
lane datapaths                    1.040                      667                     0.648
link                              0.423                      408                     0.397
crossbar                          0.164                      152                     0.148
macro-operation queue             0.146                      131                     0.127
transfer queue                    0.111                      111                     0.108
result reader                     0.074                       74                     0.072
register banks                    0.062                       48                     0.047
=====================  ================  =======================  ========================

Registers are clocked without need in two ways. Some are clocked in every cycle: the link's 275 flip-flops
without a gate (0.274 mW over the workload, 0.267 mW in idle), of which one or more changes in 39% of the
cycles and each one in 6%, and the 14 flip-flops of the reset pipeline, which change in 0.4% of the cycles.
Others sit behind a gate that opens far more often than they change. The transfer queue's gate is open in 51%
of the cycles and its registers change in 25%. Behind the gates of the crossbar, the link, the queues and the
result reader, fewer than one clock edge in ten changes a flip-flop (updates/flop clock 0.03 to 0.11), because
each gate clocks a whole unit whenever any of its registers loads. The lanes' gate opens in half the cycles,
and a lane flip-flop changes on 30% of the edges that it receives.

Of the combinational group, the lane datapaths take 1.090 mW, the top-level repair and port buffers 0.381 mW,
the register banks 0.193 mW and the top-level logic 0.084 mW.

Idle bound
----------

``scripts/idle_power.py`` takes ``--idle-limit-mw``, a bound on the idle window's standard-cell power, and
fails above it beside its 15% rule. With the option, the PASS or FAIL line prints the bound next to the idle
figure, and a FAIL over the bound begins by naming it. Without the option the script prints and judges as
before. On release 1.1's netlist with release 1.4's bound (``make lp-idle-bound-bad``)::

    FAIL idle-power: above the idle bound of 0.450 mW: idle 0.895 mW (bound 0.450 mW) against 9.117 mW at
    full load, 9.8% (limit 15%), standard cells of caqueta_dsp.v with caqueta_dsp.spef
    idle-power-bad: the check failed on its bad input, as it must

The same netlist without the option (``make lp-baseline-idle``)::

    PASS idle-power: idle 0.895 mW against 9.117 mW at full load, 9.8% (limit 15%), standard cells of
    caqueta_dsp.v with caqueta_dsp.spef

Running the measurements
------------------------

All of these write into ``build/lp-power``.

===========================  ==========================================================================
Target                       What it runs
===========================  ==========================================================================
``lp-baseline-power``        the next two targets, then ``power-breakdown`` on both sign-off runs
``lp-baseline-idle``         idle-power on both releases with instance tables, and their breakdown
``lp-gate-duty``             gate duty of both releases
``lp-idle-bound-bad``        release 1.1's netlist against the 0.45 mW bound, which must fail
``lp-gate-duty-bad``         release 1.3's netlist against release 1.1's trace, which must fail
``lp-gate-duty-window-bad``  the idle window's trace in place of the whole run, which must fail
``power-breakdown-bad``      a sign-off run without lane 0's datapath instances, which must fail
===========================  ==========================================================================

``power-breakdown`` takes any sign-off output folder in ``POWER_BREAKDOWN_RUN``, and a stage power run that
is made with ``POWER_INSTANCE_TABLE=1`` can be broken down with ``--table`` and ``--report`` on its window
files. Every target above was run, ``lp-baseline-power`` passed, and the four ``-bad`` targets failed on their
bad inputs as they must.

What is not covered
-------------------

The update share counts a register as changed only when its output changes. A register that loads its own
value counts as unchanged, although the design may need that load, so the shares of clocks without need are
upper bounds. The gate duty reads ``ENA`` and not the gate's scan enable, which is held low in the func mode.
The split of the clock tree by buffer name was held to a netlist trace only on the two final netlists above.
The clocking estimate takes one cost per clock edge for every flip-flop, from the link's flip-flops in idle
(all ``SDFHx1`` but two), and its sum was not checked against a separate analysis.
