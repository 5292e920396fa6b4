Extra sample draws
==================

The sign-off's DRC deck and its mutant check each judge a sample: 42 of the die's 208 windows of the
layout, and 30 RTL mutants with a control draw of 20 among them. The whole run of ``signoff.rst`` uses the
default draw. ``--seed`` makes another draw, and the layout of commit ``47c8ba6`` was judged under a few
more of each to see what the default draw leaves out.

DRC windows
-----------

Each run was ``signoff run signoff/caqueta_dsp.toml --only drc --seed N -j 4`` on the routed layout of
``47c8ba6``, with its own output folder:

=========  =========  ===========================================  ========
draw       windows    markers in the rules stock blocks break too  verdict
=========  =========  ===========================================  ========
default    42         21,004 in 11 rules                           PASS
seed 2     42         21,245 in 11 rules                           PASS
seed 3     42         21,214 in 12 rules                           PASS
seed 4     42         21,820 in 12 rules                           PASS
seed 5     42         20,344 in 11 rules                           PASS
=========  =========  ===========================================  ========

No draw found a marker in a rule that stock blocks keep. The draws are independent, so some windows
were read more than once and some not at all. The reports do not list which windows were read, so
the share of the die that the five draws cover together is not known.

Mutants
-------

Each run was ``signoff run signoff/caqueta_dsp.toml --only mutants --seed N`` on the RTL of
``f94bb99``. The extra draws left survivors that a case can observe, so new case sections went in
(commit ``0a00e3e``), and the draws were run again on the new case files:

=========  =============  =================  =============  ================
draw       before, all    before, control    after, all     after, control
=========  =============  =================  =============  ================
default    28 of 30       20 of 20           28 of 30       20 of 20
seed 2     27 of 30       17 of 20           30 of 30       18 of 20
seed 3     28 of 30       17 of 20           28 of 30       18 of 20
=========  =============  =================  =============  ================

The figures before come from draws on the case files of ``47c8ba6``, and those after from draws on
the case files of ``0a00e3e``. ``doc/verification.rst`` (section Extra mutant draws) gives each
survivor's change and either the section that now kills it or the reason that no case defined by the
specification can see it.

Release layout
--------------

The same draws were repeated on the release (commit ``35e5bc2``, ``signoff.rst``), in the clean
checkout of that run, each with its own output folder:

=========  ===========================================  ========  ==============  ================
draw       DRC markers in the rules stock blocks break   DRC       mutants, all    mutants, control
=========  ===========================================  ========  ==============  ================
default    21,173 in 11 rules                            PASS      29 of 30        20 of 20
seed 2     20,945 in 11 rules                            PASS      30 of 30        18 of 20
seed 3     20,573 in 11 rules                            PASS      29 of 30        18 of 20
=========  ===========================================  ========  ==============  ================

The mutant draws differ from those above, since the RTL changed, but the survivors are of the kinds
that ``doc/verification.rst`` lists as staying, one of them new (seed 3, 97).

Release 1.1 layout
------------------

Two more DRC draws ran on the ECO layout of release 1.1, in the clean checkout of ``af7da74`` on
2026-12-20 (``runs/eco_broadcast.rst``), each as ``signoff run signoff/caqueta_dsp_eco.toml --only drc
--seed N -j 4`` with its own output folder. The default draw is that of the ECO's whole sign-off run:

=========  ===========================================  ========  ===========
draw       DRC markers in the rules stock blocks break   DRC       wall time
=========  ===========================================  ========  ===========
seed 2     20,954 in 11 rules                            PASS      19 minutes
seed 3     20,589 in 12 rules                            PASS      15 minutes
=========  ===========================================  ========  ===========

Each took about 2.1 GB. The mutant draws with seeds 2 and 3 on the patched RTL are in
``doc/verification.rst`` (section Release 1.1).
