.. Written by scripts/eco_paths.py: worst slack in ps through each net, release 1.2 / release 1.3

===========================  =================  =================  =================  =================
net                          func setup SS      func hold FF       shift setup SS     shift hold FF
===========================  =================  =================  =================  =================
_0735_                       133.1 / 97.4       51.8 / 65.9        untimed / untimed  untimed / untimed
_0736_                       116.5 / 98.7       24.0 / 30.5        untimed / untimed  untimed / untimed
_0752_                       344.2 / 316.2      29.9 / 38.4        untimed / untimed  untimed / untimed
_0787_                       467.0 / 455.2      20.5 / 23.6        untimed / untimed  untimed / untimed
_2266_                       389.3 / 376.0      20.1 / 24.8        9389.3 / 9376.0    81.8 / 87.2
_3674_                       135.1 / 124.1      78.5 / 81.9        untimed / untimed  untimed / untimed
u_link._0502_                152.7 / 146.8      130.5 / 126.8      untimed / untimed  untimed / untimed
u_link._0526_                221.2 / 160.5      81.2 / 99.0        untimed / untimed  untimed / untimed
u_link._1396_                188.6 / 161.8      91.2 / 96.0        9188.6 / 9161.8    161.0 / 171.5
u_link._1406_                166.7 / 160.7      98.1 / 108.0       9166.7 / 9160.7    128.5 / 130.9
u_link._1897_                431.2 / 321.1      98.1 / 108.0       untimed / untimed  untimed / untimed
net2694                      536.1 / 534.5      97.8 / 97.8        untimed / untimed  untimed / untimed
clknet_leaf_6_u_link__0467_  untimed / untimed  untimed / untimed  untimed / untimed  untimed / untimed
net5324                      188.6 / 161.8      126.7 / 137.3      9188.6 / 9161.8    161.0 / 171.5
mask_index3                  new / 446.4        new / 112.9        new / untimed      new / untimed
mask_write                   new / 321.1        new / 114.8        new / untimed      new / untimed
mask_write_n                 new / 321.1        new / 112.9        new / untimed      new / untimed
mask_ignore_next_n           new / 321.1        new / 106.3        new / untimed      new / untimed
mask_ignore_d                new / 430.3        new / 44.6         new / untimed      new / untimed
mask_ignore_n                new / 425.2        new / 61.0         new / untimed      new / untimed
mask_status_bit3_n           new / 160.5        new / 99.0         new / untimed      new / untimed
mask_status_bit3             new / 160.5        new / 99.0         new / untimed      new / untimed
===========================  =================  =================  =================  =================
