caqueta_dsp design review
=========================

The plan was reviewed before any design work. The review took only the block
implementation specification and the plan, worked concrete cases through them
step by step and recomputed the budgets. Each fault that it could show is
listed below with its failing case, the change made to the plan and the test or
run that covers it. No target was relaxed.

The test names are testbench runs (``test=NAME,seed=N``). Each status gives the
run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With ``e_ready`` registered, the neighbour lowers ``w_ready`` at edge
       ``k`` while the block still sees the ready of the cycle before. The
       block loads the next word over the one it holds, which is lost or later
       sent twice.
     - serious
     - ``e_ready`` holds the two-entry east output buffer in its own cycle.
       ``w_ready`` stays registered from the skid buffer's occupancy.
     - ``test=backpressure,seed=1`` and ``test=backpressure,seed=2``, and the
       timing of the ``e_ready`` path within its 625 ps
     - passes in the sign-off bench check and in the four-state simulator
   * - R2
     - ``w_ready`` is registered high at edge ``t`` and the reset reaches the
       link in cycle ``t``. The word taken at ``t + 1`` is cleared by the
       reset.
     - serious
     - ``w_ready`` is low in every cycle in which the link is in reset. Every
       unit behind the link leaves reset no later than the link.
     - ``test=reset``
     - passes in the sign-off bench check and in the four-state simulator
   * - R3
     - A reset after a header and one payload word makes the next payload word
       read as a header, which is then applied as configuration or forwarded
       with a random length. A reset also cleared the chain IDs of the row.
     - serious
     - New ``w_sop`` and ``e_sop`` ports. After a reset the router drops words
       until one with ``w_sop`` high. The chain ID registers have no reset.
     - ``test=reset``
     - passes in the sign-off bench check and in the four-state simulator
   * - R4
     - With ``x[n] = x[n-15] = 20000`` and a coefficient of 16384, the
       symmetric pre-add wraps to -25536 in 16 bits, and the output is off by
       2^30 before scaling.
     - serious
     - A 17 x 16 multiplier. Its 33-bit product equals the sum of the two
       32-bit products and fits the 40-bit accumulator.
     - ``test=fir_extremes`` and ``test=workload``
     - passes in the sign-off bench check and in the four-state simulator
   * - R5
     - One parameter register serves the whole loop, so every tap uses ``c0``,
       and ALU2 adds each product to the sum of the previous output.
     - serious
     - A parameter pointer that steps each iteration and returns to its start
       for each output. A chained input reads zero in the restart cycle.
     - ``test=fir_extremes`` and ``test=workload``
     - passes in the sign-off bench check and in the four-state simulator
   * - R6
     - A half file of a sample ring released when a pointer leaves it is
       reloaded while outputs still need it. Released at the end of the
       macro-operation, the ring fills after nine outputs and the lanes read
       stale samples.
     - serious
     - A half file is released when the trailing pointer's start passes it. A
       ring is at least one half file longer than the window.
     - handshake protocol model (``make model``) and ``test=ring_laps``
     - passes in the sign-off bench check and in the four-state simulator
   * - R7
     - Under round-robin a sample word waits for bank 1 behind a store channel.
       The forwarded header behind it leaves 4 cycles after arrival, and up to
       13 with every channel busy.
     - serious
     - The sample writer has fixed priority at every bank. List writes from
       configuration packets have priority over list fetches.
     - ``test=contention``
     - passes in the sign-off bench check and in the four-state simulator
   * - R8
     - The CSR's clock gate is enabled by the configuration write strobe,
       which is 0 in reset. The CSR gets no clock edge and its start bit stays
       unknown.
     - serious
     - Each unit's reset is ORed into the enables of its clock gates.
     - four-state reset simulation (no control output unknown after reset)
     - passes in ``make reset-x``, three seeds, no unknown control output from cycle 8 after ``rst_n`` falls
   * - R9
     - A result packet is ready in cycle 0 just as a forwarded header reaches
       the west pins. The header leaves in cycle 6.
     - moderate
     - Forwarded packets have priority. A result packet starts only when no
       forwarded word is in the forward path and no forwarded header is at the
       west pins.
     - ``test=contention``, with result packets pending
     - passes in the sign-off bench check and in the four-state simulator
   * - R10
     - The cell table summed to 4 x 6,000 + 4 x 4,500 + 5,000 + 3,000 + 4,000
       = 54,000, which gives 56.7% utilization in the 120 x 155 um outline.
     - moderate
     - The table was corrected to 50,000. The outline, pin heights and scan
       bands are derived from the first synthesis, as fractions of the outline.
     - cell count of the first synthesis and the floorplan's utilization
       report
     - 46,727 cells at the first synthesis and 53.98% at the floorplan (``runs/README.rst``)

Second review
-------------

A second reading of the plan and the requirements raised four cases about the
file handshake, found by reasoning alone. Each now has a section of
``test=handshake``, and the owner checks (``make owner-checks``) compare every
register-bank access with the half-file owners in all twelve runs. Case S2 was
a fault in the design and the other three were already handled.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The swap rule spoke only of transfers into a half file. A STORE of a
       full result half file followed by a SWAP of it would let the lanes
       refill it before the store had read it, and the store would write
       new results in place of the old ones.
     - serious
     - None in the design. A SWAP already waited for every load and store
       dispatched before it (found by the protocol models, fault switch
       ``SWAP_SKIPS_STORES``). The specification now says that a store is
       dispatched only while the transfer side owns what it reads.
     - ``test=handshake``, first section, with the store slowed by eight
       loads and a sample packet, and the owner checks
     - already handled, passes on the RTL before and after S2, and in the
       sign-off bench of ``runs/signoff.rst``
   * - S2
     - No rule made a load wait for the link to write its bank words. With a
       modem slower than the lanes, each ring load read samples not yet
       written, and outputs came from stale samples with no stall or flag.
     - serious
     - A new transfer operation, ARRIVE ``n``, holds the transfer queue until
       the link has written ``n`` sample words since the queue was started.
       The specification now also states that transfers that no fence
       separates are unordered, and which entries are fences.
     - ``test=handshake``, last section (slow modem) and second section
       (store, WAIT, load of the same words)
     - fixed. Fails on the RTL before ARRIVE at its first FIR result, and
       passes with it in the sign-off bench of ``runs/signoff.rst``
   * - S3
     - If an ownership stall also froze the operations in flight, the results
       that a STORE waits for would stay in the pipeline, and the STORE, the
       SEND behind it and the LOAD and SWAP that end the stall would never
       move.
     - serious
     - None in the design. A stall stops only new issue, and the issued
       results are written and hand back their half file. The specification
       now says so in the section Compute side.
     - ``test=handshake``, third section, with a status word taken during the
       stall
     - already handled, passes in the sign-off bench of ``runs/signoff.rst``
   * - S4
     - Ownership at the end of a run was not stated. Handing everything back
       breaks the next discrete run, and keeping everything leaves half files
       that the next job's loads wait for, including a partly filled result
       half file.
     - serious
     - None in the design. A run keeps what the release rules have not
       handed back, and GIVE hands back the rest once every result has been
       written. The specification now states both, and that a job ends with
       a GIVE.
     - ``test=handshake``, fourth section (discrete FIR runs, a GIVE between
       jobs, and six outputs leaving two results in 3H)
     - already handled, passes in the sign-off bench of ``runs/signoff.rst``

ARRIVE review
-------------

ARRIVE changed the architecture after the plan's review, so it had a review of
its own. A reviewer new to the design read only the requirements, the
specification and the plan, worked cases at the limits, errors and mode
changes by hand, and showed the four faults below. The count that stops at
65535 within one run, words for other instances and reserved types, a reset
of the block mid-stream, an ARRIVE behind a SEND or a WAIT, a pausing modem,
two ARRIVEs in a row, an ARRIVE of 0 and the sample writer's bank priority
showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - The count ran from the queue's start. A list that wraps past entry 255
       found the count already met on its second pass, so its loads read old
       samples. A second job whose samples came before its start was not
       counted, and its first ARRIVE waited for words already sent.
     - serious
     - The count became a sample credit. Every sample word written adds one,
       whether the queue runs or not, a start leaves it as it is, and ARRIVE
       ``n`` takes ``n`` words from it (RTL commit ``254123e``).
     - ``test=handshake``, sections on chained jobs and on a list that wraps,
       and the arrival model's fault switch ``COUNT_FROM_START``
     - fixed. The chained jobs hang on the RTL of commit ``3eab2d6`` and pass
       on the credit
   * - A2
     - An ARRIVE whose words never came held both queues, since the SWAP
       behind it never ran, and nothing in the status word showed it. The
       only recovery was a reset, which also cuts packets passing through.
     - moderate
     - Status bit 2 shows an ARRIVE that waits, and bits 63:48 the credit.
       CONTROL bit 2 clears the credit and finishes the waiting ARRIVE. The
       specification says that the macro-operation queue stalls too.
     - ``test=handshake``, section with a status request and a clear while an
       ARRIVE waits
     - fixed. The status word is wrong on the RTL of commit ``3eab2d6``
   * - A3
     - The count was defined from the cycle in which a start is accepted and
       also by the order of the start word on the stream. Sample words still
       in the link at the start fell on different sides under the two rules.
     - moderate
     - With the credit there is no start boundary. An ARRIVE takes the next
       ``n`` sample words in stream order, and a clear in the cycle of a write
       leaves that word out, as the specification now says.
     - ``test=handshake``, chained jobs, whose second job's words are written
       while the first job runs, and the arrival model, which lets words come
       before a start in any cycle
     - fixed with A1
   * - A4
     - "A load reads every counted word as written" did not hold against a
       store dispatched before the ARRIVE to the same bank word, which the
       fence rules leave unordered, and said nothing of a SEND.
     - minor
     - The specification says that an ARRIVE is no fence and that a WAIT
       puts an earlier store first. Its promise now covers a SEND as well, and
       the interface lists the store case under Where requests meet.
     - ``test=handshake``, section with a SEND right behind an ARRIVE. The
       store case is left free and has no test
     - text changed. The SEND section passes on both RTLs

Broadcast review
----------------

Broadcast packets (release 1.1) change the link's routing rule, so the change
had a review before its RTL was written. A reviewer new to the design read
only the requirements, the specification with the change and the plan, and
worked a row of four instances through a broadcast cut short by a header, east
backpressure while a list write waits, a broadcast behind a result or a status
reply, a reset of one instance mid-broadcast with an access in the first cycle
after it, a broadcast sample packet against four sample credits, bit 55 on
types 4 to 15, and the row's last instance. The five faults below were shown.
The cut short by a header, the backpressure, the east order behind a started
result, the header after a reset, the credits of four instances and bit 55 on
the other types showed no fault. All five were faults of the text, and none
changed the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 16 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - A broadcast sample packet pauses on the stream after its third word.
       If the packet boundary at the east merge meant an empty forward path,
       a waiting result would start, its header would cut the broadcast short
       at every instance east of it, and those instances would apply three of
       eight words.
     - serious
     - The Link section defines the boundary as the end of the packet that
       the router has open, its length reached or cut short by a header, so
       results wait while a forwarded or broadcast packet pauses.
     - ``test=packets``, section with a paused broadcast and a waiting result
     - text changed
   * - B2
     - Sending a broadcast sample packet again after a reset cut it short
       raised the sample credit of the instances that had applied it whole, so
       their next ARRIVE passed on old samples.
     - serious
     - The specification tells you to recover by instance: lists and
       configuration again as a broadcast without start bits, missing samples
       as addressed packets, from each instance's sample count.
     - ``test=reset``, section with a reset during a broadcast, which sends
       the dropped rest of a packet again after a second reset
     - text changed
   * - B3
     - A status request followed by a broadcast sample packet. The reply waits
       behind the broadcast, and nothing said whether its status word counts
       the broadcast words.
     - moderate
     - The Status word section gives the cycle in which the word is read and
       says that a broadcast that goes ahead of the reply is counted whole.
     - ``test=packets``, section with a status request before a broadcast
     - text changed
   * - B4
     - A broadcast list write meets the queue's fetch of the same list SRAM.
       The specification gave the link priority only at the data banks.
     - moderate
     - No design change. The interface already gives list writes priority
       over fetches, and the specification now points to it for broadcast
       writes.
     - ``test=packets``, broadcast list sections, and the row bench, whose
       instances run from broadcast lists
     - text changed
   * - B5
     - Sentences of release 1.0 contradicted the change: consumption by chain
       field alone, a sample credit of words "addressed to this instance", bit
       55 of the headers that an instance sends, and the plan's 4-bit compare
       at the east merge.
     - minor
     - Each sentence now covers broadcast packets, sent headers carry bit 55
       at zero, and the plan's port budget reads the type and bit 55 too.
     - ``test=packets``, bit 55 on types 4 to 6
     - text changed

Smaller points
--------------

These points were taken into the plan without a row in the table:

* The SRAM chip and write enables are held low while ``scan_en`` is 1.
* Rounding is done in the store stage from all 40 bits.
* The chaining budget was corrected to about 1.09 ns of logic.
* The scan bands hold equal numbers of flip-flops.
* A SWAP waits for the loads before it, and a SEND for the stores before it.
* The register bank has four transfer read paths and four transfer write
  paths.
* A macro-operation definition takes two list entries.
* The SRAM clock pins and the ungated registers are balanced with the gated
  branches.

Two points were left to the specification. What a RUN with a loop counter of
zero does is defined there (section Macro-operation list). That the block does
not track whether the modem overwrites bank data not yet used is stated in
``doc/interface.rst`` (section Where requests meet).

Not taken
---------

The plan allows three or four lanes, although the block implementation
specification accepts three to five. A bank word carries one time step of four
lanes, so five lanes would need two words for each time step and double every
transfer. The cell count at four lanes decides the size, and a shortfall
corrects the planned size instead of the lane count.
