Sign-off run
============

This is the whole ``make signoff`` on a clean checkout of commit ``0a00e3e``, with an empty build
folder. It rebuilt the design from the RTL through synthesis, layout and GDS, ran
``signoff run signoff/caqueta_dsp.toml -j 8 --record`` and then the project's own scripts. The layout
is the one of commit ``47c8ba6``, since the commits between change no input of the flow, and the
clean-checkout run of ``47c8ba6`` gave the same verdict and figures. The sign-off run took 25 minutes
at 8 jobs, and the whole target 46 minutes. The verdict and the check lines, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 411 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  corners      11 of 11 items passed, 418 s
    PASS  crossings    4 of 4 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 761 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  bench        15 of 15 items passed, 868 s
    PASS  macros       15 of 15 items passed, 1145 s
    PASS  gatesim      24 of 24 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1211 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  power        3 of 3 items passed, 1382 s
    PASS  rtl          7 of 7 items passed, 1458 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  exceptions   3 of 3 items passed, 1498 s
    PASS  clocks       10 of 10 items passed, 1498 s
    PASS  constrained  19 of 19 items passed, 1498 s
    PASS  sdc          20 of 20 items passed, 1498 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caqueta_dsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed and that bear on the figures:

- The DRC deck read 42 of the die's 208 windows, and 21,004 markers in those windows lie in the 11 rules
  that stock blocks break too. The SRAMs are black boxes there, taken as their LEF pins.
- Power and IR drop take the SRAMs' power from the specification's estimates (3 mW for each 256x64 and
  128x64, 2 mW for the 256x32), and the activity comes from a run without cell delays, so both are
  estimates. The drop is 0.35% on VDD and 0.36% on VSS, at the south-east list SRAM
  (``sram_stacks.rst``).
- Mutants: 28 of 30 caught (93.3%), and 20 of 20 of the control draw. Survivors 25 and 30 change only
  what the register bank does when two writes hit one row in one cycle, which the specification leaves
  free or rules out.
- The RTL check compared 172 of 23,087 points, the high product bits of the lane multipliers, by 20,000
  random cycles and not by proof. The CI equivalence proof of the placed netlist covers them in full.
- The reset crossing of ``rst_n`` into ``reset_stage`` is listed with its reason and not verified by
  the crossings check.
- ASAP7 has no antenna rules, so the antenna check has nothing to judge.

The figures of the run are in ``signoff.csv``. The project's own scripts then passed on the same layout:

.. code-block:: none

   PASS reset-x: 0 unknown control output samples in 1215 cycles in 3 runs, from cycle 8 after rst_n fell
   PASS scan-shift: 8 chains of 941 to 942 flip-flops (7531 in all) shift 2926 cycles from scan_in to scan_out in caqueta_dsp.v
   PASS slvt-share: 2.7% SLVT (1428 of 52665 cells), limit 35%
   PASS outline: starting utilization 53.87%, height over width 1.3011, targets 54% and 1.3
   PASS clock-tree: insertion 286.7 ps (limit 350), skew 36.0 ps (limit 80) over 7537 clock pins at SS, with extracted parasitics from caqueta_dsp.spef
   PASS idle-power: idle 0.876 mW against 9.364 mW at full load, 9.4% (limit 15%), standard cells of caqueta_dsp.v with caqueta_dsp.spef
   PASS liberty-models: largest difference between model and flat slack SS 2.5 ps, TT 2.1 ps, FF 2.2 ps (limit 10 ps), models in /work/clean/build/checks/liberty-models; read each corner's late model with read_liberty -max and its early model with -min; SRAM arcs from typical-only views, so the figures are estimates

``doc/signoff_scripts.rst`` describes the scripts.

