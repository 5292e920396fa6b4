caqueta_dsp interface
=====================

caqueta_dsp exchanges 64-bit packets with its neighbours over a valid/ready
stream on each side edge. Words enter on the west edge and leave on the east
edge, and four instances abut in a row, so the east ports of one instance drive
the west ports of the next. The clock, reset and test controls enter on the
south edge. The packet formats, the list formats and the arithmetic are defined
in the specification (``doc/specification.rst``).

Ports
-----

Every port except ``rst_n``, ``scan_en`` and ``test_mode`` is synchronous to the
rising edge of ``clk``. The delays below are measured from the mean clock
arrival at the block's registers, so the 1.25 ns period is split into 625 ps
outside the block and 625 ps inside it. In the ``shift`` mode the synchronous
ports have half of the 10 ns period on each side.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
     - delay in ``func``
   * - ``w_data``
     - in
     - 64
     - west
     - stream word
     - input 625 ps
   * - ``w_valid``
     - in
     - 1
     - west
     - ``w_data`` holds a word
     - input 625 ps
   * - ``w_sop``
     - in
     - 1
     - west
     - the word is a packet header
     - input 625 ps
   * - ``w_ready``
     - out
     - 1
     - west
     - the block can take a word, registered
     - output 625 ps
   * - ``chain_id_in``
     - in
     - 4
     - west
     - the block's chain ID, from ``chain_id_out`` of the west neighbour
     - input 625 ps
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
     - input 625 ps
   * - ``e_data``
     - out
     - 64
     - east
     - stream word, registered
     - output 625 ps
   * - ``e_valid``
     - out
     - 1
     - east
     - ``e_data`` holds a word, registered
     - output 625 ps
   * - ``e_sop``
     - out
     - 1
     - east
     - the word is a packet header, registered
     - output 625 ps
   * - ``e_ready``
     - in
     - 1
     - east
     - the neighbour takes the word, used in its own cycle
     - input 625 ps
   * - ``chain_id_out``
     - out
     - 4
     - east
     - ``chain_id_in + 1`` (modulo 16), registered
     - output 625 ps
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs
     - output 625 ps
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1.25 ns in ``func`` and 10 ns in ``shift``
     -
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, asynchronous, active low
     - none
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in ``func`` and 1 in ``shift``
     - static
   * - ``test_mode``
     - in
     - 1
     - south
     - reset synchronizer bypass, 0 in ``func`` and 1 in ``shift``
     - static

No output depends on an input in the same cycle. In the RTL the scan chains do
not exist yet and ``scan_out`` is tied low. They are stitched into the netlist
after placement.

Stream handshake
----------------

On the west edge the block takes a word in every cycle in which ``w_valid`` and
``w_ready`` are both high. ``w_ready`` is driven from a register, so it never
depends on ``w_valid`` in the same cycle. ``w_ready`` is low only while the
link is in reset or both entries of the skid buffer hold a word. While
``w_ready`` is low the block takes nothing, and a header offered then can only
hold back the start of a result or status reply. A two-entry skid
buffer behind the west input stage takes the word that arrives in the cycle
after the forward path stalls, before the registered ``w_ready`` has fallen.

On the east edge the neighbour takes a word in every cycle in which ``e_valid``
and ``e_ready`` are both high. While ``e_valid`` is high and ``e_ready`` is low,
``e_data``, ``e_valid`` and ``e_sop`` hold their values. ``e_ready`` acts in the
cycle in which it is seen, so the east edge is a true valid/ready source and
sends one word a cycle while ``e_ready`` stays high. ``e_valid`` can rise
whatever ``e_ready`` is. It falls without a transfer only when the block is
reset (see Reset).

Packets
-------

A packet is a header word with ``sop`` high followed by its payload words. The
header fields, the packet types, the framing rules and the status word are
given in the specification, sections Packets and Status word, together with
the rule that decides which packets the block consumes and which it forwards.
The block also sends two kinds of packet itself:

* a result packet (type 4) for each SEND of the transfer list, and
* a status reply (type 6) for each status request addressed to it.

Both carry the block's chain ID in the chain field. The status word
reports the sample words and results written since reset. A status reply
counts all sample words of the sample packets that came before the status
request on the west stream.

Broadcast packets
-----------------

Release 1.1 gives header bit 55 a meaning. A packet of type 0 to 3 with bit 55
set is a broadcast packet: every instance consumes it, whatever its chain
field holds, and forwards it east unchanged. The bit is ignored for every
other type, and release 1.0 ignores it for every type. From release 1.3 an
instance whose ``LINK.BCAST_IGNORE`` is 1 forwards a broadcast packet in the
same way but applies none of it.

.. list-table:: Header fields of release 1.1
   :header-rows: 1

   * - bits
     - field
     - release 1.0
     - release 1.1
   * - 63:60
     - chain
     - destination, or source for types 4 and 6
     - as release 1.0, and ignored by the router for a broadcast packet
   * - 59:56
     - type
     - 0 to 15
     - 0 to 15
   * - 55
     - broadcast
     - reserved, ignored
     - types 0 to 3: consumed by every instance and forwarded; other
       types: ignored
   * - 54:48
     - reserved
     - written as zero, ignored
     - written as zero, ignored
   * - 47:32
     - length
     - payload words
     - payload words
   * - 31:0
     - address
     - by type
     - by type

At the ports a broadcast packet looks like a forwarded packet: each word
leaves on ``e_data`` three cycles after it is taken on the west edge when the
east link is free, and ``w_ready`` falls when the east side holds it up. The
instance also applies every word, as it would a packet addressed to it.

Forward latency
---------------

The forward path has three registers: the west input stage, a middle stage and
the east output buffer. A forwarded word taken at the west edge in cycle ``c``
is on ``e_data`` with ``e_valid`` high in cycle ``c + 3`` when the east link is
free from cycle ``c`` to ``c + 3``, which means that ``e_ready`` is high, no
result or status reply of this block is on the east link and no earlier word
is waiting ahead of it.

Control registers
-----------------

Configuration packets (type 1) write the control registers, one payload word
for each register, in the order of the payload. The indices and fields are
given in the specification, section Control registers. No register can be read
except through the status word.

.. list-table::
   :header-rows: 1

   * - index
     - register
     - after reset
     - effect of a write
   * - 0x00
     - CONTROL
     - not stored
     - starts an idle queue, and is ignored by a busy one
   * - 0x01
     - MOP_BASE
     - 0
     - used at the next start of the macro-operation queue
   * - 0x02
     - XFER_BASE
     - 0
     - used at the next start of the transfer queue
   * - 0x03
     - LINK (release 1.3)
     - 0
     - ``BCAST_IGNORE`` (bit 0) decides from the next header whether broadcast
       packets are applied, and status bit 3 shows it
   * - 0x08 to 0x0F
     - PARAM0 to PARAM7
     - 0
     - seen by the lanes from the next cycle on

Writes to other indices are ignored. Before release 1.3 index 0x03 was ignored
too, so write it, as every index that a packet covers, with the value meant
there, and write unused indices as zero. The two lists are written by packets of
type 2 and type 3 in the same way, and they keep their contents through a
reset.

Reset
-----

``rst_n`` can be asserted and released at any time. It passes a two-stage
synchronizer and a short reset pipeline, and the flip-flops that have a reset
are reset synchronously, so ``clk`` must run while ``rst_n`` is low. Hold
``rst_n`` low for at least two clock cycles. Assertion and release reach the
ports a few cycles after the pin changes. While ``test_mode`` is 1 the
synchronizer is bypassed and ``rst_n`` drives the reset pipeline directly.

At the ports a reset looks as follows:

* ``w_ready`` is low in every cycle in which the link is in reset, so the block
  takes no word that the reset would then clear.
* The forward path and the east output buffer are cleared, so ``e_valid`` falls
  and a word that was waiting on ``e_data`` is lost. The neighbour sees a packet
  cut short, which its framing rules handle.
* A word offered in the first cycle in which ``w_ready`` is high after the
  reset is taken and kept, because every unit behind the link leaves reset no
  later than the link.
* The router drops words until one with ``w_sop`` high, so a reset in the
  middle of a packet cannot misframe the stream.
* The chain ID registers have no reset and load every cycle.
  ``chain_id_out`` follows ``chain_id_in + 1`` throughout the reset, and the
  chain IDs of the other instances in the row do not change.
* The control registers and the status counters return to zero, and all half
  files return to the transfer side. The register bank, the data banks and the
  two lists keep their contents.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
one resource. Where the order is free, a list or stream whose results depend
on it gives results that are not defined, and the testbench accepts either
order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - sample writer against channels and the result reader at one bank
     - The sample writer has fixed priority and is never held up. The twelve
       channels and the result reader share the remaining slots round-robin,
       and their order is free.
   * - two sample packets writing one bank word
     - The word of the later packet on the stream is kept.
   * - sample packet against a transfer or SEND on one bank word
     - The order is free. The block does not track whether the modem overwrites
       bank data that has not been used yet.
   * - LOAD or SEND against sample words that have not arrived yet
     - The order is free unless an ARRIVE that takes those words comes before
       the LOAD or SEND in the transfer list. ARRIVE ``n`` holds the queue
       until the sample credit holds ``n`` words and takes them, so a stream
       slower than the lanes stalls the loads instead of feeding them old
       samples.
   * - STORE before an ARRIVE against a sample word on one bank word
     - The order is free, because an ARRIVE is no fence. A WAIT ahead of the
       ARRIVE puts the store first.
   * - list write (type 2 or 3) against the queue's fetch
     - The write goes first. A fetch in the same cycle is retried in the next
       cycle, so a fetch of the same entry reads the new value.
   * - list write while the queue that reads the list is busy
     - Whether the queue sees the new entry is free, because the queue fetches
       ahead. Write a list while its busy bit in the status word is 0.
   * - forwarded packet against a result or status reply at the east merge
     - The forwarded packet goes first. A result or status reply starts only
       at a packet boundary, when no forwarded word is in the forward path and
       no forwarded header is at the west pins. Once started it is sent whole,
       and forwarded words wait behind it.
   * - broadcast word against a full forward path
     - The word waits at the west input stage until the middle stage can
       take it, and it is written locally in the cycle after it is taken, so
       no instance applies a word that it has not forwarded.
   * - broadcast packet against a result or status reply at the east merge
     - As for a forwarded packet: the broadcast packet goes first, and a
       result or status reply that has started is sent whole before it.
   * - broadcast packet against a reset of one instance in the row
     - The instances west of the reset one apply the packet whole. The reset
       instance and those east of it apply it as far as it came before the
       reset, because the reset instance drops the rest until the next
       header.
   * - result packet against status reply, both ready
     - The order is free. Each is sent whole, and each status request gets
       one reply, in the order of the requests.
   * - two transfers on one register-bank row or one bank word, both in flight
     - The order is free, so the list must separate them. A WAIT or END
       separates any two transfers, a SWAP separates an earlier transfer from a
       later one, and a SEND separates an earlier store from a later
       transfer. Two transfer writes to one row in the same cycle keep the
       word from the higher-numbered bank.
   * - LOAD or STORE against a half file that the compute side owns
     - The transfer is not dispatched until the transfer side owns every half
       file that it touches, and the entries after it wait.
   * - GIVE against a SWAP of the same half file
     - The order is free, so the half file ends with either side.
   * - SWAP against transfers in flight
     - The SWAP waits until the transfer side owns every half file in its mask
       and every load and store dispatched before it has completed.
   * - SEND against stores
     - The SEND waits for every store dispatched before it, and no later
       transfer is dispatched until the SEND has read its last bank word.
   * - macro-operation issue against a half file that the transfer side owns
     - The issue stage stalls all lanes before the output, and the units
       already in flight finish.
   * - parameter register write while a run is active
     - The write takes effect in the next cycle. The results of that run are
       not defined.
