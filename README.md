# Jeddah-EQ

Jeddah-EQ is the adaptive equalizer and 4-state trellis detector of an SOQPSK-TG flight-test telemetry receiver. It takes the RHCP and LHCP diversity branches as 12-bit complex samples at two samples per bit, filters each with a 32-tap fractionally spaced equalizer (even and odd polyphase halves), sums both branches into one output per bit, and detects the bits on the two principal PAM pulses of SOQPSK-TG. The taps start blind with the constant-modulus error and switch to decision-directed normalized LMS with a variable step. Four MAC lanes each own a tap bank and a delay bank (eight `sky130_sram_1kbyte_1rw1r_32x256_8`), so one decision leaves every 20 cycles of the 79 MHz core clock (3.95 Mb/s). The block is implemented in sky130hd as one level, `jeddah_eq`.

![Placed jeddah_eq](runs/layout_place.png)

The picture is the placed design of run 4 (`make ci` on a clean checkout of b10abe2): the two macro rows with their port-1 edges (red) facing the middle band, where the MAC groups, combiner, detector and error unit sit. Blue marks plain cells and orange flops.

## Status

Revision A is not signed off. The RTL, its testbench and the flow through placement are complete at full size, and CI runs them from a clean checkout. The clock-tree and global-route stages exist and have been tried on an earlier placement (run 5), but global route still overflows at one SRAM edge, so no detailed route, GDS or whole sign-off run exists yet. The RTL is not frozen. Revision B (the hold-and-slew ECO) has not been started.

The figures below come from commit b10abe2 unless a row names another.

| target (specification) | measured | run, commit |
|---|---|---|
| 79 MHz core clock, setup at ss_100C_1v60 with 5% OCV and 0.38 ns uncertainty | WNS -0.52 ns, TNS -4.05 ns at placement (ideal clocks, estimated wires; goal for this stage: about -0.63 ns) | run 4, b10abe2 |
| one decision every 20 cycles (locked goal `bench_cycles_per_bit` at most 20) | 20 | bench run `workload`, `make ci` on b10abe2 |
| eight 256x32 SRAMs (locked goal `macro_area_um2` at least 1,525,000) | 8 macros, 1,525,700 um2 | run 4 |
| about 39,000 cells (locked planned size 78,000) | 72,694 cells after synthesis, 471,171 um2 (the plan's 39,000 cells were 475,000 um2); 74,754 cells and 528,044 um2 placed, taps aside | run 4, b10abe2 |
| 48% starting utilization, about 1.4:1 | 47.98%, 1.400 (core 2413.62 x 1724.48 um, die 2433.86 x 1746.24 um) | run 4 |
| adaptation loop at most 12 cycles | 12 cycles on every lane | `make checks-loop` in `make ci`, b10abe2 |
| no control output unknown after reset (four-state) | none | `make checks-reset` in `make ci`, b10abe2 |
| scan: 8 chains on `clk`, 1 on `ring_clk` | 694 to 695 flops on `clk`, 95 on `ring_clk`, every chain flushed in shift mode | `make checks-scan` on run 4 |
| coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | `make ci`, b10abe2 ([record](runs/03_bench_coverage_mutants.rst)) |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20; three survivors listed | `make ci`, b10abe2 |
| hold uncertainty 40 ps (A), max transition 1.5 ns (A) | in the SDC; not yet judged on a routed database | open |
| hold buffers under 8% of cell area (B) | not measured: no routed database | open |
| static IR drop 3% per rail | not yet judged on a routed database | open |
| signals on met1 to met4, met5 only over the SRAMs | holds on the placed database | `make check_floorplan`, run 4 |

Figures before the clock tree rest on ideal clocks and wire estimates, and every SRAM figure rests on the kit's typical-only SRAM view with a 10% derate, so they are estimates. The run table and the run records are in [runs/](runs/runs.rst).

What is open, in [signoff/pending](signoff/pending) and above:
- Detailed routing, GDS and a whole `signoff run` of revision A. Global route after the clock tree overflows in one row of routing tiles over lane 1's tap-bank edge ([run 5](runs/04_clock_tree_global_route.rst)).
- Review finding R6: the SRAM port registers and read-data capture flops are not yet kept beside their pins by the placement.
- Clock skew at ss was 0.78 ns in the trial tree, and hold and slew have only been judged by the flow's own repair.
- The locked planned size (78,000 cells) is twice the 39,000 cells of the requirements. It stands as the project's own row `locked_cells` in `signoff/pending`, because the sign-off size check passes against the locked figure.
- Three mutants survive; they are listed with their reasons in [the bench record](runs/03_bench_coverage_mutants.rst).
- RTL freeze and the die outline at freeze.
- Revision B.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `jeddah_eq` |
| `tb/` | the self-checking top-level testbench (nine runs) |
| `model/` | the bit-exact reference model, the SOQPSK-TG stimulus and the generator of `tests/cases/` |
| `tests/cases/` | scenario vectors (generated) and the spoiled inputs of the own checks |
| `constraints/` | SDC by mode: `func` and `shift` |
| `flow/` | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and GDS stages |
| `scripts/`, `checks/` | floorplan check, layout picture, clock report, and the own checks |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface note, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros (`$PDK_ROOT`), with the OpenROAD flow scripts' sky130hd platform LEFs (`$FLOW_HOME`).

## Test command

    make ci

It synthesizes and places the design, checks its constraints in both modes, runs the floorplan check and the own RTL checks, `signoff run --early` on the placed database, and `signoff run --only lock,design,bench,mutants,coverage`. `.ci/run` calls it on a clean checkout. `make signoff` builds everything to GDS and runs the whole sign-off and the own checks. `build/` holds every result and is never committed.
