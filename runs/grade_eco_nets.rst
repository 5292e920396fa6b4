.. Written by scripts/eco_paths.py from the nets that the ECO wrote

===========================  ===========  ==========  ================  ===============
net                          pins before  pins after  wire before (um)  wire after (um)
===========================  ===========  ==========  ================  ===============
_0735_                       4            5           1.82              15.14
_0736_                       5            6           9.47              14.63
_0752_                       3            4           2.61              10.29
_0787_                       3            3           1.84              5.87
_2266_                       8            9           11.02             18.11
_3674_                       3            4           6.86              8.93
u_link._0502_                22           23          32.74             35.92
u_link._0526_                3            2           4.72              10.91
u_link._1396_                4            5           3.99              11.94
u_link._1406_                5            6           8.96              15.27
u_link._1897_                4            4           2.52              8.87
net2694                      33           34          56.24             63.72
spare_c35_tie0               33           24          8.62              7.33
spare_c36_tie0               33           19          7.62              5.67
clknet_leaf_6_u_link__0467_  48           49          48.33             49.64
net5324                      2            3           2.38              11.89
mask_index3                  0            2           0.00              1.13
mask_write                   0            2           0.00              2.99
mask_write_n                 0            3           0.00              2.75
mask_ignore_next_n           0            3           0.00              61.81
mask_ignore_d                0            2           0.00              1.55
mask_ignore_n                0            4           0.00              69.04
mask_status_bit3_n           0            2           0.00              0.31
mask_status_bit3             0            3           0.00              10.48
===========================  ===========  ==========  ================  ===============
