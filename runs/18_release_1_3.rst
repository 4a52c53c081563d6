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
- The sign-off port skew, worst paths, layout picture and the README's figure table were not yet taken from run 12.
