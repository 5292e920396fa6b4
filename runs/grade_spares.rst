.. Written by scripts/spare_cells.py from build/grade/final/caqueta_dsp.def

=======  ====================  =====
kind     cell                  count
=======  ====================  =====
inv      INVx2_ASAP7_75t_R        84
buf      BUFx2_ASAP7_75t_R        84
nand2    NAND2x1_ASAP7_75t_R      84
nor2     NOR2x1_ASAP7_75t_R       84
aoi21    AOI21x1_ASAP7_75t_R      42
oai21    OAI21x1_ASAP7_75t_R      42
xor2     XOR2x1_ASAP7_75t_R       42
ao22     AO22x1_ASAP7_75t_R       42
sdff     SDFHx1_ASAP7_75t_R       84
tielo    TIELOx1_ASAP7_75t_R      42
=======  ====================  =====

=============  ============  ========  ===========
region         macro cover   clusters  spare cells
=============  ============  ========  ===========
north west              41%         2           28
north middle            83%         0            0
north east              41%         2           28
upper west               4%         5           63
upper middle             8%         5           61
upper east               4%         6           75
lower west               2%         3           49
lower middle             0%         4           65
lower east               0%         4           65
south west              20%         4           56
south middle             0%         4           56
south east              23%         3           42
core                               42          588
=============  ============  ========  ===========
