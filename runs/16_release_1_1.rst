Release 1.1: the rebuilt clk tree (run 10)
==========================================

Run 10 is one ``make -j3 signoff THREADS=8`` in a clean clone of 7fa337f, with an empty build folder of its own and nothing fast-forwarded into it while it ran. It built revision A from synthesis to GDS and views with the rebuilt ``clk`` tree, ran every own check with its spoiled inputs and the whole sign-off of A, then built revision B on A's routed database with B's ECO script unchanged in method, its views and own checks, and the whole sign-off of B. Both sign-off runs wrote their figures with ``--record`` (``runs/signoff.csv``). The RTL (fd6e74f), the outline, macros, pins, power grid and placement flow are those of release 1.0; synthesis and placement reproduced run 9's databases.

Both sign-off runs ended SIGNOFF PASS (``jeddah_eq`` 28 checks passed, ``jeddah_eq_b`` 29). ``make signoff`` ended at 15:40, after 4 h 11 min, with an error from one own check only, the clock-tree check: the rebuilt tree misses its skew and insertion targets, by the amounts below, and the own row ``own:clock_tree`` in ``signoff/pending`` holds them. A's ECO stage added no clock cell.

Changes since run 9
-------------------

The plan is the clock-tree section of the specification; its review findings are R15 to R20 in ``doc/design_review.rst``.

- Clock wire model. The clock-tree stage estimates clock wires at 0.232 ohm and 0.173 fF a micron (``set_wire_rc -clock``), the average of run 9's extracted clock wires, instead of the platform's met3 figures (0.215 fF a micron). See the correlation below.
- Leaf sizes. Each leaf is the smallest of ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` that drives its estimated load (845 leaves made smaller).
- Parents beside their leaves. The leaves of each parent are grouped by the band between the macro rows and halved while a group has more than 16 leaves or spans more than 600 um; every group but the nearest gets a copy of its parent beside it, fed from the same net (54 copies). This covers the gated trees too.
- Balance at the leaves' parents, not at the gates. The old step that put buffers ahead of early clock gates is gone. Every parent more than 0.1 ns early on a target gets a delay cell at its input or becomes a ``clkbuf_8`` (``flow/clock_balance.tcl``). The target is 0.15 ns below the latest parent, lowered so that the mean insertion delay at ss stays at or under 3.38 ns at the clock-tree stage.
- Global-route stage. Every net of a leaves' parent or a leaf whose loads pass 0.5 ns of transition at ss on the global routes gets a ``clkbuf_16`` at the middle of those loads, ahead of timing repair (two nets in run 10).
- Skew stage (``flow/skew.tcl``, ``make skew``), new, between detailed routing and A's ECO stage. It extracts the routed database at ss, measures the tree, repeats any clock net over 0.85 ns and pads the early parents while the tree skew exceeds 0.36 ns, in at most two rounds, with the mean insertion capped at 3.40 ns. A's ECO stage now starts from its result, ``5_skew.odb``.
- ``make checks-eco-clock`` (``checks/eco_clock.py``, part of ``make checks``) fails if A's ECO stage adds or resizes a clock cell or moves a clock load to a new driver. It rejects its spoiled database (``tests/cases/eco_clock_faults``).
- ``scripts/clock_report.py`` reports the tree skew and the link skew at every corner and the spread of the leaves' parents; the ff target is judged on the link skew, as the specification derives it.

Stage times
-----------

Times are from the run's log and file dates; the machine ran other jobs beside the run until about 14:10: a rebuild of run 9's stages at four threads until 13:33, a trial of the same stages of 7fa337f at eight threads until 13:19, and a CI run of 7fa337f from 13:43 to 14:10. The stages up to the ECO stage therefore took longer than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - minutes
   * - synthesis, floorplan, power grid
     - 11:29
     - 3
   * - global placement
     - 11:32
     - 19
   * - placement
     - 11:51
     - 3
   * - clock tree
     - 11:54
     - 5
   * - global route (with the two clock repeaters)
     - 11:59
     - 33
   * - detailed route
     - 12:32
     - 58
   * - skew stage (extraction and one measuring round)
     - 13:31
     - 2
   * - ECO stage (extraction and repair)
     - 13:33
     - 20
   * - finish and GDS
     - 13:53
     - 1
   * - views of A, own checks of A, sign-off of A
     - 13:55
     - 62
   * - revision B, round 1
     - 13:56
     - 34
   * - revision B, extraction and round 2
     - 14:30
     - 13
   * - revision B, finish, views, own checks, sign-off
     - 14:43
     - 58

Correlation of the clock-tree stage with the routed tree
--------------------------------------------------------

``scripts/clock_correlation.py`` matches every ``clk`` sink of the clock-tree stage's database (placement estimate) with the same sink in the routed and extracted database at ss, and splits each sink's arrival into the stages of its path by tree level. Run 9's databases were rebuilt for this from cd9c51d (the content of run 9's stages) on this machine, with its placement copied from run 10's, which is equal to run 9's; ``make checks-clock`` on the rebuilt ``5_2_eco.odb`` gave run 9's figures to the picosecond (1.050 / 0.630 / 0.434 ns of skew, 3.443 / 1.939 / 1.287 ns of insertion). Its routed side is ``5_2_eco.odb`` extracted at ss, so that the ECO stage's repeaters are in it. Run 10's routed side is ``5_skew.odb`` with the skew stage's own SPEF file, and its tree side is estimated with the clock wire model that the clock-tree stage now uses. The full reports are ``runs/16_correlation_run9.rst`` and ``runs/16_correlation_run10.rst`` (their first line names the machine's copies of the databases that the script read); the per-sink tables (every sink's arrival at both stages, its group, leaf and the distance from its leaf's parent) are ``runs/16_correlation_run9_sinks.csv.gz`` and ``runs/16_correlation_run10_sinks.csv.gz``, written by the same script (gzip). The script fails when a sink of one database has no match in the other; it did so on run 10's trial databases until it learnt the global-route stage's repeater names.

.. list-table:: ``clk`` sinks at ss, clock-tree stage against routed and extracted
   :header-rows: 1

   * - tree
     - stage
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
   * - run 9
     - clock-tree stage, platform wire model
     - 3.301
     - 3.688
     - 3.977
     - 0.676
   * - run 9
     - routed and extracted, after the ECO stage
     - 2.991
     - 3.443
     - 4.041
     - 1.050
   * - run 10
     - clock-tree stage, calibrated wire model
     - 2.977
     - 3.352
     - 3.769
     - 0.793
   * - run 10
     - routed and extracted, after the skew stage
     - 2.946
     - 3.389
     - 3.894
     - 0.947

Where run 9's 0.374 ns between the two skews arose, by the stage change of the 56 latest and the 56 earliest sinks (``latest less earliest`` in the reports):

- Wire model: the whole tree ran 0.245 ns faster routed than estimated (mean 3.688 to 3.443 ns). The root buffer and the first trunk level alone lost 0.076 and 0.075 ns each, since the platform's met3 capacitance (0.215 fF/um) lies above the extracted average of the clock wires (0.173 fF/um over met1 to met4, coupling included). The early end, which lies behind the clock gates and shares less of the upper tree, gained most of this: the earliest sinks moved 0.310 ns earlier.
- Repeaters after the tree: the two clock repeaters of run 9's ECO stage sit on two leaf parents' nets (``clkbuf_5_5_0`` and ``clkbuf_5_10_0``). Their 96 sinks moved 0.177 ns later on average, and their parent stage grew by 0.454 ns; these are the latest sinks (4.041 ns). Without them the routed skew would have been 0.864 ns.
- Detours and layers: leaf-parent nets routed at 1.03 times their estimate overall, but the two repeated nets crossed a macro row: with their repeaters' nets they ran 1.99 and 1.55 mm against 1.21 and 1.19 mm estimated, 40 to 44% of it on met1 and met2. Leaf nets routed at 1.30 times their estimate, 95% on met1 and met2; the trunk and branch nets ran 90% or more on met3 and met4 as assumed.
- Leaf splits: sinks under split leaves moved like the rest (mean change -0.247 ns against -0.277 ns for other flops), so the splits themselves did not add skew.

In run 10 the calibrated estimate predicts the mean within 0.037 ns (3.352 to 3.389 ns) and the ends within 0.125 ns (latest +0.125 ns, earliest -0.031 ns), against -0.245 ns and +0.064 / -0.310 ns for run 9. The 0.154 ns by which the routed skew exceeds the tree stage's comes from the leaf parents (+0.072 ns between the ends), the leaves (+0.033 ns), the fourth trunk level (+0.037 ns) and the early end behind the gates running faster (about 0.07 ns). No parent net crosses a macro row now, and the two repeaters of the global-route stage put their 150 sinks 0.308 ns later than estimated, in the middle of the spread (3.486 to 3.609 ns), not at its end.

The item that the correlation does not fix is the tree's own spread at the clock-tree stage, 0.793 ns. The latest sinks sit under the register tree's fourth trunk level and its heaviest leaves' parents (``clkbuf_3_2_0`` and ``clkbuf_5_9_0``, stages of 0.69 to 0.73 ns each at ss on edges of 0.6 ns), while the earliest lie behind the clock gates. Padding every early parent up to 0.15 ns below the latest would raise the mean insertion delay above run 9's 3.44 ns, which this release may not pass, so the balance stopped at a target of 3.257 ns at the clock-tree stage.

Clock tree, run 9 against run 10
--------------------------------

``make checks-clock`` on each revision A's ``6_final.odb`` (``runs/clock_tree.rst`` for run 10; run 9's figures from the same script on its rebuilt database, which matched the run 9 record). Port skew is sign-off's ``clocks`` item ``port_skew/func/ss_100C_1v60/clk``. The ECO stage's clock cells are ``make checks-eco-clock``, run on run 9's rebuilt ``5_route.odb`` and ``5_2_eco.odb`` for the before column.

.. list-table::
   :header-rows: 1

   * - figure (``clk``)
     - target
     - run 9 (release 1.0)
     - run 10 (release 1.1)
   * - tree skew at ss / tt / ff (ns)
     - 0.40 / 0.23 / -
     - 1.050 / 0.630 / 0.434
     - 0.947 / 0.561 / 0.370
   * - link skew at ss / tt / ff (ns)
     - - / - / 0.15
     - 0.707 / 0.404 / 0.286
     - 0.758 / 0.472 / 0.312
   * - mean insertion delay at ss / tt / ff (ns)
     - 2.4 / 1.35 / 0.9, and not above run 9's 3.44 at ss
     - 3.443 / 1.939 / 1.287
     - 3.390 / 1.902 / 1.256
   * - earliest to latest sink at ss (ns)
     - -
     - 2.991 to 4.041
     - 2.948 to 3.895
   * - SRAM clock pins against the flops' mean at ss / tt / ff (ns)
     - 0.25
     - -0.044 / -0.006 / +0.000
     - +0.107 / +0.077 / +0.055
   * - leaves' parents, spread of their output arrival at ss / tt / ff (ns)
     - -
     - 0.995 / 0.601 / 0.406 (68 parents)
     - 0.845 / 0.526 / 0.346 (121 parents)
   * - sign-off port skew at ss (ns), against 0.5; the specification keeps 0.10 of it for revision B
     - 0.40 or less
     - 0.488
     - 0.417
   * - clock cells added by A's ECO stage
     - none
     - 2 (``clock_repeater8697``, ``clock_repeater8698``; 24 loads moved)
     - 0 (``make checks-eco-clock`` passes)
   * - clock nets over 0.85 ns at ss before A's ECO stage
     - none
     - 2 (worst 1.930 ns at ``clkbuf_leaf_352_clk_root7539/A``)
     - 0
   * - clock-tree stage estimate against routed, mean and skew (ns)
     - -
     - 3.688 to 3.443, 0.676 to 1.050
     - 3.352 to 3.389, 0.793 to 0.947
   * - worst clock-pin slew at ss (ps)
     - -
     - 149
     - 187
   * - ``ring_clk`` tree skew at ss / tt / ff (ns)
     - 0.20
     - 0.082 / 0.053 / 0.039
     - 0.079 / 0.049 / 0.036

The tree skew at ss came down by 0.103 ns, the port skew by 0.071 ns and the mean insertion delay by 0.053 ns, and A's ECO stage added no clock cell. Every skew target is still missed: at ss by 0.547 ns, at tt by 0.331 ns and at ff (link skew) by 0.162 ns. The link skew at ff rose by 0.026 ns: its worst link, ``lane[1].u_lane/update_error[4]_reg`` to the SCD pin of ``lane[1].u_lane/cross_qi[12]_reg``, joins a flop of the register tree to one behind lane 1's update gate, on two different parents (R16). The port skew misses the 0.40 ns that this release aimed at by 17 ps; its latest port register is ``lane[2].u_lane/update_error[3]_reg`` at 3.647 ns against the mean of 3.23 ns, under the register tree's late end.

The skew stage measured 0.947 ns on the routed database (the same figure as ``make checks-clock`` on the final database), with parents from 2.959 to 3.855 ns and a mean insertion of 3.389 ns. Its target for the early parents came out at 3.145 ns: above that, padding would have taken the mean over its cap of 3.40 ns. The earliest parents needed 0.19 ns or less to reach that target, less than the shortest delay cell that the balance may use (``clkbuf_2``, 0.28 ns at ss), and none of them could reach it as a ``clkbuf_8``, so the stage changed nothing and ended after its first measurement. Revision B freezes this tree.

Sign-off
--------

Revision A: ``signoff run signoff/jeddah_eq.toml -j 4 --record`` ended::

    SIGNOFF PASS jeddah_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Revision B: ``signoff run signoff/jeddah_eq_b.toml -j 4 --record`` ended::

    SIGNOFF PASS jeddah_eq_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable in either run: the clone lay outside the workspace that holds the locked copy, so the check found nothing to compare. Run 9's clone lay inside it, where ``lock`` passed. ``signoff run --only lock`` in the main checkout, whose locked files 7fa337f did not change, passed afterwards for both configurations (2 of 2 and 1 of 1 items). The own row ``own:clock_tree`` in ``signoff/pending`` names no check of sign-off, so neither run read it as a miss.

.. list-table::
   :header-rows: 1

   * - figure
     - A, run 9
     - A, run 10
     - B, run 9
     - B, run 10
   * - setup WNS at ss, func / shift (ns)
     - +0.460 / +3.849
     - +0.475 / +3.914
     - +0.624 / +3.790
     - +0.530 / +3.865
   * - hold at ff, both modes (ns), with 40 ps (A) / 60 ps (B)
     - +0.066
     - +0.034
     - +0.045
     - +0.024
   * - worst slew at ss (ns), against 1.5 (A) / 1.0 (B)
     - 0.40
     - 0.37
     - 0.40
     - 0.37
   * - port skew of ``clk`` at ss (ns), against 0.5
     - 0.488
     - 0.417
     - 0.480
     - 0.420
   * - placed cells / cell area (um2)
     - 83,820 / 601,169
     - 83,956 / 592,967
     - 83,972 / 604,707
     - 84,095 / 596,491
   * - power on the workload (mW)
     - 144.1
     - 138.8
     - 144.3
     - 139.0
   * - IR drop VPWR / VGND (%)
     - 0.096 / 0.107
     - 0.096 / 0.107
     - 0.096 / 0.107
     - 0.096 / 0.107
   * - DRC, LVS, antenna
     - 0, 10 of 10, 0 nets
     - 0, 10 of 10, 0 nets
     - 0, 10 of 10, 0 nets
     - 0, 10 of 10, 0 nets
   * - bench (s)
     - 30.2
     - 28.5
     - 31.0
     - 29.0

The own checks of A (``runs/checks.txt``) pass and reject their spoiled inputs, except the clock-tree check, which fails on the targets above (``runs/clock_tree.rst``) and still rejects its spoiled input. ``make checks-eco-clock`` passes (0 clock cells added, 0 resized, 0 loads moved) and rejects its spoiled database. The floorplan and scan-chain check passes 82 of 82 on ``3_place.odb`` (the same database hash as run 9's) and rejects its five spoiled databases; every scan chain flushes; the reset, loop and handshake checks pass; hold cells are 0.59% of the cell area (342 cells, run 9: 0.22%, 130 cells). The views pass their check (43 items) and reject their five spoiled copies, and the diode, SRAM-pin and control-net reports pass and reject their spoiled inputs.

Revision B's own check passes: 139 cells added and 516 resized, 655 of A's 83,956 cells (0.78% against at most 4%), hold cells 344 (0.59% of the cell area against under 8%), 343 cells of A moved only to legalize, the largest by 13.61 um, and the power grid (90,256 special shapes) and clock tree (1,089 clock nets, 8,114 pins) as in A. It rejects its spoiled databases, and B's views pass their check (43 items). Both of B's rounds started once; round 2 changed 29 cells.

Sign-off's power fell from 144.1 to 138.8 mW on the workload, 15.5 mW of it in the clock network; the fall was not split by cause.

Worst paths
-----------

``scripts/path_excerpt.py`` picks the path with the least slack from sign-off's full-clock-path reports (``build/signoff/<design>/timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``) and prints its clock arrival at the launching and capturing register's clock pin, each counted from its own edge, and the clock cells on both sides. The reports hold the worst paths of each path group; max and min delay paths without clocks are left out of the pick and named on the last line. Release 1.0's record has no such excerpts, so the run 9 figures beside them are the clock-table figures above. The script fails on a report with no clocked path or with a path that it cannot read; it was seen to fail on a file without paths, and on setup reports before it learnt the max-delay and port paths, which it now names.

Revision A, setup at ss, func (the worst path of the run)::

    max path, group clk, slack +0.475 ns (15 paths read)
      from lane[1].u_lane/update_error[5]_reg, clock at its pin 3.647 ns after its edge
      to   lane[1].u_lane/cross_ii[19]_reg, clock at its pin 2.865 ns after its edge
      capture less launch -0.781 ns, data arrival 14.243 ns
      launch clock path: clk_root_buffer7540 (clkbuf_16) > clkbuf_0_clk_root7539 (clkbuf_16) > clkbuf_1_1_0_clk_root7539 (clkbuf_16) > clkbuf_2_2_0_clk_root7539 (clkbuf_16) > clkbuf_3_5_0_clk_root7539 (clkbuf_16) > clkbuf_5_20_0_clk_root7539 (clkbuf_16) > clkbuf_leaf_311_clk_root7539 (clkbuf_8)
      capture clock path: clk_root_buffer7540 (clkbuf_16) > gate_clock_buffer_3 (clkbuf_16) > lane[1].u_lane/u_update_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[1].u_lane/update_clock (clkbuf_16) > clock_parent_14 (clkbuf_8) > clkbuf_4_3__f_lane[1].u_lane/update_clock_split_93_split_204 (clkbuf_4)
      (5 max or min delay paths without clocks left out, the least slack +10.862 ns from u_ring/frame_op[1]_reg to u_ring/command_write_reg)

Revision A, setup at ss, shift: the worst path overall is a ``ring_clk`` input-port path; the worst of group ``clk`` is the second excerpt::

    max path, group ring_clk, slack +3.914 ns (10 paths read)
      from ring_load, a port (the SDC's port delay)
      to   u_ring/frame_data[30]_reg, clock at its pin 1.356 ns after its edge
      data arrival 46.563 ns
      capture clock path: ring_clk_root_buffer7541 (clkbuf_16) > clkbuf_0_ring_clk_root7540 (clkbuf_16) > clkbuf_3_1__f_ring_clk_root7540_split_189 (clkbuf_8)
      (5 max or min delay paths without clocks left out, the least slack +6.665 ns from rst_n to ANTENNA_2416/DIODE)

    max path, group clk, slack +23.172 ns (5 paths read)
      from lane[1].u_lane/u_delay_bank/u_macro, clock at its pin 3.384 ns after its edge
      to   lane[1].u_lane/update_sample[16]_reg, clock at its pin 2.721 ns after its edge
      capture less launch -0.663 ns, data arrival 28.798 ns
      launch clock path: clk_root_buffer7540 (clkbuf_16) > clkbuf_0_clk_root7539 (clkbuf_16) > clkbuf_1_1_0_clk_root7539 (clkbuf_16) > clkbuf_2_2_0_clk_root7539 (clkbuf_16) > clkbuf_3_5_0_clk_root7539 (clkbuf_16) > clock_parent_33 (clkbuf_16) > sram_clock_buffer_4 (clkbuf_16)
      capture clock path: clk_root_buffer7540 (clkbuf_16) > gate_clock_buffer_3 (clkbuf_16) > lane[1].u_lane/u_update_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[1].u_lane/update_clock (clkbuf_16) > clock_parent_11 (clkbuf_8) > clkbuf_4_14__f_lane[1].u_lane/update_clock (clkbuf_8)
      (5 max or min delay paths without clocks left out, the least slack +6.665 ns from rst_n to ANTENNA_2416/DIODE)

Revision A, hold at ff, func and shift (the same path)::

    min path, group clk, slack +0.034 ns (15 paths read)
      from lane[3].u_lane/accumulator_i_low[7]_reg, clock at its pin 1.010 ns after its edge
      to   u_combiner/held_i[109]_reg, clock at its pin 1.378 ns after its edge
      capture less launch +0.368 ns, data arrival 1.347 ns
      launch clock path: clk_root_buffer7540 (clkbuf_16) > gate_clock_buffer_6 (clkbuf_16) > lane[3].u_lane/u_mac_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[3].u_lane/mac_clock (clkbuf_16) > clock_balance7559 (clkbuf_2) > clock_parent_21 (clkbuf_8) > clkbuf_leaf_3_lane[3].u_lane/mac_clock_split_135 (clkbuf_8)
      capture clock path: clk_root_buffer7540 (clkbuf_16) > clkbuf_0_clk_root7539 (clkbuf_16) > clkbuf_1_1_0_clk_root7539 (clkbuf_16) > clkbuf_2_3_0_clk_root7539 (clkbuf_16) > clkbuf_3_6_0_clk_root7539 (clkbuf_16) > clkbuf_5_26_0_clk_root7539 (clkbuf_16) > clkbuf_leaf_261_clk_root7539 (clkbuf_8)

Revision B, setup at ss, func::

    max path, group clk, slack +0.530 ns (15 paths read)
      from lane[1].u_lane/update_error[7]_reg, clock at its pin 3.735 ns after its edge
      to   lane[1].u_lane/cross_ii[19]_reg, clock at its pin 2.861 ns after its edge
      capture less launch -0.874 ns, data arrival 14.183 ns
      launch clock path: clk_root_buffer7540 (clkbuf_16) > clkbuf_0_clk_root7539 (clkbuf_16) > clkbuf_1_1_0_clk_root7539 (clkbuf_16) > clkbuf_2_2_0_clk_root7539 (clkbuf_16) > clkbuf_3_5_0_clk_root7539 (clkbuf_16) > clock_parent_34 (clkbuf_16) > clkbuf_leaf_312_clk_root7539_split_31 (clkbuf_4)
      capture clock path: clk_root_buffer7540 (clkbuf_16) > gate_clock_buffer_3 (clkbuf_16) > lane[1].u_lane/u_update_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[1].u_lane/update_clock (clkbuf_16) > clock_parent_14 (clkbuf_8) > clkbuf_4_3__f_lane[1].u_lane/update_clock_split_93_split_204 (clkbuf_4)
      (5 max or min delay paths without clocks left out, the least slack +10.859 ns from u_ring/frame_op[1]_reg to u_ring/command_write_reg)

Revision B, setup at ss, shift, worst overall and worst of group ``clk``::

    max path, group ring_clk, slack +3.865 ns (10 paths read)
      from ring_load, a port (the SDC's port delay)
      to   u_ring/frame_data[30]_reg, clock at its pin 1.361 ns after its edge
      data arrival 46.618 ns
      capture clock path: ring_clk_root_buffer7541 (clkbuf_16) > clkbuf_0_ring_clk_root7540 (clkbuf_16) > clkbuf_3_1__f_ring_clk_root7540_split_189 (clkbuf_8)
      (5 max or min delay paths without clocks left out, the least slack +6.646 ns from rst_n to ANTENNA_2416/DIODE)

    max path, group clk, slack +23.172 ns (5 paths read)
      from lane[1].u_lane/u_delay_bank/u_macro, clock at its pin 3.384 ns after its edge
      to   lane[1].u_lane/update_sample[16]_reg, clock at its pin 2.721 ns after its edge
      capture less launch -0.662 ns, data arrival 28.797 ns
      launch clock path: clk_root_buffer7540 (clkbuf_16) > clkbuf_0_clk_root7539 (clkbuf_16) > clkbuf_1_1_0_clk_root7539 (clkbuf_16) > clkbuf_2_2_0_clk_root7539 (clkbuf_16) > clkbuf_3_5_0_clk_root7539 (clkbuf_16) > clock_parent_33 (clkbuf_16) > sram_clock_buffer_4 (clkbuf_16)
      capture clock path: clk_root_buffer7540 (clkbuf_16) > gate_clock_buffer_3 (clkbuf_16) > lane[1].u_lane/u_update_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[1].u_lane/update_clock (clkbuf_16) > clock_parent_11 (clkbuf_8) > clkbuf_4_14__f_lane[1].u_lane/update_clock (clkbuf_8)
      (5 max or min delay paths without clocks left out, the least slack +6.646 ns from rst_n to ANTENNA_2416/DIODE)

Revision B, hold at ff, func and shift (the same path)::

    min path, group clk, slack +0.024 ns (15 paths read)
      from lane[3].u_lane/accumulator_i_low[1]_reg, clock at its pin 1.011 ns after its edge
      to   u_combiner/held_i[103]_reg, clock at its pin 1.377 ns after its edge
      capture less launch +0.367 ns, data arrival 1.358 ns
      launch clock path: clk_root_buffer7540 (clkbuf_16) > gate_clock_buffer_6 (clkbuf_16) > lane[3].u_lane/u_mac_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[3].u_lane/mac_clock (clkbuf_16) > clock_balance7559 (clkbuf_2) > clock_parent_21 (clkbuf_8) > clkbuf_leaf_0_lane[3].u_lane/mac_clock (clkbuf_8)
      capture clock path: clk_root_buffer7540 (clkbuf_16) > clkbuf_0_clk_root7539 (clkbuf_16) > clkbuf_1_1_0_clk_root7539 (clkbuf_16) > clkbuf_2_3_0_clk_root7539 (clkbuf_16) > clkbuf_3_6_0_clk_root7539 (clkbuf_16) > clkbuf_5_26_0_clk_root7539 (clkbuf_16) > clkbuf_leaf_261_clk_root7539 (clkbuf_8)

What the tree costs here: the worst setup path of each revision launches from the register tree's late end (3.65 ns in A, 3.74 ns in B) and captures behind lane 1's update gate (2.87 ns), so the tree takes 0.78 ns (A) and 0.87 ns (B) of the period from it, against a setup slack of +0.475 and +0.530 ns. The worst hold path runs the other way, from behind lane 3's MAC gate (1.01 ns at ff) to a register-tree flop clocked 0.37 ns later, and holds +0.034 ns (A, 40 ps uncertainty) and +0.024 ns (B, 60 ps).

What is open
------------

- The ``clk`` tree misses every skew and insertion target (above and in ``signoff/pending``), and the project holds revision A as not signed off while both sign-off runs pass.
- The port skew of ``clk`` at ss, 0.417 ns, is 17 ps above the 0.40 ns aimed at.
- The skew stage pads only by whole cells, the shortest 0.28 ns at ss, so it cannot close gaps of 0.1 to 0.28 ns where a parent cannot become a ``clkbuf_8``; in run 10 it changed nothing. It was exercised end to end only in this run and in the trial beside it, and its padding path (insertion, incremental routing, a second extraction) ran only on a copy of the clock-tree database, without routing, before the release.
- The specification's clock-tree section was reviewed (R15 to R20) before two later changes, the cap on the insertion delay and the global-route stage's repeaters in place of a balance there; those changes were not reviewed again.
- Revision B's own timing report lists one hold endpoint at -0.022 ns at the fast corner (``u_sequencer/bit_pointer[1]_reg/SCD``) that sign-off's hold check does not show; the cause was not looked into.
- Two global routes of the same clock-tree database at eight threads (this run and the trial) wrote different databases; their routed skews differ by 6 ps.
- Hold cells rose from 130 to 342 in A; the cause was not looked into.
