Release run
===========

Run 9 is one ``make -j3 signoff THREADS=8`` in a clean clone of the repository, with an empty build folder of its own. It built revision A from synthesis to GDS and views, ran every own check with its spoiled inputs and the whole sign-off of A, then built revision B on A's routed database, its views and own checks, and the whole sign-off of B. Both sign-off runs wrote their figures with ``--record``.

The clone started at 293e0b3. Two commits were fast-forwarded into it while it ran, each before any stage that reads the files it changed: 9599666 (``eco/eco.tcl`` only) during synthesis, and 2eaf296 (``flow/eco.tcl``, ``eco/eco.tcl``, a report script and records) while detailed routing ran. The stages before revision A's ECO stage read no file that either commit changed, so every stage ran with the content of 2eaf296, and the figures below belong to that commit. Synthesis to detailed routing reproduced run 8 exactly (546,278 vias after detailed routing in both).

Changes since run 8
-------------------

- Revision A's ECO stage gives a repeater to every clock net with loads over 0.85 ns at ss, revision B's 1.0 ns limit less the margin of B's repair. Revision B freezes A's tree, and run 8's tree had a net at 1.006 ns at ss that B could not mend (``runs/09_revision_b.rst``). The stage found two such nets, the south-channel net that run 8 had already mended and the net that feeds split leaves along lane 2's macro edge.
- Revision B's ECO estimates split nets from placement before it reads the extracted parasitics, keeps clock cells out of repair, and runs a second round on its own routed and extracted database.
- ``make signoff`` builds and signs off both revisions. Its parts run on after a failure, so that one miss hides no other, and it fails at the end if any part failed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - minutes
   * - synthesis, floorplan, power grid
     - 20:14
     - 2
   * - global placement
     - 20:16
     - 16
   * - placement
     - 20:32
     - 3
   * - clock tree
     - 20:35
     - 4
   * - global route
     - 20:39
     - 27
   * - detailed route
     - 21:06
     - 52
   * - ECO stage (extraction and repair)
     - 21:58
     - 19
   * - finish and GDS
     - 22:17
     - 2
   * - views of A, own checks of A, sign-off of A
     - 22:18
     - 59
   * - revision B, round 1 (two starts, below)
     - 22:19
     - 46
   * - revision B, extraction and round 2
     - 23:05
     - 11
   * - revision B, finish, views, own checks, sign-off
     - 23:16
     - 66

Revision A
----------

``signoff run signoff/jeddah_eq.toml -j 4 --record`` ended::

    SIGNOFF PASS jeddah_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup WNS at ss, func (ns)
     - +0.463
     - +0.460
   * - hold at ff, both modes (ns)
     - +0.042
     - +0.066
   * - worst slew at ss (ns)
     - 0.40
     - 0.40
   * - port skew of ``clk`` at ss, against 0.5 ns
     - 0.490
     - 0.488
   * - placed cells / cell area (um2)
     - 83,810 / 601,054
     - 83,820 / 601,169
   * - power on the workload (mW)
     - 144.1
     - 144.1
   * - IR drop VPWR / VGND (%)
     - 0.096 / 0.107
     - 0.096 / 0.107
   * - DRC, LVS, antenna
     - 0, 10 of 10, 0 nets
     - 0, 10 of 10, 0 nets
   * - mutants (all / control), coverage (lines / branches)
     - 29 of 30 / 18 of 20, 99.8 / 99.5%
     - 29 of 30 / 18 of 20, 99.8 / 99.5%

The own checks of A pass and reject their spoiled inputs, except the clock-tree check, which fails as in run 8 (``runs/clock_tree.rst``): ``clk`` skew 1.050 / 0.630 / 0.434 ns and mean insertion 3.44 / 1.94 / 1.29 ns at ss / tt / ff against 0.40 / 0.23 / 0.15 and 2.4 / 1.35 / 0.9. The repeater on the split leaves took 24 ps off the skew at ss. The check still rejects its spoiled input. The reset, loop and handshake checks pass, every scan chain flushes, hold cells are 0.22% of the cell area, and the views (43 items) and the diode, SRAM-pin and control-net reports pass. Each of them rejects its spoiled inputs. The floorplan check is not part of ``make signoff`` and did not run on this database (CI runs it on the global-placement database).

Revision B
----------

Revision B needed one more start of its first round, after a stop on a pin without an access point, and its second round changed 39 cells (``runs/09_revision_b.rst``). The own check passes: 152 cells added and 510 resized (0.79% of A's 83,820), hold cells 0.22% of the cell area, no cell of A moved more than 13.67 um, and the power grid and clock tree as in A. It rejects its five spoiled databases, and B's views pass their check.

The first sign-off run of B passed every check of the design but failed on ``signoff/pending`` itself::

    FAIL  electrical   19 of 21 items passed, 829 s
            fail pending/slew/*: nothing fails under the pending row jeddah_eq_b:electrical:slew/*: remove the row
    FAIL  slack        45 of 46 items passed, 835 s
            fail pending/hold/*: nothing fails under the pending row jeddah_eq_b:slack:hold/*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row jeddah_eq_b:record: remove the row
    SIGNOFF FAIL jeddah_eq_b (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

The rows for run 8's misses were removed (a791e96), the clone was fast-forwarded to that commit, and ``make -j3 signoff THREADS=8`` was run again in it. Every stage was up to date by its content stamps, so nothing was built again, and the own checks and both sign-off runs ran once more. It ended::

    SIGNOFF PASS jeddah_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jeddah_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record
    make[2]: *** [checks/checks.mk:34: checks-clock] Error 1
    make: *** [Makefile:124: signoff] Error 2

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS at ss, func / shift (ns)
     - +0.460 / +3.849
     - +0.624 / +3.790
   * - hold at ff, both modes (ns), with 40 / 60 ps
     - +0.066
     - +0.045
   * - worst slew at ss (ns), against 1.5 / 1.0
     - 0.40
     - 0.40
   * - port skew of ``clk`` at ss (ns), against 0.5
     - 0.488
     - 0.480
   * - placed cells / cell area (um2)
     - 83,820 / 601,169
     - 83,972 / 604,707
   * - power on the workload (mW)
     - 144.1
     - 144.3
   * - DRC, LVS, antenna
     - 0, 10 of 10, 0 nets
     - 0, 10 of 10, 0 nets
   * - bench (s)
     - 30.2
     - 31.0

``runs/signoff.csv``, ``runs/checks.txt`` and ``runs/clock_tree.rst`` are the files that this invocation wrote. ``make signoff`` fails only on the project's clock-tree check, whose targets the tree misses as described above.

After the run
-------------

These ran later on run 9's databases, in the same clone, with nothing rebuilt:

- ``signoff run --release`` for both configurations at a55d190, side by side at ``-j 4`` each, with the empty pending list of run 9. Both ended SIGNOFF PASS, ``jeddah_eq`` with 30 checks passed and ``jeddah_eq_b`` with 31, since the release bars add ``record``, which compares the figures with ``runs/signoff.csv``. The bench's runs took 35.3 s for A on a machine shared with B's run and clock-tree trials.
- ``signoff run --release`` for A again with the clock-tree class listed as the own row ``own:clock_tree`` in ``signoff/pending``. It ended SIGNOFF PASS with 30 checks passed (bench 32.5 s), so the own row is not read as an open item of sign-off.
- The floorplan and scan-chain check on ``3_place.odb`` (``make checks-floorplan``, which ``make checks`` now runs): 82 of 82 items passed, and each of its five spoiled databases was rejected.

Not run
-------

- A second clean build: the stages ran once, in the first invocation.
