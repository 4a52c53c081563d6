Revision B
==========

Revision B tightens hold uncertainty from 40 to 60 ps on both clocks and the maximum transition on core nets from 1.5 to 1.0 ns, at the same corners and in both modes. It is built by ``eco/eco.tcl`` on a copy of a routed database of revision A (``make revb``), with its own constraints (``constraints/jeddah_eq_b_func.sdc`` and ``_shift.sdc``) and sign-off configuration (``signoff/jeddah_eq_b.toml``). This run started from run 7's ``6_final.odb`` at 3 threads. Revision A's closed database will replace it as the start.

Size of the job
---------------

``make revb-size`` times the starting database against B's limits with the parasitics that sign-off extracts (same rules and cut resistances). It counts every net whose worst pin is over 1.0 ns, by class, and every endpoint with negative hold slack. On run 7's ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - nets over 1.0 ns
     - signal
     - static control
     - SRAM inputs
     - hold endpoints failing
     - worst setup (ns)
     - worst hold (ns)
   * - func, ss_100C_1v60
     - 410
     - 328
     - 1
     - 81
     - 0
     - +0.285
     - +0.229
   * - func, ff_n40C_1v95
     - 1
     - 0
     - 1
     - 0
     - 0
     - +4.689
     - +0.025
   * - shift, ss_100C_1v60
     - 410
     - 328
     - 1
     - 81
     - 0
     - +3.891
     - +0.229
   * - shift, ff_n40C_1v95
     - 1
     - 0
     - 1
     - 0
     - 0
     - +7.653
     - +0.025

Sign-off with B's configuration on a copy of the same database (``--only sdc,slack,electrical``) agrees. ``sdc`` and ``slack`` pass, with hold at +0.025 ns (ff), +0.062 ns (tt) and +0.229 ns (ss) in both modes, and ``electrical`` fails::

    fail slew/func/ss_100C_1v60: 3161 pins over; worst lane[2].u_lane/u_update_gate/u_cell/SCE 4.293 ns (at most 1)
    fail slew/func/tt_025C_1v80: 35 pins over
    fail slew/func/ff_n40C_1v95: 33 pins over
    fail capacitance/func/ss_100C_1v60: 9 pins over; worst lane[0].u_lane/place4787/X 210.5 fF (at most 198.7)
    fail port_buffers: 11 ports meet logic with no buffer or pad between

Shift mode gives the same counts. Sign-off counts pins and the table counts nets, so the figures differ. The capacitance and port-buffer misses are revision A's.

The worst setup and hold figures equal sign-off's for run 7 once the 20 ps of extra hold uncertainty is taken off its hold (+0.045 ns at ff). The job is therefore a slew repair. The static control net is ``test_mode`` at 4.29 ns, the same net that revision A leaves open. The SRAM inputs are tap-bank ``din0`` and port-1 address pins (worst 1.57 ns on lane 0's ``din0[26]``), and the signal nets reach 1.66 ns. Half of the nets over the limit lie below 1.13 ns. No endpoint fails hold at 60 ps, and the worst keeps 25 ps.

Repair
------

The script reads the extracted parasitics of both corners and B's functional constraints, holds every clock net and every register, lifts the case analysis on ``test_mode`` and ``scan_en`` for the slew repair, and then repairs hold with a margin of 20 ps::

    [INFO RSZ-0034] Found 1031 slew violations.
    [INFO RSZ-0036] Found 23 capacitance violations.
    [INFO RSZ-0039] Resized 739 instances.
    [INFO RSZ-0038] Inserted 372 buffers in 584 nets.
    [INFO RSZ-0033] No hold violations found.
    eco: 1111 cells added or resized
    eco: 2507 nets to reroute

The repair judged 1031 pins against 0.85 ns (the limit less its 15% margin), so it also treated pins that sign-off would pass. Hold repair found nothing at a 20 ps margin, and setup was +0.18 ns on the parasitics as read, so no setup repair ran.

Changed cells then legalize with every other cell locked. ``eco/check_eco.py`` on that legalized database, before routing (``4_legal.odb``, written by a copy of the script that stops ahead of the route), against run 7's ``6_final.odb``::

    PASS change budget: 372 added and 739 resized, 1111 of 84488 cells of revision A (macros, taps and fill aside), 1.31% against at most 4%
    PASS hold cells: 270 cells, 2697.6 of 566296.9 um2, 0.48% against under 8%
    PASS placement: 488 cells of revision A moved, the largest by 10.99 um, each at most 30 um and within 30 um of an added or resized cell
    PASS power grid: 90256 special shapes in revision A, 90256 in revision B
    PASS clock tree: 989 clock nets with 7683 pins in revision A

The 488 moved cells are all resized ones. The legalizer's own report gives a largest move of 181.2 um, which belongs to a new buffer and is measured from the place that the repair gave it. The 270 hold cells are revision A's, so the hold share is unchanged. The base of the change budget is sign-off's ``placed_cells`` figure for run 7 (84,488, diodes included).

``make revb-faults`` on the same database rejected each spoiled copy with the expected failure (hold cells, change budget, placement, power grid, clock tree).

Routing
-------

Two full starts stopped in detailed routing, each after about 45 minutes (pin access 13 minutes, then iterations of 12,014 and 2,039 violations), at the same pin::

    [ERROR DRT-1231] Pin u_error/cma_i\[3\]_reg/RESET_B does not have access point

The flop, its neighbours within 3 um and its reset net (``net5040``) are all unchanged, and the net was not among the 2,507 rerouted ones. The error ends the session, so ``catch`` in the script cannot handle it. The make rule now reads such pins from the log, lists them in ``reports/access_pins.txt`` and runs the stage again, and the script destroys those nets' wires as well. A third start with ``net5040`` listed passed that pin and stopped at the same point on another::

    [ERROR DRT-1231] Pin u_error/sample_hold\[24\]_reg/RESET_B does not have access point

Both pins are ``RESET_B`` of an ``sdfrtp_1`` in the error unit, on reset buffer nets (``net5040``, ``net5016``) that the ECO did not touch. In run 7's database each of them has three preferred access points, and no signal pin of the design has none, so the stored access data alone does not explain the stop. The router rips up untouched nets near its violations from the second iteration on, and these nets' pins then find no access point. Rerouting one net a start, at 45 minutes a start, does not converge in time. Two ways remain, neither tried yet:

- Reroute every reset buffer net that reaches a ``RESET_B`` pin in the rerouted area ahead of the first route.
- Destroy the wires of every net but the clock nets, keep the guides, and route the whole block again (estimated at over an hour at 3 threads).

On run 8's database
-------------------

Run 8's ``6_final.odb`` (revision A's signed-off database) was the second start, with the flow as of 2961301 at 6 to 8 threads. ``make revb-size``::

    timing: 0_start.odb func slow slew_nets 129 signal 129 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 0.4629 hold_ns 0.2425
    timing: 0_start.odb func fast slew_nets 0 signal 0 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 5.2057 hold_ns 0.0217

The job was a third of run 7's: 129 signal nets over 1.0 ns at ss (run 7: 410), no static control net and no SRAM input over the limit, and no endpoint failing hold at 60 ps. The repair resized 494 cells and added 132 buffers in 219 nets, and 1,618 nets were routed again. The detailed route ended with 0 violations and no DRT-1231 stop. Its antenna repair first stopped the session: with the flow's 30% margin ``repair_antennas`` also took up a clock net of revision A that passes the rule, and the clock nets' dont_touch refused the diode (ODB-0373). Without the margin it added 11 diodes on the 9 rerouted nets that broke the rule, and a second route ended with 0 violations. The finish stage then needed B's routed database under the name that A's finish stage now reads.

``make revb-checks`` on B's final database::

    PASS change budget: 143 added and 494 resized, 637 of 83810 cells of revision A (macros, taps and fill aside), 0.76% against at most 4%
    PASS hold cells: 121 cells, 1211.2 of 589087.5 um2, 0.21% against under 8%
    PASS placement: 336 cells of revision A moved, the largest by 13.67 um, each at most 30 um and within 30 um of an added or resized cell
    PASS power grid: 90256 special shapes in revision A, 90256 in revision B
    PASS clock tree: 1039 clock nets with 8048 pins in revision A

``make revb-timing`` on B's final database, with sign-off's extraction::

    timing: 6_final.odb func slow slew_nets 13 signal 13 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 0.3917 hold_ns 0.2443
    timing: 6_final.odb func fast slew_nets 0 signal 0 static_control 0 sram_input 0 hold_endpoints 1 setup_ns 5.2093 hold_ns -0.0519

Two misses remain, so revision B is not signed off. Thirteen signal nets are still over 1.0 ns at ss (the repair worked on placement estimates for the nets that it changed, and routing made some longer). One endpoint fails hold at ff by 52 ps in both modes, ``lane[0].u_lane/delay_write_data[23]_reg/SCD``, a scan link into a delay-bank port register in the south channel. Hold repair ran before routing on the same estimates and found nothing. A second ECO round on B's routed database, repairing on extracted parasitics as revision A's ECO stage does, is the next step.

B's sign-off run (``signoff run signoff/jeddah_eq_b.toml -j 6``, with an empty pending list) confirms both misses and passes ``frozen`` (ports, logic, clock tree, pins, pin order and outline against revision A's routed database) and ``equiv`` against revision A's final netlist::

    PASS  equiv        6 of 6 items passed, 214 s
    FAIL  electrical   13 of 19 items passed, 516 s
            fail slew/func/ss_100C_1v60: 40 pins over; worst lane[1].u_lane/delay_read_address[0]_reg/SCD 1.985 ns (at most 1), lane[1].u_lane/wire8835/X 1.98 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst lane[1].u_lane/wire8835/X 107.4 fF (at most 81.49), lane[0].u_lane/wire8836/X 87.91 fF (at most 81.49)
    FAIL  slack        43 of 45 items passed, 528 s
            fail hold/func/ff_n40C_1v95: -0.051906 ns (at least 0), lane[0].u_lane/update_sample[14]_reg/Q to lane[0].u_lane/delay_write_data[23]_reg/SCD; 1 of 11697 endpoints miss, by 0.05191 ns in all
    PASS  frozen       6 of 6 items passed, 739 s
    PASS  clocks       16 of 16 items passed, 787 s
    PASS  routing      5 of 5 items passed, 1054 s

DRC (0 violations), LVS, ``rtl``, gatesim, IR (power 144.3 mW) and mutants pass as well. The run ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jeddah_eq_b: run once with --record, and commit it
    SIGNOFF FAIL jeddah_eq_b (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

The slew, capacitance and hold misses are listed in ``signoff/pending`` with their cause. ``record`` needs a row for revision B, which is written once B's figures are final.

Second round
------------

Two causes lay behind the thirteen nets. The script read the extracted parasitics without placement estimates first, so a net that the repair split had no wire at all. The worst net shows it: ``lane[1].u_lane/wire8835`` is a ``clkbuf_1`` that the repair put beside its driver at (1920, 84) um to drive a single scan input 413 um away, and it reached 1.98 ns and 107 fF once routed. The repair also had the clock cells, which revision A's ECO stage keeps out of logic repair. The script now estimates every net from placement before it reads the extracted parasitics, and keeps ``clkinv`` and ``clkbuf`` out of the repair, as revision A's ECO stage does.

What routing still changes is taken up by a second round of the same script (``ECO_ROUND=2``) on B's routed database and its own extraction. It changes nothing and writes the database as it came if it finds no miss. ``make revb`` now runs round 1, the extraction of its routed database, round 2 and the finish.

We tried both rounds on run 8's database at 4 threads, as the make rules run them but by hand:

.. list-table::
   :header-rows: 1

   * - step
     - changes
     - slew over 1.0 ns at ss
     - hold at ff, 60 ps
     - setup at ss
   * - round 1 (run 8's trial, for comparison)
     - 494 resized, 143 added
     - 13 nets (worst 1.985 ns)
     - -0.052 ns
     - +0.392 ns
   * - round 1
     - 483 resized, 128 buffers, 1 hold buffer
     - 2 nets (1.009 and 1.006 ns)
     - -0.022 ns
     - +0.391 ns
   * - round 2
     - 24 resized, 12 buffers, 2 hold buffers (38 cells, 91 nets rerouted, 10 minutes)
     - 1 net (1.006 ns)
     - +0.035 ns
     - +0.603 ns

Both detailed routes ended with 0 violations and no antenna miss on a rerouted net. The net that remains is ``clknet_5_10_0_clk_root7539``, a net of revision A's clock tree, which revision B must leave as it is. Its driver at (609, 1373) um reaches leaf buffers that the clock-tree stage split and moved to the SRAM port registers along a macro edge, 400 to 520 um away, and 11 of its 14 loads exceed 0.85 ns at ss. Revision A's ECO stage had repaired only clock nets over A's 1.5 ns limit. It now gives a repeater to every clock net with loads over 0.85 ns at ss (B's limit less its 15% margin), so that the tree that B freezes already meets B's limit. On run 8's routed database that rule finds two nets, this one (11 loads) and the south-channel net that it already mended (13 loads).

Run 9
-----

Run 9 built revision B by ``make signoff`` from revision A's routed database of the same run, whose ECO stage had given the split-leaf clock net its repeater (``runs/12_release_run.rst``), at 8 threads. ``make revb-size`` on A's database::

    timing: 0_start.odb func slow slew_nets 130 signal 130 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 0.4597 hold_ns 0.2190
    timing: 0_start.odb func fast slew_nets 0 signal 0 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 5.2278 hold_ns 0.0457

Shift mode gives the same counts. No clock net is over 1.0 ns any more, and no endpoint fails hold with 60 ps.

Round 1 resized 484 cells and added 128 buffers in 215 nets, found no hold miss, and routed 1,602 nets again. Its first start stopped in detailed routing on ``u_error/sample_hold[41]_reg/RESET_B`` (DRT-1231), a reset pin of the error unit on an untouched net, as on run 7's database. The make rule listed the pin, and the second start rerouted that net as well and ended with 0 violations, after 11 diodes on the 10 rerouted nets that broke the antenna rule. Round 2, on the extraction of that database, resized 26 cells, added 12 buffers and 1 hold buffer and routed 93 nets again, with 0 violations and no antenna miss.

``make revb-checks`` on B's final database::

    PASS change budget: 152 added and 510 resized, 662 of 83820 cells of revision A (macros, taps and fill aside), 0.79% against at most 4%
    PASS hold cells: 131 cells, 1311.3 of 589880.7 um2, 0.22% against under 8%
    PASS placement: 344 cells of revision A moved, the largest by 13.67 um, each at most 30 um and within 30 um of an added or resized cell
    PASS power grid: 90256 special shapes in revision A, 90256 in revision B
    PASS clock tree: 1040 clock nets with 8050 pins in revision A

``make revb-faults`` rejects each of its five spoiled databases, and ``make revb-timing`` on B's final database::

    timing: 6_final.odb func slow slew_nets 0 signal 0 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 0.6244 hold_ns 0.2206
    timing: 6_final.odb func fast slew_nets 0 signal 0 static_control 0 sram_input 0 hold_endpoints 0 setup_ns 5.2275 hold_ns 0.0451

B's views (``make revb-views``) pass their check (43 items) and reject its spoiled views.

B's sign-off run (``signoff run signoff/jeddah_eq_b.toml -j 4 --record``, the second invocation of ``make signoff`` in run 9, ``runs/12_release_run.rst``) ended::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    SIGNOFF PASS jeddah_eq_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup is +0.624 ns at ss (+3.790 ns in shift), hold +0.045 ns at ff in both modes with 60 ps on both clocks, the worst slew 0.40 ns at ss (an SRAM address pin, against 1.0 ns), DRC 0, LVS 10 of 10, ``equiv`` 6 of 6 against A's final netlist, ``rtl`` 7 of 7 and gate-level simulation 20 of 20. Sign-off's port skew of ``clk`` at ss is 0.480 ns against 0.5 ns. Revision B is signed off.

Not run
-------

- On run 7's database the stages ran by hand with the committed scripts. On run 8's database they ran through ``make revb``, and the second round was tried by hand at 4 threads. In run 9 they ran through ``make signoff``.
- Shift-mode hold is repaired only through the functional constraints, whose hold checks cover the scan inputs too. The sizing found the same worst hold in both modes.
