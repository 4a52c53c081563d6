Clock tree trial on run 8's placement
=====================================

The ``clk`` tree of run 8 misses every target that the specification's clock-tree section derives from the timing budget (skew 0.40 / 0.23 / 0.15 ns and mean insertion delay 2.4 / 1.35 / 0.9 ns at ss / tt / ff). This trial rebuilds the tree on run 8's placement (RTL fd6e74f) and takes it through global route. It is a study for the next revision and is not part of the release, because revision B freezes run 8's tree. The stage ran by hand on a copy of run 8's ``3_place.odb`` at 3 threads.

Cause
-----

We traced every ``clk`` sink of run 8's routed database at ss, with sign-off's extracted parasitics and the SDC's derates. The root buffer beside the west pin switches at 0.54 ns and the tree builder's root at the middle of the die (``clkbuf_0``) at 1.20 ns. Five levels below it, the parents of the leaves switch between 2.63 and 3.53 ns, and the leaf stage adds 0.27 to 1.06 ns. The latest flops are SRAM port registers along the macro edges, on leaves that the stage had split off and moved to the registers but left on their old parent::

    lane[2].u_lane/tap_write_data[16]_reg/CLK  4.070 ns  at (305, 1642)
      clkbuf_leaf_138_clk_root7539_split_19    4.068 ns  at (345, 1642)
      clkbuf_5_10_0_clk_root7539               3.008 ns  at (609, 1373), 15 pins

At the clock-tree stage, with placement estimates, the same tree costs the flops behind no gate the following at ss (mean of each stage, worst in brackets):

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ns)
   * - root buffer beside the pin, 12 pins on its net
     - 0.64
   * - ``clkbuf_0`` at the middle, on the trunk's slow edge (0.57 ns)
     - 0.71
   * - first, second and third branch levels
     - 0.43, 0.40, 0.44
   * - leaf parents, 2 to 31 pins
     - 0.61 (0.78)
   * - leaves
     - 0.44 (0.58)

Every stage is a ``clkbuf_16``, which takes 0.30 ns at ss with 0.02 pF of load and 0.40 ns with 0.1 pF (Liberty, 0.25 ns input slew). The binary levels each drive about 0.1 pF, so most of their delay is the cell's own. The tree builder's 46 leaf parents in the register tree drive 421 leaves after the splits, up to 27 each, and each MAC-group gate tree has two to four parents for 40 to 51 leaves.

Trial stage
-----------

The trial stage (``runs/13_clock_tree_trial.tcl``, a copy of ``flow/cts.tcl`` with the changes below, not used by the flow) keeps the stage's steps up to the SRAM clock pins and then changes the tree as follows:

- The tree builder's root at the middle is taken out. The root buffer beside the pin drives the two first branch buffers.
- The second branch level is taken out, so each first branch buffer drives four branches.
- The leaf parents of the register tree and of every gated tree are built again. The leaves of a tree are halved along their longer side until no group has more than eight, and each group gets a parent at its middle (old parents reused first), driven from the nearest net that drove the old parents. A feed with more than six groups gets copies of its driver from the same net, one for each further part, at the middle of the part. Below a clock gate the copies stay beside the driver, because the gate's output is weak (``sdlclkp_4`` takes 0.68 ns at ss with 0.1 pF).
- Gates that tap the trunk take their clock from a second root buffer beside the pin, so the first root buffer drives only the register tree.
- The ``ring_clk`` tree is left as built.

The gate taps, the balance buffers at early gates and the timing repair are as before. The stage reported::

    cts: 53 stray flops moved to leaves
    cts: 292 leaves split, 300 leaf buffers moved to their pins
    cts: clkbuf_0_clk_root7539 taken off the trunk
    cts: 4 second-level branch buffers taken out
    cts: 146 leaf parents, 79 added and 0 removed, 14 feed buffers added
    cts: flops behind no gate at 3.14 ns
    cts: 13 buffers put ahead of early clock gates
    [INFO RSZ-0032] Inserted 143 hold buffers.

Trials
------

Every trial ran the whole stage on the same placement at 3 threads and was measured with ``scripts/clock_report.py --placed`` at ss. Repair does not change the tree, and the clock figures before and after repair were the same where both were measured, so the table gives them once. Setup and hold are the stage's own figures (worst slack, ns) before and after repair. Stage times varied with the load on the machine.

.. list-table::
   :header-rows: 1

   * - trial
     - mean insertion (ns)
     - skew (ns)
     - setup / hold before repair
     - setup / hold after repair
     - hold buffers
     - stage time (s)
   * - run 8's stage
     - 3.688
     - 0.676
     - -0.68 / -0.04
     - +0.06 / +0.10
     - 105
     - 264
   * - clusters of 30 within 100 um
     - 4.138
     - 1.136
     - -0.79 / -0.38
     - -0.08 / +0.10
     - 245
     - 345
   * - leaves dealt out again to the builder's parents, parents moved to their leaves
     - 3.901
     - 0.747
     - -0.67 / -0.06
     - +0.01 / +0.10
     - 169
     - 363
   * - root at the middle out, leaf parents of at most eight leaves
     - 3.481
     - 0.683
     - -0.52 / -0.06
     - +0.02 / +0.10
     - 107
     - 358
   * - same, parents shared evenly among the feeds
     - 3.598
     - 1.742
     - -0.87 / -0.90
     - +0.05 / +0.10
     - 283
     - 352
   * - root out, second branch level out, feeds of more than six parents split
     - 3.408
     - 1.175
     - -0.63 / -0.05
     - +0.05 / +0.10
     - 126
     - 337
   * - same, groups also split above 200 um, copies beside the driver below a gate, every feed driver moved to its part
     - 4.146
     - 0.630
     - -0.88 / -0.11
     - +0.05 / +0.10
     - 146
     - 418
   * - same, 400 um
     - 4.008
     - 0.893
     - -0.63 / -0.20
     - +0.05 / +0.10
     - 196
     - 411
   * - root out, second level out, feeds split, copies beside the driver below a gate, early leaves made smaller
     - 3.394
     - 0.902
     - -0.67 / -0.01
     - 0.00 / +0.10
     - 93
     - 394
   * - same, with a second root buffer for the gates
     - 3.242
     - 0.902
     - -0.71 / -0.05
     - -0.04 / +0.10
     - 145
     - 385
   * - same, with slow leaf parents (over 0.6 ns) split
     - 3.260
     - 0.908
     - -0.71 / -0.03
     - -0.04 / +0.10
     - 129
     - 393
   * - same, with a second root buffer and without the leaf sizes (trial stage)
     - 3.221
     - 0.858
     - -0.69 / -0.06
     - 0.00 / +0.10
     - 143
     - 307

Setup before repair in the first row was measured before detailed placement, the others after it. The trials from the third row on also rebuilt the ``ring_clk`` tree, which raised its skew at ss from 0.069 to 0.278 ns. The trial stage leaves that tree alone, and its ``clk`` figures did not change.

Before and after
----------------

The clock-tree columns ran the stage on a copy of run 8's ``3_place.odb`` at 3 threads, and the trial stage gave the same figures twice. The global-route columns are run 8's ``5_1_grt.odb`` and the trial's own global-route stage (``flow/grt.tcl`` with its last estimate also written as SPEF, 3 threads). All clock figures are ``scripts/clock_report.py --placed``, so they rest on placement estimates of the wires, on the global-route database as well. Setup and hold are each stage's own figures after its repair, the worst over ss and ff.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8, clock-tree stage
     - trial, clock-tree stage
     - run 8, global route
     - trial, global route
     - target
   * - ``clk`` mean insertion delay, ss / tt / ff (ns)
     - 3.688 / 2.131 / 1.470
     - 3.221 / 1.854 / 1.277
     - 3.717 / 2.146 / 1.480
     - 3.231 / 1.859 / 1.280
     - 2.4 / 1.35 / 0.9
   * - ``clk`` skew, ss / tt / ff (ns)
     - 0.676 / 0.436 / 0.318
     - 0.858 / 0.499 / 0.338
     - 0.663 / 0.429 / 0.313
     - 0.854 / 0.497 / 0.336
     - 0.40 / 0.23 / 0.15
   * - SRAM clock pins against the flops' mean at ss (ns)
     - -0.063
     - +0.086
     - -0.077
     - +0.086
     - 0.25 either way
   * - ``ring_clk`` skew at ss (ns)
     - 0.069
     - 0.069
     - 0.069
     - 0.069
     - 0.20
   * - worst ``clk`` pin slew at ss (ps)
     - 150
     - 148
     - 150
     - 148
     -
   * - setup / hold before repair (ns)
     - -0.68 / -0.04
     - -0.69 / -0.06
     -
     -
     -
   * - setup / hold after repair (ns)
     - +0.06 / +0.10
     - 0.00 / +0.10
     - +0.04 / -0.45
     - 0.00 / -0.01
     -
   * - hold buffers
     - 105
     - 143
     - 16
     - 1
     -
   * - global route: overflow, track usage, wire length, diodes
     -
     -
     - 0, 32.7%, 4,467,598 um, 5,735
     - 0, 33.3%, 4,538,971 um, 5,387
     -
   * - stage time
     - 264 s
     - 299 to 333 s
     - 29 min (more threads)
     - 51 min
     -

The trial cuts the mean insertion delay by 0.47 ns at ss and keeps it at global route. Skew grows by 0.18 ns at ss. Global route ends with setup met and hold 0.01 ns short on its estimates, where run 8's global route was 0.45 ns short of hold on the scan links into lane 0's delay-bank port registers. We could not measure the trial with global-route parasitics. The stage's estimated SPEF was written, but the first trial stage gave the new leaf-parent nets a name that held a space, so the SPEF could not be read. The name is fixed in the stage, and a second run of the fixed stage gave the same clock-tree figures, but global route was not run again.

What the tree needs
-------------------

The flops behind no gate now see the following stages at ss (placement estimates, mean with range):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - pins on the driven net
     - delay (ns)
   * - root buffer beside the pin
     - 1
     - 3
     - 0.69
   * - first branch
     - 2
     - 6 to 9
     - 0.92 (0.89 to 0.94)
   * - feeds of the leaf parents
     - 13
     - 4 to 7
     - 0.75 (0.62 to 0.89)
   * - leaf parents
     - 64
     - 7 to 8
     - 0.51 (0.39 to 0.79)
   * - leaves
     - 391
     - 2 to 21
     - 0.33 (0.24 to 0.46)

The register tree now has five stages from the pin. It still arrives at 3.20 ns on average, because the first two stages carry the long wires. The root drives about 1.6 mm of trunk to the two first branch buffers, and each of them drives a net across its half of the die. These buffers take 0.92 ns and the feeds 0.75 ns, against 0.40 ns for a ``clkbuf_16`` with 0.1 pF. Sinks in different halves share only the root buffer, so U is about 2.5 ns against the 1.7 ns that the budget allows.

The gated groups set a floor of their own. A gate's clock pin is reached at 1.5 to 2.3 ns through the gate root buffer, a ``clkbuf_16`` and the balance cells, and the gate and its tree take another 1.0 to 2.1 ns. The balance step can only delay a gate, so the gated flops line up with the free flops' mean and not below it.

We draw these conclusions for the next revision:

- 2.4 ns at ss leaves about 1.7 ns below the root buffer, so four stages of at most 0.45 ns each, or at most about 0.15 pF on every net. One ``clkbuf_16`` per net cannot meet that on the first two levels of a die 2.4 mm wide that is fed from its west edge. The first levels need more drive than one cell gives (several buffers sharing the trunk and first branch nets), which the stage's tools do not build.
- The clock gates must take their clock nearer the root, or their trees must lose a stage, before the mean can fall below about 3.1 ns.
- The skew now comes from the leaf parents (2.61 to 3.26 ns), early under the short feeds near the middle and late at the east end and below lane 3's update gate. Balancing at that level needs a step that can make late parents earlier. Smaller leaves under early parents were tried and did not help.

Not checked
-----------

- No detailed route, extraction, ECO stage or sign-off has run on the trial tree, so its routed skew and sign-off's port skew (0.490 ns of 0.5 ns on run 8) are not known.
- The ``tt`` and ``ff`` figures at global route rest on the same wire estimates as ``ss``.
- The SRAM pin figures rest on the typical-only SRAM view and are estimates.
- Smaller leaves for early sinks and a split of slow leaf parents were tried and left out, because neither lowered the skew.
- Revision B and its hold buffers were not built on the trial tree.
