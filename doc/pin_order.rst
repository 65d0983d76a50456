Pin order
=========

`sls_engine` has pins on the west and south edges of its die, which measures
2705.28 by 1712.34 um. Each table lists the ports of one edge in order of
position, upward on the west and east edges and eastward on the south and
north edges, with the pin centre in micrometres from the lower left corner
of the die.

The tables are written from the layout database by
scripts/write_pin_order.tcl (make pin-order) and are not edited by hand.

West edge
---------

=====  ===========  =========  =========  =========  ======
Order  Port         Direction  x          y          Layer
=====  ===========  =========  =========  =========  ======
1      ld_ready     out        0.36       727.02     Metal3
2      ld_valid     in         0.36       727.86     Metal3
3      ld_last      in         0.36       741.30     Metal3
4      ld_data[9]   in         0.36       769.86     Metal3
5      ld_data[26]  in         0.36       770.70     Metal3
6      ld_data[18]  in         0.36       773.22     Metal3
7      ld_data[19]  in         0.36       775.74     Metal3
8      ld_data[17]  in         0.36       781.62     Metal3
9      ld_data[6]   in         0.36       783.30     Metal3
10     ld_data[27]  in         0.36       784.14     Metal3
11     ld_data[7]   in         0.36       784.98     Metal3
12     ld_data[3]   in         0.36       786.66     Metal3
13     ld_data[8]   in         0.36       788.34     Metal3
14     ld_data[5]   in         0.36       793.38     Metal3
15     ld_data[45]  in         0.36       794.22     Metal3
16     ld_data[4]   in         0.36       795.90     Metal3
17     ld_data[10]  in         0.36       796.74     Metal3
18     ld_data[28]  in         0.36       797.58     Metal3
19     ld_data[29]  in         0.36       798.42     Metal3
20     ld_data[41]  in         0.36       800.10     Metal3
21     ld_data[44]  in         0.36       803.46     Metal3
22     ld_data[12]  in         0.36       808.50     Metal3
23     ld_data[42]  in         0.36       811.02     Metal3
24     ld_data[43]  in         0.36       811.86     Metal3
25     ld_data[40]  in         0.36       820.26     Metal3
26     ld_data[2]   in         0.36       821.10     Metal3
27     ld_data[39]  in         0.36       822.78     Metal3
28     ld_data[0]   in         0.36       823.62     Metal3
29     ld_data[49]  in         0.36       824.46     Metal3
30     ld_data[11]  in         0.36       825.30     Metal3
31     ld_data[38]  in         0.36       826.14     Metal3
32     ld_data[21]  in         0.36       826.98     Metal3
33     ld_data[58]  in         0.36       827.82     Metal3
34     ld_data[14]  in         0.36       828.66     Metal3
35     ld_data[13]  in         0.36       829.50     Metal3
36     ld_data[16]  in         0.36       830.34     Metal3
37     ld_data[32]  in         0.36       831.18     Metal3
38     ld_data[56]  in         0.36       832.02     Metal3
39     ld_data[37]  in         0.36       832.86     Metal3
40     ld_data[35]  in         0.36       833.70     Metal3
41     ld_data[59]  in         0.36       834.54     Metal3
42     ld_data[54]  in         0.36       835.38     Metal3
43     ld_data[15]  in         0.36       836.22     Metal3
44     ld_data[57]  in         0.36       837.06     Metal3
45     ld_data[55]  in         0.36       837.90     Metal3
46     ld_data[22]  in         0.36       838.74     Metal3
47     ld_data[53]  in         0.36       839.58     Metal3
48     ld_data[23]  in         0.36       840.42     Metal3
49     ld_data[61]  in         0.36       841.26     Metal3
50     ld_data[1]   in         0.36       842.10     Metal3
51     ld_data[63]  in         0.36       842.94     Metal3
52     ld_data[48]  in         0.36       843.78     Metal3
53     ld_data[31]  in         0.36       844.62     Metal3
54     ld_data[50]  in         0.36       845.46     Metal3
55     ld_data[51]  in         0.36       846.30     Metal3
56     ld_data[52]  in         0.36       847.14     Metal3
57     ld_data[36]  in         0.36       847.98     Metal3
58     ld_data[20]  in         0.36       848.82     Metal3
59     ld_data[33]  in         0.36       849.66     Metal3
60     ld_data[25]  in         0.36       850.50     Metal3
61     ld_data[47]  in         0.36       851.34     Metal3
62     ld_data[24]  in         0.36       852.18     Metal3
63     ld_data[62]  in         0.36       853.02     Metal3
64     ld_data[60]  in         0.36       853.86     Metal3
65     ld_data[34]  in         0.36       854.70     Metal3
66     ld_data[46]  in         0.36       855.54     Metal3
67     ld_data[30]  in         0.36       856.38     Metal3
=====  ===========  =========  =========  =========  ======

South edge
----------

=====  =============  =========  =========  =========  ======
Order  Port           Direction  x          y          Layer
=====  =============  =========  =========  =========  ======
1      ahb_wdata[31]  in         1184.16    0.50       Metal2
2      ahb_wdata[30]  in         1187.52    0.50       Metal2
3      ahb_wdata[29]  in         1190.40    0.50       Metal2
4      ahb_wdata[28]  in         1193.76    0.50       Metal2
5      ahb_wdata[27]  in         1196.64    0.50       Metal2
6      ahb_wdata[26]  in         1200.00    0.50       Metal2
7      ahb_wdata[25]  in         1202.88    0.50       Metal2
8      ahb_wdata[24]  in         1206.24    0.50       Metal2
9      ahb_wdata[23]  in         1209.12    0.50       Metal2
10     ahb_wdata[22]  in         1212.48    0.50       Metal2
11     ahb_wdata[21]  in         1215.36    0.50       Metal2
12     ahb_wdata[20]  in         1218.72    0.50       Metal2
13     ahb_wdata[19]  in         1221.60    0.50       Metal2
14     ahb_wdata[18]  in         1224.96    0.50       Metal2
15     ahb_wdata[17]  in         1227.84    0.50       Metal2
16     ahb_wdata[16]  in         1231.20    0.50       Metal2
17     ahb_wdata[15]  in         1234.08    0.50       Metal2
18     ahb_wdata[14]  in         1237.44    0.50       Metal2
19     ahb_wdata[13]  in         1240.32    0.50       Metal2
20     ahb_wdata[12]  in         1243.68    0.50       Metal2
21     ahb_wdata[11]  in         1246.56    0.50       Metal2
22     ahb_wdata[10]  in         1249.92    0.50       Metal2
23     ahb_wdata[9]   in         1252.80    0.50       Metal2
24     ahb_wdata[8]   in         1256.16    0.50       Metal2
25     ahb_wdata[7]   in         1259.04    0.50       Metal2
26     ahb_wdata[6]   in         1262.40    0.50       Metal2
27     ahb_wdata[5]   in         1265.28    0.50       Metal2
28     ahb_wdata[4]   in         1268.64    0.50       Metal2
29     ahb_wdata[3]   in         1271.52    0.50       Metal2
30     ahb_wdata[2]   in         1274.88    0.50       Metal2
31     ahb_wdata[1]   in         1277.76    0.50       Metal2
32     ahb_wdata[0]   in         1281.12    0.50       Metal2
33     ahb_addr[11]   in         1284.00    0.50       Metal2
34     ahb_addr[10]   in         1287.36    0.50       Metal2
35     ahb_addr[9]    in         1290.24    0.50       Metal2
36     ahb_addr[8]    in         1293.60    0.50       Metal2
37     ahb_addr[7]    in         1296.48    0.50       Metal2
38     ahb_addr[6]    in         1299.84    0.50       Metal2
39     ahb_addr[5]    in         1302.72    0.50       Metal2
40     ahb_addr[4]    in         1306.08    0.50       Metal2
41     ahb_addr[3]    in         1308.96    0.50       Metal2
42     ahb_addr[2]    in         1312.32    0.50       Metal2
43     ahb_addr[1]    in         1315.20    0.50       Metal2
44     ahb_addr[0]    in         1318.56    0.50       Metal2
45     ahb_size[2]    in         1321.44    0.50       Metal2
46     ahb_size[1]    in         1324.80    0.50       Metal2
47     ahb_size[0]    in         1327.68    0.50       Metal2
48     ahb_trans[1]   in         1331.04    0.50       Metal2
49     ahb_trans[0]   in         1333.92    0.50       Metal2
50     ahb_write      in         1337.28    0.50       Metal2
51     ahb_sel        in         1340.16    0.50       Metal2
52     ahb_ready      in         1343.52    0.50       Metal2
53     rst_core_n     in         1346.40    0.50       Metal2
54     clk_core       in         1349.76    0.50       Metal2
55     hclk           in         1352.64    0.50       Metal2
56     hresetn        in         1355.52    0.50       Metal2
57     ahb_readyout   out        1358.88    0.50       Metal2
58     ahb_resp       out        1361.76    0.50       Metal2
59     ahb_rdata[31]  out        1365.12    0.50       Metal2
60     ahb_rdata[30]  out        1368.00    0.50       Metal2
61     ahb_rdata[29]  out        1371.36    0.50       Metal2
62     ahb_rdata[28]  out        1374.24    0.50       Metal2
63     ahb_rdata[27]  out        1377.60    0.50       Metal2
64     ahb_rdata[26]  out        1380.48    0.50       Metal2
65     ahb_rdata[25]  out        1383.84    0.50       Metal2
66     ahb_rdata[24]  out        1386.72    0.50       Metal2
67     ahb_rdata[23]  out        1390.08    0.50       Metal2
68     ahb_rdata[22]  out        1392.96    0.50       Metal2
69     ahb_rdata[21]  out        1396.32    0.50       Metal2
70     ahb_rdata[20]  out        1399.20    0.50       Metal2
71     ahb_rdata[19]  out        1402.56    0.50       Metal2
72     ahb_rdata[18]  out        1405.44    0.50       Metal2
73     ahb_rdata[17]  out        1408.80    0.50       Metal2
74     ahb_rdata[16]  out        1411.68    0.50       Metal2
75     ahb_rdata[15]  out        1415.04    0.50       Metal2
76     ahb_rdata[14]  out        1417.92    0.50       Metal2
77     ahb_rdata[13]  out        1421.28    0.50       Metal2
78     ahb_rdata[12]  out        1424.16    0.50       Metal2
79     ahb_rdata[11]  out        1427.52    0.50       Metal2
80     ahb_rdata[10]  out        1430.40    0.50       Metal2
81     ahb_rdata[9]   out        1433.76    0.50       Metal2
82     ahb_rdata[8]   out        1436.64    0.50       Metal2
83     ahb_rdata[7]   out        1440.00    0.50       Metal2
84     ahb_rdata[6]   out        1442.88    0.50       Metal2
85     ahb_rdata[5]   out        1446.24    0.50       Metal2
86     ahb_rdata[4]   out        1449.12    0.50       Metal2
87     ahb_rdata[3]   out        1452.48    0.50       Metal2
88     ahb_rdata[2]   out        1455.36    0.50       Metal2
89     ahb_rdata[1]   out        1458.72    0.50       Metal2
90     ahb_rdata[0]   out        1461.60    0.50       Metal2
91     irq            out        1464.96    0.50       Metal2
92     scan_en        in         1467.84    0.50       Metal2
93     scan_mode      in         1471.20    0.50       Metal2
94     scan_in[7]     in         1474.08    0.50       Metal2
95     scan_in[6]     in         1477.44    0.50       Metal2
96     scan_in[5]     in         1480.32    0.50       Metal2
97     scan_in[4]     in         1483.68    0.50       Metal2
98     scan_in[3]     in         1486.56    0.50       Metal2
99     scan_in[2]     in         1489.92    0.50       Metal2
100    scan_in[1]     in         1492.80    0.50       Metal2
101    scan_in[0]     in         1496.16    0.50       Metal2
102    scan_out[7]    out        1499.04    0.50       Metal2
103    scan_out[6]    out        1502.40    0.50       Metal2
104    scan_out[5]    out        1505.28    0.50       Metal2
105    scan_out[4]    out        1508.64    0.50       Metal2
106    scan_out[3]    out        1511.52    0.50       Metal2
107    scan_out[2]    out        1514.88    0.50       Metal2
108    scan_out[1]    out        1517.76    0.50       Metal2
109    scan_out[0]    out        1521.12    0.50       Metal2
=====  =============  =========  =========  =========  ======
