Jeddah-EQ integration notes
===========================

Jeddah-EQ is delivered as one flat hard block, ``jeddah_eq``, in sky130hd. The die is 2,433.40 x 1,746.24 um and holds eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Signals use met1 to met4, and met5 belongs to the chip apart from our supply hookups over the SRAMs. The block runs on a 79 MHz core clock and a 12.5 MHz ring clock. What is seen at the ports and in the registers is in the Jeddah-EQ interface note, and the design itself in the Jeddah-EQ specification. This note gives what the chip team needs to place, connect, power and time the block.

Views
-----

``make views`` writes the hand-off views into ``build/jeddah_eq/views`` from the final database and GDS, and rebuilds nothing of the flow. Revision B's views come from the same rule with its own database and constraints::

    make views BUILD_DIR=build/jeddah_eq_b SDC_FUNC=constraints/jeddah_eq_b_func.sdc SDC_SHIFT=constraints/jeddah_eq_b_shift.sdc

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jeddah_eq.gds``
     - layout, the file that sign-off judged
   * - ``jeddah_eq.lef``
     - abstract: signal pins, met4 supply pins at the met5 crossings, met5 hookups as further supply ports, obstructions on li1 to met4
   * - ``jeddah_eq.v``
     - netlist, without taps and fill
   * - ``jeddah_eq_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on extracted parasitics
   * - ``jeddah_eq_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics with the kit's max, nominal and min RC rules
   * - ``jeddah_eq_func_ss.sdc`` to ``jeddah_eq_shift_ff.sdc``
     - constraints of each mode at each corner, with the port delays as numbers

- Each corner is written in an OpenROAD session of its own. With several corners loaded, the fast model would take slow clock-to-output delays and hide hold misses at the chip.
- The timing models are written without the SDC's driving cells. ``write_timing_model`` counts a port's driving cell into every arc, the clock port's included, and the chip's own drivers would then be counted twice.
- Our own SDC counts each port delay from the clock at a register near the mean clock arrival, through a procedure of the sign-off installation. The delivered SDC sources no file. It counts each port delay from the clock's ideal edge at the port instead: an input delay gains that register's clock arrival at the corner and an output delay loses it, late for a maximum and early for a minimum delay, as the timer takes it. Each file therefore belongs to one corner. At ss in functional mode on run 7's database, the worst port slacks with the delivered file equal those with our own SDC to 0.1 ps.
- ``scripts/check_views.py`` runs with every ``make views``. It holds the abstract's pins to the database's block pins (names, layers, edges and shapes) and checks that met1 to met4 are obstructed, that met5 carries only the hookups, that no SDC sources a file or names a path, and that the clock insertion delay of the models falls from ss to ff. It must then reject each of the spoiled copies in ``tests/cases/views_faults``.

Pins
----

Every signal pin lies on its edge in the order of ``flow/pin_order.cfg``, with its group centred on the edge. Coordinates are pin centres from the die origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer and shape
     - Pins in order of rising coordinate
     - Centres
   * - west
     - met3, 1.2 x 0.3 um
     - ``s_axis_tdata[0]`` to ``[47]``, ``s_axis_tready``, ``rst_n``, ``clk``, ``s_axis_tvalid``
     - y = 803.42 to 942.14 um, every 2.72 um
   * - east
     - met3, 1.2 x 0.3 um
     - ``m_axis_tdata[0]`` to ``[7]``, ``m_axis_tvalid``, ``m_axis_tready``
     - y = 860.54 to 885.02 um, every 2.72 um
   * - north
     - met2, 0.14 x 0.56 um
     - ``ring_din``, ``ring_load``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``, ``ring_dout``
     - x = 1,194.39 to 1,238.55 um, every 1.84 um
   * - south
     - none
     -
     -

Power
-----

We assume that the chip runs its met5 straps east to west across the block, 1.6 um wide at a pitch of 54.4 um for each net, counted from the block's die origin: VPWR centred at y = 27.2 + 54.4 k um and VGND at y = 54.4 k um. The block must be placed so that this grid falls on the chip's straps. A different pitch or offset moves the supply pins and needs a new run of the power grid.

- VPWR and VGND are pins on met4, 1.6 x 1.6 um, wherever a chip strap crosses our met4 strap of the same net: 936 for VPWR and 788 for VGND. The chip joins each with a via4 from its strap.
- Over each SRAM our met4 straps stop at the macro halo, and met5 hookups on the chip's tracks reach the SRAM's supply pins. The abstract gives them as further ports of VPWR and VGND, not as obstructions. A chip strap over an SRAM lies exactly on one of them and carries the same net. As a port, the overlap is a plain connection. As an obstruction, every chip strap would have to be cut over every SRAM.
- Between the hookups, and everywhere outside the SRAMs, met5 is free for the chip.

Static drop is limited to 3% per rail, from the chip's supply to the cells, and the drops of the chip and the block add. We keep 1% for the block and leave 2% to the chip.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Worst at a standard cell
   * - VPWR
     - 1.74 mV (0.10%)
     - 0.59 mV
   * - VGND
     - 1.93 mV (0.11%)
     - 0.77 mV

- The figures are sign-off's static analysis at tt_025C_1v80, fed only at the met4 crossings, with ideal supplies there, at 142 mW on the workload. The chip's own drop is not in them.
- The worst drop lies at the supply pins of lane 1's tap bank. Current that the chip's straps would feed straight into the hookups is not counted, which puts the figures on the safe side.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Mean insertion delay at ss / tt / ff
   * - ``clk``
     - 12.66 ns (79 MHz)
     - everything but the ring shift register
     - 3.19 / 1.79 / 1.19 ns
   * - ``ring_clk``
     - 80 ns (12.5 MHz), asynchronous to ``clk``
     - ring shift register
     - 1.28 / 0.72 / 0.49 ns

The insertion delays are the mean clock arrival at the registers of run 12's routed database of revision A (release 1.3, built from acd55ff), without derates, as ``make views`` reports it (``views: func ss mean arrival of clk 3.1934 ns``, tt 1.7876 ns, ff 1.1882 ns; ``ring_clk`` 1.2814, 0.7243 and 0.4889 ns). Revision B keeps the tree, and its figures differ by less than 5 ps (``clk`` 3.1961, 1.7892 and 1.1893 ns). Port budgets count from this arrival, and the chip must clock our neighbors' port registers close to it.

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain. Each must reach its synchronizers within 12.66 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - After release
   * - ``rst_n``
     - Resets the core domain. The decision stream is emptied, the sample sink drops its beats, and a ring command in the core completes with ``no_response``. The ring keeps shifting.
     - The core leaves reset at the second ``clk`` edge. An init pass then clears the delay banks (256 cycles), and ``STATUS.READY`` rises. Until then ``s_axis_tready`` is low and ring commands get ``no_response``.
   * - ``ring_rst_n``
     - Clears the ring shift register and the response flags. The core drops the response to a command in flight, and registers and data path run on.
     - The ring leaves reset at the second ``ring_clk`` edge. ``ring_dout`` is low until the register has shifted, and the first load returns a zero response.

- Neither reset clears anything in the other domain. Both clocks must run while either reset is asserted, and ``ring_clk`` must run until ``STATUS.READY`` is high again.
- The sample stream carries no phase marker. When ``rst_n`` falls the front end must drop the beat that it offers, and after release it must start with the even half of a bit.

Port budgets
------------

Delays count from the mean clock arrival at our registers. Every minimum delay is 0 ns. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output sees 25 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``s_axis_tdata``, ``s_axis_tvalid`` (in), ``s_axis_tready`` (out)
     - ``clk``
     - 4.5 ns
     - 4.5 ns
   * - ``m_axis_tready`` (in), ``m_axis_tdata``, ``m_axis_tvalid`` (out)
     - ``clk``
     - 5.5 ns
     - 5.5 ns
   * - ``ring_din``, ``ring_load`` (in), ``ring_dout`` (out)
     - ``ring_clk``
     - 40 ns
     - 40 ns
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``clk``
     - 5.06 ns
     - 20 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 32 ns
     - 20 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 12.66 ns to every synchronizer, no hold check
     - 12.66 ns
   * - ``test_mode``, ``scan_en``
     - none
     - held low
     - held high

An input budget is the time that the chip may take after our registers' mean clock arrival, and an output budget is the time that the chip needs before the next edge. The scan ports keep a share of the period in functional mode, so that every port stays timed.

Register ring
-------------

The ring is a daisy chain. Our ``ring_dout`` drives the next block's ``ring_din``, and all blocks share ``ring_clk`` and ``ring_load``.

- Each block adds a 48-bit shift register. A frame leaves us 48 ``ring_clk`` edges after it entered, most significant bit first.
- Every command completes within 12 ring periods of its load, and the host must leave at least 16 ring periods between loads.
- The link from one block's ``ring_dout`` to the next block's ``ring_din`` has no logic and a minimum delay of 0 ns. ``ring_clk`` must therefore reach neighboring blocks with less skew than the clock-to-output delay of the sending flop plus the wire. Inside the block ``ring_clk`` has at most 0.20 ns of skew for the same reason.

Test mode and scan
------------------

In functional mode ``test_mode`` and ``scan_en`` must be held low. With ``test_mode`` high every clock gate is open and the port resets act directly on the flops, bypassing the synchronizers. The resets must then be held high while the chains shift. With ``scan_en`` high as well, chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. Both clocks shift at 20 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0
     - ``clk``
     - 698
   * - 1 to 7
     - ``clk``
     - 697
   * - 8
     - ``ring_clk``
     - 97

Every flop except the synchronizer stages is on a chain. The lengths are those of runs 9 and 10, whose placements are the same database, and the scan shift simulation flushes every chain on the final netlist.

Estimates
---------

The SRAM has only a typical view, which stands in at ss and ff with a 10% derate. The following figures rest on it and are estimates:

- the setup and hold slack of every path into or out of an SRAM, in sign-off and in the ss and ff timing models,
- the SRAM power (72.6 mW of the 142 mW), and with it the IR-drop figures above,
- the SRAM clock-pin figures of the clock-tree report.
