caqueta_dsp specification
=========================

caqueta_dsp is a baseband DSP engine with four identical 16-bit lanes. It takes
decoded macro-operations and block transfers from two lists in SRAM, and it
exchanges packets with the neighbouring instances of an abutted row over a
64-bit valid/ready stream. This document makes the design exact. Every format,
latency and ordering rule that the testbench and the reference model need is
given here once.

Numbers are decimal unless written with a ``0x`` prefix. Bit fields are written
``[high:low]``. A field marked reserved is written as zero and ignored on input.

Data types and arithmetic
-------------------------

Samples, parameters and register-bank entries are 16-bit two's complement.
Inside a lane every value is 40-bit two's complement. A 16-bit value is sign
extended to 40 bits where it enters a unit. Additions and subtractions wrap at
40 bits. The multiplier takes a 17-bit and a 16-bit signed operand and gives a
33-bit signed product, which is sign extended to 40 bits.

The store stage turns a 40-bit value ``v`` into a 16-bit result with the
macro-operation's scale ``s`` (0 to 31):

.. code-block:: none

   s = 0 :  r = v
   s > 0 :  r = (v + 2^(s-1)) >> s        (arithmetic shift, 41-bit sum)
   result = min(max(r, -32768), 32767)

The addition is done in 41 bits, so it never wraps, and the shift rounds half
up (towards positive infinity).

Lane word layout
----------------

A bank word, a register-bank row and a parameter word hold one 16-bit value for
each lane. Lane ``l`` occupies bits ``[16l+15:16l]``. With ``LANES = 4`` every
bit is used.

Packets
-------

Every packet starts with a header word, marked by ``sop`` high, and carries
``length`` payload words with ``sop`` low.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - chain
     - destination chain ID; for types 4 and 6 the source chain ID
   * - 59:56
     - type
     - see the packet types below
   * - 55
     - broadcast
     - release 1.1: for types 0 to 3, consumed by every instance and
       forwarded (see Broadcast packets); ignored for the other types
   * - 54:48
     - reserved
     - written as zero, ignored on input
   * - 47:32
     - length
     - number of payload words (0 to 65535)
   * - 31:0
     - address
     - meaning by type; bits above the type's field are ignored

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - address field
     - payload word ``i``
   * - 0
     - sample
     - bank word address in ``[9:0]``
     - written to bank word ``address + i`` (modulo 1024)
   * - 1
     - configuration
     - register index in ``[7:0]``
     - written to register ``index + i`` (see Control registers)
   * - 2
     - macro-operation list
     - list entry in ``[6:0]``
     - written to entry ``entry + i`` (modulo 128)
   * - 3
     - transfer list
     - list entry in ``[7:0]``
     - bits ``[31:0]`` written to entry ``entry + i`` (modulo 256)
   * - 4
     - result
     - ``[31:16]`` tag, ``[9:0]`` first bank word address
     - the bank words, in address order
   * - 5
     - status request
     - reserved
     - none (``length`` is ignored and should be 0)
   * - 6
     - status reply
     - reserved
     - one status word (see Status word)
   * - 7 to 15
     - reserved
     -
     - dropped when addressed to this instance

The instance's own chain ID is the value of ``chain_id_in`` registered in the
previous cycle. A packet is consumed when its chain field equals the own chain
ID and its type is neither 4 nor 6. Every other packet, including every result
and status reply whatever its chain field holds, is forwarded east unchanged.
A broadcast packet (release 1.1, see Broadcast packets) is both consumed and
forwarded, whatever its chain field holds, unless the instance ignores
broadcast packets (release 1.3, see Broadcast mask).
A consumed packet of a reserved type is dropped with its payload, and so is the
payload of a status request. A configuration write whose register index passes
0xFF is ignored, while list and sample addresses wrap as the table gives.

A packet ends after its ``length`` payload words. A word with ``sop`` low that
arrives when no packet is open is dropped. A word with ``sop`` high always
starts a new packet, and a packet that was still open is cut short at that
point. A forwarded packet that is cut short is forwarded as far as it came.
After a reset the router drops every word until one with ``sop`` high.

Broadcast packets
~~~~~~~~~~~~~~~~~

Release 1.1 adds broadcast packets, so that the chip can load the same lists,
configuration and samples into every instance of a row with one packet. In
release 1.0 header bit 55 is reserved, and the router of release 1.0 ignores
it.

.. list-table:: Routing of a header by type and bit 55 (release 1.1)
   :header-rows: 1

   * - type
     - bit 55
     - chain field equals the own chain ID
     - chain field differs
   * - 0 to 3
     - 1
     - consumed and forwarded
     - consumed and forwarded
   * - 0 to 3
     - 0
     - consumed
     - forwarded
   * - 5, 7 to 15
     - 0 or 1
     - consumed (7 to 15 dropped)
     - forwarded
   * - 4, 6
     - 0 or 1
     - forwarded
     - forwarded

A broadcast packet is applied by every instance exactly as a packet of the
same type addressed to it, and is forwarded east unchanged, bit 55 and chain
field included. It therefore reaches every instance east of the one where it
enters and leaves the row at the east edge, where the chip side must take it
and drop it.

A broadcast word is taken from the west input stage only in a cycle in which
both the local write and the middle stage can take it. The local write never
stalls, so a broadcast word waits for the east side exactly as a forwarded
word does, and reaches ``e_data`` three cycles after it is taken at the west
edge when the east link is free. At the east merge a broadcast packet counts
as a forwarded packet (see Link).

The framing rules hold for broadcast packets unchanged. A broadcast packet
that is cut short by a header is applied and forwarded as far as it came. A
configuration index past 0xFF is ignored, and every sample word that an
instance writes raises that instance's sample credit by one, so a broadcast
sample packet of ``n`` words raises the credit of every instance that applies
it by ``n``.

A reset of one instance clears its forward path, and after the reset its
router drops the rest of the open packet until the next header. While a
broadcast packet passes, the instances west of the reset one apply it whole,
and the reset instance and every instance east of it apply it only as far as
it came before the reset. The reset instance loses the words in its forward
path and output buffer, so the instance east of it can stop up to three words
earlier than the reset one. A broadcast header taken in the first cycle in which ``w_ready`` is
high after the reset is applied and forwarded.

Recover from such a reset by instance, not by sending the broadcast again,
because a second copy would raise the sample credit of the instances that
applied the first one whole. Send lists and configuration again as a broadcast
without CONTROL start bits. Send the missing samples as packets addressed to
the reset instance and to each instance east of it, from the first word that
each one's sample count (status bits 47:32) shows missing. The reset
instance's count starts again at zero, so send it the whole packet.

The link's list writes of a broadcast packet have priority over the queues'
fetches, as for an addressed packet (see the interface, Where requests meet),
so the local write never waits. The result and status reply headers that an
instance sends carry bit 55 at zero.

Broadcast mask
~~~~~~~~~~~~~~

Release 1.3 lets one instance of a row keep lists, configuration and samples of
its own while its neighbours are loaded by broadcast packets. While
``LINK.BCAST_IGNORE`` is 1 (see Control registers), the instance applies no
broadcast packet, whatever its chain field holds, and still forwards every
broadcast packet east unchanged, within the same three cycles. Nothing of an
ignored packet is written: no register, list entry or sample, and the sample
credit and the sample count stay as they are. Every other header is consumed
or forwarded as in release 1.1, so an addressed packet is applied while the
bit is 1.

.. list-table:: Routing of a broadcast header (type 0 to 3, bit 55 set)
   :header-rows: 1

   * - ``BCAST_IGNORE``
     - chain field equals the own chain ID
     - chain field differs
   * - 0
     - consumed and forwarded
     - consumed and forwarded
   * - 1
     - forwarded
     - forwarded

The bit decides at the header. A packet keeps the decision made at its header
to its end, even when a write of ``LINK`` lands while its payload passes. A
write of ``LINK`` takes effect from the next header, even one taken in the cycle
after the one in which the write's payload word is taken. A broadcast
configuration packet writes ``LINK`` only in the instances that apply it, so
an instance that ignores broadcast packets is released by a configuration
packet addressed to it. A reset of the instance clears the bit.

A reset of an instance that ignores broadcast packets leaves it applying them.
Its lists keep their contents through the reset, but a
broadcast header taken in the first cycle in which ``w_ready`` is high after
the reset is already applied. Recover it as follows: hold back broadcast
packets until the row has forwarded every one sent before the reset, write
``LINK`` with ``BCAST_IGNORE`` set by a packet addressed to the instance, read
status bit 3 as 1, and then send broadcast packets again. Send the instance's
own lists and configuration again by address if a broadcast packet reached it
in between. The recovery of the other instances is given in Broadcast packets.

Status word
~~~~~~~~~~~

A status request addressed to this instance makes it send a status reply east,
with its own chain ID, type 6, length 1 and address 0.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - macro-operation queue busy
   * - 1
     - transfer queue busy
   * - 2
     - transfer queue waits at an ARRIVE
   * - 3
     - ``LINK.BCAST_IGNORE`` (release 1.3; 0 before)
   * - 7:4
     - reserved, 0
   * - 15:8
     - half-file owners, bit ``h`` is 1 when the compute side owns half file ``h``
   * - 31:16
     - results written to the register bank since reset, modulo 65536
   * - 47:32
     - sample words written to the banks since reset, modulo 65536
   * - 63:48
     - sample credit

The status word is read in the cycle after the reply's header enters the east
output buffer. It counts every sample word of the packets that came before the
request on the west stream, and also the words of later packets that are
written by then. A broadcast packet whose header reaches the west pins before
the reply starts goes ahead of the reply, as a forwarded packet does, so all
its sample words are counted if the instance applies it.

Control registers
-----------------

Configuration packets write 64-bit registers. Writes to other indices are
ignored. No register can be read except through the status word.

.. list-table:: Control registers
   :header-rows: 1

   * - index
     - name
     - fields
   * - 0x00
     - CONTROL
     - bit 0 starts the macro-operation queue, bit 1 starts the transfer queue,
       bit 2 clears the sample credit and finishes an ARRIVE that waits. A
       start of a queue that is busy is ignored. A start and a clear in one
       word clear the credit before the started list runs. The bits are not
       stored.
   * - 0x01
     - MOP_BASE
     - ``[6:0]`` first macro-operation list entry
   * - 0x02
     - XFER_BASE
     - ``[7:0]`` first transfer list entry
   * - 0x03
     - LINK
     - ``[0]`` ``BCAST_IGNORE``: while 1, broadcast packets are forwarded and not
       applied (release 1.3, see Broadcast mask). Bits 63:1 are reserved.
   * - 0x08 to 0x0F
     - PARAM0 to PARAM7
     - parameter register ``index - 8`` of every lane, in the lane word layout

MOP_BASE, XFER_BASE, LINK and the parameter registers reset to zero. Index 0x03
was ignored before release 1.3, so a configuration packet that runs across it,
such as one of sixteen words from index 0x00, now writes ``LINK`` with the
fourth word. Write every index that a packet covers with the value meant there,
and write the unused indices (0x04 to 0x07 and 0x10 to 0xFF) as zero. A write to a
parameter register while a macro-operation runs takes effect in the next cycle,
and the bench does not do it.

Register bank
-------------

Each lane has four files of eight 16-bit entries. A file is split into two half
files, entries 0 to 3 and entries 4 to 7. Half file ``h`` (0 to 7) is half
``h mod 2`` of file ``h / 2``. All lanes act on the same file and entry in
every cycle, so this document speaks of a register-bank row: entry ``e`` of
file ``f`` in every lane, which is one lane word.

Every half file has one owner, the transfer side or the compute side. The owner
is shared by all lanes and is the transfer side after reset.

Macro-operations
----------------

The macro-operation queue holds four macro-operation registers, MOP0 to MOP3.
Each holds a datapath configuration, three register-bank pointers, a parameter
pointer, an inner count and a loop counter.

Datapath
~~~~~~~~

Each lane has four units, each with a registered output: the multiplier (MUL),
the shifter (SHF) and two ALUs (ALU1, ALU2). Each unit has two inputs, ``a``
and ``b``, and each of the eight inputs selects its source through the
connection multiplexer:

.. list-table:: Input sources
   :header-rows: 1

   * - code
     - source
   * - 0
     - MUL output register
   * - 1
     - SHF output register
   * - 2
     - ALU1 output register
   * - 3
     - ALU2 output register
   * - 4
     - operand register: RDA for an ``a`` input, RDB for a ``b`` input
   * - 5
     - parameter register PAR
   * - 6, 7
     - zero

RDA, RDB and PAR are lane registers that the issue stage loads (see Timing).

The units compute in every cycle from the values their sources hold in that
cycle:

* MUL: ``a[16:0] * b[15:0]``, both signed. The product reaches the MUL output
  register two cycles after the operands are taken (two pipeline stages).
* SHF, by the function ``shf_fn``, with ``n = shf_amount`` or, when
  ``shf_var`` is 1, ``n = b[5:0]`` limited to 39:

  ====== ==================================================
  code   result
  ====== ==================================================
  0      ``a``
  1      ``a >> n``, arithmetic
  2      ``a << n``, keeping the low 40 bits
  3      ``(a + 2^(n-1)) >> n``, arithmetic, in 41 bits, and ``a`` for ``n = 0``
  ====== ==================================================

* ALU1 and ALU2, by ``alu1_fn`` and ``alu2_fn``:

  ====== ===================================
  code   result
  ====== ===================================
  0      ``a + b``
  1      ``a - b``
  2      ``a``
  3      ``-a``
  4      ``max(a, b)``
  5      ``min(a, b)``
  6      ``abs(a)``
  7      ``a + b`` saturated to 40 bits
  ====== ===================================

Codes 3 and 6 of -2^39 give -2^39. Codes 4 and 5 compare as signed values.

SHF, ALU1 and ALU2 take one cycle. An ALU result can therefore be taken by
either ALU in the next cycle. That is the chaining path.

An ALU input that selects the same ALU's own output is its chained input. In a
restart cycle (see Timing) a chained input reads zero, so an accumulation
starts afresh for each output.

Pointers
~~~~~~~~

A ring is a run of ``files`` consecutive files that starts at file ``first``,
and ``first + files`` must not exceed 4. A position in a ring is 0 to
``8 * files - 1``, and position ``p`` is entry ``p mod 8`` of file
``first + p / 8``. Pointer arithmetic is modulo the ring's size.

Operand pointers A and B each have a ring, a start position, an iteration step
of -1, 0 or +1, and a restart step of -16 to +15. For iteration ``k`` of an
output (``k = 0`` to ``inner - 1``) pointer A reads position
``startA + k * stepA``, and likewise B. When the last iteration of an output
has issued, ``startA`` moves by the restart step, and so does ``startB``.

The result pointer has a ring, a start position and a step of -16 to +15 for
each output. Output ``j`` of a run is written at position
``startR + j * stepR``, and ``startR`` is left at the position after the last
output.

The parameter pointer has a start (0 to 7) and an iteration step of -1, 0 or
+1. Iteration ``k`` reads parameter register ``(startP + k * stepP) mod 8``,
so it returns to its start at each output.

Timing
~~~~~~

The issue stage issues one iteration a cycle while a run is active. Call the
cycle in which iteration ``k`` of an output issues ``t``.

* In cycle ``t`` the register bank is read at the positions of A and B, and the
  values are in RDA and RDB in cycle ``t + 1``.
* The parameter register that iteration ``k`` names is in PAR in cycle
  ``t + 1 + par_delay``.
* If ``k = 0``, cycle ``t + acc_delay`` is a restart cycle.
* If ``k = inner - 1``, the store stage takes the output register named by
  ``store_src`` (0 MUL, 1 SHF, 2 ALU1, 3 ALU2) in cycle ``t + store_delay``.
  It rounds and saturates the value by ``scale`` and writes the result into the
  register-bank row of the result pointer at the end of the next cycle, so an
  operand read from cycle ``t + store_delay + 2`` on sees it.

The iterations of one output issue in consecutive cycles. Between outputs the
issue stage can stop (a stall, or the end of a discrete run), and units then
compute on stale values. A configuration whose stored value depends only on the
output's own iterations and on chained inputs that the restart clears gives
the same result whatever those gaps are. The results of other configurations
are not defined.

The 16-tap symmetric FIR uses ALU1 ``a + b`` on RDA and RDB, MUL on ALU1 and
PAR with ``par_delay = 1``, ALU2 ``a + b`` on MUL and its own output with
``acc_delay = 4``, and the store stage on ALU2 with ``store_delay = 5``. With an
inner count of 8, pointer A stepping -1 from the newest sample, pointer B
stepping +1 from the oldest, both restart steps +1, and coefficients
``c0`` to ``c7`` in PAR0 to PAR7, output ``n`` is

.. code-block:: none

   sat16(round(sum(k = 0..7) c[k] * (x[n-k] + x[n-15+k]), scale))

A lane gives one output every eight cycles.

Macro-operation list
~~~~~~~~~~~~~~~~~~~~

The list holds 64-bit entries. The queue reads entries from MOP_BASE onwards and
executes them in order. Bits ``[63:60]`` give the operation, and ``[59:58]``
name the macro-operation register ``r`` where one is used.

.. list-table:: Operations
   :header-rows: 1

   * - code
     - name
     - action
   * - 0
     - END
     - waits until every result has been written, then stops the queue
   * - 1
     - DEFA
     - loads the datapath half of register ``r``
   * - 2
     - DEFB
     - loads the pointer half of register ``r`` and sets its pointers to their
       start positions
   * - 3
     - RUN
     - runs register ``r``
   * - 4
     - GIVE
     - waits until every result has been written, then hands the half files in
       ``[7:0]`` that the compute side owns to the transfer side
   * - 5 to 15
     - reserved
     - skipped

Every entry after a RUN waits until that run has written its last result, so a
definition never changes while its results are in the pipeline.

.. list-table:: DEFA fields
   :header-rows: 1

   * - bits
     - field
   * - 2:0, 5:3
     - ``mul_a``, ``mul_b`` source
   * - 8:6, 11:9
     - ``shf_a``, ``shf_b`` source
   * - 14:12, 17:15
     - ``alu1_a``, ``alu1_b`` source
   * - 20:18, 23:21
     - ``alu2_a``, ``alu2_b`` source
   * - 26:24
     - ``alu1_fn``
   * - 29:27
     - ``alu2_fn``
   * - 31:30
     - ``shf_fn``
   * - 37:32
     - ``shf_amount`` (values over 39 act as 39)
   * - 38
     - ``shf_var``
   * - 40:39
     - ``store_src``
   * - 45:41
     - ``scale``
   * - 49:46
     - ``acc_delay`` (0 to 15)
   * - 53:50
     - ``store_delay`` (1 to 15)
   * - 55:54
     - ``par_delay`` (0 to 3)
   * - 57:56
     - reserved

A pointer field of DEFB has this layout, here for pointer A in ``[15:0]``:

.. list-table:: Operand pointer fields (A in 15:0, B in 31:16)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - ring ``first`` file
   * - 3:2
     - ring ``files - 1``
   * - 8:4
     - start position
   * - 10:9
     - iteration step: 0 for 0, 1 for +1, 3 for -1, 2 reserved (acts as 0)
   * - 15:11
     - restart step, signed

.. list-table:: Other DEFB fields
   :header-rows: 1

   * - bits
     - field
   * - 33:32
     - result ring ``first`` file
   * - 35:34
     - result ring ``files - 1``
   * - 40:36
     - result start position
   * - 45:41
     - result step, signed
   * - 48:46
     - parameter start
   * - 50:49
     - parameter step, coded as the iteration step
   * - 53:51
     - ``inner - 1`` (inner count 1 to 8)
   * - 55:54
     - release pointer: 0 none, 1 A, 2 B, 3 none
   * - 57:56
     - reserved

.. list-table:: RUN fields
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - count
   * - 55
     - load: the loop counter takes ``count`` before the run
   * - 56
     - restore: pointers A, B and R return to their start positions before the run
   * - 57
     - mode: 0 loop, 1 discrete

A loop run issues outputs until the loop counter is zero, decrementing it once
for each output. A discrete run issues one output and decrements the counter.
A RUN with a loop counter of zero issues nothing and the queue moves on, in
both modes. Pointers, the counter and the definition stay in the register
after a run, so a stored macro-operation continues where it stopped.

The file handshake
------------------

A half file moves between the two sides only as follows:

* A SWAP descriptor hands half files to the compute side.
* The release rules and GIVE hand them back to the transfer side.

A change of owner takes effect at the end of the cycle in which it is made.
Both queues see the owners as they stood at the start of the cycle, with no
bypass. Each side acts only on half files that it owns, so a half file is
never handed over and handed back in one cycle.

Transfer side
~~~~~~~~~~~~~

A load is dispatched only while the transfer side owns every half file that it
writes, and a store only while it owns every half file that it reads. A SWAP
waits until the transfer side owns every half file in its mask and every load
and store dispatched before it has completed, and then hands them all over in
one cycle. A store that reads a half file therefore finishes before a later
SWAP can hand that half file to the compute side.

The queue dispatches in order, so an entry that waits for a half file from the
compute side must come after every LOAD and SWAP that the outputs it waits for
need. A STORE of a result half file must therefore come after the loads and
swaps of every sample that the outputs written into it read. A list that breaks
this rule stops both queues, and only a reset recovers the block. The same
holds for a SWAP whose mask names a half file that the compute side releases
only after it has received another half file of the same mask.

Compute side
~~~~~~~~~~~~

Before the first iteration of an output issues, the issue stage checks that the
compute side owns every half file that pointers A and B read during the output
and the half file that its result goes to. It also waits while a result in the
pipeline is due to hand back that result half file. If either check fails, the
issue stage stalls all lanes before that output, and the units already in
flight finish. The issue check does not wait for the hand-back of a half file
that the output only reads, so an output must not read a half file that a
result still in the pipeline hands back.

A stall stops only the issue of new outputs. The iterations already issued
run on to the store stage, their results are written, and the result rule
below hands back a result half file that they complete. A store of that half
file can therefore proceed while the lanes are stalled.

The release pointer must be the operand pointer whose start is the oldest
sample that any later output reads, and its restart step must not be negative.
When the last iteration of an output issues, every half file that the release
pointer's start has passed is handed back in that cycle. That is more than one
half file when the restart step carries the start past the end of the next
half file.

The window is the run of ring positions from the release pointer's start to
the farthest position that an output reads. The ring must be at least one half
file longer than the window, so that the leading pointer never wraps into a
half file that is still held from the previous lap. The issue check cannot
detect a shorter ring, and an output then reads samples of the previous lap.

When the store stage writes a result and the result pointer's next position lies
in another half file, the half file just written is handed back in that cycle.
A half file of results is therefore handed back only once no result for it is
left in the pipeline.

When a run ends, the compute side keeps every half file that these rules have
not handed back: the sample half files that the release pointer's start has
not passed, and the result half file that the result pointer is in, even when
it is only partly filled. A later RUN of the same register, discrete or loop,
continues with them. A GIVE hands them back once every result has been
written, so a list ends a job with a GIVE of the rings and the result half
files that the job used, and the transfer side can then store a partly filled
result half file and reload the rings. Without that GIVE, later transfers into
those half files wait for good.

The two Murphi models of ``protocol/`` check these rules (see
``doc/protocol_models.rst``).

Transfers
---------

The transfer list holds 32-bit entries. The queue reads entries from XFER_BASE
onwards, decodes them in order and dispatches at most one transfer a cycle.
Bits ``[31:28]`` give the operation.

.. list-table:: Operations
   :header-rows: 1

   * - code
     - name
     - entries
     - action
   * - 0
     - END
     - 1
     - waits until every transfer and send has completed, then stops the queue
   * - 1
     - LOAD
     - 2
     - moves bank words into the register bank
   * - 2
     - STORE
     - 2
     - moves register-bank rows into bank words
   * - 3
     - SWAP
     - 1
     - hands the half files in ``[7:0]`` to the compute side
   * - 4
     - SEND
     - 2
     - sends bank words east as a result packet
   * - 5
     - WAIT
     - 1
     - waits until the transfer side owns every half file in ``[7:0]`` and
       every dispatched transfer has completed
   * - 6
     - ARRIVE
     - 1
     - waits until the sample credit holds at least ``[15:0]`` words, then
       takes them from it
   * - 7 to 15
     - reserved
     - 1
     - skipped

.. list-table:: LOAD and STORE, first entry
   :header-rows: 1

   * - bits
     - field
   * - 27:26
     - shape: 0 full file, 1 half file, 2 full row, 3 half row
   * - 25:24
     - file
   * - 23
     - half
   * - 22:20
     - entry (rows)
   * - 19
     - file pair of a half row (files 0 and 1, or 2 and 3)
   * - 18:11
     - ``repeat - 1`` (1 to 256 transfers)
   * - 10:9
     - ring ``first`` file for file shapes
   * - 8:7
     - ring ``files - 1`` for file shapes

.. list-table:: LOAD and STORE, second entry
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - bank word address ``a``
   * - 19:10
     - address stride between repetitions

.. list-table:: Shapes
   :header-rows: 1

   * - shape
     - words
     - word ``i`` at bank address ``a + i`` (modulo 1024)
   * - full file
     - 8
     - entry ``i`` of the file
   * - half file
     - 4
     - entry ``4 * half + i`` of the file
   * - full row
     - 4
     - the entry of file ``i``
   * - half row
     - 2
     - the entry of file ``2 * pair + i``

Repetition ``r`` of a descriptor is a transfer of its own, at address
``a + r * stride`` (modulo 1024). Its register-bank target moves on by ``r``
units of its shape: a full file by ``r`` files and a half file by ``r`` half
files, both within the ring, and a row by ``r`` entries modulo 8. A ring
outside the files 0 to 3 is not defined.

A SEND has ``[15:0]`` tag in its first entry and, in its second, the first bank
word address in ``[9:0]`` and ``length - 1`` in ``[18:10]`` (1 to 512 words).
Word ``i`` of the packet is bank word ``address + i`` (modulo 1024). It waits
until every store dispatched before it has completed. The queue dispatches no
LOAD or STORE until the send has read its last bank word, so a
later store cannot overtake it. A load has completed when its last word is in
the register bank, a store when its last word is in the bank, and a send when
its last word has left on the east edge. The result packet carries the own chain ID, type 4,
the length, and the tag and address.

Address bits ``[1:0]`` of a bank word address select the bank and bits
``[9:2]`` the row, so four consecutive words lie in four banks.

Transfers that no fence separates are unordered. A load may read a bank word
before an earlier store has written it, and a store may write a bank word
before an earlier load has read it. A WAIT (with any mask, zero included) or
an END is a fence for every earlier load and store, a SWAP for every earlier
load and store, and a SEND for every earlier store.

The transfer queue keeps a sample credit, the number of sample words (type 0
payload words addressed to this instance or broadcast) that the link has written to the
banks and that no ARRIVE has taken yet. Every sample word adds one as it is
written, whether the queue runs or not, and a start of the queue leaves the
credit as it is. The credit stops at 65535, so the modem must never be more
than 65535 words ahead of the list. An ARRIVE ``n`` waits until the credit
holds at least ``n``, then takes ``n`` from it and finishes. It takes the next
``n`` sample words in stream order, and a load or SEND dispatched after it
reads each of them as written. An ARRIVE of 0 finishes at once.

The credit tells the queue how far the stream has come, not where its words
went. The list must know from the modem's packet order which bank words each
ARRIVE takes, and a job that paces a stream takes every sample word with
exactly one ARRIVE. The list and the stream then stay in step across passes of
a list that wraps after entry 255 and across starts of the queue, so a stream
may run ahead of a start.

An ARRIVE is no fence for earlier transfers. A store dispatched before it may
write a bank word after a sample word that the ARRIVE takes, so put a WAIT
ahead of the ARRIVE where a store and the stream share bank words.

An ARRIVE whose words never come holds the transfer queue, and with it every
SWAP behind it, so the macro-operation queue stalls too. The status word shows
the credit and whether the queue waits at an ARRIVE. The modem can send the
missing words, or clear the credit with bit 2 of CONTROL, which also finishes
the ARRIVE that waits. The clear removes every sample word that came before
the CONTROL word on the stream, and none after it. A reset clears the credit.

Bank access
-----------

Each bank takes one access a cycle. The link's sample writer has fixed priority
at every bank and so is never held up. The twelve channels (eight load, four
store) and the result reader share the rest round-robin at each bank.

Link
----

The forward path has three registers: the west input stage, a middle stage and
the east output buffer. A forwarded word that is taken at the west edge in cycle
``c`` is on ``e_data`` with ``e_valid`` high in cycle ``c + 3`` when the east
link is free. Forwarded packets, broadcast packets among them, have priority
at the east merge. A result or status packet starts only at a packet
boundary, when no forwarded word is in the forward path and no forwarded or
broadcast header is at the west pins, and once started it is sent whole. The
boundary is the end of the packet that the router has open: its last payload
word taken, or a header that cuts it short. A forwarded or broadcast packet
that is cut short further west, or that pauses on the stream, stays open until
its length is reached or the next header arrives, and results and status
replies wait until then. A packet that is consumed here and not broadcast
sends nothing east, so a result or status reply can start while it is open.

``w_ready`` is registered. It is low in every cycle in which the link is in
reset. ``e_ready`` acts in its own cycle: a word is taken by the neighbour in
every cycle in which ``e_valid`` and ``e_ready`` are both high, and ``e_data``,
``e_valid`` and ``e_sop`` hold while ``e_valid`` is high and ``e_ready`` is
low.

``chain_id_out`` is ``chain_id_in + 1`` (modulo 16), registered. The chain ID
registers have no reset.

Reset
-----

The block has one clock and one reset. ``rst_n`` is asynchronous, active low,
and is synchronized to ``clk``. While ``test_mode`` is 1 the synchronizer is
bypassed. Every flip-flop that has a reset is reset synchronously from the
synchronized reset, which is pipelined to each unit. Every unit behind the link
leaves reset no later than the link, so a word that is taken in the first cycle
in which ``w_ready`` is high after a reset is kept.

A reset clears both queues, the sample credit, the half-file owners (all to
the transfer side), the loop counters, the control registers, the forward path
and the output buffer. It does not clear the register bank, the banks, the lists, or the
definitions and pointers of the macro-operation registers. A RUN after a reset
and before a DEFB therefore issues nothing unless it loads the counter.

Clock gating and idle
---------------------

Every register that is not in the link's input stage, the chain ID registers
or the reset pipeline sits behind a clock gate whose enable comes from
registered state. A gate is open in every cycle in which one of its registers
takes a new value, so gating changes no port, cycle for cycle. The workload's
idle window is the span between the case's idle marks, in which no packet
arrives and no macro-operation or transfer runs.

In releases 1.0 to 1.3 the clock tree runs up to every gate in idle, and the
link's input stage, its output stage (``e_data``, ``e_sop``, ``e_valid`` and
the spare word behind them), the chain ID registers and the reset pipeline are
clocked in every cycle, 291 flip-flops in all.

Release 1.4 clocks less in idle:

* The link's output stage sits behind a gate that opens while a word is held
  there or can reach it (the output, spare, middle and local valid flags, a
  send or a status reply under way), in reset and in the cycle after a reset.
* Each entry of the west input stage has a gate of its own, opened while
  ``w_ready`` is high and the write pointer is at that entry. In idle
  ``w_ready`` is high, so the entry at the write pointer (65 flip-flops) keeps
  loading the west pins, which the block may not use to gate.
* Six branch-root gates stop the clock tree ahead of the lanes with their
  register banks, the control units and the memories, and each opens only
  while a gate behind it is open.

In idle release 1.4 therefore clocks the open west entry, the input stage's
valid flags and pointers, ``w_ready``, the chain ID registers, the reset
pipeline, the link's one-bit register that marks the cycle after a reset
(``reset_last``, which opens the output stage's gate in that cycle) and the
tree up to the branch-root and link gates. A packet that
arrives in idle opens the gates behind the input stage one cycle after it is
taken, so the three-cycle forwarding bound holds.

RTL freeze
----------

The RTL was frozen at commit ``6907387``. The outline was frozen with it, from
the synthesized area at 54% starting utilization and a height of 1.3 times the
width: the die is 121.608 um wide and 158.220 um tall (19,240.8 um2), and the
core inside the 1.08 um margin is 119.448 x 156.060 um (18,641.1 um2). Later
RTL changes need a reason from a report, a review or a failing test.

The RTL changed three times since. Commit ``f94bb99`` adds the ARRIVE
transfer operation for the second review's case S2. The reset bypass then
moved into the synchronizer wrapper as library cells, so that ``rst_n`` has
no path around the two stages in functional mode. The ARRIVE review's first
two findings then turned the sample count into the sample credit, with its
status fields and its clear bit. The outline stayed as frozen.

Release 1.5, the compact part, keeps release 1.4's RTL in an outline of its
own, 108.756 x 141.480 um (15,386.8 um2), frozen from a trial layout at
66.96% starting utilization with the same aspect and margin. It departs from
the 54% starting utilization by design, since its purpose is a smaller
outline for the same cells. Releases 1.0 to 1.4 keep the outline above. The
compact part's pin positions, row pitch, power and views are in the
integration notes.

Release 1.1 adds broadcast packets as an ECO on the routed database of
release 1.0. The files under ``rtl/`` stay those of release 1.0, and the RTL
of release 1.1 is release 1.0 with the patch in ``eco/`` applied.
