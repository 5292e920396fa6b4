SRAM grid stacks and the static drop
====================================

Every whole sign-off run up to commit ``efaf65b`` put the worst static drop at the centre of the
south-east list SRAM (``u_mop_list``), and the last of them passed with little room::

    PASS  ir           2 of 2 items passed, 1828 s
            drop/VDD: 2.9339 % (at most 3), 20.5 mV at u_mop_list.u_ram (112.148, 12.96)
            drop/VSS: 2.9441 % (at most 3), 20.6 mV at u_mop_list.u_ram (112.148, 12.576)

The drop analysis draws each SRAM's estimated current at the macro's centre. The cells around the list
SRAM read about 5.7 mV of drop and the cells elsewhere under 1 mV, so most of the 20.5 mV lay between
the grid and the SRAM. The branch currents of that run showed the path. The current entered the four
M6 straps over the SRAM only at its west edge (x = 104.58 um) and ran 8 um east along each of them,
about 0.7 mA a strap. Nothing fed them from above. The SRAM grid joined the macro's M4 rails to its
own M5 straps and those to the core's M6 straps, but the core grid's M5, which carries the stacks up to
M8, stops at each macro's halo. The list SRAM lies against the east edge of the core, so no core M5 fed
it from that side either. The 256x64 banks have twice the M4 rails and M6 crossings for the same
estimated power, which is why they read less (about 11.7 mV).

The drop analysis of the sign-off run was repeated by hand on the same layout, with the grid rebuilt
from variants of ``flow/pdn.tcl`` and every instance's power unchanged:

==========================================================  ===========  ===============
SRAM grid                                                   VDD drop     list SRAM node
==========================================================  ===========  ===============
as built (M5 at 2.16 um pitch, joined to M4 and M6)         2.93%        679.5 mV
M5 at 1.08 um pitch                                         2.87%        679.9 mV
M5 at 2.16 um pitch, stacked from M5 up to M8               0.35%        697.5 mV
==========================================================  ===========  ===============

Denser M5 changed almost nothing, so the fix adds only the stacks: ``add_pdn_connect -grid sram
-layers {M5 M8}`` with the core grid's cut pitch and four rows of cuts. The SRAMs' obstructions stop at
M4, so the cuts from V5 up are free over them. The M8 straps lie between the M6 pairs, as in the core
grid, so no stack lands on an M6 strap of the other supply.

The rebuilt layout (commit ``47c8ba6``) was signed off from a clean checkout with ``make signoff``:

===============================  ===============  ===============
Figure                           ``efaf65b``      ``47c8ba6``
===============================  ===============  ===============
static drop, VDD                 2.93%            0.35%
static drop, VSS                 2.94%            0.36%
worst point                      list SRAM        list SRAM
setup slack at SS                +54.3 ps         +38.2 ps
hold slack at FF                 +11.9 ps         +11.7 ps
global route overflow            26 edges         14 edges
router violations                0                0
DRC (42 of 208 windows)          passed           passed
===============================  ===============  ===============

Setup lost 16 ps, and the run does not tell the two changes apart. The flow's own figure at SS was
+36.0 ps on the layout with ARRIVE and the old grid and +24.8 ps with the stacks, since the placement
changes with the grid. The worst path is inside a lane in both runs (``rda`` to ``alu1_out`` before,
``mul_out`` to ``alu1_out`` now). The drop rests on the specification's SRAM power estimates, and the
analysis still draws each SRAM's current at one point.
