Clock trees
===========

Written by scripts/clock_report.py (make checks-clock) from 6_final.odb.

========  ============  =====  =========  ========  =========  ========  =========  ==============  ==============  =================  =========
clock     corner        flops  SRAM pins  min (ns)  mean (ns)  max (ns)  skew (ns)  flop skew (ns)  SRAM pins (ns)  SRAM - flops (ns)  slew (ps)
========  ============  =====  =========  ========  =========  ========  =========  ==============  ==============  =================  =========
clk       ff_n40C_1v95  5583   16         1.101     1.287      1.535     0.434      0.434           1.170 to 1.502  +0.000             74       
clk       ss_100C_1v60  5583   16         2.991     3.443      4.041     1.050      1.050           3.075 to 3.962  -0.044             149      
clk       tt_025C_1v80  5583   16         1.670     1.939      2.300     0.630      0.630           1.748 to 2.259  -0.006             98       
ring_clk  ff_n40C_1v95  103    0          0.589     0.617      0.629     0.039      0.039           -               -                  57       
ring_clk  ss_100C_1v60  103    0          1.565     1.623      1.648     0.082      0.082           -               -                  116      
ring_clk  tt_025C_1v80  103    0          0.883     0.920      0.935     0.053      0.053           -               -                  75       
========  ============  =====  =========  ========  =========  ========  =========  ==============  ==============  =================  =========


::

    FAIL clk ss_100C_1v60 skew 1.050 0.400
    PASS clk ss_100C_1v60 SRAM pins -0.044 0.250
    FAIL clk ss_100C_1v60 insertion delay 3.443 2.400
    FAIL clk tt_025C_1v80 skew 0.630 0.230
    PASS clk tt_025C_1v80 SRAM pins -0.006 0.250
    FAIL clk tt_025C_1v80 insertion delay 1.939 1.350
    FAIL clk ff_n40C_1v95 skew 0.434 0.150
    PASS clk ff_n40C_1v95 SRAM pins +0.000 0.250
    FAIL clk ff_n40C_1v95 insertion delay 1.287 0.900
    PASS ring_clk ss_100C_1v60 skew 0.082 0.200
    PASS ring_clk tt_025C_1v80 skew 0.053 0.200
    PASS ring_clk ff_n40C_1v95 skew 0.039 0.200
    clock_report: FAIL
