# Jeddah-EQ

Jeddah-EQ is the adaptive equalizer and 4-state trellis detector of an SOQPSK-TG flight-test telemetry receiver. It takes the RHCP and LHCP diversity branches as 12-bit complex samples at two samples per bit, filters each with a 32-tap fractionally spaced equalizer (even and odd polyphase halves), sums both branches into one output per bit, and detects the bits on the two principal PAM pulses of SOQPSK-TG. The taps start blind with the constant-modulus error and switch to decision-directed normalized LMS with a variable step. Four MAC lanes each own a tap bank and a delay bank (eight `sky130_sram_1kbyte_1rw1r_32x256_8`), so one decision leaves every 20 cycles of the 79 MHz core clock (3.95 Mb/s). The block is implemented in sky130hd as one level, `jeddah_eq`.

![Routed jeddah_eq](runs/layout_route.png)

The picture is the routed design of revision A from run 9: the two macro rows with their port-1 edges (red) facing the middle band, where the MAC groups, combiner, detector and error unit sit. Blue marks plain cells and orange flops. The orange rows along every macro edge are the SRAM port registers, placed beside their pins.

## Status

Revisions A and B both pass the `signoff` command (SIGNOFF PASS). Run 9 was one `make -j3 signoff THREADS=8` from a clean checkout: it built A from synthesis to GDS and views, built B on A's routed database, ran every own check with its spoiled inputs, and ran `signoff run --record` for both configurations. Both runs ended SIGNOFF PASS: `jeddah_eq` with 29 checks passed and `jeddah_eq_b` with 30 (B adds `frozen` against A's routed database). The first invocation found B's design clean but failed on `signoff/pending` rows left from run 8's misses; those rows were removed and `make signoff` was run again in the same clone, where every stage was up to date and only the checks and sign-off runs ran. The tag v1.0 marks the commit that records run 9, which differs from a791e96 only in records and documents. `make signoff` itself ends with an error, because one of the project's own checks fails: the `clk` tree misses the skew and insertion-delay targets that the specification derives from the timing budget (below). Three different attempts on the tree did not meet them, so the clock-tree class stays open as the own row `own:clock_tree` in `signoff/pending`, and the project holds revision A as not signed off until it closes, although both sign-off runs end SIGNOFF PASS. `signoff run --release` on run 9's databases, with the pending list of run 9 (empty), also ended SIGNOFF PASS for both revisions (30 and 31 checks passed, `record` included). Since run 9, `make checks`, and so `make signoff`, also runs the floorplan and scan-chain check on the placed database. Run afterwards on run 9's placed database, it passed 82 of 82 items and rejected its five spoiled databases.

The RTL is frozen at fd6e74f. The die outline was fixed there from that commit's synthesized area at 48% starting utilization and 1.4:1: die 2,433.40 x 1,746.24 um (4.249 mm2), core 2,413.16 x 1,724.48 um. Later RTL changes need a reason from a report, a review or a failing test. None was made.

The block is one flat level, so the sign-off run times the whole block flat and no hierarchy has to be timed across.

The figures below come from run 9 ([its record](runs/12_release_run.rst)), unless a row names another source. Its stages were built by `make -j3 signoff THREADS=8` in a clean clone with the content of commit 2eaf296, and its sign-off figures come from the second invocation at a791e96, which changed only the pending list. Revision A is the routed database of the flow, and revision B is the ECO on it. B's figures are given where B's limits differ from A's or where the ECO can change them.

| target (specification) | revision A | revision B | source |
|---|---|---|---|
| 79 MHz core clock, setup at ss_100C_1v60 with 5% OCV and 0.38 ns uncertainty | WNS +0.460 ns in func, +3.849 ns in shift | WNS +0.624 ns in func, +3.790 ns in shift | sign-off |
| hold with 40 ps (A) or 60 ps (B) uncertainty on both clocks, at every corner | worst +0.066 ns at ff_n40C_1v95 in both modes | worst +0.045 ns at ff_n40C_1v95 in both modes, with 60 ps | sign-off |
| max transition 1.5 ns (A) or 1.0 ns (B) and Liberty capacitance on core nets | met in both modes at every corner; worst slew 0.40 ns at ss (an SRAM address pin) | met in both modes at every corner against 1.0 ns; worst slew 0.40 ns at ss (an SRAM address pin); no capacitance or fanout miss | sign-off |
| every data port buffered beside its pin | 64 input and 20 output buffers; sign-off `electrical` passes | same ports and buffers | sign-off |
| SRAM inputs within the view's 0.5 ns default (estimate, typical-only view) | worst 0.40 ns at ss (`din0[13]` of lane 1's delay bank); 1 of 320 capture flops more than 50 um from its data pin, 289 of 347 port registers over 100 um from their clock pin | within B's slew figure | `make report-sram-pins` |
| static and reset control nets buffered | worst slew at ss: `test_mode` 0.27 ns, `scan_en` 0.91 ns, core reset tree 0.97 ns, ring reset tree 0.85 ns | within B's slew figure | `make report-control-slew` |
| one decision every 20 cycles (locked goal `bench_cycles_per_bit` at most 20) | 20 | 20 | bench run `workload`, sign-off |
| eight 256x32 SRAMs (locked goal `macro_area_um2` at least 1,525,000) | 8 macros, 1,525,700 um2 | same macros | sign-off |
| outline fixed at RTL freeze (locked goal `die_area_um2` at most 4,250,000) | 4,249,300 um2 (2,433.40 x 1,746.24 um) | same outline (`frozen`) | sign-off |
| planned size (locked `cells` = 78,000; the specification's corrected plan is 72,635 cells) | 73,081 cells after synthesis (71,169 logic cells), 473,074 um2; 83,820 placed cells, 5,914 of them antenna diodes; cell area 601,169 um2 | 83,972 placed cells, cell area 604,707 um2 | sign-off |
| ECO change budget (B): at most 4% of A's cells added or resized | - | 152 added and 510 resized, 0.79% of 83,820; no cell moved more than 13.67 um; power grid and clock tree as in A | `make revb-checks` |
| hold buffers under 8% of cell area (B) | 0.22% (130 cells) | 0.22% (131 cells) | `make checks-hold`, `make revb-checks` |
| 48% starting utilization, about 1.4:1 | 47.97%, 1.399 (core 2,413.16 x 1,724.48 um) | same floorplan | floorplan of fd6e74f |
| adaptation loop at most 12 cycles | 12 cycles on every lane | same RTL | `make checks-loop` |
| no control output unknown after reset (four-state) | none | same RTL | `make checks-reset` |
| scan: 8 chains on `clk`, 1 on `ring_clk` | 697 to 698 flops on `clk`, 97 on `ring_clk`, every chain flushed in shift mode on the final netlist | same chains (`frozen` logic) | `make checks-scan` |
| clock trees (targets derived in the specification: `clk` skew 0.40 / 0.23 / 0.15 ns and insertion 2.4 / 1.35 / 0.9 ns at ss / tt / ff) | missed after three attempts: `clk` skew 1.050 / 0.630 / 0.434 ns, insertion 3.44 / 1.94 / 1.29 ns; SRAM pins 0.04 ns ahead of the flops at ss; `ring_clk` skew 0.082 ns (met). Sign-off's port skew at ss is 0.488 ns against its 0.5 ns | A's tree (`frozen`) | [`make checks-clock`](runs/clock_tree.rst), sign-off `clocks` |
| static IR drop 3% per rail (the specification keeps 1% for the block) | 0.096% on VPWR and 0.107% on VGND (1.73 and 1.92 mV), fed only at the met4 pins under the chip's assumed met5 straps, at 144.1 mW on the workload (72.5 mW of it the SRAMs) | 0.096% and 0.107%, at 144.3 mW | sign-off |
| antenna rules | 0 nets over; 5,914 diodes, 13 of them on nets into SRAM inputs | 0 nets over; 11 diodes added on rerouted nets | sign-off, `make report-diodes` |
| coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | same RTL and bench | sign-off |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20; three survivors listed | 29 of 30, 18 of 20 (same RTL and bench) | sign-off |
| signals on met1 to met4, met5 only over the SRAMs | no signal wire on met5, sign-off `routing` passes with top layer met4 | same; sign-off `routing` passes | sign-off |
| DRC and LVS of the GDS | DRC 0 violations (the kit's KLayout deck); LVS 10 of 10 items | DRC 0 violations; LVS 10 of 10 items | sign-off |
| RTL and equivalence | `rtl` 7 of 7 (the random comparison included), `equiv` 6 of 6, gate-level simulation 20 of 20 | `equiv` 6 of 6 against A's final netlist, `rtl` 7 of 7, gate-level simulation 20 of 20 | sign-off |

Figures before the clock tree rest on ideal clocks and wire estimates, and every SRAM figure rests on the kit's typical-only SRAM view with a 10% derate, so they are estimates. The run table and the run records are in [runs/](runs/runs.rst).

What is open, in [signoff/pending](signoff/pending) and above:
- The clock-tree class is open (`own:clock_tree` in `signoff/pending`), so the project holds revision A as not signed off, and `make signoff` ends with an error on the project's own clock-tree check although both sign-off runs pass. The `clk` tree misses the targets that the specification derives from the timing budget (skew 0.40 ns and mean insertion 2.4 ns at ss): it measures 1.050 ns and 3.44 ns. Three attempts are recorded: the redesign that took insertion from 4.50 to 3.44 ns ([clock tree record](runs/07_clock_tree.rst)), a trial that rebuilt the leaves' parents and cut insertion at the tree stage to 3.22 ns but raised skew to 0.86 ns ([trial record](runs/13_clock_tree_trial.rst)), and a tree built wholly from an own plan, which reached 3.99 to 4.59 ns with 0.87 to 1.53 ns of skew at the tree stage ([plan record](runs/14_clock_tree_plan.rst)). The flow keeps its tree. The upper branch stages of these trees drive 0.7 to 1.3 mm of clock wire each from one `clkbuf_16` (0.5 to 0.9 ns at ss), and the distance from the west pin alone bounds a balanced tree near 2.3 to 2.5 ns at ss, so the insertion target has no margin on this floorplan. In run 9's routed tree the latest sinks hang on the two clock repeaters that A's ECO stage adds for B's slew limit. Revision B freezes this tree, so a new tree needs a new revision. Sign-off's port skew of `clk` at ss is 0.488 ns against its 0.5 ns.
- CI takes 21 to 24 minutes on a quiet machine (clean clones with an empty HOME: 1,269 s with the CI targets as in 88390de, and 1,424 s for 9f1301c, whose global placement took 1,100 s), not 20, and 26 to 29 minutes when two CI runs shared the machine (1,589 s for 47e0ef5, and 1,743 s for the same CI targets in another clone beside it). Global placement takes 16 minutes on a quiet machine. It wrote the same database at 1, 4, 8, 12 and 14 threads, and on a quiet machine took 16 to 17 minutes at 1, 4 and 8 threads, because its first timing-driven pass (about 14 minutes, most of it rebuffering) runs on one thread. Beside other jobs it takes up to 23 minutes. The measurements are in the [CI record](runs/15_ci_time.rst).
- The bench's ten runs took 30.2 s in the last sign-off of A in run 9 (31.0 s in B's) and 35.3 s in A's release run, which shared the machine with B's and with clock-tree trials, against an aim of about 25 s. The same bench binary, run three times serially on a machine at load 1 to 4 (after run 9), took 28.6, 29.2 and 23.8 s for the ten runs, and the best of three passes of each run sums to 22.1 s, so a single pass varies by about a fifth. The rest of the time lies in the kit's SRAM model, whose timed processes cost most of an idle cycle, and in the ring frames and slots that the checks need ([bench record](runs/10_bench_speed.rst)). The three surviving mutants (22, 90, 101) cannot be seen at the ports, and each is listed with its reason in [the bench record](runs/10_bench_speed.rst).
- 5,914 antenna diodes remain (7% of the placed cells), 5,901 of them on nets that reach no SRAM input.
- Every detailed route of an ECO computes pin access for the whole block, so even revision B's second round (39 cells) takes about 10 minutes. B's first round stopped once on a pin without an access point (DRT-1231) and passed on its second start with that net rerouted ([revision B record](runs/09_revision_b.rst)).
- The locked planned size (78,000 cells) differs from the requirements' estimate of 39,000. The specification states the corrected plan (72,635 cells in 470,752 um2 at fd6e74f); the size bar is judged against the locked figure.
- `signoff/pending` holds only the own row of the clock-tree class. It names no check of sign-off, so the sign-off runs do not read it as a miss.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `jeddah_eq` |
| `tb/` | the self-checking top-level testbench (ten runs) |
| `model/` | the bit-exact reference model, the SOQPSK-TG stimulus and the generator of `tests/cases/` |
| `tests/cases/` | scenario vectors (generated) and the spoiled inputs of the own checks |
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing, ECO, GDS and hand-off view stages |
| `eco/` | revision B: the ECO script on revision A's routed database, its timing and extraction scripts and its own check |
| `scripts/`, `checks/` | floorplan check, layout picture, clock measure, diode, SRAM pin and control-net reports, view check, and the own checks |
| `signoff/` | the locked limits, the sign-off configurations of revisions A and B, and the pending list |
| `doc/` | specification, interface note, integration notes for the chip team, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros (`$PDK_ROOT`), with the OpenROAD flow scripts' sky130hd platform LEFs (`$FLOW_HOME`).

## Test command

    make -j3 ci

It synthesizes the design and runs global placement with the scan stitch, checks the constraints of both modes on that database, runs the floorplan and scan-chain check and `signoff run --early` on it, and alongside the flow runs the own RTL checks (four-state reset, adaptation loop, handshake reset probe) and `signoff run --only lock,design,bench,mutants,coverage`. `.ci/run` calls it on a clean checkout. The floorplan check, the constraint checks and the early sign-off run side by side on the placed database, and the sources half runs at low priority, because synthesis shares the cores with it.

`make gds` builds the layout to GDS and `make views` adds the hand-off views in `build/jeddah_eq/views/` and checks them. `make -j3 signoff THREADS=8` builds both revisions to GDS and views, runs every own check (the floorplan and scan-chain check included) with its spoiled inputs and the whole sign-off of each revision with `--record`, carries on past a failed part and fails at the end if any part failed. `make reports` writes the antenna diode, SRAM pin and control-net reports of the routed design. `make revb` builds revision B from revision A's routed database, `make revb-checks revb-faults` runs its own check, and `make revb-views` its views. `build/` holds every result and is never committed.

## Hand-off

- Layout and views of revisions A and B (`build/jeddah_eq/` and `build/jeddah_eq_b/`): GDS, LEF abstract (signal pins on their edges, met4 supply pins where the chip's met5 straps cross, obstructions on li1 to met4), Liberty at ss, tt and ff from the extracted netlist, the netlist, SPEF per corner, and a stand-alone SDC per mode and corner (`make views` for A, `make revb-views` for B).
- Pin order: `flow/pin_order.cfg`.
- Integration notes for the chip team: [doc/integration.rst](doc/integration.rst).
- Revision B: the ECO script `eco/eco.tcl` (two rounds, the second on B's own routed parasitics) with `eco/eco.mk`, its constraints `constraints/jeddah_eq_b_func.sdc` and `_shift.sdc`.
- Sign-off configurations: `signoff/jeddah_eq.toml` (revision A) and `signoff/jeddah_eq_b.toml` (revision B), both on the locked limits.

