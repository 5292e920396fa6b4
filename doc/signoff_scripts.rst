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
       load window
     - 15%
     - ``tests/cases/idle_power/idle_during_load.txt``, which puts the idle
       window over the load window (``idle-power-bad``)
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
``tests/icg_cell.sv``.

SLVT share and outline
~~~~~~~~~~~~~~~~~~~~~~

``slvt-share`` counts standard cells by threshold suffix and leaves out taps,
fill, decaps and macros, which would otherwise dilute the share.
``outline`` recomputes utilization and aspect from the sizes in the floorplan
report, fails when the report's own figures disagree with them, and allows
0.5 points of utilization and 0.5% of aspect for the row and site grid.

Clock tree
~~~~~~~~~~

The layout is read with the SS Liberty files, the functional constraints
(``scan_en`` and ``test_mode`` at 0) and the SPEF, with the clock propagated.
The insertion delay is the latest rising clock arrival at any register or SRAM
clock pin, and the skew is the latest minus the earliest of these arrivals.
Both include the constraints' 5% late derate. The script also prints both
figures without the derate, for comparison only.

Idle power
~~~~~~~~~~

The netlist runs the testbench's workload run from a random start state, and
it must pass. The run prints the load and idle windows, and the script runs it
twice more to record the activity of each window in a VCD file. OpenSTA then
reports the power of each window at TT with the SPEF, in two sessions side by
side. Standard-cell power is the sum of the sequential, combinational and clock
groups, and the macro group is left out. Every pin must have activity from the
VCD file.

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
