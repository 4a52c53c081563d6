Bench, coverage and mutants
===========================

We ran ``make ci`` on a clean clone of b10abe2 with an empty HOME (``.ci/run``). It took 43 minutes, 20 of them in timing-driven global placement, and ended with exit status 0. The sign-off part was ``signoff run signoff/jeddah_eq.toml --only lock,design,bench,mutants,coverage``. The clone had no locked folder beside it, so ``lock`` printed N/A there. The lock itself passes in the working checkout (``signoff lock``).

Bench
-----

All nine runs pass on the RTL, in 20.3 s of simulation together (limit 40 s).

::

    PASS  bench        13 of 13 items passed, 51 s
    figures: bench_cycles_per_bit=20 bench_steady_start_ns=51988 bench_steady_end_ns=8.0323e+05

The workload run measures 20 cycles per bit between 52 us and 803 us, which meets the locked goal of at most 20.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - bar
   * - lines
     - 975 of 977 (99.8%)
     - 90%
   * - branches
     - 416 of 418 (99.5%)
     - 90%

Not reached: the divider's last-quotient correction in ``eq_error`` (lines 496 and 497) and the ``test_mode`` arm of ``eq_reset_sync``, which the bench holds low because scan is not part of the functional bench. No line is excluded.

Mutants
-------

29 of 30 mutants over all modules and 18 of 20 in control logic were caught (bars 26 of 30 and 14 of 20). One control mutant was set aside by the tool's rule (a RAM's idle pins). Three survive, and we found no port-level test that can see them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 22
     - lane 3's tap-bank write select stuck active (``update_3 || store_enable`` at 1)
     - the port then rewrites the word that its write register already holds, which is the value the RAM has
   * - 90
     - lane 0's MAC clock gate enable stuck at 1
     - the MAC group's registers then load in idle cycles, but nothing reads them before the next slot reloads them; power only
   * - 100
     - lane 0's ``read_access`` without reset
     - the reset synchronizer holds the core in reset for two more edges after ``rst_n`` rises, and the register is cleared by its own input in that time

These are listed as weaknesses of the bench, not as proved equivalences. The earlier survivor in the center-tap lane select (24) is caught since the scenarios read back all 64 taps after the first tap initialization.

Not run
-------

Gate-level simulation (gatesim) needs the final netlist and has not been run.
