Spare cells of bank_partition
=============================

Written by scripts/spare_table.py (make spare-tables) from the final layout of bank_partition (6_final.def).
Positions are in um in the level's own coordinates (die 188.352 x 104.760 um), and a cell is given by its
lower-left corner and orientation.

Clusters
--------

20 clusters of 17 cells. The tie nets hold every spare input, the gated clock net clocks the cluster's two
spare flops, and the gate clock net is the core_clk leaf at the spare gate's CLK. A cluster's box is x0 y0 to
x1 y1.

=======  =======  ======  =======  ======  ========  ========  ===============  ==============  ===============  =======================
cluster  x0       y0      x1       y1      centre_x  centre_y  tie_high_net     tie_low_net     gated_clock_net  gate_clock_net
=======  =======  ======  =======  ======  ========  ========  ===============  ==============  ===============  =======================
0        1.188    4.320   5.346    4.860   3.267     4.590     spare_c000_high  spare_c000_low  spare_c000_gclk  clknet_leaf_21_core_clk
1        1.188    44.820  5.346    45.360  3.267     45.090    spare_c001_high  spare_c001_low  spare_c001_gclk  clknet_leaf_20_core_clk
2        20.952   22.680  25.110   23.220  23.031    22.950    spare_c002_high  spare_c002_low  spare_c002_gclk  clknet_leaf_21_core_clk
3        20.952   58.860  25.110   59.400  23.031    59.130    spare_c003_high  spare_c003_low  spare_c003_gclk  clknet_leaf_20_core_clk
4        42.984   4.320   47.142   4.860   45.063    4.590     spare_c004_high  spare_c004_low  spare_c004_gclk  clknet_leaf_21_core_clk
5        42.984   44.820  47.142   45.360  45.063    45.090    spare_c005_high  spare_c005_low  spare_c005_gclk  clknet_leaf_23_core_clk
6        64.962   22.680  69.120   23.220  67.041    22.950    spare_c006_high  spare_c006_low  spare_c006_gclk  clknet_leaf_22_core_clk
7        64.962   58.860  69.120   59.400  67.041    59.130    spare_c007_high  spare_c007_low  spare_c007_gclk  clknet_leaf_23_core_clk
8        86.994   4.320   91.152   4.860   89.073    4.590     spare_c008_high  spare_c008_low  spare_c008_gclk  clknet_leaf_25_core_clk
9        86.994   44.820  91.152   45.360  89.073    45.090    spare_c009_high  spare_c009_low  spare_c009_gclk  clknet_leaf_24_core_clk
10       108.972  22.680  113.130  23.220  111.051   22.950    spare_c010_high  spare_c010_low  spare_c010_gclk  clknet_leaf_24_core_clk
11       108.972  58.860  113.130  59.400  111.051   59.130    spare_c011_high  spare_c011_low  spare_c011_gclk  clknet_leaf_24_core_clk
12       130.950  4.320   135.108  4.860   133.029   4.590     spare_c012_high  spare_c012_low  spare_c012_gclk  clknet_leaf_25_core_clk
13       130.950  44.820  135.108  45.360  133.029   45.090    spare_c013_high  spare_c013_low  spare_c013_gclk  clknet_leaf_26_core_clk
14       152.982  22.680  157.140  23.220  155.061   22.950    spare_c014_high  spare_c014_low  spare_c014_gclk  clknet_leaf_27_core_clk
15       152.982  58.860  157.140  59.400  155.061   59.130    spare_c015_high  spare_c015_low  spare_c015_gclk  clknet_leaf_26_core_clk
16       175.824  9.180   179.982  9.720   177.903   9.450     spare_c016_high  spare_c016_low  spare_c016_gclk  clknet_leaf_28_core_clk
17       175.824  44.820  179.982  45.360  177.903   45.090    spare_c017_high  spare_c017_low  spare_c017_gclk  clknet_leaf_28_core_clk
18       183.006  22.680  187.164  23.220  185.085   22.950    spare_c018_high  spare_c018_low  spare_c018_gclk  clknet_leaf_28_core_clk
19       157.194  4.320   161.352  4.860   159.273   4.590     spare_c019_high  spare_c019_low  spare_c019_gclk  clknet_leaf_27_core_clk
=======  =======  ======  =======  ======  ========  ========  ===============  ==============  ===============  =======================

Cluster cells
-------------

=======  =====  ================  ===================  =======  ======  ======  ======
cluster  kind   instance          master               x        y       orient  status
=======  =====  ================  ===================  =======  ======  ======  ======
0        inv0   spare_c000_inv0   INVx1_ASAP7_75t_R    4.968    4.320   N       FIXED
0        inv1   spare_c000_inv1   INVx1_ASAP7_75t_R    5.022    4.590   FS      FIXED
0        buf0   spare_c000_buf0   BUFx2_ASAP7_75t_R    4.698    4.320   N       FIXED
0        buf1   spare_c000_buf1   BUFx2_ASAP7_75t_R    4.752    4.590   FS      FIXED
0        nand0  spare_c000_nand0  NAND2x1_ASAP7_75t_R  4.050    4.320   N       FIXED
0        nand1  spare_c000_nand1  NAND2x1_ASAP7_75t_R  4.104    4.590   FS      FIXED
0        nor0   spare_c000_nor0   NOR2x1_ASAP7_75t_R   4.374    4.320   N       FIXED
0        nor1   spare_c000_nor1   NOR2x1_ASAP7_75t_R   4.428    4.590   FS      FIXED
0        ao22   spare_c000_ao22   AO22x1_ASAP7_75t_R   3.564    4.320   N       FIXED
0        oai22  spare_c000_oai22  OAI22x1_ASAP7_75t_R  3.132    4.590   FS      FIXED
0        ao32   spare_c000_ao32   AO32x1_ASAP7_75t_R   3.672    4.590   FS      FIXED
0        xor    spare_c000_xor    XOR2x2_ASAP7_75t_R   2.538    4.590   FS      FIXED
0        flop0  spare_c000_flop0  SDFHx1_ASAP7_75t_L   1.188    4.320   N       FIXED
0        flop1  spare_c000_flop1  SDFHx1_ASAP7_75t_L   1.188    4.590   FS      FIXED
0        gate   spare_c000_gate   ICGx2_ASAP7_75t_L    2.538    4.320   N       FIXED
0        tiehi  spare_c000_tiehi  TIEHIx1_ASAP7_75t_R  5.130    4.320   N       FIXED
0        tielo  spare_c000_tielo  TIELOx1_ASAP7_75t_R  5.184    4.590   FS      FIXED
1        inv0   spare_c001_inv0   INVx1_ASAP7_75t_R    4.968    44.820  N       FIXED
1        inv1   spare_c001_inv1   INVx1_ASAP7_75t_R    5.022    45.090  FS      FIXED
1        buf0   spare_c001_buf0   BUFx2_ASAP7_75t_R    4.698    44.820  N       FIXED
1        buf1   spare_c001_buf1   BUFx2_ASAP7_75t_R    4.752    45.090  FS      FIXED
1        nand0  spare_c001_nand0  NAND2x1_ASAP7_75t_R  4.050    44.820  N       FIXED
1        nand1  spare_c001_nand1  NAND2x1_ASAP7_75t_R  4.104    45.090  FS      FIXED
1        nor0   spare_c001_nor0   NOR2x1_ASAP7_75t_R   4.374    44.820  N       FIXED
1        nor1   spare_c001_nor1   NOR2x1_ASAP7_75t_R   4.428    45.090  FS      FIXED
1        ao22   spare_c001_ao22   AO22x1_ASAP7_75t_R   3.564    44.820  N       FIXED
1        oai22  spare_c001_oai22  OAI22x1_ASAP7_75t_R  3.132    45.090  FS      FIXED
1        ao32   spare_c001_ao32   AO32x1_ASAP7_75t_R   3.672    45.090  FS      FIXED
1        xor    spare_c001_xor    XOR2x2_ASAP7_75t_R   2.538    45.090  FS      FIXED
1        flop0  spare_c001_flop0  SDFHx1_ASAP7_75t_L   1.188    44.820  N       FIXED
1        flop1  spare_c001_flop1  SDFHx1_ASAP7_75t_L   1.188    45.090  FS      FIXED
1        gate   spare_c001_gate   ICGx2_ASAP7_75t_L    2.538    44.820  N       FIXED
1        tiehi  spare_c001_tiehi  TIEHIx1_ASAP7_75t_R  5.130    44.820  N       FIXED
1        tielo  spare_c001_tielo  TIELOx1_ASAP7_75t_R  5.184    45.090  FS      FIXED
2        inv0   spare_c002_inv0   INVx1_ASAP7_75t_R    24.732   22.680  N       FIXED
2        inv1   spare_c002_inv1   INVx1_ASAP7_75t_R    24.786   22.950  FS      FIXED
2        buf0   spare_c002_buf0   BUFx2_ASAP7_75t_R    24.462   22.680  N       FIXED
2        buf1   spare_c002_buf1   BUFx2_ASAP7_75t_R    24.516   22.950  FS      FIXED
2        nand0  spare_c002_nand0  NAND2x1_ASAP7_75t_R  23.814   22.680  N       FIXED
2        nand1  spare_c002_nand1  NAND2x1_ASAP7_75t_R  23.868   22.950  FS      FIXED
2        nor0   spare_c002_nor0   NOR2x1_ASAP7_75t_R   24.138   22.680  N       FIXED
2        nor1   spare_c002_nor1   NOR2x1_ASAP7_75t_R   24.192   22.950  FS      FIXED
2        ao22   spare_c002_ao22   AO22x1_ASAP7_75t_R   23.328   22.680  N       FIXED
2        oai22  spare_c002_oai22  OAI22x1_ASAP7_75t_R  22.896   22.950  FS      FIXED
2        ao32   spare_c002_ao32   AO32x1_ASAP7_75t_R   23.436   22.950  FS      FIXED
2        xor    spare_c002_xor    XOR2x2_ASAP7_75t_R   22.302   22.950  FS      FIXED
2        flop0  spare_c002_flop0  SDFHx1_ASAP7_75t_L   20.952   22.680  N       FIXED
2        flop1  spare_c002_flop1  SDFHx1_ASAP7_75t_L   20.952   22.950  FS      FIXED
2        gate   spare_c002_gate   ICGx2_ASAP7_75t_L    22.302   22.680  N       FIXED
2        tiehi  spare_c002_tiehi  TIEHIx1_ASAP7_75t_R  24.894   22.680  N       FIXED
2        tielo  spare_c002_tielo  TIELOx1_ASAP7_75t_R  24.948   22.950  FS      FIXED
3        inv0   spare_c003_inv0   INVx1_ASAP7_75t_R    24.732   58.860  N       FIXED
3        inv1   spare_c003_inv1   INVx1_ASAP7_75t_R    24.786   59.130  FS      FIXED
3        buf0   spare_c003_buf0   BUFx2_ASAP7_75t_R    24.462   58.860  N       FIXED
3        buf1   spare_c003_buf1   BUFx2_ASAP7_75t_R    24.516   59.130  FS      FIXED
3        nand0  spare_c003_nand0  NAND2x1_ASAP7_75t_R  23.814   58.860  N       FIXED
3        nand1  spare_c003_nand1  NAND2x1_ASAP7_75t_R  23.868   59.130  FS      FIXED
3        nor0   spare_c003_nor0   NOR2x1_ASAP7_75t_R   24.138   58.860  N       FIXED
3        nor1   spare_c003_nor1   NOR2x1_ASAP7_75t_R   24.192   59.130  FS      FIXED
3        ao22   spare_c003_ao22   AO22x1_ASAP7_75t_R   23.328   58.860  N       FIXED
3        oai22  spare_c003_oai22  OAI22x1_ASAP7_75t_R  22.896   59.130  FS      FIXED
3        ao32   spare_c003_ao32   AO32x1_ASAP7_75t_R   23.436   59.130  FS      FIXED
3        xor    spare_c003_xor    XOR2x2_ASAP7_75t_R   22.302   59.130  FS      FIXED
3        flop0  spare_c003_flop0  SDFHx1_ASAP7_75t_L   20.952   58.860  N       FIXED
3        flop1  spare_c003_flop1  SDFHx1_ASAP7_75t_L   20.952   59.130  FS      FIXED
3        gate   spare_c003_gate   ICGx2_ASAP7_75t_L    22.302   58.860  N       FIXED
3        tiehi  spare_c003_tiehi  TIEHIx1_ASAP7_75t_R  24.894   58.860  N       FIXED
3        tielo  spare_c003_tielo  TIELOx1_ASAP7_75t_R  24.948   59.130  FS      FIXED
4        inv0   spare_c004_inv0   INVx1_ASAP7_75t_R    46.764   4.320   N       FIXED
4        inv1   spare_c004_inv1   INVx1_ASAP7_75t_R    46.818   4.590   FS      FIXED
4        buf0   spare_c004_buf0   BUFx2_ASAP7_75t_R    46.494   4.320   N       FIXED
4        buf1   spare_c004_buf1   BUFx2_ASAP7_75t_R    46.548   4.590   FS      FIXED
4        nand0  spare_c004_nand0  NAND2x1_ASAP7_75t_R  45.846   4.320   N       FIXED
4        nand1  spare_c004_nand1  NAND2x1_ASAP7_75t_R  45.900   4.590   FS      FIXED
4        nor0   spare_c004_nor0   NOR2x1_ASAP7_75t_R   46.170   4.320   N       FIXED
4        nor1   spare_c004_nor1   NOR2x1_ASAP7_75t_R   46.224   4.590   FS      FIXED
4        ao22   spare_c004_ao22   AO22x1_ASAP7_75t_R   45.360   4.320   N       FIXED
4        oai22  spare_c004_oai22  OAI22x1_ASAP7_75t_R  44.928   4.590   FS      FIXED
4        ao32   spare_c004_ao32   AO32x1_ASAP7_75t_R   45.468   4.590   FS      FIXED
4        xor    spare_c004_xor    XOR2x2_ASAP7_75t_R   44.334   4.590   FS      FIXED
4        flop0  spare_c004_flop0  SDFHx1_ASAP7_75t_L   42.984   4.320   N       FIXED
4        flop1  spare_c004_flop1  SDFHx1_ASAP7_75t_L   42.984   4.590   FS      FIXED
4        gate   spare_c004_gate   ICGx2_ASAP7_75t_L    44.334   4.320   N       FIXED
4        tiehi  spare_c004_tiehi  TIEHIx1_ASAP7_75t_R  46.926   4.320   N       FIXED
4        tielo  spare_c004_tielo  TIELOx1_ASAP7_75t_R  46.980   4.590   FS      FIXED
5        inv0   spare_c005_inv0   INVx1_ASAP7_75t_R    46.764   44.820  N       FIXED
5        inv1   spare_c005_inv1   INVx1_ASAP7_75t_R    46.818   45.090  FS      FIXED
5        buf0   spare_c005_buf0   BUFx2_ASAP7_75t_R    46.494   44.820  N       FIXED
5        buf1   spare_c005_buf1   BUFx2_ASAP7_75t_R    46.548   45.090  FS      FIXED
5        nand0  spare_c005_nand0  NAND2x1_ASAP7_75t_R  45.846   44.820  N       FIXED
5        nand1  spare_c005_nand1  NAND2x1_ASAP7_75t_R  45.900   45.090  FS      FIXED
5        nor0   spare_c005_nor0   NOR2x1_ASAP7_75t_R   46.170   44.820  N       FIXED
5        nor1   spare_c005_nor1   NOR2x1_ASAP7_75t_R   46.224   45.090  FS      FIXED
5        ao22   spare_c005_ao22   AO22x1_ASAP7_75t_R   45.360   44.820  N       FIXED
5        oai22  spare_c005_oai22  OAI22x1_ASAP7_75t_R  44.928   45.090  FS      FIXED
5        ao32   spare_c005_ao32   AO32x1_ASAP7_75t_R   45.468   45.090  FS      FIXED
5        xor    spare_c005_xor    XOR2x2_ASAP7_75t_R   44.334   45.090  FS      FIXED
5        flop0  spare_c005_flop0  SDFHx1_ASAP7_75t_L   42.984   44.820  N       FIXED
5        flop1  spare_c005_flop1  SDFHx1_ASAP7_75t_L   42.984   45.090  FS      FIXED
5        gate   spare_c005_gate   ICGx2_ASAP7_75t_L    44.334   44.820  N       FIXED
5        tiehi  spare_c005_tiehi  TIEHIx1_ASAP7_75t_R  46.926   44.820  N       FIXED
5        tielo  spare_c005_tielo  TIELOx1_ASAP7_75t_R  46.980   45.090  FS      FIXED
6        inv0   spare_c006_inv0   INVx1_ASAP7_75t_R    68.742   22.680  N       FIXED
6        inv1   spare_c006_inv1   INVx1_ASAP7_75t_R    68.796   22.950  FS      FIXED
6        buf0   spare_c006_buf0   BUFx2_ASAP7_75t_R    68.472   22.680  N       FIXED
6        buf1   spare_c006_buf1   BUFx2_ASAP7_75t_R    68.526   22.950  FS      FIXED
6        nand0  spare_c006_nand0  NAND2x1_ASAP7_75t_R  67.824   22.680  N       FIXED
6        nand1  spare_c006_nand1  NAND2x1_ASAP7_75t_R  67.878   22.950  FS      FIXED
6        nor0   spare_c006_nor0   NOR2x1_ASAP7_75t_R   68.148   22.680  N       FIXED
6        nor1   spare_c006_nor1   NOR2x1_ASAP7_75t_R   68.202   22.950  FS      FIXED
6        ao22   spare_c006_ao22   AO22x1_ASAP7_75t_R   67.338   22.680  N       FIXED
6        oai22  spare_c006_oai22  OAI22x1_ASAP7_75t_R  66.906   22.950  FS      FIXED
6        ao32   spare_c006_ao32   AO32x1_ASAP7_75t_R   67.446   22.950  FS      FIXED
6        xor    spare_c006_xor    XOR2x2_ASAP7_75t_R   66.312   22.950  FS      FIXED
6        flop0  spare_c006_flop0  SDFHx1_ASAP7_75t_L   64.962   22.680  N       FIXED
6        flop1  spare_c006_flop1  SDFHx1_ASAP7_75t_L   64.962   22.950  FS      FIXED
6        gate   spare_c006_gate   ICGx2_ASAP7_75t_L    66.312   22.680  N       FIXED
6        tiehi  spare_c006_tiehi  TIEHIx1_ASAP7_75t_R  68.904   22.680  N       FIXED
6        tielo  spare_c006_tielo  TIELOx1_ASAP7_75t_R  68.958   22.950  FS      FIXED
7        inv0   spare_c007_inv0   INVx1_ASAP7_75t_R    68.742   58.860  N       FIXED
7        inv1   spare_c007_inv1   INVx1_ASAP7_75t_R    68.796   59.130  FS      FIXED
7        buf0   spare_c007_buf0   BUFx2_ASAP7_75t_R    68.472   58.860  N       FIXED
7        buf1   spare_c007_buf1   BUFx2_ASAP7_75t_R    68.526   59.130  FS      FIXED
7        nand0  spare_c007_nand0  NAND2x1_ASAP7_75t_R  67.824   58.860  N       FIXED
7        nand1  spare_c007_nand1  NAND2x1_ASAP7_75t_R  67.878   59.130  FS      FIXED
7        nor0   spare_c007_nor0   NOR2x1_ASAP7_75t_R   68.148   58.860  N       FIXED
7        nor1   spare_c007_nor1   NOR2x1_ASAP7_75t_R   68.202   59.130  FS      FIXED
7        ao22   spare_c007_ao22   AO22x1_ASAP7_75t_R   67.338   58.860  N       FIXED
7        oai22  spare_c007_oai22  OAI22x1_ASAP7_75t_R  66.906   59.130  FS      FIXED
7        ao32   spare_c007_ao32   AO32x1_ASAP7_75t_R   67.446   59.130  FS      FIXED
7        xor    spare_c007_xor    XOR2x2_ASAP7_75t_R   66.312   59.130  FS      FIXED
7        flop0  spare_c007_flop0  SDFHx1_ASAP7_75t_L   64.962   58.860  N       FIXED
7        flop1  spare_c007_flop1  SDFHx1_ASAP7_75t_L   64.962   59.130  FS      FIXED
7        gate   spare_c007_gate   ICGx2_ASAP7_75t_L    66.312   58.860  N       FIXED
7        tiehi  spare_c007_tiehi  TIEHIx1_ASAP7_75t_R  68.904   58.860  N       FIXED
7        tielo  spare_c007_tielo  TIELOx1_ASAP7_75t_R  68.958   59.130  FS      FIXED
8        inv0   spare_c008_inv0   INVx1_ASAP7_75t_R    90.774   4.320   N       FIXED
8        inv1   spare_c008_inv1   INVx1_ASAP7_75t_R    90.828   4.590   FS      FIXED
8        buf0   spare_c008_buf0   BUFx2_ASAP7_75t_R    90.504   4.320   N       FIXED
8        buf1   spare_c008_buf1   BUFx2_ASAP7_75t_R    90.558   4.590   FS      FIXED
8        nand0  spare_c008_nand0  NAND2x1_ASAP7_75t_R  89.856   4.320   N       FIXED
8        nand1  spare_c008_nand1  NAND2x1_ASAP7_75t_R  89.910   4.590   FS      FIXED
8        nor0   spare_c008_nor0   NOR2x1_ASAP7_75t_R   90.180   4.320   N       FIXED
8        nor1   spare_c008_nor1   NOR2x1_ASAP7_75t_R   90.234   4.590   FS      FIXED
8        ao22   spare_c008_ao22   AO22x1_ASAP7_75t_R   89.370   4.320   N       FIXED
8        oai22  spare_c008_oai22  OAI22x1_ASAP7_75t_R  88.938   4.590   FS      FIXED
8        ao32   spare_c008_ao32   AO32x1_ASAP7_75t_R   89.478   4.590   FS      FIXED
8        xor    spare_c008_xor    XOR2x2_ASAP7_75t_R   88.344   4.590   FS      FIXED
8        flop0  spare_c008_flop0  SDFHx1_ASAP7_75t_L   86.994   4.320   N       FIXED
8        flop1  spare_c008_flop1  SDFHx1_ASAP7_75t_L   86.994   4.590   FS      FIXED
8        gate   spare_c008_gate   ICGx2_ASAP7_75t_L    88.344   4.320   N       FIXED
8        tiehi  spare_c008_tiehi  TIEHIx1_ASAP7_75t_R  90.936   4.320   N       FIXED
8        tielo  spare_c008_tielo  TIELOx1_ASAP7_75t_R  90.990   4.590   FS      FIXED
9        inv0   spare_c009_inv0   INVx1_ASAP7_75t_R    90.774   44.820  N       FIXED
9        inv1   spare_c009_inv1   INVx1_ASAP7_75t_R    90.828   45.090  FS      FIXED
9        buf0   spare_c009_buf0   BUFx2_ASAP7_75t_R    90.504   44.820  N       FIXED
9        buf1   spare_c009_buf1   BUFx2_ASAP7_75t_R    90.558   45.090  FS      FIXED
9        nand0  spare_c009_nand0  NAND2x1_ASAP7_75t_R  89.856   44.820  N       FIXED
9        nand1  spare_c009_nand1  NAND2x1_ASAP7_75t_R  89.910   45.090  FS      FIXED
9        nor0   spare_c009_nor0   NOR2x1_ASAP7_75t_R   90.180   44.820  N       FIXED
9        nor1   spare_c009_nor1   NOR2x1_ASAP7_75t_R   90.234   45.090  FS      FIXED
9        ao22   spare_c009_ao22   AO22x1_ASAP7_75t_R   89.370   44.820  N       FIXED
9        oai22  spare_c009_oai22  OAI22x1_ASAP7_75t_R  88.938   45.090  FS      FIXED
9        ao32   spare_c009_ao32   AO32x1_ASAP7_75t_R   89.478   45.090  FS      FIXED
9        xor    spare_c009_xor    XOR2x2_ASAP7_75t_R   88.344   45.090  FS      FIXED
9        flop0  spare_c009_flop0  SDFHx1_ASAP7_75t_L   86.994   44.820  N       FIXED
9        flop1  spare_c009_flop1  SDFHx1_ASAP7_75t_L   86.994   45.090  FS      FIXED
9        gate   spare_c009_gate   ICGx2_ASAP7_75t_L    88.344   44.820  N       FIXED
9        tiehi  spare_c009_tiehi  TIEHIx1_ASAP7_75t_R  90.936   44.820  N       FIXED
9        tielo  spare_c009_tielo  TIELOx1_ASAP7_75t_R  90.990   45.090  FS      FIXED
10       inv0   spare_c010_inv0   INVx1_ASAP7_75t_R    112.752  22.680  N       FIXED
10       inv1   spare_c010_inv1   INVx1_ASAP7_75t_R    112.806  22.950  FS      FIXED
10       buf0   spare_c010_buf0   BUFx2_ASAP7_75t_R    112.482  22.680  N       FIXED
10       buf1   spare_c010_buf1   BUFx2_ASAP7_75t_R    112.536  22.950  FS      FIXED
10       nand0  spare_c010_nand0  NAND2x1_ASAP7_75t_R  111.834  22.680  N       FIXED
10       nand1  spare_c010_nand1  NAND2x1_ASAP7_75t_R  111.888  22.950  FS      FIXED
10       nor0   spare_c010_nor0   NOR2x1_ASAP7_75t_R   112.158  22.680  N       FIXED
10       nor1   spare_c010_nor1   NOR2x1_ASAP7_75t_R   112.212  22.950  FS      FIXED
10       ao22   spare_c010_ao22   AO22x1_ASAP7_75t_R   111.348  22.680  N       FIXED
10       oai22  spare_c010_oai22  OAI22x1_ASAP7_75t_R  110.916  22.950  FS      FIXED
10       ao32   spare_c010_ao32   AO32x1_ASAP7_75t_R   111.456  22.950  FS      FIXED
10       xor    spare_c010_xor    XOR2x2_ASAP7_75t_R   110.322  22.950  FS      FIXED
10       flop0  spare_c010_flop0  SDFHx1_ASAP7_75t_L   108.972  22.680  N       FIXED
10       flop1  spare_c010_flop1  SDFHx1_ASAP7_75t_L   108.972  22.950  FS      FIXED
10       gate   spare_c010_gate   ICGx2_ASAP7_75t_L    110.322  22.680  N       FIXED
10       tiehi  spare_c010_tiehi  TIEHIx1_ASAP7_75t_R  112.914  22.680  N       FIXED
10       tielo  spare_c010_tielo  TIELOx1_ASAP7_75t_R  112.968  22.950  FS      FIXED
11       inv0   spare_c011_inv0   INVx1_ASAP7_75t_R    112.752  58.860  N       FIXED
11       inv1   spare_c011_inv1   INVx1_ASAP7_75t_R    112.806  59.130  FS      FIXED
11       buf0   spare_c011_buf0   BUFx2_ASAP7_75t_R    112.482  58.860  N       FIXED
11       buf1   spare_c011_buf1   BUFx2_ASAP7_75t_R    112.536  59.130  FS      FIXED
11       nand0  spare_c011_nand0  NAND2x1_ASAP7_75t_R  111.834  58.860  N       FIXED
11       nand1  spare_c011_nand1  NAND2x1_ASAP7_75t_R  111.888  59.130  FS      FIXED
11       nor0   spare_c011_nor0   NOR2x1_ASAP7_75t_R   112.158  58.860  N       FIXED
11       nor1   spare_c011_nor1   NOR2x1_ASAP7_75t_R   112.212  59.130  FS      FIXED
11       ao22   spare_c011_ao22   AO22x1_ASAP7_75t_R   111.348  58.860  N       FIXED
11       oai22  spare_c011_oai22  OAI22x1_ASAP7_75t_R  110.916  59.130  FS      FIXED
11       ao32   spare_c011_ao32   AO32x1_ASAP7_75t_R   111.456  59.130  FS      FIXED
11       xor    spare_c011_xor    XOR2x2_ASAP7_75t_R   110.322  59.130  FS      FIXED
11       flop0  spare_c011_flop0  SDFHx1_ASAP7_75t_L   108.972  58.860  N       FIXED
11       flop1  spare_c011_flop1  SDFHx1_ASAP7_75t_L   108.972  59.130  FS      FIXED
11       gate   spare_c011_gate   ICGx2_ASAP7_75t_L    110.322  58.860  N       FIXED
11       tiehi  spare_c011_tiehi  TIEHIx1_ASAP7_75t_R  112.914  58.860  N       FIXED
11       tielo  spare_c011_tielo  TIELOx1_ASAP7_75t_R  112.968  59.130  FS      FIXED
12       inv0   spare_c012_inv0   INVx1_ASAP7_75t_R    134.730  4.320   N       FIXED
12       inv1   spare_c012_inv1   INVx1_ASAP7_75t_R    134.784  4.590   FS      FIXED
12       buf0   spare_c012_buf0   BUFx2_ASAP7_75t_R    134.460  4.320   N       FIXED
12       buf1   spare_c012_buf1   BUFx2_ASAP7_75t_R    134.514  4.590   FS      FIXED
12       nand0  spare_c012_nand0  NAND2x1_ASAP7_75t_R  133.812  4.320   N       FIXED
12       nand1  spare_c012_nand1  NAND2x1_ASAP7_75t_R  133.866  4.590   FS      FIXED
12       nor0   spare_c012_nor0   NOR2x1_ASAP7_75t_R   134.136  4.320   N       FIXED
12       nor1   spare_c012_nor1   NOR2x1_ASAP7_75t_R   134.190  4.590   FS      FIXED
12       ao22   spare_c012_ao22   AO22x1_ASAP7_75t_R   133.326  4.320   N       FIXED
12       oai22  spare_c012_oai22  OAI22x1_ASAP7_75t_R  132.894  4.590   FS      FIXED
12       ao32   spare_c012_ao32   AO32x1_ASAP7_75t_R   133.434  4.590   FS      FIXED
12       xor    spare_c012_xor    XOR2x2_ASAP7_75t_R   132.300  4.590   FS      FIXED
12       flop0  spare_c012_flop0  SDFHx1_ASAP7_75t_L   130.950  4.320   N       FIXED
12       flop1  spare_c012_flop1  SDFHx1_ASAP7_75t_L   130.950  4.590   FS      FIXED
12       gate   spare_c012_gate   ICGx2_ASAP7_75t_L    132.300  4.320   N       FIXED
12       tiehi  spare_c012_tiehi  TIEHIx1_ASAP7_75t_R  134.892  4.320   N       FIXED
12       tielo  spare_c012_tielo  TIELOx1_ASAP7_75t_R  134.946  4.590   FS      FIXED
13       inv0   spare_c013_inv0   INVx1_ASAP7_75t_R    134.730  44.820  N       FIXED
13       inv1   spare_c013_inv1   INVx1_ASAP7_75t_R    134.784  45.090  FS      FIXED
13       buf0   spare_c013_buf0   BUFx2_ASAP7_75t_R    134.460  44.820  N       FIXED
13       buf1   spare_c013_buf1   BUFx2_ASAP7_75t_R    134.514  45.090  FS      FIXED
13       nand0  spare_c013_nand0  NAND2x1_ASAP7_75t_R  133.812  44.820  N       FIXED
13       nand1  spare_c013_nand1  NAND2x1_ASAP7_75t_R  133.866  45.090  FS      FIXED
13       nor0   spare_c013_nor0   NOR2x1_ASAP7_75t_R   134.136  44.820  N       FIXED
13       nor1   spare_c013_nor1   NOR2x1_ASAP7_75t_R   134.190  45.090  FS      FIXED
13       ao22   spare_c013_ao22   AO22x1_ASAP7_75t_R   133.326  44.820  N       FIXED
13       oai22  spare_c013_oai22  OAI22x1_ASAP7_75t_R  132.894  45.090  FS      FIXED
13       ao32   spare_c013_ao32   AO32x1_ASAP7_75t_R   133.434  45.090  FS      FIXED
13       xor    spare_c013_xor    XOR2x2_ASAP7_75t_R   132.300  45.090  FS      FIXED
13       flop0  spare_c013_flop0  SDFHx1_ASAP7_75t_L   130.950  44.820  N       FIXED
13       flop1  spare_c013_flop1  SDFHx1_ASAP7_75t_L   130.950  45.090  FS      FIXED
13       gate   spare_c013_gate   ICGx2_ASAP7_75t_L    132.300  44.820  N       FIXED
13       tiehi  spare_c013_tiehi  TIEHIx1_ASAP7_75t_R  134.892  44.820  N       FIXED
13       tielo  spare_c013_tielo  TIELOx1_ASAP7_75t_R  134.946  45.090  FS      FIXED
14       inv0   spare_c014_inv0   INVx1_ASAP7_75t_R    156.762  22.680  N       FIXED
14       inv1   spare_c014_inv1   INVx1_ASAP7_75t_R    156.816  22.950  FS      FIXED
14       buf0   spare_c014_buf0   BUFx2_ASAP7_75t_R    156.492  22.680  N       FIXED
14       buf1   spare_c014_buf1   BUFx2_ASAP7_75t_R    156.546  22.950  FS      FIXED
14       nand0  spare_c014_nand0  NAND2x1_ASAP7_75t_R  155.844  22.680  N       FIXED
14       nand1  spare_c014_nand1  NAND2x1_ASAP7_75t_R  155.898  22.950  FS      FIXED
14       nor0   spare_c014_nor0   NOR2x1_ASAP7_75t_R   156.168  22.680  N       FIXED
14       nor1   spare_c014_nor1   NOR2x1_ASAP7_75t_R   156.222  22.950  FS      FIXED
14       ao22   spare_c014_ao22   AO22x1_ASAP7_75t_R   155.358  22.680  N       FIXED
14       oai22  spare_c014_oai22  OAI22x1_ASAP7_75t_R  154.926  22.950  FS      FIXED
14       ao32   spare_c014_ao32   AO32x1_ASAP7_75t_R   155.466  22.950  FS      FIXED
14       xor    spare_c014_xor    XOR2x2_ASAP7_75t_R   154.332  22.950  FS      FIXED
14       flop0  spare_c014_flop0  SDFHx1_ASAP7_75t_L   152.982  22.680  N       FIXED
14       flop1  spare_c014_flop1  SDFHx1_ASAP7_75t_L   152.982  22.950  FS      FIXED
14       gate   spare_c014_gate   ICGx2_ASAP7_75t_L    154.332  22.680  N       FIXED
14       tiehi  spare_c014_tiehi  TIEHIx1_ASAP7_75t_R  156.924  22.680  N       FIXED
14       tielo  spare_c014_tielo  TIELOx1_ASAP7_75t_R  156.978  22.950  FS      FIXED
15       inv0   spare_c015_inv0   INVx1_ASAP7_75t_R    156.762  58.860  N       FIXED
15       inv1   spare_c015_inv1   INVx1_ASAP7_75t_R    156.816  59.130  FS      FIXED
15       buf0   spare_c015_buf0   BUFx2_ASAP7_75t_R    156.492  58.860  N       FIXED
15       buf1   spare_c015_buf1   BUFx2_ASAP7_75t_R    156.546  59.130  FS      FIXED
15       nand0  spare_c015_nand0  NAND2x1_ASAP7_75t_R  155.844  58.860  N       FIXED
15       nand1  spare_c015_nand1  NAND2x1_ASAP7_75t_R  155.898  59.130  FS      FIXED
15       nor0   spare_c015_nor0   NOR2x1_ASAP7_75t_R   156.168  58.860  N       FIXED
15       nor1   spare_c015_nor1   NOR2x1_ASAP7_75t_R   156.222  59.130  FS      FIXED
15       ao22   spare_c015_ao22   AO22x1_ASAP7_75t_R   155.358  58.860  N       FIXED
15       oai22  spare_c015_oai22  OAI22x1_ASAP7_75t_R  154.926  59.130  FS      FIXED
15       ao32   spare_c015_ao32   AO32x1_ASAP7_75t_R   155.466  59.130  FS      FIXED
15       xor    spare_c015_xor    XOR2x2_ASAP7_75t_R   154.332  59.130  FS      FIXED
15       flop0  spare_c015_flop0  SDFHx1_ASAP7_75t_L   152.982  58.860  N       FIXED
15       flop1  spare_c015_flop1  SDFHx1_ASAP7_75t_L   152.982  59.130  FS      FIXED
15       gate   spare_c015_gate   ICGx2_ASAP7_75t_L    154.332  58.860  N       FIXED
15       tiehi  spare_c015_tiehi  TIEHIx1_ASAP7_75t_R  156.924  58.860  N       FIXED
15       tielo  spare_c015_tielo  TIELOx1_ASAP7_75t_R  156.978  59.130  FS      FIXED
16       inv0   spare_c016_inv0   INVx1_ASAP7_75t_R    179.604  9.180   N       FIXED
16       inv1   spare_c016_inv1   INVx1_ASAP7_75t_R    179.658  9.450   FS      FIXED
16       buf0   spare_c016_buf0   BUFx2_ASAP7_75t_R    179.334  9.180   N       FIXED
16       buf1   spare_c016_buf1   BUFx2_ASAP7_75t_R    179.388  9.450   FS      FIXED
16       nand0  spare_c016_nand0  NAND2x1_ASAP7_75t_R  178.686  9.180   N       FIXED
16       nand1  spare_c016_nand1  NAND2x1_ASAP7_75t_R  178.740  9.450   FS      FIXED
16       nor0   spare_c016_nor0   NOR2x1_ASAP7_75t_R   179.010  9.180   N       FIXED
16       nor1   spare_c016_nor1   NOR2x1_ASAP7_75t_R   179.064  9.450   FS      FIXED
16       ao22   spare_c016_ao22   AO22x1_ASAP7_75t_R   178.200  9.180   N       FIXED
16       oai22  spare_c016_oai22  OAI22x1_ASAP7_75t_R  177.768  9.450   FS      FIXED
16       ao32   spare_c016_ao32   AO32x1_ASAP7_75t_R   178.308  9.450   FS      FIXED
16       xor    spare_c016_xor    XOR2x2_ASAP7_75t_R   177.174  9.450   FS      FIXED
16       flop0  spare_c016_flop0  SDFHx1_ASAP7_75t_L   175.824  9.180   N       FIXED
16       flop1  spare_c016_flop1  SDFHx1_ASAP7_75t_L   175.824  9.450   FS      FIXED
16       gate   spare_c016_gate   ICGx2_ASAP7_75t_L    177.174  9.180   N       FIXED
16       tiehi  spare_c016_tiehi  TIEHIx1_ASAP7_75t_R  179.766  9.180   N       FIXED
16       tielo  spare_c016_tielo  TIELOx1_ASAP7_75t_R  179.820  9.450   FS      FIXED
17       inv0   spare_c017_inv0   INVx1_ASAP7_75t_R    179.604  44.820  N       FIXED
17       inv1   spare_c017_inv1   INVx1_ASAP7_75t_R    179.658  45.090  FS      FIXED
17       buf0   spare_c017_buf0   BUFx2_ASAP7_75t_R    179.334  44.820  N       FIXED
17       buf1   spare_c017_buf1   BUFx2_ASAP7_75t_R    179.388  45.090  FS      FIXED
17       nand0  spare_c017_nand0  NAND2x1_ASAP7_75t_R  178.686  44.820  N       FIXED
17       nand1  spare_c017_nand1  NAND2x1_ASAP7_75t_R  178.740  45.090  FS      FIXED
17       nor0   spare_c017_nor0   NOR2x1_ASAP7_75t_R   179.010  44.820  N       FIXED
17       nor1   spare_c017_nor1   NOR2x1_ASAP7_75t_R   179.064  45.090  FS      FIXED
17       ao22   spare_c017_ao22   AO22x1_ASAP7_75t_R   178.200  44.820  N       FIXED
17       oai22  spare_c017_oai22  OAI22x1_ASAP7_75t_R  177.768  45.090  FS      FIXED
17       ao32   spare_c017_ao32   AO32x1_ASAP7_75t_R   178.308  45.090  FS      FIXED
17       xor    spare_c017_xor    XOR2x2_ASAP7_75t_R   177.174  45.090  FS      FIXED
17       flop0  spare_c017_flop0  SDFHx1_ASAP7_75t_L   175.824  44.820  N       FIXED
17       flop1  spare_c017_flop1  SDFHx1_ASAP7_75t_L   175.824  45.090  FS      FIXED
17       gate   spare_c017_gate   ICGx2_ASAP7_75t_L    177.174  44.820  N       FIXED
17       tiehi  spare_c017_tiehi  TIEHIx1_ASAP7_75t_R  179.766  44.820  N       FIXED
17       tielo  spare_c017_tielo  TIELOx1_ASAP7_75t_R  179.820  45.090  FS      FIXED
18       inv0   spare_c018_inv0   INVx1_ASAP7_75t_R    186.786  22.680  N       FIXED
18       inv1   spare_c018_inv1   INVx1_ASAP7_75t_R    186.840  22.950  FS      FIXED
18       buf0   spare_c018_buf0   BUFx2_ASAP7_75t_R    186.516  22.680  N       FIXED
18       buf1   spare_c018_buf1   BUFx2_ASAP7_75t_R    186.570  22.950  FS      FIXED
18       nand0  spare_c018_nand0  NAND2x1_ASAP7_75t_R  185.868  22.680  N       FIXED
18       nand1  spare_c018_nand1  NAND2x1_ASAP7_75t_R  185.922  22.950  FS      FIXED
18       nor0   spare_c018_nor0   NOR2x1_ASAP7_75t_R   186.192  22.680  N       FIXED
18       nor1   spare_c018_nor1   NOR2x1_ASAP7_75t_R   186.246  22.950  FS      FIXED
18       ao22   spare_c018_ao22   AO22x1_ASAP7_75t_R   185.382  22.680  N       FIXED
18       oai22  spare_c018_oai22  OAI22x1_ASAP7_75t_R  184.950  22.950  FS      FIXED
18       ao32   spare_c018_ao32   AO32x1_ASAP7_75t_R   185.490  22.950  FS      FIXED
18       xor    spare_c018_xor    XOR2x2_ASAP7_75t_R   184.356  22.950  FS      FIXED
18       flop0  spare_c018_flop0  SDFHx1_ASAP7_75t_L   183.006  22.680  N       FIXED
18       flop1  spare_c018_flop1  SDFHx1_ASAP7_75t_L   183.006  22.950  FS      FIXED
18       gate   spare_c018_gate   ICGx2_ASAP7_75t_L    184.356  22.680  N       FIXED
18       tiehi  spare_c018_tiehi  TIEHIx1_ASAP7_75t_R  186.948  22.680  N       FIXED
18       tielo  spare_c018_tielo  TIELOx1_ASAP7_75t_R  187.002  22.950  FS      FIXED
19       inv0   spare_c019_inv0   INVx1_ASAP7_75t_R    160.974  4.320   N       FIXED
19       inv1   spare_c019_inv1   INVx1_ASAP7_75t_R    161.028  4.590   FS      FIXED
19       buf0   spare_c019_buf0   BUFx2_ASAP7_75t_R    160.704  4.320   N       FIXED
19       buf1   spare_c019_buf1   BUFx2_ASAP7_75t_R    160.758  4.590   FS      FIXED
19       nand0  spare_c019_nand0  NAND2x1_ASAP7_75t_R  160.056  4.320   N       FIXED
19       nand1  spare_c019_nand1  NAND2x1_ASAP7_75t_R  160.110  4.590   FS      FIXED
19       nor0   spare_c019_nor0   NOR2x1_ASAP7_75t_R   160.380  4.320   N       FIXED
19       nor1   spare_c019_nor1   NOR2x1_ASAP7_75t_R   160.434  4.590   FS      FIXED
19       ao22   spare_c019_ao22   AO22x1_ASAP7_75t_R   159.570  4.320   N       FIXED
19       oai22  spare_c019_oai22  OAI22x1_ASAP7_75t_R  159.138  4.590   FS      FIXED
19       ao32   spare_c019_ao32   AO32x1_ASAP7_75t_R   159.678  4.590   FS      FIXED
19       xor    spare_c019_xor    XOR2x2_ASAP7_75t_R   158.544  4.590   FS      FIXED
19       flop0  spare_c019_flop0  SDFHx1_ASAP7_75t_L   157.194  4.320   N       FIXED
19       flop1  spare_c019_flop1  SDFHx1_ASAP7_75t_L   157.194  4.590   FS      FIXED
19       gate   spare_c019_gate   ICGx2_ASAP7_75t_L    158.544  4.320   N       FIXED
19       tiehi  spare_c019_tiehi  TIEHIx1_ASAP7_75t_R  161.136  4.320   N       FIXED
19       tielo  spare_c019_tielo  TIELOx1_ASAP7_75t_R  161.190  4.590   FS      FIXED
=======  =====  ================  ===================  =======  ======  ======  ======

Revision field
--------------

The level has no revision field.
