Block SDC reference register
============================

``make block-sdc`` failed on release 1.4's views: 19 of its 24 slack figures
of the delivered SDC were more than 1 ps from those of the project's own
constraints, at most 1.53 ps, each on a path from or to a port. The runs
below are on the routed designs of releases 1.0 to 1.4 as built at commit
``7616675``, with sta 3.1.0 and the kit's SS and FF Liberty files.

Cause
-----

Sign-off times each corner in a session of its own. There the project's SDC
counts its port delays from the register nearest that corner's mean clock
arrival, midway between early and late, so it counts from one register at SS
and from another at FF. In release 1.4 these are
``g_lane[2].u_lane.store_q[36]$_DFF_P_/CLK`` at SS and
``u_link.write_data[18]$_DFFE_PP_/CLK`` at FF. The writer took one register
for both corners, the one nearest the two means,
``g_lane[1].u_lane.alu1_a_sel[1]$_DFF_P_/CLK``. Its midpoints were within
0.05 ps of the means, but a setup figure follows the reference's late arrival
and a hold figure its early one, and these two lie further apart at the
writer's register than at the project's.

The worst input setup path at FF, read with ``report_checks -format
full_clock_expanded -fields {slew cap input_pins fanout}`` under both files,
has the same data path, capture clock path and required time (1359.548 ps,
clock reconvergence pessimism 0.000) on both sides. Only the launch clock
path up to the reference pin differs. The project's side reaches its register
through one clock gate (cell outputs only, from the common buffer
``clkbuf_leaf_3_clk``)::

    Fanout  Cap     Slew    Delay    Time
     2    11.126    9.334   13.231   81.708 ^ clkbuf_leaf_3_clk/Y (BUFx16f_ASAP7_75t_L)
     2    10.123   13.345   14.197   97.581 ^ clkbuf_2_0__f_clk/Y (BUFx6f_ASAP7_75t_L)
     4    26.963   18.350   14.960  114.220 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_L)
     1     2.895   18.108   15.553  134.141 ^ u_link.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     5    20.967   15.040   16.953  151.375 ^ clkbuf_0_u_link__0477_/Y (BUFx16f_ASAP7_75t_L)
    19    14.465   17.625   17.533  173.359 ^ clkbuf_leaf_0_u_link__0477_/Y (BUFx6f_ASAP7_75t_L)
                   18.100    1.680  175.039 ^ u_link.write_data[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                          625.000  800.039 ^ input external delay
                                   287.716   slack (MET)

and the delivered side through two, with a gated root of fanout 14::

     2    11.126    9.334   13.231   81.708 ^ clkbuf_leaf_3_clk/Y (BUFx16f_ASAP7_75t_L)
     1     2.834   17.599   14.712   99.234 ^ g_lane[1].u_root_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    14    55.250   30.352   19.971  119.439 ^ clkbuf_0__3069_/Y (BUFx16f_ASAP7_75t_L)
     2     6.985   10.605   16.510  142.408 ^ clkbuf_leaf_0__3069_/Y (BUFx6f_ASAP7_75t_L)
     1     2.755   17.144   14.438  158.047 ^ g_lane[1].u_lane.u_select_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    24    17.402   12.588   17.117  175.376 ^ clkbuf_0_g_lane_1__u_lane__0372_/Y (BUFx16f_ASAP7_75t_L)
                   12.937    1.190  176.566 ^ g_lane[1].u_lane.alu1_a_sel[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          625.000  801.566 ^ input external delay
                                   286.189   slack (MET)

The difference of 1.527 ps is exactly that of the two late arrivals. The
input hold paths show the same for the early arrivals, 149.973 ps against
148.540 ps, which is the 1.43 ps of the hold figures. Early and late delays
differ by more than the 5% derates, because each analysis also propagates
its own slews. The writer's register spreads 28.0 ps between early and late
at FF and the project's 25.1 ps, at midpoints 0.05 ps apart. The heavily
loaded gated root (``clkbuf_0__3069_``, 55 fF) alone gives 19.97 ps late
against 16.80 ps early. Release 1.4's tree has more of such gate levels than
the earlier releases', so the spread varies more from register to register.

This also accounts for the trial writer of the last session, which held its
register to the mean early and the mean late arrival. The project's register
at FF is not at those means: its late arrival is 1.18 ps below the mean late
arrival (176.21 ps) and its early one 1.04 ps above the mean early arrival
(148.93 ps), so the trial still missed it by 1.17 ps.

Fix
---

``scripts/block_sdc.py`` now matches the project's own registers rather than
the means. The latency sessions of ``scripts/sdc_session.tcl`` mark the tree
as built, as the slack sessions already did, so that the project's SDC picks
its register while it is read. A wrapper around ``set_input_delay`` and
``set_output_delay`` notes the ``-reference_pin`` that the SDC gives, and the
session writes that pin with its early and late arrival, and stops if the
port delays count from more than one pin. The writer then takes the register
whose largest distance from the four arrivals of the project's registers (early
and late, SS and FF) is the smallest, by name among equals. The comment above
the port delays names the project's two registers and the distance at each
corner. The check, its sessions and its 1 ps tolerance are unchanged.
Because the latency sessions now measure the mean as the project's SDC is
read, ``make views-sdc`` took about 7 minutes a release here, on a machine
shared with other runs.

On release 1.4 ``make views-sdc`` wrote::

    views-sdc: func: the project's SDC counts from g_lane[2].u_lane.store_q[36]$_DFF_P_/CLK at SS, u_link.write_data[18]$_DFFE_PP_/CLK at FF; reference pin g_lane[0].u_lane.shf_out[9]$_DFF_P_/CLK, +0.615 ps from it at SS, +0.848 ps from it at FF

Results
-------

The table gives the largest difference in ps between the delivered and the
project's port slack figures (input and output, setup and hold), over both
modes. The worst hold over all paths lies inside the block and matched
exactly in every run. The worst setup over all paths is a port path in
several runs, and then moves with the port figures.

=======  ==========  ==========  ==========  ==========  ============  =============
release  before, SS  before, FF  after, SS   after, FF   before        after
=======  ==========  ==========  ==========  ==========  ============  =============
1.0      0.39        0.58        0.24        0.24        pass          pass
1.1      0.51 (d)    0.45 (d)    0.13        0.02        pass          pass
1.2      0.88 (d)    0.02 (d)    0.36        0.34        pass          pass
1.3      0.11 (d)    0.05 (d)    0.11        0.05        pass          pass
1.4      1.30        1.53        0.61        0.85        fail (19/24)  pass
=======  ==========  ==========  ==========  ==========  ============  =============

The last two columns give the verdict of ``make block-sdc``. The after
figures come from ``make block-sdc`` on the new views, the release 1.4
before figures from the same check on the views of the same build of
``7616675``, and the release 1.0 before figures from the same check on the
files that the old writer wrote in this run. Its ``shift`` session at FF
broke when the session script was replaced while it ran, and was run again
alone (``--modes shift --corners FF``) with the same 0.58 ps.
The before figures marked (d) were not timed again. They are the distances
between the old register's arrivals and those of the project's registers,
read from the latency sessions of the new writer. That distance gave the
measured figure to 0.01 ps in every case where both exist, since the two
files differ only in the reference pin. The release 1.0 to 1.3 figures before
agree with the largest differences in the README's table of view checks.

In every release the project's SDC counted from a different register at SS
and at FF. The new register is within 0.25 ps of both on releases 1.0, 1.1
and 1.3, and release 1.3 keeps its old register. The largest figure is release
1.4's at FF, 0.85 ps, on the late side: no register of that layout comes
closer to both of the project's registers at once.

Every failing case still fails on the new views of every release checked:
``block-sdc-bad`` (the functional file 20 ps late, 5 of 6 figures off),
``block-sdc-count-bad`` (``scan_en`` back on its port, 28 of 7,542 registers
clocked on release 1.4 and 289 on the earlier ones) and ``block-sdc-name-bad``
(one held pin misnamed, one fewer input held at 1). ``make -k view-checks``
also ran the row checks. ``row-abutment`` and ``row-timing`` passed with the
figures that the README gives, and ``row-gds`` failed on the empty SRAM
cells, as listed in the README. Each row check failed on its bad input.

The view writers were read to see that each corner is timed in a session of
its own, since with several corners loaded the fast analysis can take the
slow delays and hide a hold miss. ``scripts/block_sdc.py``
runs one session per mode and corner, ``scripts/liberty_models.py`` writes and
times each corner's model in sessions that read only that corner's Liberty
files, and ``scripts/liberty_power.py`` reports power one session per corner.
None of them defines corners.

Delivered files
---------------

Only the block SDC files change. In ``caqueta_dsp_func.sdc`` and
``caqueta_dsp_shift.sdc`` of each release the comment under Port budgets and
the ``-reference_pin`` of the port delays and of ``rst_n``'s input delay
change, and no other line.

=======  ====================================================  ============================================
release  old reference pin                                     new reference pin
=======  ====================================================  ============================================
1.0      ``u_mop_queue.g_mop[1].def_a_q[4]$_DFF_P_/CLK``       ``u_link.local_data[112]$_DFFE_PP_/CLK``
1.1      ``u_mop_queue.g_mop[1].def_a_q[4]$_DFF_P_/CLK``       ``u_link.local_data[105]$_DFFE_PP_/CLK``
1.2      ``g_channel[4].u_channel.req_addr[6]$_DFFE_PP_/CLK``  ``u_csr.g_param[1].word[35]$_SDFF_PP0_/CLK``
1.3      ``g_channel[4].u_channel.req_addr[6]$_DFFE_PP_/CLK``  unchanged, comment only
1.4      ``g_lane[1].u_lane.alu1_a_sel[1]$_DFF_P_/CLK``        ``g_lane[0].u_lane.shf_out[9]$_DFF_P_/CLK``
=======  ====================================================  ============================================

The port budget comment grows from six lines to eight in each file. Where the
register changes, the pin changes on seven lines of each functional file (six
port delays and ``rst_n``) and five of each shift file (four and ``rst_n``).
The case values, loads, derates, exceptions and the held pins of the shift
file are the same line for line, as ``diff`` of the old and new files of each
release showed. The GDS, LEF, Liberty models, netlist, SPEF and pin file come
from writers that did not change and were not written again after the change.

Not checked
-----------

- The residual is the distance between the project's two registers, which no
  single register closes: 0.85 ps at FF in release 1.4, against the 1 ps
  tolerance. A later layout can leave no register within 1 ps, and a file
  cannot name one pin for SS and another for FF.
- The check and the writer read the SDC in plain OpenSTA, which lists the six
  SRAMs among the registers because no LEF is read. Sign-off runs in
  OpenROAD with the LEF and may pick another register. The sign-off's own
  choice was not compared.
- No STA other than OpenSTA read the new files.
