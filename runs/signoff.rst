Release sign-off run
====================

This record describes the layout built from the RTL before the END mend. The
release's layout with the mend and its sign-off are in ``send_complete.rst``.

This is release 1.0: ``make signoff`` on a clean checkout of commit ``35e5bc2`` with an empty build
folder, followed by ``make views`` and ``make -k view-checks`` in the same checkout. ``make signoff``
rebuilt the design from the RTL through synthesis, layout, the ECO stage and GDS, ran
``signoff run signoff/caqueta_dsp.toml -j 8 --record`` and then the project's own scripts. The flow ran
at 8 threads. The whole target took 38 minutes, of which the sign-off run took 22. The verdict and the
check lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  crossings    3 of 3 items passed, 221 s
    PASS  lvs          7 of 7 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  electrical   13 of 13 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 390 s
    PASS  corners      11 of 11 items passed, 393 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  bench        15 of 15 items passed, 520 s
    PASS  routing      6 of 6 items passed, 815 s
    PASS  coverage     3 of 3 items passed, 900 s
    PASS  exceptions   3 of 3 items passed, 945 s
    PASS  constrained  19 of 19 items passed, 945 s
    PASS  clocks       10 of 10 items passed, 945 s
    PASS  sdc          20 of 20 items passed, 945 s
    PASS  macros       15 of 15 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 962 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  rtl          7 of 7 items passed, 1063 s
    PASS  power        3 of 3 items passed, 1215 s
    PASS  ir           2 of 2 items passed, 1314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caqueta_dsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed and that bear on the figures:

- The goals are met: 8 cycles an output for the FIR, 3 cycles of forward latency, and a die of
  19,240.8 um2 against the outline goal of 19,240 to 19,241 um2.
- The DRC deck read 42 of the die's 208 windows, and 21,173 markers in those windows lie in the 11 rules
  that stock blocks break too. The SRAMs are black boxes there and in LVS, taken as their LEF pins.
- Power and IR drop take the SRAMs' power from the specification's estimates, and the activity comes
  from the workload without cell delays, so both are estimates. The drop is 0.35% on VDD and 0.36% on
  VSS, at the south-east list SRAM.
- Mutants: 29 of 30 caught (96.7%), and 20 of 20 of the control draw. Survivor 26 changes only which of
  two transfer writes to one row wins (``doc/verification.rst``, section Extra mutant draws).
- Coverage: 883 of 884 lines and 338 of 341 branches.
- The RTL check compared 172 of 23,087 points, the high product bits of the lane multipliers, by 20,000
  random cycles and not by proof. The CI equivalence proof of the placed netlist covers them in full.
- The crossings check passes with only the reset crossing listed. The ``other`` entry for the reset
  bypass is gone since the bypass moved into ``caq_reset_sync`` (``reset_bypass.rst``).
- ASAP7 has no antenna rules, so the antenna check has nothing to judge.

The figures of the run are in ``signoff.csv``. The project's own scripts then passed on the same layout:

.. code-block:: none

   PASS reset-x: 0 unknown control output samples in 1215 cycles in 3 runs, from cycle 8 after rst_n fell
   PASS scan-shift: 8 chains of 941 to 942 flip-flops (7531 in all) shift 2926 cycles from scan_in to scan_out in caqueta_dsp.v
   PASS slvt-share: 3.3% SLVT (1775 of 53157 cells), limit 35%
   PASS outline: starting utilization 53.89%, height over width 1.3011, targets 54% and 1.3
   PASS clock-tree: insertion 287.1 ps (limit 350), skew 34.9 ps (limit 80) over 7537 clock pins at SS, with extracted parasitics from caqueta_dsp.spef
   PASS idle-power: idle 0.895 mW against 9.115 mW at full load, 9.8% (limit 15%), standard cells of caqueta_dsp.v with caqueta_dsp.spef
   PASS liberty-models: largest difference between model and flat slack SS 2.3 ps, TT 2.0 ps, FF 1.9 ps (limit 10 ps), models in build/checks/liberty-models; read each corner's late model with read_liberty -max and its early model with -min; SRAM arcs from typical-only views, so the figures are estimates

``doc/signoff_scripts.rst`` describes the scripts.

Hand-off views
--------------

``make views`` then wrote 13 files into ``build/views``: the GDS, the LEF, the late and early Liberty
models at SS, TT and FF, ``caqueta_dsp_func.sdc`` and ``caqueta_dsp_shift.sdc``, the pin-order file, the
netlist and the SPEF. ``make -k view-checks`` read them back and ran each check on its bad input:

.. code-block:: none

   PASS block-sdc: 24 worst setup and hold slack figures of func and shift at SS and FF agree within 1 ps (largest difference 0.58 ps, func FF setup)
   FAIL block-sdc: 5 of 6 slack figures differ by more than 1 ps: func SS setup (delivered 18.07 ps, project 38.40 ps); func SS input setup (delivered 18.07 ps, project 38.40 ps); func SS input hold (...
   block-sdc-bad: the check failed on its bad input, as it must
   PASS row-abutment: 237 of 237 pin pairs meet at 3 abutments of 4 instances, on the same layer and with no other pin or obstruction across the shared edges
   FAIL row-gds: 6 of 6 SRAM instances: fakeram_256x64 is empty; fakeram7_128x64 is empty; fakeram7_256x32 is empty
   PASS row-timing: worst boundary setup slack 513.6 ps at SS, hold slack 72.2 ps at FF, over 237 boundary paths in the func and shift modes
   FAIL row-abutment: 234 of 237 pin pairs meet at 3 abutments: e_valid of u_dsp0 does not meet w_valid of u_dsp1 (e_valid of u_dsp0 on M4 at y 99.352-99.376; w_valid of u_dsp1 on M4 at y 98.352-98.37...
   row-abutment-bad: the check failed on its bad input, as it must
   FAIL row-gds: 5 of 6 SRAM instances: fakeram_256x64 is empty; fakeram7_128x64 is empty; fakeram7_256x32 is missing
   row-gds-bad: the check failed on its bad input, as it must
   FAIL row-timing: worst boundary setup slack -221.4 ps at SS, hold slack 72.2 ps at FF: stream func setup at SS -221.4 ps from u_dsp0/e_data[59] to u_dsp1/w_data[59]
   row-timing-bad: the check failed on its bad input, as it must

Every check fails on its bad input. ``row-gds`` also fails on the delivered GDS, because the kit gives no
layout of the SRAM macros and their six cells are empty, so the target as a whole exits with an error.
The boundary slacks of the row are in ``doc/integration.rst``.

ECO stage
---------

The ECO stage ran between detailed routing and the final report. Hold at FF was +14.2 ps on the
extracted routes, under the flow's 15 ps margin, so it added 13 hold buffers, resized one cell and
routed 28 nets again, with no router violation. Hold at FF rose to +15.1 ps, and setup at SS stayed
at +38.0 ps (the flow's figures). ``eco.rst`` has the stage's first run.

Before and after
----------------

The previous clean-checkout run was of commit ``0a00e3e``, with the RTL of ``f94bb99``.

==============================  ====================  ====================
Figure                          ``0a00e3e``           ``35e5bc2``
==============================  ====================  ====================
verdict                         SIGNOFF PASS, 28      SIGNOFF PASS, 28
goals                           2 of 2                4 of 4
setup slack at SS               +38.2 ps              +44.3 ps
hold slack at FF                +11.7 ps              +13.9 ps
static drop, VDD and VSS        0.35%, 0.36%          0.35%, 0.36%
crossing entries                reset, other          reset
FIR cycles an output            8.00, no ARRIVE       8.00, ARRIVE 4 a load
idle power                      9.4%                  9.8%
mutants caught                  28 of 30              29 of 30
cells after synthesis           46,786                46,820
logic cells after layout        52,665                53,157
==============================  ====================  ====================

The workload now streams its samples behind an ARRIVE before every load, so its activity differs, and
the idle-power figure follows it (0.895 of 9.115 mW).
