Shift SDC for every register
============================

In a plain OpenSTA session, the ``caqueta_dsp_shift.sdc`` of release 1.0 gave a clock to 289 of the
7,531 registers and to none of the six SRAMs, so the scan paths of the other registers had no timing.
The sign-off times the shift mode with its own handling of the clock gates and was not affected. The runs
below are on the release 1.0 netlist and SPEF (``build/flow/final``, routed design of commit
``35e5bc2``), with sta 3.1.0 and the kit's SS and FF Liberty files.

One clock gate
--------------

``make block-sdc-one-gate`` times ``tests/cases/block_sdc/one_gate.v``, one ``ICGx1_ASAP7_75t_R``
with one ``SDFHx1_ASAP7_75t_R`` behind it and ``scan_en`` on both SE pins, at SS, once for each set of
case values. It prints, in part::

    one-gate: no case analysis:                                    1 of 1 registers clocked (u_reg/CLK rise 15.4 ps, fall 5015.3 ps)
    one-gate:   CLK to GCLK arcs disabled: none
    one-gate: scan_en at 1 on the port, as in release 1.0:         0 of 1 registers clocked (u_reg/CLK rise none, fall 5015.1 ps)
    one-gate:   CLK to GCLK arcs disabled: unconditional (SE=1), when !ENA*!SE (SE=1)
    one-gate: scan_en at 0 on the port, as in func:                1 of 1 registers clocked (u_reg/CLK rise 15.4 ps, fall 5015.3 ps)
    one-gate: enable at 1 on the port:                             0 of 1 registers clocked (u_reg/CLK rise none, fall 5015.1 ps)
    one-gate:   CLK to GCLK arcs disabled: unconditional (ENA=1), when !ENA*!SE (ENA=1)
    one-gate: enable and scan_en at 0 on the ports:                0 of 1 registers clocked (u_reg/CLK rise none, fall none)
    one-gate:   CLK to GCLK arcs disabled: unconditional (ENA=0 SE=0), when !ENA*!SE, when ENA+(!ENA*SE) (ENA=0 SE=0)
    one-gate: 1 on u_icg/SE only:                                  0 of 1 registers clocked (u_reg/CLK rise none, fall 5015.1 ps)
    one-gate: 1 on u_reg/SE only:                                  1 of 1 registers clocked (u_reg/CLK rise 15.4 ps, fall 5015.3 ps)
    one-gate: scan_en at 1, gate without its conditional arcs:     1 of 1 registers clocked (u_reg/CLK rise 15.4 ps, fall 5015.3 ps)

The gate's Liberty has three CLK to GCLK arcs. One has no condition and carries both edges. The other two
are ``combinational_fall`` arcs with the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``.
OpenSTA disables an arc without a condition when a constant makes the condition of another arc between
the same pins true. A 1 on SE or ENA makes the first condition true, so only the first falling arc is
left. The falling edge still reaches the flip-flop, half a period after the rise, and the rising edge
does not.
With ENA and SE both at 0, no edge passes. A case value on the gate's own SE pin does the same as one on
the port, and a case value on the flip-flop's SE pin alone leaves the gate alone. The last variant reads
a copy of the cell, written to the build folder at run time, without its two conditional arcs. It keeps
the ``statetable`` and ``clock_gating_integrated_cell`` attributes, and the rising edge passes with SE at
1, so the latch model is not the cause.

In the block, ``scan_en`` reaches the SE pins of all 100 clock gates through its buffer tree, and each of
the 7,242 registers behind a gate loses its clock, as do the six SRAMs.

Fix
---

``scripts/block_sdc.py`` now holds a port's case value on the loads of its buffer tree where the port
would put a 1 on a clock gate's SE or ENA pin, and leaves the gate pins free. The latency sessions of
``scripts/sdc_session.tcl`` make the move while the project's SDC is read, list the loads with the value
each one takes, and stop if a clock gate is still held at 1 afterwards. In the ``shift`` mode that puts 1
on the SE pins of the 7,531 flip-flops, and 1 or 0 on 13 gate inputs that read ``scan_en``, which keep
their values as in release 1.0. ``test_mode`` stays on its port, and ``caqueta_dsp_func.sdc`` is
unchanged, because a 0 on SE does not stop the gate. The clock gates' ENA checks, which a constant SE
turns off, are now timed in the shift mode. A one-off session of the project's SDC at SS with
``set_disable_timing -from CLK -to ENA`` on every clock gate gave the same six worst slacks as without it,
and FF was not tried.

``make views-sdc`` wrote::

    views-sdc: shift: scan_en held at 7544 loads of its tree, 100 clock gate pins left free
    views-sdc: shift: mean clock latency 254.98 ps at SS, 144.89 ps at FF over 7531 registers (0 more that the clock does not reach); reference pin u_mop_queue.g_mop[1].def_a_q[4]$_DFF_P_/CLK, -0.033 ps at SS, +0.057 ps at FF

The release 1.0 file took its mean over the 289 registers (256.0 ps at SS, 148.9 ps at FF) and referred
its port delays to ``u_link.in_data[30]$_DFFE_PP_/CLK``. The reference is now the one of ``func``.

``scripts/block_sdc_check.py`` reads the project's SDC with the same move, so that its mean and slacks
take in every register, and it now counts the register and SRAM clock pins that get a rising clock
arrival under each file. It fails unless both counts equal those of the netlist. ``make
block-sdc-count-bad`` regenerates the release 1.0 form with ``tests/cases/block_sdc/release_case.py``,
which puts ``set_case_analysis 1`` back on the ``scan_en`` port, and the check fails as it must::

    FAIL block-sdc: shift SS: the delivered SDC clocks 289 of 7531 registers, the project's SDC 7531
    FAIL block-sdc: shift SS: the delivered SDC clocks 0 of 6 SRAMs, the project's SDC 6
    block-sdc-count-bad: the check failed on its bad input, as it must

Its six port and slack figures fail too, because the regenerated file's reference register sits behind a
clock gate and gets no clock, so no port path is timed. The check also fails on the release 1.0 views
themselves, with the same counts at SS and FF. ``make block-sdc`` on the new views passed::

    PASS block-sdc: every register and SRAM clock pin of the netlist is clocked under both files, and 24 worst setup and hold slack figures of func and shift at SS and FF agree within 1 ps (largest difference 0.58 ps, shift FF setup)

``make block-sdc-bad`` still fails on ``late_latency.py`` as it must.

Before and after
----------------

Slacks are the worst over all paths in ps. The release 1.0 column comes from
``scripts/block_sdc_check.py`` in the ``shift`` mode on the release 1.0 views, the delivered column from
``make block-sdc``, and the sign-off column from ``signoff run signoff/caqueta_dsp.toml --only slack`` on
the same layout.

===============================  ===============  ===============  ===============
``shift`` figure                 release 1.0      delivered        sign-off
===============================  ===============  ===============  ===============
registers clocked, SS and FF     289 of 7,531     7,531 of 7,531   n/a
SRAMs clocked, SS and FF         0 of 6           6 of 6           n/a
setup at SS                      4414.68          4413.07          4419.31
hold at SS                       46.46            42.55            42.08
setup at FF                      4671.60          4674.06          4677.18
hold at FF                       15.80            15.12            13.89
===============================  ===============  ===============  ===============

The delivered file differs from the sign-off by -6.24 and -3.12 ps in setup and by +0.47 and +1.23 ps in
hold at SS and FF. The ``func`` file differs from the sign-off's ``func`` figures by exactly the same
amounts (38.07 against 44.31 ps setup at SS), so the offset lies between the two timing engines and not in
the file. The release 1.0 file's offsets were up to 4.38 ps in hold, from a worst path among the 289
registers only.

Open items
----------

- ``make row-timing`` now fails before it times anything, because it requires the test controls of
  ``scripts/row_shift.sdc`` to equal the lines of the block's shift SDC::

      FAIL row-timing: scripts/row_shift.sdc and caqueta_dsp_shift.sdc differ in: set_case_analysis 0 [get_pins {; set_case_analysis 1 [get_pins {; set_case_analysis 1 [get_ports scan_en]

  The paths in the line are shortened. The row's models hold no clock gate, so the port form is right in
  the row's SDC, and the comparison would have to take the block's pin form as the same test control.
  ``scripts/row_timing.py`` is outside this change and was left as it is. ``row-abutment`` and
  ``row-gds`` were not run.
- The sign-off's report gives no count of the registers that it times, so the count was held to the
  netlist and not to the sign-off. Its reference register in the shift mode sits behind a clock gate,
  which shows that it clocks the gated registers.
- A delivered file whose pin names match nothing draws only warnings from OpenSTA. ``scan_en`` is then
  free, every register keeps its clock, and the count passes. The session logs of this run hold no such
  warning, but the check does not read them. Closed later; see the section Held pins.
- The ENA checks were compared with and without at SS only. No STA other than OpenSTA read the file.
- The arc with the condition ``(!ENA * !SE)`` is also disabled with both pins at 0, for no reason that
  ``report_disabled_edges`` gives.

Held pins
---------

To close the open item on pin names that match nothing, each session of ``scripts/sdc_session.tcl``
now also counts the cell inputs that its case values and tie cells hold at 0 and at 1, and
``scripts/block_sdc_check.py`` fails unless the delivered file and the project's file hold equal counts
in each mode and corner. On the release 1.0 views, rebuilt in the clean checkout of ``af7da74``, both
files hold 7,930 inputs at 0 and 170 at 1 in ``func``, and 36 at 0 and 7,544 at 1 in ``shift``, at SS and
FF, and ``make block-sdc`` passed with the same slack figures as before. On the release 1.1 views of
the same checkout, both hold 7,932 at 0 and 171 at 1 in ``func`` and 37 at 0 and 7,546 at 1 in
``shift``, and the check passed with its figures of release 1.1 (largest difference 0.51 ps).

``make block-sdc-name-bad`` renames the first pin that the shift file holds at 1 with
``tests/cases/block_sdc/unmatched_pin.py``. OpenSTA only warns. In this run the clock counts stayed at
7,531 registers and 6 SRAMs and the six slack figures within 0.39 ps of the project's, so only the new
count fails, as it must (on the release 1.1 views, 7,545 against 7,546)::

    unmatched_pin: g_lane[1].u_lane.rdb[3]$_DFF_P_/SE renamed g_lane[1].u_lane.rdb[3]$_DFF_P__renamed/SE in ...
    FAIL block-sdc: shift SS: the delivered SDC holds 7543 cell inputs at 1, the project's SDC 7544
    block-sdc-name-bad: the check failed on its bad input, as it must

The paths in the first line are shortened. The counts do not say which pins are held, so a file that
held as many wrong pins as it missed would still pass.

