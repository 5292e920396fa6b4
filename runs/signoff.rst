Sign-off run
============

This is the whole ``signoff run signoff/caqueta_dsp.toml -j 8 --record`` on the layout of commit
``efaf65b`` (RTL frozen at ``6907387``), as ``make signoff`` starts it. It took 31 minutes at 8 jobs.
The verdict and the check lines, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  structure    6 of 6 items passed, 102 s
    PASS  lvs          7 of 7 items passed, 465 s
    PASS  crossings    4 of 4 items passed, 494 s
    PASS  parasitics   3 of 3 items passed, 531 s
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  electrical   13 of 13 items passed, 532 s
    PASS  slack        36 of 36 items passed, 534 s
    PASS  corners      11 of 11 items passed, 534 s
    PASS  bench        14 of 14 items passed, 578 s
    PASS  coverage     3 of 3 items passed, 624 s
    PASS  routing      6 of 6 items passed, 896 s
    PASS  macros       15 of 15 items passed, 1142 s
    PASS  gatesim      22 of 22 items passed, 1358 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  rtl          7 of 7 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 1474 s
    PASS  power        3 of 3 items passed, 1698 s
    PASS  exceptions   3 of 3 items passed, 1753 s
    PASS  constrained  19 of 19 items passed, 1753 s
    PASS  clocks       10 of 10 items passed, 1753 s
    PASS  sdc          20 of 20 items passed, 1753 s
    PASS  ir           2 of 2 items passed, 1828 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caqueta_dsp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed and that bear on the figures:

- The DRC deck read 42 of the die's 208 windows, and 21,023 markers in those windows lie in the 11 rules
  that stock blocks break too. The SRAMs are black boxes there, taken as their LEF pins.
- Power and IR drop take the SRAMs' power from the specification's estimates (3 mW for each 256x64 and
  128x64, 2 mW for the 256x32), and the activity comes from a run without cell delays, so both are
  estimates. The drop is 2.93% on VDD and 2.94% on VSS, at the south-east list SRAM.
- Mutants: 28 of 30 caught (93.3%), and 100% of the control draw. Survivors 25 and 30 change only what
  the register bank does when two writes hit one row in one cycle, which the specification leaves free
  or rules out.
- ASAP7 has no antenna rules, so the antenna check has nothing to judge.

The figures of the run are in ``signoff.csv``. The project's own scripts ran on the same layout with
``make signoff-scripts`` (see ``doc/signoff_scripts.rst``).
