CI time
=======

CI (``make -j3 ci THREADS=8`` from ``.ci/run``) took 1,619 s at 00cc00d, and the aim is about 20 minutes. CI has two halves that start together: the sources half (the own RTL checks, then ``signoff run --only lock,design,bench,mutants,coverage``), which ends after 4 to 5 minutes, and the flow half (synthesis, floorplan, power grid, global placement with the scan stitch, then the floorplan check, the constraint checks of both modes and ``signoff run --early`` on that database), which sets the time.

Where the time goes
-------------------

Global placement (``flow/gpl.tcl`` alone, from the same ``2_2_pdn.odb``) was timed at several thread counts. Every run wrote a database identical to run 9's ``3_1_gpl.odb``, so the thread count does not change the result. Load is the machine's one-minute average during the run, our own jobs included. TD1 is the first timing-driven pass.

.. list-table::
   :header-rows: 1

   * - threads
     - load
     - initial place (s)
     - Nesterov (s)
     - TD1 repair_design (s)
     - TD1 timing update (s)
     - TD1 rebuffer (s)
     - rest (s)
     - total (s)
   * - 8
     - 10 to 16
     - 50
     - 56
     - 203
     - 131
     - 783
     - 157
     - 1,380
   * - 14
     - 3 to 15
     - 74
     - 60
     - 95
     - 119
     - 772
     - 187
     - 1,307
   * - 12
     - 4 to 12
     - 7
     - 55
     - 131
     - 147
     - 696
     - 134
     - 1,170
   * - 8
     - 0.2 to 4
     - 22
     - 42
     - 103
     - 125
     - 648
     - 100
     - 1,042
   * - 1
     - 1.3 to 4
     - 15
     - 39
     - 129
     - 136
     - 558
     - 116
     - 994
   * - 4
     - 1.3 to 4
     - 9
     - 33
     - 93
     - 129
     - 610
     - 100
     - 974

The first timing-driven pass takes 830 to 1,100 s, and for almost all of it one thread is busy. A profile of the 8-thread run shows the repair's worker threads mostly waiting on locks (about 37% of samples in yields and lock waits), the timing update spending 70% of its samples in ``odb::dbNetITermItr::size``, and the rebuffer 23% in the same function (from ``Rebuffer::importBufferTree``) and about 23% in memory allocation. The largest nets at this stage are VPWR and VGND (184,084 pins each), ``scan_en`` (5,674) and ``clk`` (2,977).

The other steps at 8 threads took 110 to 185 s for synthesis, about 10 s for the floorplan and power grid, 138 s for the floorplan check with its spoiled databases, 17 and 16 s for the constraint checks, and 168 s for ``--early`` (170 s at ``-j 8``).

Changes
-------

- The floorplan check, the constraint checks and ``--early`` only read the placed database, so they now run as three make targets side by side. That part took 339 s one after another and 185 s side by side.
- The sources half runs under ``nice -n 10``, because synthesis shares the cores with it and is on the longer path. Its gain alone was not measured, since the load changed between runs.

A failure still fails CI. With a port that does not exist in the func SDC, the constraint check failed and make ended with status 2 once the other jobs had finished.

Runs
----

Each run was a clean clone with an empty HOME, ``PDK_ROOT`` and ``FLOW_HOME`` passed in.

.. list-table::
   :header-rows: 1

   * - CI targets as in
     - sources half done (s)
     - placement start and end (s)
     - total (s)
     - load
   * - a9e2117 (side by side only)
     - 313
     - 215 to 1,407
     - 1,558
     - up to 17 in the first 5 minutes, then 2 to 4
   * - 88390de
     - 240
     - 130 to 1,115
     - 1,269
     - up to 12.7 in the first 5 minutes, then about 1
   * - 88390de, beside a second CI run
     - 314
     - 195 to 1,561
     - 1,743
     - about 12
   * - 47e0ef5 (main), beside the run above
     -
     - placement took 1,214
     - 1,589
     - about 12
   * - 9f1301c (main)
     -
     - placement took 1,100
     - 1,424
     - below 1 at the start, this run only

Open
----

CI takes 21 to 24 minutes on a quiet machine: synthesis, 1,000 to 1,100 s of global placement and 185 s of checks. The checks were left as they are. Placement without its timing-driven passes would save about 14 minutes, but CI would then no longer run the release flow's repair and rebuffer code. A different memory allocator might shorten the rebuffer, but it is not a package the project uses, and whether the result stays identical was not tested. Changing the placement stage itself would change the release flow and its databases.
