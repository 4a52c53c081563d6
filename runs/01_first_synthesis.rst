First synthesis at full size
============================

The RTL of commit b4d8f1e was synthesized with ``make synth`` (flow/synth.tcl, Yosys 0.69, 3 min 16 s on one
core) at the default of four lanes, and once more at three and five lanes with ``SYNTH_PARAMS=NUM_LANES=3``
and ``NUM_LANES=5`` into scratch build folders. The figures come from ``build/jeddah_eq/1_synth.cells.txt``.

Mapping
-------

Yosys reads the RTL with read_slang, keeps every unit as its own module and maps multipliers to Booth
encoders with carry-save trees and the carry-propagate adders to Sklansky prefix trees. ABC then maps
for delay at ss_100C_1v60 with a target of 6.5 ns and recovers area on every path shorter than that. On a
single-cycle 12x16 complex product we compared this with ABC's default area-flow mapper:

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - path after repair_timing, no wires
   * - default (&nf)
     - 3,660
     - 13.9 ns
   * - map, no delay target
     - 8,294
     - 7.8 ns
   * - map, 6.5 ns target
     - 6,072
     - 8.8 ns

The default script leaves the product trees too deep for a 12.66 ns stage once wires, scan muxes and the
uncertainty are added. The delay mapper builds its trees from small nand, nor and inverter cells, so it
gives about 1.6 times the cells of the default script for the same function.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - lanes
     - cells, macros aside
     - logic cells (no buffers or ties)
     - flops
     - cell area (um2)
     - macros
   * - 3
     - 64,960
     - 63,330
     - 4,905
     - 405,301
     - 6
   * - 4
     - 77,914
     - 75,978
     - 5,656
     - 478,185
     - 8
   * - 5
     - 89,570
     - 87,493
     - 6,422
     - 552,353
     - 10

Each lane takes about 11,900 cells and 69,000 um2. At four lanes the error unit has 13,955 cells, the
detector 8,846, the combiner 2,857, and registers, ring, sequencer and streams 4,549 together.

Cell area at four lanes is within 1% of the plan's 475,000 um2, while the count is twice the plan's
39,000 cells, so the plan's count assumed larger cells on average. The locked planned size of 78,000
cells matches the four-lane count. Four lanes is also the only count that meets both locked goals: three
lanes need 26 cycles a bit against the limit of 20, and give six macros against the required eight.

Not checked here
----------------

These runs check mapping and size only. Timing at placement is in the next record.
