# aktau-rcd

aktau-rcd is the buffered side of one DDR5 RDIMM subchannel, as a memory-interface tester
presents it to a host controller under test. Each 900 MHz core cycle it takes four CK of
command/address from an abutting PHY, checks parity, books every read and write half-burst on a
64-slot time wheel, plays read data from five pattern SRAMs or per-lane LFSRs, checks write data
nibble by nibble and logs every failing half-burst in three log SRAMs. The fabric loads patterns
and reads the log over AHB-Lite. The block is `aktau_rcd`, one flat level on ASAP7, with three
modes (`ddr7200`, `ddr4800`, `shift`) on one L-shaped layout. The tester places two instances.

![Routed aktau_rcd](runs/routed.png)

**Status: SIGNOFF PASS, with a known functional fault open.** The whole `signoff` run of the
fourth routed database ended with SIGNOFF PASS in all three modes at SS, TT and FF, and the RTL
was frozen at commit `a48b3bc`. The project's own grade-switch gate-level simulation, with SS
delays, then found that a grade switch asserts the core reset for about two cycles, losing
half-bursts and clearing the counters. The fault is in the RTL of the clock roots and is not
fixed yet, so the block is not ready for hand-off (see "Closed and open").

## Targets and results

The table gives each target of the specification against the signed-off database, which the
flow of commit `da222f3` built with `make finish FLOW=build/flow4` and which was signed off from
commit `1e31b36` (run record `runs/signed_off.rst`, figures in `runs/signoff.csv`). "Own check"
names the project's script that measures a figure the command does not. The two grade-switch
rows come from the first routed database (`runs/first_routed.rst`); its core reset synchronizer is the
same in the signed-off RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, DDR5-7200 | at least 288 Gb/s | 288.03 Gb/s | `signoff` bench, `test=workload` |
| Throughput, DDR5-4800 | at least 192 Gb/s | 192.08 Gb/s | `signoff` bench, `test=workload` |
| Placed instances | about 48,000 | 51,569 cells (41,861 after synthesis) | `signoff` placement |
| Utilization of the L at the start | 53% | 52.3% at the floorplan, 58.3% signed off | floorplan report, own check `make figures` |
| SLVT share of cells | at most 32% | 8.5% | own check `make figures` |
| Setup, `ddr7200` / `ddr4800` at SS | 0 | +74.5 / +335.1 ps | `signoff` slack |
| Hold, every mode, SS / FF | 0 | +8.8 / +6.6 ps | `signoff` slack |
| Core insertion from `clk_phy_a` / `clk_phy_b` at SS | at most 420 ps | 331.5 / 332.3 ps | own check `make figures` |
| Insertion match at each flop | within 40 ps | under 1 ps | own check `make figures` |
| Skew | at most 80 ps | 64.9 ps | own check `make figures`, `signoff` clocks |
| PHY port registers, early branch | at most 360 ps | at most 317.2 ps | own check `make figures` |
| Capture between the two roots | 0 | +79.2 ps at FF (fabric root to core) | own check `make capture-timing` |
| Static IR drop per rail | at most 2.5% (design budget 1.5%) | 0.863% VDD, 0.726% VSS | `signoff` ir, own check `make ir-budget` |
| Power on the workload, TT | report | 52.3 mW | `signoff` power |
| DRC / LVS / router markers | none | none | `signoff` drc, lvs, routing |
| Coverage, lines / branches | at least 90% | 99.5% / 99.3% | `signoff` coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | `signoff` mutants |
| Scan chains | 32 core chains within 10%, fabric alone | 311 to 312, fabric 100 | own check `make scan-shift` |
| Parity decision | cycle after the CA input register | yes | bench `test=parity` |
| Write-leveling latency | at most 5 cycles | 3 cycles | bench `test=leveling` |
| Core phases at both roots across grade switches and shift | at least 500 ps | 528.8 ps | own check `make grade-switch`, first routed database |
| No lost or repeated half-burst across grade switches, gate level | none lost | **96 of 120 reads reach the pins: FAIL** | own check `make grade-switch`, first routed database (flow of commit `0149dd4`, RTL of `de586e5`) |

The design is flat, so timing has no second level to join.

## Closed and open

Closed:
- the specification, the interface specification, the plan review table and the integration
  notes, in `doc/`; every review finding names its test or run;
- RTL of every unit at full size, frozen at commit `a48b3bc` with `TIMELINE_DEPTH` 64;
- two Murphi models of the command protocol and the time wheel (`make model`);
- the self-checking testbench of eleven runs, and the clock-root unit and four-state
  simulations;
- constraints for the three modes and for capture;
- the flow to GDS: synthesis, scan swap, floorplan, power grid, placement with scan stitching,
  clock tree, hold repair of `shift` and capture, routing and finish;
- the whole `signoff` run (SIGNOFF PASS) and the own checks: scan shift, hold on crossings,
  clock and layout figures, capture timing, drop against 1.5%, their planted failures, and the
  hand-off views with the abstract test in a scratch chip.

Open (each stands in `signoff/pending`):
- **grade switch resets core** (`make grade-switch`, first routed database, SS delays):
  `u_core_reset_sync` samples the running flags on every `core` edge, and between the last edge
  of the old source and the first of the new one it sees none running, so `core_reset` asserts
  for about two cycles. Of 120 read half-bursts 96 reach the pins, counters are cleared and the
  mux falls back to `phy_a`. Zero-delay simulation, the bench and `signoff` gatesim do not show
  it. Both roots stay clean (shortest phase 528.8 ps). With the scan source's running flag held
  set, the same run passes. The fix belongs in the RTL of the clock roots, after which the flow
  and the sign-off must run again;
- the four-state simulation misses an X that an `if` or `case` hides, or that shifts out early;
- mutant 95, the carry into bits 47:36 of the cycle counter, survives: it first acts after
  2^36 core cycles;
- the scripted ECO on a routed database (`make eco`) works, but stops on a pin of an untouched
  net that the router finds without access until that net is named in `ECO_REROUTE_NETS`, and
  takes about 24 minutes; none was needed for the signed-off database.

Known weaknesses:
- DRC runs on sampled windows (65 of 324) and the kit has no LVS deck, so LVS traces metal and
  vias to the cells' pins;
- the SRAM timing views are typical only, derated by 10%;
- the scan shift simulation is zero-delay, and compares its trace with the flow's order file
  only for information;
- the hand-off Liberty views carry no derate and no port budget.

## Use

The project needs the machine's `signoff` command, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13 and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: the lock, design, bench, coverage and mutant checks of `signoff`, the clock-root and four-state simulations, the flow through placement and scan stitching with its checks and the floorplan and scan rules, and `signoff run --early` |
| `make signoff` | Every stage to GDS, the whole `signoff` run, then every own check (`scripts/own_checks.sh`) |
| `make place` | Synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/flow/` |
| `make cts route finish` | Clock tree, hold of the test modes, routing and GDS |
| `make scan-shift hold-crossings figures capture-timing ir-budget check-cases grade-switch` | The own checks of the final database, one at a time |
| `make views abstract-test` | Hand-off views and the abstract test in a scratch chip |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make clock-test four-state` | Unit simulation of the clock roots, four-state simulation after reset |

`FLOW=DIR` builds and checks another folder; `signoff run ... -D flow=DIR` judges it. `build/`
holds every result and is never committed.
