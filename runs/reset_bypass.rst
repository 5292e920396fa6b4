Reset bypass in its wrapper
===========================

The test bypass of the reset was written in ``caqueta_dsp.sv`` as
``reset_source = test_mode ? rst_n : reset_synced``. Synthesis built it with a consensus term, so
``rst_n`` kept a structural path to ``reset_stage`` with ``test_mode`` at 0, and the sign-off
configuration listed that path as a crossing of scheme ``other``, which the crossings check does not
verify. Without that entry, the crossings check fails on the layout of the RTL before the change
(``build/flow`` of commit ``dff943f``)::

    FAIL  crossings    2 of 3 items passed, 97 s
            fail reset/rst_n: rst_n to reset_stage: stage 1 of 2 (reset_stage) must feed one flip-flop
            of its own clock and nothing else, and feeds channel_rst_n, csr_rst_n, lane_rst_n[0] and 9 more

The check takes ``reset_stage`` for the first stage, because the consensus term reaches it from
``rst_n`` directly. ``caq_reset_sync`` now holds the two stages, an ``INVx1`` and an ``AO22x1``, all
instantiated, and synthesis keeps the cells as written. With ``test_mode`` at 0 the AO22's ``rst_n``
term is held at 0, and the only path from ``rst_n`` runs through the two stages. The ``other`` entry is
removed, and the crossings check passes on the layout of commit ``e6fa985`` (flow at 6 threads)::

    PASS  crossings    3 of 3 items passed, 108 s

Equivalence
-----------

``make equivalence-reset-bypass`` proves the wrapper's netlist against the frozen lines, kept in
``tests/cases/equivalence/reset_bypass_frozen.sv`` as a module with the wrapper's ports, in mode
``replace`` with ``test_mode`` free, so both modes are compared. It passes in about a second, and
``make equivalence-reset-bypass-bad``, whose netlist feeds the bypass from the first stage, fails at
``reset_source`` as it must. Both run in CI. The CI proof of the placed netlist against the new RTL
passes as before.

A proof of the whole placed netlist against the RTL of commit ``f94bb99`` was tried first. It ended
undecided after 900 s ("no relation between the registers was found"), since the synthesis hints name
the new synchronizer registers, which the old reference lacks, so it was dropped for the module proof.

Other checks on the new RTL and layout
--------------------------------------

===========================  ======================  ======================
Check                        before (``dff943f``)    after (``e6fa985``)
===========================  ======================  ======================
crossings without ``other``  fail (stage 1 fanout)   pass
reset-x                      pass                    pass, 0 unknown samples
scan-shift                   pass                    pass, 8 chains
setup slack at SS (flow)     +24.8 ps                +30.7 ps
hold slack at FF (flow)      +13.1 ps                +13.7 ps
===========================  ======================  ======================

The slacks are the flow's final report. The sign-off figures of the change come with the clean-checkout
run recorded in ``runs/signoff.rst``.
