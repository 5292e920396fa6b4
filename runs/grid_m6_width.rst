Grid via stacks and the static drop
===================================

The first whole sign-off run on the routed block (layout of commit ``6907387``) passed every check
but three. The reset crossing and the record were configuration matters. The third was the DRC deck,
which found one rule that stock blocks do not break::

    FAIL  drc          3 of 4 items passed, 1361 s
            fail rule/M6.W.2: 144 of 'Max. vertical width of M6 : 640nm' at (66.18, 89.48) ...

Every marker was 54 nm wide and 1.536 um tall, one at each crossing of an M5 strap with an M8 strap
in the windows that the deck read. The grid joins M5 to M8 through stacked vias, and the generator had
filled the whole 1.6 um height of the M8 strap with rows of cuts, so the M6 pad of each stack was
1.5 um tall on a layer whose wires may be at most 640 nm wide. The same run measured a static drop of
2.87% on VDD and 2.96% on VSS at the south-east list SRAM, just inside the 3% limit.

The first fix kept four rows of cuts in each M5 to M8 stack (``-max_rows 4``), which leaves M6 pads of
about 0.4 um. A run of the power and drop checks alone on that layout (commit ``9ea8f0f``) then failed
the drop limit, because the stacks had lost two thirds of their cuts::

    FAIL  ir           0 of 2 items passed, 1028 s
            fail drop/VDD: 3.2886 % (at most 3), 23 mV at u_mop_list.u_ram (112.148, 12.96)
            fail drop/VSS: 3.3451 % (at most 3), 23.4 mV at u_mop_list.u_ram (112.148, 12.576)

The second fix halved the pitch of the M8 and M9 straps to 5.4 um, which doubles the number of stacks
and of upper straps. In that layout (commit ``acc6a9e``) the second M8 strap of each pitch overlapped an
M6 pair, because the strap offset counts to the centre of the first strap. The grid generator then placed
no M5 to M8 stack on VSS, and the whole VSS net hung on four narrow stacks::

    FAIL  ir           1 of 2 items passed, 1536 s
            fail drop/VSS: 138 % (at most 3), 966 mV at u_bank0.u_ram (9.44, 135.264)

The third fix moved both M8 straps of each pitch into the 4.7 um between two M6 pairs, 0.26 um clear of
each (commit ``efaf65b``). VSS then got 515 stacks, as VDD has, and the whole sign-off run passed.

=======================  =============  =============  =============  =============
Figure                   ``6907387``    ``9ea8f0f``    ``acc6a9e``    ``efaf65b``
=======================  =============  =============  =============  =============
M5 to M8 stacks          full height    four rows      four rows      four rows
M8 and M9 strap pitch    10.8 um        10.8 um        5.4 um         5.4 um
M6.W.2 markers           144            not run        0              0
static drop, VDD         2.87%          3.29%          passed         2.93%
static drop, VSS         2.96%          3.35%          138%           2.94%
=======================  =============  =============  =============  =============

The deck reads 42 of the die's 208 windows of 10 um, so the marker counts are for those windows. The
drop is an estimate, since the SRAMs' power is the specification's estimate. At 2.94% it leaves little
room under the 3% limit, and the worst point is the south-east list SRAM in every run.
