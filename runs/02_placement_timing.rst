Setup at placement
==================

We placed the netlist with ``make place`` and sorted every endpoint's worst setup path into classes with
``make timing`` (flow/report_timing.tcl, report in ``build/jeddah_eq/reports/3_place.timing.txt``). The
figures are at ss_100C_1v60 in mode func, with scan flops and clock gates in place, 5% derates, 0.38 ns of
setup uncertainty, ideal clocks and wires estimated from the placement. Placement runs repair_design but no
setup repair. The SRAM figures rest on its typical-only view with a 10% derate, so they are estimates.

First placement
---------------

Two placements of the netlist of b4d8f1e (77,914 cells) gave -0.84 ns and -1.52 ns, with a change of the
placement script between them. Every failing endpoint of the second was in the detector::

    registers, u_detector   -1.516   67   -39.9   u_detector/extra[0][2]_reg/Q -> u_detector/metric[91]_reg/D

The path is the add-compare-select. The margin between the two paths into a state was formed by a
three-input add, then tested for zero and sign, and only then did it select one of two further sums, so
about 40 gates lay between the branch metric registers and the state metrics (11.8 ns of logic). The
start flop also drove 115 fF at 0.89 ns of slew, which repair_design leaves alone. The RTL was changed to
form both path sums ahead of the select (fe7da4f), and the lanes' adder trees were rebuilt at the same
time (04159f5).

Second placement
----------------

The netlist of 04159f5 has 72,694 cells. Global placement took 21 minutes.

.. list-table::
   :header-rows: 1

   * - class
     - WNS, b4d8f1e (ns)
     - WNS, 04159f5 (ns)
     - failing endpoints, 04159f5
   * - detector registers
     - -1.516
     - -0.615
     - 15
   * - error unit registers
     - +0.422
     - -0.446
     - 16
   * - lane registers (worst lane)
     - +0.112
     - -0.312
     - 6
   * - combiner registers
     - +1.336
     - +1.410
     - 0
   * - SRAM read (half cycle)
     - +3.854
     - +3.655
     - 0
   * - SRAM address and data inputs
     - +9.555
     - +9.536
     - 0
   * - input ports
     - +2.119
     - +1.944
     - 0
   * - output ports
     - +5.432
     - +4.401
     - 0
   * - crossings (set_max_delay 12.66 ns)
     - +8.213
     - +10.253
     - 0
   * - whole design, WNS / TNS
     - -1.516 / -39.9
     - -0.615 / -8.0
     - 37

The 37 failing endpoints of the second placement fall in these groups::

    11  u_detector/metric[*]_reg/Q         -> u_detector/group_gap[*]_reg/D
    10  u_detector/tentative_bits[*]_reg/Q -> u_error/raw_i[*]_reg/D
     6  lane[3].u_lane/delta_q[*]_reg/Q    -> lane[3].u_lane/tap_write_data[*]_reg/D
     5  u_detector/tentative_bits[*]_reg/Q -> u_error/raw_q[*]_reg/D
     3  u_detector/metric[*]_reg/Q         -> u_detector/tentative_bits[*]_reg/D
     1  u_error/factor_b[*]_reg/Q          -> u_error/product[*]_reg/D
     1  u_detector/metric[*]_reg/Q         -> u_detector/final_bit_reg/D

The worst paths start at heavily loaded flops: metric[48] drives the six pairwise differences at 1.72 ns
from clock to Q, and tentative_bits[2] reaches the error unit at 1.38 ns. These are sizing and buffering
problems of the kind that timing repair after the clock tree takes up, not logic depth. WNS is within the
goal of about -0.63 ns at placement.

Checks on the placed database
-----------------------------

On the second placement, flow/ci_checks.tcl passed in both modes (every SDC name matches, check_setup
is clean, eight legal macros, every supply pin connected) and ``signoff run --early`` passed lock,
exceptions, constrained, sdc and the tap rule. ``signoff run --only crossings`` on the same database passed
7 of 7 items once the core reset's entry into the ring domain was listed as a reset crossing.

Open
----

- Two runs of the placement stage on this netlist wrote the same database and then exited with status 1,
  so make did not move it into place. The stage sends its output to /dev/null, so the cause was not seen.
  A later run, after changes to the placement script, exited cleanly with WNS -0.52 ns. The figures above
  come from the database that the first two wrote.
- Hold is not judged at placement, since the clocks are ideal.
- The 772 buffers that repair_design added in the first placement had no supply connection, which
  flow/ci_checks.tcl reported. The placement script now connects them.
