.. Written by scripts/spare_cells.py from build/grade/final/caqueta_dsp.def

=======  ====================  =====
kind     cell                  count
=======  ====================  =====
inv      INVx2_ASAP7_75t_R        82
buf      BUFx2_ASAP7_75t_R        82
nand2    NAND2x1_ASAP7_75t_R      82
nor2     NOR2x1_ASAP7_75t_R       82
aoi21    AOI21x1_ASAP7_75t_R      41
oai21    OAI21x1_ASAP7_75t_R      41
xor2     XOR2x1_ASAP7_75t_R       41
ao22     AO22x1_ASAP7_75t_R       41
sdff     SDFHx1_ASAP7_75t_R       82
tielo    TIELOx1_ASAP7_75t_R      41
=======  ====================  =====

=============  ============  ========  ===========
region         macro cover   clusters  spare cells
=============  ============  ========  ===========
north west              41%         2           28
north middle            83%         0            0
north east              41%         2           28
upper west               4%         5           61
upper middle             8%         4           48
upper east               4%         6           72
lower west               2%         3           51
lower middle             0%         4           64
lower east               0%         4           68
south west              20%         4           56
south middle             0%         4           56
south east              23%         3           42
core                               41          574
=============  ============  ========  ===========
