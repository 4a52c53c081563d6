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
clk       ff_n40C_1v95  5584   16         1.092     1.248      1.405     0.313           0.313           1.197 to 1.331  +0.014             96
clk       ss_100C_1v60  5584   16         3.053     3.353      3.699     0.646           0.646           3.162 to 3.508  -0.025             204
clk       tt_025C_1v80  5584   16         1.671     1.877      2.108     0.437           0.437           1.783 to 1.994  +0.008             130
ring_clk  ff_n40C_1v95  103    0          0.488     0.513      0.536     0.048           0.048           -               -                  88
ring_clk  ss_100C_1v60  103    0          1.294     1.345      1.394     0.100           0.100           -               -                  189
ring_clk  tt_025C_1v80  103    0          0.727     0.761      0.792     0.065           0.065           -               -                  119
========  ============  =====  =========  ========  =========  ========  ==============  ==============  ==============  =================  =========

Links and leaves' parents
-------------------------

========  ============  =====  ==============  ==================  ===============  ===================  ==================
clock     corner        links  link skew (ns)  capture later (ns)  leaves' parents  parent arrival (ns)  parent spread (ns)
========  ============  =====  ==============  ==================  ===============  ===================  ==================
clk       ff_n40C_1v95  6073   +0.190          +0.190              128              0.987 to 1.263       0.276
clk       ss_100C_1v60  6073   -0.466          +0.351              128              2.758 to 3.425       0.668
clk       tt_025C_1v80  6073   -0.284          +0.262              128              1.509 to 1.894       0.385
ring_clk  ff_n40C_1v95  99     +0.031          +0.031              1                0.371 to 0.371       0.000
ring_clk  ss_100C_1v60  99     +0.066          +0.066              1                0.954 to 0.954       0.000
ring_clk  tt_025C_1v80  99     +0.044          +0.044              1                0.546 to 0.546       0.000
========  ============  =====  ==============  ==================  ===============  ===================  ==================

- clk at ff_n40C_1v95: ``lane[0].u_lane/real_carry[20]_reg/CLK`` to ``lane[0].u_lane/update_error[0]_reg/CLK`` (SCD), +0.190 ns
- clk at ss_100C_1v60: ``lane[0].u_lane/delay_read_address[6]_reg/CLK`` to ``lane[0].u_lane/delay_read_address[0]_reg/CLK`` (SCD), -0.466 ns
- clk at tt_025C_1v80: ``lane[0].u_lane/delay_read_address[6]_reg/CLK`` to ``lane[0].u_lane/delay_read_address[0]_reg/CLK`` (SCD), -0.284 ns
- ring_clk at ff_n40C_1v95: ``u_ring/shift_register[17]_reg/CLK`` to ``u_ring/frame_data[16]_reg/CLK`` (SCD), +0.031 ns
- ring_clk at ss_100C_1v60: ``u_ring/shift_register[17]_reg/CLK`` to ``u_ring/frame_data[16]_reg/CLK`` (SCD), +0.066 ns
- ring_clk at tt_025C_1v80: ``u_ring/shift_register[17]_reg/CLK`` to ``u_ring/frame_data[16]_reg/CLK`` (SCD), +0.044 ns

Verdict
-------

::

    FAIL clk ss_100C_1v60 tree skew 0.646 0.400
    PASS clk ss_100C_1v60 SRAM pins -0.025 0.250
    FAIL clk ss_100C_1v60 insertion delay 3.353 2.400
    FAIL clk tt_025C_1v80 tree skew 0.437 0.230
    PASS clk tt_025C_1v80 SRAM pins +0.008 0.250
    FAIL clk tt_025C_1v80 insertion delay 1.877 1.350
    FAIL clk ff_n40C_1v95 link skew 0.190 0.150
    PASS clk ff_n40C_1v95 SRAM pins +0.014 0.250
    FAIL clk ff_n40C_1v95 insertion delay 1.248 0.900
    PASS ring_clk ss_100C_1v60 tree skew 0.100 0.200
    PASS ring_clk tt_025C_1v80 tree skew 0.065 0.200
    PASS ring_clk ff_n40C_1v95 tree skew 0.048 0.200
    clock_report: FAIL
