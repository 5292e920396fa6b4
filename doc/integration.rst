caqueta_dsp integration notes
=============================

The modem places four caqueta_dsp instances in an abutted row. The east edge of
each instance touches the west edge of the next, and each west pin lies at the
same height as its east partner, so the stream, ready, chain ID and scan
signals connect straight across without routing. The ports and their timing
are given in ``doc/interface.rst``.

The row
-------

.. list-table::
   :header-rows: 1

   * - west pin
     - east partner at the same height
   * - ``w_data[k]``
     - ``e_data[k]``
   * - ``w_valid``
     - ``e_valid``
   * - ``w_sop``
     - ``e_sop``
   * - ``w_ready``
     - ``e_ready``
   * - ``chain_id_in[k]``
     - ``chain_id_out[k]``
   * - ``scan_in[k]``
     - ``scan_out[k]``

The stream, ready and chain ID pins sit in the upper middle of the side edges,
and the scan pins at the heights of the eight scan bands. The exact positions
are in the pin-order file, given as fractions of the outline.

Each instance registers ``chain_id_in`` and drives ``chain_id_out`` as that
value plus one (modulo 16). Drive the first instance's ``chain_id_in`` with the
row's base ID, and the instances take that ID plus 0, 1, 2 and 3 from west to
east. The chain ID registers have no reset and load every cycle, so the IDs
settle within four cycles of the clock starting and a reset of one instance
never changes them.

The west stream of the first instance comes from the modem, and the east stream
of the last goes back to it. The east edge is a true valid/ready source. It
uses ``e_ready`` in its own cycle and holds its word while ``e_valid`` is high
and ``e_ready`` is low, so a modem port that follows the usual valid/ready
rules can take it directly. If nothing takes the last instance's east stream,
tie its ``e_ready`` high, because a low ``e_ready`` stops the row once the
buffers fill.

Clock
-----

``clk`` enters at the middle of the south edge and is shared with the
neighbouring instances. Inside the block the insertion delay is at most 350 ps
at SS and the skew is within 80 ps. Because the four instances are the same
hardened block, their port registers lie at the same delay from their clock
pins, and the registers on either side of an abutted boundary stay aligned.
The 625 ps port budgets on the two sides of a boundary add up to the 1.25 ns
period, so any skew between the ``clk`` pins of two neighbours comes out of
that period. Balance the chip's clock tree to the four ``clk`` pins.

Reset
-----

``rst_n`` is asynchronous and active low, and it can change at any time. It
passes a two-stage synchronizer and a reset pipeline inside the block, and the
flip-flops reset synchronously, so keep ``clk`` running while ``rst_n`` is low.
Both the assertion and the release reach the block's registers a few cycles
after the pin changes. The shortest reset is given in ``doc/interface.rst``,
section Reset. While ``test_mode`` is 1 the synchronizer is bypassed and the
tester controls the reset directly.

Each instance can be reset alone. While it is in reset its ``w_ready`` is low,
which stops the instance to the west, and its ``e_valid`` is low. A packet that
was passing through is cut short, and the instance to the east handles the
next header as the start of a new packet.

Test
----

``scan_en`` and ``test_mode`` are static in each mode: both are 0 in functional
operation and both are 1 while the chains shift at 100 MHz. The eight scan
chains run west to east across the block, with ``scan_in[k]`` level with
``scan_out[k]``, so chain ``k`` of the row passes through the four instances in
turn. Each chain holds the flip-flops of one horizontal band, and the bands
hold equal numbers of flip-flops. While ``scan_en`` is 1 the SRAM enables are
held low, so shifting leaves the memories unchanged.

Power
-----

The supply pins are the block's M9 straps, for VDD and VSS. M8 and M9 carry
only power inside the block, and signals stay on M1 to M7. The block is
allowed a static drop of 3% per rail from its M9 pins inward, and its own drop
is 0.36% at most, at the south-east list SRAM (``runs/signoff.rst``). The drop
in the chip's grid up to those pins adds to it and must be allowed for at the
chip level.

The SRAM power is taken as 3 mW for each of the four 256x64 banks and the
128x64 list and 2 mW for the 256x32 list, 17 mW for each instance. These
figures are the specification's estimates. The standard-cell power comes from
the sustained workload's activity.

Hand-off views
--------------

``make views`` builds the views in the table from the routed database into
``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - routed GDS
     - the block's layout, with the SRAM macros merged in
   * - LEF
     - outline, pins and routing obstructions for the row's floorplan
   * - Liberty at SS, TT and FF
     - port timing of the block, within 10 ps of the flat extracted timing.
       Each corner has a late model (``caqueta_dsp_ss.lib``) and an early one
       (``caqueta_dsp_ss_early.lib``). Read the late one with
       ``read_liberty -max`` and the early one with ``read_liberty -min``,
       since the early model carries the faster clock-to-output paths that
       hold needs.
   * - block SDC
     - the clock, the port budgets and the reset's timing exception, one file
       for each of the ``func`` and ``shift`` modes
   * - pin-order file
     - the edge and position of each pin
   * - netlist
     - the routed gate-level netlist
   * - SPEF
     - the extracted parasitics of the routed block

Any timing in these views that passes through an SRAM rests on its typical-only
Liberty view and is an estimate. Whether the database they come from is signed
off is stated in the README.
