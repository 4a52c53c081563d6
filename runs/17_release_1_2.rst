Release 1.2: DD_ENABLE taken at the slot start (run 11)
=======================================================

Run 11 is one ``make -j3 signoff THREADS=8`` in a clean clone of cc6a9b3, with an empty build folder of its own and nothing merged into it while it ran (02:03:49 to 04:18:31, 2 h 15 min). It built revision A from synthesis with the mended RTL, ran every own check with its spoiled inputs and the whole sign-off of A, then built revision B on A's new routed database with B's ECO script unchanged, its views and own checks, and the whole sign-off of B. Both sign-off runs wrote their figures with ``--record`` (``runs/signoff.csv``). The flow, constraints, ECO script and checks are those of release 1.1 (7fa337f); only the RTL, the testbench and the documents changed.

Both sign-off runs ended SIGNOFF PASS (``jeddah_eq`` 29 checks passed, ``jeddah_eq_b`` 30). The clone lay inside the workspace this time, so ``lock`` ran and passed in both. ``make signoff`` ended with an error from one own check only, the clock-tree check, whose targets stay missed (below and in ``signoff/pending``).

The bug
-------

The interface note's Control section has ``CTRL`` sampled at the start of each slot, so a write acts from the next slot that starts after it. The sequencer took ``RUN`` and ``FREEZE`` at the slot start, but the error unit took ``DD_ENABLE`` from the live ``CTRL`` register two cycles later, when ``samples_valid`` loaded the slot's samples. A write that changed the register at the slot's start edge or at one of the two edges after it therefore split between two slots. Locked at full rate, a write that cleared ``DD_ENABLE`` made the slot that had just started (unfrozen, by the ``FREEZE`` it sampled) return to acquisition at its own error: ``STATUS.LOCK`` and ``STATUS.DD`` fell one slot early, ``ERROR_POWER`` became 0xFF_FFFF, and every later decision followed from that.

The mend (4168fc7) registers ``DD_ENABLE`` in the sequencer at the slot start, beside ``FREEZE``, and the error unit takes that register with the slot's samples. ``RUN`` and ``FREEZE`` were already taken there; the other ``CTRL`` uses (tap write refusal, the first tap initialization) act on register access and not on a slot. Synthesis gave 73,030 cells (71,110 logic cells) in 471,499 um2, against 73,081 in 473,074 um2 for the RTL before the mend; the outline of the first RTL freeze stands.

The testbench's new run ``ctrl_slot_start`` plays the first 2,100 bits of the ``workload`` scenario with the sink always ready. Once the model's stream is locked it halts the stream 57 times, each with one ``CTRL`` write that clears ``RUN`` and ``DD_ENABLE``, reads ``STATUS`` against the lock bit of the model's next beat and resumes. Each frame starts at a count of ring periods since the last load that set ``RUN``; 57 ring periods are 18 slots and 2.4 ns, so the 57 writes step through the whole slot. With a monitor on the ``CTRL`` register and the sequencer's slot start, added to a scratch copy only (the committed bench reads ports alone), the changes at seed 1 fell 4, 2, 6 and 2 times on the slot's start edge and the three edges after it, and every edge of the 20-cycle slot was hit at least once. On the RTL before the mend the run ended::

    MISMATCH run=ctrl_slot_start cycle=10818 time=136962000 ps: decision beat 364: got 59, expected 5b
    ...
    BENCH FAIL 1655 mismatches (1616 of them decisions), 0 protocol violations

and the ``STATUS`` read after that first write returned 0x1 against 0xD. Started at each of the 57 ring phases in turn on that RTL, a first write that changed the register at the slot's start edge or at one of the two edges after it failed at once, and one at any later edge did not. On the mended RTL every run passes (bench 15 of 15 items in both sign-off runs). The run covers ``DD_ENABLE`` cleared together with ``RUN``; ``DD_ENABLE`` with ``FREEZE``, or ``DD_ENABLE`` set in the middle of a slot, would change the model's expected stream and has no vectors.

Stage times
-----------

The machine ran nothing else beside the run except a global route of the same RTL at eight threads in the main checkout until 02:16 and two short timing probes at four threads after 03:30.

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - minutes
   * - synthesis, floorplan, power grid
     - 02:03
     - 1
   * - global placement
     - 02:04
     - 12
   * - placement
     - 02:16
     - 2
   * - clock tree
     - 02:18
     - 3
   * - global route (with the two clock repeaters)
     - 02:21
     - 16
   * - detailed route
     - 02:37
     - 29
   * - skew stage (two measuring rounds, one with repeaters)
     - 03:06
     - 7
   * - ECO stage (extraction and repair)
     - 03:13
     - 9
   * - finish and GDS
     - 03:22
     - 1
   * - views of A, own checks of A, sign-off of A
     - 03:22
     - 31
   * - revision B, round 1
     - 03:23
     - 13
   * - revision B, round 2
     - 03:36
     - 10
   * - revision B, finish, views, own checks, sign-off
     - 03:46
     - 32

Sign-off
--------

Revision A: ``signoff run signoff/jeddah_eq.toml -j 4 --record`` ended::

    SIGNOFF PASS jeddah_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B: ``signoff run signoff/jeddah_eq_b.toml -j 4 --record`` ended::

    SIGNOFF PASS jeddah_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A, run 10
     - A, run 11
     - B, run 10
     - B, run 11
   * - setup WNS at ss, func / shift (ns)
     - +0.475 / +3.914
     - +0.072 / +4.051
     - +0.530 / +3.865
     - +0.125 / +3.947
   * - hold at ff, both modes (ns), with 40 ps (A) / 60 ps (B)
     - +0.034
     - +0.056
     - +0.024
     - +0.034
   * - worst slew at ss (ns), against 1.5 (A) / 1.0 (B)
     - 0.37
     - 0.39
     - 0.37
     - 0.39
   * - port skew of ``clk`` at ss (ns), against 0.5
     - 0.417
     - 0.416
     - 0.420
     - 0.412
   * - placed cells / cell area (um2)
     - 83,956 / 592,967
     - 83,748 / 589,597
     - 84,095 / 596,491
     - 83,876 / 593,110
   * - power on the workload (mW)
     - 138.8
     - 138.5
     - 139.0
     - 138.8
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
   * - bench simulation (s, ``rtl_simulation_s``)
     - 28.5
     - 21.2 (eleven runs)
     - 29.0
     - 21.0 (eleven runs)
   * - coverage lines / branches, mutants all / control
     - 99.8% / 99.5%, 29 of 30 / 18 of 20
     - 99.8% / 99.5%, 29 of 30 / 18 of 20
     - same RTL as A
     - same RTL as A

The surviving mutants are the same three as in release 1.1 (22, 90 and 101). Setup at ss fell by 0.40 ns in both revisions. The cause is the skew stage (below): its repeater on a third-level trunk net delays the launching register of the worst path.

Clock tree and the skew stage
-----------------------------

``make checks-clock`` on A's ``6_final.odb`` (``runs/clock_tree.rst``), with sign-off's port skew beside it:

.. list-table::
   :header-rows: 1

   * - figure (``clk``)
     - target
     - run 10 (release 1.1)
     - run 11 (release 1.2)
   * - tree skew at ss / tt / ff (ns)
     - 0.40 / 0.23 / -
     - 0.947 / 0.561 / 0.370
     - 1.206 / 0.729 / 0.495
   * - link skew at ff (ns)
     - 0.15
     - 0.312
     - 0.423
   * - mean insertion delay at ss / tt / ff (ns)
     - 2.4 / 1.35 / 0.9
     - 3.390 / 1.902 / 1.256
     - 3.386 / 1.899 / 1.253
   * - earliest to latest sink at ss (ns)
     - -
     - 2.948 to 3.895
     - 2.872 to 4.078
   * - SRAM clock pins against the flops' mean at ss / tt / ff (ns)
     - 0.25
     - +0.107 / +0.077 / +0.055
     - +0.186 / +0.121 / +0.084
   * - leaves' parents, spread at ss (ns)
     - -
     - 0.845 (121 parents)
     - 1.105 (128 parents)
   * - sign-off port skew at ss (ns), against 0.5
     - 0.40 or less
     - 0.417
     - 0.416
   * - clock cells added by A's ECO stage
     - none
     - 0
     - 0
   * - ``ring_clk`` tree skew at ss / tt / ff (ns)
     - 0.20
     - 0.079 / 0.049 / 0.036
     - 0.098 / 0.063 / 0.047

The skew stage logged::

    skew: round 1, 5_route.odb: skew 1.109 ns (2.869 to 3.979), mean insertion 3.386 ns over 5600 sinks (16 SRAM pins), 128 parents from 2.939 to 3.951 ns (spread 1.012)
    skew: round 1, ss setup 0.264 ns, hold 0.361 ns
    skew: round 1, clock net lane[0].u_lane/_06388_, 18 loads over 0.85 ns moved behind a repeater at 1010.032 546.417
    skew: round 1, clock net clknet_3_1_0_clk_root7487, 3 loads over 0.85 ns moved behind a repeater at 1093.42 138.72
    skew: round 2, round_1.odb: skew 1.204 ns (2.874 to 4.077), mean insertion 3.387 ns over 5600 sinks (16 SRAM pins), 128 parents from 2.943 to 4.052 ns (spread 1.109)
    skew: round 2, ss setup 0.073 ns, hold 0.255 ns

The routed tree of this run came out at 1.109 ns before the stage, against 0.947 ns in run 10. That comes from the new netlist's placement and routing under the same flow; no stage of the flow changed. The stage then put two ``clkbuf_16`` repeaters in, and both did harm:

- ``clknet_3_1_0_clk_root7487`` is a third-level trunk net. Three of its loads passed 0.85 ns of slew at ss, and the repeater at their centroid forms a stage of 0.85 ns from ``clkbuf_3_1_0`` to ``clock_repeater8855``. The 105 sinks below it became the late end: 98 of the latest 200 sinks and 40 of the latest 50 (the latest at 4.078 ns). The tree skew rose from 1.109 to 1.204 ns, and the stage kept the round, because it judges a round only by whether it inserted something.
- ``lane[0].u_lane/_06388_`` is a data net, driven by a ``clkinv_2`` that synthesis used as a logic inverter. The stage treats every net driven by a ``clkbuf`` or ``clkinv`` cell as a clock net, so it buffered 18 data loads.
- The flow's own setup slack at ss fell from 0.264 to 0.073 ns between the two rounds.
- The second round inserted nothing. Its log says that no parent was early on the target (3.152 ns) by more than 0.1 ns, although it lists parents from 2.943 ns. Why those early parents did not count was not looked into.

Worst paths
-----------

``scripts/path_excerpt.py`` on sign-off's reports. Revision A, setup at ss, func::

    max path, group clk, slack +0.072 ns (15 paths read)
      from lane[0].u_lane/update_error[13]_reg, clock at its pin 4.053 ns after its edge
      to   lane[0].u_lane/cross_qq[18]_reg, clock at its pin 2.970 ns after its edge
      capture less launch -1.082 ns, data arrival 14.744 ns
      launch clock path: clk_root_buffer7488 (clkbuf_16) > clkbuf_0_clk_root7487 (clkbuf_16) > clkbuf_1_0_0_clk_root7487 (clkbuf_16) > clkbuf_2_0_0_clk_root7487 (clkbuf_16) > clkbuf_3_1_0_clk_root7487 (clkbuf_16) > clock_repeater8855 (clkbuf_16) > clock_parent_51 (clkbuf_16) > clkbuf_leaf_336_clk_root7487 (clkbuf_8)
      capture clock path: clk_root_buffer7488 (clkbuf_16) > gate_clock_buffer_1 (clkbuf_16) > lane[0].u_lane/u_update_gate/u_cell (sdlclkp_4) > clkbuf_0_lane[0].u_lane/update_clock (clkbuf_16) > clock_balance7493 (clkbuf_2) > clkbuf_2_0_0_lane[0].u_lane/update_clock (clkbuf_8) > clkbuf_4_3__f_lane[0].u_lane/update_clock_split_208 (clkbuf_4)
      (5 max or min delay paths without clocks left out, the least slack +10.579 ns from u_ring/response_error_hold_reg to u_ring/frame_error_reg)

Revision A, hold at ff, func and shift (the same path)::

    min path, group clk, slack +0.056 ns (15 paths read)
      from lane[0].u_lane/queue_head[14]_reg, clock at its pin 1.218 ns after its edge
      to   lane[0].u_lane/update_error[14]_reg, clock at its pin 1.525 ns after its edge
      capture less launch +0.307 ns, data arrival 1.538 ns
      capture clock path: ... > clkbuf_3_1_0_clk_root7487 (clkbuf_16) > clock_repeater8855 (clkbuf_16) > clock_parent_51 (clkbuf_16) > clkbuf_leaf_336_clk_root7487 (clkbuf_8)

Revision B, setup at ss, func: the same path at +0.125 ns (launch 4.059 ns, capture 2.971 ns). Revision B, hold at ff: the same path as A's at +0.034 ns, with 60 ps of uncertainty. In shift mode the worst setup path of both revisions is the ``ring_load`` input path (+4.051 ns in A, +3.947 ns in B).

The launch clock of the worst setup path runs through the skew stage's trunk repeater and arrives 1.08 ns after the capture clock behind lane 0's update gate, against a slack of +0.072 ns. The flow's setup slack at ss was 0.264 ns before the stage. Sign-off of the database without the repeaters was not run.

Own checks
----------

The own checks of A (``runs/checks.txt``) pass and reject their spoiled inputs, except the clock-tree check, which fails on the targets above and still rejects its spoiled input. ``make checks-eco-clock`` passes (0 clock cells added, 0 resized, 0 loads moved). The floorplan and scan-chain check passes 82 of 82 on ``3_place.odb``; every scan chain flushes (97 to 698 flops); the reset, loop (12 cycles) and handshake checks pass; hold cells are 0.57% of the cell area (328 cells). The views pass their check and reject their spoiled copies, and the diode (5,583 diodes on 1,103 nets, 16 of them on nets into SRAM inputs), SRAM-pin (worst SRAM input 0.44 ns at ss, ``din0[25]`` of lane 1's tap bank; 4 of 320 capture flops more than 50 um from their data pin) and control-net (worst slew at ss: ``test_mode`` 0.28 ns, ``scan_en`` 0.88 ns, core reset tree 0.96 ns, ring reset tree 0.83 ns) reports pass and reject their spoiled inputs.

Revision B's own check passes: 128 cells added and 524 resized, 652 of A's 83,748 cells (0.78% against at most 4%), hold cells 331 (0.57% against under 8%), 367 cells of A moved only to legalize, the largest by 14.26 um, and the power grid (90,256 special shapes) and clock tree (1,120 clock nets, 8,105 pins) as in A. It rejects its spoiled databases. B's own timing report (``make revb-timing``) lists no hold endpoint at either corner (hold +0.034 ns at fast), so the fast-corner SCD miss that it showed in run 10 did not recur.

What is open
------------

- The ``clk`` tree misses every skew and insertion target, by more than in run 10 (``signoff/pending``), and the project holds revision A as not signed off while both sign-off runs pass.
- The skew stage kept a round that raised the skew and cost 0.19 ns of setup, and it buffers data nets driven by clock cells. Neither was changed in this release, which changes the RTL alone.
- The port skew of ``clk`` at ss, 0.416 ns, is 16 ps above the 0.40 ns aimed at.
- The setup slack at ss is +0.072 ns in A and +0.125 ns in B, 0.40 ns less than in release 1.1.
- The new run checks ``DD_ENABLE`` cleared together with ``RUN``. ``FREEZE`` with ``DD_ENABLE``, and ``DD_ENABLE`` set in the middle of a slot, are not driven by any run.
- The gate-level runs of the new test ran only inside sign-off's ``gatesim`` (22 of 22 items in both revisions).
- Two global routes of the same clock-tree database at eight threads (this run and the global route in the main checkout) wrote different databases, with the same slack and repeater figures.
