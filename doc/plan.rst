caqueta_dsp plan
================

caqueta_dsp is a baseband DSP engine with four identical 16-bit lanes. It runs
decoded macro-operations, which steer each lane's multiplier, shifter and two
ALUs through a connection multiplexer, so results chain from unit to unit
without passing through the register bank. A second queue moves blocks of data
between four data banks and the register bank. The block is hardened as one
flat level in ASAP7 at 800 MHz, with a planned size of about 50,000 cells and
six SRAM macros. Four instances abut in a row in the modem.

The macro-operation scheme and its loop counters follow Lee, *Low Power Digital
Signal Processor Architecture for Multiple Standard Wireless Communications*,
1998, Sections 3.2 and 3.3. The split data-management stream and the
block-transfer shapes follow Sections 4.1, 4.2.2 and 5.1 of the same document.
Its instruction encoding is not used. The formats and rules of this design are
in ``doc/specification.rst``, and the ports in ``doc/interface.rst``.

Targets
-------

The targets are those of the block implementation specification, section
Targets, and none of them is relaxed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - target
   * - core clock
     - 800 MHz (1.25 ns) at SS, 0.63 V, 100 C, with 5% OCV. Hold is also met
       at FF. Uncertainty is 30 ps for setup and 10 ps for hold.
   * - scan shift
     - 100 MHz (10 ns)
   * - port delays
     - 625 ps outside the block on every stream, ready and chain ID port
   * - forwarded packet
     - at most 3 cycles from the west edge to the east edge when the east link
       is free
   * - 16-tap symmetric FIR
     - one output every 8 cycles in each lane, bit-exact to the model
   * - clock tree at SS
     - insertion delay at most 350 ps, skew within 80 ps
   * - threshold voltage mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - outline
     - a rectangle 1.3 times as tall as wide, frozen with the RTL
   * - starting utilization
     - 54%
   * - routing layers
     - signals on M1 to M7, M8 and M9 for power only
   * - static IR drop
     - at most 3% per rail
   * - idle power
     - standard-cell power at most 15% of full load, with the clock running,
       both queues empty and the link quiet
   * - timing models
     - Liberty at SS, TT and FF, with port timing within 10 ps of the flat
       extracted timing

Data flow
---------

Samples enter on the west stream as packets, and the link unit writes them into
the four data banks. The transfer queue moves blocks of words from the banks
into the register bank. The macro-operation queue runs the lanes on the
register bank, and the lanes write their rounded results back into it. The
transfer queue then stores the results into the banks and sends them east as
result packets. Packets addressed to other instances pass from the west edge to
the east edge through the link's three-stage forward path.

A bank word holds one time step of four lanes, with lane ``l`` in bits
``[16l+15:16l]``. Loading one word fills the same register-bank entry in every
lane, so each transfer and each macro-operation acts on all lanes at once.
Word address bits ``[1:0]`` select the bank, so four consecutive time steps lie
in four different banks. Because a word holds four lanes, the architecture
allows three or four lanes. The lane count is 4.

The two queues synchronize at file swaps, following the rules in the
specification, section The file handshake. ``make model`` runs two protocol
models of those rules, one of the messages between the queues and one of the
macro-operation pipeline cycle by cycle.

For the 16-tap symmetric FIR, each lane runs one multiply-accumulate a cycle
and gives one output every eight cycles. In 32 cycles (four outputs of each
lane) the banks see 16 accesses out of 128 slots: the link writes four time
steps, the transfer queue loads one half file and stores one half file, and one
result packet of four words is read.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 20

   * - module
     - instances
     - function
     - cell budget
   * - ``caq_regbank``
     - 4
     - four files of eight 16-bit entries, operand read ports, result write
       port, four transfer read and four transfer write paths
     - 4 x 5,500
   * - ``caq_lane``
     - 4
     - connection multiplexer, 17 x 16 multiplier in two stages, 40-bit
       shifter, two 40-bit ALUs, eight parameter registers, store stage with
       rounding and saturation
     - 4 x 4,500
   * - ``caq_channel``, ``caq_xbar``
     - 12, 1
     - eight load and four store channel engines, the crossbar and one
       arbiter for each bank
     - 4,500
   * - ``caq_link``
     - 1
     - west input stage with skid buffer, packet router, forward path, east
       merge and output buffer, sample writer, configuration decoder, chain ID
       register
     - 2,500
   * - ``caq_mop_queue``, ``caq_xfer_queue``, ``caq_csr``
     - 1 each
     - list fetch and decode, the four macro-operation registers, transfer
       dispatch, control and status registers
     - 3,000
   * - ``caq_sram_*``
     - 6
     - SRAM wrappers
     - macros
   * - ``caq_clock_gate``, ``caq_sync``
     - many, 1
     - clock gate and reset synchronizer wrappers
     - in the units above

The budgets add up to 50,000 cells. The first synthesis of the full RTL gave
46,727 cells (each lane with its register bank about 8,690, the link 2,118,
the macro-operation queue 2,506, the crossbar 1,351, the result reader 1,111,
the transfer queue 811, the CSR 636 and the twelve channels about 100 each),
and the frozen RTL gives 46,987. That is close to the plan at four lanes, so
``LANES`` stays 4. The lanes come out larger and the queues smaller than
budgeted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - data banks
   * - ``u_mop_list``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - macro-operation list
   * - ``u_xfer_list``
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - transfer list

The six macros take 4 x 16.72 x 42.00 + 16.72 x 21.60 + 8.36 x 42.00 =
2,808.96 + 361.15 + 351.12 = 3,521.2 um2. All pins of these macros lie on the
left edge in M4 in the R0 orientation, so a mirrored copy (MY) has its pins on
the right.

The macros have typical Liberty views only. Their arcs are derated by 10% at
sign-off, twice the standard-cell derate, and any timing figure through them
is an estimate. Read data comes about 218 ps after the clock in the typical
view (240 ps with the derate, also an estimate), so each bank read is
registered in the crossbar before it is distributed to the lanes. While
``scan_en`` is 1 the chip and write enables of all SRAMs are held low, so
shifting leaves the memories unchanged.

Budgets
-------

Chaining path
~~~~~~~~~~~~~

An ALU result is registered at the unit output, passes the connection
multiplexer and reaches either ALU's input in the next cycle. The logic
available between the two registers at SS, with the 30 ps setup uncertainty
and the 5% late derate, is

.. code-block:: none

   (1.25 - 0.03 - setup - clock-to-output) / 1.05

The kit's LVT scan flip-flop at SS takes about 25 ps of setup and about 55 ps
from clock to output at a light load, which leaves (1.25 - 0.03 - 0.08) / 1.05
= 1.09 ns of logic. That holds a six-source multiplexer and a 40-bit ALU of
about 0.6 ns. The routed block meets it, with the worst setup slack on the
lanes' multiplier and chaining paths. Rounding sits in the store
stage after the units, so it never enters the chaining path.

Ports
~~~~~

Each side of an abutted boundary has 625 ps of the period, measured from the
mean clock arrival at the registers. Inside the block an input path has
625 ps less 30 ps of uncertainty and about 25 ps of setup, about 570 ps, which
the 5% derate turns into about 540 ps of cell and wire delay. An input meets a
register through at most a buffer, with two exceptions. ``e_ready`` drives a
buffer tree and a 2:1 multiplexer on the 67 east output flip-flops, about
150 ps. The east merge compares the chain ID field of a header at the west pins
with the block's ID, a 4-bit comparison, and from release 1.1 also reads the
type field and bit 55 to find broadcast packets. Each output comes straight from a
register, so an output path has 595 ps for the clock-to-output delay and the
wire to the pin.

Clock tree
~~~~~~~~~~

The insertion delay at SS is budgeted as 150 ps for the trunk, 40 ps for the
clock gate and 120 ps for the leaf tree, 310 ps against the 350 ps limit, which
leaves 40 ps of margin.

Idle power
~~~~~~~~~~

In idle only the clock trunk up to the gates, the link's input and output
stages, the chain ID register and the reset pipeline are clocked, about 230
flip-flops. The FIR workload clocks about 2,500 flip-flops and switches the
datapath. The idle flip-flops alone draw about 9% (230 / 2,500) of the
full-load flip-flop clock power. The rest of the 15% must cover leakage, which
is the same in both states, and the shared clock trunk. SLVT cells cost most of
the leakage, so they are kept to the paths that need them. Both flip-flop
counts are the plan's estimates, and the margin is known only from the first
power analysis of the placed design with the workload's activity.

Floorplan
---------

The outline is a rectangle whose height ``H`` is 1.3 times its width ``W``. At
54% starting utilization it follows from the cell area ``A_cells`` and the
macro area of 3,521.2 um2:

.. code-block:: none

   A_core = (A_cells + 3521.2) / 0.54
   W      = sqrt(A_core / 1.3)
   H      = 1.3 * W

The frozen RTL synthesizes to 6,537 um2 of cells, which gives a core of
18,641 um2 and, with a 1.08 um margin, a die of 121.608 x 158.220 um
(53.96% starting utilization, aspect 1.3011). The outline is frozen with the
RTL, so pin heights and scan bands are given as fractions of it.

.. code-block:: none

    north
   +-------------------------------------------------------------+
   |   | bank0 MY |chan| bank1 R0 | bank2 MY |chan| bank3 R0 |   |
   |   +-----------------------------------------------------+   |
   | W   crossbar band: arbiters, channels, transfer queue     E |
   |     and the link forward path                               |
   |    +------------+------------+------------+------------+    |
   |    |   lane 0   |   lane 1   |   lane 2   |   lane 3   |    |
   |    |  regbank   |  regbank   |  regbank   |  regbank   |    |
   |    |  compute   |  compute   |  compute   |  compute   |    |
   |    +------------+------------+------------+------------+    |
   | xfer_list MY | queues, CSR, reset, clock root | mop_list R0 |
   +-------------- clk  rst_n  scan_en  test_mode ---------------+
    south

The banks form a row on the north edge as two mirrored pairs, bank0 (MY) with
bank1 (R0) and bank2 (MY) with bank3 (R0), so the pins of each pair face a
crossbar channel between them. Each bank has 139 signal pins, so a channel
carries 278 signals south. With half of the vertical tracks of M3, M5 and M7
usable (64 tracks per um in all), a channel about 9 um wide takes them.

The crossbar band under the bank row holds the arbiters, the channel engines
and the transfer queue, and the link's forward path runs along it from the west
to the east edge. Bank bits ``[16l+15:16l]`` go only to lane ``l``, but each
bank's pins leave at one channel, so the two lanes on the far side of the die
are half a die away. About half of the 512 bank data wires (256) therefore
cross half the die in this band, next to the 67 wires of the forward path.
With half of the M4 and M6 tracks usable (36 tracks per um in all) those wires
need a band about 18 um tall.

The four lanes sit side by side under the band, each with its register bank
next to its compute units. The list SRAMs sit in the south corners with their
pins facing the queues in the middle, the transfer list mirrored (MY) in the
south-west and the macro-operation list (R0) in the south-east.

The placer gets the macros, the pins and the keep-outs but no fences, so the
logic lands where timing puts it. In the routed layout (the picture in the
README, coloured by unit) each lane forms two clusters, its register bank
toward the bank row and its compute units further south, and the lanes
interleave rather than stand side by side. The crossbar and channels lie under
and between the banks as planned, and the queues lie in the south half near
their list SRAMs.

The stream, ready and chain ID pins sit in the upper middle of the west and
east edges, level with the crossbar band, and each west pin is at the same
height as its east partner. The eight scan chains run west to east in
horizontal bands that hold equal numbers of flip-flops, and ``scan_in[k]`` and
``scan_out[k]`` sit at the height of band ``k``. The bank row holds few
flip-flops, so its band is taller. ``clk`` enters at the middle of the south
edge, next to ``rst_n``, ``scan_en`` and ``test_mode``.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
followpins on the standard-cell rows, M5 and M6 straps, and M8 and M9 straps.
The block's supply pins are its M9 straps. Each SRAM's M4 supply pins join the
grid through a macro grid over the macro: M5 straps at a 2.16 um pitch, joined
to the M6 straps and, through via stacks, to the M8 straps that cross the
macro. The core grid's M5 stops at the macro's halo, so those stacks are the
only short path from the upper straps into an SRAM.

The block is hardened as a single level, so the whole static drop limit of 3%
per rail belongs to it. The drop analysis takes the SRAM power as the
specification's estimates: 3 mW for each 256x64 and 128x64 and 2 mW for the
256x32, 17 mW in all. The standard-cell power comes from the workload's
activity.

Clocking
--------

There is one clock, ``clk``, shared with the neighbouring instances. Its period
is 1.25 ns in the ``func`` mode and 10 ns in the ``shift`` mode, where
``scan_en`` and ``test_mode`` are 1.

Clock gates are ``caq_clock_gate`` instances at the root of each gated group:
each lane, the half files of each lane's register bank, each channel, the
crossbar pipeline, the queues and the CSR. Their test enable is ``scan_en``.
Each unit's reset is ORed into its gate enables, so all registers see the
synchronous reset. The link's input and output stages, the chain ID register
and the reset pipeline are not gated, so the link stays ready to forward
packets in idle. The SRAM clock pins and these ungated registers are balanced
with the gated branches.

``rst_n`` is synchronized by ``caq_sync`` and pipelined to each unit. A
flip-flop that has a reset is reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. While ``test_mode`` is 1 the synchronizer is bypassed.

Speed grade: 1 GHz
------------------

Release 1.2 is the function of release 1.1 (broadcast packets) closed at a
1.0 ns clock for the modem's faster bin. It keeps release 1.1's outline, ports,
pin shapes and pin order, so that four instances abut in the same row, and it
is laid out anew: new placement, clock tree and routing, with spare cells for
later metal-only fixes. Releases 1.0 and 1.1 stay as they are.

The grade is built from its own copy of the release 1.1 tree
(``build/grade/tree``), which takes ``eco/01_link_rtl.patch`` and
``eco/02_bench.patch`` by name and then any patch of ``grade/``. Its copied
description gives ``clk`` a period and target of 1.0 ns, so that the
testbench, the power analysis and the idle-power script run at the grade's
clock. The drop analysis takes the SRAM power estimates scaled with the
clock, 3.75 mW for each 256x64 and 128x64 and 2.5 mW for the 256x32,
21.25 mW in all. The grade's own files are:

================================  ==============================================
File                              Contents
================================  ==============================================
``constraints/grade_func.sdc``    functional mode at 1.0 ns, 500 ps port budgets
``constraints/shift.sdc``         shift mode, shared, because shift runs at
                                  100 MHz in both speeds
``flow/grade.mk``                 flow settings, on top of ``flow/config.mk``
``flow/fences.tcl``               lane regions
``flow/spares.tcl``               spare-cell clusters
``signoff/caqueta_dsp_1g.toml``   sign-off configuration, level
                                  ``caqueta_dsp_1g``
================================  ==============================================

Synthesis estimate
~~~~~~~~~~~~~~~~~~

Synthesis of the grade tree against ``grade_func.sdc`` gives the following.
The first attempt timed ``scan_en`` and ``test_mode`` at 500 ps like the
stream ports, as the 800 MHz SDC does. Their paths into the transfer queue
then missed by 344 ps, and synthesis relaxed the whole clock to that
miss. In sign-off these inputs are constants in ``func`` and switch only at
the shift clock, so the grade's SDC times them from the clock edge with the
whole period.

==========================  ======================  ==========================
Figure                      release 1.0             grade
==========================  ======================  ==========================
cells                       46,826                  47,758
registers                   7,531                   7,532
cell area                   6,444 um2               6,526 um2
SLVT cells                  2.6%                    5.2%
estimated miss              34 ps at 1.25 ns        163 ps at 1.0 ns
worst path of the estimate  a lane's multiplier     ``w_data[63]`` to the
                                                    link's status counter
==========================  ======================  ==========================

The cell area grows by 1.3%, so the grade's starting utilization in the kept
outline is (6,526 + 3,521) / 18,641 = 53.9%, and 54.3% after the scan swap.

Timing budget
~~~~~~~~~~~~~

At SS the kit's SLVT cells take 0.62 to 0.70 of the RVT delay at the same
footprint (``FAx1``, ``AO22x1`` and ``NAND2x1`` at a mid-range load), and LVT
cells about 0.8. Release 1.0 and 1.1 used 3.3% SLVT, so threshold is the
first tool for the grade. The budgets follow the 800 MHz ones with a 1.0 ns
period.

=============  ========  ====================================  =============================================
Path           budget    800 MHz layout and grade estimate     plan
=============  ========  ====================================  =============================================
chaining       0.85 ns   0.95 ns of logic on the worst path,   SLVT on the multiplier's adders and the
                         ``mul_b_sel[2]`` to                   connection multiplexers, by repair's threshold
                         ``mul_high_q[16]``, RVT full adders   swap; each lane in one region, so that operand
                         and an ``OA332``, launch 46 ps after  wires stay short; a tree that does not launch
                         capture                               the worst paths late
header decode  420 ps    522 ps from the ``w_data`` pin to     SLVT on the decode cone; the link is left
                         the east merge (``u_link.e_sop``) in  unfenced, so that timing-driven placement keeps
                         release 1.1, with 22 ps of port wire  it at the west pins; hold buffers kept off the
                         and 81 ps of hold buffers; 615 ps at  branch; an RTL patch only if a report shows
                         ideal wires to the status request     the path short after that
                         flags in the grade's synthesis, 14
                         levels of RVT and LVT
``e_ready``    420 ps    buffer tree and a 2:1 multiplexer on  buffer tree sized by repair; the output stage
                         the 67 east output flip-flops, about  may sit anywhere between the west decode and
                         150 ps                                the east pins, because a buffered 120 um wire
                                                               costs about 80 ps
outputs        470 ps    straight from registers               clock-to-output and wire, no action
=============  ========  ====================================  =============================================

The chaining path is
``(1.00 - 0.03 - setup - clock-to-output) / 1.05``. The flip-flops are the
scan swap's ``SDFHx1_ASAP7_75t_R``, whose threshold repair does not change,
with about 20 ps of setup and 90 ps from clock to output at SS, which leaves
about 0.82 ns. The 800 MHz worst path holds about 0.95 ns on the same terms,
16% over, which SLVT on most of its cells recovers. A clock gate's enable has
less, because the gate is clocked up to 190 ps before its registers, about
(1.00 - 0.03 - 0.17 - 0.11) / 1.05 = 0.66 ns. The input budget is 500 ps less 30 ps of uncertainty and about
25 ps of setup, divided by the 1.05 derate. Repair aims at 20 ps of setup
slack at every stage (``SETUP_SLACK_MARGIN``), because release 1.0 reached its
margin only by stopping at the first positive slack.

Thresholds
~~~~~~~~~~

SLVT is open to synthesis and to every repair step, and the count of SLVT
cells against all cells is taken at synthesis, placement, clock tree, global
route, the ECO stage and the final layout, against the 35% limit. The lanes'
chaining logic is about 1,500 cells a lane, so even if all of it takes SLVT
the share stays near 15%. At TT an SLVT cell leaks about 100 times an RVT
cell (about 10 nW for a ``NAND2x1``), so 1,000 SLVT cells add about 10 uW to
both the idle and the full-load power. The idle budget of 15% then holds
with a wide margin, since release 1.1 measured 9.8% and its full-load power
grows with the clock.

Floorplan
~~~~~~~~~

The macros keep release 1.1's positions, because the bank row with its two
pin channels and the list SRAMs in the south corners already follow the data
flow. Each lane gets a region, a strip a quarter of the core wide between the
crossbar band and the queue band (21.87 to 100.98 um in die coordinates,
29.86 um wide). A lane's register bank and compute units
share the strip, under the bank channel that serves that half of the die.
Release 1.0 placed about 1,240 um2 of cells in each lane, which fills a strip
of 2,362 um2 to about 55% (59% in lane 0, whose strip the transfer list SRAM
enters). The regions steer global placement only and are released after
it. The placer keeps every cell outside a region's group out of the region,
clock and repair buffers included, and with the regions kept through the
clock tree no clock buffer was placed in a strip and the tree's skew rose to
134 ps. Released, the lanes stay in their strips through legalization and
repair, and the buffers land among their loads. The link, the
crossbar and channels, the queues and the CSR are not fenced. Timing-driven
placement draws the link to the stream pins, the crossbar to the bank
channels and the queues to the list SRAMs, and a fence around them would
only push repair buffers out of their way.

The floorplan is judged at placement and global route by the wire length of
the chaining nets (the nets inside each lane), the worst paths, the
congestion map and the picture, against the same figures of release 1.0.

Clock tree
~~~~~~~~~~

The tree keeps the 800 MHz settings, BUFx6f to BUFx16f cells on M4 to M7
with a skew bound of 50 ps, against the specification's 350 ps of insertion
and 80 ps of skew. The launch and capture arrivals of the 20 worst setup
paths are reported after the tree. Where the worst paths launch later than
they capture, as on release 1.0's worst path (280 ps against 234 ps), the
tree is evened out with skew spent on the data paths, within the 80 ps
limit, and never against a worst path without a reason in the run record.

Spare cells
~~~~~~~~~~~

Spare cells are placed as clusters on an even grid over the core, about 1%
of the logic cells. A cluster holds two each of ``INVx2``, ``BUFx2``,
``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, one each of ``AOI21x1``, ``OAI21x1``,
``XOR2x1`` and ``AO22x1`` (the kit has no 2:1 multiplexer cell, and an
``AO22`` with a spare inverter serves), and a ``TIELOx1`` that ties every
input. Outputs stay open. Every name starts with ``spare_``, the clusters
are added after the scan chains are stitched, so that no chain takes them,
and no spare is clocked. The scan-shift and clock-tree scripts skip a cell
only if it has the prefix and every input is tied, and print the count.
``scripts/spare_cells.py`` counts the spares by kind and region on the final
layout.

Metal-only ECO: broadcast mask (release 1.3)
--------------------------------------------

The modem runs the instances of a row on two standards at once, so one
instance often holds other lists and coefficients than its neighbours, and
every broadcast packet of release 1.1 overwrites them. Release 1.3 gives each
instance a bit, ``LINK.BCAST_IGNORE`` at configuration index 0x03, that makes
it pass broadcast packets east without applying them. A broadcast header is
applied only while the bit is 0 and is always forwarded within the three-cycle
bound, a write of ``LINK`` counts from the next header, and status bit 3 shows
the bit. The rules are in the specification, sections Broadcast packets,
Broadcast mask, Status word and Control registers.

Release 1.2's masks are taken as made, so release 1.3 is a metal-only ECO on
release 1.2's routed layout. Every cell, fill included, keeps its master,
place and orientation, and the change is new wiring to the spare cells that
release 1.2 holds (42 clusters, 588 cells). Releases 1.0, 1.1 and 1.2 stay as
they are and keep building with their figures.

Method
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - part
     - method
   * - RTL
     - ``eco/release_1.3_rtl.patch`` on the release 1.2 tree, which takes
       ``eco/01_link_rtl.patch`` and ``eco/02_bench.patch`` by name and gives
       ``clk`` 1.0 ns. In ``caq_link``, ``link_write`` decodes a configuration
       write of index 0x03, ``bcast_ignore_next`` is the register's next
       value, and ``bcast_ignore`` is a register on the link's gated clock
       ``core_clk`` with the link's synchronous reset. On a header
       ``packet_kind`` loads ``head_kind`` only when ``head_apply`` is 1, and
       ``packet_broadcast`` still loads ``head_broadcast``, so an ignored
       broadcast is forwarded. ``eco/release_1.3_bench.patch`` adds the mask
       cases in a bench file of their own. The locked bench and its cases are
       unchanged and must still pass.
   * - cells
     - Spare cells only, from two clusters of the link: the index decode and
       the hold multiplexer from the cluster beside the link's write
       registers, and the register, its reset gate, the select and the status
       bit from the cluster beside the router, whose reset and clock leaf the
       register takes. The register is a spare ``SDFHx1`` with a synchronous
       reset and a hold multiplexer built from spare gates, because no spare
       is a clock gate.
       The index decode taps the net that already decodes a write of indices
       0x00 to 0x03. Status bit 3 takes two gates, an OAI21 and an inverter in
       front of the merge's bit 3, because synthesis folded the bit's constant
       zero into the merge and left no net that carries the status word alone.
   * - apply select
     - "Broadcast and not ignoring, or not broadcast and a chain match", fed
       by the hold multiplexer's output, so a header taken right behind the
       write sees the new value. It acts only on the load of the packet kind.
       The broadcast net, which also drives forwarding, and the header decode
       from the pins are not touched. The nets and their fanouts are listed
       from the release 1.2 netlist before any is cut.
   * - clock
     - A leaf of the link's own gated clock. ``u_link.u_core_gate.u_icg``
       drives ``u_link._0467_`` and its leaves
       ``clknet_leaf_N_u_link__0467_``, and its enable holds the configuration
       write strobe and the link's reset. The CSR's gates open only for their
       own indices or in reset, so a CSR leaf would never clock a write of
       0x03.
   * - scan
     - The new flip-flop is stitched in metal into the nearest chain, which
       grows by one. The chains still shift at 100 MHz with hold met at FF.
   * - spares used
     - The ECO script writes each spare it takes, with its role, to
       ``build/grade-eco/spares_used.txt``. The scan-shift, clock-tree and
       spare-cell scripts treat a listed spare as a working cell and every
       other spare as in release 1.2. The spare count reports the cells used
       and left and holds its floor on those left. A used spare keeps its
       name, because a rename counts as a cell removed and a cell added.
   * - stage
     - ``eco/broadcast_mask.tcl`` on release 1.2's routed database, followed
       only by the final report and the GDS. It rewires spares, routes the
       nets it touched and leaves fill alone. The timing ECO stage of releases
       1.0 to 1.2 is not run, because it adds, resizes and swaps cells, and a
       threshold swap changes an implant layer. A hold or slew miss takes
       spare buffers.
   * - base as made
     - Release 1.2 as signed off has a committed digest
       (``scripts/layout_digest.py``, ``runs/release_1.2_digest.*``) with each
       cell's name, master, place and orientation, fill included, and a
       geometric digest of each base layer of the GDS. The rebuilt release
       1.2 is compared with it before the ECO. A failing case rebuilds release
       1.2's fill step with one flow setting changed. GDS files are compared
       by geometry, layer by layer (``scripts/gds_compare.py``), because two
       GDS written from identical DEFs can differ in bytes.
   * - timing
     - 1 GHz at SS with the locked limits of ``caqueta_dsp_1g``, hold at FF,
       in the ``func`` and ``shift`` modes.
   * - layers
     - Signals on M1 to M7. The layers below M1 (wells, fins, gates,
       diffusion, implants, threshold layers, local interconnect and V0) are
       the base layers and must not change.

The release's own files are:

===================================  ==========================================
File                                 Contents
===================================  ==========================================
``eco/release_1.3_rtl.patch``        ``LINK`` register and apply select
``eco/release_1.3_bench.patch``      mask bench and its cases
``eco/broadcast_mask.tcl``           the ECO on release 1.2's routed database
``scripts/layout_digest.py``         digest of a layout, and its committed
                                     copy ``runs/release_1.2_digest.*``
``scripts/gds_compare.py``           layer-by-layer comparison of two GDS
``signoff/caqueta_dsp_1g_eco.toml``  sign-off configuration, level
                                     ``caqueta_dsp_1g-eco``
===================================  ==========================================

``make grade-eco`` builds release 1.2, compares it with its digest, and runs
the ECO, the final report and the GDS in ``build/grade-eco``. ``make
grade-eco-signoff`` runs the whole sign-off and then the project's scripts on
the ECO layout: reset-x, scan-shift, clock-tree, slvt-share, outline on
release 1.1's floorplan report, idle-power, liberty-models, spare-cells and
the GDS comparison. ``make grade-eco-views`` writes the views, checks that the
LEF and pin file are those of release 1.2, writes Liberty at three corners
and an SDC for each mode with the netlist and SPEF, reads them back and times
the row at 1 GHz.

Sign-off
~~~~~~~~

``signoff/caqueta_dsp_1g_eco.toml`` (level ``caqueta_dsp_1g-eco``) includes
the locked ``signoff/caqueta_dsp_1g.limits.toml`` unchanged. Its synthesis
file is the resynthesized release 1.3 RTL, so the equivalence check compares
the ECO netlist with it, and the mask bench runs beside the locked bench. Its
``[frozen]`` table starts from release 1.2's routed DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. The goals
hold the ECO to wiring:

=====================================================  =========
goal                                                   at most
=====================================================  =========
``cells_added``, ``cells_removed``, ``cells_resized``  0 each
``cells_moved``                                        0
``nets_rerouted``                                      1,102
=====================================================  =========

Release 1.2's routed DEF from ``make grade`` holds 55,146 signal nets, clock
nets not counted. Two percent of them is 1,102.9, so the bound is 1,102, the
same share that release 1.1's ECO had.

Budget
~~~~~~

The new select replaces an OR2 with an AO22 on the path from the link's input
stage registers to its packet-kind registers, a path between registers inside
the link. The hold multiplexer's output also feeds the select, so the path
from the configuration write registers passes the index decode, the
multiplexer, about 60 um of wire to the router, the select and the packet
kind's load. The header decode from the pins, release 1.2's longest input
path, is not touched. Release 1.2's run record gives only the worst path of
the layout, which meets by 43.5 ps in the flow's final report
(``runs/grade.rst``), and hold at +15.1 ps at FF. The new scan link is the
hold risk, because a link between two clock branches takes their skew, so
the register takes a chain link whose two ends hang on its own clock leaf.
The ECO's own figures are in ``runs/grade_eco.rst``.

Low-power part: 800 MHz (release 1.4)
-------------------------------------

Most handsets run the row at 800 MHz, and the modem's power budget charges
the engine for what its standard cells burn on the workload. Release 1.4 is
the 800 MHz part with release 1.3's function, laid out anew for power in
release 1.1's outline, with its ports, pin shapes and pin order, so that it
drops into the same row. It is a new base with new masks. Releases 1.0 to 1.3
stay as they are and keep building.

The tree takes release 1.1's two patches and release 1.3's two patches by
name, then ``eco/release_1.4_rtl.patch`` and ``eco/release_1.4_bench.patch``,
and its copied description gives ``clk`` 1.25 ns. The RTL patch changes no
port behaviour, cycle for cycle, and the locked bench and cases and the bench
patches of releases 1.1 and 1.3 pass on it unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The baseline is release 1.1's sign-off run at 800 MHz (``caqueta_dsp-eco``),
whose power run uses the ``func`` mode, the typical corner and the whole
workload of 1,679 cycles, the same terms as release 1.4's limits. Its
standard cells take 5.160 mW, the sign-off's ``power_mw`` less
``macro_power_mw``. The breakdown by group, unit and clock gate, and the same
for release 1.3 at 1 GHz, are in ``runs/lp_baseline.rst``.

* The clock network takes 1.203 mW, of which the root tree from ``clk`` to
  the 100 gates and the 289 ungated flip-flops takes 0.543 mW. In the idle
  window it still runs, and it is two thirds of the 0.895 mW that the
  standard cells take there.
* The flip-flops take 2.062 mW, mostly the internal power of their clock
  pins. The link's east output stage (131 flip-flops) is clocked in every
  cycle and loads only when a word leaves, and each lane's gate is open in
  about half the cycles, where its shifter and store stage load in few of
  them. The transfer queue's and the result reader's buffers sit behind one
  gate each that opens for every word of any entry.
* Combinational logic takes 1.896 mW, 1.09 mW of it in the lanes'
  multipliers and ALUs, which the workload keeps busy, and 0.38 mW in
  top-level repair and hold buffers.
* Leakage is 0.033 mW at the typical corner, so thresholds buy little power
  and are chosen for timing.

Budget
~~~~~~

The target is 4.15 mW over the workload and 0.45 mW in the idle window. The
budget takes the saving from the clock network and the flip-flops, where the
workload leaves registers clocked without a new value, and leaves the lanes'
arithmetic as it is.

===========================  ===========  ============  ==========================================
unit                         release 1.1  release 1.4   lever
===========================  ===========  ============  ==========================================
lanes, datapath              2.140        1.90          shifter, store stage and chained selects
                                                        on gates of their own
lanes, register banks        0.266        0.26          none, already gated by half file
link                         0.480        0.22          gated east stage, west entries and data
                                                        registers
crossbar                     0.176        0.10          read registers load only on a granted read
macro-operation queue        0.170        0.14          setup and write registers gated apart
transfer queue               0.125        0.05          one gate for each buffer entry
result reader                0.085        0.04          one gate for each buffer entry
control registers, channels  0.092        0.09          none
and wrappers, reset
clock tree, root             0.543        0.30          branch-root gates stop the trunk in idle
clock tree, gated branches   0.618        0.55          fewer registers behind open gates
top-level buffers            0.381        0.33          no setup margin, smaller hold margin
top-level logic              0.084        0.08          none
total                        5.160        4.06
===========================  ===========  ============  ==========================================

By group that is about 0.95 mW for the clock network, 1.40 mW for the
flip-flops and 1.71 mW for combinational logic. In idle only the link's input
stage, its chain ID registers, the reset pipeline and the tree that feeds them
may be clocked. The budget there is 0.25 mW for the clock network, 0.12 mW
for those flip-flops and 0.05 mW for logic, 0.42 mW in all.

Gates
~~~~~

Every gate is a ``caq_clock_gate`` whose enable comes from registered state,
never from a port or from the header decode at the west pins, which already
fills the input budget. A packet that arrives at the ungated input stage sets
``head_valid`` one edge later, which opens the link's gates behind it, so
forwarding keeps its three cycles.

* The link's east stage opens on its valid flags, the middle and local valid
  flags, the status and send states, the reset and the cycle after a reset.
  Each west entry opens on ``w_ready`` and its write pointer. The packet
  counters, the write registers, the sample count, the middle stage, each
  local entry and the send length get gates that open only when they load.
* Six branch-root gates, one for each lane with its register bank, one for
  the control units (control registers and both queues with the result
  reader) and one for the memories (crossbar, SRAM wrappers and channels),
  take their enable from the OR of the ``clock_demand`` outputs of the units
  behind them, each the OR of that unit's gate enables. A nested gate's latch
  is transparent while its clock is low, so the root must be open in every
  cycle in which a gate behind it is.
* The lanes' shifter, store stage and chained selects, the crossbar's sample
  and read registers, the queue's setup and write registers and the buffer
  entries of the transfer queue and the result reader get gates narrower
  than their unit's.

A register that now holds where it loaded before has a checker in the bench
patch that holds it to a shadow with release 1.3's load rule, or shows that
the held value is not read. The power-intent bench counts the edges through
each new gate on the workload against bounds from the reference model.

Clock tree
~~~~~~~~~~

With two gate levels the insertion budget is 110 ps for the trunk, 90 ps for
the two gates with their first buffers and 110 ps for the leaf tree, about
310 ps against the 350 ps limit. The ungated link branch is balanced with the
gated ones within the 80 ps skew limit. The tree takes release 1.1's cells
with BUFx2 and BUFx4f added, so that the chains which delay the link's shallow
branches to the lanes' deeper ones use small cells, and aims at 70 ps of skew,
the room that the builder asks for beside its routing reserve, so that it adds
no balancing buffers that the limit does not need.
The clock gates take the low-threshold cell of the same size before the tree
is built, because the regular-threshold gate took about 50 ps at SS in each
level of the first trees. The simulation models of the project's scripts
hold both gate cells (``tests/icg_cell.sv``).

Cells and placement
~~~~~~~~~~~~~~~~~~~

Regular threshold comes first, so it gives the flip-flops, taps and fill,
and repair takes low or super-low threshold cells only where a path needs
them. The tie cells are synthesis's. Repair aims at zero setup slack, as in
release 1.1, because a 10 ps margin upsized 800 flip-flops after the tree,
and hold is repaired with a 3 ps margin beyond the constraints' 10 ps
uncertainty, against 15 ps in the other releases, so that fewer hold buffers
are added. Each lane takes a strip as in release 1.2, and 1.2% of the logic
cells are added as spare clusters after the scan chains are stitched.

A scan input shares the net of the functional output that feeds it, so every
wire and hold buffer of a scan link switches with that output on the
workload. A link between flip-flops on two clock gates takes the skew between
the gates' branches, and in the first layouts most of the hold buffers sat on
such links. Each scan band is therefore chained by columns of 15 um, each
time to the nearest flip-flop, with a link to another clock net counted 10 um
longer, and the bands keep their flip-flops, so the chains keep their lengths.

The release's own files are:

===================================  ==========================================
File                                 Contents
===================================  ==========================================
``eco/release_1.4_rtl.patch``        the gates and root gates
``eco/release_1.4_bench.patch``      power-intent bench, generated bounds,
                                     gate checkers
``flow/lp.mk``                       flow settings, on top of ``flow/config.mk``,
                                     the scan order among them
``flow/scan_stitch.tcl``             the scan order by columns, an option that
                                     only release 1.4 sets
``flow/lp_cts.tcl``                  clock gate threshold before the tree
``flow/lp_post_cts.tcl``             power recovery after the tree's repair
``signoff/caqueta_dsp_lp.toml``      sign-off configuration, level
                                     ``caqueta_dsp_lp``
===================================  ==========================================

Sign-off
~~~~~~~~

``signoff/caqueta_dsp_lp.toml`` (level ``caqueta_dsp_lp``) includes the locked
``signoff/caqueta_dsp_lp.limits.toml`` unchanged, with clock ``clk``, modes
``func`` and ``shift``, and the block's port names. It runs the mask bench of
release 1.3 and the power-intent bench as extra benches. Its ``[frozen]``
table starts from release 1.1's routed DEF and keeps ``ports``, ``pins``,
``pin_order`` and ``outline``. It sets no power window or corner of its own,
so the power run is the one that the locked limits fix. ``make lp-signoff``
runs it and then the project's scripts, the idle-power script with its
0.45 mW bound among them.

Compact part: 800 MHz in a smaller outline (release 1.5)
--------------------------------------------------------

The modem's next die gives the engine row less room. Release 1.5 is release
1.4's part, with its RTL, its function and its power on the workload at
800 MHz, laid out in an outline at least 15% smaller than the 19,240.8 um2 of
releases 1.0 to 1.4, with the die still 1.3 times as tall as wide. It has a
footprint of its own: a new outline, new pin positions that keep each edge's
pins and their order, a new abstract and new masks, so four copies abut in a
row at a shorter pitch. Releases 1.0 to 1.4 stay as they are and keep
building.

The specification's 54% starting utilization sized the outline of releases
1.0 to 1.4, and those releases keep it with every check of it, CI's floorplan
check included. The compact part departs from it by design. Its starting
utilization is the recorded figure of the outline that is frozen, and its
checks read their targets from the compact part's own settings, never from
the 54% of the other releases (finding C2).

Targets
~~~~~~~

====================================  ============================================  ======================================
target                                figure                                        judged by
====================================  ============================================  ======================================
die area                              at most 16,354 um2 (85% of 19,240.8 um2),     goal ``die_area_um2``
                                      the smallest outline that meets the rest
outline shape                         height over width 1.3, within 1.2935 to       goal ``die_aspect`` and the outline
                                      1.3065                                        script against the frozen sizes
standard-cell power                   at most 4.15 mW on the whole workload,        goal ``standard_cell_power_mw``
                                      ``func`` mode, typical corner
idle power                            at most 0.45 mW of standard cells in the      idle-power script with its
                                      workload's idle window, and at most 15% of    absolute bound
                                      the load window
everything else                       release 1.4's targets at 800 MHz              the locked limits and the project's
                                                                                    scripts
====================================  ============================================  ======================================

The goals are those of the locked limits of level ``caqueta_dsp_compact``.
The other targets are release 1.4's: setup at SS with 5% OCV and 30 ps,
hold at FF with 10 ps, shift at 100 MHz, 625 ps port budgets, forwarding in
at most 3 cycles, the FIR in at most 8, insertion at most 350 ps and skew
within 80 ps, SLVT at most 35%, drop at most 3%, signals on M1 to M7, and
the pins of the block's edges.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The baseline is the routed layout of release 1.4's release run, commit
``7616675``, measured by ``make area-breakdown`` (``scripts/area_breakdown.py``
on its routed DEF and the kit's LEFs). Every instance is classified by its
name and master, and the script fails on one that it cannot place in a unit
and a kind. Fill is counted apart.

=================================  ======  =======  =====
unit                               cells   um2      share
=================================  ======  =======  =====
``g_lane[0]``                      8,533   1,236.4  16.2%
``g_lane[1]``                      8,503   1,236.0  16.2%
``g_lane[2]``                      8,504   1,234.6  16.2%
``g_lane[3]``                      8,583   1,241.4  16.3%
``g_channel[*]``                   1,170   187.5    2.5%
``u_xbar``                         1,020   241.8    3.2%
``u_link``                         1,877   372.6    4.9%
``u_mop_queue``                    2,493   529.7    7.0%
``u_xfer_queue``                   670     135.4    1.8%
``u_result_reader``                705     170.1    2.2%
``u_csr``                          632     203.7    2.7%
``u_bank*``                        308     36.1     0.5%
``u_mop_list``, ``u_xfer_list``    19      2.7      0.0%
root gates                         13      1.5      0.0%
reset pipeline                     18      5.4      0.1%
top-level logic                    1,751   134.7    1.8%
clock tree                         734     140.9    1.9%
repair buffers                     3,150   233.3    3.1%
logic rebuilt by repair            626     60.5     0.8%
hold buffers                       845     68.2     0.9%
spares                             555     71.2     0.9%
taps and end caps                  2,273   66.3     0.9%
total                              52,982  7,610.0  100%
=================================  ======  =======  =====

=================================  ======  =======  =====
kind                               cells   um2      share
=================================  ======  =======  =====
logic                              37,111  4,182.0  55.0%
flip-flops and latches             7,542   2,749.3  36.1%
clock tree                         880     179.2    2.4%
repair buffers                     3,150   233.3    3.1%
logic rebuilt by repair            626     60.5     0.8%
hold buffers                       845     68.2     0.9%
spares                             555     71.2     0.9%
taps and end caps                  2,273   66.3     0.9%
total                              52,982  7,610.0  100%
=================================  ======  =======  =====

The clock tree holds the 734 tree buffers and the 146 clock gates. Repair
buffers are the ``rebuffer``, ``load_slew``, port and scan-port buffers, and
the layout holds no ``split``, ``wire`` or ``max_length`` buffer. The
``remap`` cells are gates, not buffers, with which timing repair after the
tree and at global routing rebuilt cones of logic, so they are counted
apart. The layout holds
no latch, and the spares include their 74 flip-flops.

The core of 119.448 x 156.060 um (18,641.1 um2) holds the six macros
(3,521.2 um2) and 813.2 um2 of their 2.16 um halos, which leaves 14,306.6 um2
of free core. The cells take 53.2% of it and fill takes the rest of the rows.
Synthesis of release 1.4's RTL gave 6,422.3 um2 of cells (the floorplan
report), so the layout holds 18.5% more. By the same script on the stage
DEFs of the same build, the floorplan holds 7,038.8 um2 with the scan
flip-flops and the taps, global placement 7,120.9 um2 with the spares and
placement 7,273.1 um2. From the floorplan to the routed layout the
tree adds 140.9 um2, repair buffers 229.4 um2, hold buffers 68.1 um2 and
rebuilt logic 60.5 um2, while the design's own logic and flip-flops stay
within 1.1 um2. A smaller outline keeps the lanes, the flip-flops and the
queues as they are, so it must hold about 7,600 um2 of routed cells in less
free core.

Outline
~~~~~~~

The outline is sized as in release 1.0, from the synthesized area of
release 1.4's RTL and the macro area, at a starting utilization ``u`` of
its own and the same 1.08 um margin:

.. code-block:: none

   A_core = (6422.3 + 3521.2) / u
   A_core = (W - 2.16) * (1.3 * W - 2.16)
   H      = 1.3 * W

with the core's width on whole sites and its height on whole rows.

At the die area cap of 16,354 um2 and an aspect of 1.3 the die is
112.16 x 145.81 um, its core 15,801.5 um2, so the starting utilization must be
at least 62.9%. The trials take about 63%, 65% and 67%. Their sizes are those
of the first trial run (``make compact-trials``, four threads), and the free
core is the area script's on each trial's global routing:

==========================  ===========  ===========  ===========  ===========
figure                      release 1.4  63%          65%          67%
==========================  ===========  ===========  ===========  ===========
die (um)                    121.608 x    112.104 x    110.376 x    108.756 x
                            158.220      145.800      143.370      141.480
die area (um2)              19,240.8     16,344.8     15,824.6     15,386.8
against release 1.4         100%         84.95%       82.25%       79.97%
aspect                      1.3011       1.3006       1.2989       1.3009
core (um2)                  18,641.1     15,792.4     15,281.2     14,851.0
starting utilization        53.34%       62.96%       65.07%       66.96%
free core (um2)             14,306.6     11,417.1     10,926.3     10,475.7
cells at global route       n/a          66.5%        68.6%        72.2%
7,610 um2 of cells          53.2%        66.7%        69.6%        72.6%
==========================  ===========  ===========  ===========  ===========

The last row is release 1.4's routed cell area in each free core, which is
what each outline leaves for the cells if the routed layout grows as release
1.4's did. The 63% outline is the largest that fits under the cap, with
9.2 um2 to spare. The row pitch of four abutted copies is the die width.

Macros
~~~~~~

The macros keep release 1.4's arrangement, placed by the same script on the
new core. The banks form a row on the north edge as two mirrored pairs,
bank0 (MY) with bank1 (R0) and bank2 (MY) with bank3 (R0), with the outer
banks flush with the core edges and banks 1 and 2 back to back, so the pins
of each pair face a crossbar channel. The transfer list (MY) sits in the
south-west corner and the macro-operation list (R0) in the south-east, pins
toward the queues. Every macro keeps a 2.16 um halo on every side.

Each bank has 139 signal pins, 64 read data bits, 64 write data bits, 8
address bits, the write and chip enables and the clock, so a pair's channel
carries 278 signals south. With half of the vertical tracks of M3, M5 and M7
usable, 32 tracks per um, the wires need about 9 um of channel. The banks
take 4 x 16.72 = 66.88 um of the core's width, and the two channels share
the rest, so they narrow with the outline:

=================  ===========  =========  =========  =========
channel (um)       release 1.4  63%        65%        67%
=================  ===========  =========  =========  =========
bank0 to bank1     26.210       21.458     20.594     19.784
bank2 to bank3     26.264       21.512     20.648     19.838
=================  ===========  =========  =========  =========

The macro places are those of the first trial run's floorplans. Every
channel keeps more than twice the width that its wires need, and between its
halos 15.5 to 17.1 um are left for cells in the trials. The 512 data wires
(a read and a write of 64 bits for each bank) then turn east and west in the
crossbar band under the bank row toward the lanes. The band is kept free of the lanes'
strips, 11.34 um tall as in release 1.4, and the overflow there is judged on
its own at global routing.

Lanes
~~~~~

Each lane takes a strip from 21 um above the core's south edge to 11.34 um
below the bank row's halo, snapped to rows, as in release 1.4. The strips are
made before global placement, once the macros stand, so their top follows the
placed bank row in every outline, and the outer strips widen over the list
SRAMs so that every strip holds the same free row area
(``flow/compact_fences.tcl``). Lane 0's strip would otherwise lose
257.2 um2 to the transfer list and its halo and lane 3's 76.5 um2 to the
macro-operation list's. The strips steer global placement only and are
released after it, so the tree and repair buffers land among their loads.
Each lane holds about 1,234 um2 of cells at global placement.

==================  ===========  ==========  ==========  ==========
strip               release 1.4  63%         65%         67%
==================  ===========  ==========  ==========  ==========
rows (um)           21.87 to     21.87 to    21.87 to    21.87 to
                    100.98       88.02       85.86       83.70
free rows (um2)     2,362.4      1,735       1,648       1,564
                    (lane 1)
lane's cells at     52%          71%         75%         79%
global placement
==================  ===========  ==========  ==========  ==========

Pins
~~~~

The pins follow release 1.0's rule in ``flow/compact.pins``, as fractions of
the outline, and each edge keeps release 1.4's pin order. The stream, ready
and chain ID pins share the span 0.599 to 0.678 of the height on the west
and east edges, level with the 65% trial's crossbar band, with each west pin
level with its east partner. The scan pins sit at the middles of eight bands
of equal flip-flop count, the mean of the 63% and 65% trials' placements,
and the scan bands are balanced for the new height. ``scan_in[5]`` stays
below the stream span and ``scan_in[6]`` above it, as in release 1.4, so no
scan pin passes a stream pin. ``clk`` stays at the middle of the south edge
with ``rst_n`` and ``scan_en`` west of it and ``test_mode`` east of it. When
the outline is frozen, you write its sizes and starting utilization into
``flow/compact.mk`` (``OUTLINE_WIDTH``, ``OUTLINE_HEIGHT``,
``CORE_UTILIZATION_TARGET``), and the pins and strips follow.

Power grid
~~~~~~~~~~

The grid is release 1.4's: M1 and M2 followpins, M5 and M6 straps, M8 and M9
straps, M9 as the block's supply pins, and the SRAM grids over the macros.
The upright straps (M5 and M9) take a pitch that spreads a whole number of
pitches of about 5.4 um over the core's width (``PDN_FIT_PITCH``), 5.497,
5.411 and 5.330 um in the three trials, and the horizontal ones keep 5.4 um
so that the M8 straps stay clear of the M6 pairs. The same six SRAMs draw the
same 17 mW estimate from a smaller grid, and the drop limit stays 3% per
rail. The sign-off's drop figure is in the run record (``runs/compact.rst``).

Clock tree
~~~~~~~~~~

The tree keeps release 1.4's two gate levels, the six branch-root gates and
the unit gates behind them, with release 1.4's cells, skew aim and clusters
and the low-threshold gate cell. Insertion must stay at most 350 ps and skew
within 80 ps over every sink, the ungated link branch included. At global
routing the first trial run gave 323.0, 312.6 and 305.0 ps of insertion and
42.0, 45.1 and 45.7 ps of skew at SS for the 63%, 65% and 67% outlines,
against 315.0 and 45.8 ps for release 1.4's build at the same stage.

Placement density
~~~~~~~~~~~~~~~~~

Release 1.4 places at a fixed density of 0.62, which would stop the denser
outlines. Each trial therefore places at its own placement utilization plus
a fixed headroom of 0.10, the same for every trial
(``flow/compact_density.tcl``, finding C1). The utilization is the movable
cells' share of the free rows of the whole core, 61.41%, 64.18% and 66.95%
in the three trials against release 1.4's 48.98%, so the targets are 0.714,
0.742 and 0.770. The placer's own uniform density counts only the cells
outside the lane regions and is not used. The lanes fill their strips about
ten points above the core's utilization, so a headroom of 0.10 puts the
target at their fill. Release 1.4's own headroom of 0.13 let the lanes crowd
and overflow in the lane band (run record, run 4). The placer's swelling for
routes aims at 0.9 of capacity instead of full capacity, which cleared the
lane band's overflow at the register banks (run 6).

Power and spares
~~~~~~~~~~~~~~~~

The power settings are release 1.4's, and any change against them must be
justified from a report. Release 1.4's release run took 4.117 mW over the
workload and 0.337 mW in the idle window. The RTL, the gates and the tree
settings are release 1.4's, so the power changes with the wire load and with
the buffers that repair and hold fixing add. The spares are release 1.4's
clusters of 15 cells, 1.2% of the logic cells at global placement, which gave
37 clusters in the 63% trial as in release 1.4. Release 1.4's 518 spare
cells are 1.03% of its routed layout's logic cells (its release run).

Choosing the outline
~~~~~~~~~~~~~~~~~~~~

You judge each trial at global routing against release 1.4's build at the
same stage (findings C3 and C4). A trial passes when:

* its overflow is no worse than that of release 1.4's build (10 routing
  cells and 12 tracks in the first trial run's figures),
* no routing cell overflows in the crossbar band,
* setup at SS and hold at FF are at least 0 ps on estimated wires.

The stage power estimate, the tree's insertion and skew and a picture with
the overflowing cells are recorded beside them. The two smallest passing
trials are routed in detail. The frozen outline is the smallest whose routed
layout has no router violation, meets setup and hold in the flow's final
report, takes at most 4.15 mW of standard cells in the sign-off's own power
run (``signoff run signoff/caqueta_dsp_compact.toml --only power`` with its
own ``--out``) and at most 0.45 mW in the idle-power script. The next of the
two is the fallback.

Overflow in the bank row sits at the SRAMs' pin edges, where a routing cell
holds one to three tracks over the macro. It is recorded by place, and the
detailed route must leave no violation there.

Four trial runs were needed, each with a change chosen from the last one's
congestion report. In the last run only the 67% outline passed, and it and
the 65% outline were routed. The figures of every run, the routed
candidates, their sign-off power and the frozen sizes are in the run record
(``runs/compact.rst``).

The release's own files so far are:

===========================================  ==========================================
File                                         Contents
===========================================  ==========================================
``flow/compact.mk``                          flow settings, on top of ``flow/lp.mk``
``flow/compact.pins``                        the pins as fractions of the outline
``flow/compact_density.tcl``                 placement density from the utilization
``flow/compact_fences.tcl``                  lane strips of equal free area
``scripts/trial_summary.py``                 the trials' figures at global routing
``scripts/area_breakdown.py``                cell area by unit and kind, with the core
``signoff/caqueta_dsp_compact.limits.toml``  locked limits, level ``caqueta_dsp_compact``
===========================================  ==========================================
