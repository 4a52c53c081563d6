First full pass to GDS
======================

Run 7 built the frozen RTL (fd6e74f) from synthesis to GDS in the main build folder at 8 threads: ``make gds`` on fd6e74f, then again on 067472e after a failed global route, and the finish stage once more on d0bff3b for a netlist fault. Sign-off then judged the result (see `Sign-off`_).

Placement and clock tree
------------------------

The new macro rows moved the south port-1 edge to 0.08 um into its routing tile. Placement took 22 minutes and ended at WNS -0.36 ns and TNS -2.67 ns at ss (run 4: -0.52 and -4.05 ns). The clock-tree stage gave::

    cts: 21 stray flops moved to leaves
    cts: 211 leaves split, 226 leaf buffers moved to their pins
    cts: 13 buffers put ahead of early clock gates
    worst slack max 0.06
    worst slack min 0.10

with 236 hold buffers. ``scripts/clock_report.py`` on that database (placement wires) measured ``clk`` skew of 0.670, 0.381 and 0.264 ns at ss, tt and ff, the SRAM clock pins 0.08 ns ahead of the flops' mean, and 4.82 ns of insertion at ss.

Global route, first attempt
---------------------------

Global route had no overflow (31% of the tracks used). Timing repair on the global routes reached +0.013 ns, but the antenna repair that followed inserted about 6,900 diodes in five rounds, and the stage ended below its floor::

    tns max -1.05
    worst slack max -0.21
    worst slack min 0.06
    route: setup slack -0.210 ns at global route is below -0.1 ns

The diodes were put after the repair, so it had not seen their load. ``flow/grt.tcl`` now repairs antennas first, repairs timing, routes incrementally, repairs the antennas of rerouted nets, and runs ``repair_design`` and, where setup is negative, a last setup repair.

Global route, second attempt
----------------------------

::

    Total   1448193   450102   31.08%   0 / 0 / 0
    tns max 0.00
    worst slack max 0.03
    worst slack min 0.10
    [INFO ANT-0002] Found 8 net violations.

Diodes: 7,733 at global route. Hold repair added 34 buffers.

Detailed route
--------------

Detailed routing converged in 8 iterations and 36 minutes (23,190, 8,019, 6,913, 462, 21, 1, 1 and 0 violations). The routed-wire antenna rounds found 57, 9 and 1 nets and added 545, 107 and 16 diodes, each round followed by an incremental detailed route. One net stays in violation::

    Net: net6972
      Pin:   lane\[1\].u_lane/u_tap_bank/u_macro/din0[5] (sky130_sram_1kbyte_1rw1r_32x256_8)
        Layer: met4
          Partial area ratio: 11990.53
          Required ratio: 4364.72 (Side area) (VIOLATED)

The SRAM input's gate area is the 0.06 um2 that the run-time LEF gives it, so a long met4 wire into it breaks the side-area ratio, and a diode beside a gate of the cell library does not help it.

Wire length is 3,139,036 um (met1 995,887, met2 960,909, met3 907,926, met4 274,312, met5 none) with 540,556 vias. The final netlist has 84,496 cells, 8,401 of them diodes.

Finish and GDS
--------------

Fill cells and metal fill on met1 to met4 took one minute, and the GDS holds 994,415 instances and 534,380 fill shapes. Sign-off's first reading of the final netlist stopped: 13 nets had the names of clock-gate balance buffers, which ``insert_buffer`` numbers from the same counter, and Yosys refused the netlist. The finish stage now renames such nets (d0bff3b), and sign-off was run again on the new database.

Sign-off
--------

``signoff run signoff/jeddah_eq.toml`` (every check, both modes, three corners) took 59 minutes, of which the kit's DRC deck alone ran 55, and ended ``SIGNOFF FAIL jeddah_eq (not signed off): 26 passed; failed: rtl, antenna, electrical, record``.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, ss / tt / ff (ns)
     - +0.285 / +3.967 / +4.688
     - +3.892 / +6.533 / +7.654
   * - hold slack, ss / tt / ff (ns)
     - +0.249 / +0.082 / +0.045
     - +0.249 / +0.082 / +0.045

Other figures of the run: 72,635 cells after synthesis, 84,488 placed, cell area 581,727 um2 (51.7% with the macros), DRC 0, router markers 0, LVS 10 of 10, power 142.1 mW on the workload (72.6 mW of it the SRAMs, 20.5 mW the clock), IR drop 0.11% (1.93 mV on VGND), port skew 0.46 ns. Gate-level simulation of all ten bench runs on both netlists from four starts passed, as did equiv, crossings, structure, clocks, sdc, constrained and exceptions. Coverage was 99.8% of lines and 99.5% of branches, mutants 29 of 30 and 18 of 20 (survivors 22, 90 and 101, which is 100 of the earlier record, renumbered).

The failures::

    FAIL  rtl          fail random: 94 differences from the RTL in 64 random runs of 20000 cycles:
                       lane[3].u_lane.u_tap_bank.u_macro/addr1[0] in cycle 0, ... and 89 more
    FAIL  antenna      1 nets break an antenna rule: net6972 on met4 at
                       lane[1].u_lane/u_tap_bank/u_macro/din0[5] (ratio 11990.53, at most 4364.72)
    FAIL  electrical   slew/func/ss_100C_1v60: 113 pins over; worst lane[2].u_lane/u_update_gate/u_cell/SCE 4.293 ns
                       capacitance/func/ss_100C_1v60: 9 pins over; worst lane[0].u_lane/place4787/X 210.5 fF (198.7)
                       capacitance/func/tt_025C_1v80: lane[0].u_lane/u_delay_bank/u_macro/dout0[3] 29.65 fF (27.56)
                       port_buffers: 11 ports meet logic with no buffer or pad between
    ERROR record       runs/signoff.csv has no row for jeddah_eq

- The slow edges are on ``test_mode``, which both modes hold constant by case analysis, so no repair step buffered its net to the 14 clock gates, the reset bypasses and their diodes. The same pins fail in both modes.
- The capacitance misses are small. The last ``repair_design`` ran on global-route estimates, and detailed routing added wire.
- The flow has no port-buffer step, so 11 ports reach a flop or a gate directly.
- The ``rtl`` miss is reported only in cycle 0 and only on lane 3's tap-bank port-1 address. Every proof item of the same check passes, and so do gatesim and equiv. We have not found the cause, and the row stays open.
- ``record`` needs ``runs/signoff.csv``. ``signoff run --only bench,size,placement,routing,power,slack,record --record`` on the same database then wrote it (12 figures, equal to the whole run's).

The other misses stand in ``signoff/pending``, and a run of ``--only electrical,antenna`` afterwards reported them as open. The own checks on the same database all pass (``runs/checks.txt``, ``runs/clock_tree.rst``).

Not run
-------

``make signoff`` was not run in one piece from a clean checkout. Its parts ran on this build: ``make gds``, ``make views checks checks-faults`` and ``signoff run``. The ECO stage that would fix the electrical misses on the routed database does not exist yet.
