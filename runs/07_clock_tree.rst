Clock tree redesign
===================

The ``clk`` tree of run 7 met its old targets, but those had been set just above its own figures. The specification's clock-tree section now derives the targets from the timing budget (0.40 ns of skew and 2.4 ns of mean insertion delay at ss), and this record follows the tree from the routed database of run 7 to a new clock-tree stage. The new stage has not yet been routed.

Cause
-----

We traced every ``clk`` sink of run 7's routed database back to the port at ss, with sign-off's extracted parasitics and the SDC's derates. The mean insertion delay of 4.50 ns splits as follows.

.. list-table::
   :header-rows: 1

   * - segment (ns)
     - flops behind no gate (2,945)
     - gated flops (2,617)
   * - port and wire to the root buffer
     - 0.04
     - 0.04
   * - root buffer beside the pin
     - 0.48
     - 0.48
   * - delay buffers of the tree builder (on the register tree, three between the pin and the middle)
     - 1.13
     - 0.19
   * - register tree below the middle, 6 levels
     - 2.29
     -
   * - tree of the 14 clock gates, 3 or 4 levels
     -
     - 1.56
   * - balance buffers at the gates
     -
     - 0.22
   * - clock gate
     -
     - 0.58
   * - tree below the gate, 2 or 3 levels
     -
     - 0.95
   * - leaf buffer
     - 0.41
     - 0.40
   * - wires between tree cells
     - 0.11
     - 0.14
   * - total
     - 4.47
     - 4.56

The tree builder treats the clock gates as macros. It built a tree of their own for the 14 gates (1.56 ns for 14 sinks) and then padded the register tree with a chain of three ``clkbuf_16`` delay buffers between the pin and the middle of the die to match it. Each gate drives its own tree from where the placer left it, 100 to 520 um from the middle of its flops. The gate cells took 0.37 to 0.96 ns, the most in the update groups of lanes 1 and 3, whose gates sat furthest away.

The skew of 0.83 ns has two parts. The free flops alone spread over 0.70 ns (4.21 to 4.91 ns), and the update groups of lanes 1, 2 and 3 arrive 0.35 to 0.51 ns after the free flops' mean. The balance step could only delay an early gate, so a late group stayed late. The worst setup path of sign-off runs inside one of these groups::

    Startpoint: lane[1].u_lane/update_sample[9]_reg
    Endpoint: lane[1].u_lane/cross_ii[18]_reg
      0.7795    0.8616    3.1935 ^ lane[1].u_lane/u_update_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                        0.3737   16.9025   clock reconvergence pessimism
                                  0.2850   slack (MET)

Fix
---

``flow/cts.tcl`` now builds the tree in these steps:

- Each clock gate moves to the middle of the flops that it clocks, and its clock pin leaves the root net until the trees are built. The tree builder then builds the register tree and each gated tree on their own (``-clk_nets``), with no macro tree for the gates and no delay chain.
- The tree builder moves the root buffer to the middle of the tree. It goes back beside the pin, so that it drives the trunk and the port's ``buf_4`` does not.
- Each gate gets a ``clkbuf_16`` from the tap on the trunk or the register tree that brings its flops nearest the free flops' mean without passing it. The delay below each gate is measured first with the gate on the root net.
- The balance step then adds ``clkbuf_2`` cells at early gates as before. Its threshold compared arrivals in ns with 0.1e-9, so it had stopped only once a group was no longer early at all. It now stops within 0.05 ns.

Every step finds its objects by query and by the flops' own positions, so it does not depend on run 7's placement.

Before and after
----------------

Both columns ran the clock-tree stage, timing repair included, on a copy of run 7's ``3_place.odb`` at 3 threads, and the committed stage gave the same figures twice. The figures are clock-tree-stage figures with placement parasitics, measured by ``scripts/clock_report.py --placed``. The routed figures will come from the next full run.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 7's stage)
     - after
     - target
   * - ``clk`` mean insertion delay, ss / tt / ff (ns)
     - 4.819 / 2.777 / 1.913
     - 3.685 / 2.127 / 1.468
     - 2.4 / 1.35 / 0.9
   * - ``clk`` skew, ss / tt / ff (ns)
     - 0.670 / 0.381 / 0.264
     - 0.538 / 0.357 / 0.268
     - 0.40 / 0.23 / 0.15
   * - SRAM clock pins against the flops' mean at ss (ns)
     - -0.078
     - -0.034
     - 0.25 either way
   * - ``ring_clk`` skew at ss (ns)
     - 0.079
     - 0.079
     - 0.20
   * - setup before repair, WNS at ss (ns) and failing endpoints
     - -0.854, 53
     - -0.734, 33
     -
   * - setup and hold slack after repair (ns)
     - +0.06 / +0.10
     - +0.06 / +0.10
     -
   * - hold buffers
     - 236
     - 182
     -
   * - stage time
     - 5.5 min
     - 6.0 min
     -

The new stage reported::

    cts: 21 stray flops moved to leaves
    cts: 211 leaves split, 224 leaf buffers moved to their pins
    cts: flops behind no gate at 3.45 ns
    cts: 39 buffers put ahead of early clock gates
    [INFO RSZ-0032] Inserted 182 hold buffers.
    worst slack max 0.06
    worst slack min 0.10

Insertion delay fell by 1.13 ns at ss and skew by 0.13 ns. Before repair every gated group lay within 0.11 ns of the free flops' mean. Both still miss the derived targets. At ss the root buffer and trunk take 0.69 ns, the register tree's root at the middle 0.66 ns, each of the four levels below it 0.38 to 0.51 ns and the leaf 0.3 to 0.4 ns. The leaf stage and the lowest branches (7 to 22 leaves a branch) spread the free flops over 0.47 ns before repair. The gates' own buffers hang on the trunk (ten) and on the register tree's root (four) and load both, which adds about 0.2 ns to every sink (3.45 ns before they are placed, 3.69 ns after repair). The uncommon insertion delay is therefore about 3.0 ns against the 1.7 ns that the budget allows, so a path between distant branches can cost about 0.84 ns of the 0.57 ns that run 7's worst path leaves at ss.

Trials of other settings on the same placement, measured before repair, are listed below. Only the last did better on both figures, and by little, but it could not be repaired.

.. list-table::
   :header-rows: 1

   * - trial
     - mean insertion delay at ss (ns)
     - skew at ss (ns)
   * - run 7's stage, before repair
     - 4.813
     - 0.646
   * - clusters of 30 within 100 um, with ``-balance_levels``
     - 5.143
     - 0.650
   * - clusters of 30 within 100 um, gates at their flops' middle
     - 4.608
     - 0.656
   * - this stage, before repair
     - 3.656
     - 0.472
   * - same, with the register tree's root at the middle removed
     - 3.293
     - 0.573
   * - same, with the root removed and no leaf splits
     - 3.260
     - 0.572
   * - same, with the root removed and clusters within 40 um
     - 3.412
     - 0.533
   * - same, with branches split to at most eight leaves
     - 3.655
     - 0.644
   * - same, with light leaves merged and busy branches split
     - 3.552
     - 0.470

The last trial deleted the merged leaf buffers, and ``repair_design`` then stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``, so it is not in the stage.

Not checked
-----------

- No global or detailed route, extraction or sign-off has run on the new tree.
- ``make checks-clock`` on run 7's routed database now fails against the derived targets (``runs/clock_tree.rst``).
- The next placement puts each SRAM's port registers beside the macro pins and buffers the control nets, which changes the leaves and the gates' positions.

Routed tree of run 8
--------------------

Run 8 built this stage on its own placement (SRAM port registers beside the macro pins) and routed it. The routed tree misses the targets by more than the stage's figures did: skew 1.074 ns and mean insertion 3.44 ns at ss (``runs/clock_tree.rst``). ``scripts/clock_sinks.py`` traced each ``clk`` sink of run 8's final database back to the port at ss, with sign-off's extracted parasitics and the SDC's derates, and grouped the sinks by their leaf buffer (5,599 sinks on 856 leaves).

.. list-table::
   :header-rows: 1

   * - segment at ss
     - arrival or delay (ns)
   * - root buffer beside the west pin (output)
     - 0.54
   * - trunk to the register tree's root in the middle (output)
     - 1.20
   * - leaves' parents, four levels below the root, earliest to latest
     - 2.63 to 3.53
   * - leaf stage (parent output to leaf output), 144 leaves near 0.3, 430 near 0.4, 11 at 0.85 or more
     - 0.27 to 1.06
   * - flops, earliest to latest
     - 2.99 to 4.07

Two causes make most of the spread:

- The latest flops are SRAM port registers along a macro edge, for example lane 2's ``tap_write_data`` registers at y = 1,640 um (4.07 ns). The stage split their leaves and moved the new leaf buffers to the registers, but the buffers stay on their old parent net. ``clkbuf_5_10_0_clk_root7539`` at (609, 1373) then drives 15 loads, some of them leaves 400 to 520 um away, and the leaf stage behind that net takes 1.0 to 1.06 ns against 0.3 to 0.4 ns elsewhere.
- The parents of the leaves arrive over 0.9 ns. The gated trees end early (lane 1's MAC-gate tree at 2.63 ns, its flops at 2.99 ns), the register tree's branches end between 2.8 and 3.5 ns, and the ECO stage's clock repeater (``clock_repeater8697``, for a leaf net over the slew limit) puts one branch at 3.53 ns.

A tree that meets the targets needs each split leaf to get a parent of its own near it, the gated and free branches balanced at the leaves' parents rather than at the gates, and no repeater added after the tree. These are not in this release: revision B freezes the tree of revision A, and the release was built with the tree as above. The clock-tree class stays open.
