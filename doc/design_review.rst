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

Speed grade findings
--------------------

Release 1.2, the 1 GHz speed grade, is laid out anew from release 1.1's tree.
Reading release 1.1's layout for it gave findings F2 to F4, and the review of
the grade in the plan's record gave G1 to G4. Each is answered by a run of the
grade (``runs/grade.rst``), whose figures come from the layout of commit
``7f9943f`` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 20 25 8 24 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - F2
     - The placer is not fenced, so each lane forms two clusters and the
       lanes interleave.
     - Release 1.1's picture (``doc/layout.png``) shows lane 2 under the
       east bank pair and again in the middle of the die, and lanes 0 and 1
       each above and below the queues.
     - moderate
     - Each lane gets a region, a strip a quarter of the core wide, for
       global placement (``flow/fences.tcl``). The regions are released
       after it, because the placer keeps every other cell out of a region,
       clock and repair buffers included.
     - The grade's picture (``doc/layout_1g.png``) shows each lane as one
       strip. The nets inside a lane average 4.37 to 4.52 um at the final
       stage, against 4.17 to 4.70 um in release 1.0, so the strips did not
       shorten them (``make grade-paths``).
   * - F3
     - On the worst setup path of releases 1.0 and 1.1 the launch clock
       arrives later than the capture clock at SS, so the tree works against
       the critical path.
     - Release 1.1 timed with the grade's SDC: ``mul_b_sel[2]`` to
       ``mul_high_q[16]`` of lane 0 misses by 212.0 ps, launched at
       280.0 ps and captured at 233.9 ps, with 18.9 ps of common-path credit.
     - moderate
     - The path report gives the launch and capture arrivals and the credit
       of the 20 worst setup paths at every stage. The launch registers, the
       operand selects, hang on the lane's configuration gate and the
       multiplier registers on the lane gate, about 21 ps later at nominal
       delay. A trial on the grade's clock-tree database let the router's
       tree repair spend up to 30 ps of skew on the data paths within a 60 ps
       bound: setup stayed at +38.8 ps and hold fell from +14.0 to +4.6 ps,
       so the tree stays as built. The high product registers leave little
       room anyway, because their own paths to ``mul_out`` are within 8 ps
       of the worst slack.
     - ``make grade-paths``: at the final stage the worst path,
       ``mul_a_sel[2]`` to ``mul_low_q[23]`` of lane 3, meets by 43.5 ps,
       launched at 282.4 ps and captured at 235.8 ps with 21.3 ps of credit.
       ``make clock-tree`` on the grade: 293.8 ps of insertion and 32.2 ps
       of skew.
   * - F4
     - Release 1.0's setup margin came from repair stopping at the first
       positive slack, with 3.3% SLVT against a budget of 35%.
     - The worst 800 MHz path meets by 38 ps in the flow's final report
       through RVT full adders and an ``OA332``.
     - moderate
     - Repair aims at 20 ps of setup slack at every stage
       (``SETUP_SLACK_MARGIN``), SLVT is open to synthesis and repair, and
       the path report counts the thresholds at each stage.
     - The grade meets by 43.5 ps in the flow's final report and by the
       sign-off figure of ``runs/grade.rst``, with 5.8% SLVT (3,191 of
       55,111 cells, ``make slvt-share``).
   * - G1
     - Spare flip-flops fail the scan-shift and clock-tree scripts.
     - A tied spare scan flip-flop is in no chain and has no clock arrival.
     - serious
     - The spares carry the prefix ``spare_``. Both scripts leave out a cell
       only if it has the prefix and every input is tied, print the count,
       and fail on a working flip-flop with the prefix.
     - On the grade both scripts pass and leave out 82 spare flip-flops.
       ``make scan-shift-spare-bad`` and ``make clock-tree-spare-bad`` fail
       as they must.
   * - G2
     - The kept outline and a 54% starting-utilization check on the grade's
       own floorplan cannot both hold.
     - Synthesis at 1.0 ns adds cell area, and the outline must stay release
       1.1's.
     - serious
     - The outline script reads release 1.1's floorplan report, as the ECO's
       does, and the grade's own utilization goes into its run record.
     - ``make outline`` on the grade passes on release 1.1's report
       (53.89%, 1.3011). The grade starts at 54.33% after the scan swap and
       ends at 61.38% (``runs/grade.rst``).
   * - G3
     - A speed patch in ``eco/`` would change release 1.1.
     - ``make eco-tree`` applied every ``eco/*.patch``.
     - serious
     - The release 1.1 tree takes its two patches by name, and the grade's
       own patches would live in ``grade/``. No speed patch was needed.
     - ``make eco-signoff`` and its record check in the grade's release run.
   * - G4
     - Nothing moves the grade's description to 1.0 ns.
     - The copied description kept ``period_ns`` 1.25, so the bench and the
       power analysis would run at 800 MHz against a 1.0 ns SDC.
     - serious
     - ``eco/make_tree.py --period-ns 1.0`` gives the grade tree's ``clk`` a
       period and target of 1.0 ns.
     - ``make grade-function`` (bench at 1.0 ns, in CI), the sign-off's
       bench and power checks and ``make idle-power`` on the grade.

Speed grade plan
----------------

One reviewer read the plan's section Speed grade: 1 GHz with the rest of the
plan, the specification, the earlier reviews, release 1.1's run record and the
project sign-off scripts document. The files read were the grade's locked
limits, ``constraints/grade_func.sdc``, ``func.sdc`` and ``shift.sdc``,
``flow/grade.mk``, ``config.mk``, ``fences.tcl``, ``spares.tcl``,
``grade_floorplan.tcl``, ``grade_place.tcl``, ``macros.tcl``,
``post_cts.tcl``, ``stage_summary.tcl`` and ``path_report.tcl``, the Makefile's
grade section with ``tools/tools.mk``, and the scripts ``scan_shift.py``,
``clock_tree.tcl``, ``outline.py``, ``slvt_share.py``, ``idle_power.py``,
``window_power.tcl``, ``liberty_models.py``, ``block_sdc.py``,
``block_sdc_check.py``, ``row_timing.py`` and ``spare_cells.py``, and the
grade's sign-off configuration. Most of the grade's files were committed
during the review (commits ``0a8f10e`` and ``72aaacf``), and the findings hold
for the plan and for those commits. The figures come from runs in the working
checkout's build folder: the grade's synthesis, a trial global placement with
the regions, two runs of the grade's clock-tree stage (the first with the
regions kept through placement, the second with them released after global
placement) and release 1.1's final timing report. The clock-tree databases
were only queried, and the Liberty tables of the kit were read for the delay
and leakage ratios. The RTL and its patches, the benches and the sign-off
command were not read, and no stage was run for this review. Findings G1 to
G4 are not repeated.

.. list-table::
   :header-rows: 1
   :widths: 5 20 25 8 24 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - P1
     - The lane regions keep every cell outside the lanes' groups out of the
       strips, clock buffers included, although the plan says that clock and
       repair buffers can be placed there. The four strips span the whole
       core width from 21.87 to 100.98 um, so no leaf buffer can sit among a
       lane's registers. Repair buffers, on the other hand, join the lane's
       group.
     - In the first clock-tree run none of the 502 clock buffers lay inside a
       strip, and a lane's leaf buffer reached its farthest register over a
       median of 34.3 um (9.7 um outside the lanes). The tree came out at
       ``Latency 212.3 - 346.7 ps, skew 134.4 ps, largest slew at a register
       101.3 ps`` (CTS-0901), and the stage summary gave clock arrivals of
       225.3 to 358.1 ps at SS, a spread of 132.8 ps against the limits of
       350 ps and 80 ps. The lane groups grew from about 8,700 to about 9,800
       cells through repair. The transfer list SRAM and its halo also take
       257 um2 of lane 0's strip, which global placement filled to 59.0%
       (GPL-0019), not 55%.
     - serious
     - The regions steer global placement only and are released in the
       placement hook before any step adds cells (commit ``0a8f10e``). The
       plan says so, with lane 0's strip at 59%.
     - The second clock-tree run, with the regions released, gave
       ``Latency 228.7 - 260.5 ps, skew 31.7 ps``. On the signed-off layout
       the clock-tree script measures 293.8 ps of insertion and 32.2 ps of
       skew at SS, and the picture shows each lane as one strip.
   * - P2
     - No flow step adds the spare cells. The grade's placement hook sources
       only ``scan_stitch.tcl`` and releases the regions, and the Makefile
       names ``flow/spares.tcl`` (not yet committed) only in ``PLACE_HOOKS``,
       which enters the placement stamp and nothing else. Once added, the
       clusters are counted at global placement, before the repair, clock and
       hold buffers.
     - Both grade placements hold no instance named ``spare_c*``, so
       ``scripts/spare_cells.py`` would end in ``no spare cells``. With the
       hook fixed, about 47,750 logic cells at global placement give 32
       clusters of 14 spare cells (448), which meets the script's 0.8% floor
       only up to 56,000 logic cells. The second clock-tree run already holds
       about 54,000 before the hold repair of global routing (885 buffers in
       release 1.0), and the first held 56,501.
     - serious
     - ``flow/grade_place.tcl`` sources ``flow/spares.tcl`` after the
       stitching and the release of the regions, and ``SPARE_SHARE_PCT`` is
       1.2 at global placement, so that the final layout keeps about 1%.
     - The placement log prints 41 clusters with 574 spare cells, and
       ``make spare-cells`` passes on the grade's final DEF (1.05% of 54,496
       logic cells) and fails on release 1.1's (``make spare-cells-bad``).
   * - P3
     - The grade's hand-off views and row checks run on the 800 MHz
       constraints, and the plan's table of grade files has nothing for them.
       ``block_sdc.py`` and ``block_sdc_check.py`` take each mode's SDC as
       ``constraints/<mode>.sdc`` with no option, ``row_timing.py`` takes
       ``scripts/row_func.sdc`` (1,250 ps), and no grade target makes views
       or runs the row checks. ``make grade-signoff-scripts`` gives the
       clock-tree script the grade's SDC, but ``idle_power.py`` keeps its
       default ``constraints/func.sdc``.
     - ``make views-files`` on the grade writes ``caqueta_dsp_func.sdc`` with
       ``create_clock -period 1250`` and 625 ps port delays. ``block-sdc``
       compares it with the same 800 MHz file and passes, and ``row-timing``
       times four grade blocks at 1.25 ns. An ``e_data`` output 450 ps after
       the clock into a neighbour whose decode takes 560 ps misses the 1 GHz
       row by about 60 ps and passes every check. Correct views made from
       ``grade_func.sdc`` would instead fail ``row-timing`` at its comparison
       with ``row_func.sdc``.
     - serious
     - The view scripts take each mode's SDC (``--project-sdc``) and the
       row's SDC (``--row-sdc``), and ``make grade-views`` passes
       ``grade_func.sdc`` and ``scripts/row_grade_func.sdc``. The
       idle-power script takes the period from the grade tree's
       description, and its SDC plays no part in it.
     - The grade's delivered SDC carries ``-period 1000`` and 500 ps port
       delays, ``row-timing`` passes at 1 GHz, and the row script fails when
       the grade's row SDC meets release 1.1's views (integration notes,
       section Release 1.2 views).
   * - P4
     - The plan gives release 1.1's header decode as about 420 ps against a
       420 ps budget, and the synthesized cone as mostly RVT, so that SLVT
       would close it. Release 1.1's path from the pin also holds the port
       wire and two hold buffers, and the grade's cone is mostly LVT, where
       SLVT gains only 15 to 20%.
     - In release 1.1's final timing report (flow report at SS),
       ``w_data[63]`` reaches ``u_link.spare_valid`` in 522 ps: 22 ps of port
       wire, 54 ps and 27 ps in ``hold5815`` and ``hold5859``, and 419 ps in
       the input buffer and the decode, where 7 of 15 cells are already SLVT.
       Under ``grade_func.sdc`` this path misses by about 116 ps. The grade
       synthesis' worst path, ``w_data[63]`` to ``u_link.status_pending[1]``,
       takes 615 ps in 15 cells (6 RVT, 7 LVT, 2 SLVT), and SLVT on every
       cell still leaves about 470 ps at ideal wires.
     - moderate
     - The plan gives the 522 ps path as measured. The layout met the
       budget with SLVT on the decode and the link at the west pins, so no
       RTL patch was written.
     - ``make grade-paths``: the west inputs meet by 37.9 ps at global route
       and 54.7 ps at the final stage, and the sign-off setup check at SS by
       52.1 ps.
   * - P5
     - The chaining budget takes an LVT scan flip-flop (25 ps of setup and
       55 ps from clock to output), but 6,848 of the grade's 7,532 flip-flops
       are ``SDFHx1_ASAP7_75t_R``, and repair cannot change their threshold,
       because ``SDF*`` is on the flow's dont-use list. The budget is about
       0.82 ns, and the 800 MHz path is 16% over it, not 10%.
     - In the first clock-tree run the worst setup path runs from
       ``g_lane[3].u_lane.rda[14]`` to ``mul_low_q[18]``, both
       ``SDFHx1_ASAP7_75t_R``, with 96.7 ps from clock to ``QN`` and 18.4 ps
       of setup. The kit's RVT ``SDFHx1`` at SS takes 73 ps to 95 ps from
       clock to output at 0.7 fF to 2.9 fF with a 10 ps clock slew (LVT 54 ps
       to 70 ps), which gives (1.00 - 0.03 - 0.02 - 0.09) / 1.05 = 0.82 ns.
       The second run's database holds the same 6,848 RVT scan flip-flops
       after 19,556 threshold swaps.
     - moderate
     - The plan budgets the chaining path with the layout's RVT scan
       flip-flop (0.82 ns). The layout met it with repair's threshold swaps on
       the logic, so the flip-flops were left as they are.
     - The 20 worst setup paths of ``make grade-paths`` at the final stage
       meet by 43.5 ps and more, all inside the lanes.

These lesser points were also found:

* The strip edges of 21.87 um and 100.98 um are die coordinates.
  ``flow/grade.mk`` gives 21.0 um and 100.0 um above the core's south edge,
  which snap to 20.79 um and 99.90 um.
* By the plan's own synthesis figures the starting utilization in the kept
  outline is (6,526 + 3,521.2) / 18,641.1 = 53.9%, not 54.6%. The grade's
  floorplan report gives 54.33% after the scan swap.
* The estimate's worst path ends at ``u_link.status_pending[1]``, a flag of
  the status request rather than a counter, and the budget table gives its
  615 ps to the path into ``u_link.e_sop``. At 0.85 ns the 0.95 ns chaining
  path is 12% over, not 10%.
* Clock-gate enables have no budget. In the second clock-tree run the clock
  reaches ``u_mop_queue.u_main_gate.u_icg/CLK`` at 116.1 ps and the launching
  register at 290.3 ps (setup skew 191.2 ps), and in the first run a half-file
  gate's ``ENA`` was the worst end before repair, at -113.7 ps. Evening out
  the tree cannot move a gate, so these paths need a row of about
  (1.00 - 0.03 - 0.17 - 0.11) / 1.05 = 0.66 ns.
* The idle clock power grows with the clock as the full load does, so the
  idle share stays near release 1.1's 9.8% plus the added leakage. The second
  clock-tree run holds 2,981 SLVT and 7,782 LVT cells, and at TT an LVT
  ``NAND2x1`` leaks about 10 times an RVT one. The limit still holds by these
  figures.
* ``make grade-paths`` writes the 20 worst paths' clock arrivals, the lane
  wire lengths and the threshold counts at placement, the clock tree, global
  route and the final layout. The synthesized netlist and the ECO stage have
  no count, and no stage holds its count to the 35% limit.
* Each cluster's ``TIELOx1`` drives 32 inputs. A trial clock-tree run of the
  spares on release 1.0's placement in the working checkout warned
  ``RSZ-9918`` for 34 tie outputs with too many pins. The grade's sign-off
  configuration names only the scan ports among the cells that the
  synthesized netlist lacks. Whether the sign-off command needs an entry for
  the spare cells was not checked.
* The grade's limits give the SRAMs 21.25 mW for the drop analysis, and the
  plan's section Power grid still gives 17 mW. Release 1.1's drop of 0.36%
  leaves a wide margin.

The plan now gives the strip edges in die coordinates, the starting
utilization, the path's endpoint and the percentages as measured, and budgets
the gate enables and the SRAM power at 1 GHz. Each cluster keeps one tie cell
for its 32 inputs: the warning is the repair's, and the sign-off's electrical
check passed on the grade. The spare cells needed no entry in the sign-off
configuration, whose run passed on the grade with them. The SLVT count is
printed at each stage and held to 35% by ``make slvt-share`` on the final
layout only.

Metal-only ECO: broadcast mask (release 1.3)
--------------------------------------------

The method of release 1.3, a metal-only ECO on release 1.2's routed layout,
was reviewed before the ECO script was written. The findings rest on the
specification's sections Broadcast mask and Control registers, release 1.2's
netlist, clock tree and run record, release 1.1's ECO record and the
project's scan-shift, clock-tree and spare-cell scripts. The review hunted for
a write of ``LINK`` that never reaches the new register, a header that sees
the old bit, a broadcast applied where it should be ignored or lost to the
instances east, a spare that a script rejects, a step that adds, resizes or
moves a cell or changes a base layer, a rebuilt release 1.2 that differs from
the one made, and an old configuration packet whose meaning changes. It
showed the seven faults below, and the plan was corrected for each. The
covering runs are those of the release 1.3 targets and the mask bench
(``test=mask``), and their results go into ``runs/grade_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 20 25 8 24 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - H1
     - A new flip-flop on a leaf of the CSR's clock never sees a write of
       index 0x03.
     - An addressed write of ``LINK`` raises the configuration write strobe
       with index 0x03. The CSR's base and parameter gates open only for
       their own indices or in reset, so no edge reaches the flip-flop and
       the next broadcast is applied. In ``shift`` every gate is open, which
       hides the fault.
     - serious
     - The flip-flop is clocked from a leaf of the link's own gated clock
       (``u_link._0467_``), whose enable holds the write strobe and the
       link's reset, or from an ungated link leaf, with spares near the
       router.
     - Mask bench case that sets the bit by an addressed write and then
       sends a broadcast. The sign-off's equivalence check of the ECO
       netlist against the resynthesized release 1.3 RTL and its gate-level
       bench runs on the ECO netlist (``make grade-eco-signoff``).
   * - H2
     - A broadcast header right behind the write still sees the old bit.
     - The write's last word is taken in cycle ``t``, the strobe is high in
       ``t + 1`` and the flip-flop loads at the end of ``t + 1``. The next
       header, already in the skid buffer, loads the packet kind at the same
       edge from the old value.
     - serious
     - The apply select takes the register's next value, the output of the
       hold multiplexer.
     - Mask bench cases with the write as the last word of its packet and a
       broadcast header behind it with no idle cycle, one setting the bit
       and one clearing it.
   * - H3
     - One gate on the broadcast term cannot block a broadcast whose chain
       field matches, and a gate on the broadcast net stops forwarding.
     - Chain ID 5 with the bit set, and a broadcast configuration packet
       with chain field 5. Under "chain match or broadcast" the match alone
       still applies it. With the broadcast net gated, the instance consumes
       the packet without forwarding it, so every instance east misses it.
     - serious
     - The select becomes "broadcast and not ignoring, or not broadcast and
       a chain match" and acts only on the load of the packet kind. The ECO
       lists the nets and their fanouts from the release 1.2 netlist before
       it cuts any.
     - Mask bench broadcasts of types 0 to 3 with the own and another chain
       field, each leaving east whole with nothing applied. Row bench with a
       middle instance ignoring.
   * - H4
     - The project's scripts reject every spare that the ECO uses.
     - A used spare keeps its name, because a rename counts as a cell
       removed and a cell added. The scan-shift and clock-tree scripts fail
       on a working flip-flop with the prefix ``spare_``, and the spare-cell
       script fails on a spare whose inputs leave the tie net or whose
       output drives a load.
     - serious
     - The ECO writes the spares it takes and their roles to
       ``build/grade-eco/spares_used.txt``. The three scripts treat a listed
       spare as working and every other spare as in release 1.2. The spare
       count reports the cells used and left and holds its floor on those
       left.
     - The three scripts on the release 1.3 layout (``make
       grade-eco-signoff``). The earlier failing cases still fail, and a
       listed spare left on its tie net fails.
   * - H5
     - Release 1.1's ECO route adds, resizes and re-places cells.
     - Release 1.2 ends with hold at +15.1 ps at FF in the flow's final
       report, against the flow's 15 ps hold margin. Any cost on a new hop
       starts the timing ECO stage's full repair, which removes and places
       the fill again, adds hold buffers, resizes cells and swaps
       thresholds. That breaks the frozen base layers and the cell goals.
     - serious
     - Release 1.3 has its own script (``eco/broadcast_mask.tcl``), followed
       only by the final report and the GDS, with no timing ECO stage and no
       threshold swap. A hold or slew miss takes spare buffers.
     - The sign-off's frozen check with ``base_layers`` kept and the four
       cell goals at 0, and the layer-by-layer GDS comparison (``make
       grade-eco-signoff``).
   * - H6
     - Nothing shows that the rebuilt release 1.2 is the one that was made.
     - A changed thread count or tool version would move the placement.
       Every check would still pass on the rebuilt layout, and the masks
       would no longer fit it. Two GDS written from identical DEFs were seen
       to differ in bytes, so a byte comparison cannot decide.
     - moderate
     - A committed digest of release 1.2 as signed off (each cell's name,
       master, place and orientation, fill included, and a geometric digest
       of each base layer of the GDS) is compared before the ECO. GDS files
       are compared by geometry, layer by layer.
     - The digest comparison in ``make grade-eco``, and its failing case,
       which rebuilds release 1.2's fill step with one flow setting changed.
   * - H7
     - A release 1.2 configuration packet that runs across index 0x03 now
       sets the bit.
     - A broadcast configuration packet of sixteen words from index 0x00,
       whose fourth word has bit 0 set, makes every instance of the row
       ignore broadcast packets.
     - moderate
     - The specification (section Control registers) and the integration
       notes say that index 0x03 is ``LINK`` from release 1.3 and that
       unused indices are written as zero.
     - Mask bench case with such a packet, once with bit 0 set and once
       with it clear.

A second review, by one reviewer who had no part in the plan, read the plan's
section on release 1.3, the specification's sections on packets, the locked
limits, the RTL patch, the ECO script and the first ECO layout with its
netlists. It compared the input cone of every flip-flop, clock-gate enable and
SRAM input of the ECO netlist with the resynthesized release 1.3 netlist by
random and exhaustive simulation, and traced the scan chains. It found one
serious fault and five moderate ones. The select, status bit 3, reset, clock,
scan chains and base layers of that layout were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 20 25 8 24 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - P1
     - A reset clears ``BCAST_IGNORE``, and the written recovery then loads
       the ignoring instance with the row's lists.
     - The second instance ignores broadcasts and holds its own list. It is
       reset while a broadcast of the first standard's list passes. Its bit
       is cleared, its list survives, and a broadcast header taken in the
       first cycle after the reset is applied, as is the broadcast that the
       recovery of release 1.1 sends again.
     - serious
     - The specification (section Broadcast mask) and the integration notes
       give the recovery of an ignoring instance: hold back broadcasts, set
       the bit again by address, read status bit 3, then send broadcasts,
       and send its own lists again by address if a broadcast reached it.
       The reset keeps clearing the bit, as the function asks.
     - Mask bench sections on a reset alone and in mid-traffic, and a header
       taken in the first cycle after the reset. A row bench case that
       follows the recovery is not written.
   * - P2
     - The first ECO layout cut a scan link across clock branches, and hold
       at FF fell from +15.1 ps to +8.0 ps.
     - The register sat in the cluster beside the write registers and took
       the link from ``u_xbar.read_data[194]`` to ``u_xbar.read_data[143]``,
       whose launch arrives 23 ps before the register's leaf. The script
       had no stop on a miss, and the register's reset wire of about 50 um
       added 11 fF to the link's reset net, which feeds the link's clock-gate
       enable.
     - moderate
     - The register moved to the cluster beside the router, on the leaf of
       the link's gated clock nearest to it, and the script takes only a
       chain link whose two ends hang on that leaf. The script stops on a
       setup, hold or limit miss after the route.
     - ``make grade-eco`` gives hold at +15.0 ps at FF in the flow, and the
       sign-off's hold in both modes (``runs/grade_eco.rst``).
   * - P3
     - The row bench and the targeted mutant draw had no targets, and the
       sign-off runs the mask bench only in its coverage and mutant checks.
     - ``doc/verification.rst`` quoted ``make grade-eco-row-bench`` and
       ``make grade-eco-mutants``, which the Makefile lacked.
     - moderate
     - Targets for the row bench, the mask bench on the RTL and on the ECO
       netlist, and the targeted draw, each with its failing case, the RTL
       ones in the continuous integration.
     - ``make ci``, ``make grade-eco-signoff-scripts``.
   * - P4
     - The first layout and tree predated the script and the bench patch.
     - The ECO log was older than the script, and the tree had no mask
       bench, which the sign-off configuration names.
     - moderate
     - The release run builds the tree and the ECO from the committed files
       before its sign-off.
     - The release run (``runs/grade_eco.rst``).
   * - P5
     - The specification and the plan did not follow the change.
     - The specification said that a broadcast sample packet raises the
       credit of every instance, and the plan said that status bit 3 takes
       one gate and that every spare comes from beside the router.
     - moderate
     - The specification counts broadcast samples only where the packet is
       applied, and the plan gives the two gates of status bit 3 and the two
       clusters.
     - Reading of the documents. The mask bench checks the sample count and
       credit of an ignoring instance.
   * - P6
     - The reroute goal is loose and the script's own count was too.
     - The goal allows 1,102 nets against the 24 that the first ECO touched,
       and the script counted a net as routed again only when its wire
       length changed.
     - moderate
     - The goal stays at the 2% that the change allows. The script tells a
       wire by its length and its number of entries, and lists every touched
       net with its pins and wire lengths.
     - The sign-off's ``nets_rerouted`` figure and the script's count in
       ``runs/grade_eco.rst``.

Low-power part: 800 MHz (release 1.4)
-------------------------------------

The plan of release 1.4 had two reviews. The first read the specification, the
plan with its section on release 1.4, the locked limits of the block, the
draft limits of ``caqueta_dsp_lp``, the README and plan, the clock gate, top,
lane, link, crossbar and register bank RTL, the tree-making, flow and clock
tree scripts, the idle-power script, the constraints and sign-off
configurations, and release 1.3's power by group and unit. It hunted for what
would stop release 1.4 from working, from being signed off or from being
measured fairly against its power target, and its five findings (L1 to L5)
changed the plan and the locked limits. The second, a fresh review, read the
plan section as written, the RTL and bench patches, the flow settings and
hooks, the sign-off configuration, the power, port-comparison and bound
scripts and the first routed layout, and found the four faults R1 to R4.

.. list-table::
   :header-rows: 1
   :widths: 5 20 25 8 24 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - L1
     - The power goal could be met by moving the measurement, not the
       design.
     - A configuration that sets ``from_ns = "idle_start_ns"`` under
       ``[power]`` measures only the idle window, where release 1.1's own
       layout reads about 0.9 mW and passes 4.15 mW. Another corner would
       break the comparison with release 1.1 and with the idle-power script.
     - serious
     - The locked limits fix the power run's mode and corner (``func``,
       typical) and hold it to the whole workload run with a goal on
       ``workload_ns`` (1,679 cycles at 1.25 ns). Release 1.1's figure is
       read on the same terms, and ``signoff/caqueta_dsp_lp.toml`` sets no
       power window or corner.
     - The sign-off's lock check on the configuration, and its goals on
       ``workload_ns`` and ``standard_cell_power_mw`` (``make lp-signoff``).
   * - L2
     - Nothing could fail the idle target.
     - The idle-power script judged only idle against full load (15%), so
       release 1.1's 0.895 mW passes at 9.8%, and a release 1.4 at twice
       0.45 mW would pass every script.
     - serious
     - The script takes an absolute bound (``--idle-limit-mw``), which
       release 1.4 sets to 0.45 mW, and keeps the 15% rule.
     - ``make lp-signoff-scripts`` runs the idle-power script with the bound
       on the release 1.4 layout, and ``make lp-idle-bound-bad`` runs it on
       release 1.1's netlist, where it fails at 0.895 mW.
   * - L3
     - A gate ahead of each trunk branch adds a second gate level that the
       insertion and skew limits were not budgeted for.
     - Release 1.1's tree has 287 ps of insertion with one gate level. A
       second level of x1 gates with smaller buffers gives an estimated 330
       to 370 ps against 350 ps, and the ungated link branch lands 80 to
       100 ps ahead of the gated registers.
     - serious
     - The plan budgets both levels (trunk 110 ps, gates 90 ps, leaf tree
       110 ps), the ungated branch is balanced with the gated ones, and the
       gate cells in use have their simulation models. The first tree with
       root gates reached 341 ps at global route, so the gates take the
       low-threshold cell before the tree is built.
     - The clock-tree script on the routed layout, the sign-off's clock and
       gating checks, and the idle-power and scan-shift scripts on the
       release 1.4 netlist (``make lp-signoff``).
   * - L4
     - A gate on the east output stage whose enable reads the west header
       decode or ``e_ready`` fails its clock-gating check.
     - The header decode from ``w_data`` to the east merge takes about
       522 ps of the 543 ps left inside the 625 ps budget. The same decode
       into a gate's enable, which is clocked up to 190 ps earlier, misses by
       an estimated 100 to 170 ps at SS.
     - serious
     - Every new enable comes from registered state. The east stage's
       enable is its valid flags, the middle and local valid flags, the
       status and send states and the reset, with the cycle after a reset.
     - The sign-off's gating slack at SS and FF, the locked bench and the
       row and mask benches, and the port comparison of every output port in
       every cycle of the locked runs against release 1.3
       (``make lp-port-compare``, which fails on ``e_data[0]`` inverted while
       ``e_valid`` is low).
   * - L5
     - An enable that only saves power leaves mutants that no port shows.
     - A mutant that holds a new enable high changes only power, so it
       survives every draw.
     - moderate
     - The power-intent bench, an extra bench of the sign-off, counts the
       edges through each new gate on the workload against bounds from the
       reference model and fails on an enable held open.
     - The sign-off's mutant check with the default draw and seeds 2 and 3,
       the targeted draw over the new enable lines (``make lp-mutants``),
       and ``make lp-power-bench-bad``, which holds the east enable high.
   * - R1
     - The eight scan-out ports share one net, so chains 0 to 6 end at
       nothing.
     - With regular threshold first the flow's tie cell is
       ``TIELOx1_ASAP7_75t_R``, so the floorplan splits none of synthesis's
       low-threshold ties. One tie drives the eight tied scan-out buffers,
       buffer removal in global placement merges their nets, and the
       stitch rewires the surviving buffer to each chain in turn. The
       scan-shift script on the first routed layout printed ``chain 0 leads
       to nothing after 942 flip-flops``.
     - serious
     - The flow takes synthesis's tie cells (``TIELO_CELL_AND_PORT`` and
       ``TIEHI_CELL_AND_PORT`` in ``flow/lp.mk``), and the placement hook
       stops when a scan-out port shares its net (``flow/scan_ports.tcl``).
     - ``make lp-signoff-scripts`` (scan-shift). The placement check fails
       on the first layout's placed database with ``scan_out[0] shares net
       scan_out[0] with scan_out[7], ...`` and passes on release 1.2's.
   * - R2
     - The first routed layout lands on the 4.15 mW goal with no margin.
     - The stage power run of the first routed layout read 4.327 mW, which
       release 1.1's factor (5.160 mW at sign-off for 5.369 mW on the same
       run) puts at about 4.15 to 4.16 mW. The lanes' logic did not move and
       the branch-root nets carry 68 buffers.
     - serious
     - Placement keeps none of its trial buffering, which halved the
       repair buffers, and each candidate layout is judged by the sign-off's
       own power check. That layout missed by 0.003 mW, and the scan bands
       chained by nearest flip-flop on one clock net with a 3 ps hold
       margin brought the release layout to 4.117 mW.
     - The sign-off's ``standard_cell_power_mw`` goal (``make lp-signoff``)
       and the run record's table of attempts (``runs/lp.rst``).
   * - R3
     - The stage power run was not on the sign-off's terms and judged
       nothing.
     - Its whole window ended at the idle window's end (2,047.5 ns), not
       the run's last cycle (2,098.75 ns), and it printed PASS for any
       figure, 4.279 mW included.
     - moderate
     - The whole window runs every cycle of the workload, the result is
       called an estimate, and ``lp-stage-power`` fails above its bound.
     - ``make lp-stage-power`` with its bound, and release 1.1's routed
       netlist as the calibration of the estimate (``runs/lp.rst``).
   * - R4
     - The power breakdown could not run on release 1.4 and split its clock
       tree unfairly.
     - The unit table had no prefix for the six root gates
       (``17 instances belong to no unit``), and the name rule filed the
       branch-root buffers under the gated branches.
     - moderate
     - Units for the root gates, and the clock network split by tracing the
       netlist from ``clk``.
     - ``make power-breakdown`` on release 1.4's sign-off run and on the
       baseline runs, with its failing case.

Compact part: 800 MHz in a smaller outline (release 1.5)
--------------------------------------------------------

The plan of release 1.5 had two reviews. The first read the specification, the
whole plan with its section on release 1.5, the locked limits of
``caqueta_dsp_lp``, the draft limits of ``caqueta_dsp_compact``, and release
1.4's run record, flow settings and floorplan with its areas and figures. It
hunted for what would stop the compact part from placing, routing, closing and
being signed off, and its five findings (C1 to C5) changed the plan and the
locked limits. The second, a fresh review by one reviewer, read the plan's
section as written with the earlier sections that it leans on (Floorplan,
Power grid, the speed grade's Floorplan and the low-power part), the
specification, the flow settings and hooks of the compact part
(``flow/compact.mk``, ``flow/compact_density.tcl``, ``flow/compact.pins``,
``flow/lp.mk``, ``flow/config.mk``, ``flow/pdn.tcl``, ``flow/macros.tcl``,
``flow/fences.tcl``, ``flow/grade_floorplan.tcl``, ``flow/scan_stitch.tcl``),
the sign-off configuration and the locked limits of ``caqueta_dsp_compact``,
the Makefile's release 1.5 targets, and the outline, edge-order and
trial-summary scripts. It recomputed the outline sizes, channel widths, strip
heights, pin spans, densities and strap pitches, and read release 1.4's build
and the three trial builds (``build/lp``, ``build/compact-trials/u63``,
``u65`` and ``u67``) through global routing, their reports and logs, without
building anything. It found the five faults K1 to K5. Each changed the flow
or its scripts before the outline was frozen, and the rows give the runs that
cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 18 27 7 25 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - C1
     - Release 1.4's placement density stops global placement in the denser
       trials.
     - 0.62 is below the placement utilization of the 65% and 67% trials.
     - serious
     - ``flow/compact_density.tcl`` sets each trial's density to its
       placement utilization (movable cells over the free rows of the whole
       core) plus ``PLACE_DENSITY_ADDON`` from ``flow/compact.mk``, 0.10,
       and records both figures in ``place_density.txt``, which the trial
       summary prints.
     - ``make compact-trials`` and ``make compact-trial-figures``: runs 4 to
       6 in ``runs/compact.rst``, which placed at 61.41%, 64.18% and
       66.95% under targets of 0.714, 0.742 and 0.770 in runs 5 and 6.
   * - C2
     - The compact outline cannot keep the specification's 54% starting
       utilization, and the base block's floorplan checks would fail it.
     - A 16,354 um2 die at an aspect of 1.3 needs at least 62.9% to hold the
       cells and macros, and the floorplan checks hold every floorplan to 54%.
     - serious
     - The plan's section says that the compact part departs from the 54% by
       design. The outline script takes ``--settings`` (``flow/config.mk``,
       ``flow/lp.mk``, ``flow/compact.mk``) and holds the part's floorplan
       report to its own utilization, aspect and frozen die. Releases 1.0 to
       1.4 keep the 54% default and CI's floorplan check.
     - ``make compact-signoff-scripts`` (outline, on the frozen 67% outline
       at 66.96%) and ``make compact-outline-bad``, in the release run
       (``runs/compact.rst``). CI's floorplan check runs on release 1.0 at
       54% as before.
   * - C3
     - The selection rule selects nothing.
     - "No overflow" rejects every denser trial, "timing nearly met" has no
       threshold, and a pin-access failure at the SRAMs' M4 pins would
       appear only after the freeze.
     - serious
     - A trial passes at global routing with overflow no worse than release
       1.4's build at that stage, none in the crossbar band, and setup at SS
       and hold at FF at least 0 ps. The two smallest passing trials are
       routed in detail, and the smallest that routes with no violation,
       meets timing and meets both power bounds is frozen.
       ``scripts/trial_summary.py --judge`` applies the first part.
     - The four trial runs in ``runs/compact.rst``. In the last, only the
       67% outline passed (9 overflowing routing cells, none in the band),
       and ``make compact-route-67`` and ``make compact-route-65`` routed
       with no router violation.
   * - C4
     - The power goal was not measured before the outline was frozen.
     - Release 1.4 met 4.15 mW by 0.033 mW, and no power figure of a compact
       layout was asked for before the freeze.
     - serious
     - The outline is frozen only when its routed layout passes the
       sign-off's own power run (``--only power`` with its own ``--out``) at
       4.15 mW and the idle-power script at 0.45 mW, and the next routed
       trial is the fallback. ``make compact-trial-power-NN`` adds the stage
       estimate at global routing.
     - ``make compact-candidate-67`` and ``make compact-candidate-65``: 4.040
       and 4.144 mW of standard cells, and 0.302 and 0.379 mW in the idle
       window (``runs/compact.rst``), and the release run's sign-off.
   * - C5
     - The draft limits did not hold the outline.
     - Only the die area was bounded, so a die of 100 x 160 um passed.
     - serious
     - The locked limits hold ``die_area_um2`` at most 16,354 um2 and
       ``die_aspect`` (``die_height_um / die_width_um``) within 1.2935 to
       1.3065, and the outline script holds the floorplan to the frozen
       sizes. ``tests/cases/outline/compact_tall_outline.txt`` is the
       100 x 160 um die.
     - The sign-off's goals (``make compact-signoff``) and
       ``make compact-outline-bad``.
   * - K1
     - The fixed density addon reaches only the cells outside the lane
       strips. Each lane places at its own utilization with no headroom, and
       lane 0 is packed solid.
     - The placer takes every lane region on its own. In the first trial run
       lane 0, whose strip loses 257.2 um2 to the transfer list, filled its
       strip to 79.6%, 84.3% and 89.4% in the 63%, 65% and 67% outlines,
       and the placer raised its target to 0.80, 0.85 and 0.90
       (``GPL-0302``). Lane 3 ran at 71.4%, 75.2% and 79.2%. The plan's
       strip table gives 68.0%, 71.5% and 75.1% for every lane. Only the
       2,047 um2 outside the strips (46.1%, 47.6%, 48.9%) places at the set
       target, which the committed addon makes 0.744, 0.772 and 0.800, 0.28
       to 0.31 above them, against 0.22 in release 1.4 (39.7% under 0.62)
       and 3 to 10 points in its lanes. The committed targets stay below
       lane 0's utilization, so the placer raises them again. Four of the
       65% trial's five overflowing routing cells lie in lane 0's strip, and
       six of the 67% trial's 20 in lane 3's.
     - serious
     - The strips are made before global placement, once the macros stand,
       and the outer ones widen over the list SRAMs so that every strip holds
       the same free area (``flow/compact_fences.tcl``). The headroom is
       0.10 over the whole core's utilization, which puts the target at the
       lanes' fill. The lanes fill their strips 10 to 12 points above the
       core, so the placer still raises their targets, by up to 1, 2 and 3
       points in the 63%, 65% and 67% outlines (to 0.72, 0.76 and 0.80).
       The trial summary does not fail a raised target.
     - Runs 5 and 6 in ``runs/compact.rst``: the four strips hold 1,735,
       1,648 and 1,564 um2 of free rows each, within 0.4%, in the three
       outlines, and run 6 left 0 to 5 overflowing cells in the lane band.
   * - K2
     - The overflow rule looks at the band under the bank row, while the
       compact trials overflow in the bank row itself, at and over the banks'
       pin edges, where C3 placed the pin-access risk.
     - The 63% trial's three overflowing routing cells lie at x 71.25 to
       71.82 um and y 102.60 to 108.87 um, within 1.6 um of bank2's pin edge
       (x 72.77 um) and above the band (88.02 to 99.36 um), so the trial
       summary counts none in the band and passes the trial. In the 67% trial
       14 of the 20 lie in the bank row, at bank1's pin edge (x 37.62 to
       38.19 um) and over bank2, 1.0 to 7.8 um inside its pin edge (x 63.27 to
       70.11 um), at y 99.75 to 119.13 um. Release 1.4's
       ten lie in lane 0 (x 15.96 to 24.51 um, y 51.87 to 55.29 um), so the
       count sets congestion at the SRAM pins against congestion inside a
       lane.
     - serious
     - The trial summary prints the overflow by place (queue band, lane
       band, crossbar band, bank row). The crossbar band must hold none. The
       bank row's overflow, which in every run sat in columns at the inner
       banks' pin edges, where a routing cell holds one to three tracks over
       the SRAM, is recorded and left to the detailed route, which must leave
       no violation there. A rule of none in the bank row was not adopted,
       since it failed every trial of runs 5 and 6 on cells that the router
       cleared.
     - Runs 5 and 6 in ``runs/compact.rst``, and the detailed routes of the
       67% and 65% trials, with no router violation.
   * - K3
     - ``make compact`` does not build the trial that was judged.
       ``flow/compact.mk`` keeps ``LANE_BAND_TOP = 88.0`` and
       ``CORE_UTILIZATION_TARGET = 63``, and the plan says to write only the
       two sizes into it at the freeze.
     - The trials get ``LANE_BAND_TOP`` 86.94, 84.78 and 82.62 um on the
       command line, and ``make compact`` gets none. With 88.0 the strip top
       snaps to 88.83 um in every outline. Frozen at 65%, the smallest
       passing trial and the one that the rule freezes if it routes, the
       crossbar band is 8.37 um tall instead of 11.34 um and each strip 4.6%
       taller. The outline script on the 65% trial's report, with only the
       two sizes written, prints ``FAIL outline: ... utilization 65.07%,
       target 63% +- 0.5``. At 63% the band shrinks to 10.53 um.
     - serious
     - Make the strip top follow the bank row in every build, for example by
       making the regions in the macro placement step after the banks are
       placed, 11.34 um below the bank row's halo, or write
       ``LANE_BAND_TOP`` and ``CORE_UTILIZATION_TARGET`` with the sizes and
       name all four in the plan's freeze step. A check compares the outline
       report, the strips and the band of ``build/compact`` with those of the
       frozen trial.
     - ``make compact`` with the frozen settings rebuilt the 67% trial's
       routed DEF, netlist and synthesis byte for byte, and the outline script
       passes on its report (``runs/compact.rst``). The strips' top now
       follows the placed bank row in every build, and ``flow/compact.mk``
       holds the frozen width, height and starting utilization.
   * - K4
     - A routed candidate's power and timing cannot be judged as the freeze
       rule says.
     - ``signoff/caqueta_dsp_compact.toml`` names ``build/compact/synth``,
       ``build/compact/final`` and ``build/compact/tree/design.json``, while
       ``make compact-route-63`` writes ``build/compact-trials/u63/final``.
       The plan's ``signoff run signoff/caqueta_dsp_compact.toml --only
       power`` therefore reads ``build/compact/final``, which is missing or
       holds the 63% default of ``flow/compact.mk``, and gives both
       candidates one figure or none. The estimate at global routing does
       not run from a clean checkout: ``tools/tools.mk`` lists
       ``$(CHECK_CELLS)`` as the prerequisite of ``stage-power`` before it
       defines it, so ``make -p`` shows the target with none, and all three
       trials' ``stage-power.log`` read ``FAIL stage-power: missing
       .../build/checks/cells/cells_tt.v``. Timing comes from the flow's
       final report, which sign-off has read up to 1.2 ps lower in hold
       (``flow/lp.mk``).
     - serious
     - Give the compact configuration ``[vars]`` for its build folder and
       tree, and add a target that runs ``signoff run ... -D
       build=build/compact-trials/uNN -D tree=build/lp/tree --only
       slack,electrical,power`` with its own ``--out`` on each candidate, then
       the idle-power and clock-tree scripts with ``CHECK_FINAL_DIR`` on the
       trial. Move the ``stage-power`` rule below the definition of
       ``CHECK_CELLS``.
     - The compact configuration has ``[vars]`` with ``build``, and ``make
       compact-candidate-NN`` runs the sign-off's power check with ``-D
       build=build/compact-trials/uNN`` and its own ``--out``, then the
       idle-power and clock-tree scripts on the trial. The stage power rule
       has its cell models as a prerequisite again. The candidates' slack
       and electrical checks were not run; the release run's sign-off covers
       the frozen layout. Both candidates' reports are in
       ``runs/compact.rst``.
   * - K5
     - The trial figures are not tied to the flow that made them.
     - The plan's placement density paragraph and its trial figures come
       from a run at the placer's own figure plus 0.08 (0.54, 0.56, 0.57),
       while ``flow/compact.mk`` now adds 0.13 to the free-row figure
       (0.7441, 0.7718, 0.7995). The flow never removes a report, and the
       trial summary reads whatever lies in the folder. While the trials
       were run again, ``--judge`` printed the new densities beside the
       overflow and setup of the run at 0.54 to 0.57, whose reports the
       rerun had not yet reached, and printed ``PASS trial u63`` and ``PASS
       trial u65``. The script has no failing case, and it judges the count
       of overflowing cells only, not the overflowing tracks.
     - moderate
     - The floorplan and global route targets delete the reports that they
       write (outline, density, stage summaries, congestion) before they
       run. The trial summary fails where a report is older than the trial's
       outline report and prints the commit and settings of the run. The
       three trials are run again with the committed flow, and the plan's
       figures are replaced with theirs.
     - The trial summary refuses a report older than the one of the stage
       before it, and ``make compact-trial-figures-bad`` must fail on the 67%
       trial's reports with its congestion reports dated before its
       placement. The plan's figures are those of the last run. The reports
       are not deleted before a stage runs.

Lesser points:

* ``eco/release_1.5_bench.patch`` is named in the compact tree's patches but
  does not exist yet, so ``make compact`` stops at ``compact-tree``, and the
  compact configuration runs no bench of release 1.5.
* With ``OUTLINE_WIDTH`` empty the outline script fails on the settings
  (``could not convert string to float``), and ``make compact-outline-bad``
  then misses its expected ``aspect 1.6000`` line. Once the sizes are written,
  the tall case also fails on utilization and on the frozen die, so it does
  not isolate the aspect.
* The plan says that the trials keep the 5.4 um strap pitch, but they read
  ``PDN_FIT_PITCH`` from ``flow/compact.mk`` and were built at 5.497, 5.411
  and 5.330 um.
* The stream span was fitted to the 65% trial's band. At 63% it starts
  0.69 um below the band (87.33 against 88.02 um), and at 67% it ends
  0.88 um above it (95.92 against 95.04 um). The pin order is kept either way.
* The scan pins' fractions come from the placements at the superseded
  densities, so they need checking against the bands of the committed run.
* The trials build in release 1.4's tree (``build/lp/tree``). Three tree
  builds that ran at once failed on each other's copy (``Directory not empty:
  'cases'``), so only one target may make that tree at a time.
* The pass rule leaves insertion to the record. Release 1.4's insertion rose
  by 11.9 ps from global routing to sign-off, which would leave the 63% trial
  (323.0 ps) about 15 ps below the 350 ps limit.
