# aktau-rcd

aktau-rcd is the buffered side of one DDR5 RDIMM subchannel, as a memory-interface tester
presents it to a host controller under test. Each 900 MHz core cycle it takes four CK of
command/address from an abutting PHY, checks parity, books every read and write half-burst on a
64-slot time wheel, plays read data from five pattern SRAMs or per-lane LFSRs, checks write data
nibble by nibble and logs every failing half-burst in three log SRAMs. The fabric loads patterns
and reads the log over AHB-Lite. The block is `aktau_rcd`, one flat level on ASAP7, with three
modes (`ddr7200`, `ddr4800`, `shift`) on one L-shaped layout. The tester places two instances.

![Routed aktau_rcd](runs/routed.png)

**Status: release 1.0.1 (commit `5517d12`, tag `v1.0.1`).** Two clean clones of the release
commit, each with an empty `build/`, were built side by side at 8 threads and gave the same
DEF, GDS records, netlist, SPEF and views, equal also to those of the repeat builds that
release 1.0.1's views come from. In one of them `make signoff` gave SIGNOFF PASS, with `rebuilt` and
`record` passing, and every own check passed. The `--release` run on the other gave SIGNOFF PASS
(run record `runs/release_1_0_1.rst`). Release 1.0.1 fixes the two misses of release 1.0: its
route stage now repeats, since the flow mirrors cells in an order that the database fixes
(`mirror_cells`), and the SRAM clock pins, each now driven by a BUFx12f, arrive inside the flops'
spread, where the README had quoted a skew that counted flops alone. Releases are listed in
`doc/releases.rst`. Open items are listed under "Closed and open".

**Main after release 1.0.1: hold-buffer recovery for release 1.1, under way (flow of commit
`620b896`).** Release 1.0.1 carries 7,688 hold buffers, 74% of them on scan hops between clock
leaves. `make hold-classes` now sorts every stage's hold buffers by the path each repairs
(run record `runs/hold_buffers.rst`). The tree stage stitches the scan chains again leaf by
leaf, the SRAM clock buffers hang one level up the tree, and one hold margin serves every repair
on estimated parasitics. Build I of `e64de86` (margin 10 ps), from an empty `build/`, has 2,219
hold buffers and 46,267 placed cells (release 1.0.1: 7,688 and 51,653), every `signoff` check
but `rebuilt` passing, and hold at FF of +3.8 ps on an SRAM write-data input, under the 5 ps the
plan keeps at FF. Commit `620b896` raises the margin to 13 ps from build I's estimate-to-extraction
drift and adds a second hold round to the route stage; its build M reached global route with
2,605 hold buffers, no overflow and +13.0 ps of hold at FF, and was stopped in its detailed routing
before it finished, so the flow of main has no routed result yet. The committed views are
still those of `7571c56`, so `rebuilt` fails on a build of main until the views of release 1.1
are committed (pending rows `aktau_rcd:rebuilt` and `aktau_rcd:record`); build I's layout is
`runs/hold_buffers_build_i.png`. The table below gives the figures of builds E and F,
made by the flow of `6e9e75c`.

## Targets and results

The table gives each target of the specification against builds E and F, made by the flow of
commit `6e9e75c`, whose stage databases are equal byte for byte and whose views were committed
in `7571c56`: the whole `signoff` run on F at `7571c56` gave SIGNOFF PASS, and the own checks
all passed on E (run record `runs/stage_databases.rst`). The figures of release 1.0.1 (build C,
commit `5517d12`) are in its run record `runs/release_1_0_1.rst`; they differ from these by at
most 0.14 ps of slack (hold at TT) and 7 um of wire. `runs/signoff.csv` was recorded from the
repeat builds (`runs/repeat_builds.rst`). "Own check" names the project's script that measures a figure the
command does not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, DDR5-7200 | at least 288 Gb/s | 288.03 Gb/s | `signoff` bench, `test=workload` |
| Throughput, DDR5-4800 | at least 192 Gb/s | 192.08 Gb/s | `signoff` bench, `test=workload` |
| Placed instances | about 48,000 | 51,653 cells (41,929 after synthesis) | `signoff` placement, own check `make figures` |
| Die | 170.64 um square, notch a quarter | 29,118 um2, L of 21,838.5 um2 | `signoff` figures, floorplan report |
| Utilization of the L at the start | 53% | 52.4% at the floorplan, 58.8% signed off | floorplan report, own check `make figures` |
| SLVT share of cells | at most 32% | 9.24% | own check `make figures` |
| Setup, `ddr7200` / `ddr4800` at SS | 0 | +51.7 / +314.4 ps (both the `alert_n` output) | `signoff` slack |
| Hold, every mode, SS / FF | 0 (5 ps kept at FF) | +21.7 / +6.08 ps | `signoff` slack |
| Core insertion from `clk_phy_a` / `clk_phy_b` at SS, latest sink | at most 420 ps | 335.8 / 334.5 ps (FF 223.8 / 223.8) | own check `make figures` |
| Insertion match at each flop and SRAM clock pin | within 40 ps | 1.3 ps at SS, 0.0 at FF | own check `make figures` |
| Skew over the 9,983 flops and 8 SRAM clock pins of `core` | at most 80 ps | 62.0 ps at SS, 46.9 at FF (SRAM pins 317.8 to 332.1 ps at SS, inside the flops' 273.8 to 335.8) | own check `make figures`, `signoff` clocks |
| PHY port registers, early branch | at most 360 ps | at most 332.3 ps | own check `make figures` |
| Capture between the two roots | 0 | +79.2 ps at FF (fabric root to core) | own check `make capture-timing` |
| Static IR drop per rail | at most 2.5% (design budget 1.5%) | 0.863% VDD, 0.726% VSS | `signoff` ir, own check `make ir-budget` |
| Power on the workload, TT | report | 52.5 mW | `signoff` power |
| DRC / LVS / router markers | none | none | `signoff` drc, lvs, routing |
| Coverage, lines / branches | at least 90% | 99.5% / 99.3% | `signoff` coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | `signoff` mutants |
| Scan chains | 32 core chains within 10%, fabric alone | 311 to 312, fabric 96 | own check `make scan-shift` |
| Scan shift at 100 MHz, SS and FF delays | every chain | 33 of 33 chains at zero delay, SS and FF | own check `make scan-shift` |
| Parity decision | cycle after the CA input register | yes | bench `test=parity` |
| Write-leveling latency | at most 5 cycles | 3 cycles | bench `test=leveling` |
| Core phases at both roots across grade switches and shift | at least 500 ps | 529.6 ps at SS, 543.8 ps at FF | own check `make grade-switch` |
| No lost or repeated half-burst across grade switches, gate level | none | 120 of 120 reads at the pins at SS and FF, no counter cleared | own check `make grade-switch` |
| Two instances placed from the views, unedited | routed, no marker | R0 and MY, 0 markers, worst chip hold +15.8 ps at FF | own check `make abstract-test` |

The design is flat, so timing has no second level to join. Figures on paths into or out of the
SRAMs rest on their typical-only timing views and are estimates.

## Closed and open

Closed:
- the specification, the interface specification, the plan review table and the integration
  notes, in `doc/`; every review finding names its test or run;
- RTL of every unit at full size, frozen at commit `a48b3bc` with `TIMELINE_DEPTH` 64, and
  changed after the freeze only in the clock roots' reset release (`7b403de`, `fbdedd8`);
- two Murphi models of the command protocol and the time wheel (`make model`);
- the self-checking testbench of eleven runs, the clock-root unit simulation with the tree's
  insertion (with power-up and capture-window cases and their planted faults), the four-state simulation of the RTL and the synthesized netlist, and the cycle
  counter's carries (`make cycle-carry`);
- constraints for the three modes and for capture;
- the flow to GDS within the frozen outline: synthesis, scan swap, floorplan, power grid,
  placement with scan stitching, clock tree with split leaves and the chains stitched again by
  clock leaf, hold repair of `shift` and capture, routing and finish;
- the hold buffers of every stage sorted by the path each repairs (`make hold-classes`, with its
  bar of 3,800 and its bad cases): release 1.0.1's 7,688 against build I's 2,219;
- the whole `signoff` run (SIGNOFF PASS, `record` within 2% of `runs/signoff.csv`) and every own
  check of `make signoff` on the same database: scan shift at zero delay, SS and FF, the grade
  switch at SS and FF, hold on crossings, clock and layout figures, capture timing, drop against
  1.5%, their planted failures, and the hand-off views with both instances in a scratch chip;
- the hand-off views (LEF, Liberty per mode at SS, FF and TT, chip SDC per mode, pin order),
  committed in `views/` as `make views` writes them, from builds E and F (equal in each file),
  with the chip SDCs naming the reference registers of `constraints/reference_pins.txt` (`make reference-pins`),
  and the integration notes;
- a repeatable flow: builds of one commit from empty `build/` folders gave the same DEF, GDS
  records, netlist, SPEF and views, four of them in all (`mirror_cells` in place of `optimize_mirroring`, whose order
  followed memory addresses), and since the route stage's full pin access ahead of the
  incremental update, the same stage databases byte for byte too;
- the skew over every sink of the `core` tree, flops and SRAM clock pins, judged by
  `make figures` at SS and FF, with a bad case that clocks one SRAM late;
- the release runs of 1.0 and 1.0.1 from clean clones with empty `build/` folders: SIGNOFF PASS
  in the whole run and the `--release` run, and every own check passing. For 1.0.1 two clones
  built side by side gave equal results.

Open (each stands in `signoff/pending`):
- release 1.1, the hold-buffer recovery: the flow of `620b896` (margin 13 ps, second hold round
  at the route stage) has no routed build yet, and the views of main are those of `7571c56`, so
  `rebuilt` and `record` fail on a build of main (rows `aktau_rcd:rebuilt`, `aktau_rcd:record`);
  hold at FF of at least 5 ps is unconfirmed for that flow (row `hold_ff_5ps`; build I, margin
  10 ps: +3.83 ps);
- mutant 96, the carry into bits 47:36 of the cycle counter, survives the bench: it first acts
  after 2^36 core cycles, and no bench run may preset the counter. `make cycle-carry` presets it
  outside the bench and rejects the mutant, but that does not count in the `signoff` score;
- the scripted ECO on a routed database (`make eco`) finds the nets that the router leaves
  without pin access (DRT-1231) itself and routes them again, but each route visits the whole
  die: on a copy of the signed-off database it took 90 minutes on 4 threads for 2 hold buffers,
  and none was needed for the signed-off database.

Release 1.0 is tagged `v1.0` and release 1.0.1 `v1.0.1`. Each release run, from clean clones
with empty `build/` folders, gave SIGNOFF PASS in the whole run and the `--release` run (run
records `runs/release.rst` and `runs/release_1_0_1.rst`). The two open items above are the
project's own and are not judged by the command.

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
- why detailed routing from equal global routes depends on the numbering of the stored
  pin-access data (release 1.0.1 and the builds after it differ by a few wires) was not traced;
- hold at FF is +6.08 ps, on a path into pattern SRAM 1 whose 50 ps hold comes from the
  SRAM's typical-only view;
- the hold margin of 13 ps on main rests on the drift from the global-route estimate to
  extraction measured in one build (build I, up to 7.7 ps on SRAM write data), and the chains
  stitched by clock leaf take 19.6 mm more wire than the placement's (run record
  `runs/hold_buffers.rst`);
- the hand-off Liberty views carry no derate and take the late clock to output at each corner,
  so hold at the chip is slightly optimistic; the scratch chip's DRC covers windows along the
  blocks' edges only.

## Use

The project needs the machine's `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13 and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: the lock, design, bench, coverage and mutant checks of `signoff`, the clock-root, four-state and cycle-carry simulations, the hold-buffer classifier's cases, the flow through placement and scan stitching with its checks and the floorplan and scan rules, and `signoff run --early` |
| `make signoff` | Every stage to GDS, the hand-off views, the whole `signoff` run, then every own check (`scripts/own_checks.sh`) |
| `make place` | Synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make cts route finish` | Clock tree, hold of the test modes, routing and GDS |
| `make scan-shift hold-crossings hold-classes figures capture-timing ir-budget check-cases grade-switch` | The own checks of the final database, one at a time; `make scan-rules` reads the floorplan and scan rules on the tree stage's database, where the chains are stitched again |
| `make views abstract-test` | Hand-off views and the abstract test in a scratch chip |
| `make compare-builds OTHER=folder` | Compares `build/` with another build folder of the same commit: stage databases by bytes (where they differ, it says whether their DEF, guides and access points differ too), the DEF, GDS records, netlist, SPEF and views |
| `make reference-pins` | Chooses the reference register of each mode and clock on the final database and writes `constraints/reference_pins.txt` (by hand, after a release build) |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make clock-test four-state cycle-carry` | Unit simulation of the clock roots, four-state simulation after reset of the RTL and the synthesized netlist, timestamps across the cycle counter's carries |
| `make sim-cases` | The planted faults that the scan-shift and grade-switch simulations must find (about 2.5 hours) |

`FLOW=DIR` builds and checks another folder; `signoff run ... -D flow=DIR` judges it. `build/`
holds every result and is never committed.
