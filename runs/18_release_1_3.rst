Release 1.3: the skew stage and the clk tree (run 12)
======================================================

Run 12 is one ``make -j3 signoff THREADS=8`` in a clean clone of acd55ff with an empty build folder of its own and nothing merged into it while it ran (09:11 to 11:44 on 2026-12-22). An earlier start of the same commit at 06:57 was ended by a change of machine during global route and counts for nothing. Beside the run, the machine rebuilt run 11's revision A from cc6a9b3 to ``6_final.odb`` at eight threads in a separate clone and build folder (09:11 to 10:23), so that the new own check could be run on run 11's database.

Changes (7144b86 to acd55ff)
----------------------------

- Skew stage (``flow/skew.tcl``, ``flow/route.mk``): each round writes its figures; the next round judges it against its input and rejects it if the tree skew rose or the flow's ss setup slack fell, keeping the input. The clock-net slew step takes nets from a trace of the clock trees below ``clk`` and ``ring_clk`` (``flow/clock_balance.tcl``), not from the driver's cell name. Insertion cap 3.37 ns.
- ECO stage (``flow/eco.tcl``) and the clock-tree stage's loops (``flow/cts.tcl``): clock nets from the same trace.
- Clock tree: nets of the leaves' parents that span over 600 um or feed over 16 parents are halved until no group does; each further group gets a copy of the driver beside the driver.
- Global route (``flow/grt.tcl``): up to two more repair and route passes while slew, capacitance or setup misses remain.
- Own check ``checks/skew_stage.py`` (``make checks-skew``), with two spoiled inputs in ``checks/faults.py``.

Sign-off
--------

::

    SIGNOFF PASS jeddah_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jeddah_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

Recorded figures (``runs/signoff.csv``): A setup at ss +0.384 ns, hold +0.084 ns, cell area 588,410 um2, power 139.3 mW; B setup +0.416 ns, hold +0.047 ns, cell area 591,620 um2, power 139.5 mW.

Rebuild and sign-off detail
---------------------------

Run 12's sign-off reports and databases were lost with a change of machine after its records were committed. To take the layout picture and the figures that the records do not hold, acd55ff was built again the same way: one ``make -j3 signoff THREADS=8`` in a clean clone with an empty build folder of its own and nothing else running (2026-12-22, 19:08 to 21:36). Its ``3_place.odb`` (9f0c59a7), ``5_skew.odb`` (1f27bbbb) and ``6_final.odb`` (73cad230) have the content digests that run 12 recorded in ``runs/checks.txt``, and the ``runs/signoff.csv``, ``runs/checks.txt`` and ``runs/clock_tree.rst`` that it wrote equal run 12's byte for byte, so its reports are taken as run 12's. Its stage times: synthesis to placement 12 minutes, clock tree 2, global route 51 (19:22 to 20:13), detailed route 19, skew stage 5, ECO stage 6, revision B's two rounds 10 and 8, and both sign-off runs to 21:36. Both sign-off runs ended as run 12's did::

    SIGNOFF PASS jeddah_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jeddah_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A, run 11
     - A, run 12
     - B, run 11
     - B, run 12
   * - setup WNS at ss, func / shift (ns)
     - +0.072 / +4.051
     - +0.384 / +4.032
     - +0.125 / +3.947
     - +0.416 / +4.266
   * - hold at ff, both modes (ns), with 40 ps (A) / 60 ps (B)
     - +0.056
     - +0.084
     - +0.034
     - +0.047
   * - worst slew at ss (ns), against 1.5 (A) / 1.0 (B)
     - 0.39
     - 0.39
     - 0.39
     - 0.39
   * - port skew of ``clk`` at ss / tt / ff (ns), against 0.5
     - 0.416 / - / -
     - 0.286 / 0.145 / 0.085
     - 0.412 / - / -
     - 0.286 / 0.144 / 0.085
   * - placed cells / cell area (um2)
     - 83,748 / 589,597
     - 83,698 / 588,407
     - 83,876 / 593,110
     - 83,806 / 591,617
   * - power on the workload (mW), of it the SRAMs
     - 138.5, 72.5
     - 139.3, 72.5
     - 138.8
     - 139.5, 72.5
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
   * - coverage lines / branches, mutants all / control
     - 99.8% / 99.5%, 29 of 30 / 18 of 20
     - 99.8% / 99.5%, 29 of 30 / 18 of 20
     - same RTL as A
     - same RTL as A

Run 11's port skew was read at ss only. The bench's simulation took 13.2 s in A's sign-off of the rebuild (21.2 s in run 11 on another machine); run 12's own figure was lost with its reports. The surviving mutants are the same three (22, 90 and 101). Setup at ss rose by 0.31 ns in A and 0.29 ns in B against run 11, where the skew stage's trunk repeater had delayed the launching register of the worst path.

Worst paths
-----------

``scripts/path_excerpt.py`` on the sign-off reports of the rebuild. Revision A, setup at ss, func::

    max path, group clk, slack +0.384 ns (15 paths read)
      from lane[0].u_lane/update_sample[11]_reg, clock at its pin 3.385 ns after its edge
      to   lane[0].u_lane/cross_qi[19]_reg, clock at its pin 3.004 ns after its edge
      capture less launch -0.380 ns, data arrival 14.834 ns
      launch clock path: clk_root_buffer7488 (clkbuf_16) > gate_clock_buffer_1 (clkbuf_16) > lane[0].u_lane/u_update_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[0].u_lane/update_clock (clkbuf_16) > clock_balance7497 (clkbuf_2) > clkbuf_2_2_0_lane[0].u_lane/update_clock (clkbuf_8) > clkbuf_4_11__f_lane[0].u_lane/update_clock (clkbuf_8)
      capture clock path: clk_root_buffer7488 (clkbuf_16) > gate_clock_buffer_1 (clkbuf_16) > lane[0].u_lane/u_update_gate/u_cell (sdlclkp_4) > clock_grandparent_2 (clkbuf_16) > clock_balance7511 (clkdlybuf4s15_1) > clock_parent_8 (clkbuf_16) > clkbuf_4_0__f_lane[0].u_lane/update_clock (clkbuf_8)

Revision A, hold at ff, func (shift mode has the same worst slack)::

    min path, group clk, slack +0.084 ns (15 paths read)
      from u_ring/response_data_hold[21]_reg, clock at its pin 1.117 ns after its edge
      to   u_ring/response_data_hold[20]_reg, clock at its pin 1.351 ns after its edge
      capture less launch +0.234 ns, data arrival 1.334 ns
      launch clock path: ... > clkbuf_2_1_0_clk_root7487 (clkbuf_16) > clkbuf_3_2_0_clk_root7487 (clkbuf_16) > clkbuf_5_9_0_clk_root7487 (clkbuf_8) > clkbuf_leaf_103_clk_root7487 (clkbuf_8)
      capture clock path: ... > clkbuf_2_1_0_clk_root7487 (clkbuf_16) > clock_grandparent_21 (clkbuf_16) > clock_parent_44 (clkbuf_16) > clkbuf_leaf_75_clk_root7487 (clkbuf_8)

Revision B, setup at ss, func: the same path as A's at +0.415 ns (launch 3.387 ns, capture 3.003 ns). Revision B, hold at ff: ``lane[0].u_lane/imag_sum[12]_reg`` to ``u_error/error_q[3]_reg`` (a scan link from lane 0's MAC-gated tree to the register tree) at +0.047 ns with 60 ps of uncertainty. In shift mode the worst setup path of both revisions is the ``ring_load`` input path (+4.032 ns in A, +4.266 ns in B).

The worst setup path runs inside lane 0's update-gated tree, its launching flop 0.38 ns later than its capturing flop. The worst hold paths of both revisions are scan links between flops on different leaves' parents, the case that the ff link-skew target does not cover (review finding R16).

Own checks
----------

The own checks of A (``runs/checks.txt``) pass and reject their spoiled inputs, except the clock-tree check, which fails on the targets above and still rejects its spoiled input. In the rebuild, the reports pass and reject their spoiled inputs: 5,697 antenna diodes on 1,105 nets, 16 of them on nets into SRAM inputs; worst SRAM input 0.41 ns at ss (``din0[20]`` of lane 0's delay bank), 5 of 320 capture flops more than 50 um from their data pin, 288 of 347 port registers more than 100 um from their clock pin; worst control-net slew at ss ``test_mode`` 0.28 ns, ``scan_en`` 0.91 ns, core reset tree 0.96 ns, ring reset tree 0.79 ns. The views pass their check (43 passed) and reject their spoiled copies. The flow buffers 64 inputs and 20 outputs (cells ``input*`` and ``output*`` counted on ``6_final.odb``).

Revision B's own check passes in the rebuild: 108 cells added and 515 resized, 623 of A's 83,698 cells (0.74% against at most 4%); hold cells 119, 0.21% of the cell area against under 8%; 360 cells of A moved, the largest by 15.42 um; the power grid (90,256 special shapes) and clock tree (1,185 clock nets, 8,246 pins) as in A. It rejects its spoiled databases. B's own timing report lists no slew net and no hold endpoint on its final database (setup +0.4155 ns at slow, hold +0.0465 ns at fast).

Clock tree
----------

``make checks-clock`` on A's ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - figure (``clk``)
     - target
     - run 10 (1.1)
     - run 11 (1.2)
     - run 12 (1.3)
   * - tree skew at ss / tt (ns)
     - 0.40 / 0.23
     - 0.947 / 0.561
     - 1.206 / 0.729
     - 0.646 / 0.437
   * - link skew at ff (ns)
     - 0.15
     - 0.312
     - 0.423
     - 0.190
   * - mean insertion at ss / tt / ff (ns)
     - 2.4 / 1.35 / 0.9
     - 3.390 / 1.902 / 1.256
     - 3.386 / 1.899 / 1.253
     - 3.353 / 1.877 / 1.248
   * - SRAM pins against the flops at ss / tt / ff (ns)
     - 0.25
     - +0.107 / +0.077 / +0.055
     - +0.186 / +0.121 / +0.084
     - -0.025 / +0.008 / +0.014
   * - ``ring_clk`` tree skew at ss / tt / ff (ns)
     - 0.20
     - 0.079 / 0.049 / 0.036
     - 0.098 / 0.063 / 0.047
     - 0.100 / 0.065 / 0.048

The clock-tree stage logged leaves' parents from 3.059 to 3.488 ns and sinks from 3.041 to 3.521 ns (estimate, mean 3.287 ns at ss). The skew stage logged::

    skew: round 1, 5_route.odb: skew 0.719 ns (2.979 to 3.698), mean insertion 3.349 ns over 5600 sinks (16 SRAM pins), 128 parents from 3.032 to 3.666 ns (spread 0.634)
    skew: round 1, ss setup 0.356 ns, hold 0.345 ns
    skew: round 1, 0 clock repeaters, 5 delay cells inserted or parents resized
    skew: round 2, round_1.odb: skew 0.646 ns (3.052 to 3.698), mean insertion 3.352 ns over 5600 sinks (16 SRAM pins), 128 parents from 3.084 to 3.666 ns (spread 0.582)
    skew: round 2, ss setup 0.357 ns, hold 0.344 ns
    skew: round 1 kept: skew 0.719 to 0.646 ns, ss setup 0.356 to 0.357 ns
    skew: round 2, 0 clock repeaters, 0 delay cells inserted or parents resized

Round 2 of run 11 logged no parent early "by more than 0.1 ns" while parents lay 0.21 ns below the target: the round inserts a delay cell only where the parent is early by at least the smallest step a delay cell or a resize adds (about 0.28 ns at ss), and its message now says so.

The new own check
-----------------

``checks/skew_stage.py`` on run 11's revision A, rebuilt from cc6a9b3 (its skew-stage log lines equal run 11's)::

    FAIL skew stage round 1 kept with skew 1.109 to 1.204 ns, ss setup 0.264 to 0.073 ns
    FAIL clock cells of 5_skew.odb: 1 of 1105 outside the clock trees: lane\[0\].u_lane/clock_repeater8854 (sky130_fd_sc_hd__clkbuf_16 on lane\[0\].u_lane/_06388_)
    FAIL clock cells of 6_final.odb: 1 of 1105 outside the clock trees: lane\[0\].u_lane/clock_repeater8854 (sky130_fd_sc_hd__clkbuf_16 on lane\[0\].u_lane/_06388_)
    skew stage: FAIL

On run 12::

    PASS skew stage round 1 kept with skew 0.719 to 0.646 ns, ss setup 0.356 to 0.357 ns
    skew stage: 5_skew.odb has 1185 clock tree nets and 1169 cells of the flow's clock steps
    skew stage: 6_final.odb has 1185 clock tree nets and 1169 cells of the flow's clock steps
    skew stage: PASS

Both spoiled inputs were rejected in run 12 (``runs/checks.txt``).

What is open
------------

- The ``clk`` tree still misses every target (``signoff/pending``); the project holds revision A as not signed off while both sign-off runs pass.
- Global route took 58 minutes (09:29 to 10:27) against 16 in run 11; the cause was not found.
- The bench's simulation time of run 12 is not known; only the rebuild's (13.2 s) is.
