Clocks of gated registers in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register that takes its gate's parent clock holds its value on the extra
edges through its own load condition, so no RTL run and no count at the gate
cells can see it. ``scripts/gate_clocks.py`` checks the clocks in the
netlist instead. It elaborates the RTL of a design description flat, with
the library cells and macros as boxes, and finds for every register bit,
macro clock pin and clock gate the gate or port that clocks it. It then
reads the netlist through the synthesis tool's JSON writer, traces the clock
pin of every flip-flop, macro and clock gate back through buffers and
inverters, and compares the gate or port that it reaches, and the clock
edge, with the RTL's. The gates' own clock pins are compared too, so a unit
taken off its root gate is seen at the gates inside it. Flip-flops are
paired with register bits by name, and the libraries tell which cells are
buffers, inverters, gates, flip-flops and macros.

The check fails on a clock that differs from the RTL's, on a netlist cell
that matches no register or gate of the RTL, on a register or gate of the
RTL that has no cell in the netlist, and on a clock that reaches a logic
cell, a constant or nothing. It also fails when the RTL does not elaborate,
when the netlist cannot be read, and on a cell that no library describes or
whose clock it cannot read, such as a latch. It prints the count of
flip-flops, macros and gates that each gate clocks, and writes it to
``gate_counts.tsv`` beside the list of differing clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it runs
   * - ``make lp-gate-clocks``
     - synthesizes the release 1.4 tree into ``build/lp-synth``, then runs
       ``gate-clocks`` on that netlist
   * - ``make gate-clocks``
     - the check on ``GATE_CLOCKS_NETLIST`` against the RTL of
       ``GATE_CLOCKS_DESIGN``, by default release 1.4's synthesized netlist
       and tree
   * - ``make gate-clocks-bad``
     - the check on a copy of release 1.4's synthesized netlist in which
       ``u_link.write_data[0]`` takes its gate's parent clock, written by
       ``tests/cases/gate_clocks/parent_clock.py``, which must fail on that bit
   * - ``make compact-clock-mutants``
     - synthesizes the release 1.4 tree and each mutant of the targeted draw
       that clocks a gated register or a unit from its gate's parent clock,
       three at a time at four threads each, in ``build/lp-clock-mutants``,
       and checks each netlist against the release 1.4 RTL. The tree's own
       netlist must pass and every mutant must fail.

A routed netlist also holds the spare cells, which the RTL does not name.
Give ``GATE_CLOCKS_SKIP='spare_.*'`` to leave them out, and the check says
how many cells it left out and how many of them are flip-flops.

The draw can judge one mutant through the class ``GateClocks`` of the
script. Its ``judge_mutant`` writes the mutant's file and design description
into a folder of its own, synthesizes them with the command that it is given
and returns whether the netlist fails the check, with the first differing
clock, or ``None`` where the synthesis or the check could not run. The
release 1.5 draw calls the script with ``--mutated TREE`` instead, which
synthesizes a copy of the tree with the mutant and exits with 1 where a clock
differs from the reference RTL, 0 where none does and 2 where the synthesis
or the check cannot run.

The runs below were made on 2026-12-21 on the release 1.4 tree that
``make lp-tree`` builds, with the script of commit ``e97c737``. The sweep
synthesized every netlist anew with the script of commit ``7a878fc``, which
differs only in its messages, and the run at ``e97c737`` reused those
netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - netlist
     - result
   * - release 1.4, synthesized
     - pass: 7,542 flip-flops, 7,514 of them behind 134 gates and 28 on
       ``clk``, 6 macro clock pins and 146 gates
   * - release 1.4, routed, spare cells left out
     - pass: the same 7,542 flip-flops, 6 macros and 146 gates, through the
       clock tree's buffers, with 555 spare cells (74 of them flip-flops) not
       checked
   * - the bad case
     - fail on ``u_link.write_data[0]``, clocked by ``clk`` where the RTL
       clocks it by ``u_link.u_write_gate``
   * - the 37 mutants that move a clock
     - 37 of 37 fail

::

    PASS gate-clocks: 7542 flip-flops (7514 behind 134 clock gates), 6 macro clock pins and 146 clock gates are clocked as the RTL clocks them
    FAIL gate-clocks: 1 clock pin differs from the RTL's: u_link.write_data[0] is clocked by port clk, where the RTL clocks it by u_link.u_write_gate.u_icg, from the parent clock of that gate
    PASS clock-mutants: 37 of 37 mutants that move a clock are caught by the netlist check

The draw has 37 mutants of this kind: 23 that clock the registers of one
``always_ff`` block from the parent clock and 14 that clock a unit from
``clk`` instead of its root gate. The 17 that survive every RTL run are
below, with the count of flip-flops and gates whose clock differs. Where the
mutant leaves a gate with no load, synthesis removes the gate and the
registers that only its enable reads, and the check lists them as well.

.. list-table::
   :header-rows: 1
   :widths: 12 28 40 20

   * - mutant
     - line
     - clock made the parent's
     - clocks that differ
   * - 85
     - ``caq_lane.sv:228``
     - ``select_clk``
     - 96
   * - 114
     - ``caq_lane.sv:262``
     - ``store_clk``
     - 20
   * - 115
     - ``caq_lane.sv:392``
     - ``shf_clk``
     - 160
   * - 116
     - ``caq_lane.sv:422``
     - ``store_clk``
     - 164
   * - 152
     - ``caq_link.sv:326``
     - ``packet_clk``
     - 27
   * - 161
     - ``caq_link.sv:348``
     - ``write_clk``
     - 74
   * - 170
     - ``caq_link.sv:401``
     - ``count_clk``
     - 16
   * - 183
     - ``caq_link.sv:431``
     - ``middle_clk``
     - 65
   * - 192
     - ``caq_link.sv:478``
     - ``local_clk[i]``
     - 130
   * - 208
     - ``caq_link.sv:567``
     - ``send_clk``
     - 16
   * - 242
     - ``caq_link.sv:610``
     - ``east_clk``
     - 65
   * - 243
     - ``caq_link.sv:618``
     - ``east_clk``
     - 2
   * - 244
     - ``caq_link.sv:631``
     - ``east_clk``
     - 64
   * - 245
     - ``caq_link.sv:640``
     - ``east_clk``
     - 1
   * - 272
     - ``caq_mop_queue.sv:596``
     - ``offset_clk``
     - 49
   * - 302
     - ``caq_mop_queue.sv:721``
     - ``write_clk``
     - 10
   * - 474
     - ``caq_xfer_queue.sv:358``
     - ``descriptor_clk``
     - 63

Synthesis takes most of each mutant's time. A synthesis of the tree takes
41 s alone at four threads. Reading the libraries, elaborating the RTL and
tracing one netlist take 13 s in a run of the check alone, and about 10 s a
mutant in the sweep, which reads the libraries and the RTL once.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - time
   * - ``make gate-clocks``
     - 12 to 13 s
   * - one mutant, three at once
     - 58 s at the median, 47 to 77 s
   * - ``make compact-clock-mutants`` from an empty folder
     - 13 min 51 s, of which the 37 mutants 764 s
   * - ``make compact-clock-mutants`` again, netlists reused
     - 1 min 29 s

The check compares clocks only. The gates' enables are left to the power
bench and the gate checkers. The routed netlist is the one in
``build/lp/final`` of the build folder, which was not rebuilt for these
runs, and no check of this kind runs in the sign-off or in CI.
