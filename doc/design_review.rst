Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it, and nine faults were shown with a failing case. A second review of the plan added R10 to R14, and the review of the rebuilt ``clk`` tree added R15 to R20. That review worked on the specification's clock-tree section as it stood before the new tree's first detailed route; the section changed afterwards in two points, the cap of the balance on the mean insertion delay and a global-route stage that repeats slow nets instead of balancing, and those two points were not reviewed again. The table keeps each finding, its fix as it stands in the specification, and the bench run or flow run that covers it. Bench runs are the ``+test=`` names of ``tb/jeddah_eq_tb.sv``. Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The ring's request toggle and the core's last-seen copy were each reset by one domain only. A ring reset alone after an odd number of commands flips the toggle, and the core executes a stale frame. A core reset alone replays the last command, and a command loaded while ``rst_n`` is held runs later although it was reported as no-response.
     - Both ends of the handshake return to zero after either reset. Each side clears its own end while the other side's synchronized level shows that side in reset (R11). The core copies the frame when it accepts it. No-response comes from the synchronized core-not-ready status.
     - ``core_reset`` and ``ring_reset``: each reset alone in mid-traffic and mid-transfer, after an odd and an even number of commands, a load while ``rst_n`` is held, and an access in the first cycle after each reset ends, with register read-back for lost or extra writes.
   * - R2
     - high
     - The error's repeater stage sat in the gated MAC group and the update group was gated while frozen or halted. One idle slot lost the error of bit n-4, and every later update paired with the wrong bit.
     - The repeater, the landing register and the error queue run on the lane's ungated clock. The update gate opens one slot before the first update after a halt or freeze.
     - ``freeze`` and ``slow`` (input at about 2.6 Mb/s so that a third of the slots are followed by an idle slot, halts, freeze and unfreeze), ``restart`` (random gaps, back-pressure, halt and resume), ``backpressure`` (long stalls), all against the model's decisions and tap read-back. With the repeater moved onto the gated clock in a scratch copy of the RTL, ``slow`` fails at beat 39 while ``workload`` passes.
   * - R3
     - high
     - A ring tap write in a free port-0 cycle met the port-1 read of the same word, and the write-back of the old tap plus its update overwrote it. At L = 3 and 5 no schedule avoids the same-address cycle.
     - Tap reads capture the filter's own port-1 read. Tap writes are carried out only while frozen or halted, in a cycle without a port-1 read of that word, and are refused with an error otherwise.
     - ``freeze`` (writes to the first, a middle and the last tap while frozen, read-back and later outputs against the model), ``refused`` (write while adapting: error, ``TAP_REFUSED``, taps unchanged). The assertion in ``eq_sram`` fails on a same-address read and write in one cycle in every run.
   * - R4
     - high
     - With look-ahead J the tentative decision is bit n-4-J, not n-4. The DD error was paired with the wrong window, and at the CMA to DD switch one bit's error was used twice.
     - Every error, CMA and DD, refers to bit n-4-J. The update in slot n uses bit n-6-J's window.
     - ``acquisition`` and ``workload``: decisions and the read-back of all 64 taps match the bit-exact model across the switch. The model asserts that each bit's error is applied at most once.
   * - R5
     - high
     - ``addr0``, ``addr1`` and ``wmask0`` of the SRAM have a 40 ps max transition in the Liberty that no cell meets at SS, so the flow's repair loops on 160 pins.
     - The pins are listed under ``[[timing.macro_pin]]`` and held to the SDC's transition limit. The flow reads a run-time copy of the view without the 40 ps limit.
     - Run 4 (placement of a clean checkout): repair_design runs once with no RSZ-0090 on these pins. Sign-off's electrical check on the routed database is still to come.
   * - R6
     - medium
     - Only ``addr1[0]``, ``clk1`` and ``dout1`` are on the SRAM's top edge. Flops beside ``addr1[1:7]`` at the port-0 end sit on another clock branch than ``clk1``, and the bank gap carries about 70 wires, not 32.
     - Address and select flops sit beside their port's clock pin, and ``addr1[1:7]`` runs down the gap with a full cycle. The gap budget counts 70 wires.
     - Closed by run 8. ``flow/port_registers.tcl`` places the 347 registers that drive SRAM inputs and the 320 flops that capture SRAM outputs beside their pins before global placement (mean 14 and 16 um from the pin, one capture flop more than 50 um away). The worst slew at an SRAM input is 0.40 ns at ss (``make report-sram-pins``, an estimate on the typical-only view), within the view's 0.5 ns. A 32-bit bus spans 180 um of the edge, so 289 of the 347 registers stay more than 100 um from their port's clock pin. The clock tree hangs the SRAM clock pins on copies of the leaves that clock their registers, and they arrive 0.07 ns ahead of the flops' mean at ss (``make checks-clock``). The bank gap routed without overflow, and sign-off's hold check at ff passes on every SRAM pin.
   * - R7
     - medium
     - At L = 5 the 48% outline is 2,636 um wide, and a row of five macros needs at least 2,639 um.
     - Two rows serve L = 3 and 4. At L = 5 the fifth lane's pair goes in the middle band, and that arrangement is reviewed before use.
     - ``scripts/check_floorplan.py`` on the placed database at the chosen L = 4 (macros legal inside the core, channel widths).
   * - R8
     - medium
     - The init pass used the reset value of the center tap 3.2 us before the host could program it through the ring.
     - The init pass after reset clears the delay banks only. The taps are initialized when ``RUN`` is set or a restart is written, and ``s_axis_tready`` stays low until then.
     - ``restart``: a non-default center tap and parameters programmed after reset, all 64 taps read back after the first initialization, first outputs against the model. ``core_reset``: a beat offered in the first cycle after reset ends is not accepted.
   * - R9
     - medium
     - Revision B tightened hold uncertainty with one named clock entry, so ``ring_clk`` would have been signed off at 40 ps.
     - Revision B's configuration uses a clock entry of name ``*`` with modes ``func`` and ``shift``, and its SDC sets 60 ps on both clocks.
     - Closed by run 9. ``signoff/jeddah_eq_b.toml`` has the ``*`` entry, and B's sign-off run on run 9's database judged hold with 60 ps on both clocks in both modes and ended SIGNOFF PASS (worst hold +0.045 ns at ff, ``sdc`` and ``clocks`` pass).
   * - R10
     - high
     - With ``RUN`` clear or the sink empty, a ring read of a tap waited for the filter's port-1 read of that tap, which never came. The handshake holds one command, so the host could not send the write that ends the halt, and register access stayed dead.
     - The RTL already reads port 1 directly when no fetch and no update write is due, with the MAC group's clock enabled for the capture. A fetch of the same tap that comes first is captured instead. The interface now says that a tap read completes in every state, within the 12 ring periods of every command.
     - ``idle_tap_read``: tap reads while halted and while starved of samples, against the taps as stored.
   * - R11
     - high
     - A ring reset alone cleared the core's last-seen toggle and the request synchronizer asynchronously and with skew, so their compare could pulse at a ``clk`` edge. The unreset frame copy then reloaded from a frame that the same reset was clearing, after the sequencer had accepted a tap write from it. A core reset alone did the same to the ring's response compare, so the host could read a done frame with wrong data.
     - No flop is cleared by the other domain's reset. Each side sees that reset as a synchronized level (``STATUS.READY``, the ring's released reset), clears its own end on its own clock, and acts on a toggle edge one cycle after it appears, only while the level is still high. The command frame and the response hold have no reset.
     - ``ring_reset`` and ``core_reset``: each reset alone after odd and even command counts and during a tap access. Zero-delay simulation cannot show reset skew, so the case is closed by structure: no ``eq_ring`` flop has the other domain's reset. ``make checks-handshake`` adds that skew in a model of ``eq_sync`` whose reset arrives late and whose first stage can resolve either way, runs ``eq_ring`` under random and directed resets of both domains, and fails on a command that runs twice, runs from a frame that was never loaded, changes under the sequencer or is answered with the wrong data or flags.
   * - R12
     - medium
     - The tap-write flops sat in the update group. Closing its gate at a freeze could leave port 0 selected on tap 15 while port 1 read it, or leave an update pending that later overwrote a host value.
     - Not so in the RTL. Every tap bank port register runs on the lane clock, the gate follows the update stages, and host and start-value tap writes wait for the 6-cycle update tail. The specification and the interface now state this.
     - ``freeze``: writes to the first, a middle and the last tap right after a freeze, with read-back and later outputs against the model. The assertion in ``eq_sram`` fails on a same-address read and write in every run.
   * - R13
     - medium
     - A load during the init pass, or just after it, could be reported as no-response from the ring's stale copy of READY while its toggle still reached the core and ran, so the host repeated it.
     - The ring already passes a command only while its copy of READY is high and otherwise answers no-response with the toggle unchanged. The core side also ignores toggle edges while its own READY is low.
     - ``core_reset``: loads while ``rst_n`` is held, during the init pass and in the first ring cycle after release, with register read-back for lost or extra writes.
   * - R14
     - high
     - A core reset between the two halves of a bit left the front end holding the odd half, which the sink took as the even half of bit 0. Every later bit joined the odd half of one bit to the even half of the next, and neither the constant-modulus error nor the detector shows it.
     - The interface makes ``rst_n`` the reset of the sample stream for the front end. It drops a held beat and resumes with an even half. The reference model counts beats from an even half after every reset.
     - ``core_reset``: a core reset between the two halves of a bit, with the source restarted at an even beat and the decisions after it against the model.
   * - R15
     - high
     - The farthest ``clk`` sink (``lane[1].u_lane/cross_qi[2]_reg``, 3.18 mm from the pin) arrives at 2.53 ns at ss with the specification's own stage figures and at about 2.74 ns with run 9's measured stages. Balancing only delays parents, so no tree of this structure reaches the 2.4 ns mean insertion target.
     - None in this revision. The target stays as derived, because it follows from the timing budget, and the miss stays in ``signoff/pending`` with its figure. The rebuilt tree is held to run 9's 3.44 ns instead.
     - Run 10 (``runs/16_release_1_1.rst``): mean insertion 3.390 ns at ss, held under run 9's 3.443 ns; the miss stands in ``signoff/pending``.
   * - R16
     - medium
     - A scan link whose two flops hang on different leaves' parents (``lane[0].u_lane/imag_sum[20]_reg`` to ``delay_write_data[0]_reg``) shares only the root buffer. At ff the 5% derate on the unshared tree costs up to 0.125 ns, so such a link can miss hold with revision B's 60 ps while its link skew passes 0.15 ns. Run 9 has 1,187 such links.
     - The specification now states that the ff link target assumes a shared parent, and that a link across parents relies on hold repair. Hold itself is judged by sign-off at ff with the derates, for both revisions.
     - Run 10: the worst ff link, 0.312 ns, joins the register tree to lane 1's update-gated tree on two parents; sign-off's hold at ff passes for A (+0.034 ns, 40 ps) and B (+0.024 ns, 60 ps).
   * - R17
     - medium
     - Run 9's tree, balanced at ss as planned, gives 0.338 ns at ss but 0.230 to 0.242 ns at tt, because the skew left under each parent and the delay cells scale by 0.68 to 0.72 from ss to tt, not by the 0.57 that the tt target assumes.
     - None to the target, which stays as derived. The tt figure is measured on the routed tree and a miss goes into ``signoff/pending``.
     - Run 10: tree skew 0.947 ns at ss and 0.561 ns at tt, a ratio of 0.59; both miss, in ``signoff/pending``.
   * - R18
     - medium
     - Clock nets that the estimate holds under 0.6 ns routed up to 1.66 times slower in run 9 (``gate_clock_11``), so a net at the clock-tree stage's bound could reach the 0.85 ns at which the ECO stage repeats it.
     - The global-route stage gives every net of a leaves' parent or of a leaf whose loads pass 0.5 ns at ss on global-route parasitics a repeater before timing repair, the skew stage repeats any clock net over 0.85 ns on extracted parasitics, and ``make checks-eco-clock`` fails if the ECO stage adds a clock cell.
     - Run 10: the global-route stage repeated two nets, the skew stage found no clock net over 0.85 ns, and A's ECO stage added no clock cell (``make checks-eco-clock`` passes).
   * - R19
     - low
     - ``ring_clk`` links have 0.20 ns of clock-to-output less 0.037 ns of hold and revision B's 60 ps, which leaves 0.18 ns, so a ring tree right at its 0.20 ns target would miss hold on a link with no logic.
     - None to the target, which stays as derived. The ring tree measures far below it, and hold is judged by sign-off.
     - Run 10: ``ring_clk`` tree skew 0.079 / 0.049 / 0.036 ns at ss / tt / ff; sign-off's hold passes for both revisions.
   * - R20
     - low
     - The gate taps hang on the root buffer's output, so a path from a gated flop to a free flop shares only about 0.54 ns of the tree and U reaches 1.86 ns, above the 1.7 ns that the setup budget allows at a 0.40 ns skew.
     - None. The setup budget is judged by sign-off on the routed tree with the derates, and the specification notes that the gated paths share less than the trunk.
     - Run 10: sign-off's setup at ss passes with +0.475 ns (A) and +0.530 ns (B); A's worst path runs from a register-tree flop (clock at 3.647 ns) to a flop behind lane 1's update gate (2.865 ns).
