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
clk       ff_n40C_1v95  5583   16         1.070     1.256      1.440     0.370           0.370           1.240 to 1.379  +0.055             87
clk       ss_100C_1v60  5583   16         2.948     3.390      3.895     0.947           0.947           3.268 to 3.706  +0.107             187
clk       tt_025C_1v80  5583   16         1.628     1.902      2.189     0.561           0.561           1.862 to 2.093  +0.077             117
ring_clk  ff_n40C_1v95  103    0          0.546     0.570      0.582     0.036           0.036           -               -                  75
ring_clk  ss_100C_1v60  103    0          1.465     1.518      1.543     0.079           0.079           -               -                  160
ring_clk  tt_025C_1v80  103    0          0.827     0.859      0.875     0.049           0.049           -               -                  100
========  ============  =====  =========  ========  =========  ========  ==============  ==============  ==============  =================  =========

Links and leaves' parents
-------------------------

========  ============  =====  ==============  ==================  ===============  ===================  ==================
clock     corner        links  link skew (ns)  capture later (ns)  leaves' parents  parent arrival (ns)  parent spread (ns)
========  ============  =====  ==============  ==================  ===============  ===================  ==================
clk       ff_n40C_1v95  6072   -0.312          +0.311              121              0.950 to 1.296       0.346
clk       ss_100C_1v60  6072   +0.758          +0.758              121              2.594 to 3.439       0.845
clk       tt_025C_1v80  6072   +0.472          +0.472              121              1.438 to 1.964       0.526
ring_clk  ff_n40C_1v95  99     +0.027          +0.027              1                0.414 to 0.414       0.000
ring_clk  ss_100C_1v60  99     -0.061          +0.053              1                1.054 to 1.054       0.000
ring_clk  tt_025C_1v80  99     -0.036          +0.035              1                0.607 to 0.607       0.000
========  ============  =====  ==============  ==================  ===============  ===================  ==================

- clk at ff_n40C_1v95: ``lane[1].u_lane/update_error[4]_reg/CLK`` to ``lane[1].u_lane/cross_qi[12]_reg/CLK`` (SCD), -0.312 ns
- clk at ss_100C_1v60: ``lane[1].u_lane/tap_capture[18]_reg/CLK`` to ``lane[1].u_lane/tap_write_data[22]_reg/CLK`` (SCD), +0.758 ns
- clk at tt_025C_1v80: ``lane[1].u_lane/tap_capture[18]_reg/CLK`` to ``lane[1].u_lane/tap_write_data[22]_reg/CLK`` (SCD), +0.472 ns
- ring_clk at ff_n40C_1v95: ``u_ring/shift_register[12]_reg/CLK`` to ``u_ring/frame_op[1]_reg/CLK`` (SCD), +0.027 ns
- ring_clk at ss_100C_1v60: ``u_ring/u_response_sync/sync_stage_1_reg/CLK`` to ``u_ring/u_response_sync/sync_stage_2_reg/CLK`` (D), -0.061 ns
- ring_clk at tt_025C_1v80: ``u_ring/u_response_sync/sync_stage_1_reg/CLK`` to ``u_ring/u_response_sync/sync_stage_2_reg/CLK`` (D), -0.036 ns

Verdict
-------

::

    FAIL clk ss_100C_1v60 tree skew 0.947 0.400
    PASS clk ss_100C_1v60 SRAM pins +0.107 0.250
    FAIL clk ss_100C_1v60 insertion delay 3.390 2.400
    FAIL clk tt_025C_1v80 tree skew 0.561 0.230
    PASS clk tt_025C_1v80 SRAM pins +0.077 0.250
    FAIL clk tt_025C_1v80 insertion delay 1.902 1.350
    FAIL clk ff_n40C_1v95 link skew 0.312 0.150
    PASS clk ff_n40C_1v95 SRAM pins +0.055 0.250
    FAIL clk ff_n40C_1v95 insertion delay 1.256 0.900
    PASS ring_clk ss_100C_1v60 tree skew 0.079 0.200
    PASS ring_clk tt_025C_1v80 tree skew 0.049 0.200
    PASS ring_clk ff_n40C_1v95 tree skew 0.036 0.200
    clock_report: FAIL
