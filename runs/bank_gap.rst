Spacing between the back-to-back banks
======================================

With the SRAM pins on track, global and detailed routing ran to the end, and detailed routing left one
violation that no round could clear::

    Violations left: 1 Metal Spacing on M4.
      1 at ( 60.68 114.48 ) - ( 60.70 156.48 ): pins or wires hemmed in by obstructions or supply wires

The two violating shapes are the obstructions of ``u_bank1.u_ram`` and ``u_bank2.u_ram``. The two
banks stand back to back, and the placement snapped ``u_bank2`` up to the next site, 20 nm from
``u_bank1``. Each fakeram_256x64 obstructs M1 to M4 over its whole outline, so the two obstructions are
wide metal, and the technology LEF asks for 72 nm between wide M4 shapes.

The macro placement now leaves at least 72 nm between the two banks and snaps ``u_bank2`` up to the
site grid from there, which gives 74 nm. The crossbar channel east of ``u_bank2`` lost one site.

====================================  ==========  ==========
Figure                                before      after
====================================  ==========  ==========
gap between u_bank1 and u_bank2       20 nm       74 nm
router violations after routing       1           0
setup WNS at global route, SS         +19.7 ps    +19.7 ps
hold WNS at global route, FF          +15.0 ps    +15.0 ps
====================================  ==========  ==========
