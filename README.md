# aktau-rcd

aktau-rcd is the buffered side of one DDR5 RDIMM subchannel, as a memory-interface tester
presents it to a host controller under test. Each 900 MHz core cycle it takes four CK of
command/address from an abutting PHY, checks parity, books every read and write half-burst on a
64-slot time wheel, plays read data from five pattern SRAMs or per-lane LFSRs, checks write data
nibble by nibble and logs every failing half-burst in three log SRAMs. The fabric loads patterns
and reads the log over AHB-Lite. The block is `aktau_rcd`, one flat level on ASAP7, with three
modes (`ddr7200`, `ddr4800`, `shift`) on one L-shaped layout. The tester places two instances.

![Routed aktau_rcd, build A2](runs/early_leaves_build_a2.png)

**Status: main after release 1.0.1. Build A2, the layout of main's flow, has SIGNOFF PASS at
commit `a70783c`, with its views and record committed, and every target of the specification
met.** The whole `signoff` run on A2 at `a70783c` passed 29 checks and found 5 not applicable,
and every own check of `make signoff` passed on it (run record `runs/early_leaves.rst`). The
layout is not a release: release 1.0.1 (commit `5517d12`, tag `v1.0.1`) is the latest, and
releases are listed in `doc/releases.rst`. Open items are listed under "Closed and open".

## Targets and results

The table gives each target of the specification against build A2, the layout of main's flow
(commit `14fc495`, stage databases through global routing equal byte for byte to those of a
clean clone built from an empty `build/`), with the views of `7fdbbc4` and the record of
`a70783c`: the whole `signoff` run at `a70783c` and the own checks of `make signoff` on A2 (run
record `runs/early_leaves.rst`). "Own check" names the project's script that measures a figure
the command does not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, DDR5-7200 | at least 288 Gb/s | 288.03 Gb/s | `signoff` bench, `test=workload` |
| Throughput, DDR5-4800 | at least 192 Gb/s | 192.08 Gb/s | `signoff` bench, `test=workload` |
| Placed instances | about 48,000 | 46,562 cells (41,856 after synthesis) | `signoff` placement, own check `make figures` |
| Die | 170.64 um square, notch a quarter | 29,118 um2, L of 21,838.5 um2 | `signoff` figures, floorplan report |
| Utilization of the L at the start | 53% | 52.3% at the floorplan, 56.5% signed off | floorplan report, own check `make figures` |
| SLVT share of cells | at most 32% | 9.69% | own check `make figures` |
| Setup, `ddr7200` / `ddr4800` at SS | 0 | +1.6 ps (the `dq_tx_oe[79]` output) / +311.9 ps (the `alert_n` output) | `signoff` slack |
| Hold, every mode, SS / FF | 0 (5 ps kept at FF) | +18.5 / +5.28 ps (`check_booked[10]` into the SI pin of `slot_booked[49][16]`, every mode) | `signoff` slack |
| Core insertion from `clk_phy_a` / `clk_phy_b` at SS, latest sink | at most 420 ps | 366.8 / 367.0 ps (FF 243.5 / 243.7) | own check `make figures` |
| Insertion match at each flop and SRAM clock pin | within 40 ps | 0.2 ps at SS and at FF | own check `make figures` |
| Skew over the 9,983 flops and 8 SRAM clock pins of `core` | at most 80 ps | 76.1 ps at SS, 55.6 at FF (flops 290.7 to 366.8 ps at SS, SRAM pins 309.7 to 329.5) | own check `make figures`, `signoff` clocks |
| PHY port registers, early branch | at most 360 ps | at most 345.2 ps | own check `make figures` |
| Capture between the two roots | 0 | +78.3 ps at FF (fabric root to core) | own check `make capture-timing` |
| Static IR drop per rail | at most 2.5% (design budget 1.5%) | 0.863% VDD, 0.726% VSS | `signoff` ir, own check `make ir-budget` |
| Power on the workload, TT | report | 52.5 mW (macros 39.1) | `signoff` power |
| DRC / LVS / router markers | none | none | `signoff` drc, lvs, routing |
| Coverage, lines / branches | at least 90% | 99.5% / 99.3% | `signoff` coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | `signoff` mutants |
| Scan chains | 32 core chains within 10%, fabric alone | 311 to 312, fabric 96 | own check `make scan-shift` |
| Scan shift at 100 MHz, SS and FF delays | every chain | 33 of 33 chains at zero delay, SS and FF | own check `make scan-shift` |
| Parity decision | cycle after the CA input register | yes | bench `test=parity` |
| Write-leveling latency | at most 5 cycles | 3 cycles | bench `test=leveling` |
| Core phases at both roots across grade switches and shift | at least 500 ps | 528.7 ps at SS, 543.5 ps at FF | own check `make grade-switch` |
| No lost or repeated half-burst across grade switches, gate level | none | 120 of 120 reads at the pins and in the read counter at SS and FF, no reset without its pin | own check `make grade-switch` |
| Two instances placed from the views, unedited | routed, no marker | R0 and MY, 0 markers, worst chip hold +19.7 ps at FF | own check `make abstract-test` |

The design is flat, so timing has no second level to join. Figures on paths into or out of the
SRAMs rest on their typical-only timing views and are estimates.

## Closed and open

Closed:
- the specification, the interface specification, the plan review table and the integration
  notes, in `doc/`; every review finding names its test or run;
- RTL of every unit at full size, frozen at commit `a48b3bc` with `TIMELINE_DEPTH` 64, and
  changed after the freeze only in the clock roots' reset release (`7b403de`, `fbdedd8`) and in
  the DDR5 `MRW_LAST` fields and CA1 framing of commands (`0ae5b6c`);
- two Murphi models of the command protocol and the time wheel (`make model`);
- the self-checking testbench of eleven runs, which follows DDR5 for `MRW_LAST` and sends
  WRP-class commands with a failing second CK, the clock-root unit simulation with the tree's
  insertion (with power-up and capture-window cases and their planted faults), the four-state
  simulation of the RTL and the synthesized netlist, and the cycle counter's carries
  (`make cycle-carry`);
- constraints for the three modes and for capture, with every clock gate clocked in `shift`
  (the scan flops' SE pins held in place of `scan_en`), and `make shift-clocks`, which fails when
  a scan flop has no rising clock in `shift` (its bad case holds `scan_en` on the port);
- the flow to GDS within the frozen outline: synthesis, scan swap, floorplan, power grid,
  placement with scan stitching, clock tree with split leaves, early leaves delayed to the
  latest sink's 62 ps and the chains stitched again by clock leaf, hold repair of `shift` and
  capture, routing with the SRAM clock pins' hold guard, the ECO stage (hold of sign-off's
  `shift` constraints with sign-off's reference registers, on the routed database) and finish;
- the hold buffers of every stage sorted by the path each repairs (`make hold-classes`, with its
  bar of 3,800 and its bad cases): release 1.0.1's 7,688 against build A2's 2,334;
- the layout of main's flow (build A2): the whole `signoff` run at `a70783c` (SIGNOFF PASS,
  every mode at SS, TT and FF, `record` within 2% of `runs/signoff.csv`), and every own check of
  `make signoff` on it, the late-SRAM case of `make check-cases` among them;
- the hand-off views (LEF, Liberty per mode at SS, FF and TT, chip SDC per mode, pin order),
  committed in `views/` as `make views` writes them, from build A2 (`7fdbbc4`), with the chip
  SDCs naming the reference registers of `constraints/reference_pins.txt` (`make reference-pins`,
  `da506f6`), and the integration notes;
- a repeatable flow: builds of one commit from empty `build/` folders gave the same stage
  databases byte for byte, DEF, GDS records, netlist, SPEF and views, six of them in all, and a
  clean clone of main gave build A2's databases through global routing byte for byte;
- the release runs of 1.0 and 1.0.1 from clean clones with empty `build/` folders: SIGNOFF PASS
  in the whole run and the `--release` run, and every own check passing. For 1.0.1 two clones
  built side by side gave equal results.

Open (each stands in `signoff/pending`):
- mutant 96, the carry into bits 47:36 of the cycle counter, survives the bench: it first acts
  after 2^36 core cycles, and no bench run may preset the counter. `make cycle-carry` presets it
  outside the bench and rejects the mutant, but that does not count in the `signoff` score;
- the ECO stage finds the nets that the router leaves without pin access (DRT-1231) itself and
  routes them again, but each route visits the whole die: on build A2, 4 hold buffers and 8 nets
  took one round of 24 minutes on 8 threads.

Release 1.0 is tagged `v1.0` and release 1.0.1 `v1.0.1`. Each release run, from clean clones
with empty `build/` folders, gave SIGNOFF PASS in the whole run and the `--release` run (run
records `runs/release.rst` and `runs/release_1_0_1.rst`). Both open items are the project's own,
which the command does not judge. The layout of main is not a release: it was not built twice
side by side, and no `--release` run was made on it.

Known weaknesses:
- DRC runs on sampled windows (65 of 324) and the kit has no LVS deck, so LVS traces metal and
  vias to the cells' pins;
- the SRAM timing views are typical only, derated by 10%;
- the timed simulations take cell and wire delays from an SDF of one corner but apply no timing
  checks, and the macros have a clock-to-output delay only;
- the four-state simulation of the netlist is zero-delay, and 6,248 of 10,265 flops still hold
  an unknown value after the drain (payload read only under a reset valid flag, and registers
  that capture the unknown inputs); it judges the outputs and the SRAM enables, not those flops;
- review rows 22 and 23 are covered only by the clock-root unit simulation, at zero delay with
  the tree's insertion as a transport delay. At power-up with both PHY enables open it shows
  `core` phases down to 22.8 ps while in reset, and the outcome of an enable flop's capture
  window is deposited by the testbench, since the cell models have no timing checks;
- why detailed routing from equal global routes depended on the numbering of the stored
  pin-access data (release 1.0.1 and the builds after it differ by a few wires) was not traced;
- setup at SS in `ddr7200` keeps 1.6 ps on the `dq_tx_oe[79]` output: its launch register is
  clocked as in build A (350.4 ps against 352.0), but the routed net of the INVx1 between it and
  the output buffer carries 5.2 fF against 3.2 in A, 20 ps more; the ECO stage repairs in
  `shift` alone, so no stage repairs setup of the DDR modes after extraction;
- the flow's sessions take the port budgets from the register nearest the mean arrival, whose
  share of the tree with a capture flop can differ from that of sign-off's reference register
  by tens of picoseconds of hold credit; only the ECO stage, after routing, reads sign-off's
  registers, so input hold misses that only sign-off sees are mended there, at the cost of a
  whole-die route;
- the test modes' hold is repaired on placement parasitics and by the ECO stage in `shift`
  alone; capture has no repair after placement; the hold margin of 13 ps and the SRAM guard of
  10 ps rest on the drift measured in builds I, A and A2; the chains stitched by clock leaf take
  more wire than the placement's (run record `runs/hold_buffers.rst`);
- the early-leaf delay is judged on the tree stage's estimate, which read 67.7 ps where
  extraction gave 76.1 in build A2, so 4 ps are left to the limit;
- build A2 took its databases up to placement from build A, a clean clone of `0ae5b6c` whose
  stage stamps equal main's, and its route stage ran in two sessions (stopped in detailed
  routing, then again from the saved global routes); the clean clone of main that repeated its
  databases through global routing was stopped in detailed routing, so its routed database was
  not compared;
- two comments in flow inputs are out of date: `constraints/ports.tcl` still calls the reference
  register file no input of the flow, which the ECO stage now reads, and the early-leaf step in
  `flow/cts.tcl` gives build A's figures as its reason. Any edit of those files changes the
  stamps of every stage from global placement (or the tree) on, so both wait for the next change
  of those files;
- the hand-off Liberty views carry no derate and take the late clock to output at each corner,
  so hold at the chip is slightly optimistic; the scratch chip's DRC covers windows along the
  blocks' edges only.

## Use

The project needs the machine's `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13 and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: the lock, design, bench, coverage and mutant checks of `signoff`, the clock-root, four-state and cycle-carry simulations, the hold-buffer classifier's cases, the flow through placement and scan stitching with its checks, the floorplan and scan rules and the shift clock check with its bad case, and `signoff run --early` |
| `make signoff` | Every stage to GDS, the hand-off views, the whole `signoff` run, then every own check (`scripts/own_checks.sh`) |
| `make place` | Synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make cts route eco finish` | Clock tree, hold of the test modes, routing, the ECO stage (hold of sign-off's `shift` constraints on the routed database) and GDS |
| `make shift-clocks scan-shift hold-crossings hold-classes figures capture-timing ir-budget check-cases grade-switch` | The own checks of the final database, one at a time; `make scan-rules` reads the floorplan and scan rules on the tree stage's database, where the chains are stitched again |
| `make views abstract-test` | Hand-off views and the abstract test in a scratch chip |
| `make compare-builds OTHER=folder` | Compares `build/` with another build folder of the same commit: stage databases by bytes (where they differ, it says whether their DEF, guides and access points differ too), the DEF, GDS records, netlist, SPEF and views |
| `make reference-pins` | Chooses the reference register of each mode and clock on the final database and writes `constraints/reference_pins.txt` (by hand, after a release build) |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make clock-test four-state cycle-carry` | Unit simulation of the clock roots, four-state simulation after reset of the RTL and the synthesized netlist, timestamps across the cycle counter's carries |
| `make sim-cases` | The planted faults that the scan-shift and grade-switch simulations must find (about 2.5 hours) |

`FLOW=DIR` builds and checks another folder; `signoff run ... -D flow=DIR` judges it. `build/`
holds every result and is never committed.
