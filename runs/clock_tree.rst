Clock trees
===========

Written by scripts/clock_report.py (make checks-clock) from 6_final.odb.

The tree skew is the latest less the earliest sink of a clock, over flops and SRAM clock pins. The link
skew is the largest difference between the capture and launch flop's arrival over the clock's links,
where a link runs from one flop's output to another flop's D or SCD pin with only non-inverting buffers
or delay cells between them. A positive value means that the capture flop is clocked later, which costs
hold margin. The leaves' parents are the cells that drive the leaf buffers, taken at their outputs.

- ``clk`` skew at ss and tt and ``ring_clk`` skew bound the tree skew.
- ``clk`` skew at ff bounds the link skew. Tree skew at ff and link skew at ss and tt have no target.
- SRAM pins bound the SRAM clock pins' mean arrival against the flops' mean, either way.

Sinks
-----

========  ============  =====  =========  ========  =========  ========  ==============  ==============  ==============  =================  =========
clock     corner        flops  SRAM pins  min (ns)  mean (ns)  max (ns)  tree skew (ns)  flop skew (ns)  SRAM pins (ns)  SRAM - flops (ns)  slew (ps)
========  ============  =====  =========  ========  =========  ========  ==============  ==============  ==============  =================  =========
clk       ff_n40C_1v95  5584   16         1.041     1.253      1.536     0.495           0.495           1.221 to 1.460  +0.084             95
clk       ss_100C_1v60  5584   16         2.872     3.386      4.078     1.206           1.206           3.220 to 3.885  +0.186             201
clk       tt_025C_1v80  5584   16         1.593     1.899      2.321     0.729           0.729           1.832 to 2.206  +0.121             128
ring_clk  ff_n40C_1v95  103    0          0.505     0.529      0.552     0.047           0.047           -               -                  87
ring_clk  ss_100C_1v60  103    0          1.356     1.407      1.454     0.098           0.098           -               -                  187
ring_clk  tt_025C_1v80  103    0          0.760     0.793      0.824     0.063           0.063           -               -                  118
========  ============  =====  =========  ========  =========  ========  ==============  ==============  ==============  =================  =========

Links and leaves' parents
-------------------------

========  ============  =====  ==============  ==================  ===============  ===================  ==================
clock     corner        links  link skew (ns)  capture later (ns)  leaves' parents  parent arrival (ns)  parent spread (ns)
========  ============  =====  ==============  ==================  ===============  ===================  ==================
clk       ff_n40C_1v95  6073   -0.423          +0.416              128              0.951 to 1.398       0.447
clk       ss_100C_1v60  6073   -1.004          +0.976              128              2.599 to 3.704       1.105
clk       tt_025C_1v80  6073   -0.622          +0.608              128              1.446 to 2.113       0.666
ring_clk  ff_n40C_1v95  99     +0.031          +0.031              1                0.382 to 0.382       0.000
ring_clk  ss_100C_1v60  99     +0.063          +0.063              1                1.005 to 1.005       0.000
ring_clk  tt_025C_1v80  99     +0.042          +0.042              1                0.571 to 0.571       0.000
========  ============  =====  ==============  ==================  ===============  ===================  ==================

- clk at ff_n40C_1v95: ``lane[0].u_lane/delay_write_data[1]_reg/CLK`` to ``lane[0].u_lane/real_sum[23]_reg/CLK`` (SCD), -0.423 ns
- clk at ss_100C_1v60: ``lane[0].u_lane/delay_write_data[1]_reg/CLK`` to ``lane[0].u_lane/real_sum[23]_reg/CLK`` (SCD), -1.004 ns
- clk at tt_025C_1v80: ``lane[0].u_lane/delay_write_data[1]_reg/CLK`` to ``lane[0].u_lane/real_sum[23]_reg/CLK`` (SCD), -0.622 ns
- ring_clk at ff_n40C_1v95: ``u_ring/shift_register[17]_reg/CLK`` to ``u_ring/frame_data[16]_reg/CLK`` (SCD), +0.031 ns
- ring_clk at ss_100C_1v60: ``u_ring/shift_register[17]_reg/CLK`` to ``u_ring/frame_data[16]_reg/CLK`` (SCD), +0.063 ns
- ring_clk at tt_025C_1v80: ``u_ring/shift_register[17]_reg/CLK`` to ``u_ring/frame_data[16]_reg/CLK`` (SCD), +0.042 ns

Verdict
-------

::

    FAIL clk ss_100C_1v60 tree skew 1.206 0.400
    PASS clk ss_100C_1v60 SRAM pins +0.186 0.250
    FAIL clk ss_100C_1v60 insertion delay 3.386 2.400
    FAIL clk tt_025C_1v80 tree skew 0.729 0.230
    PASS clk tt_025C_1v80 SRAM pins +0.121 0.250
    FAIL clk tt_025C_1v80 insertion delay 1.899 1.350
    FAIL clk ff_n40C_1v95 link skew 0.423 0.150
    PASS clk ff_n40C_1v95 SRAM pins +0.084 0.250
    FAIL clk ff_n40C_1v95 insertion delay 1.253 0.900
    PASS ring_clk ss_100C_1v60 tree skew 0.098 0.200
    PASS ring_clk tt_025C_1v80 tree skew 0.063 0.200
    PASS ring_clk ff_n40C_1v95 tree skew 0.047 0.200
    clock_report: FAIL
