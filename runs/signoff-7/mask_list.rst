======  ===============  ==========  ==========  ============  ============  =======
layer   name             old shapes  new shapes  xor area um2  text changes  differs
======  ===============  ==========  ==========  ============  ============  =======
1/0     well drawing     1613854     1613854     0             0             no
1/251   well pin         1602323     1602323     0             0             no
2/0     fin drawing      16139520    16139520    0             0             no
3/251   P_SUB pin        1602323     1602323     0             0             no
7/0     GATE             4414922     4414922     0             0             no
10/0    GCut drawing     5036572     5036572     0             0             no
11/0    Active drawing   566061      566061      0             0             no
12/0    Nselect drawing  1613952     1613952     0             0             no
13/0    Pselect drawing  1613952     1613952     0             0             no
16/0    LIG drawing      4192187     4192187     0             0             no
17/0    LISD drawing     2155747     2155747     0             0             no
18/0    V0               7861126     7861126     0             0             no
19/0    M1               5007763     5007772     0             0             no
19/251  M1.PIN           3717682     3717682     0             0             no
20/0    M2               2049347     2049539     4.23346       0             yes
20/251  M2.PIN           92872       92872       0             0             no
21/0    V1               7553180     7553189     0.029484      0             yes
25/0    V2               781180      781298      0.10368       0             yes
30/0    M3               1608305     1608701     4.8946        0             yes
30/2    M3.LABEL         620         620         0             0             no
30/251  M3.PIN           620         620         0             0             no
31/0    PLACEMENT_BLK    1           1           0             0             no
35/0    V3               362572      362714      0.108         0             yes
40/0    M4               782691      782872      9.21406       0             yes
40/2    M4.LABEL         156         156         0             0             no
40/251  M4.PIN           156         156         0             0             no
45/0    V4               261460      261438      0.012672      0             yes
50/0    M5               324804      324750      1.42704       0             yes
50/2    M5.LABEL         198         198         0             0             no
50/251  M5.PIN           598         598         0             0             no
55/0    V5               25504       25496       0.006144      0             yes
60/0    M6               38509       38497       0.603392      0             yes
60/2    M6.LABEL         2           2           0             0             no
60/251  M6.PIN           2           2           0             0             no
65/0    V6               105984      105984      0             0             no
70/0    M7               15785       15785       0             0             no
70/2    M7.LABEL         262         262         0             0             no
70/251  M7.PIN           262         262         0             0             no
75/0    V7               282240      282240      0             0             no
80/0    M8               4022        4022        0             0             no
85/0    V8               401604      401604      0             0             no
88/0    SDT drawing      2307413     2307413     0             0             no
90/0    M9               2127        2127        0             0             no
90/2    M9.LABEL         2           2           0             0             no
90/251  M9.PIN           78          78          0             0             no
97/0    SLVT drawing     8585        8585        0             0             no
98/0    LVT drawing      1605269     1605269     0             0             no
100/0   BOUNDARY         1613854     1613854     0             0             no
235/0   DIEAREA          5           5           0             0             no
======  ===============  ==========  ==========  ============  ============  =======

mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)
