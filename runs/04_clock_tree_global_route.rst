Clock tree and global route, first trials
=========================================

These trials ran the clock-tree and global-route stages (flow/cts.tcl, flow/grt.tcl) on copies of the placed database in scratch build folders, to judge the floorplan before detailed routing. They are not results of ``make`` on a committed state, and no detailed route has been run yet.

Clock tree
----------

On the first placement (netlist of b4d8f1e), flow/cts.tcl built one tree for ``clk``, with the SRAM clock pins hung on the register tree, and one for ``ring_clk``. It took 5 minutes with repair.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` insertion delay, mean
     - 4.70 ns
     - 2.72 ns
     - 1.87 ns
   * - ``clk`` skew at the flops
     - 0.78 ns
     - 0.48 ns
     - 0.33 ns

- The SRAM clock pins lie within the flops' spread, 0.04 ns after their mean at ss.
- The worst clock-pin slew is 140 ps at tt (sign-off limit 150 ps).
- ``ring_clk`` has 1.47 ns of insertion delay and 37 ps of skew.
- The port registers lie at most 0.32 ns from the mean arrival at ss (``u_output``), within the 500 ps that sign-off allows a block with macros.
- After repair, setup WNS was -0.02 ns (``u_detector/metric``) and hold was met with 0.1 ns of margin, with 354 hold buffers.
- The reset tree behind ``u_core_reset`` has nets at about 1.05 ns of transition at ss. That is within revision A's 1.5 ns but not revision B's 1.0 ns.

The skew at ss is large for a 12.66 ns clock. A likely cause, not yet checked, is the 14 clock gates, whose branches the tree builder balances coarsely against the free ones. Our own measure is scripts/clock_report.py, which has not yet been run on a committed build.

Global route
------------

All trials ran on the first placement (netlist of b4d8f1e). Global route on met1 to met4 ended with overflow in every trial after the clock tree.

.. list-table::
   :header-rows: 1

   * - placement
     - settings
     - overflow
   * - first placement (b4d8f1e), with clock tree
     - 0.6 / 0.45 / 0.2 / 0.15
     - 2
   * - same
     - 0.5 / 0.35 / 0.15 / 0.1
     - 34
   * - same, another clock-tree run
     - 0.6 / 0.45 / 0.2 / 0.15, 100 congestion iterations (19 min)
     - 25
   * - same
     - as above, ``-grid_origin {0 340}``
     - 25
   * - same placement, no clock tree
     - 0.6 / 0.45 / 0.2 / 0.15
     - 0

Every overflow lies in one row of routing tiles, y 510.6 to 517.5 um, over the top edge of lane 1's tap bank, on the nets ``tap_dout1[*]``::

    violation type: Vertical congestion
        srcs: net:lane\[1\].u_lane/tap_dout1\[13\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (1290.3000, 510.6000) - (1297.2000, 517.5000) on Layer -

The routing tiles are 6.9 um tall and start at the die origin. The south row's port-1 edge lies at 511.74 um, 1.14 um above the line at 510.6 um, so the tile over the pins is mostly blocked and has no vertical capacity left. Lane 0's tap bank, at the same height, shows none. One difference, not yet confirmed as the cause, is where the met4 straps of the power grid fall against the ``dout1`` pins. ``-grid_origin`` was printed by the router but did not move the tiles in this build.

Next
----

- Move the south row so that its port-1 edge lies about 0.8 um above a tile line (117 um inset gives 0.94 um), or keep the met4 straps clear of the port-1 pin columns.
- Keep the port registers and read-data capture flops beside their SRAM pins (review R6). The first placements put some port registers 750 to 1,060 um from their pins and 155 of 320 capture flops more than 50 um from their data pins. Exclusive fences for these groups made timing-driven global placement diverge (GPL-0305, GPL-0307), so the next attempt moves them after global placement. That work is not committed.
- Then detailed route, fill, GDS and the whole sign-off run.
