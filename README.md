# Jeddah-EQ

Jeddah-EQ is the adaptive equalizer and 4-state trellis detector of an SOQPSK-TG flight-test telemetry receiver. It takes the RHCP and LHCP diversity branches as 12-bit complex samples at two samples per bit, filters each with a 32-tap fractionally spaced equalizer (even and odd polyphase halves), sums both branches into one output per bit, and detects the bits on the two principal PAM pulses of SOQPSK-TG. The taps start blind with the constant-modulus error and switch to decision-directed normalized LMS with a variable step. Four MAC lanes each own a tap bank and a delay bank (eight `sky130_sram_1kbyte_1rw1r_32x256_8`), so one decision leaves every 20 cycles of the 79 MHz core clock (3.95 Mb/s). The block is implemented in sky130hd as one level, `jeddah_eq`.

![Routed jeddah_eq](runs/layout_route.png)

The picture is the routed design of revision A from run 12 (release 1.3, built from acd55ff): the two macro rows with their port-1 edges (red) facing the middle band, where the MAC groups, combiner, detector and error unit sit. Blue marks plain cells and orange flops. The orange rows along every macro edge are the SRAM port registers, placed beside their pins.

## Releases

A release is one `make -j3 signoff THREADS=8` from a clean checkout with an empty build folder; the commit named here records its run. Release 1.0 has no tag in the repository and is named by its commit, like every release.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | a55d190 (records run 9; its stages were built with the content of 2eaf296, its sign-off figures come from a791e96, which changed only the pending list) | run 9 ([record](runs/12_release_run.rst)) | first release: revisions A and B to GDS, views and sign-off; both SIGNOFF PASS; the `clk` tree open |
| 1.1 | 6ca8f9b (records run 10, built from 7fa337f) | run 10 ([record](runs/16_release_1_1.rst)) | the `clk` tree of revision A rebuilt (calibrated clock wire model, leaves sized to their load, parents beside their leaves, balance at the leaves' parents capped by the insertion delay, slow parent and leaf nets repeated at global route, a routed skew stage ahead of the ECO stage), B's ECO script rerun on the new A unchanged; both SIGNOFF PASS; A's ECO stage adds no clock cell; tree skew at ss 1.050 to 0.947 ns, sign-off port skew of `clk` at ss 0.488 to 0.417 ns, mean insertion 3.443 to 3.390 ns; the `clk` tree still open |
| 1.2 | 8160d1c (records run 11, built from cc6a9b3) | run 11 ([record](runs/17_release_1_2.rst)) | `DD_ENABLE` taken at the slot start (RTL 4168fc7), so that one `CTRL` write acts on whole slots, with the testbench run `ctrl_slot_start` that fails on the RTL before the mend; both revisions rebuilt from synthesis with the flow of release 1.1 unchanged, B's ECO script rerun on the new A; both SIGNOFF PASS; interface note and specification corrected (PAM weights 1/16 bit after the pulse centre, decisions up to the carrier phase, register and response details); setup at ss +0.475 to +0.072 ns (A) and the `clk` tree skew at ss 0.947 to 1.206 ns, from the skew stage's trunk repeater; the `clk` tree still open |
| 1.3 | a147cd8 (records run 12, built from acd55ff) | run 12 ([record](runs/18_release_1_3.rst)) | skew stage keeps a round only if skew does not rise and ss setup does not fall, and takes clock nets from the traced trees (not by cell name) in the skew and ECO stages and in the tree's own loops; the drivers of wide leaves' parent nets are split; global route repairs again while slew, capacitance or setup misses remain; own check `make checks-skew` (fails on run 11's rebuilt database, passes on run 12); both SIGNOFF PASS; `clk` tree skew at ss 1.206 to 0.646 ns, at tt 0.729 to 0.437 ns, link skew at ff 0.423 to 0.190 ns, insertion 3.386 to 3.353 ns, all at or below release 1.1's figures; targets still missed |

## Status

Release 1.3 is run 12: one `make -j3 signoff THREADS=8` in a clean clone of acd55ff with an empty build folder and nothing merged into it while it ran (2026-12-22, 09:11 to 11:44). It built revision A from synthesis to GDS and views, built revision B on A's routed database, ran every own check with its spoiled inputs, and ran `signoff run --record` for both configurations. `jeddah_eq` ended SIGNOFF PASS with 29 checks passed and `jeddah_eq_b` with 30 (B adds `frozen` against A's routed database); `lock` ran and passed in both. `make signoff` itself ends with an error from one own check only: the `clk` tree misses the skew and insertion-delay targets that the specification derives from the timing budget. So the clock-tree class stays open as the own row `own:clock_tree` in `signoff/pending`, and the project holds revision A as not signed off until it closes, although both sign-off runs end SIGNOFF PASS.

The `clk` tree of run 12 (`make checks-clock` on A's `6_final.odb`, [runs/clock_tree.rst](runs/clock_tree.rst)) has a tree skew of 0.646 / 0.437 ns at ss / tt against 0.40 / 0.23 ns (over by 0.246 / 0.207 ns), a link skew at ff of 0.190 ns against 0.15 ns (over by 0.040 ns), and a mean insertion delay of 3.353 / 1.877 / 1.248 ns at ss / tt / ff against 2.4 / 1.35 / 0.9 ns (over by 0.953 / 0.527 / 0.348 ns). The SRAM clock pins arrive -0.025 / +0.008 / +0.014 ns from the flops' mean (0.25 ns allowed), and the `ring_clk` tree skew is 0.100 / 0.065 / 0.048 ns (0.20 ns allowed). Sign-off's port skew of `clk` is 0.286 / 0.145 / 0.085 ns at ss / tt / ff in A and 0.286 / 0.144 / 0.085 ns in B, against its 0.5 ns limit, so the 0.10 ns of that limit that the specification keeps for revision B's changes is kept. The skew stage's round 1 took the routed tree from 0.719 to 0.646 ns at ss with five delay cells and was kept (ss setup 0.356 to 0.357 ns); `make checks-skew` passes.

The RTL is frozen at 4168fc7, the `DD_ENABLE` mend, made for a failing test. The die outline was fixed at the first RTL freeze (fd6e74f) from that commit's synthesized area at 48% starting utilization and 1.4:1, and it stands: die 2,433.40 x 1,746.24 um (4.249 mm2), core 2,413.16 x 1,724.48 um. Later RTL changes need a reason from a report, a review or a failing test.

The block is one flat level, so the sign-off run times the whole block flat and no hierarchy has to be timed across.

The figures below come from run 12 ([its record](runs/18_release_1_3.rst)), built from commit acd55ff, unless a row names another source. The recorded figures (`runs/signoff.csv`, `runs/checks.txt`, `runs/clock_tree.rst`) were written by run 12 itself. Run 12's sign-off reports were lost with a change of machine, so the other rows were read from a rebuild of acd55ff: one `make -j3 signoff THREADS=8` in a clean clone with an empty build folder (2026-12-22, 19:08 to 21:36), whose `3_place.odb`, `5_skew.odb` and `6_final.odb` have the content digests that run 12 recorded in `runs/checks.txt`, and whose three record files came out equal to run 12's, byte for byte. Revision A is the routed database of the flow, and revision B is the ECO on it. B's figures are given where B's limits differ from A's or where the ECO can change them.

| target (specification) | revision A | revision B | source |
|---|---|---|---|
| 79 MHz core clock, setup at ss_100C_1v60 with 5% OCV and 0.38 ns uncertainty | WNS +0.384 ns in func, +4.032 ns in shift | WNS +0.416 ns in func, +4.266 ns in shift | sign-off |
| hold with 40 ps (A) or 60 ps (B) uncertainty on both clocks, at every corner | worst +0.084 ns at ff_n40C_1v95 in both modes | worst +0.047 ns at ff_n40C_1v95 in both modes, with 60 ps | sign-off |
| max transition 1.5 ns (A) or 1.0 ns (B) and Liberty capacitance on core nets | met in both modes at every corner; worst slew 0.39 ns at ss (an SRAM address pin) | met in both modes at every corner against 1.0 ns; worst slew 0.39 ns at ss (an SRAM address pin); no capacitance or fanout miss | sign-off |
| every data port buffered beside its pin | 64 input and 20 output buffers; sign-off `electrical` passes | same ports and buffers | sign-off, cell count on `6_final.odb` |
| SRAM inputs within the view's 0.5 ns default (estimate, typical-only view) | worst 0.41 ns at ss (`din0[20]` of lane 0's delay bank); 5 of 320 capture flops more than 50 um from their data pin, 288 of 347 port registers over 100 um from their clock pin | within B's slew figure | `make report-sram-pins` |
| static and reset control nets buffered | worst slew at ss: `test_mode` 0.28 ns, `scan_en` 0.91 ns, core reset tree 0.96 ns, ring reset tree 0.79 ns | within B's slew figure | `make report-control-slew` |
| one decision every 20 cycles (locked goal `bench_cycles_per_bit` at most 20) | 20 | 20 | bench run `workload`, sign-off |
| eight 256x32 SRAMs (locked goal `macro_area_um2` at least 1,525,000) | 8 macros, 1,525,700 um2 | same macros | sign-off |
| outline fixed at RTL freeze (locked goal `die_area_um2` at most 4,250,000) | 4,249,300 um2 (2,433.40 x 1,746.24 um) | same outline (`frozen`) | sign-off |
| planned size (locked `cells` = 78,000; the specification's corrected plan is 72,635 cells) | 73,030 cells after synthesis (71,110 logic cells), 471,499 um2; 83,698 placed cells, 5,697 of them antenna diodes; cell area 588,407 um2 | 83,806 placed cells, cell area 591,617 um2 | sign-off, `make report-diodes` |
| ECO change budget (B): at most 4% of A's cells added or resized | - | 108 added and 515 resized, 0.74% of 83,698; no cell moved more than 15.42 um; power grid and clock tree as in A | `make revb-checks` |
| hold buffers under 8% of cell area (B) | 0.21% (119 cells) | 0.21% (119 cells) | `make checks-hold`, `make revb-checks` |
| 48% starting utilization, about 1.4:1 | 47.97%, 1.399 (core 2,413.16 x 1,724.48 um) | same floorplan | floorplan of fd6e74f |
| adaptation loop at most 12 cycles | 12 cycles on every lane | same RTL | `make checks-loop` |
| no control output unknown after reset (four-state) | none | same RTL | `make checks-reset` |
| scan: 8 chains on `clk`, 1 on `ring_clk` | 697 to 698 flops on `clk`, 97 on `ring_clk`, every chain flushed in shift mode on the final netlist | same chains (`frozen` logic) | `make checks-scan` |
| clock trees (targets derived in the specification: `clk` tree skew 0.40 / 0.23 ns at ss / tt, link skew 0.15 ns at ff, insertion 2.4 / 1.35 / 0.9 ns) | missed: `clk` tree skew 0.646 / 0.437 ns at ss / tt, link skew at ff 0.190 ns, insertion 3.353 / 1.877 / 1.248 ns at ss / tt / ff; SRAM pins -0.025 ns from the flops at ss; `ring_clk` skew 0.100 ns (met); A's ECO stage added no clock cell (`make checks-eco-clock`), and the skew stage kept only a round that lowered the skew (`make checks-skew`). Sign-off's port skew of `clk` at ss is 0.286 ns against its 0.5 ns | A's tree (`frozen`); port skew of `clk` at ss 0.286 ns | [`make checks-clock`](runs/clock_tree.rst), `make checks-skew`, sign-off `clocks` |
| static IR drop 3% per rail (the specification keeps 1% for the block) | 0.096% on VPWR and 0.107% on VGND (1.73 and 1.92 mV), fed only at the met4 pins under the chip's assumed met5 straps, at 139.3 mW on the workload (72.5 mW of it the SRAMs) | 0.096% and 0.107%, at 139.5 mW | sign-off |
| antenna rules | 0 nets over; 5,697 diodes, 16 of them on nets into SRAM inputs | 0 nets over | sign-off, `make report-diodes` |
| coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | same RTL and bench | sign-off |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20; three survivors listed | 29 of 30, 18 of 20 (same RTL and bench) | sign-off |
| signals on met1 to met4, met5 only over the SRAMs | no signal wire on met5, sign-off `routing` passes with top layer met4 | same; sign-off `routing` passes | sign-off |
| DRC and LVS of the GDS | DRC 0 violations (the kit's KLayout deck); LVS 10 of 10 items | DRC 0 violations; LVS 10 of 10 items | sign-off |
| RTL and equivalence | `rtl` 7 of 7 (the random comparison included), `equiv` 6 of 6, gate-level simulation 22 of 22 | `equiv` 6 of 6 against A's final netlist, `rtl` 7 of 7, gate-level simulation 22 of 22 | sign-off |

Figures before the clock tree rest on ideal clocks and wire estimates, and every SRAM figure rests on the kit's typical-only SRAM view with a 10% derate, so they are estimates. The run table and the run records are in [runs/](runs/runs.rst).

What is open, in [signoff/pending](signoff/pending) and above:
- The clock-tree class is open (`own:clock_tree` in `signoff/pending`), so the project holds revision A as not signed off, and `make signoff` ends with an error on the project's own clock-tree check although both sign-off runs pass. The misses and their amounts are in the Status above. The attempts are recorded: the redesign that took insertion from 4.50 to 3.44 ns ([clock tree record](runs/07_clock_tree.rst)), a trial that rebuilt the leaves' parents ([trial record](runs/13_clock_tree_trial.rst)), a tree built wholly from an own plan ([plan record](runs/14_clock_tree_plan.rst)), release 1.1's rebuilt tree ([release record](runs/16_release_1_1.rst)), and release 1.3's mends of the skew stage and the split of the parents' drivers ([release record](runs/18_release_1_3.rst)). After the skew stage the mean insertion delay at ss is 3.352 ns, 0.018 ns under the stage's 3.37 ns cap, so padding the early parents further is bounded by that cap. The distance from the west pin bounds a balanced tree near 2.3 to 2.5 ns at ss (the specification; review finding R15 puts the farthest sink alone at 2.53 to 2.74 ns), so the insertion target has no margin on this floorplan.
- Global route took 58 minutes in run 12 (09:29 to 10:27) and 51 minutes in its rebuild, against 16 in run 11; the cause was not found.
- The ff link-skew target assumes that the two flops of a link share their leaf's parent. Links across parents remain, and their hold is judged only by sign-off, which passes for both revisions (review finding R16). A's worst hold path at ff is such a link (+0.084 ns).
- The testbench run `ctrl_slot_start` drives `DD_ENABLE` cleared together with `RUN`. `DD_ENABLE` changed with `FREEZE`, or set in the middle of a slot, changes the model's expected stream and has no vectors. That the writes land on every edge of a slot was measured once with a monitor in a scratch copy, at the bench's 12.66 ns and 80 ns clocks; the committed bench cannot see it from the ports.
- CI takes 13 to 27 minutes depending on the machine (781 s for the clean-checkout run on 21e5697, 1,634 s for 7fa337f beside the release run of 1.1), against an aim of 20. Global placement's first timing-driven pass runs on one thread ([CI record](runs/15_ci_time.rst)).
- The three surviving mutants (22, 90, 101) cannot be seen at the ports, and each is listed with its reason in [the bench record](runs/10_bench_speed.rst). The bench's eleven runs took 13.2 s of simulation in A's sign-off of the rebuild of run 12 (a single pass varies by about a fifth, and the rest of the time lies in the kit's SRAM model, [bench record](runs/10_bench_speed.rst)).
- 5,697 antenna diodes remain (7% of the placed cells), 5,681 of them on nets that reach no SRAM input.
- Every detailed route of an ECO computes pin access for the whole block, so even revision B's second round took 8 minutes in run 12.
- A rebuild of acd55ff in a clean clone at eight threads repeated run 12's databases and records exactly. Earlier, two global routes of one clock-tree database at eight threads wrote different databases (run 10 and its trial differed by 6 ps of routed skew; run 11 and a global route of the same RTL in another checkout differed in content with the same slack), so a rebuild of a release is not known to repeat its figures to the picosecond in every case.
- The locked planned size (78,000 cells) differs from the requirements' estimate of 39,000. The specification states the corrected plan (72,635 cells in 470,752 um2 at fd6e74f); the size bar is judged against the locked figure.
- `signoff/pending` holds only the own row of the clock-tree class. It names no check of sign-off, so the sign-off runs do not read it as a miss.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `jeddah_eq` |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | the bit-exact reference model, the SOQPSK-TG stimulus and the generator of `tests/cases/` |
| `tests/cases/` | scenario vectors (generated) and the spoiled inputs of the own checks |
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing, routed skew balance, ECO, GDS and hand-off view stages |
| `eco/` | revision B: the ECO script on revision A's routed database, its timing and extraction scripts and its own check |
| `scripts/`, `checks/` | floorplan check, layout picture, clock measure, clock-tree correlation, worst-path excerpts, diode, SRAM pin and control-net reports, view check, and the own checks (the ECO stage's clock-cell check among them) |
| `signoff/` | the locked limits, the sign-off configurations of revisions A and B, and the pending list |
| `doc/` | specification, interface note, integration notes for the chip team, design review |
| `runs/` | run table, run records, layout picture, and two clock-tree trial scripts kept out of the flow and CI: `13_clock_tree_trial.tcl`, run on run 8's placement at 33f55c5, and `14_clock_tree_plan.tcl` with `14_clock_tree_plan.py`, run on run 9's placement at d4cf4c7 |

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

