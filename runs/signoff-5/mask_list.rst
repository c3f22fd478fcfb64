======  ===============  ==========  ==========  ============  ============  =======
layer   name             old shapes  new shapes  xor area um2  text changes  differs
======  ===============  ==========  ==========  ============  ============  =======
1/0     well drawing     1589239     1589239     0             0             no
1/251   well pin         1577718     1577718     0             0             no
2/0     fin drawing      15892850    15892850    0             0             no
3/251   P_SUB pin        1577718     1577718     0             0             no
7/0     GATE             4414573     4414573     0             0             no
10/0    GCut drawing     4977823     4977823     0             0             no
11/0    Active drawing   596044      596044      0             0             no
12/0    Nselect drawing  1589285     1589285     0             0             no
13/0    Pselect drawing  1589285     1589285     0             0             no
16/0    LIG drawing      4194216     4194216     0             0             no
17/0    LISD drawing     2289220     2289220     0             0             no
18/0    V0               8028070     8028070     0             0             no
19/0    M1               5032144     5032144     0             0             no
19/251  M1.PIN           3699130     3699130     0             0             no
20/0    M2               2115854     2115875     1.10567       0             yes
20/251  M2.PIN           92767       92767       0             0             no
21/0    V1               7581919     7581919     0.013608      0             yes
25/0    V2               798313      798324      0.011988      0             yes
30/0    M3               1620811     1620863     0.819756      0             yes
30/2    M3.LABEL         620         620         0             0             no
30/251  M3.PIN           620         620         0             0             no
31/0    PLACEMENT_BLK    1           1           0             0             no
35/0    V3               353808      353830      0.018144      0             yes
40/0    M4               739365      739385      7.02905       0             yes
40/2    M4.LABEL         156         156         0             0             no
40/251  M4.PIN           156         156         0             0             no
45/0    V4               242281      242273      0.004608      0             yes
50/0    M5               293082      293059      0.045432      0             yes
50/2    M5.LABEL         198         198         0             0             no
50/251  M5.PIN           598         598         0             0             no
55/0    V5               24527       24523       0.003072      0             yes
60/0    M6               35682       35676       1.34541       0             yes
60/2    M6.LABEL         2           2           0             0             no
60/251  M6.PIN           2           2           0             0             no
65/0    V6               105112      105112      0             0             no
70/0    M7               14503       14503       0             0             no
70/2    M7.LABEL         262         262         0             0             no
70/251  M7.PIN           262         262         0             0             no
75/0    V7               282240      282240      0             0             no
80/0    M8               4022        4022        0             0             no
85/0    V8               401604      401604      0             0             no
88/0    SDT drawing      2440463     2440463     0             0             no
90/0    M9               2127        2127        0             0             no
90/2    M9.LABEL         2           2           0             0             no
90/251  M9.PIN           78          78          0             0             no
97/0    SLVT drawing     4703        4703        0             0             no
98/0    LVT drawing      1584536     1584536     0             0             no
100/0   BOUNDARY         1589239     1589239     0             0             no
235/0   DIEAREA          5           5           0             0             no
======  ===============  ==========  ==========  ============  ============  =======

mask list: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 (10 of 49 layers differ)
