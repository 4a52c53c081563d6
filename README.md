# Jeddah-EQ

Jeddah-EQ is the adaptive equalizer and 4-state trellis detector of an SOQPSK-TG flight-test telemetry receiver. It takes the RHCP and LHCP diversity branches as 12-bit complex samples at two samples per bit, filters each with a 32-tap fractionally spaced equalizer (even and odd polyphase halves), sums both branches into one output per bit, and detects the bits on the two principal PAM pulses of SOQPSK-TG. The taps start blind with the constant-modulus error and switch to decision-directed normalized LMS with a variable step. Four MAC lanes each own a tap bank and a delay bank (eight `sky130_sram_1kbyte_1rw1r_32x256_8`), so one decision leaves every 20 cycles of the 79 MHz core clock (3.95 Mb/s). The block is implemented in sky130hd as one level, `jeddah_eq`.

![Routed jeddah_eq](runs/layout_route.png)

The picture is the routed design of revision A from run 10 (release 1.1, built from 7fa337f): the two macro rows with their port-1 edges (red) facing the middle band, where the MAC groups, combiner, detector and error unit sit. Blue marks plain cells and orange flops. The orange rows along every macro edge are the SRAM port registers, placed beside their pins.

## Releases

A release is one `make -j3 signoff THREADS=8` from a clean checkout with an empty build folder; the commit named here records its run. Release 1.0 has no tag in the repository and is named by its commit, like every release.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | a55d190 (records run 9; its stages were built with the content of 2eaf296, its sign-off figures come from a791e96, which changed only the pending list) | run 9 ([record](runs/12_release_run.rst)) | first release: revisions A and B to GDS, views and sign-off; both SIGNOFF PASS; the `clk` tree open |
| 1.1 | 6ca8f9b (records run 10, built from 7fa337f) | run 10 ([record](runs/16_release_1_1.rst)) | the `clk` tree of revision A rebuilt (calibrated clock wire model, leaves sized to their load, parents beside their leaves, balance at the leaves' parents capped by the insertion delay, slow parent and leaf nets repeated at global route, a routed skew stage ahead of the ECO stage), B's ECO script rerun on the new A unchanged; both SIGNOFF PASS; A's ECO stage adds no clock cell; tree skew at ss 1.050 to 0.947 ns, sign-off port skew of `clk` at ss 0.488 to 0.417 ns, mean insertion 3.443 to 3.390 ns; the `clk` tree still open |

## Status

Revisions A and B both pass the `signoff` command (SIGNOFF PASS) in release 1.1. Run 10 was one `make -j3 signoff THREADS=8` in a clean clone of 7fa337f with an empty build folder and nothing merged into it while it ran: it built A from synthesis to GDS and views, built B on A's routed database, ran every own check with its spoiled inputs, and ran `signoff run --record` for both configurations. `jeddah_eq` ended SIGNOFF PASS with 28 checks passed and `jeddah_eq_b` with 29 (B adds `frozen` against A's routed database). In both runs the `lock` check was not applicable, because the clone lay outside the workspace that holds the locked copy, so nothing was compared; `signoff run --only lock` in the main checkout afterwards passed for both configurations (2 of 2 and 1 of 1 items), and 7fa337f changed none of the locked files. `make signoff` itself ends with an error, because one of the project's own checks fails: the `clk` tree misses the skew and insertion-delay targets that the specification derives from the timing budget (below). So the clock-tree class stays open as the own row `own:clock_tree` in `signoff/pending`, and the project holds revision A as not signed off until it closes, although both sign-off runs end SIGNOFF PASS.

The `clk` tree was rebuilt in this release, its fourth attempt. Against run 9 it took the tree skew at ss from 1.050 to 0.947 ns, the sign-off port skew of `clk` at ss from 0.488 to 0.417 ns and the mean insertion delay at ss from 3.443 to 3.390 ns, and A's ECO stage no longer adds clock cells. It misses every skew target: at ss by 0.547 ns (0.947 against 0.40), at tt by 0.331 ns (0.561 against 0.23), and at ff, where the target bounds the link skew between neighbouring flops, by 0.162 ns (0.312 against 0.15). It misses the insertion targets by 0.990 / 0.552 / 0.356 ns (3.390 / 1.902 / 1.256 against 2.4 / 1.35 / 0.9 at ss / tt / ff). Sign-off's port skew of `clk` at ss, 0.417 ns against its 0.5 ns limit, leaves 83 ps for revision B's changes, 17 ps short of the 0.10 ns that the specification keeps. The clock-tree stage's estimate now matches the routed tree within 0.04 ns on the mean (run 9: 0.245 ns), so the remaining skew is the tree's own: the register tree's late branches (0.69 to 0.73 ns stages on 0.6 ns edges) against the gated trees, with padding of the early parents capped so that the insertion delay does not rise above run 9's ([release record](runs/16_release_1_1.rst)).

The RTL is frozen at fd6e74f. The die outline was fixed there from that commit's synthesized area at 48% starting utilization and 1.4:1: die 2,433.40 x 1,746.24 um (4.249 mm2), core 2,413.16 x 1,724.48 um. Later RTL changes need a reason from a report, a review or a failing test. None was made.

The block is one flat level, so the sign-off run times the whole block flat and no hierarchy has to be timed across.

The figures below come from run 10 ([its record](runs/16_release_1_1.rst)), built from commit 7fa337f, unless a row names another source. Revision A is the routed database of the flow, and revision B is the ECO on it. B's figures are given where B's limits differ from A's or where the ECO can change them.

| target (specification) | revision A | revision B | source |
|---|---|---|---|
| 79 MHz core clock, setup at ss_100C_1v60 with 5% OCV and 0.38 ns uncertainty | WNS +0.475 ns in func, +3.914 ns in shift | WNS +0.530 ns in func, +3.865 ns in shift | sign-off |
| hold with 40 ps (A) or 60 ps (B) uncertainty on both clocks, at every corner | worst +0.034 ns at ff_n40C_1v95 in both modes | worst +0.024 ns at ff_n40C_1v95 in both modes, with 60 ps | sign-off |
| max transition 1.5 ns (A) or 1.0 ns (B) and Liberty capacitance on core nets | met in both modes at every corner; worst slew 0.37 ns at ss (an SRAM address pin) | met in both modes at every corner against 1.0 ns; worst slew 0.37 ns at ss (an SRAM address pin); no capacitance or fanout miss | sign-off |
| every data port buffered beside its pin | 64 input and 20 output buffers; sign-off `electrical` passes | same ports and buffers | sign-off |
| SRAM inputs within the view's 0.5 ns default (estimate, typical-only view) | worst 0.41 ns at ss (`din0[7]` of lane 0's tap bank); 2 of 320 capture flops more than 50 um from their data pin, 290 of 347 port registers over 100 um from their clock pin | within B's slew figure | `make report-sram-pins` |
| static and reset control nets buffered | worst slew at ss: `test_mode` 0.29 ns, `scan_en` 0.91 ns, core reset tree 0.96 ns, ring reset tree 0.90 ns | within B's slew figure | `make report-control-slew` |
| one decision every 20 cycles (locked goal `bench_cycles_per_bit` at most 20) | 20 | 20 | bench run `workload`, sign-off |
| eight 256x32 SRAMs (locked goal `macro_area_um2` at least 1,525,000) | 8 macros, 1,525,700 um2 | same macros | sign-off |
| outline fixed at RTL freeze (locked goal `die_area_um2` at most 4,250,000) | 4,249,300 um2 (2,433.40 x 1,746.24 um) | same outline (`frozen`) | sign-off |
| planned size (locked `cells` = 78,000; the specification's corrected plan is 72,635 cells) | 73,081 cells after synthesis (71,169 logic cells), 473,074 um2; 83,956 placed cells, 5,753 of them antenna diodes; cell area 592,967 um2 | 84,095 placed cells, cell area 596,491 um2 | sign-off |
| ECO change budget (B): at most 4% of A's cells added or resized | - | 139 added and 516 resized, 0.78% of 83,956; no cell moved more than 13.61 um; power grid and clock tree as in A | `make revb-checks` |
| hold buffers under 8% of cell area (B) | 0.59% (342 cells) | 0.59% (344 cells) | `make checks-hold`, `make revb-checks` |
| 48% starting utilization, about 1.4:1 | 47.97%, 1.399 (core 2,413.16 x 1,724.48 um) | same floorplan | floorplan of fd6e74f |
| adaptation loop at most 12 cycles | 12 cycles on every lane | same RTL | `make checks-loop` |
| no control output unknown after reset (four-state) | none | same RTL | `make checks-reset` |
| scan: 8 chains on `clk`, 1 on `ring_clk` | 697 to 698 flops on `clk`, 97 on `ring_clk`, every chain flushed in shift mode on the final netlist | same chains (`frozen` logic) | `make checks-scan` |
| clock trees (targets derived in the specification: `clk` tree skew 0.40 / 0.23 ns at ss / tt, link skew 0.15 ns at ff, insertion 2.4 / 1.35 / 0.9 ns) | missed (fourth attempt): `clk` tree skew 0.947 / 0.561 / 0.370 ns, link skew at ff 0.312 ns, insertion 3.390 / 1.902 / 1.256 ns at ss / tt / ff; SRAM pins 0.107 ns after the flops at ss; `ring_clk` skew 0.079 ns (met); A's ECO stage added no clock cell (`make checks-eco-clock`). Sign-off's port skew at ss is 0.417 ns against its 0.5 ns | A's tree (`frozen`) | [`make checks-clock`](runs/clock_tree.rst), sign-off `clocks` |
| static IR drop 3% per rail (the specification keeps 1% for the block) | 0.096% on VPWR and 0.107% on VGND (1.73 and 1.92 mV), fed only at the met4 pins under the chip's assumed met5 straps, at 138.8 mW on the workload (72.5 mW of it the SRAMs) | 0.096% and 0.107%, at 139.0 mW | sign-off |
| antenna rules | 0 nets over; 5,753 diodes, 8 of them on nets into SRAM inputs | 0 nets over; 14 diodes added on rerouted nets | sign-off, `make report-diodes` |
| coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | same RTL and bench | sign-off |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20; three survivors listed | 29 of 30, 18 of 20 (same RTL and bench) | sign-off |
| signals on met1 to met4, met5 only over the SRAMs | no signal wire on met5, sign-off `routing` passes with top layer met4 | same; sign-off `routing` passes | sign-off |
| DRC and LVS of the GDS | DRC 0 violations (the kit's KLayout deck); LVS 10 of 10 items | DRC 0 violations; LVS 10 of 10 items | sign-off |
| RTL and equivalence | `rtl` 7 of 7 (the random comparison included), `equiv` 6 of 6, gate-level simulation 20 of 20 | `equiv` 6 of 6 against A's final netlist, `rtl` 7 of 7, gate-level simulation 20 of 20 | sign-off |

Figures before the clock tree rest on ideal clocks and wire estimates, and every SRAM figure rests on the kit's typical-only SRAM view with a 10% derate, so they are estimates. The run table and the run records are in [runs/](runs/runs.rst).

What is open, in [signoff/pending](signoff/pending) and above:
- The clock-tree class is open (`own:clock_tree` in `signoff/pending`), so the project holds revision A as not signed off, and `make signoff` ends with an error on the project's own clock-tree check although both sign-off runs pass. The misses and their amounts are in the Status above. Four attempts are recorded: the redesign that took insertion from 4.50 to 3.44 ns ([clock tree record](runs/07_clock_tree.rst)), a trial that rebuilt the leaves' parents ([trial record](runs/13_clock_tree_trial.rst)), a tree built wholly from an own plan ([plan record](runs/14_clock_tree_plan.rst)), and release 1.1's rebuilt tree ([release record](runs/16_release_1_1.rst)). The latest sinks of the rebuilt tree sit under the register tree's fourth trunk level and its heaviest leaves' parents; padding the early parents further would raise the insertion delay above run 9's 3.44 ns, and the routed skew stage found its earliest parents 0.19 ns early, less than its shortest delay cell (0.28 ns), so it changed nothing. The distance from the west pin bounds a balanced tree near 2.3 to 2.5 ns at ss (the specification; review finding R15 puts the farthest sink alone at 2.53 to 2.74 ns), so the insertion target has no margin on this floorplan.
- Sign-off's port skew of `clk` at ss is 0.417 ns, 17 ps above the 0.40 ns that would leave the specification's 0.10 ns of the 0.5 ns limit for revision B's changes.
- The ff link-skew target assumes that the two flops of a link share their leaf's parent. Links across parents remain (the worst, 0.312 ns, joins the register tree to lane 1's update-gated tree), and their hold is judged only by sign-off, which passes for both revisions (review finding R16).
- Revision B's own timing report (`make revb-timing`) lists one hold endpoint, `u_sequencer/bit_pointer[1]_reg/SCD`, at -0.022 ns at the fast corner in both modes, which sign-off's hold check (+0.024 ns worst, both modes at ff) does not show. The cause of the difference was not looked into.
- CI takes 21 to 27 minutes (1,634 s for 7fa337f in a clean clone with an empty HOME, beside the release run; 1,424 s for 9f1301c on a quiet machine), not 20. Global placement takes 16 to 19 minutes, because its first timing-driven pass runs on one thread ([CI record](runs/15_ci_time.rst)).
- The bench's ten runs took 28.5 s in A's sign-off of run 10, against an aim of about 25 s. A single pass varies by about a fifth, and the rest of the time lies in the kit's SRAM model ([bench record](runs/10_bench_speed.rst)). The three surviving mutants (22, 90, 101) cannot be seen at the ports, and each is listed with its reason in [the bench record](runs/10_bench_speed.rst).
- 5,753 antenna diodes remain (7% of the placed cells), 5,745 of them on nets that reach no SRAM input.
- Every detailed route of an ECO computes pin access for the whole block, so even revision B's second round (29 cells) took 13 minutes with its extraction in run 10.
- Two global routes of the same clock-tree database at eight threads, one in run 10 and one in a trial beside it, wrote different databases, and their routed trees differed by 6 ps of skew (0.953 and 0.947 ns). So a rebuild of run 10 may not repeat its figures to the picosecond.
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

