# aktau-rcd

aktau-rcd is the buffered side of one DDR5 RDIMM subchannel, as a memory-interface tester
presents it to a host controller under test. Each 900 MHz core cycle it takes four CK of
command/address from an abutting PHY, checks parity, books every read and write half-burst on a
64-slot time wheel, plays read data from five pattern SRAMs or per-lane LFSRs, checks write data
nibble by nibble and logs every failing half-burst in three log SRAMs. The fabric loads patterns
and reads the log over AHB-Lite. The block is `aktau_rcd`, one flat level on ASAP7, with three
modes (`ddr7200`, `ddr4800`, `shift`) on one L-shaped layout. The tester places two instances.

![Routed aktau_rcd, build A](runs/ddr5_fixes_build_a.png)

**Status: main after release 1.0.1. Build A, the layout of the RTL of `0ae5b6c` with every
clock gate clocked in `shift`, has SIGNOFF PASS at commit `d87ed1f`, with two listed misses.**
The RTL takes `MRW_LAST` and the length of every command from DDR5 (address from CA[12:5], data
from CB[7:0]; two CK exactly when CA1 is 0). Builds A and B, clean clones of `0ae5b6c` built from
empty `build/` folders at 8 threads, gave equal stage databases, DEF, GDS, SPEF and views. The
whole `signoff` run on A at `d87ed1f`, with A's views and record, gave SIGNOFF PASS: 29 checks
passed and 5 were not applicable (run record `runs/ddr5_fixes.rst`). Two targets are missed, each
a pending row: `core` skew of 83.8 ps at SS against the specification's 80 (`make figures`
fails; row `core_skew_80ps`), and hold at FF of +3.83 ps in `shift` and +4.4 ps in the DDR
modes, above sign-off's 0 but under the 5 ps that the plan keeps (row `hold_ff_5ps`). Main's flow
differs from A's: the tree stage delays early leaves and the route stage guards the SRAM inputs'
hold (`95de246`). Build A2 of that flow, from A's placement, reached global route with 72.6 ps of skew at SS (A: 85.1 there) and 13.0 ps of hold at FF after its repair, the SRAM inputs with 10 ps more; it was stopped in detailed routing, so its extracted figures are not known. Until a build of main's flow is signed off and its views and
record are committed, `rebuilt` and `record` fail on a build of main (rows `aktau_rcd:rebuilt`,
`aktau_rcd:record`). Release 1.1 is not made; release 1.0.1 (commit `5517d12`, tag `v1.0.1`) is
the latest, and releases are listed in `doc/releases.rst`. Open items are listed under "Closed
and open".

## Targets and results

The table gives each target of the specification against build A, made by the flow of commit
`0ae5b6c` (build B equal to it in every stage database), with the views of `2d856f0`: the whole
`signoff` run at `d87ed1f` and the own checks of `make signoff` on A (run record
`runs/ddr5_fixes.rst`). `runs/signoff.csv` was recorded from A. The figures of release 1.0.1
are in its run record `runs/release_1_0_1.rst`. "Own check" names the project's script that
measures a figure the command does not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, DDR5-7200 | at least 288 Gb/s | 288.03 Gb/s | `signoff` bench, `test=workload` |
| Throughput, DDR5-4800 | at least 192 Gb/s | 192.08 Gb/s | `signoff` bench, `test=workload` |
| Placed instances | about 48,000 | 46,393 cells (41,856 after synthesis) | `signoff` placement, own check `make figures` |
| Die | 170.64 um square, notch a quarter | 29,118 um2, L of 21,838.5 um2 | `signoff` figures, floorplan report |
| Utilization of the L at the start | 53% | 52.3% at the floorplan, 56.4% signed off | floorplan report, own check `make figures` |
| SLVT share of cells | at most 32% | 9.41% | own check `make figures` |
| Setup, `ddr7200` / `ddr4800` at SS | 0 | +30.9 ps (the `dq_tx_oe[79]` output) / +308.0 ps (the `alert_n` output) | `signoff` slack |
| Hold, every mode, SS / FF | 0 (5 ps kept at FF) | +15.6 / **+3.83 ps** (`shift`, PHY input `ca_cs_n[3]`; DDR modes +4.4 ps into pattern SRAM 2): under the 5 ps kept, listed miss | `signoff` slack |
| Core insertion from `clk_phy_a` / `clk_phy_b` at SS, latest sink | at most 420 ps | 363.5 / 365.7 ps (FF 241.4 / 242.7) | own check `make figures` |
| Insertion match at each flop and SRAM clock pin | within 40 ps | 2.2 ps at SS, 1.3 at FF | own check `make figures` |
| Skew over the 9,983 flops and 8 SRAM clock pins of `core` | at most 80 ps | **83.8 ps at SS**, 61.4 at FF (flops 279.7 to 363.5 ps at SS, SRAM pins 310.3 to 331.0): listed miss | own check `make figures`, `signoff` clocks |
| PHY port registers, early branch | at most 360 ps | at most 348.2 ps | own check `make figures` |
| Capture between the two roots | 0 | +78.0 ps at FF (fabric root to core) | own check `make capture-timing` |
| Static IR drop per rail | at most 2.5% (design budget 1.5%) | 0.863% VDD, 0.726% VSS | `signoff` ir, own check `make ir-budget` |
| Power on the workload, TT | report | 52.4 mW (macros 39.1) | `signoff` power |
| DRC / LVS / router markers | none | none | `signoff` drc, lvs, routing |
| Coverage, lines / branches | at least 90% | 99.5% / 99.3% | `signoff` coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | `signoff` mutants |
| Scan chains | 32 core chains within 10%, fabric alone | 311 to 312, fabric 96 | own check `make scan-shift` |
| Scan shift at 100 MHz, SS and FF delays | every chain | 33 of 33 chains at zero delay, SS and FF | own check `make scan-shift` |
| Parity decision | cycle after the CA input register | yes | bench `test=parity` |
| Write-leveling latency | at most 5 cycles | 3 cycles | bench `test=leveling` |
| Core phases at both roots across grade switches and shift | at least 500 ps | 528.8 ps at SS, 543.5 ps at FF | own check `make grade-switch` |
| No lost or repeated half-burst across grade switches, gate level | none | 120 of 120 reads at the pins at SS and FF, no counter cleared | own check `make grade-switch` |
| Two instances placed from the views, unedited | routed, no marker | R0 and MY, 0 markers, worst chip hold +18.8 ps at FF | own check `make abstract-test` |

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
  placement with scan stitching, clock tree with split leaves and the chains stitched again by
  clock leaf, hold repair of `shift` and capture, routing and finish;
- the hold buffers of every stage sorted by the path each repairs (`make hold-classes`, with its
  bar of 3,800 and its bad cases): release 1.0.1's 7,688 against build A's 2,318;
- the layout of `0ae5b6c` (build A, equal to build B in every stage database and view): the
  whole `signoff` run at `d87ed1f` (SIGNOFF PASS, every mode at SS, TT and FF, `record`
  within 2% of `runs/signoff.csv`), and the own checks of `make signoff` on it but `figures`
  (the skew): `hold-crossings` failed undecided on the new hold buffers of the `scan_en` tree
  and passed once the check counted scan-enable endpoints apart (`1295262`), and
  `check-cases` stopped at its late-SRAM case, which needs the flops' spread under 80 ps; its
  other cases, run by hand, each failed as they must;
- the hand-off views (LEF, Liberty per mode at SS, FF and TT, chip SDC per mode, pin order),
  committed in `views/` as `make views` writes them, from build A (`2d856f0`), with the chip
  SDCs naming the reference registers of `constraints/reference_pins.txt` (`make reference-pins`,
  `404bd80`), and the integration notes;
- a repeatable flow: builds of one commit from empty `build/` folders gave the same stage
  databases byte for byte, DEF, GDS records, netlist, SPEF and views, six of them in all
  (`mirror_cells` in place of `optimize_mirroring`, whose order followed memory addresses, and a
  full pin access ahead of the route stage's incremental update);
- the release runs of 1.0 and 1.0.1 from clean clones with empty `build/` folders: SIGNOFF PASS
  in the whole run and the `--release` run, and every own check passing. For 1.0.1 two clones
  built side by side gave equal results.

Open (each stands in `signoff/pending`):
- `core` skew: 83.8 ps at SS in build A against the specification's 80 (row `core_skew_80ps`).
  The tree stage of `95de246` delays every net that clocks flops more than 62 ps under the
  latest sink (67.7 ps estimated after its repair on A's placement, 72.6 ps at build A2's global
  route), with no signed-off build yet;
- hold at FF under the 5 ps that the plan keeps (row `hold_ff_5ps`): +3.83 ps in `shift` on the
  PHY input `ca_cs_n[3]`, which only the `shift` stage repairs, on placement parasitics, and
  +4.4 ps into pattern SRAM 2, where extraction took 13.6 ps from the route stage's estimate.
  The route stage of `95de246` gives the SRAM inputs 10 ps more; for the PHY inputs in `shift`
  no fix stands, since 18 ps for the test-mode stages gave 4,358 `shift` hold buffers and was
  withdrawn (`a6435bc`);
- release 1.1, the hold-buffer recovery with these fixes: the flow of main differs from build
  A's, so `rebuilt` and `record` fail on a build of main until a build of it is signed off and
  its views and record are committed (rows `aktau_rcd:rebuilt`, `aktau_rcd:record`);
- mutant 96, the carry into bits 47:36 of the cycle counter, survives the bench: it first acts
  after 2^36 core cycles, and no bench run may preset the counter. `make cycle-carry` presets it
  outside the bench and rejects the mutant, but that does not count in the `signoff` score;
- the scripted ECO on a routed database (`make eco`) finds the nets that the router leaves
  without pin access (DRT-1231) itself and routes them again, but each route visits the whole
  die: on a copy of the signed-off database of release 1.0 it took 90 minutes on 4 threads for
  2 hold buffers. Build A needed no ECO for sign-off, and none was run on it.

Release 1.0 is tagged `v1.0` and release 1.0.1 `v1.0.1`. Each release run, from clean clones
with empty `build/` folders, gave SIGNOFF PASS in the whole run and the `--release` run (run
records `runs/release.rst` and `runs/release_1_0_1.rst`). Of the open items, the rows
`aktau_rcd:rebuilt` and `aktau_rcd:record` are checks of the command; the others are the
project's own, which the command does not judge.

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
- the test modes' hold is repaired once, on placement parasitics, and no later stage sees their
  constraints; the hold margin of 13 ps and the SRAM guard of 10 ps rest on the drift measured
  in two builds (I and A); the chains stitched by clock leaf take more wire than the
  placement's (run record `runs/hold_buffers.rst`);
- the tree's early-leaf delay is judged on the tree stage's estimate, which read 82.1 ps where
  extraction gave 83.8 in build A;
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
| `make cts route finish` | Clock tree, hold of the test modes, routing and GDS |
| `make shift-clocks scan-shift hold-crossings hold-classes figures capture-timing ir-budget check-cases grade-switch` | The own checks of the final database, one at a time; `make scan-rules` reads the floorplan and scan rules on the tree stage's database, where the chains are stitched again |
| `make views abstract-test` | Hand-off views and the abstract test in a scratch chip |
| `make compare-builds OTHER=folder` | Compares `build/` with another build folder of the same commit: stage databases by bytes (where they differ, it says whether their DEF, guides and access points differ too), the DEF, GDS records, netlist, SPEF and views |
| `make reference-pins` | Chooses the reference register of each mode and clock on the final database and writes `constraints/reference_pins.txt` (by hand, after a release build) |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make clock-test four-state cycle-carry` | Unit simulation of the clock roots, four-state simulation after reset of the RTL and the synthesized netlist, timestamps across the cycle counter's carries |
| `make sim-cases` | The planted faults that the scan-shift and grade-switch simulations must find (about 2.5 hours) |

`FLOW=DIR` builds and checks another folder; `signoff run ... -D flow=DIR` judges it. `build/`
holds every result and is never committed.
