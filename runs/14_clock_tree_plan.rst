Clock tree from a plan
======================

The ``clk`` tree of the release misses the specification's derived targets (skew 0.40 ns and mean insertion delay 2.4 ns at ss). The flow's stage and the trial recorded in "Clock tree trial on run 8's placement" both start from the tree builder's tree and edit it. This third attempt builds the whole ``clk`` tree from a plan of our own, with every level placed and sized by script, to see whether a tree that is balanced by construction does better. It ran on run 9's ``3_place.odb`` through the clock-tree stage and is kept out of the flow.

Method
------

``runs/14_clock_tree_plan.tcl`` is a copy of ``flow/cts.tcl`` up to the clock gates. The tree builder then builds only the ``ring_clk`` tree. The stage writes every ``clk`` sink with its group (the flops behind no gate and the flops of each of the 14 clock gates) and its place, and ``runs/14_clock_tree_plan.py`` plans each group as follows:

- Leaves. The sinks are halved at the median of their longer side until each part has at most N sinks within a half perimeter of S um. With S = 0 the parts have equal counts of about 11.5 sinks, whatever their spread.
- Branch levels. A branch buffer sits at the listed bisection levels of the leaves (level 0 is one buffer for the group, level 2 four, and so on). The leaves are halved by count, with each buffer at the middle of its leaves, or, in the H-tree variant, the group's box is halved at its middle and each buffer sits at the middle of its box, so that every branch of a level has the same wire length.
- Cells. Branch buffers are ``clkbuf_16``. Leaves are ``clkbuf_8``, or ``clkbuf_4`` for four sinks or fewer. Any place inside a macro's halo moves to the nearest point outside it.
- The group of free flops starts at the root buffer beside the pin. Each gated group starts at its gate, which stands at the middle of its flops, with up to three branch levels, so that no branch drives more than eight leaves.

The stage builds the plan and then runs the flow's own steps from the SRAM clock pins on: the SRAM pins on copies of their nearest leaves, the gate taps, the balance buffers at early gates and, unless ``PLAN_NO_REPAIR`` is set, the timing repair. Figures come from ``scripts/clock_report.py --placed`` at ss on the stage's database, and the stage delays from STA with placement parasitics at ss. Each trial ran at 4 threads, from the repository root with the flow's environment, ``BUILD_DIR`` holding a copy of ``3_place.odb``, and ``PLAN_LEVELS``, ``PLAN_COUNT`` and ``PLAN_SPAN`` giving the branch levels, N and S (for example ``0,1,2,4,6``, ``16`` and ``200``), plus ``PLAN_HTREE=1`` for the H-tree.

Trials
------

The flow's stage is run 9's ``4_cts.odb``, after repair. The planned trees were measured before repair. Repair does not move clock arrivals, and the N = 16, S = 200 um tree gave the same clock figures before and after it.

.. list-table::
   :header-rows: 1

   * - tree
     - leaves (free flops)
     - branch levels (free flops)
     - mean insertion at ss (ns)
     - skew at ss (ns)
     - free flops' mean at the gate taps (ns)
   * - run 9's stage (tree builder)
     - the tree builder's, split at the SRAM port registers
     - the tree builder's
     - 3.688
     - 0.676
     - 3.46
   * - equal-count leaves (S = 0)
     - 256 of 11 or 12
     - 0, 1, 2, 4, 6
     - 3.992
     - 1.527
     - 3.70
   * - N = 12, S = 150 um
     - 390 of 1 to 12
     - 0, 1, 2, 4, 6
     - 4.078
     - 1.005
     - 3.79
   * - N = 16, S = 200 um
     - 352 of 1 to 12
     - 0, 1, 2, 4, 6
     - 4.033
     - 0.909
     - 3.76
   * - same, binary at every level
     - 352
     - 0 to 6
     - 4.279
     - 0.899
     - 4.03
   * - same, four branches at every level
     - 352
     - 0, 2, 4, 6
     - 4.047
     - 0.895
     - 3.72
   * - same, H-tree boxes
     - 352
     - 0, 1, 2, 4, 6
     - 4.585
     - 0.867
     - 4.32

With repair, the N = 16, S = 200 um tree ended at +0.06 ns setup and +0.10 ns hold, as run 9's stage does, with 282 hold buffers against run 9's 105. The stage's ``report_clock_skew`` gives 2.98 ns of setup skew against run 9's 2.51 ns. In both, the worst pair is a clock gate's clock pin against a flop that drives its enable, since the gates take their clock well ahead of their flops.

Stage delays
------------

Delays at ss for the N = 16, S = 200 um tree, from the input pin of each cell to its output, with the range of output arrivals:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - mean delay (ns)
     - worst (ns)
     - output arrival (ns)
   * - root buffer beside the pin
     - 1
     - 0.44
     - 0.44
     - 0.49
   * - level 0, the middle of the die
     - 1
     - 0.72
     - 0.72
     - 1.38
   * - level 1
     - 2
     - 0.57
     - 0.58
     - 1.96 to 1.97
   * - level 2
     - 4
     - 0.67
     - 0.78
     - 2.57 to 2.76
   * - level 4
     - 16
     - 0.61
     - 0.71
     - 3.05 to 3.50
   * - level 6
     - 64
     - 0.43
     - 0.66
     - 3.38 to 4.09
   * - leaves
     - 352
     - 0.34
     - 0.50
     - 3.66 to 4.57
   * - clock gates
     - 14
     - 0.61
     - 0.87
     - 2.55 to 3.63

Cause
-----

With equal-count leaves, the leaves that gather sparse flops or a row of SRAM port registers spread up to 1,077 um, and their stage takes up to 0.75 ns. Bounding the leaves' spread removes that (worst leaf 0.50 ns) and brings the skew from 1.53 to about 0.9 ns, but no variant went below 0.87 ns.

The insertion delay is the sum of seven stages. Each branch net of levels 0 to 2 spans 0.7 to 1.3 mm (half perimeter of the buffer and its branches in the plan), which is 0.15 to 0.28 pF with the flow's clock-wire estimate of 0.215 fF/um on met3 before any detour, and the nets of levels 4 and 6 span 0.1 to 1.1 mm. A ``clkbuf_16`` at ss takes about 0.26 ns with 0.04 pF and 0.41 ns with 0.18 pF at 80 ps input slew (Liberty), and its slower output edge adds to the next stage. So these stages take 0.57 to 0.78 ns. More levels with less wire each (binary at every level) bring the stages below level 1 to 0.35 to 0.5 ns but add stages, and fewer levels (four branches each) load them more. The mean stays between 4.0 and 4.3 ns. The H-tree gives every branch of a level the same wire, which narrows the spread of levels 2 and 4 to 0.21 ns, but its buffers sit at the middle of their boxes rather than of their flops, which makes each stage slower and the mean 4.59 ns. The leaves' parents (level 6) still spread over 0.54 ns, since their loads follow the count of leaves in their box.

The spread at levels 4 and 6 (0.45 and 0.71 ns) follows the branch wires, which the bisection by count makes long in sparse regions and short in dense ones. Balancing them would take a step that delays the early branches, which raises the mean further, or one that gives the late branches more drive than one ``clkbuf_16``.

The distance sets a lower bound of its own. The farthest ``clk`` sink is 3.17 mm from the pin (Manhattan) and the sinks lie 1.52 mm from it on average. A ``clkbuf_16`` chain covers about 1 mm per 0.45 ns at ss, so the farthest sink needs about 1.4 ns of wire stages, and the leaf, its parent and the root buffer add about 1.1 ns. A balanced tree fed from the west pin therefore cannot have a mean insertion delay much below 2.3 to 2.5 ns at ss, which is where the specification's target lies. The trees built so far, with branching on every level, reach 3.2 to 4.6 ns.

Routed tree of run 9
--------------------

``make report-clock-sinks`` on run 9's final database (5,599 sinks on 856 leaves at ss, with sign-off's extracted parasitics) gives sinks from 2.991 to 4.041 ns and the leaves' parents from 2.628 to 3.622 ns. The latest sinks hang on the two clock repeaters that revision A's ECO stage added for clock nets over 0.85 ns (``clock_repeater8697`` at (673, 266) with 14 pins, its branch at 3.477 ns, and ``clock_repeater8698`` at (239, 1651) with 12 pins, at 3.622 ns). The earliest are lane 1's MAC flops, whose gated tree reaches its leaves' parent at 2.628 ns::

    4.041 clkbuf_leaf_349_clk_root7539 13 (996,59) clock_repeater8697 (673,266) 14 3.477 0.557
    2.991 clkbuf_leaf_20_lane\[1\].u_lane\/mac_clock 3 (1831,522) clkbuf_1_1__f_lane\[1\].u_lane\/mac_clock (1901,603) 14 2.628 0.363

The repeaters were added so that revision B, which cannot change the tree, meets its 1.0 ns slew limit, and their branches are the latest in the tree.

Result
------

No planned tree did better than the flow's stage on either figure, so the flow keeps its tree. This is the third attempt on the clock-tree class, which stays open with run 9's routed figures (skew 1.050 ns and insertion 3.44 ns at ss). A tree that meets 2.4 ns would need the long distances covered by light repeater chains with the branching done near the flops, and the gates fed close to the root. That is a new tree for a new revision, since revision B freezes A's tree.

Not checked
-----------

- No trial was routed, extracted or signed off. The flow's tree lost skew from the stage to the routed design (0.676 to 1.050 ns), and the planned trees were not followed that far.
- Only ss was measured.
- The ``ring_clk`` tree was built without the tree builder's clock-net repair and was not compared with the flow's.
- The SRAM pin figures rest on the typical-only SRAM view and are estimates.
