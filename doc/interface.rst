Jeddah-EQ interface
===================

Jeddah-EQ takes two diversity branches of SOQPSK-TG samples on an AXI4-Stream sink, equalizes and detects them, and sends one decision per bit on an AXI4-Stream source. It is controlled over a register ring that is daisy-chained with its neighbors. This note gives what is seen at the ports and in the registers. The internal units, the slot schedule and the number formats are in the Jeddah-EQ specification.

Ports
-----

Every input is sampled and every output is driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Side
     - Port
     - Direction
     - Width
     - Clock
     - Description
   * - west
     - ``clk``
     - in
     - 1
     -
     - core clock, 79 MHz (12.66 ns)
   * - west
     - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - west
     - ``s_axis_tdata``
     - in
     - 48
     - ``clk``
     - one sample time of both branches: [11:0] RHCP I, [23:12] RHCP Q, [35:24] LHCP I, [47:36] LHCP Q
   * - west
     - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - sample beat valid
   * - west
     - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - sample beat accepted
   * - east
     - ``m_axis_tdata``
     - out
     - 8
     - ``clk``
     - [0] decided bit, [1] lock, [7:2] reliability
   * - east
     - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - decision beat valid
   * - east
     - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - decision beat accepted
   * - north
     - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 12.5 MHz (80 ns), asynchronous to ``clk``
   * - north
     - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - north
     - ``ring_din``
     - in
     - 1
     - ``ring_clk``
     - ring serial data from the previous block
   * - north
     - ``ring_load``
     - in
     - 1
     - ``ring_clk``
     - ring frame load strobe
   * - north
     - ``ring_dout``
     - out
     - 1
     - ``ring_clk``
     - ring serial data to the next block
   * - north
     - ``test_mode``
     - in
     - 1
     - static
     - scan test mode: bypasses the reset synchronizers and opens the clock gates
   * - north
     - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - north
     - ``scan_in``
     - in
     - 9
     - see below
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - north
     - ``scan_out``
     - out
     - 9
     - see below
     - scan chain outputs

No signal pin is placed on the south edge. In functional mode ``test_mode`` and ``scan_en`` must be held low. The scan chains are stitched after synthesis, so in the RTL ``scan_in`` is unread and ``scan_out`` is driven low.

Sample stream
-------------

Each beat on the sink is one sample time (half a bit) of both branches. Beats alternate between the even and the odd polyphase half of a bit. The first beat accepted after a core reset is the even half of bit 0, and the count continues from there for as long as ``rst_n`` stays high. A restart command does not change the phase.

The stream carries no phase marker, so the front end must see ``rst_n`` and treat it as the reset of the stream. When ``rst_n`` falls, the front end drops the beat that it offers or holds, even an odd half whose even half was accepted. After ``rst_n`` rises, the first beat that it offers is the even half of a bit. A front end that kept an odd half across a core reset would pair the odd half of every bit with the even half of the next one for good, and neither the constant-modulus error nor the detector would show it.

- A beat is accepted in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
- ``s_axis_tready`` is low while the core is in reset, during the init pass that follows, and until the taps have been initialized after ``RUN`` is first set. Beats offered after ``rst_n`` rises are not lost while ``s_axis_tready`` is low, since the source holds them.
- The sink holds four beats. Once a full bit is buffered the sequencer starts a slot for it, if ``RUN`` is set and the decision FIFO has room.
- ``s_axis_tready`` falls when the sink is full. This happens when the source runs faster than one bit per slot, while ``RUN`` is clear, and when the decision stream is stalled.

Decision stream
---------------

Every slot produces exactly one decision beat. The beat of slot n carries the final decision for bit n - J - D, where J is the matched filters' look-ahead and D the survivor depth, both given in the specification. The first J + D beats after a core reset carry decisions on the zero history. After lock the decisions are the transmitted bits up to the carrier phase: all inverted at 180 degrees, every other bit inverted at 90 and 270 degrees. Frame sync or the decoder must resolve all four.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [0]
     - ``bit``
     - final decision
   * - [1]
     - ``lock``
     - ``STATUS.LOCK`` at the time the decision was formed
   * - [7:2]
     - ``reliability``
     - unsigned, saturated metric difference of the final decision (specification, detector section)

- The decision FIFO holds eight beats. ``m_axis_tvalid`` stays high until the beat is taken, and ``m_axis_tdata`` is stable while it waits.
- The sequencer starts a slot only when the FIFO can take that slot's beat and every beat still in flight. Back-pressure on ``m_axis_tready`` therefore stops slots, then fills the sink, and then drops ``s_axis_tready``. No sample and no decision is lost or repeated.
- ``m_axis_tvalid`` is low while the core is in reset. A core reset discards the beats in the FIFO.

Register ring
-------------

The ring is a 48-bit shift register clocked by ``ring_clk``. At each rising edge with ``ring_load`` low, the register shifts by one place toward its most significant bit and takes ``ring_din`` into bit 0. ``ring_dout`` is the most significant bit, so a frame is sent most significant bit first and leaves the block 48 edges after it entered. Neighbors are chained ``ring_dout`` to ``ring_din`` and share ``ring_clk`` and ``ring_load``.

At a rising edge with ``ring_load`` high, the register does not shift. Its frame is taken as a command and, in the same edge, the register is loaded with the response to the previous command. The response to a command is therefore shifted out while the next command is shifted in.

Command frame
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [47:46]
     - ``op``
     - 00 no operation, 01 read, 10 write, 11 no operation
   * - [45:40]
     -
     - ignored
   * - [39:32]
     - ``address``
     - register byte address (word aligned, bits [1:0] ignored)
   * - [31:0]
     - ``data``
     - write data, ignored for a read

Response frame
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [47]
     - ``done``
     - the command was executed by the core
   * - [46]
     - ``no_response``
     - the core was in reset or in its init pass when the command was loaded, or a core reset came before the command's answer returned; whatever the command did is undone by that reset, and it never runs later
   * - [45]
     - ``error``
     - executed with an error: unknown address, write to a read-only register, or a refused tap write
   * - [44]
     - ``busy``
     - this load found the previous command still in the core, so the frame loaded now was dropped; ``op`` and ``address`` echo the dropped frame and ``data`` is zero
   * - [43:42]
     - ``op``
     - echo of the command's op
   * - [41:40]
     -
     - zero
   * - [39:32]
     - ``address``
     - echo of the command's address
   * - [31:0]
     - ``data``
     - read data, zero for a write

A no-operation command (op 00 or 11) returns zeros in every field but ``done``. A response with ``no_response`` or ``error`` set has ``data`` zero, and ``no_response`` comes with ``done`` and ``error`` clear. Before the first command after a ring reset the response register holds zeros.

Ring timing
~~~~~~~~~~~

- A command crosses into the core domain as a held frame qualified by a synchronized toggle, and its response crosses back the same way. Every command, tap accesses included, completes within 12 ring clock periods of its load, whether slots run or not.
- The host must leave at least 16 ring clock periods between loads. Full frames (48 shifts) meet this by a wide margin.
- A load that finds the previous command still in the core drops its own frame and captures a response with ``busy`` set. The earlier command still completes, and its response is captured at the next load.
- When ``STATUS.READY`` is low (core reset or init pass), the ring does not pass the command to the core. The response captured at the next load has ``no_response`` set. Such a command is never executed later.

Register map
------------

Registers are 32 bits wide. Bits not listed read as zero and are ignored on write. RW registers read back what was written. A write to a read-only register, or any access to an unlisted address, completes with ``error`` set and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``RUN``, [1] ``FREEZE``, [2] ``DD_ENABLE``
   * - 0x04
     - ``COMMAND``
     - WO
     -
     - [0] ``RESTART``, [1] ``CLEAR_COUNTERS``; reads as zero
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - [0] ``READY``, [1] ``ACTIVE`` (a slot, a pending restart or a tap initialization is in progress), [2] ``DD``, [3] ``LOCK``, [8] ``TAP_REFUSED`` (W1C), [9] ``LOCK_LOST`` (W1C); a write clears the W1C bits set in its data and is not an error
   * - 0x0C
     - ``BIT_COUNT``
     - RO
     - 0
     - [31:0] slots completed since the last core reset or ``CLEAR_COUNTERS``, wrapping
   * - 0x10
     - ``TAP_INDEX``
     - RW
     - 0
     - [5:0] global tap index t
   * - 0x14
     - ``TAP_DATA``
     - RW
     -
     - [15:0] tap I, [31:16] tap Q; read returns tap t, write writes tap t
   * - 0x18
     - ``CENTER_INDEX``
     - RW
     - 0x0000_0005
     - [5:0] global index of the tap that starts at ``CENTER_VALUE``
   * - 0x1C
     - ``CENTER_VALUE``
     - RW
     - 0x0000_4000
     - [15:0] I, [31:16] Q of the start value of the center tap, two's complement at 2^-14 (0x4000 is 1.0); every other tap starts at zero
   * - 0x20
     - ``CMA_MODULUS``
     - RW
     - 0x0000_03E8
     - [19:0] constant-modulus target R2, unsigned, compared with (I^2 + Q^2) >> 12 of the equalizer output
   * - 0x24
     - ``DD_THRESHOLD``
     - RW
     - 0x0500_8000
     - [23:0] error power below which acquisition switches to decision-directed mode and lock is declared, [27:24] averaging shift of the error power during acquisition
   * - 0x28
     - ``LOSS_THRESHOLD``
     - RW
     - 0x0818_0000
     - [23:0] error power above which lock is lost and acquisition restarts in constant-modulus mode, [27:24] averaging shift of the error power while locked
   * - 0x2C
     - ``STEP_LIMITS``
     - RW
     - 0x1F4F_A040
     - [9:0] minimum, [19:10] maximum, [29:20] start value of the variable step, each in units of 16 LSB of ``STEP_VALUE``. The minimum must not exceed the maximum.
   * - 0x30
     - ``STEP_RULE``
     - RW
     - 0x0000_0B06
     - [3:0] forgetting shift a and [11:8] error shift b of the variable step, which becomes mu - (mu >> a) + (E >> b) with E the squared magnitude of the error
   * - 0x34
     - ``POWER_RULE``
     - RW
     - 0x0410_0000
     - [23:0] regularization sigma in units of ``POWER_ESTIMATE``, [27:24] averaging shift of the power estimate
   * - 0x40
     - ``ERROR_POWER``
     - RO
     - 0
     - [23:0] smoothed power of the error in use, unsigned. A read in the cycle between a slot's averaging and its lock rule returns the averaged value.
   * - 0x44
     - ``POWER_ESTIMATE``
     - RO
     - 0
     - [25:0] received power estimate P, unsigned
   * - 0x48
     - ``STEP_VALUE``
     - RO
     - 0
     - [15:0] present variable step mu, unsigned
   * - 0x4C
     - ``LOCK_LOSS_COUNT``
     - RO
     - 0
     - [31:0] number of lock losses since the last core reset or ``CLEAR_COUNTERS``, saturating
   * - 0x50
     - ``ID``
     - RO
     -
     - [7:0] lane count L, [15:8] slot length S, [31:16] 0x4A45

The fields of 0x20 to 0x34 and the reset values marked "specification" are given in the specification's number formats section.

Control
~~~~~~~

- ``CTRL`` is sampled by the sequencer at the start of each slot. A write therefore acts from the next slot that starts after the write. A write to 0x18 to 0x34 acts on each field at that field's next use, so while slots run one error can combine old and new fields of one write.
- The first time ``RUN`` is set after a core reset, the taps are written to their start values before the first slot. ``s_axis_tready`` stays low until then.
- Clearing ``RUN`` halts the block. The slot in progress completes, its decision is sent, and its error still reaches the lanes' error queues. Setting ``RUN`` again resumes with the taps as they are.
- With ``FREEZE`` set, slots run and decisions are sent, but the taps are not updated. Each slot that starts while frozen discards the error that its update would have used.
- ``DD_ENABLE`` allows the switch from constant-modulus acquisition to decision-directed tracking. While it is clear, the block stays in acquisition and never declares lock.
- ``RESTART`` waits for the slot in progress to end, clears the error queues and the lock, returns to constant-modulus acquisition with the start step, and writes the taps to their start values. The delay line, the detector and the beat phase are kept.
- ``CLEAR_COUNTERS`` clears ``BIT_COUNT`` and ``LOCK_LOSS_COUNT``.

Tap access
~~~~~~~~~~

Taps are addressed by their global index t = 32b + 16p + k, with branch b (0 RHCP, 1 LHCP), phase p (0 even, 1 odd) and k from 0 to 15.

- A read of ``TAP_DATA`` completes in every state. While slots run it returns the value that the filter reads for tap t in the next slot, before that slot's update. While no slot runs (``RUN`` clear, the sink empty, or the decision stream stalled), the tap bank is read directly once any update write still in flight has landed, and the tap is returned as stored.
- The update writes of the last slot that adapts land within 6 cycles after that slot ends, whether or not another slot follows. Tap writes from the ring and the start-value writes of a tap initialization wait for them.
- A write of ``TAP_DATA`` is carried out only while ``FREEZE`` is set or ``RUN`` is clear. It lands in a cycle in which the filter does not read that tap, after any update write still in flight. The first slot that starts after the command completes uses the new value.
- A write of ``TAP_DATA`` while the taps adapt (``RUN`` set and ``FREEZE`` clear) is refused. Nothing is written, the response has ``error`` set, and ``STATUS.TAP_REFUSED`` is set.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ring tap write while the taps adapt
     - refused as above; the adaptation is not disturbed
   * - ring tap write while frozen, against the filter's read of the same tap
     - the write waits for a cycle without that read; the read sees the old value in that slot
   * - ring tap read against the update of the same tap
     - the read returns the filter's value, before the update
   * - hardware sets a W1C status bit in the cycle in which the ring clears it
     - the bit stays set
   * - ``CLEAR_COUNTERS`` in the cycle in which a counter counts
     - the count is cleared and the event is then counted, so the counter reads 1
   * - ``RESTART`` and ``RUN`` cleared in one write
     - the taps are initialized and the block then stays halted
   * - ring load while ``rst_n`` is held or during the init pass
     - ``no_response``; the command is never executed
   * - ring load just after ``rst_n`` falls, while the ring's copy of ``STATUS.READY`` is still high
     - ``no_response``; the command is never executed
   * - ring tap read while no slot runs
     - read directly from the tap bank after any update write in flight; completes within the ring timing above
   * - ``ring_rst_n`` while a command is in the core
     - the command runs at most once and its response is lost
   * - ``rst_n`` while a command's answer is on its way to the ring
     - either ``done`` with the command's own data or ``no_response``
   * - two loads closer than the command's completion
     - the second frame is dropped with ``busy``; the first completes once
   * - ``m_axis_tready`` low against a slot that would produce a beat
     - the slot waits; the order of samples and decisions is kept

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock domain. With ``test_mode`` high the synchronizers are bypassed and the port resets act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - First cycles after release
   * - ``rst_n`` alone
     - Resets every register, the sequencer, the FIFOs, the detector and the error unit. The decision FIFO is emptied and the sample sink drops its beats, and the front end restarts at an even beat (sample stream above). Delay bank contents are then cleared by the init pass, and taps are written when ``RUN`` is set. The ring keeps shifting. A command still in the core completes with ``no_response`` and is never executed later.
     - The core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises. The init pass then writes all 256 words of every delay bank, and ``STATUS.READY`` rises when it ends. Until then ``s_axis_tready`` is low and ring commands get ``no_response``.
   * - ``ring_rst_n`` alone
     - Clears the ring shift register and the response flags. The held command frame keeps its contents. The core side clears its end of the command handshake within four ``clk`` cycles and drops the response to a command still in the core. Registers and the data path run on.
     - The ring leaves reset at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Bits presented at those two edges are not shifted in, and ``ring_dout`` is low until the register has shifted. The first load after that returns a zero response.

Neither reset clears anything in the other clock domain. The ring side sees a core reset through its synchronized copy of ``STATUS.READY``, and the core side sees a ring reset through a synchronized copy of the ring's released reset. Each side clears its own end of the command handshake while that copy is low. Both clocks must therefore run while either reset is asserted, and ``ring_clk`` must run until ``STATUS.READY`` is high again.

A command whose load comes within 12 ring clock periods before a ring reset is executed at most once, and its response is lost. A command whose answer is on its way to the ring when ``rst_n`` falls is reported either as done, with its own data, or as ``no_response``, and in both cases the reset undoes what it did. The tap banks are the exception, because a core reset does not clear them. A tap write that reached its bank before ``rst_n`` fell stays there, and a tap read between the reset and the next time ``RUN`` is set returns the bank as it stands, not a reset value. No reset makes a command run twice, run in part, or run after it was reported as ``no_response``.

Scan
----

Every flop except synchronizer stages is a scan flop. Chains 0 to 7 are on ``clk`` and chain 8 is on ``ring_clk``. In shift mode (``test_mode`` and ``scan_en`` high) both clocks run at 20 MHz, and chain i shifts from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths are given in the layout records.
