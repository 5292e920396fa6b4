caqueta_dsp protocol models
===========================

The transfer queue and the macro-operation queue pass half files of the
register bank between them by the rules in the specification, sections
Macro-operations, The file handshake and Transfers. Two Murphi models check
those rules. ``protocol/handshake.m`` treats every hand-over as a message
between the queues, and ``protocol/mop_pipeline.m`` runs the macro-operation
pipeline cycle by cycle against the owner table. Both check ownership, data,
order and deadlock, at the smallest size at which the requests of the two
queues collide. A third model, ``protocol/arrive.m``, runs the link's sample
writer and the transfer queue cycle by cycle and checks the ARRIVE operation
and the sample credit, at the smallest size at which a load can meet a bank
word that the link has not yet written and the stream can run ahead of the
queue's start.

Running the models
------------------

The models are not part of CI. You run them from the repository root:

.. code-block:: none

   make model
   make model-broken

``make model`` translates each model to C with rumur (Debian package
``rumur``), compiles the verifier with ``cc -O2 -mcx16`` and runs it on two
threads. It passes only if every property holds and the verifier ends normally
within five minutes. A missing tool, a crash or a time-out is a failure.

``make model-broken`` builds one copy of each model for each fault switch (see
Fault switches), with that switch set, and passes only if the checker reports
an error in every copy. It prints the error that each copy ends with.

Everything is written to ``build/model/``, or to the folder that you give as
``MODEL_DIR`` on the make command line. The log of a run
(``build/model/NAME.log``) ends with the trace of the first error, one rule a
step, showing only the variables that changed. Because the verifier runs on two
threads, a model that holds several different errors can report a different
one from one run to the next.

Size and configurations
-----------------------

The handshake and pipeline models use the same reduced sizes. A half file
holds two entries instead of four, so every rule that depends on where a
pointer lies within a half file is still exercised.

.. list-table::
   :header-rows: 1

   * - item
     - size in the models
   * - half file
     - 2 entries
   * - sample ring
     - window plus one half file (2, 3 or 4 half files)
   * - result ring
     - 2 half files, result step +1
   * - outputs of a run
     - 8 (4 in configuration 2)
   * - store delay
     - 1 to 4 cycles (pipeline model only)

The two models start in every combination of the four configurations below
and two styles of transfer list, and the pipeline model also in every store
delay. In every configuration pointer A steps -1 from the newest sample of the window
and pointer B steps +1 from the oldest, both move by the restart step after
each output, and B is the release pointer. Configuration 1 has the shape of
the 16-tap symmetric FIR, reduced to an inner count of 2.

.. list-table::
   :header-rows: 1

   * - configuration
     - inner count
     - window
     - restart step
     - sample ring
   * - 0
     - 1
     - 2 samples
     - +1
     - 2 half files
   * - 1
     - 2
     - 4 samples
     - +1
     - 3 half files
   * - 2
     - 1
     - 2 samples
     - +3
     - 2 half files
   * - 3
     - 3
     - 6 samples
     - +1
     - 4 half files

The transfer list is built when the model starts, by following the fastest run
of the outputs. The list begins with a SWAP of the result ring. Each LOAD moves
one half file of samples, a SWAP follows each group of loads, each STORE moves
one half file of results, and a SWAP after a STORE hands that half file back
when a later output writes it again. The prefetching style loads every half
file as soon as the trailing start has passed its old contents and stores as
late as it can. The just-in-time style loads only what the next output needs
and stores each half file of results as soon as its outputs have issued. In
both, no entry waits for a half file that depends on an entry behind it (see
decision 7).

What the models check
---------------------

Ownership
   Exactly one side owns each half file, and a hand-over in flight counts as
   its owner. A load lands only in a half file that the transfer side owns,
   and a store reads only such a half file. The compute side reads and writes
   only half files that it owns. A swap that reaches a compute side which
   already owns the half file, or a hand-back that reaches a transfer side
   which already owns it, is an unexpected message and an error.

Data
   Every operand read must find the sample number that the output expects. An
   older sample means that the compute side read the half file before its
   load, a newer one that a load overwrote a sample still needed, and an empty
   entry that the half file was never loaded. Every store must find the
   results of exactly the outputs it expects.

Order
   The transfer list is dispatched in order, outputs issue in order and
   results are written in order. The data checks above compare sample and
   output numbers, so an entry that overtakes another shows up as wrong data.

Deadlock
   A state in which nothing can move before all work is done is an error. A
   liveness property also requires that from every reachable state all work
   can still finish.

The handshake model
-------------------

The transfer side dispatches the list in order. A LOAD or STORE waits until the
transfer side owns its half file and then stays in flight until it completes,
in any order with other transfers. A SWAP waits until the transfer side owns
every half file in its mask and every load and store dispatched before it has
completed, and then sends one swap message for each half file. END waits until
no transfer is in flight.

The compute side issues one whole output at a time once it owns every half
file that the output reads and the half file that its result goes to, and once
no result in the pipeline is due to hand that half file back. It reads the
operands, applies the ring release rule and queues the result. Results are
written later, in order, after any delay, and the result release rule is
applied at each write. GIVE runs once every result is written and hands back
every half file that the compute side owns.

Swap and hand-back messages arrive after any delay and in any order. This makes
the model looser than the block, in which a hand-over takes one cycle.

The pipeline model
------------------

The pipeline model replaces the messages with the owner table, a register that
both queues read at the start of a cycle and change at the end of it. In each
cycle the issue stage issues one iteration. Before the first iteration of an
output it checks the owner table for every half file that the output reads and
for its result half file, and stalls all lanes if one is missing. The other
iterations of an output issue in the following cycles without a check. The
last iteration applies the ring release rule in its own cycle and enters the
store pipeline, and the result is written at the end of cycle
``t + store_delay + 1``, when the result release rule is applied.

In each cycle the transfer queue may dispatch its head entry or wait, and any
transfer in flight may complete. A SWAP may go in the cycle in which the last
transfer before it completes. The model therefore covers every latency of the
list fetch, the channels and the bank arbitration.

The arrival model
-----------------

The arrival model follows the sample writer, the transfer queue's sample
credit and the load channels in the cycle steps of the RTL. In any cycle the
modem hands the next sample word to the sample writer, or pauses, and it may
do so before the queue starts. The queue is started once, in any cycle, and
takes its first entry in a later cycle. A word at the sample writer in cycle
``c`` is added to the credit at the end of that cycle, whether the queue runs
or not, and is written into its bank word at the end of cycle ``c + 1``. An
ARRIVE ``n`` finishes in a cycle in which the credit holds at least ``n``, and
``n`` is taken from the credit at the end of that cycle, while a word added in
the same cycle still counts. The queue can take the next entry in the same
cycle. The credit has its own clock gate in the RTL, which the model leaves
out. The gate's enable covers every cycle in which the credit changes, so the
credit behaves as if it were clocked in every cycle. A LOAD dispatches in a
later cycle to the lowest free load channel. The channel requests one bank
word a cycle from the next cycle on, and a granted word is read from its bank
at the end of the cycle after the grant. The sample writer has priority at
its bank, and a bank takes one access a cycle. Beyond that the grants, the
fetch of the next entry and the LOAD's wait for a channel and for its half
file are free choices, so the model covers every latency of the list fetch,
the owner table and the bank arbitration.

.. list-table::
   :header-rows: 1

   * - item
     - size in the arrival model
   * - sample stream
     - 4 words in two packets of 2
   * - bank
     - 4 bank words, one in each bank
   * - LOAD
     - 2 bank words (a half file of two entries, as above)
   * - load channels
     - 2
   * - sample credit
     - 0 to 4
   * - starts of the queue
     - 1, in any cycle

The transfer list is ARRIVE ``n``, a LOAD of the first packet's bank words,
ARRIVE ``4 - n``, a LOAD of the second packet's bank words and END, so the
two ARRIVEs take every sample word exactly once. The model starts with every
``n`` from 0 to 4, and with the packets going either to bank words 0 and 1 and
then 2 and 3, or the other way round, which gives 10 start states. With ``n``
of 0 or 1 the first LOAD also reads bank words that no ARRIVE covers, and with
``n`` of 3 the first ARRIVE already takes a word of the second packet. Any
number of the four words can come before the start, and the first LOAD can
still be reading when the second one dispatches.

The model checks one property of its own. In every cycle in which a load
channel reads a bank word that one of the first ``n`` sample words writes,
where ``n`` is the sum of the ARRIVE values ahead of the LOAD in the list, the
bank word must hold that sample word or a later one. Because the credit starts
at 0 after reset and the list takes every word once, these are the words that
those ARRIVEs take. A read of a bank word that no ARRIVE covers is not checked,
because the specification leaves its order free. Deadlock and liveness are
checked as in the other models. A run is done only when the queue has reached
END and every sample word is in its bank word, so a queue that waits at an
ARRIVE for words that have already come is reported as a deadlock.

Results
-------

The figures below are from one run of each target with rumur v2025.02.02 and
gcc 12.4, on two threads. Each verifier ran well within the five-minute limit,
so no model is cut down. The run times are from running each verifier once
more under ``time``. Translating and compiling a model takes about three
seconds, and in the same run ``make model`` took 8 s from an empty build folder
and ``make model-broken`` 45 s after it.

.. list-table::
   :header-rows: 1

   * - model
     - start states
     - states
     - rules fired
     - run time
     - result
   * - handshake
     - 8
     - 3,864
     - 9,552
     - 0.1 s
     - every property holds
   * - mop_pipeline
     - 32
     - 3,169
     - 7,330
     - 1.1 s
     - every property holds
   * - arrive
     - 10
     - 2,140
     - 19,876
     - 0.2 s
     - every property holds

What the models leave out
-------------------------

The handshake and pipeline models cover one macro-operation run with disjoint
operand and result rings, result step +1, one result half file at a time and
positive restart steps. They leave out the following, which the testbench has to cover:

* full-file, full-row and half-row transfers, repeats and strides (every
  transfer in the models is one half file),
* SEND and WAIT, discrete runs, several runs in one list and redefined
  registers, and ARRIVE, which only the arrival model has,
* operand and result rings that overlap, and an operand read of a result
  through the ``t + store_delay + 2`` rule,
* negative restart steps, and pointer A as the release pointer,
* result steps other than +1. With a step of 3, for example, the write to
  position 6 hands back a half file into which positions 4, 7 and 5 are still
  to be written, so those outputs stall until the transfer side has stored
  and returned it,
* the lanes, which share one owner table and act alike, so one lane stands for
  all.

The arrival model has no half files, stores, sends or compute side. It also
leaves out the following:

* the credit's saturation at 65535, because its credit stops at 4, the length
  of the stream,
* the clear with bit 2 of CONTROL, which also finishes an ARRIVE that waits,
  and a reset in the middle of a stream,
* more than one start of the queue and more than one pass of the list. The
  words that the modem sends before the one start stand for a stream that
  runs ahead of the next job or the next pass,
* sample words addressed to other instances, which are forwarded and not
  counted, and the router and west input stage ahead of the sample writer,
  which only add pauses,
* loads longer than two words, repeats and strides, and the register-bank side
  of a load, which the model ends at its bank reads,
* more than two load channels, and the round-robin order of the grants, which
  the free choice of grants stands in for,
* a stream that overwrites a bank word that a load has still to read, and a
  list whose ARRIVEs take more or fewer words than the stream holds, both
  faults of the list or the modem rather than of the block.

The cycle steps of the arrival model were taken from the RTL of the link, the
bank crossbar, the transfer queue and the load channel. They have not been
compared with a simulation.

Findings
--------

Items 1 to 4 answer the four questions that the models were built around.
Items 5 and 6 are further faults that the checker found, and items 7 and 8 are
the results of the arrival model.

1. The compute side stalls only before an output and the iterations in flight
   finish. This holds in the pipeline model for every configuration and store
   delay. The in-order transfer list can deadlock with the compute side,
   however. With ``EARLY_STORE`` the list puts the STORE of a result half file
   ahead of a LOAD that one of that half file's outputs needs. The STORE waits
   for the hand-back at that output's write, and the output waits for the load
   behind the STORE. Both models report the deadlock. The block cannot prevent
   this, so the specification needs a rule for the list (decision 7). With
   lists that follow it, neither model deadlocks.

2. The ring release rule, with a ring one half file longer than the window,
   never lets a load overwrite a sample still needed and never deadlocks, for
   the FIR access in configurations 0, 1 and 3, and for the restart step of +3
   in configuration 2 once decision 4 is made. With a ring only as long as
   the window (``SHORT_RING``), the leading pointer wraps into a half file
   that the compute side still holds from the previous lap. The issue check
   passes, because the compute side owns that half file, and the output reads
   a sample of the old lap. With a restart step that carries the start past a
   whole half file (configuration 2 under ``SINGLE_RELEASE``), the rule as
   written hands back only the half file the start left, never the one it
   skipped, and both models deadlock (decision 4).

3. The result release at write hands back a half file with results still to
   be written once the results in flight wrap around the result ring
   (``NO_PENDING_CHECK``). Output 4 issues while output 1's result is still in
   the pipeline, because the compute side still owns result half file 0.
   Output 1's write then hands that half file back, and output 4's result is
   written into a half file that the transfer side owns. The pipeline model
   finds this at an inner count of 1 and a store delay of 3. At full size,
   with a one-file result ring and half files of four entries, it can happen
   whenever ``store_delay`` is at least four times the inner count and the
   operands are ready. The FIR (inner count 8, store delay 5) is not
   affected. The fix is a pending check (decision 3).

4. A SWAP that waits for every load dispatched before it keeps the compute
   side from reading a half file before its load completes. Both models pass
   with the rule. With ``SWAP_SKIPS_LOADS`` the handshake model lets a load
   land in a half file that the compute side owns, and the pipeline model lets
   the compute side read an entry that was never loaded.

5. A SWAP that does not wait for stores (the rule as first written, switch
   ``SWAP_SKIPS_STORES``) hands a result half file to the compute side while a
   STORE is still reading it. Both models report a store reading a half file
   that the compute side owns, after which a new result can replace one not
   yet stored (decision 2).

6. Releasing a half file when the release pointer's read position leaves it
   (``BROKEN_RELEASE``, the failing case of design review R6) hands back a
   half file that the next output still reads. With the prefetching list the
   transfer side reloads it and the next output reads a sample of a newer
   lap. With the just-in-time list the compute side stalls for the half file
   that it gave away, while the list waits for a STORE that needs that output,
   so both queues stop. Both outcomes are reported in different runs.

7. A load behind an ARRIVE reads every sample word that the ARRIVE took as
   written, for every split of the stream between the two ARRIVEs, every
   packet order and every cycle of the start. With ``LOAD_PASSES_ARRIVE`` the
   queue takes the LOAD while the ARRIVE is unfinished. In the trace of the
   ``make model-broken`` run the modem has sent nothing when the first LOAD's
   channel reads bank word 2. The property depends on the latency of the load
   path. A word is written into its bank one cycle after it is added to the
   credit, and the earliest bank read of a load behind the ARRIVE comes four
   cycles after that. The sample credit left these steps as the count had
   them. Copies of the credit model with extra register stages between the
   credit and the bank write held with two extra stages and failed the
   property with three, where the late write and the load's read of the same
   bank word fell in one cycle (one run each, outside ``make model``). A change
   to the sample writer or the load path should therefore be run through this
   model again with the new latencies.

8. The sample credit keeps the words that the stream sends ahead of the
   queue's start. The model passes with any number of the four words sent
   before the start, a word at the sample writer in the cycle of the start
   included. With ``COUNT_FROM_START`` the start clears the credit, as it
   cleared the count. In the trace of the ``make model-broken`` run the modem
   sends all four words before the start, and the start falls in the cycle in
   which the last of them is at the sample writer. The credit goes from 3 to
   0, and the first ARRIVE (1) then waits for words that have already come.
   The run cannot reach END, and the checker reports a deadlock. The invariant
   alone does not see this fault, because a credit that is too small only
   holds a load back. A copy with the switch set and without the deadlock
   check and the liveness property passed, a copy with only the liveness
   property reported it, and a copy in which the modem sends its first word
   after the start passed (one run each, outside ``make model``). The fault
   shows only when words come before the start.

No run reported an unexpected message, a double hand-over, or a change of one
half file's owner by both sides in one cycle.

Decisions for the specification
-------------------------------

The models assume the following rules, which the specification does not yet
state or states otherwise. Each is worded so that it can go into the section
named.

1. The file handshake. A change of owner takes effect at the end of the cycle
   in which it is made. The issue stage's check and the transfer queue see the
   owners as they stood at the start of the cycle, with no bypass. A half file
   is never handed over and handed back in one cycle, because each side acts
   only on half files that it owns.

2. The file handshake, Transfer side. A SWAP waits until the transfer side owns
   every half file in its mask and every load and store dispatched before it
   has completed, and then hands them all over in one cycle. It may do so in
   the cycle in which the last of those transfers completes.

3. The file handshake, Compute side. Before the first iteration of an output
   issues, the issue stage also waits while a result in the pipeline is due to
   hand back the half file that this output's result goes to. The block can
   keep one bit for each half file, set when the last iteration of an output
   whose write will hand back its result half file issues, and cleared at that
   write.

4. The file handshake, Compute side. When the last iteration of an output
   issues, every half file that the release pointer's start has passed is
   handed back in that cycle. This is more than one half file when the restart
   step carries the start past the end of the next half file.

5. Pointers. The release pointer must be the operand pointer whose start is
   the oldest sample that any later output reads, and its restart step must
   not be negative.

6. The file handshake, Compute side. The window is the run of ring positions
   from the release pointer's start to the farthest position that an output
   reads, and the ring must be at least one half file longer than it.

7. Transfers. The queue dispatches in order, so an entry that waits for a half
   file from the compute side must come after every LOAD and SWAP that the
   outputs it waits for need. A STORE of a result half file must therefore
   come after the loads and swaps of every sample that the outputs written
   into it read. A list that breaks this stops both queues, and only a reset
   recovers the block.

Fault switches
--------------

The handshake and pipeline models have the same seven switches, all false in
the models as written. The first four are deliberate faults that show that the checks work. The last
three restore a rule as the specification first stated it, before decisions 2,
3 and 4.

.. list-table::
   :header-rows: 1

   * - switch
     - change
     - handshake model reports
     - pipeline model reports
   * - ``BROKEN_RELEASE``
     - a half file is handed back when pointer B's read position leaves it
     - a sample overwritten by a newer lap, or a deadlock
     - a deadlock, or a sample overwritten by a newer lap
   * - ``SHORT_RING``
     - the sample ring is only as long as the window
     - a sample read before its load
     - a sample read before its load
   * - ``EARLY_STORE``
     - each STORE is listed ahead of its outputs' loads
     - a deadlock
     - a deadlock
   * - ``SWAP_SKIPS_LOADS``
     - a SWAP does not wait for earlier loads
     - a load lands in a half file that the transfer side does not own
     - an entry read that was never loaded
   * - ``SWAP_SKIPS_STORES``
     - a SWAP does not wait for earlier stores
     - a store reads a half file that the transfer side does not own
     - a store reads a half file that the transfer side does not own
   * - ``NO_PENDING_CHECK``
     - the issue check ignores pending result hand-backs
     - a result written into a half file that the compute side does not own
     - a result written into a half file that the compute side does not own
   * - ``SINGLE_RELEASE``
     - the ring release hands back only the half file that the start left
     - a deadlock
     - a deadlock

The arrival model has two switches, also false as written.
``LOAD_PASSES_ARRIVE`` lets the queue take the entry after an ARRIVE at once,
whatever the credit, so a LOAD passes an unfinished ARRIVE. The ARRIVE takes
its words only if the credit already holds them. ``COUNT_FROM_START`` restores
the count from the queue's start. The credit is cleared in the cycle in which
the queue starts, and a word added in that cycle is lost. ``make model-broken``
prints for them:

.. code-block:: none

   model: caught arrive-LOAD_PASSES_ARRIVE: invariant "a load behind an ARRIVE reads every taken word as written" failed
   model: caught arrive-COUNT_FROM_START: deadlock

Bench tests from the counterexamples
------------------------------------

Each counterexample is restated below at full size, as a case that the
testbench can run. Half file ``h`` is half ``h mod 2`` of file ``h / 2``, and
the FIR is the one in the specification's Timing section, with the sample ring
in files 0 to 2, pointer B as the release pointer and results in file 3 with
step +1.

List order deadlock (``EARLY_STORE``)
   The list loads half files 0 to 3 (samples 0 to 15), swaps half files 0 to 3,
   6 and 7, and then stores half file 6 before it loads half file 4 (samples 16
   to 19). Output 0 is written. Output 1 needs sample 16 and waits for the
   load, which waits behind the STORE, which waits for output 3. A status
   request shows both queues busy, owner bits ``0xCF`` and one result written,
   and the status stays so. Only a reset ends the case. The reference model
   could instead refuse a list that breaks decision 7.

Result ring wrap (``NO_PENDING_CHECK``)
   A macro-operation with an inner count of 1 copies samples through ALU1
   (function 2 on RDA, ``store_src`` ALU1, scale 0) with ``store_delay`` 15.
   Pointers A and B read files 0 and 1 (step 0, restart +1), there is no
   release pointer, and results go to a one-file ring in file 3. The run has 16
   outputs. The list loads and swaps files 0 and 1 with half files 6 and 7.
   Then a LOAD into file 2 with a long repeat holds up the queue, and after it
   come STORE half file 6, SWAP 6, STORE 7, SWAP 7, STORE 6 and STORE 7, to
   consecutive bank addresses. The 16 stored words must be samples 0 to 15.
   Without the pending check, output 8 issues before output 3 is written, its
   result lands in half file 6 after the hand-back, and the first STORE, held
   up behind the long LOAD, stores sample 8 where sample 0 belongs.

STORE followed by SWAP (``SWAP_SKIPS_STORES``)
   The same copy with ``store_delay`` 1, and a list in which SWAP half file 6
   directly follows STORE half file 6, with no SEND or WAIT between. The long
   LOAD into file 2 stays ahead of the STORE, so that the STORE dispatches
   while the last repetitions are still in flight and its bank reads wait
   behind them. The first STORE must store samples 0 to 3. If the SWAP does
   not wait for the store, outputs 8 to 11 are written into half file 6 while
   the store still reads it.

Decimating FIR (``SINGLE_RELEASE``)
   The FIR with both restart steps +8, so that output ``n`` reads samples
   ``8n`` to ``8n + 15``, runs for 12 outputs, which is four laps of the ring.
   After output 0 the start moves from position 0 to position 8 and must hand
   back half files 0 and 1. Every result must match the reference model. Under
   the rule as first written, half file 1 is never handed back, so output 2
   reads samples 4 to 7 in place of samples 28 to 31, or the list stops at the
   load of half file 1.

Ring only as long as the window (``SHORT_RING``)
   The FIR over a two-file ring is a configuration that the specification
   forbids. Output 1 reads the old sample 0 in place of sample 16, and the
   issue check cannot see it. This is not a behaviour of the block to test,
   so the reference model should refuse such a case.

Early release and early SWAP (``BROKEN_RELEASE``, ``SWAP_SKIPS_LOADS``)
   These are covered by ``test=ring_laps``, whose inner count of 8 makes the
   read position leave a half file long before the start does, and by a case
   in which a SWAP directly follows the LOAD that it hands over while the
   load's bank reads wait behind other channels. Every result must match the
   reference model.

Load passing an ARRIVE (``LOAD_PASSES_ARRIVE``)
   This is the last section of ``test=handshake``, in which the FIR's bank
   words hold old samples when the queues start, the new samples come slower
   than the lanes use them, and each half-file load waits in an ARRIVE for its
   last sample word. A load that passes its ARRIVE reads old samples, and the
   outputs no longer match the reference model. The verification document,
   section Results, records that this section fails on the RTL before ARRIVE.

Stream ahead of the start (``COUNT_FROM_START``)
   The modem sends a sample packet of four words to the bank words of a
   half-file load and only then starts the transfer queue with bit 1 of
   CONTROL. The list begins with ARRIVE 4 and that LOAD. A status reply taken
   before the start must show a credit of 4, and the queue must pass the
   ARRIVE at once and reach END. A queue that cleared the credit at the start
   would wait at the ARRIVE, and the status word would show the ARRIVE wait
   bit.
