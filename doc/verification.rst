caqueta_dsp verification
========================

The block is verified by one self-checking testbench, ``tb/caqueta_dsp_tb.sv``,
which drives the ports of ``caqueta_dsp`` from case files and compares every
word that leaves the east edge with the words that a reference model expects.
The reference model, ``model/caqueta_model.py``, is written from the
specification alone. It is bit exact for results and status words, and it does
not model cycle timing. The testbench therefore checks data and order exactly,
and checks timing only where the specification states a bound.

Reference model and cases
-------------------------

``model/gen_cases.py`` builds every case in Python, feeds each west word to the
model as it goes, and writes ``tests/cases/NAME.hex``. The case files are
committed, and you regenerate them with:

.. code-block:: none

   python3 model/gen_cases.py

The model needs nothing beyond the Python 3 standard library. Its own tests,
which compare a sliding FIR against the direct formula, with the samples
loaded before the start and streamed behind ARRIVE, and check the rounding,
saturation, the multiplier on its own output, router, transfer shapes,
release rule, status word, the sample credit (kept at a start, taken by
each ARRIVE, cleared by bit 2 of CONTROL and stopped at 65535), a list whose
ARRIVEs each take one word too few and the fences between transfers, run
with:

.. code-block:: none

   python3 model/test_model.py

The model runs both queues at the points where a case waits for the block to
settle (before a status request and at each drain). A case that streams
samples to running queues also lets the model run them after each sample
word, as far as they can go, so that an ARRIVE holds a load back in the model
as it does in the block, and a load behind too small an ARRIVE reads a word
before it arrives. Between the settle points a case must give the
same result whatever the block's timing, and the model refuses a case that
does not. It refuses a stored value that depends on values outside the
output's own iterations (see the specification, section Timing), a read of a
register-bank row or bank word that was never written, a release pointer with
a negative restart step, two transfers on one row or bank word with different
values that no fence separates (see the specification, section Transfers),
and a sample word that changes a bank word which a load has read since the
last settle point. A clear of the sample credit finishes only the ARRIVE at
which the block waits in that cycle, so the model also refuses a clear after
a start of the transfer queue, or with that queue busy after a sample word,
since the last settle point. A status word is taken at a settle point, so
its ARRIVE bit and credit are those of the settled block. So every expected
word in a case file is defined by the specification. A product with a zero
factor is zero whatever the other factor holds, so the model accepts a
multiplier on its own output once a zero has cleared it.

Case file format
~~~~~~~~~~~~~~~~

Each line holds an 8-bit tag and a 64-bit value in hexadecimal. The first line
is a comment that names the generator. Six header lines give the number of
commands, own words and forwarded words, the flags, the watchdog limit in
cycles and the initial ``chain_id_in``. The commands follow, then the words of
the block's own packets in model order, then the forwarded words in arrival
order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - tag
     - meaning
   * - ``10`` to ``13``
     - a west word, bit 0 is ``w_sop`` and bit 1 marks a word that is forwarded
   * - ``20``
     - leave the west edge idle for the given number of cycles
   * - ``21``
     - wait until the given numbers of own words (bits 63:32) and forwarded
       words (bits 31:0) have left the east edge
   * - ``30``
     - hold ``rst_n`` low for the given number of cycles
   * - ``31``
     - change ``chain_id_in``
   * - ``32``
     - record the simulation time of a figure
   * - ``33``
     - hold ``e_ready`` low, then reset the block after a delay (bits 63:32)
       for a number of cycles (bits 31:0), so that the words offered
       meanwhile are lost or their work is cut short
   * - ``34``
     - wait until that reset has ended and ``w_ready`` is high again
   * - ``3F``
     - end of the commands
   * - ``40``, ``41``
     - an own word, bit 0 is ``e_sop``
   * - ``50``, ``51``
     - a forwarded word, bit 0 is ``e_sop``

Testbench
---------

The testbench drives the inputs and samples the outputs at the falling edge of
``clk``, where every output has settled, so it works the same on RTL and on
netlists. The clock period comes from ``+period_ns``. ``rst_n`` is low for the
first 12 cycles, ``scan_en``, ``test_mode`` and ``scan_in`` stay 0, and no
output is judged in the first 8 cycles. The run reads ``tests/cases/NAME.hex``
for ``+test=NAME``, or ``NAME_SEED.hex`` when ``+seed=SEED`` is given, and a
missing or malformed file fails the run.

In every cycle the testbench checks the following:

* ``e_valid``, ``e_sop`` and ``w_ready`` are never unknown.
* ``chain_id_out`` equals ``chain_id_in + 1``, from cycle 8 and three cycles
  after each change of ``chain_id_in``, also while ``rst_n`` is low.
* ``e_data``, ``e_valid`` and ``e_sop`` hold while ``e_valid`` is high and
  ``e_ready`` is low, except across a reset.
* From 8 cycles after ``rst_n`` falls until it rises, ``w_ready`` and
  ``e_valid`` are low. ``w_ready`` rises within 30 cycles after ``rst_n``
  rises. The word offered while ``rst_n`` is low is taken in the first cycle
  in which ``w_ready`` is high, and the case expects its effect.
* Every east word taken belongs to exactly one expected packet. A header is
  matched against the next forwarded header first and then against the next
  own header. Payload words must then follow in order, and a header inside an
  open packet, a payload word outside a packet, a missing word and an extra
  word all fail the run. Forwarded packets keep their arrival order and own
  packets keep model order, and the order between the two is not compared.
* A forwarded word that was taken at the west edge while no packet of the
  block's own was on the east link, with ``e_ready`` high from then on and the
  previous forwarded word gone by two cycles later, leaves within 3 cycles.
  The largest such latency is the figure ``forward_latency_cycles``.

A run ends with ``BENCH PASS`` when every expected word has left and no word
follows in the next 40 cycles. It ends with ``BENCH FAIL`` and the reason at
the first error, when the watchdog in the case header expires, or when nothing
moves for 4000 cycles.

Owner checks
~~~~~~~~~~~~

The testbench sees only the ports, as the sign-off requires of its bench.
``tests/owner_check_tb.sv`` wraps it and binds probes into the RTL units
``caq_mop_queue`` and ``caq_regbank``, which compare every register-bank
access with the half-file owners of the same cycle, from the cycle in which
the macro-operation queue leaves reset:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - access
     - signals
     - owner
   * - operand read of the lanes
     - ``read_valid``, ``read_addr_a``, ``read_addr_b`` of ``caq_mop_queue``
     - compute side
   * - result write of the store stage
     - ``wr_en``, ``wr_addr`` of each lane's ``caq_regbank``
     - compute side
   * - load write
     - ``xw_en``, ``xw_file``, ``xw_entry`` of each lane's ``caq_regbank``
     - transfer side
   * - store read
     - ``xr_en``, ``xr_file``, ``xr_entry`` of each lane's ``caq_regbank``
     - transfer side

``make owner-checks`` runs every bench entry in this way. It passes only when
every run ends in ``BENCH PASS``, no access breaks the table, every run checks
at least one access and every kind of access is checked in some run. The
first bad access ends the run with ``OWNER FAIL`` and its row, path and
owners. ``make owner-checks-bad`` runs ``+test=handshake`` on the RTL with
``tests/cases/owner_checks/swap_without_store_wait.patch``, whose SWAP does
not wait for the stores before it, and passes only when the check reports the
store's read of row 24. A netlist has none of these units, so the owner checks
run on RTL only.

Runs
----

Each run is one plusargs entry. The sign-off adds ``+period_ns=1.25``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - run
     - what it covers
     - finding
     - figures
   * - ``+test=workload``
     - The 16-tap symmetric FIR of the specification's Timing section on all
       four lanes, 96 outputs a lane, on samples that a modem streams in after
       the queues start. The modem sends packets of two to seven words, the
       ring's first 24 words with gaps of one to three cycles and the rest at
       seven cycles a word on average, with irregular gaps. From word 48 on,
       forwarded packets fill part of each gap. The sample ring spans files 0
       to 2 and results go to file 3 a half file at a time. Each half file of
       samples is loaded behind an ARRIVE 4, which takes its four words from
       the sample credit, and swapped at once. Each group of four outputs
       stores, sends and swaps back its half file of results ahead of the
       load that refills the half file it released, so an ARRIVE that waits
       for the modem never holds back a result half file. The list ends with
       a GIVE, a status request then shows both queues idle and no half file
       held, and the link stays quiet for 450 cycles.
     - R4, R5, R6
     - ``fir_cycles_per_output`` (at most 8.0, checked), ``forward_latency_cycles``
       (at most 3, checked), ``load_start_ns``, ``load_end_ns``,
       ``idle_start_ns``, ``idle_end_ns``
   * - ``+test=backpressure +seed=1`` and ``+seed=2``
     - Random gaps on ``w_valid`` and random ``e_ready`` while an FIR runs,
       with forwarded packets up to 24 words, sample packets to words that no
       load reads (so without ARRIVE), a 48-word result packet and status
       requests. Every word is counted exactly once.
     - R1
     - ``forward_latency_cycles``
   * - ``+test=reset``
     - Resets with the transfer queue blocked, during a long run of the lanes,
       in the middle of a sample packet, in the middle of a forwarded packet
       with a forwarded and with a sample header offered during the reset,
       with forwarded words held in the block by ``e_ready``, and with loads,
       stores and a send in flight. Status words show cleared queues, owners
       and counters. The parameter registers and list bases come back as
       zero, and the register bank, banks and lists keep their contents.
       Last, all eight parameters are written, the block is reset, and
       outputs that sum PAR0 to PAR7 without a new write must give zero.
     - R2, R3
     - ``forward_latency_cycles``
   * - ``+test=fir_extremes``
     - The FIR on full-scale samples (-32768 and 32767 pairs, and the review's
       case of 20000 with 16384) and full-scale coefficients, at scales 0, 1,
       15, 16, 18 and 31, from all four macro-operation registers.
     - R4, R5
     -
   * - ``+test=ring_laps``
     - 64 outputs over a three-file ring in files 1 to 3, more than three laps,
       with pointer A trailing and releasing, results in file 0 and the
       parameter pointer stepping down from 7. Each group's half file of
       samples is loaded only after its send, so the lanes stall before every
       second output of a group until the half file is swapped. Then short
       runs on rings of 2, 3 and 4 files whose pointer A releases with restart
       steps of 7 to 15, so that an output hands back up to four half files at
       once, also across the end of the ring. A status word after each run
       shows exactly which half files the compute side still owns. Last,
       four runs copy 24 positions of a four-file ring, one an output, with
       pointer B and then pointer A releasing, over files 1 to 3 with the
       results in file 0 and over files 0 to 2 with the results in file 3,
       so that the release pointer's start passes every half file 0 to 7.
       The list reloads each sample half file as soon as it is handed back,
       before it waits for the later results, so a half file that is handed
       back too early, or never, ends in a wrong result or a hang.
     - R6
     -
   * - ``+test=contention``
     - Eight half-row loads and four half-row stores in flight on banks 0 and
       1, with result packets of up to 300 words, while forwarded packets and
       sample packets arrive. The samples go to words that no load reads, so
       they need no ARRIVE, and take their banks ahead of every channel. The
       same traffic runs again above bank word 512, once on banks 0 and 1 and
       once on banks 2 and 3, so that every channel reaches the upper rows
       of every bank. Then each load channel in turn takes a full-file load
       behind loads on all lower channels, held back by skipped entries and
       bank contention so that its last word is granted three cycles after
       theirs. A full-row store right behind a WAIT 0 must read the row that
       this last word writes.
     - R7, R9
     - ``forward_latency_cycles`` (at most 3, checked)
   * - ``+test=mop_runs``
     - Loop and discrete runs, runs that load the counter or continue it,
       restore, a RUN with a zero counter, redefined registers, result steps
       of 0, 1 and 3, a reserved operation, GIVE between phases, and lanes
       that wait for their operand half files while they already own their
       result half file. In a later run the first output waits for its operand
       half file while the second output's half file is already owned. Last,
       all four registers run with their own loaded counts and continue
       them, and a loaded RUN of register 2 is followed by continued runs of
       register 3. Each register's result row and the status word show how
       many outputs it issued.
     -
     -
   * - ``+test=transfer_shapes``
     - Loads and stores of every shape with repeat and stride, rings that
       wrap, addresses that wrap at 1023, a repeat of 256, reserved entries,
       WAIT, sends of 1 to 48 words, a start of the busy transfer queue, and
       for every shape a transfer that waits for the one half file of the
       compute side that it touches until a GIVE returns it. Last, all four
       files are loaded from bank words 512 to 666 four times, from start
       addresses in each bank and with new values each time, so that every
       row is written through every bank, and stored back and sent.
     -
     -
   * - ``+test=packets``
     - Configuration for this and other chains, ignored register indices,
       packets cut short by ``w_sop``, words without ``w_sop`` dropped,
       reserved types dropped here and forwarded elsewhere, status requests
       and replies, result packets from the west with this chain ID, list
       writes that wrap, and a change of ``chain_id_in``.
     -
     - ``forward_latency_cycles``
   * - ``+test=arithmetic``
     - Every ALU function on both ALUs with wrap and saturation at 40 bits,
       every shifter function with fixed and variable amounts up to 45, the
       17 x 16 multiplier at its extremes, parameter delays 0 to 3, and scales
       0, 1 and 31 with rounding at both signs. Then every source code on
       every unit input, 60 outputs with the shifter's amount taken from its
       ``b`` input when that input is tested. The generator picks the delays
       and the scale of each output so that, with the other three units fed
       from the operands and parameters, the result tells its source from
       every other code whose result is defined. Last, the multiplier takes
       its own output on each input after a zero parameter, which leaves a
       stored product of zero only when code 0 selects the multiplier.
     -
     -
   * - ``+test=handshake``
     - The file handshake and the sample credit in nine sections. First, an
       element-wise run of 12 outputs, one a cycle, fills 3L, 3H and 3L
       again, each from its last entry down. The list stores 3L from a bank
       3 word and swaps it straight back while eight full-file loads are in
       flight and a 160-word sample packet to words that no load reads slows
       the store through the banks, and the words sent must be the first four
       results.
       Second, a store of 3L to words 64 to 67, a WAIT 0 and a load of those
       words into 2H behind 24 loads, with 2H stored and sent. Third, an
       element-wise run whose pointer A moves from 0L into 0H, which the
       transfer side holds, so that the issue stalls while the results
       already issued hand back 3L for a store and a send, and then 0H is
       loaded and swapped. A status word shows the stall with four results
       written and 0L and 3H held. Fourth, the FIR in discrete runs of one
       output each from two macro-operation lists, with status words that
       show the half files kept between the runs, then a GIVE that lets the
       list store the partly filled 3H and reload the ring for a second job,
       and a loop run of six outputs whose 3H holds two results and two older
       entries when a GIVE hands it back. Fifth, the FIR of the workload over
       24 outputs a lane, with its 40 bank words filled with old samples before
       the queues start and the new samples sent afterwards, four words every
       100 cycles and then a word every 26 cycles. The start clears the credit
       of the earlier samples, and each half-file load waits in an ARRIVE 4,
       so every output must come from the new samples. Sixth, two FIR jobs of
       eight outputs a lane on one stream. Job 1 takes its 24 samples with one
       ARRIVE, and job 2's 24 samples follow at once, while job 1's lanes
       still compute, so they are written before job 2's start. Job 2's six
       ARRIVE 4 must take them from the credit that its start keeps. Seventh,
       the same FIR from a list at XFER_BASE 249, which passes entry 255 with
       a LOAD in entries 255 and 0, on samples sent two words at a time.
       Eighth, a list whose ARRIVE 8 waits with five of its words written. A
       status word must show the queue busy, the ARRIVE bit set and a credit
       of 5. A CONTROL write with bit 2 then finishes the ARRIVE, so the load
       of file 1 takes five new and three old words, and a second status word
       shows the next ARRIVE waiting with a credit of 0. The list ends once
       its last four words come, and sends what both loads read. Last, four
       jobs in which a SEND right after an ARRIVE 4 reads the four words that
       it takes. Three of them are written first, and the word that the
       ARRIVE waits for is the first that the SEND reads, once in each bank.
     -
     -

Every run also prints ``FIGURE cycles``. R8 is covered by the four-state
reset simulation, and R10 by the synthesis and floorplan reports, not by this
testbench.

Results
-------

The runs were built from the RTL and the memory models in ``models/`` with
the kit's clock-gate cell model, in two simulators. The commands are in
``tools/``.

In the two-state simulator that the sign-off uses, every run passes, also
with all flip-flops and memories starting at ones and at random values from
three seeds, in the release run of ``runs/signoff.rst`` with the present case
files. The sign-off's bench
(``signoff run signoff/caqueta_dsp.toml --only lock,design,bench``) passes
all twelve runs, which take between 579 and 5012 cycles and about 0.2 s of
simulation together, and the workload gives ``fir_cycles_per_output`` 8.00
and ``forward_latency_cycles`` 3. These runs include the sections added for
the extra mutant draws and for the sample credit (see below).

In the four-state simulator every run passes as well, each in under 1 s.

The workload's ARRIVE fences cost the lanes no throughput. A trace of the
issue stage and the transfer queue of the RTL in the four-state simulator
shows the lanes waiting only before their first two outputs, for 40 and 2
cycles, until the first five half files of the stream are loaded and
swapped. From then on an output issues every 8 cycles, as it did when the
ring was loaded before the start, and ``fir_cycles_per_output`` stays 8.00.
An ARRIVE whose words are in the credit holds the transfer queue for one
cycle, as a SWAP does. A load behind a waiting ARRIVE is dispatched two
cycles after the cycle in which the link writes the last word it takes, one
for the credit and one to make the load current. Neither delays the lanes,
because each load is a group ahead of its first use. The order of the list
matters more. With a group's store after the next load, the store also
waits for that load's ARRIVE, so a late modem holds back the result half
file and the lanes wait for it.

``+test=handshake`` and the owner checks came with the ARRIVE operation. On
the RTL before ARRIVE (commit ``f2384c4``), in the four-state simulator, the
case files of that change failed ``handshake`` at its own word 88, the first
result of the section on a slow modem, and that word equals what the model
gives when the loads skip ARRIVE and read the old samples. The other eleven
runs passed there. With the present case files, ``make owner-checks`` passes
with 3743 operand reads, 2860 result writes, 19216 load writes and 5820 store
reads checked, the last three counted in each of the four lanes. In the
whole sign-off run of ``runs/signoff.rst`` (the release) every run,
``handshake`` with its sections for the sample credit included, passes on the
synthesized and the routed netlist from three random starting states and from
ones. In the same run ``make idle-power`` ran the workload on the routed
netlist from a random starting state, where it passed and gave the load window
from 361.25 to 1425.00 ns and the idle window from 1483.75 to 2047.50 ns, the
windows that the bench on RTL gives.

``model/gen_cases.py`` takes about 5 s, most of it to choose the delays and
scales of the source outputs of ``arithmetic``.

Each check was seen to fail on a bad input. A flipped bit in an expected
result word, a forwarded word or a status word, one expected word too few, a
malformed case header, a missing case file, and cases generated from a model
that rounds half down all end in ``BENCH FAIL``. A stand-in for the block that
delays ``e_ready`` by a cycle, resets ``chain_id_out``, or raises ``w_ready``
in reset fails the matching check.

Each of the four owner checks ended the ``handshake`` run with ``OWNER FAIL``
when its condition was inverted. On copies of the RTL in which a SWAP does not
wait for the transfers before it, a LOAD or STORE ignores the owners, or the
issue check ignores the result half file or the operand half files, the owner
checks report the first bad access, and ``handshake`` fails on its data as
well. ``handshake`` also fails on copies in which a WAIT does not wait for the
transfers before it, a GIVE keeps the result half files, or a stall holds the
issued results in the pipeline. The model's tests of ARRIVE and the fences
fail on copies of the model that skip ARRIVE, accept a late sample word,
refuse a SWAP after a store of its half file, or keep the stores in flight
across a WAIT. The tests of the credit fail on each of eight copies of the
model that clear the credit at a start, leave it as it is at an ARRIVE, wrap
it, leave a waiting ARRIVE or the credit as they are at a clear, accept a
clear before the queue settles, or leave the ARRIVE bit or the credit out of
the status word. The test of the multiplier on its own output fails on the
model without the rule for a zero factor.

Sample credit
~~~~~~~~~~~~~

The last four sections of ``handshake`` came with the sample credit. Each was
also generated into a case of its own, from reset, and run in the four-state
simulator on the RTL before the credit (commit ``3eab2d6``) and on the RTL
with it. The status words of the present case files carry the credit,
which the RTL before it lacks, so there the whole of ``handshake`` fails at
its first status word (own word 15), and every other run but the workload
fails at its first status word with a credit other than 0.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - section
     - RTL before the credit
     - RTL with the credit
   * - chained jobs
     - Hangs after job 1's two result packets, because job 2's first ARRIVE
       counts from the start and its words came before it
       (``watchdog expired`` with 10 of 22 own words).
     - Passes. Job 2's start finds a credit of 24.
   * - list that wraps
     - Fails at own word 1, the first result. Counted from the start, every
       ARRIVE 4 after the first is met at once, so the loads do not wait for
       their words. With each ARRIVE given the words from the start (4, 8 and
       on to 24), the section passes there, so the wrap itself is no fault
       of that RTL.
     - Passes, with the fetch going from entry 255 to entry 0.
   * - status and clear
     - Fails at own word 1, the status word, which shows the queue busy but
       neither the ARRIVE bit nor the credit of 5.
     - Passes.
   * - ARRIVE then SEND
     - Passes.
     - Passes. The SEND requests the word that the ARRIVE waited for three
       cycles after the link hands it to the banks.

A trace of the section on chained jobs shows all 24 of job 2's words written
while both queues of job 1 are busy, and job 2's start with a credit of 24. The
testbench sees only the ports and does not check that timing.

Extra mutant draws
~~~~~~~~~~~~~~~~~~

The sign-off's default draw of mutants leaves survivors 25 and 30, the choice
between two transfer write paths of one row, which the known weaknesses below
explain. Two more draws, with ``--seed 2`` and ``--seed 3``, left the
survivors in the table. Each section that now kills one failed in the
four-state simulator on a copy of the RTL with its mutant applied by hand, at
the word given, and the case file from before the section passed there.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - survivor
     - change
     - fate
   * - seed 2, 4
     - Lane 2 decodes code 0 of the multiplier's ``b`` input as another
       source.
     - Killed by the last section of ``arithmetic`` (own word 159).
   * - seed 2, 20
     - Pointer B's release mask compares half file 7 with a count of passed
       half files that is two off.
     - Killed by the four-file runs of ``ring_laps`` (no progress after own
       word 161).
   * - seed 2, 21
     - Register 3's loop counter is written back when register 2 ends a run,
       and not when register 3 does.
     - Killed by the last section of ``mop_runs`` (own word 71).
   * - seed 2, 91
     - Lane 2's select of the multiplier's own output for its ``b`` input is
       stuck at 0.
     - Stays. A multiplier on its own output has a defined product only once
       a zero has cleared it, and the product then stays zero, which the
       stuck select gives as well.
   * - seed 2, 101 and seed 3, 93
     - The lanes load their configuration in every cycle.
     - Stays. Only a DEFA or a RUN changes the configuration word, and both
       wait until the run before them has written its last result, so the
       lanes reload the same word while an output is in flight.
   * - seed 2, 109
     - PARAM4 keeps its value through a reset.
     - Killed by the last section of ``reset`` (own word 82).
   * - seed 3, 10
     - The result reader clears its flag of a queued header when a payload
       word leaves, not when the header does.
     - Stays. The flag only decides when the reader accepts the next SEND.
       Packets keep their words and order, and the link sends each whole, so
       only the timing of the block's own packets changes, which the
       specification leaves free. In ``transfer_shapes`` and ``handshake``
       the mutant moves 177 and 98 east words to other cycles and changes no
       word and no order.
   * - seed 3, 20
     - The pending mark of a result half file is set at the first iteration
       of the output that completes it, not at the last.
     - Stays. Only the issue check before the next output reads the mark,
       and the iterations of one output issue in consecutive cycles, so the
       mark is set by then either way.
   * - seed 3, 96
     - The result reader's clock is never gated.
     - Stays. It changes power only, since no flip-flop of the reader changes
       in a cycle in which the gate is off.
   * - seed 3, 97
     - The result reader's clock gate is held enabled.
     - Stays. Every register behind that gate holds its value by its own
       enable while the reader is idle, so a clock that always runs changes
       only the power. This survivor comes with the RTL of the sample credit,
       whose draw differs.
   * - seed 3, 106
     - Load channel 5 drops its busy flag at its last grant, three cycles
       before the word is in the register bank.
     - Killed by the load channel rounds of ``contention`` (own word 1545).
       A SWAP right after the load cannot show it, because the lanes read a
       half file no earlier than three cycles after it is swapped.

The four-file runs of ``ring_laps`` also fail on copies of the RTL with the
fault of survivor 20 in the comparator of any half file 0 to 7 of either
pointer. The load channel rounds of ``contention`` fail on copies in which any
other load channel drops its busy flag early, each in the round of that
channel. The same fault in a store channel passes every run, as the known
weaknesses explain.

With these sections, ``signoff run signoff/caqueta_dsp.toml --only mutants
--seed 2`` (in ``build/mutant-tests/seed2``) catches 30 of 30 mutants over
all modules and 18 of 20 in control logic. The same draw on the case files
from before the sections (in ``build/mutant-tests/seed2-before``) caught 27
and 17. The draw with ``--seed 3`` (in ``build/mutant-tests/seed3``) catches
28 of 30 and 18 of 20, and the default draw (in ``build/mutant-tests/seed1``)
28 of 30 and 20 of 20. The mutants left are those that the table says stay,
and 25 and 30 of the default draw. These draws ran on the case files from
before the workload's ARRIVE fences.

The RTL with the sample credit changes the default draw. In the release run
(``runs/signoff.rst``) it catches 29 of 30 mutants and 20 of 20 in control
logic. Its one survivor, 26, holds ``!(hit_transfer[2][e] ||
hit_transfer[3][e])`` at 1 in ``caq_regbank.sv``, which is again the choice
between two transfer write paths of one row. On the same RTL and case files
the draw with ``--seed 2`` catches 30 of 30 and 18 of 20 in control logic
(survivors 91 and 101), and the draw with ``--seed 3`` catches 29 of 30 and 18
of 20 (survivors 10, 93 and 97). Every survivor is one that the table says
stays.

The draw with ``--seed 3`` ran again on the same RTL and case files on
2026-12-20, with ``signoff`` 1.6d on a replaced machine that was running a
layout at the same time (``build/mutant-rel10/seed3``). It caught 28 of 30 and
18 of 20: survivors 10, 93 and 97 as before, and 21, which moves the pending
mark of a result half file to the first iteration of its output. That is the
change of the row "seed 3, 20" above, which stays for the reason given there.
The earlier run's list of mutants was not kept, so whether its draw held this
mutant, and how it was judged there, is not known. The same draw on the
patched copy, run again with the machine otherwise idle
(``build/mutant-eco/seed3-idle``), left mutant 21 as well, so the machine's
load does not explain the difference.

Release 1.1
-----------

Broadcast packets (release 1.1) are tested from the patched copy that ``make
eco-tree`` builds in ``build/eco/tree``. ``eco/02_bench.patch`` adds broadcast
packets to the reference model and the case generator, regenerates four case
files and adds sections to three tests, so the sign-off still runs twelve
bench runs. The model also stops wrapping a configuration index past 0xFF and
ignores such a write, as the specification says. No earlier case reached that
index.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - sections
   * - ``packets``
     - a broadcast of each of types 0 to 3 that loads and starts a job, each
       checked for its local effect and for leaving east once and unchanged;
       a broadcast whose chain field equals the own ID and one whose field
       differs; bit 55 on types 4, 5, 6, 9 and 15; a broadcast cut short by a
       header, with configuration indices 0xFE to 0x102; a broadcast that
       pauses for 30 cycles while a result waits to start; a status request
       followed by broadcast samples
   * - ``reset``
     - a reset during a broadcast, with a broadcast header taken in the first
       cycle in which ``w_ready`` is high after it, and the dropped rest of a
       packet sent again after a second reset
   * - ``backpressure``
     - broadcast packets while ``e_ready`` is held low for stretches of 12 to
       24 cycles on top of the random east side, seeds 1 and 2

The status check after a request accepts from 0 to all of the broadcast sample
words that follow the request, with the credit raised by the same number,
because the specification counts only the earlier words for certain. The RTL
counts all six. The section with the pause checks that no result header
appears inside the broadcast packet, not the cycle in which the result starts.

``tests/caqueta_dsp_row_tb.sv`` abuts four instances as the integration notes
say, with the base ID 14, so that the chain IDs wrap to 14, 15, 0 and 1. It
sends one broadcast of each of types 0 to 3 and a broadcast start from the
west, and checks at the ports that every instance runs the job and sends its
own result packets, that each status reply shows 16 sample words and a credit
of 8, and that each broadcast packet leaves the east end of the row exactly
once and unchanged. ``make eco-row-bench`` runs it on the patched copy and
``make eco-row-bench-frozen`` on the frozen RTL, where it must fail::

    PASS row-bench: 4 instances applied 6 broadcast packets, and each left the row once among 18 packets in 438 cycles

On the frozen RTL with only the bench patch, the runs ``packets``, ``reset``
and both ``backpressure`` seeds fail, each in its broadcast section, and the
other eight pass. Run one by one, every broadcast section fails there except
the one with bit 55 on types 4 to 15, which release 1.0 routes in the same
way. The sign-off of the ECO configuration ran the bench, coverage and mutants
on the patched RTL: 892 of 893 lines and 341 of 344 branches are covered, and
29 of 30 mutants and 20 of 20 of the control draw are caught. The survivor is
mutant 26 of release 1.0.

Two more draws ran on the patched copy on 2026-12-20, each as ``signoff run
signoff/caqueta_dsp_eco.toml --only mutants --seed N -j 4`` in
``build/mutant-eco/seedN``. The draw with ``--seed 2`` caught 30 of 30 and 18
of 20 (survivors 91 and 101), and the draw with ``--seed 3`` 28 of 30 and 18
of 20 (survivors 10, 21, 93 and 97), the survivors of release 1.0's draws on
the same seeds above. Each draw held one mutant of the broadcast flag, and the
bench caught both: in the draw with ``--seed 2``, ``head_broadcast`` stuck at 1
where ``packet_broadcast`` takes it, and in the draw with ``--seed 3`` the
reset value of ``packet_broadcast`` inverted.

Release 1.3
-----------

The broadcast mask of release 1.3 is tested from the tree that ``make
grade-eco-tree`` builds in ``build/grade-eco/tree``. ``eco/release_1.3_bench.patch``
gives the reference model the LINK register at index 0x03, whose bit 0
(``BCAST_IGNORE``) is taken at each broadcast header and read back as status
bit 3, and adds one case, ``mask``, with a testbench of its own,
``tests/caqueta_dsp_mask_tb.sv``. The locked testbench and its twelve case
files stay as they are and still pass on the release 1.3 RTL. The model's new
tests fail on copies of the model that apply an ignored broadcast, leave bit 3
out of the status word, keep the bit through a reset or take the whole word
rather than bit 0. Regenerating the cases leaves every earlier case file as it
was, because the only earlier write of index 0x03 is a zero.

The sign-off configuration of release 1.3 runs the mask testbench as an extra
bench with ``+test=mask``, which the sign-off runs only in its coverage and
mutant checks. ``make grade-eco-mask`` runs it on the release 1.3 RTL and
``make grade-eco-mask-frozen`` on release 1.2's, where it must fail, both in
CI, and ``make grade-eco-mask-gates`` runs it on the ECO netlist, with
``make grade-eco-mask-gates-frozen`` failing on release 1.2's routed netlist. It reads the case format above with two more bits
in the tag of a west word, and it takes ``+case=PATH`` in place of
``tests/cases/NAME.hex``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tag bit
     - meaning
   * - 2 (``14`` to ``17``)
     - The word must be taken in the cycle right after the west word before
       it, so that a header follows a LINK write with no idle cycle.
   * - 3 (``18`` to ``1F``)
     - The forwarded word must find the east link free, so that its latency
       is always timed against the bound of 3 cycles.

The mask testbench has no random west or east side and no FIR figure, so it
fails a case with flags other than zero, and it knows only the commands
``20``, ``21``, ``30``, ``35``, ``37`` and ``3F``. A case with an idle cycle
put in front of a tag-2 word fails at that word, and a case whose words under
``e_ready`` low carry tag bit 3 fails at the first of them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - section of ``mask``
     - what it checks
   * - mask setup
     - Samples, parameters, both lists and the bases are written by address.
       A readback job sends the eight parameters and 16 sample words, and
       decoy lists sit at the bases that a wrongly applied broadcast would
       set.
   * - LINK set by an addressed write
     - Status bit 3 reads 1.
   * - ignored broadcasts, own chain field, and other chain field
     - One broadcast of each of types 0 to 3 (samples, parameters, bases,
       both lists and a CONTROL write that starts both queues and clears the
       credit) leaves east whole, with every word timed. A status word right
       after the sample packet shows the sample count and credit unchanged,
       and the readback shows nothing applied.
   * - ignored broadcast under east backpressure
     - ``e_ready`` is held low for 16 cycles while an ignored broadcast
       passes.
   * - LINK write right before a broadcast
     - For each of types 0 to 3, a packet whose last word clears the bit,
       then one whose last word sets it, each followed by a broadcast header
       in the next cycle. The readback shows exactly the four that were
       applied. Some LINK writes carry ones in the reserved bits 63:1.
   * - broadcast write of LINK
     - A broadcast from index 0x01 that sets the bit at index 0x03 is applied
       whole, the parameters after it included. A broadcast header right
       behind it, and a broadcast clear later, are not applied. A broadcast
       whose last word sets the bit is followed at once by one that is
       ignored.
   * - addressed and forwarded packets while ignoring
     - Addressed packets of types 0 to 3 are applied, packets of types 0 to 3
       and a status request for other chains are forwarded, and an ignored
       broadcast cut short by a header is forwarded as far as it came.
   * - status with both queues busy
     - Status bits 3:0 all read 1, with a run waiting for its half files and
       an ARRIVE that waits until a clear of the credit finishes it.
   * - sixteen words from index 0
     - A configuration packet from index 0x00 to 0x0F clears the bit with its
       fourth word, then another sets it. A broadcast sample packet after
       each is applied and ignored.
   * - reset alone, reset in mid-traffic, access in the first cycle after reset
     - A reset clears the bit with the link idle, and in the middle of an
       ignored broadcast, whose rest is dropped. After a reset, a broadcast
       header taken in the first cycle in which ``w_ready`` is high is
       applied, and a LINK write taken in that cycle sets the bit for the
       broadcast right behind it.

In the coverage run of the sign-off below, the case runs 3,109 cycles with
290 own and 200 forwarded words, 157 of them marked for timing, and 11 west
words taken right after a LINK write. Every
timed word left within 3 cycles. On the release 1.2 RTL the case fails at its
second status word, which shows bit 3 as 0.

``tests/caqueta_dsp_mask_row_tb.sv`` abuts four instances as the release 1.1
row bench does, with ``tests/cases/mask_row.hex``. An addressed write sets the
bit in the second instance (chain ID 15), and the release 1.1 job follows as
broadcast packets, one of them a start whose chain field names that instance.
A broadcast clear of the bit does not reach it, while an addressed one does,
and a broadcast set then reaches all four. The bench checks that every
broadcast leaves each instance exactly once and that each status reply shows
the expected ``BCAST_IGNORE``, sample count and credit. ``make
grade-eco-row-bench`` runs it on the release 1.3 tree::

    PASS mask-row-bench: 9 broadcast packets left each of 4 instances once, and 8 status replies showed the expected BCAST_IGNORE, sample count and credit, among 23 packets in 567 cycles

``make grade-eco-row-bench-frozen`` runs it on release 1.2's RTL with the
release 1.3 bench patch, where the second instance runs the job and sends two
result packets of its own. Among its FAIL lines must be::

    FAIL mask-row-bench: cycle 425: status reply of chain 15 shows BCAST_IGNORE 0, 16 sample words and a credit of 8, expected BCAST_IGNORE 1, 0 sample words and a credit of 0

The sign-off's design, bench, coverage and mutant checks ran on a tree of the
four patches, with a copy of ``signoff/caqueta_dsp_1g_eco.toml`` that points
at that tree. They pass all twelve locked runs, cover 899 of 900 lines and
347 of 350 branches, and catch 29 of 30 mutants and 20 of 20 of the control
draw. The survivor is mutant 26 of release 1.0. No mutant of that
draw lies in a line that release 1.3 adds, so the draw below covers them.

Targeted mutant draw
~~~~~~~~~~~~~~~~~~~~

``scripts/mask_mutants.py`` reads the lines that ``eco/release_1.3_rtl.patch``
adds to ``caq_link.sv`` and makes a mutant of each constant bit, each
operator, each one-bit term (inverted and stuck at 0 and 1), each one-bit
assigned value and each reset condition, the lost reset included. It runs
the mask testbench once without a mutant, which must pass, and then on a copy
of the file for each mutant. A mutant is caught when the run fails or hangs,
and a mutant that does not build fails the script. ``make grade-eco-mutants``
runs it on the release 1.3 tree::

    PASS mask-mutants: 69 of 69 mutants of the 9 lines that eco/release_1.3_rtl.patch adds are caught by +test=mask

``make grade-eco-mutants-bad`` runs it with
``tests/cases/mask_mutants/mask_without_addressed_forwarded.hex``, the mask
case without its section of addressed and forwarded packets, and must fail
with::

    FAIL mask-mutants: 1 of 69 mutants survive: 17 (caq_link.sv:265, head_here stuck at 1)

That mutant applies every header of another chain as well as forwarding it.
The generator writes this case file from the release 1.3 tree with
``python3 model/gen_cases.py --mask-leave-out addressed_forwarded --out
FILE``, and its first line names that command.

The same draw ran on the mask case with each other section left out in turn.
Only the section with both queues busy leaves survivors (bits 0 to 2 of the
status word stuck at 0). The sections with a header right behind a LINK
write kill no mutant of this draw on their own, because no inverted or stuck
term removes the path by which a header sees a write of the previous cycle.
With ``tests/cases/mask_mutants/header_reads_register.patch``, whose header
decision reads the LINK register instead of its next value, the mask case
fails in the section ``LINK write right before a broadcast``, and it passes
once that section, the broadcast write of LINK and the access after a reset
are left out.

Release 1.4
-----------

Release 1.4 changes no port behaviour, so its function is tested by the
locked bench and cases, the bench patches of releases 1.1 and 1.3, the row
bench and the mask benches, unchanged, on the tree that ``make lp-tree``
builds in ``build/lp/tree``. ``make lp-function`` runs the sign-off's lock,
design and bench checks on it in CI. ``eco/release_1.4_bench.patch`` adds
three files of its own, and the checks below.

Output ports against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/port_compare.py`` (``make lp-port-compare``, in CI) builds the
release 1.3 tree at 1.25 ns beside the release 1.4 tree and runs the twelve
locked bench entries, the row bench, the mask bench and the masked row bench
on both, with ``tests/port_trace.sv`` bound to the block, which writes every
output port at each rising clock edge. The two traces must be equal in every
cycle of every run, and each run must pass on both trees. The clock-gate
checkers below are compiled into every release 1.4 run, so their assertions
run over all the locked runs as well. ``make lp-port-compare-bad`` applies
``tests/cases/port_compare/e_data_while_invalid.patch``, which inverts
``e_data[0]`` while ``e_valid`` is low: every bench passes on that RTL, and
the comparison must fail on that port. In the CI run of a clean clone of
``9626064`` both did::

    PASS port-compare: 15 runs, 21 traces and 35550 cycles, every output port of release 1.4 equal to release 1.3 in every cycle
    FAIL port-compare: mask bench: cycle 220 (274.375 ns): e_data[0] is 0 in release 1.4 and 1 in release 1.3

Power-intent bench
~~~~~~~~~~~~~~~~~~

``tests/caqueta_dsp_power_tb.sv`` wraps the locked testbench on the workload
case and binds a probe into each clock gate cell, which counts the rising
edges that the gate passes over the whole run and inside the idle window.
``tests/caqueta_dsp_power_enables.sv`` lists the 51 enables that release 1.4
adds or narrows, each with an upper bound of open cycles, and is written by
``scripts/power_bounds.py`` from the reference model's counts on the
workload (west and east words, packets, register and list writes, results,
operand reads and so on), with the first line naming its generator. Where
the model gives a gate no work in the idle window, the file gives it an idle
bound as well. The bench fails when a listed gate passes more edges than its
bound over the run or in the idle window, when a listed gate is not found,
when the case is not the workload or did not pass, and when it marks no idle
window. ``make lp-power-bounds-check`` fails when the committed file is not
what the generator writes from the tree's model.

The sign-off configuration runs it as an extra bench, so its coverage and
mutant checks include it. ``make lp-power-bench`` runs it on the RTL, and
``make lp-power-bench-bad`` on the RTL with
``tests/cases/power_intent/east_enable_high.patch``, which holds the link's
east enable high. The locked bench passes on that RTL, and the power bench
must fail with ``u_link.east_enable opened its gate``. Both run in CI.

Held registers
~~~~~~~~~~~~~~

A register that release 1.4 holds where release 1.3 loaded it has a checker
in ``tests/lp_gate_checks.sv``, bound into the release 1.4 tree in every run
of the port comparison and of the targeted draw:

* Each lane register behind the shifter, store and select gates has a
  shadow that loads on every lane clock edge, as in release 1.3. The register
  may differ from its shadow only while no select reads it.
* The crossbar's sample and read registers, the macro-operation queue's
  offsets, needs and write pointer, the transfer queue's buffer and
  descriptor, and the result reader's entries must equal a shadow that loads
  on the parent clock under release 1.3's load condition, in the cycles in
  which their unit reads them.
* The link's packet counters, write register, sample count, local entries,
  middle stage and result length have shadows under release 1.3's loads on
  the core clock, compared while they are read.
* Each branch-root gate must be open in every cycle in which a gate inside
  the units behind it is enabled, each unit's ``clock_demand`` must be high
  while any of its gates is enabled, and each unit must be clocked by its
  root and by nothing else.

Mutants
~~~~~~~

The sign-off's mutant check on the release 1.4 configuration, with the
power bench among its benches, caught 28 of the 30 mutants over all modules
that it did not judge equivalent in the default draw of the release run, 26
of them by the locked bench alone, and 20 of 20 in control logic. The power
bench caught the other two, 8 and 28, which hold the result reader's clock
demand and the macro-operation queue's write enable open, and 107 of the
control draw, which holds a lane's shifter enable open. The
survivors, 24 and 30, change the register bank's choice between two
transfer write paths of one row, as mutant 26 of release 1.0 does, which the
known weaknesses explain. On the RTL with the END mend the same draw
catches 19 of 20 in control logic, and the one left is the held flag of
section Send completion at END. With
``--seed 2`` it caught 30 mutants over all modules, judged one equivalent and
set one aside by its rule, and caught 19 of 20 in control logic. The
survivor, 92, holds lane 2's select of the multiplier's own output for its
``b`` input at 0, the change of the row "seed 2, 91" in Extra mutant draws,
which stays for the reason given there. With ``--seed 3`` it caught 29 mutants
over all modules, judged two equivalent, and caught 20 of 20 in control
logic. The survivor, 20, sets the pending mark of a result half file at the
first iteration of its output, the change of the row "seed 3, 20", which
stays as well. Both draws ran on 2026-12-21 with ``signoff`` 1.6d beside
other runs, in ``build/signoff/lp-seed2`` and ``build/signoff/lp-seed3``.

``scripts/enable_mutants.py`` (``make lp-mutants``) reads the lines that
``eco/release_1.4_rtl.patch`` adds to the enables, the clock demands and the
clocks of gated registers and units. Each enable is stuck at 0 and at 1 and
inverted, and each of its terms is left out or inverted, each operator
swapped, each bit select moved and each constant bit inverted. Registers
behind an enable and load conditions that test an enable again take the
operators of release 1.3's mask draw, and each gated register and each unit
on a root gate is clocked from the gate's parent clock instead. It runs the power bench, and the locked bench with the gate
checkers on its twelve entries and on the directed cases
``tests/cases/enable_mutants/one_cycle_reset.hex`` and
``shifter_self_select.hex``, on a copy of the tree for each mutant. A mutant
is caught when a run fails or hangs, and a mutant that does not build fails
the script. On the release 1.4 tree of commit ``2cf9254`` it caught 480 of
547 mutants and fails, as it must while mutants survive::

    FAIL enable-mutants: 67 of 547 mutants survive: 58 (caq_lane.sv:197, restart_q: constant 1'b0 bit 0 inverted (1'b1)); ...

This is a listed miss. The survivors fall into five kinds, none of which
changes a port or a value that a unit reads in the runs, and no better test
was written for them in this release. The reasons in the table come from
reading each mutated line against the RTL. No mutant's run was traced cycle by
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - kind
     - survivors
     - why no run sees it
   * - a gated register clocked from the gate's parent clock
     - 17: 85, 114 to 116, 152, 161, 170, 183, 192, 208, 242 to 245, 272,
       302, 474
     - The register's own load condition holds its value on the extra edges,
       and the power bench counts edges at the gate cells, not at the
       registers. Only the gate-level power sees it.
   * - a term of a unit's ``clock_demand`` or of a root gate's enable left
       out, or its OR made an AND
     - 20: 122, 123, 126, 310 to 314, 319 to 322, 328, 329, 481, 482, 487,
       501, 513, 522
     - In every cycle of the runs in which the term matters, another term of
       the same root's enable is high, so the root stays open whenever a
       gate behind it is enabled, and the root checkers pass.
   * - a term of a load condition or enable left out, so that the gate opens
       in more cycles
     - 17: 72, 108, 143 to 145, 156, 175, 195, 202, 263, 276, 293, 357,
       404, 417, 453, 465
     - The extra cycles are ones in which the register's own load condition
       holds it, and their count stays inside the power bench's bound, which
       leaves room for the workload's packet lengths.
   * - the reset term of an enable left out or inverted, and two terms of
       the link's east enable left out
     - 11: 90, 106, 216, 219, 221, 348, 408, 411, 421, 424, 444
     - The registers behind the gate are loaded before any run reads them
       after a reset, so the reset value is never read. Mutants 216 and 219
       leave out the spare and send terms of the link's east enable, which in
       every run are high only while another term is.
   * - the reset value of ``restart_q`` or ``cfg_load_q`` in a lane inverted
     - 2: 58, 59
     - The flag opens the lane's select and configuration gates for one cycle
       after a reset, in which the registers behind them load values that
       nothing reads before the next load.


``make lp-mutants-bad`` runs the draw with every power bound out of reach
(``tests/cases/enable_mutants/loose_bounds.py``) and must fail on the mutant
that holds the link's east enable open.

Known weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The power bench's bounds come from one case, the workload. The bounds of
  the link's write and send gates depend on the workload's packet lengths,
  so a case with other lengths needs bounds of its own.
* A mutant that clocks a register from its gate's parent clock changes no
  value that an RTL simulation reads, where the register's load condition
  already holds it, and the power bench counts the edges at the gate cells,
  not at the registers. The unit-clock checker sees it for a unit's clock
  pin, not for a single register.
* An enable held open for one extra cycle beside a cycle that loads anyway
  stays under its bound when the bound leaves room, so the bench cannot tell
  it from a correct enable.
* The checkers read signals inside the RTL, so they run on RTL only, and the
  gate-level runs of the sign-off check the power bench's counts alone.

Release 1.5: tests for release 1.4's survivors
----------------------------------------------

Release 1.5 carries release 1.4's RTL, so its new tests run on release 1.4's
tree. ``eco/release_1.5_bench.patch`` adds them to that tree in
``build/compact/tree`` (``make compact-tree``), and is written from the
tree's files by ``make compact-bench-patch``, as release 1.4's patch is.

Gate bench
~~~~~~~~~~

``tests/caqueta_dsp_gate_tb.sv`` wraps the locked testbench on any of its
cases and binds a probe into each clock gate cell, which counts the edges
that the gate passes from cycle 6 on, inside and outside the reset windows.
A unit is in reset four edges after ``rst_n`` is low, through the
synchronizer and the reset pipeline, so the bench delays ``rst_n`` by four
edges to mark the windows. ``tests/caqueta_dsp_gate_counts.sv`` is written by
``scripts/gate_counts.py`` from the reference model's counts on each of the
twelve locked cases and the directed cases, and the bench checks three
things:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - reset windows
     - Each of the 55 gates whose enable has a reset term, directly or through
       its unit's ``clock_demand``, passes an edge in every cycle of every
       reset window. The cycles with ``rst_n`` low must equal the case's
       resets.
   * - exact counts
     - Outside the reset windows, the link's packet gate passes exactly one
       edge for each west header and payload word, each lane's store gate one
       for each result, and each lane's select gate one for each RUN entry and
       two for each output. A case with a reset command gets no exact count,
       because the model forgets the work that the reset cuts off, and the
       select count is left out where a run of inner count 1 has more than one
       output, because such outputs restart in consecutive cycles unless they
       stall.
   * - bounds
     - The 51 enables of the power bench are held to bounds from the case's
       model counts, with release 1.4's terms, except that a configuration
       load comes with every RUN entry and the write gate counts every payload
       word. The core, east, write and send enables may add one edge for each
       cycle in which a port holds a word, and the core enable one for each
       pause inside a packet, because the write of the word before the pause
       then takes a cycle of its own. The lane, root and transfer-buffer
       enables stay open while a run or transfer waits, which the model does
       not time, so they are bounded on the workload only, and the reset case
       is not bounded.

``make compact-gate-bench`` runs the bench on the twelve locked cases and the
four directed cases, four at a time, in about 16 s, and ``make
compact-gate-counts-check`` fails when the committed counts or the patch are
not what the generator writes. ``make compact-gate-bench-bad`` runs the
workload on the RTL with ``tests/cases/gate_bench/store_enable_without_reset.patch``,
which leaves the reset term out of the lane store enable. The locked bench and
the power bench pass on that RTL, and the gate bench must fail with
``g_lane[0].u_lane.u_store_gate passed 0 edges in the 11 cycles of reset``.

``tests/cases/survivor_mutants/idle_credit_clear.hex``, written by
``survivor_cases.py`` beside it, raises the sample credit with both queues
idle and clears it with a CONTROL write alone, the only cycle in the runs in
which the clear is the transfer queue's only clock demand.
``payload_gaps.hex``, from the same generator, sends a sample packet of 24
words four cycles apart, so that the link holds an open packet with no word
at the head of its west stage for three cycles after each word. Release
1.4's RTL keeps the write gate within its bound of 33 edges on this case,
and mutant 156 opens it for 116.

Draw on release 1.5's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compact-mutants`` runs release 1.4's draw of the same 547 mutants on
release 1.5's tree, with the gate bench in place of the locked bench for the
twelve locked entries and the directed cases (two of them the cases above),
the gate checkers compiled in, and the power bench as before. For each of the
37 mutants that clock a register or a unit from its gate's parent clock, the
draw first runs ``COMPACT_CLOCK_CHECK`` on a copy of the tree with the
mutant. By default this is ``scripts/gate_clocks.py --mutated``, which
synthesizes the copy at four threads and checks the netlist's clocks against
the RTL of release 1.5's own tree, which is release 1.4's. It exits with 1
where a clock differs, which catches the mutant, with 0 where every clock is
the RTL's, and with 2 where synthesis or the check cannot run, which fails
the draw. The draw allows it 900 s a mutant (``--clock-timeout``). Give
``COMPACT_CLOCK_CHECK=`` to run the draw without it, and ``make
compact-clock-check CLOCK_CHECK_TREE=TREE`` to run it on one tree.
``make compact-mutants-bad`` runs mutant 212 (the link's east enable stuck
at 1) with every bound of both benches out of reach, and must report it.

The clock check was run on its own on 2026-12-21 at commit ``63b86c0``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - tree
     - result
   * - release 1.5's own tree (``make compact-clock-check``)
     - exit 0, every clock is the RTL's, 58 s
   * - mutant 263, a term left out of an enable, not of the clock kind
     - exit 0, every clock is the RTL's
   * - mutant 245, ``e_sop`` on ``clk`` (through the draw, ``--only 245 263``)
     - exit 1, caught: ``u_link.e_sop is clocked by port clk, where the RTL
       clocks it by u_link.u_east_gate.u_icg``

The whole draw ran on 2026-12-21 at commit ``63b86c0`` with ``--jobs 4``,
on the machine shared with other runs, in 60 min 22 s, of which the 37 clock
checks took about 36 min one after the other. It caught 511 of the 547
mutants and left 36. The clock check caught all 37 mutants of its kind, and
it alone caught the 17 that every RTL run leaves: 85, 114 to 116, 152, 161,
170, 183, 192, 208, 242 to 245, 272, 302 and 474.

::

    FAIL enable-mutants: 36 of 547 mutants survive: 72 (caq_lane.sv:218, term lane_active left out in select_enable); ...

That draw had the three directed cases of commit ``63b86c0``.
``payload_gaps`` came after it, and a draw of mutant 156 alone
(``--only 156``) with the four directed cases at commit ``58504dd`` caught
it on that case, with the write gate at 116 edges against its bound of 33.
The core gate's bound grew by one edge on ``packets`` alone, and no mutant of
the whole draw was caught by that bound on ``packets`` alone, so the other
results stand. ``make compact-mutants-bad`` still fails on mutant 212 as it
must.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``make compact-mutant-proofs`` proves each survivor that is claimed
equivalent with ``scripts/mutant_proofs.py``, which holds the list of claims.
Yosys elaborates the original and the mutated module with ``read_slang``,
with the clock gates, the macros and, for a unit on its own, every other
module as boxes. It then cuts every register into a free input for its value
and an output for its next value, and every box into outputs for its inputs
and free inputs for its outputs. A proof module drives both copies with the
same inputs and register values and asserts that the two agree on:

* every output of the module,
* every pin of every clock gate and of every other box, the enables
  included,
* the next value of every register in each cycle in which every gate on
  its clock path is open.

``scan_en`` and ``test_mode`` are held low. SymbiYosys proves the
assertions, and only its PASS counts. A claim for every state is proven with
the register values free, which one SAT step with Yices settles completely.
It runs on the mutated module alone, except for 513 and 522, whose claim
rests on the crossbar and the banks and is proven over the whole block. A
claim for the states reachable from reset is proven over the whole block,
with the register values taken from registers of the original that load
their next values where their gates are open. ``rst_n`` is held low for the
first 8 cycles and the assertions hold from then on. Yices runs k-induction
to a depth of 20 beside ABC's PDR, and the first to finish decides.
``make compact-mutant-proofs-bad`` claims mutant 212 equivalent in every
state of the link and mutant 213 (the east enable stuck at 0) from reset,
and must end with a counterexample for both.

The proofs ran on 2026-12-21 with the script of commit ``80158c4``, two at a
time, on release 1.4's tree (``--tree build/lp/tree``), whose RTL is release
1.5's:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - mutants
     - result
     - method
   * - 263, 276, 311 to 314, 320 to 322, 328, 329, 404, 408, 411, 417, 421,
       424, 453
     - 18 proven
     - every state of the module, 3 to 7 s each
   * - 513, 522
     - 2 proven
     - every state of the block, 53 and 55 s
   * - 72, 108, 122, 123, 126, 310, 319, 357, 465, 481, 501
     - 11 proven
     - from reset over the block, PDR, 74 to 94 s each
   * - 195, 216
     - 2 proven
     - from reset over the block, k-induction, 77 and 74 s
   * - 212 and 213, the failing case
     - 2 counterexamples
     - 3 s and 86 s

::

    PASS mutant-proofs: 33 of 33 mutants proven equivalent in function and gate activity
    FAIL mutant-proofs: 0 of 2 mutants proven, not proven: 212 (FAIL), 213 (FAIL)

A first run had 513 and 522 on the top module alone, with the crossbar and
the banks as boxes, and both failed, because the boxes' outputs were free.
The whole run took 10 min 36 s. ``make compact-mutant-proofs`` then gave
the same 33 of 33 on release 1.5's tree at commit ``1f5176e`` in 11 min 11 s,
and ``make compact-mutant-proofs-bad`` failed as it must in 1 min 41 s.

The survivors of the draw that stay, and why:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - survivors
     - status
   * - 263, 276, 311 to 314, 320 to 322, 328, 329, 404, 408, 411, 417, 421,
       424, 453, 513, 522
     - Proven equivalent in every state. The term left out or changed is
       implied by another term of the same expression (a state other than
       IDLE makes ``mop_busy`` and so ``main_enable`` high, ``sw_valid``,
       ``mem_load`` and ``mem_reader`` are terms of ``pipeline_busy``,
       ``capture`` holds ``busy``, a DEFA or DEFB write and ``finish`` need a
       state other than IDLE, and each bank's ``ce`` is a term of the
       crossbar's demand).
   * - 72, 108, 122, 123, 126, 195, 216, 310, 319, 357, 465, 481, 501
     - Proven equivalent in every state reached from reset. While
       ``lane_active`` is low, ``restart``, ``restart_q``, ``cfg_load_q``,
       ``cfg_load``, ``read_valid_q`` and ``result_we`` are low, a word in
       flight to the list slots implies a state other than IDLE,
       ``spare_valid`` implies ``e_valid``, a reader word arrives only while
       the reader has it in flight, ``current_valid`` implies ``busy``, the
       transfer queue stays busy until the result reader is idle, and the
       load condition of 195 repeats its gate's enable.
   * - 156
     - Not equivalent. It opens the link's write gate while a packet's next
       payload word has not arrived, which the bound of every earlier case
       leaves room for. ``payload_gaps`` catches it, as above. The proof
       from reset ends in a counterexample, as it must.
   * - 219
     - Not equivalent, and a listed miss. It closes the east gate while the
       sender waits for a result word with nothing else in the output stage,
       and then holds ``e_data`` while ``e_valid`` is low, so the gate passes
       fewer edges and the ports differ only in data that no reader may take.
       No run reaches that state. A trial case that streams sample words into
       the banks behind a SEND did not reach it either, because the sample
       writer steps to the next bank in each cycle, so it holds the reader
       for one cycle at a time, and the sender needs two cycles without a
       word to empty the output stage. The proof from reset was stopped
       undecided after 1,200 s, with PDR at frame 30 and no counterexample.
   * - 293
     - Unproven, and a listed miss. It leaves ``main_enable`` out of the
       mop queue's write enable, as 263 and 276 do in their enables, but
       ``store_take`` is not implied by a state other than IDLE, and the
       proof for every state ends in a counterexample. The proof from reset
       was stopped undecided after 900 s. The list of survivors before this
       run left 293 out, although the stopped draw had it among its 33.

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

Known weaknesses of release 1.5's tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane, root and transfer-buffer gates and the control and memory roots
  are bounded on the workload only, because their open cycles include stalls
  that the model does not time.
* The reset case has reset windows checked but no bound and no exact count.
* The bench reads the reset windows from ``rst_n`` with a fixed delay of four
  edges, which a change of the reset pipeline would move.
* Mutants 219 and 293 survive without a test or a proof.
* The proofs hold ``scan_en`` and ``test_mode`` low, so they say nothing of
  scan shifting. Within a unit proven on its own, the boxes' outputs are
  free in every cycle, and over the block the macros' read data are free,
  which covers more behaviour than the design has, never less.
* The clock check runs on synthesized netlists of the draw's mutants only.
  It does not run in CI, and it synthesizes each of the 37 mutants anew,
  which is most of the draw's time.
* The whole draw ran before ``payload_gaps`` was added, and only mutant 156
  was drawn again with it.

Send completion at END
----------------------

END waits until every send has completed, and a send completes when its last
word has left on the east edge (specification, section Transfers). The case
files take every status word at a settle point, so they cannot see a reply
that overtakes a result packet. ``tests/send_complete_tb.sv`` drives the ports
directly. It loads 64 bank words, then for each case resets the block and
writes a transfer list of a SEND of 1, 3 or 6 words, a SEND of one word and an
END, and starts it. Most cases then send a two-word configuration packet for
another chain and a status request behind it at a chosen cycle. The held cases
instead hold ``e_ready`` low once the list's last result word, or the header
ahead of it, is on ``e_data``, and write CONTROL with bit 1 set while the word
waits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cases
     - count
     - ``e_ready``
   * - forwarded packet 0 to 24 cycles after the start
     - 75
     - high
   * - low for six cycles, 2, 4 or 6 cycles after the forwarded header
     - 27
     - window
   * - forwarded packet every third cycle
     - 27
     - random, 60% high
   * - held, start 2 cycles into a hold of 9, 14 or 20 cycles, or 6 cycles
       before its end
     - 18
     - low from the last result word
   * - held, the same starts and holds
     - 18
     - low from the header ahead of the last result word

Every status reply that leaves east before the list's last result word must
show bit 1 set, and a reply requested after the block has drained must show it
clear. The result packets and the forwarded packet are checked word for word,
and every other status bit must be 0.

In a held case the queue is busy until the last result word has left, so the
start must be ignored (specification, section Control registers). Exactly one result packet of each tag must leave, and a
status request sent after the drain must show bit 1 clear. The specification
gives no latency from a CONTROL write to the queue, so ``e_ready`` stays low
for at least 6 cycles after the start word is taken, and a case in which the
word left earlier is a miss. The bench also checks that ``e_data`` holds the
word for the whole hold.

``make send-complete`` runs the bench on the RTL of all six releases. ``make
send-complete-bad`` runs it on release 1.0's RTL with the ``result_held`` term
taken out of END's stop condition, where 68 of the 165 cases miss: the 32 of
the earlier cases and all 36 held cases. ``make send-complete-held-bad`` runs
it on release 1.0's RTL with the deliberate bug of ``held_flag_lost.patch``
(``tests/cases/send_complete/``), which loses the output stage's flag of a
result word held on ``e_data`` after one cycle of ``e_ready`` low. There the
18 held cases that hold the last word itself miss, because the start is taken
and a second pair of result packets leaves, and every other case passes. All
three are in CI. Before the mend, the RTL of every release missed the same 32
of the 129 earlier cases, 14 of the 75 of the sweep among them.

The check sees only the order at the ports. A reply whose header enters the
output stage while the last result word waits on ``e_data`` leaves after that
word, so there an early stop shows only as a start that is taken, never as a
status bit. A queue that stops early but drops the start for another reason
passes. A start that acts more than 6 cycles after its word, or a stop in the
cycles after the last word has left, is not judged. The cases that hold the
header keep the last word in the stages behind ``e_data``, so they pass with
the flag of ``e_data`` lost. Every case starts from a reset, and no
case restarts the queue without a reset other than by the start that must be
ignored, mixes loads or stores into the list, or sends broadcast packets.

The sign-off's default draw on the mended RTL of every release leaves one
control mutant alive, the flag of ``e_data`` held at 0 in its hold select
(``held_result``), number 97 on releases 1.0 to 1.3 and 98 on releases 1.4 and
1.5, since no locked case takes a start while a result word waits on
``e_data``. It is the change of ``held_flag_lost.patch``, which the held cases
catch. The draws' other survivors are those of the releases before the mend:
26 on releases 1.0 to 1.3 and 24 and 30 on releases 1.4 and 1.5, each in the
register bank's choice between write paths of one row.

Known weaknesses
----------------

* The testbench cannot see the first cycle in which the link is in reset, so
  it checks ``w_ready`` and ``e_valid`` only from 8 cycles after ``rst_n``
  falls, and offers no word in those 8 cycles.
* The latency of the block's own packets, of status replies and of the queues
  is not specified and is not checked, apart from the FIR throughput of the
  workload. A fault that only delays them passes.
* Two transfer writes to one row in the same cycle, and a status reply still
  pending when the block is reset, are left out, because their outcome
  depends on timing that the specification leaves free. A fault in the choice
  between two write paths of one row is therefore not seen, whether the
  paths are two banks or a bank and the store stage. The file handshake keeps
  the store stage and the transfer side off one row in one cycle, and the
  owner checks confirm it on RTL for every run.
* The shifter is not tested on its own output as a source, because its
  result then depends on earlier outputs. The multiplier is tested on its own
  output only after a zero factor, the only case in which its product is
  defined, and the product is zero from then on. A fault that gives zero in
  place of the multiplier's own output therefore passes.
* A store channel that drops its busy flag at its last grant is not seen.
  The store's last word reaches the bank one cycle after that grant, and no
  bank read that a WAIT, SWAP or SEND lets through reaches the bank before it.
  Copies of the RTL with this fault in each of the four store channels pass
  every run.
* The cases keep every race out, so the order between channels and between
  the sample writer and the channels is never observed.
* The owner checks read signals inside the RTL, so they are not part of the
  sign-off's bench and do not run on netlists.
* The store of 3L in the first section of ``handshake`` is slow only because
  of the bank arbitration at that point. A change of arbitration could shorten
  it, and a SWAP that does not wait could then pass on the data alone. The
  owner checks would still report it.
* ``fir_cycles_per_output`` is taken between the headers of the first and
  the last result packet, so a first packet that leaves late makes the
  lanes look faster than they are. In the workload both packets leave 32
  cycles after the last output of their group issues, because every group's
  store has the same place in the list and no forwarded packet is near
  either of them.
* The credit's limit of 65535 is tested in the model only. A case file
  holds at most 16384 lines, so no run can send 65535 sample words without
  a testbench command that makes them.
* A clear of the credit in the cycle in which a sample word is written or an
  ARRIVE takes its words is never run, because the model cannot tell that
  cycle, and it refuses a clear while the transfer queue can still move.
* The workload passes on the RTL before the credit as well, because its
  modem stays ahead of the lanes, so only ``handshake`` tells the credit from
  a count since the start.
* The row bench ties the last instance's ``e_ready`` high and resets no
  instance during a broadcast. ``test=reset`` covers that reset for one block.
  The same holds for the release 1.3 row bench.
* The sign-off's bench check runs only the locked testbench. The mask
  testbench runs in the coverage and mutant checks, which do not count it at
  a release, so the release 1.3 cases are also run by the mutant draw above.
* Some LINK writes of the mask case carry ones in reserved bits, which the
  specification ignores on input although a writer must write them as zero.
* The workload's modem has the ring's first 24 words ready when the queues
  start and then stays ahead of the lanes, so its ARRIVEs wait only at the
  start and the figure measures the lanes. A modem that starts at the lanes'
  own rate makes the lanes wait for samples in the first groups, and the
  figure then measures the modem. The last section of ``handshake`` covers a
  modem slower than the lanes.
