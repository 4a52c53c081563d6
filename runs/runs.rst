Runs
====

One row for each run that decided something. Setup figures are at ss_100C_1v60 in mode func with 5% OCV and
0.38 ns of setup uncertainty. Before the clock tree they rest on ideal clocks and placement estimates of the
wires, and every SRAM figure rests on the typical-only SRAM view, so those figures are estimates. Cell area
leaves out macros and tap cells. Run 6's figures are the flow's own after clock-tree repair. Run 7's timing
figures are sign-off's, with extracted parasitics, and hold is the worst over the corners (ff_n40C_1v95).
Run 8's to run 12's timing figures are sign-off's too. ``runs/signoff.csv`` holds the main figures of run 12 (release 1.3) for both revisions as ``signoff run --record`` wrote them; run 9's are in the file at a55d190, run 10's at 6ca8f9b and run 11's at 8160d1c. The rows of runs 9 to 12 are revision A; revision B's figures are in their records.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - b4d8f1e
     - synthesis, 3 to 5 lanes
     -
     -
     -
     -
     -
     - 478,185 (4 lanes)
     - 01_first_synthesis.rst
   * - 2
     - b4d8f1e
     - placement
     - -1.516
     - -39.9
     -
     -
     -
     - 531,808
     - 02_placement_timing.rst
   * - 3
     - 04159f5
     - placement
     - -0.615
     - -8.0
     -
     -
     -
     - 534,438
     - 02_placement_timing.rst
   * - 4
     - b10abe2
     - placement, clean checkout (``make ci``)
     - -0.52
     - -4.05
     -
     -
     -
     - 528,044
     - 03_bench_coverage_mutants.rst
   * - 5
     - b4d8f1e
     - clock tree and global route, trials
     - -0.02
     -
     - +0.1 margin
     - 2 to 34
     -
     -
     - 04_clock_tree_global_route.rst
   * - 6
     - 4304470
     - clock tree and global route (``make route``), stopped at global route
     - +0.06
     -
     - +0.10
     - 18
     -
     -
     - 05_route_trial.rst
   * - 7
     - fd6e74f
     - GDS and a whole sign-off run (flow of 067472e and d0bff3b)
     - +0.285
     - 0
     - +0.045
     - 0
     - 0
     - 581,727
     - 06_first_full_pass.rst
   * - 8
     - fd6e74f
     - GDS and two whole sign-off runs (flow of 5a451b1, b06a281 and 0470c75)
     - +0.463
     - 0
     - +0.042
     - 0
     - 0
     - 601,054
     - 11_closure_pass.rst
   * - 9
     - fd6e74f
     - revisions A and B to GDS, views and sign-off in one ``make signoff`` (2eaf296)
     - +0.460
     - 0
     - +0.066
     - 0
     - 0
     - 601,169
     - 12_release_run.rst
   * - clock trial
     - fd6e74f
     - clock tree and global route on run 8's placement, a trial tree kept out of the flow
     - 0.00
     -
     - -0.01
     - 0
     -
     -
     - 13_clock_tree_trial.rst
   * - clock plan
     - fd6e74f
     - clock tree on run 9's placement, a tree built from an own plan and kept out of the flow
     - +0.06
     -
     - +0.10
     -
     -
     -
     - 14_clock_tree_plan.rst
   * - 10
     - fd6e74f
     - release 1.1: the rebuilt ``clk`` tree, revisions A and B to GDS, views and sign-off in one ``make signoff`` (7fa337f)
     - +0.475
     - 0
     - +0.034
     - 0
     - 0
     - 592,967
     - 16_release_1_1.rst
   * - 11
     - 4168fc7
     - release 1.2: ``DD_ENABLE`` taken at the slot start, revisions A and B from synthesis to GDS, views and sign-off in one ``make signoff`` (cc6a9b3)
     - +0.072
     - 0
     - +0.056
     - 0
     - 0
     - 589,597
     - 17_release_1_2.rst
   * - 12
     - 4168fc7
     - release 1.3: skew stage judged round by round, clock nets traced from the clock ports, drivers of wide leaves' parent nets split, global route repaired again while misses remain; revisions A and B to GDS, views and sign-off in one ``make signoff`` (acd55ff)
     - +0.384
     - 0
     - +0.084
     - 0
     - 0
     - 588,407
     - 18_release_1_3.rst
