caqueta_dsp integration notes
=============================

The modem places four caqueta_dsp instances in an abutted row. The east edge of
each instance touches the west edge of the next, and each west pin lies at the
same height as its east partner, so the stream, ready, chain ID and scan
signals connect straight across without routing. The ports and their timing
are given in ``doc/interface.rst``.

The row
-------

.. list-table::
   :header-rows: 1

   * - west pin
     - east partner at the same height
   * - ``w_data[k]``
     - ``e_data[k]``
   * - ``w_valid``
     - ``e_valid``
   * - ``w_sop``
     - ``e_sop``
   * - ``w_ready``
     - ``e_ready``
   * - ``chain_id_in[k]``
     - ``chain_id_out[k]``
   * - ``scan_in[k]``
     - ``scan_out[k]``

The stream, ready and chain ID pins sit in the upper middle of the side edges,
and the scan pins at the heights of the eight scan bands. The exact positions
are in the pin-order file, given as fractions of the outline.

Each instance registers ``chain_id_in`` and drives ``chain_id_out`` as that
value plus one (modulo 16). Drive the first instance's ``chain_id_in`` with the
row's base ID, and the instances take that ID plus 0, 1, 2 and 3 from west to
east. The chain ID registers have no reset and load every cycle, so the IDs
settle within four cycles of the clock starting and a reset of one instance
never changes them.

The west stream of the first instance comes from the modem, and the east stream
of the last goes back to it. The east edge is a true valid/ready source. It
uses ``e_ready`` in its own cycle and holds its word while ``e_valid`` is high
and ``e_ready`` is low, so a modem port that follows the usual valid/ready
rules can take it directly. If nothing takes the last instance's east stream,
tie its ``e_ready`` high, because a low ``e_ready`` stops the row once the
buffers fill.

Broadcast packets
-----------------

From release 1.1 one packet can load every instance of the row. Set header bit
55 on a packet of type 0 to 3 (samples, configuration, macro-operation list or
transfer list), and every instance applies it, whatever its chain field holds,
and forwards it east unchanged. Send it into the first instance's west stream,
as any other packet. From release 1.3 an instance can be set to pass broadcast
packets on without applying them (see Release 1.3: broadcast mask).

The packet leaves the row at the last instance's east edge, after the results
and status replies ahead of it. The modem port there must take it and drop
it. A broadcast word is taken at each west edge only when the east side can
take it too, so a modem port that holds ``e_ready`` low also holds up the
broadcast in every instance and, once the buffers fill, the whole row.

A reset of one instance while a broadcast packet passes leaves that instance
and those east of it with only the part that came before the reset. Recover
the reset instance and those east of it by address, as the specification gives
in Broadcast packets. Release 1.0 ignores bit 55, so a row of release
1.0 blocks routes such a packet by its chain field.

Clock
-----

``clk`` enters at the middle of the south edge and is shared with the
neighbouring instances. Inside the block the insertion delay is at most 350 ps
at SS and the skew is within 80 ps. Because the four instances are the same
hardened block, their port registers lie at the same delay from their clock
pins, and the registers on either side of an abutted boundary stay aligned.
The 625 ps port budgets on the two sides of a boundary add up to the 1.25 ns
period, so any skew between the ``clk`` pins of two neighbours comes out of
that period. Balance the chip's clock tree to the four ``clk`` pins.

Reset
-----

``rst_n`` is asynchronous and active low, and it can change at any time. It
passes a two-stage synchronizer and a reset pipeline inside the block, and the
flip-flops reset synchronously, so keep ``clk`` running while ``rst_n`` is low.
Both the assertion and the release reach the block's registers a few cycles
after the pin changes. The shortest reset is given in ``doc/interface.rst``,
section Reset. While ``test_mode`` is 1 the synchronizer is bypassed and the
tester controls the reset directly.

Each instance can be reset alone. While it is in reset its ``w_ready`` is low,
which stops the instance to the west, and its ``e_valid`` is low. A packet that
was passing through is cut short, and the instance to the east handles the
next header as the start of a new packet.

Test
----

``scan_en`` and ``test_mode`` are static in each mode: both are 0 in functional
operation and both are 1 while the chains shift at 100 MHz. The eight scan
chains run west to east across the block, with ``scan_in[k]`` level with
``scan_out[k]``, so chain ``k`` of the row passes through the four instances in
turn. Each chain holds the flip-flops of one horizontal band, and the bands
hold equal numbers of flip-flops. While ``scan_en`` is 1 the SRAM enables are
held low, so shifting leaves the memories unchanged.

Each chain holds 941 or 942 flip-flops in one instance (7,533 in all), so a
chain of the row holds at most 3,768 and one load takes 3,768 cycles, 37.7 us
at 100 MHz. No chain ends on the first stage of the reset synchronizer, so no
synchronizer stage drives a scan port.

Power
-----

The supply pins are the block's M9 straps, 22 shapes for VDD and 22 for VSS.
M8 and M9 carry only power inside the block, and signals stay on M1 to M7. The
static drop limit is 3% per rail, and the drops of the levels add, so the limit
is shared between the block and the chip. The block's own drop, from its M9
pins inward, is 0.35% on VDD and 0.36% on VSS at most, at the south-east list
SRAM (``runs/signoff.rst``). That leaves 2.64% of the supply for the chip's grid
up to the block's pins, with the block drawing 24.1 mW (estimate).

The SRAM power is taken as 3 mW for each of the four 256x64 banks and the
128x64 list and 2 mW for the 256x32 list, 17 mW for each instance. These
figures are the specification's estimates. The standard-cell power comes from
the sustained workload's activity.

Hand-off views
--------------

``make views`` builds the views in the table from the routed database of
release 1.0 into ``build/views``, and ``make eco-views`` builds the same files
of release 1.1 from the ECO layout into ``build/eco/views``. The two releases
have the same outline, pins and pin order, which the ECO's sign-off holds, so
a row floorplanned with one abstract takes the other unchanged.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - use
   * - ``caqueta_dsp.gds``
     - routed GDS
     - the block's layout. The six SRAM instances refer to cells of the
       macros' names, which are empty (see Known limits)
   * - ``caqueta_dsp.lef``
     - LEF abstract
     - outline, pins and routing obstructions for the row's floorplan
   * - ``caqueta_dsp_ss.lib``, ``caqueta_dsp_tt.lib``, ``caqueta_dsp_ff.lib``
     - late Liberty models
     - port timing of the block at each corner, within 10 ps of the flat
       extracted timing. Read them with ``read_liberty -max``
   * - ``caqueta_dsp_ss_early.lib``, ``caqueta_dsp_tt_early.lib``,
       ``caqueta_dsp_ff_early.lib``
     - early Liberty models
     - the faster clock-to-output paths that hold needs, since the model
       writer keeps only the late one. Read them with ``read_liberty -min``
   * - ``caqueta_dsp_func.sdc``, ``caqueta_dsp_shift.sdc``
     - block SDC
     - the clock, the port budgets, the mode's case analysis and the reset's
       timing exception, one file for each mode (see Block SDC)
   * - ``caqueta_dsp.pins``
     - pin-order file
     - the edge and position of each pin
   * - ``caqueta_dsp.v``
     - netlist
     - the routed gate-level netlist
   * - ``caqueta_dsp.spef``
     - SPEF
     - the extracted parasitics of the routed block

Each corner's models were written in a session of their own, from constraints
without a driving cell, so that a fast view never carries the slow corner's
clock-to-output and no arc counts the clock port's driver. Any timing in these
views that passes through an SRAM rests on its typical-only Liberty view and
is an estimate. Whether the database they come from is signed off is stated in
the README.

Block SDC
---------

``caqueta_dsp_func.sdc`` and ``caqueta_dsp_shift.sdc`` hold the block's timing
constraints for the two modes. ``make views`` generates them with
``scripts/block_sdc.py`` from the block's own constraints and the routed clock
tree, and the first lines of each file say so. Neither file sources another
file or reads an environment variable, so you can read it in any STA with the
delivered netlist and SPEF, the block being the top level. In OpenSTA, read
the cell and SRAM Liberty files of one corner first:

.. code-block:: tcl

   read_verilog caqueta_dsp.v
   link_design caqueta_dsp
   read_spef caqueta_dsp.spef
   read_sdc caqueta_dsp_func.sdc

.. list-table::
   :header-rows: 1

   * - constraint
     - ``caqueta_dsp_func.sdc``
     - ``caqueta_dsp_shift.sdc``
   * - ``clk`` period, propagated
     - 1250 ps
     - 10000 ps
   * - clock uncertainty
     - 30 ps setup, 10 ps hold
     - 30 ps setup, 10 ps hold
   * - case analysis on ``scan_en`` and ``test_mode``
     - 0
     - 1
   * - input and output delay of the stream, ready, chain ID and scan ports,
       max and min
     - 625 ps and 0
     - 5000 ps and 0
   * - driving cell and load of every port
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``rst_n``
     - max delay 1250 ps, no hold check
     - max delay 10000 ps, no hold check
   * - derates, early and late
     - 5% on cells and nets, 10% on SRAM arcs
     - 5% on cells and nets, 10% on SRAM arcs

The port delays count from the mean clock arrival at the block's registers,
as the specification's budgets do. Each file gives that arrival as the clock
pin of one register (``-reference_pin``). The sign-off times each corner on
its own and counts from the register nearest that corner's mean, which is a
different register at SS and at FF. The file names the register whose early
and late arrivals lie nearest those of the sign-off's two registers, and its
comment names them, the mean latency at each corner and how far the named
pin lies from them. The arrival at that pin follows the corner and the
early or late analysis, so one file serves every corner. A latency written as
a number would not, because the mean latency is 258 ps at SS and 147 ps at FF
in the release run, and the early and late arrivals at a register lie about
45 ps apart at SS. Times are in ps and
loads in fF, as the files declare with ``set_units``.

In ``caqueta_dsp_shift.sdc``, ``scan_en`` is held at 1 on the loads of its
buffer tree and not on the port. The SE pin of every flip-flop is at 1, and
each gate that reads ``scan_en`` takes the value that the port gives it, but
the SE pins of the 100 clock gates carry no case value. OpenSTA lets no rising
clock edge through an ASAP7 clock gate whose SE or ENA pin is a constant 1. The
constant enables the gate's conditional CLK to GCLK arcs, which carry only the
falling edge, and OpenSTA then disables its unconditional arc. A file that
holds the port gives a clock to only 291 of release 1.0's 7,533 registers and
to none of the six SRAMs in a plain OpenSTA session. The delivered file gives
a clock to all of them at SS and FF, and its mean clock latency is taken over
all 7,533 registers, as in ``func``.

.. list-table::
   :header-rows: 1

   * - ``shift`` figure, plain OpenSTA session
     - ``scan_en`` held at the port
     - delivered file
   * - registers with a clock, SS
     - 291 of 7,533
     - 7,533 of 7,533
   * - SRAMs with a clock, SS
     - 0 of 6
     - 6 of 6
   * - worst setup slack at SS
     - 9187.02 ps, over the clocked registers only
     - 4433.21 ps
   * - worst hold slack at SS
     - 53.17 ps
     - 41.79 ps
   * - worst setup slack at FF
     - not timed
     - 4684.70 ps
   * - worst hold slack at FF
     - not timed
     - 15.06 ps

The delivered figures come from ``make views-sdc block-sdc`` on the release 1.0
netlist and SPEF, and the other column from ``make block-sdc-count-bad``,
which holds ``scan_en`` on the port and fails. On the layout before the END
mend the delivered figures differed from the sign-off's ``shift`` slacks
(``signoff run`` with ``--only slack``) by exactly what the ``func`` file's
figures differed from the sign-off's ``func`` slacks, at most 6.24 ps (setup
at SS), and that comparison was not made again. The clock gates' ENA setup and hold checks, which a
constant SE turns off, are timed in the delivered file. If you merge the file
into a chip SDC, keep its case values on the pins, because a case value of 1
on the block's ``scan_en`` port takes the clock from the gated registers
again.

``make block-sdc`` holds each file to the block's own constraints, as
described in Project sign-off scripts, section Block SDC. It also fails when a
register or SRAM of the netlist gets no clock under either file.

Row check
---------

``make row-check`` reads the hand-off views back as the chip does and builds
the row of four instances from them. The LEF abstract is placed four times,
instance ``k`` at ``k`` times the block width, and at each of the three
abutments all 79 west pins meet their east partners on M4, with no other pin
or obstruction across the shared edge. The GDS has the single top cell
``caqueta_dsp``, and its die-area box is 121.608 x 158.220 um, equal to the
LEF size to the database unit. The scripts are described in Project sign-off
scripts, section Row of four blocks.

The row netlist connects the east pins of each instance to the west pins of
the next and ties the chain IDs as described in The row above. The row's base
ID drives ``chain_id_in`` of the west instance, and each ``chain_id_out``
drives ``chain_id_in`` of the next instance. One clock reaches the four ``clk``
pins at the same time, with the block's period, uncertainty, derate and test
controls of each mode. The late model of each corner is read with
``read_liberty -max`` and the early one with ``-min``. The table gives the
worst slack of each group of boundary paths, setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - path group
     - mode
     - setup at SS
     - hold at FF
   * - stream (``e_data``, ``e_valid``, ``e_sop``)
     - ``func``
     - 518.2
     - 82.3
   * - stream
     - ``shift``
     - 9268.2
     - 82.3
   * - ready (``w_ready`` to ``e_ready``)
     - ``func``
     - 631.0
     - 128.2
   * - ready
     - ``shift``
     - 9381.0
     - 128.2
   * - chain ID
     - ``func``
     - 753.8
     - 94.6
   * - chain ID
     - ``shift``
     - 9503.8
     - 94.6
   * - scan
     - ``func``
     - 810.1
     - 76.7
   * - scan
     - ``shift``
     - 9560.1
     - 76.7

The figures come from ``make -k view-checks`` in the release run with the END
mend (``runs/send_complete.rst``), on the views that ``make views`` wrote from
release 1.0's routed design. The models are written with ``scan_en`` and
``test_mode`` at 0 and have no arcs on them, so the ``shift`` mode differs from
``func`` only in its period, and its hold slacks are those of ``func``.

Skew between the ``clk`` pins of two neighbours comes out of these slacks. An
instance whose clock lags its west neighbour's loses hold slack on the stream,
chain ID and scan paths that it captures, so that lag must stay below 76 ps at
FF. An instance whose clock leads its west neighbour's loses hold slack on the
ready path, which the west neighbour captures, so that lead must stay below
128 ps.

The GDS check fails on the delivered GDS. The six SRAM instances are in place,
but their cells (``fakeram_256x64``, ``fakeram7_128x64`` and
``fakeram7_256x32``) are empty, because the PDK has LEF and Liberty views of
these macros but no layout, so the GDS merge has nothing to put into them. The
GDS cannot serve a DRC or LVS of the row until it holds their layout.

Release 1.2 views
-----------------

Release 1.2 is the 1 GHz speed grade of release 1.1, laid out anew in release
1.1's outline. ``make grade-views`` builds its views from the grade's routed
layout into ``build/grade/views``, with the file names of the table in Hand-off
views, and reads them back with the view checks. The generator and the checks
take the grade's constraints from ``VIEWS_PROJECT_SDC`` and ``ROW_SDC``, whose
defaults are those of releases 1.0 and 1.1.

The footprint does not change. The grade's ``caqueta_dsp.lef`` and
``caqueta_dsp.pins`` are the same files as release 1.1's, byte for byte, with
the 121.608 x 158.220 um outline and the 164 pins (supplies included) in the
same order and shapes, so a row floorplanned with the release 1.1 abstract
takes the grade unchanged. The timing views and the layout behind them do change:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1
     - release 1.2
   * - ``caqueta_dsp_func.sdc``
     - 1250 ps period, 625 ps port budgets, ``rst_n`` bounded by 1250 ps
     - 1000 ps period, 500 ps port budgets, ``rst_n`` bounded by 1000 ps
   * - ``caqueta_dsp_shift.sdc``
     - 10000 ps period, from the shared shift constraints
     - the same constraints, with the reference register and the loads that
       hold ``scan_en`` taken from the grade's netlist and clock tree
   * - late and early Liberty models at SS, TT and FF
     - from the ECO layout
     - from the grade's netlist and SPEF
   * - ``caqueta_dsp.v``, ``caqueta_dsp.spef``, ``caqueta_dsp.gds``
     - the ECO layout
     - the grade's layout, with its spare cells

In the grade's ``caqueta_dsp_func.sdc`` the input delays of ``scan_en`` and
``test_mode`` are 0 rather than a port budget. The file holds both at 0, so
this changes no slack. The port delays count from the mean clock arrival, as
in release 1.1, and the grade's mean latency is 268.1 ps at SS and 152.5 ps at
FF. The 500 ps budgets on the two sides of a boundary add up to the 1.0 ns
period, so any skew between the ``clk`` pins of two neighbours comes out of
that period. The grade's clock insertion delay and skew, its sign-off slacks,
drop and power are not repeated here (see the grade's run record).

The Liberty models of both releases are written under the 1250 ps clock of
the model constraints, because the period changes neither the models nor
their check. Written under a 1000 ps clock from the release 1.1 layout, the six
models were the same byte for byte, every setup slack of the flat design and
of the models moved by exactly 250 ps, and no hold slack moved. The grade's
models agree with its flat timing within 1.3 ps at each corner (limit 10 ps).

The row check times four grade instances at 1 GHz with
``scripts/row_grade_func.sdc``, the row's functional constraints at a 1000 ps
period, and with the shared ``scripts/row_shift.sdc``. The row script fails
unless the row's clock is that of the block SDC of the same mode, so neither
release's row constraints can time the other's views. The table gives the
worst boundary slack in the ``func`` mode, in ps. In ``shift`` each setup
slack is 9000 ps larger and each hold slack is the same.

.. list-table::
   :header-rows: 1

   * - path group
     - setup at SS
     - hold at FF
   * - stream (``e_data``, ``e_valid``, ``e_sop``)
     - 385.4
     - 87.7
   * - ready (``w_ready`` to ``e_ready``)
     - 475.1
     - 141.1
   * - chain ID
     - 529.9
     - 83.6
   * - scan
     - 560.8
     - 80.5

An instance whose clock lags its west neighbour's must therefore stay within
80 ps of it at FF, and one whose clock leads within 141 ps. The bad case of
the row timing keeps its ``e_data`` outputs 700 ps slower, and at 1 GHz it
fails with -289.1 ps on the stream. The abutment check passes, and the GDS
check fails as for release 1.1, because the SRAM cells are empty.

The delivered block SDC files agree with the grade's own constraints within
1 ps in every figure, with the largest difference 0.27 ps (setup at FF, in
``func``).
``make block-sdc`` leaves out a register whose name begins with ``spare_`` only
when it has no clock and a tie cell drives every input, as the clock-tree
script does, so the grade's spare flip-flops count under neither file and
every other register must be clocked. The figures of this section come from
the view checks of ``make grade-views`` on the grade layout (see the grade's
run record for the run).

Spare cells
~~~~~~~~~~~

The grade carries 42 clusters of spare cells for metal-only fixes, 588 cells
in all, each cluster with its own ``TIELOx1`` that ties every input. Outputs
are open, no spare is in a scan chain or on the clock, and every spare is
``dont_touch``. Each name gives its cluster and kind (``spare_c07_nand2_1``),
and the prefix ``spare_`` marks them for the project's scripts. To use one,
cut its input from the cluster's tie net (``spare_cNN_tie0``) and wire it in
metal. A spare flip-flop (``SDFHx1``) needs a clock from the nearest leaf of
the tree and its scan input tied or stitched, because it has no clock and is
in no chain. ``make spare-cells`` wrote this table from the grade's final DEF:

.. include:: ../runs/grade_spares.rst


Release 1.3: broadcast mask
---------------------------

Release 1.3 lets you keep one instance of the row out of broadcast packets,
such as an instance that runs the second standard with lists and
coefficients of its own. Write 1 to ``LINK.BCAST_IGNORE`` in that instance
with a configuration packet addressed to it. From the next header on, the
instance forwards every broadcast packet east unchanged, within the same
three cycles, and applies none of it, whatever its chain field holds.
Addressed packets are applied as before. The rules are in the specification,
section Broadcast mask.

.. list-table::
   :header-rows: 1

   * - index or bit
     - name
     - meaning
     - reset
   * - configuration index 0x03, bit 0
     - ``LINK.BCAST_IGNORE``
     - 1 forwards broadcast packets without applying them. Bits 63:1 are
       reserved.
     - 0
   * - status word, bit 3
     - ``BCAST_IGNORE``
     - the value of ``LINK.BCAST_IGNORE`` (0 in releases 1.0 to 1.2)
     - 0

A broadcast configuration packet writes ``LINK`` only in the instances that
apply it, so no broadcast can release an instance that ignores broadcast
packets. To release it, write 0 to ``LINK`` with a packet addressed to it, or
reset that instance, which clears the bit.

A reset clears the bit, so an instance that was reset applies broadcast
packets again, starting with a broadcast header that reaches it in the first
cycle after the reset. After a reset of an ignoring instance, hold back
broadcast packets until the row has forwarded those already sent, set
``LINK.BCAST_IGNORE`` again by an addressed packet, read status bit 3 as 1,
and only then send broadcast packets. If a broadcast packet reached the
instance in between, send its own lists and configuration again by address.

Index 0x03 was ignored up to release 1.2, and a configuration packet that
runs across it now writes ``LINK``. A packet of sixteen words from index
0x00, for example, writes ``LINK`` with its fourth word, and a broadcast one
with bit 0 set there turns every instance of the row away from broadcast
packets. Give every index that a configuration packet covers the value meant
there, and write the unused indices (0x04 to 0x07 and 0x10 to 0xFF) as zero.

The footprint does not change. Release 1.3 is a metal-only ECO on release
1.2's routed layout, every cell keeps its place, and the outline, the pins,
their shapes and the pin order are those of releases 1.1 and 1.2, so a row
floorplanned with either abstract takes release 1.3 unchanged. ``make
grade-eco-views`` checks that ``caqueta_dsp.lef`` and ``caqueta_dsp.pins`` are
the same files as release 1.2's.

The timing views are new. ``make grade-eco-views`` writes them from the ECO
layout with the file names of the table in Hand-off views: the late and early
Liberty models at SS, TT and FF, a block SDC for each mode, the netlist, the
SPEF and the GDS. The constraints are those of release 1.2, and the view
checks time the row of four instances at 1 GHz. Use the release 1.3 views
for a row of release 1.3 instances, because the ECO rewires nets and adds a
sink to the link's clock. The figures of the view checks will be entered in the run record
``runs/grade_eco.rst``.

Only metal and via layers change. Signals stay on M1 to M7, and the base
layers (wells, fins, gates, diffusion, implants, threshold layers, local
interconnect and V0) are release 1.2's. Before the ECO, the rebuilt release
1.2 is checked against a committed digest of release 1.2 as signed off, so
that its base-layer masks fit. The layer-by-layer comparison of the release
1.2 and release 1.3 GDS in ``make grade-eco-signoff`` finds twelve masks
changed, M2 to M7 and V1 to V6. M1, V7, M8, V8, M9 and every layer below M1
are release 1.2's (``runs/grade_eco.rst``).

The new register is a spare scan flip-flop, stitched into a scan chain between
``u_link.middle_data[63]`` and ``u_link.local_data[31]``. That chain grows from
942 to 943 flip-flops, one more than the longest chains of release 1.2, and
the scan-shift check shifts 2,929 cycles from ``scan_in`` to ``scan_out``
against release 1.2's 2,926. The chains still shift at 100 MHz, with hold met
at FF.

The ECO takes nine cells from two of release 1.2's spare clusters,
``spare_c35`` beside the link's write registers and ``spare_c40`` beside its
router, and a used spare keeps its ``spare_`` name. The ECO writes every
spare it takes, with its role, to ``build/grade-eco/spares_used.txt``. A spare
on that list is a working cell and cannot serve a later fix, which must take
its cells from the 579 spares left (1.05% of the logic cells, in all 42
clusters). ``make spare-cells`` on the ECO layout counts them by kind and
region.

Release 1.4: the 800 MHz low-power part
---------------------------------------

Release 1.4 is the part for rows that run at 800 MHz. It has release 1.3's
function, broadcast packets and ``LINK.BCAST_IGNORE`` included, and is laid
out anew for power, with new masks. Its ports behave as release 1.3's, cycle
for cycle, so a row of release 1.4 instances is driven as a row of release
1.3 instances. Release 1.4 is not built for 1 GHz. Its constraints, Liberty
views and row timing are at 1.25 ns.

The footprint is release 1.1's. The outline, the pins, their shapes and the
pin order are those of releases 1.1 to 1.3, which the sign-off's frozen check
holds against release 1.1's routed DEF, and ``make lp-views`` writes release
1.1's LEF abstract again from its routed design and checks that the two
abstracts and the two pin-order files are the same files. A row floorplanned
with any earlier abstract takes release 1.4 unchanged.

Power
~~~~~

Release 1.4 gates the clock of every register that is not in the link's
input stage, the chain ID registers or the reset pipeline, and six gates
stop the clock tree ahead of the lanes, the control units and the memories
while nothing behind them works (specification, section Clock gating and
idle). Standard-cell power of each release, from its own sign-off report
(``power_mw`` less ``macro_power_mw``, the ``func`` mode, the typical corner,
the whole workload run) and from the idle-power script on the same layout:

.. list-table::
   :header-rows: 1

   * - release
     - clock
     - workload
     - idle window
   * - 1.0
     - 800 MHz
     - 5.241 mW
     - 0.949 mW, 10.3% of full load
   * - 1.1
     - 800 MHz
     - 5.243 mW
     - 0.949 mW, 10.3% of full load
   * - 1.2
     - 1 GHz
     - 6.936 mW
     - 1.255 mW, 10.3% of full load
   * - 1.3
     - 1 GHz
     - 6.937 mW
     - 1.256 mW, 10.3% of full load
   * - 1.4
     - 800 MHz
     - 4.124 mW
     - 0.348 mW, 4.6% of full load
   * - 1.5
     - 800 MHz
     - 3.976 mW
     - 0.296 mW, 4.0% of full load

The SRAMs come on top of each figure, at the specification's estimates (see
Power above), which the 1 GHz releases scale to their clock. In idle release 1.4 still clocks the link's input stage
at the write pointer, its chain ID registers and reset pipeline and the tree
up to the gates, so an idle row of four draws about four times the idle
figure in standard cells. Clock gating adds no cycle of latency at a port:
forwarding stays within three cycles and the FIR within eight cycles an
output.

Timing and power views
~~~~~~~~~~~~~~~~~~~~~~

``make lp-views`` writes the files of the table in Hand-off views into
``build/lp/views`` from release 1.4's routed database and reads them back.
Use them, and not those of release 1.1, for a row of release 1.4 instances:
the netlist, the clock tree and the port timing are new. The block SDC per
mode is release 1.1's, with ``clk`` at 1.25 ns and 625 ps port budgets, and
the view checks time the row of four instances at 800 MHz: the worst
boundary path meets setup by 567.1 ps at SS and hold by 92.3 ps at FF over
the 237 boundary paths of both modes. The delivered SDC's slacks lie
within 0.79 ps of the project's on this layout, against the 1 ps that
``block-sdc`` allows (see Known limits).

From release 1.4 every Liberty model carries the block's power as well as its
timing: the block's leakage at the corner, and an internal energy on ``clk``
equal to the block's dynamic energy a cycle over the workload at the corner's
voltage, from a gate-level simulation of the whole workload on the routed
netlist with its SPEF. Both come from the Liberty views of the cells and of
the SRAM macros as the kit gives them, not from the specification's SRAM
estimates, and the script checks that the report's macro leakage is the sum
of the macros' own figures. At TT release 1.4's model gives 0.811 mW of leakage and 6.677 pJ a cycle (1.084 mW and 5.657 pJ at SS, 0.797 mW and 8.260 pJ at FF). The
views of the earlier releases carry timing only.

Release 1.5: the compact part
-----------------------------

Release 1.5 is release 1.4's part, with its function, ports, timing at
800 MHz and power, in a smaller outline for rows with less room. Its ports
behave as release 1.4's, cycle for cycle, and release 1.4's views describe
its behaviour. Releases 1.0 to 1.4 keep the block's footprint of
121.608 x 158.220 um; only release 1.5 takes the footprint below.

==========================  ==============================================
figure                      release 1.5
==========================  ==============================================
die                         108.756 x 141.480 um (15,386.8 um2), 80% of
                            the block's 19,240.8 um2
core                        106.596 x 139.320 um inside a 1.08 um margin
row pitch                   108.756 um, so a row of four is 435.024 um
                            long against 486.432 um
supply pins                 M9 straps across the die at a 5.330 um pitch
==========================  ==============================================

Every edge keeps release 1.4's pins and their order, and each west pin is
level with its east partner, so the row connects straight across as before.
The positions are new and follow ``flow/compact.pins``, as fractions of the
outline:

==========================================  ========================
pins, south to north on the west and east    height (um)
==========================================  ========================
``scan_in[0]`` to ``scan_in[5]``             7.212, 21.084, 37.644,
                                             52.476, 65.916, 81.084
``chain_id_in``, ``w_ready``, ``w_valid``,   84.828 to 95.868
``w_sop``, ``w_data[0]`` to ``w_data[63]``
``scan_in[6]``, ``scan_in[7]``               97.212, 122.796
==========================================  ========================

On the south edge ``rst_n``, ``scan_en``, ``clk`` and ``test_mode`` sit at
x = 51.660, 52.764, 54.396 and 56.556 um. ``make compact-views`` writes the
files of the table in Hand-off views into ``build/compact/views`` from
release 1.5's routed database and reads them back: the block SDC per mode,
the abstract of the compact outline, row abutment and timing of four
abstracts at 800 MHz, and a check that each edge of the abstract keeps
release 1.4's pin order. Use these views, and not release 1.4's, for a row
of release 1.5 instances. A row floorplanned with an earlier abstract needs
the new one, since the outline and the pin positions change.

Release 1.5's standard cells take 3.976 mW over the workload and
0.296 mW in the idle window, from its release run, with the SRAMs on
top at the specification's estimates.

Known limits
------------

* Each block SDC names one reference register for both corners, while the
  sign-off counts at each corner from a register of its own. The file's port
  slacks therefore differ from those of the block's own constraints by the
  distance between these registers' arrivals, which no single register closes: at
  most 0.94 ps on release 1.5's views and 0.79 ps on release 1.4's, both in
  ``shift`` at SS, and at most 0.51 ps on those of the earlier releases. A later layout can leave no register within the
  1 ps that ``block-sdc`` allows.

* The GDS holds no layout of the SRAMs. The PDK gives their LEF and Liberty
  views only, so their cells are empty and the chip's GDS merge must supply
  them. ``make row-check`` fails on this, and the sign-off's DRC and LVS take
  the SRAMs as black boxes at their LEF pins.
* The SRAM timing views are typical only, so every path through an SRAM in the
  models and the block SDC's slacks is an estimate, with a 10% derate on the
  SRAM arcs.
* The drop and power figures rest on the specification's SRAM power estimates.
* The sign-off's DRC reads 42 of the die's 208 windows in a run, so the rest
  of the die is held only by the router's own check.
* OpenSTA passes no rising clock edge through a clock gate whose SE pin is
  held at 1, so ``caqueta_dsp_shift.sdc`` holds ``scan_en`` on the loads of its
  buffer tree and leaves the SE pins of the 100 clock gates free. A chip SDC
  that holds the block's ``scan_en`` port at 1 leaves 7,242 registers and the
  six SRAMs without a clock in OpenSTA. The file times the clock gates' ENA
  checks, which a constant SE would turn off.
