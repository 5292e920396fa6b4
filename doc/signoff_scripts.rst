Project sign-off scripts
========================

The sign-off command judges most of the specification's targets. Seven short
scripts in ``scripts/`` cover the rest: the four-state reset simulation, the
scan shift simulation, and the targets for threshold mix, outline, clock tree,
idle power and Liberty models. Each one prints its progress, ends with a
``PASS`` or ``FAIL`` line that carries its figure, and exits non-zero on a
failure. A missing file or tool, a crash, a time-out or a report line that the
script cannot read is a failure, never a pass.

Each script has a second make target that runs it on a bad input kept in
``tests/cases/``. That target passes only when the script fails with the
expected reason, so you can see that the check still catches what it is meant
to catch.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - make target
     - what it measures
     - limit
     - bad input (make target)
   * - ``reset-x``
     - four-state simulation of the RTL: samples of ``w_ready``, ``e_valid``,
       ``e_sop``, ``chain_id_out`` and, while ``e_valid`` is high, ``e_data``
       that are unknown, from cycle 8 after ``rst_n`` falls
     - 0 samples
     - ``tests/cases/reset_x/sample_count_without_reset.patch``, which removes
       the reset of the link's sample counter (``reset-x-bad``)
   * - ``scan-shift``
     - chains traced in the netlist, and a shift simulation in which each
       ``scan_out[k]`` must follow ``scan_in[k]`` with the traced length and
       inversion
     - all 8 chains, every scan flip-flop
     - ``tests/cases/scan_shift/broken_chain.json``, which connects the scan
       input of the 101st flip-flop of chain 3 to its data input
       (``scan-shift-bad``)
   * - ``slvt-share``
     - SLVT logic cells among all logic cells of the layout
     - 35%
     - ``tests/cases/slvt_share/slvt_heavy.def`` (``slvt-share-bad``)
   * - ``outline``
     - starting utilization and height over width from the floorplan report
     - 54% and 1.3
     - ``tests/cases/outline/square_outline.txt`` (``outline-bad``)
   * - ``clock-tree``
     - latest clock arrival and the spread of arrivals over every register
       and SRAM clock pin at SS
     - 350 ps and 80 ps
     - ``tests/cases/clock_tree/skewed_tree.def``, a small tree with one
       register behind six extra buffers (``clock-tree-bad``)
   * - ``idle-power``
     - standard-cell power of the workload's idle window over that of its
       load window, and with ``IDLE_LIMIT_MW`` the idle window's power itself
     - 15%, and 0.45 mW for release 1.4
     - ``tests/cases/idle_power/idle_during_load.txt``, which puts the idle
       window over the load window (``idle-power-bad``); release 1.1's
       netlist against the 0.45 mW bound (``lp-idle-bound-bad``)
   * - ``liberty-models``
     - worst setup and hold slack at every port, from each corner's late and
       early models against the flat routed design
     - 10 ps at SS, TT and FF
     - ``tests/cases/liberty_models/driving_cell.sdc``, which adds the
       neighbour's driving cell (``liberty-models-bad``)

``make -k signoff-scripts`` runs all seven, and ``make -k signoff-scripts-bad``
runs all seven on their bad inputs. Without ``-k`` make stops at the first
failure. Every log is kept in ``build/checks/``. The whole set takes about 20
minutes on four threads, most of it in the power and Liberty sessions.

Inputs
------

By default the scripts read the hand-off views in ``build/flow/final/``: the
DEF, the netlist and the SPEF. You can point them at other files with make
variables, for example to check a placed design before routing:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - used by
   * - ``CHECK_NETLIST``, ``CHECK_SPEF``
     - ``idle-power`` and ``liberty-models``
   * - ``SCAN_NETLIST``
     - ``scan-shift``
   * - ``SLVT_DESIGN``
     - ``slvt-share``, a DEF or a Verilog netlist
   * - ``CLOCK_TREE_DEF``, ``CLOCK_TREE_SPEF``
     - ``clock-tree``
   * - ``OUTLINE_REPORT``
     - ``outline``

``make placed-netlist`` writes ``build/checks/netlists/placed.v`` from the
placed DEF. With ``CLOCK_TREE_SPEF`` left empty, ``clock-tree`` estimates the
wires from placement, and its figures are then estimates, not sign-off
results.

How each script measures
------------------------

Reset
~~~~~

``tests/reset_x_tb.sv`` holds ``rst_n`` low for 12 cycles with the clock
running and every input known, then sends about 130 words of traffic at random
gaps while ``e_ready`` is high in 70% of the cycles. The traffic writes sample
words, both lists and the base registers, starts both queues so that a result
packet leaves east, asks for seven status replies and passes 32 packets
through. The run lasts 412 cycles, and it is repeated with three seeds. The
clock gate cell gets the model in ``tests/icg_cell.sv``, and the SRAMs get the
models that the sign-off configuration names. The script also fails when the
traffic does not get through, because a quiet run proves nothing.

Scan shift
~~~~~~~~~~

The script follows each chain from ``scan_in[k]`` through buffers, inverters
and scan inputs to ``scan_out[k]``, and fails on a branch, a loop, a wrong end
or a scan flip-flop that no chain holds. The netlist is then simulated with
``scan_en`` and ``test_mode`` at 1 and a 10 ns clock, and random bits are
shifted for three times the longest chain plus 100 cycles. For each chain the
script finds the delay and inversion that explain ``scan_out[k]`` and compares
them with the trace. ASAP7's scan flip-flop has only an inverted output, so a
chain inverts once for every stage. The cell models come from the typical
Liberty files, which leave out the clock gate, so its model comes from
``tests/icg_cell.sv``. A scan flip-flop whose name begins with ``spare_`` is
left out of the chains and counted in a printed line only when no chain holds
it and each of its inputs is a constant or sits on a net that a tie cell alone
drives, and any other flip-flop of that prefix fails the check. A spare that a
metal fix has taken is a working flip-flop instead (see Used spares below).

SLVT share and outline
~~~~~~~~~~~~~~~~~~~~~~

``slvt-share`` counts standard cells by threshold suffix and leaves out taps,
fill, decaps and macros, which would otherwise dilute the share.
``outline`` recomputes utilization and aspect from the sizes in the floorplan
report, fails when the report's own figures disagree with them, and allows
0.5 points of utilization and 0.5% of aspect for the row and site grid.
Releases 1.0 to 1.4 are held to 54% and 1.3. With ``--settings`` (the
compact part's ``OUTLINE_ARGS``) the script reads its targets from the flow
settings files instead, the later file winning: the starting utilization,
the aspect and the frozen width and height, which the die must equal to
0.5 nm. ``make compact-outline-bad`` gives it a die under the area cap but
1.6 times as tall as wide, which must fail.

Clock tree
~~~~~~~~~~

The layout is read with the SS Liberty files, the functional constraints
(``scan_en`` and ``test_mode`` at 0) and the SPEF, with the clock propagated.
The insertion delay is the latest rising clock arrival at any register or SRAM
clock pin, and the skew is the latest minus the earliest of these arrivals.
Both include the constraints' 5% late derate. The script also prints both
figures without the derate, for comparison only. A register whose name begins
with ``spare_`` is left out of both figures and counted in a printed line only
when its clock pin has no arrival and each of its inputs sits on a net that a
tie cell alone drives, and any other register of that prefix fails the check.
A used spare register counts in both figures like any other (see Used spares
below).

Idle power
~~~~~~~~~~

The netlist runs the testbench's workload run from a random start state, and
it must pass. The run prints the load and idle windows, and the script runs it
twice more to record the activity of each window in a VCD file. OpenSTA then
reports the power of each window at TT with the SPEF, in two sessions side by
side. Standard-cell power is the sum of the sequential, combinational and clock
groups, and the macro group is left out. Every pin must have activity from the
VCD file.

With ``--idle-limit-mw`` (``IDLE_LIMIT_MW`` in make) the idle window's
standard-cell power must also stay at or under that bound. Release 1.4's
scripts run with 0.45 mW, and ``make lp-idle-bound-bad`` runs the script with
that bound on release 1.1's routed netlist, which must fail with ``above the
idle bound of``. A run of a grade at 1 GHz takes its own SDC
(``IDLE_POWER_SDC=constraints/grade_func.sdc``), because the power analysis
takes the clock tree's toggle rate from the SDC's clock, not from the trace.

Liberty models
~~~~~~~~~~~~~~

Each corner has two models, a late one and an early one, and you read them at
the chip level with ``read_liberty -max`` and ``read_liberty -min``. The model
writer gives each output only one clock-to-output table, taken from the late
path, so a single model makes the hold slack at the outputs 5 to 26 ps too
large. The spread comes from the cell libraries: each input pin has a range of
capacitance, and the early analysis loads every pin with the low end of it,
the late analysis with the high end.

Both models are written by ``write_timing_model``, each in a fresh session
that does nothing else, from ``scripts/liberty_models.sdc``. That file sets the
clock, holds the test controls at 0, puts every port at the clock edge and
loads the outputs with 4 fF. It sets no driving cell, because the model would
count the clock port's driver into every arc, and no derate or uncertainty,
because those belong to the chip-level analysis. The late model comes from the
cell libraries as they are. For the early model, the script copies the
libraries with every pin capacitance set to the low end of its range, writes a
model from the copies, and takes from it only the pin capacitances and the
clock-to-output arcs. The setup and hold constraints stay those of the late
model, which already pair the early and the late paths.

Under the same file, the flat routed design with its SPEF and a harness that
holds only the two models are then timed, each in a session of its own. The
worst setup and hold slack at every port must agree within 10 ps. The models
and the copied libraries are kept in ``build/checks/liberty-models/``. The
SRAMs have typical views only, so these figures are estimates.

Note that the chip-level derates do not make a single model match. With the
constraints' 5% derates applied to both the flat design and the model, the
output hold was still off by 12 to 25 ps, and the input setup and hold drifted
by up to 31 ps, because the model's setup and hold constraints are fixed
numbers that a cell delay derate does not scale. The writer is also kept apart
from the slack queries on purpose: a model written after them had
clock-to-output arcs 13 ps too late, and slacks read after the writer had run
were off by 15 ps.

Power scripts of release 1.4
----------------------------

Four more scripts measure where power goes. They judge no target of their
own, but each fails on an input that it cannot read whole, and each has a
failing case.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - make target
     - what it measures
     - bad input (make target)
   * - ``power-breakdown``
     - a sign-off run's standard-cell power by group and by unit, from the
       power check's instance table, with the clock network split into the
       root tree, the branch roots and the unit branches by tracing the
       netlist from ``clk``. The groups and parts must add up to the run's own
       report within 0.5%, and every instance must belong to a unit
     - the instance table without lane 0's datapath, which falls short of the
       report (``power-breakdown-bad``)
   * - ``lp-gate-duty``
     - each clock gate's enable duty over the whole workload, from a
       simulation of the routed netlist, against the share of cycles in which
       a register behind it takes a new value, for releases 1.1 and 1.3. Each
       gate's open share in the trace must match its enable duty in the
       sign-off's own activity file
     - release 1.3's netlist read against release 1.1's trace
       (``lp-gate-duty-bad``), and the idle window's trace in place of the
       whole run (``lp-gate-duty-window-bad``)
   * - ``stage-power``
     - an estimate of a stage's standard-cell power (placement, clock tree or
       global route) over the workload, from a simulation of the stage's
       netlist with its estimated wires, with ``STAGE_POWER_LIMIT_MW`` as a
       bound. On release 1.1's routed netlist it reads 4% above the
       sign-off's figure (``runs/lp.rst``)
     - none: the estimate only ranks changes, and the sign-off's power check
       judges each candidate
   * - ``liberty-power``
     - the block's leakage and its dynamic energy a cycle over the whole
       workload at SS, TT and FF, written into each Liberty model and read
       back from it in a harness. The report's macro leakage must equal the
       sum of the macros' own Liberty figures, and the trace's clock must be
       the views' period
     - the TT late model without its cell group (``liberty-power-bad``)

``make lp-signoff-scripts`` runs the seven scripts and the spare-cell count
on release 1.4's layout, with the idle bound. ``make lp-baseline-power`` runs
the breakdown, the gate duty and the idle window by unit on releases 1.1 and
1.3, which ``runs/lp_baseline.rst`` records. ``make lp-views`` runs the
Liberty power on release 1.4's views.

Spare cells
-----------

The layout carries spare cells for later metal-only fixes. ``flow/spares.tcl``
adds them after global placement and scan stitching, so that no chain holds
them, and the flow's detailed placement legalizes them with the rest. They come
in clusters of 14 regular-threshold cells and one tie cell:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - kind
     - cell
     - per cluster
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 1
   * - ``sdff``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1

The kit has no multiplexer cell, so a fix builds one from the AO22 and a spare
inverter. Every spare name begins with ``spare_``. Cluster ``NN`` holds the
instances ``spare_cNN_<kind>_<k>`` and the tie cell ``spare_cNN_tielo``, which
drives the net ``spare_cNN_tie0``. Every input of the cluster is on that net,
the clock, data and scan pins of the flip-flops included, and every output is
left open. The spares and their tie nets are dont_touch, so that timing repair
neither removes nor resizes them. A tied clock pin is no sink of the clock
tree, so the flip-flops are dont_touch too.

The hook counts the logic cells of the design, which are the standard cells
without taps, fill, decaps and tie cells, and makes one cluster for every 15
cells of ``SPARE_SHARE_PCT`` percent of them (1 by default), rounded up. The
cluster centres lie on a grid of columns and rows in the core's aspect. A
point whose cluster would touch a macro, its halo or a gap in the rows moves to
the nearest free point of its own grid tile, and a tile without one gets no
cluster. The smallest grid with enough free points is taken, and its surplus
points are left out where they lie closest together. The hook prints the
logic cell count, the centre of each cluster and a summary, and it stops on a
design that holds spares already.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - make target
     - what it measures
     - limit
     - bad input (make target)
   * - ``spare-cells``
     - spare cells, tie cells left out, over the logic cells of the layout
     - 0.8%
     - ``build/eco/final/caqueta_dsp.def``, the release 1.1 layout, which has
       no spares (``spare-cells-bad``)
   * - ``spare-cells``
     - clusters in each of 3 by 4 tiles over the core that macros cover by at
       most half
     - 1 or more
     - as above
   * - ``spare-cells``
     - spare inputs on a net of the prefix that a tie cell alone drives, and
       spare outputs that are connected
     - every input, no output
     - as above
   * - ``scan-shift``
     - spare flip-flops left out of the chain count
     - none in a chain, every input tied
     - ``tests/cases/scan_shift/spare_in_chain.json``, which renames the 41st
       flip-flop of chain 5 to ``spare_c07_sdff_3`` (``scan-shift-spare-bad``)
   * - ``clock-tree``
     - spare registers left out of insertion and skew
     - no clock arrival, every input tied
     - ``tests/cases/clock_tree/spare_clocked.def``, a small tree with one
       clocked register named ``spare_c01_sdff_2`` beside a tied spare
       flip-flop (``clock-tree-spare-bad``)

``scripts/spare_cells.py`` reads the DEF with the kit's LEF files, which give
the cell sizes, the pin directions and the macro outlines. It takes the core
from the rows and names the tiles by position, from ``north west`` to ``south
east``. A cluster counts in the tile of the mean position of its cells, and a
tile is mostly covered when the macro outlines take more than half of it. The
script prints the spares by kind and by region, and with ``--table FILE`` it
writes both tables in reStructuredText, for the integration notes to quote.
By default ``spare-cells`` reads the final DEF. Set ``SPARE_DESIGN`` to check
another one.

The limit lies under the hook's 1% because the clock tree and timing repair add
cells after the spares are counted. Release 1.0 has 50,046 logic cells at
global placement (``3_3_place_gp.odb``) and 53,157 in its final layout, so the
same clusters would hold 0.95% of the first and 0.90% of the second.

The hook was run on the global placement of release 1.0, followed by
``repair_design`` and detailed placement, outside the flow. It made 34
clusters on a grid of 5 by 8 points, of which four were left out as surplus
and three had moved off a macro, with 476 spare cells and 34 tie cells, 0.95%
of the logic cells. It took 0.1 s. Detailed placement moved no spare by more
than 1.4 um, and ``spare-cells`` passed on the result with every cell within
1.8 um of its cluster's mean. Every region had a cluster but the middle of the
north edge, which the SRAMs cover by 83%. The check takes about 10 s on a
final DEF.

Used spares
~~~~~~~~~~~

A metal-only fix that wires spares into the design keeps their names and
writes a list of the cells it has taken, one a line, with the cell, its master
and its role in one word. Lines that begin with ``#`` are comments:

.. code-block:: text

   # Spare cells taken by the release 1.3 ECO
   # cell master role
   spare_c17_sdff_1 SDFHx1_ASAP7_75t_R register
   spare_c17_ao22_1 AO22x1_ASAP7_75t_R hold_mux
   spare_c17_inv_1 INVx2_ASAP7_75t_R select

You pass the list with ``USED_SPARES=FILE`` on the make command line, and
``make grade-eco-signoff-scripts`` passes release 1.3's own list from
``build/grade-eco/spares_used.txt``. ``scan-shift`` and ``spare-cells`` then
get ``--used-spares FILE``, and ``clock-tree`` gets it in
``USED_SPARES_FILE``. Without the list, or with the
variable empty, every ``spare_`` cell is held to the spare rules above. With
it, a listed cell is a working cell, and every other spare is still held to the
spare rules. Each script fails when a listed name is not in its netlist or
layout, when the master differs from the listed one, and on a line that does
not hold three fields.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - make target
     - rule for a listed spare
     - bad input (make target)
   * - ``scan-shift``
     - a listed scan flip-flop must sit in a chain and is shifted through like
       any other, so its chain is one stage longer
     - ``tests/cases/scan_shift/unchained_spare.txt`` names
       ``spare_c07_sdff_1``, which release 1.2 leaves tied
       (``scan-shift-unchained-bad``)
   * - ``clock-tree``
     - a listed register must have a clock arrival, and it counts in
       insertion and skew
     - ``tests/cases/clock_tree/unclocked_spare.txt`` names both flip-flops
       of ``spare_clocked.def``, of which ``spare_c01_sdff_1`` is tied
       (``clock-tree-unclocked-bad``)
   * - ``spare-cells``
     - every input of a listed cell must be on a net other than a
       ``spare_cNN_tie0`` net
     - ``tests/cases/spare_cells/tied_spare.txt`` names ``spare_c17_sdff_1``
       of release 1.2, which is still tied (``spare-cells-tied-bad``)
   * - all three
     - every listed name exists with the listed master
     - ``tests/cases/spare_cells/missing_spare.txt`` and
       ``wrong_master.txt`` (``spare-cells-missing-bad``,
       ``spare-cells-master-bad``, ``scan-shift-master-bad``,
       ``clock-tree-missing-bad``)

``spare-cells`` counts a listed cell among the logic cells and judges the 0.8%
floor on the spare cells left. It prints the spares by kind and by region with
the used and left counts, and ``--table`` then writes both tables with a
``used`` and a ``left`` column. The outputs of a listed cell are not checked.
The clusters keep every cell, used or not, for the region count.
``make clock-tree-used-spare`` runs ``clock-tree`` on ``spare_clocked.def``
with only its clocked flip-flop listed, which must pass, and
``make used-spares-bad`` runs every bad list above on release 1.2.

Block SDC
---------

``scripts/block_sdc_check.py`` holds each delivered block SDC (integration
notes, section Block SDC) to the block's own constraints. ``make block-sdc``
runs it on the files in ``build/views`` with the delivered netlist and SPEF,
and ``make block-sdc-bad`` runs it on a copy of the functional file that
``tests/cases/block_sdc/late_latency.py`` writes at run time. It needs the
views of a routed design (``make views``), so it stays out of the continuous
integration. Set ``VIEWS_DIR`` to check files in another folder. The check
takes about 6 minutes on two threads and its bad input about 2, and the logs
and reports are kept in ``build/checks/``. Both scripts take each mode's
project SDC from ``--project-sdc MODE=PATH`` (``VIEWS_PROJECT_SDC`` in make),
which ``make grade-views`` sets to ``constraints/grade_func.sdc`` for the
1 GHz grade. A register whose name begins with ``spare_`` counts in neither
file's register total when it has no clock and a tie cell drives every input.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - make target
     - what it measures
     - limit
     - bad input (make target)
   * - ``block-sdc``
     - worst setup and hold slack over all paths, from the inputs and to the
       outputs, under each delivered SDC and under the block's own
       constraints, in the ``func`` and ``shift`` modes at SS and FF
     - 1 ps
     - ``late_latency.py`` moves every port delay of the functional file as if
       the reference register's clock arrived 20 ps late, timed at SS only
       (``block-sdc-bad``)
   * - ``block-sdc``
     - register and SRAM clock pins that get a rising clock arrival under each
       delivered SDC, in both modes at SS and FF
     - every one of the netlist
     - ``release_case.py`` puts the release 1.0 case value back on the
       ``scan_en`` port of the shift file, which clocks 291 of 7,533
       registers (``block-sdc-count-bad``)
   * - ``block-sdc``
     - cell inputs that the case values and tie cells hold at 0 and at 1
       under each delivered SDC and under the block's own constraints, in
       both modes at SS and FF
     - equal counts
     - ``unmatched_pin.py`` gives the first pin that the shift file holds at
       1 a name that matches no pin, which OpenSTA only warns about and
       which changes no slack figure (``block-sdc-name-bad``)

Writing the files
~~~~~~~~~~~~~~~~~

``make views-sdc``, which ``make views`` runs, calls ``scripts/block_sdc.py``.
It times the routed netlist with its SPEF under ``constraints/func.sdc`` and
``constraints/shift.sdc`` at SS and FF, each in an OpenSTA session of its own
with the clock propagated and the tree marked as built, and takes the early and
late clock arrival of every rising-edge register. The SRAMs are left out, and
so is a register that the clock does not reach in the mode. Where a port's case
value would hold a clock gate's SE or ENA pin at 1, as ``scan_en`` does in the
``shift`` mode, the value is set on the other loads of the port's buffer tree
instead, because OpenSTA passes no rising edge through such a gate
(``runs/shift_sdc.rst``). Each session also notes the pin that the project's
port delays count from, with its early and late arrival. Sign-off times each
corner in a session of its own, so this is the register nearest the mean at
that one corner, and it need not be the same register at SS and at FF.

The reference is the register whose early and late arrivals at SS and FF lie
nearest those of the project's two registers, that is, whose largest distance
from the four arrivals is the smallest, by name among equals. A register's
setup figures follow its late arrival and its hold figures its early one, and
registers with the same midpoint differ in the spread between the two by the
clock gates and loads above them, so a register chosen by its midpoint alone
can be more than 1 ps off in both (run record Block SDC reference register).
The comment above the port delays names the project's registers and the
distance at each corner.

The script then evaluates each mode's SDC in ``tclsh`` with
``scripts/sdc_commands.tcl``, which records every constraint with the
reference pin in place of the mean clock arrival and the patterns in place of
the Tcl variables. A command that it does not know stops the writer, and so
does an exception or an instance derate for which the writer has no written
reason, so that nothing is dropped or delivered without its comment.

Timing both files
~~~~~~~~~~~~~~~~~

Each mode and corner is timed twice with ``scripts/sdc_session.tcl``, two
sessions at a time, in OpenSTA sessions that differ only in the SDC. A session
reads the corner's cell and SRAM Liberty files, the netlist and the SPEF,
marks the clock tree as built, reads the SDC and propagates the clock. The
delivered file is read with no ``SIGNOFF_MODE`` in the environment. The
block's own file is read with ``SIGNOFF_MODE`` set to the mode, as sign-off
sets it, so it holds the test controls and measures the mean clock arrival on
the annotated tree with the sign-off installation's helper. The two files
cannot share one session, because OpenSTA cannot remove an input delay that
has a reference pin.

The check fails when a figure differs by more than 1 ps, when a path exists
under one file only, when a report is missing, lacks a figure or holds a line
that the script cannot read, or when a session finds no setup or hold path at
all. It also fails when the delivered file does not name its generator in its
first lines, or when it sources a file, reads the environment or asks for the
mean clock arrival. The worst hold slack lies inside the block in every
session, and the port delays cannot move it, so the input and output figures
are the ones that catch a port delay that is off.

The table gives the slack under the delivered files, in ps, and the largest
difference from the block's own constraints, from ``make block-sdc`` on the
files that ``make views`` wrote in the release run (``runs/signoff.rst``), on
the routed design of commit ``35e5bc2``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - input setup
     - input hold
     - output setup
     - output hold
     - largest difference
   * - ``func``, SS
     - 38.07
     - 42.55
     - 38.07
     - 60.42
     - 341.27
     - 98.43
     - 0.39
   * - ``func``, FF
     - 299.06
     - 15.12
     - 299.06
     - 18.49
     - 472.52
     - 44.14
     - 0.58
   * - ``shift``, SS
     - 4414.68
     - 46.46
     - 4414.68
     - 73.45
     - 4714.66
     - 122.28
     - 0.26
   * - ``shift``, FF
     - 4671.60
     - 15.80
     - 4671.60
     - 26.70
     - 4854.09
     - 52.43
     - 0.43

The differences came from the reference register, which was not the same one.
In each session the block's own file takes the register nearest the mean at
that one corner, over every register that OpenSTA lists, the six SRAMs among
them, because the session reads no LEF. The writer then took the register
nearest the mean at both corners without the SRAMs. It now takes the register
nearest the project's own ones, as described above. In the ``shift`` mode these
figures of the release 1.0 file cover only the 289 registers that the clock
reached. The current file clocks all 7,533, and ``runs/shift_sdc.rst`` gives
its figures.

``make block-sdc-bad`` on the same files failed as it must. The port figures of
``func`` at SS moved by about 20 ps from those of the block's own constraints::

    FAIL block-sdc: 5 of 6 slack figures differ by more than 1 ps: func SS setup (delivered 18.07 ps, project 38.40 ps); ...

A latency written as a number was tried once, on a copy of the functional file
in which the SS mean (255.83 ps) was added to each input delay and taken from
each output delay in place of the reference pin. Timed with
``scripts/sdc_session.tcl`` in sessions of the same kind, its port slacks were
22.9 ps from those of the block's own constraints at SS and 98 to 122 ps from
them at FF, and its worst hold at FF fell to -75.0 ps. A number can stand for only one
of the early and late arrivals at one corner.

Row of four blocks
------------------

Three more scripts read the hand-off views in ``build/views`` back as the chip
does and check the row of four abutted instances. ``make row-check`` runs them,
and ``make row-check-bad`` runs each on a bad input that a script in
``tests/cases/row_check/`` writes from the views at run time. They need the
views of a routed design (``make views``), so they stay out of the continuous
integration. The three take about 5 seconds and their bad inputs about 10, and
the logs are kept in ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - make target
     - what it measures
     - limit
     - bad input (make target)
   * - ``row-abutment``
     - west pins that meet their east partners at the three abutments of four
       LEF abstracts, and shapes closer than the layer's spacing across a
       shared edge
     - all 79 pairs at each abutment, no collision
     - ``move_pin.py`` moves ``e_valid`` 1 um north (``row-abutment-bad``)
   * - ``row-gds``
     - top cell, outline against the LEF size, and the SRAM cells of the GDS
     - one top cell, exact outline, six SRAM instances with geometry
     - ``remove_sram.py`` deletes ``fakeram7_256x32`` and its instance
       (``row-gds-bad``)
   * - ``row-timing``
     - worst setup slack at SS and hold slack at FF of every boundary path of
       the row, in the ``func`` and ``shift`` modes
     - 0 ps
     - ``slow_output.py`` makes every ``e_data`` arc of the late SS model
       700 ps slower (``row-timing-bad``)

Set ``ROW_VIEWS`` to check views in another folder.

Abutment
~~~~~~~~

``scripts/row_abutment.py`` reads the block's LEF and the technology LEF with
a small reader of its own, and takes the pairs from the west lines of the
pin-order file. Instance ``k`` is placed at ``k`` times the width of the LEF
size. A pair meets when both pins reach the shared edge on the same layer and
their faces on the edge overlap. Any other two shapes across the edge that come
closer than the layer's minimum spacing are a collision, unless both are
obstructions or both are the same supply pin. Each shape must also lie inside
the outline.

The abstract covers each layer up to M9 with one obstruction that reaches both
side edges, so every side pin touches the neighbour's obstruction. A pin
therefore counts as a collision only where its partner does not cover its face
on the edge. Because the obstruction hides the metal near the edge, this check
cannot see a wire that comes within spacing of the neighbour. Only a DRC of the
row's layout can.

GDS
~~~

``scripts/row_gds.py`` runs in the Python that has KLayout's module. The
outline is the box on the die-area layer (235/0), compared exactly, in the
GDS's 0.25 nm database unit, with the LEF size, and the top cell's bounding
box must match it too. SRAM instances are counted through the whole hierarchy,
and an SRAM cell without shapes fails as empty. The masters and counts are
those of the plan's memory table.

The delivered GDS fails this check, because its SRAM cells are empty (see the
integration notes, section Row check). Its bad input therefore fails for that
reason as well. On a copy of the GDS with one shape added to each SRAM cell,
the check passed, and it failed on the same copy without
``fakeram7_256x32``.

Boundary timing
~~~~~~~~~~~~~~~

``scripts/row_timing.py`` writes the row netlist from the block's port list,
in which instance ``k`` drives the west pins of instance ``k + 1`` and the
first ``chain_id_in`` is the row's base ID. It lists the 237 boundary paths
(79 at each abutment) and times them with ``scripts/row_timing.tcl`` in four
OpenSTA sessions, two at a time: setup at SS and hold at FF, in each mode.
Each session reads one corner's late model with ``read_liberty -max`` and its
early model with ``-min``. The constraints are ``scripts/row_func.sdc`` and
``scripts/row_shift.sdc`` (``scripts/row_grade_func.sdc`` at 1.0 ns for the
grade, through ``--row-sdc`` and ``ROW_SDC``), and the script fails unless their clock,
uncertainty, case analysis and derate lines are those of the block's SDC of
the same mode. Every boundary path must have a timed path in every session,
and none may have negative slack.

The clock is propagated, although it reaches the four ``clk`` pins through no
cell. Each model then adds its own clock tree to the launch, as in the timing
that held the models to the flat design. With an ideal clock OpenSTA takes the
launch without the tree and subtracts the early tree at the capture, which
leaves out the spread between the early and late trees (48 ps at SS). The
row's netlist, path list and session logs are kept in
``build/checks/row-timing/``.

Release 1.5 checks
~~~~~~~~~~~~~~~~~~

``scripts/edge_order.py`` (``make compact-edge-order``) reads two LEF
abstracts, sorts each signal pin onto the edge that it lies on, and fails
unless every edge of the compact abstract lists the pins of release 1.4's
abstract in the same order, south to north and west to east. Release 1.4's
abstract is written again from its routed design. ``make
compact-edge-order-bad`` swaps ``w_valid`` and ``w_sop`` in a copy, which
must fail. ``scripts/gate_clocks.py`` (``make gate-clocks``) traces the clock
of every flip-flop, macro and clock gate of a netlist to its clock gate and
compares it with the RTL's, and the compact sign-off runs it on the routed
netlist with the spares left out (``doc/verification.rst``).
``scripts/trial_summary.py`` prints a trial outline's figures at global
route and judges it, and ``scripts/area_breakdown.py`` gives the cell area by
unit and kind. Each fails on a report or component that it cannot read.
