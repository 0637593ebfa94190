# Chocorua-DVF

Chocorua-DVF is the displaced-vertex engine of one Level-1 track-trigger correlator chip. It takes the tracks of an event on a 96-bit AXI4-Stream, keeps the 32 with the highest pT, crosses every pair inside a z0 window in the transverse plane, clusters the vertices and scores the six strongest clusters with 32 boosted decision trees. One 64-bit trigger word leaves exactly 960 cycles after the event's last track. It is an ASAP7 hard macro at 1.122 GHz (891 ps) with seven SRAM macros, placed flat, and accepts an event every 504 cycles.

![routed layout](runs/layout.png)

The picture is the routed layout of run r12, commit `baef4b1`, drawn by its finish stage (metal layers; the SRAM abstracts have no layout).

## Status

Release 1.1 (commit `baef4b1`, run r12) is signed off against the targets it was built to. The specification has since held every pin of the clock network to 60 ps of slew at every corner, and r12's tree misses that at 20 inner pins (87.3 ps at worst). No later run is signed off. r13 missed the limit at two inner pins (61.4 ps), and r15 met it but failed sign-off's routing check on five markers that its ECO left and the floorplan check by 0.03 points of utilization (`runs/r13_clock_tree_slew.rst`, `runs/r15_eco_rounds.rst`).

Since r15 the ECO checks every route round with the router's design rule check (`runs/r15_eco_check.rst`), the tree stage stacks no repeaters and removes the tree builder's dummy loads (141 um2), and the global route stage repairs setup 20 ps and slews 26% beyond the limits, margins measured between global route and the extracted routed layouts so that the routed design needs no ECO. The routed trial of these changes from r15's database (r15d) read setup +7.9 ps at SS and hold +1.1 ps at FF, its ECO passed it unchanged, the own clock report passed in both modes (57.2 ps at worst, at SS), and its final layout passed the floorplan check at 59.10% (`runs/r15_setup_margin.rst`). The clean run of these changes has not been made, so the utilization miss stays in `signoff/pending` and release 1.1 stays the release to use.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 891 ps, WNS >= 0 | +1.4 ps (+165 at TT, +243 at FF), extracted, sign-off | r12, `baef4b1` |
| hold, 8 ps uncertainty | met at every corner | +11.3 ps at SS, +10.4 at TT, +5.2 at FF | r12, `baef4b1` |
| clock-pin slew | at most 60 ps at TT | 55.7 ps | r12, `baef4b1` |
| clock-tree slew, every pin | at most 60 ps at every corner and mode | r13 **missed** it: 61.4 ps at SS at two inner pins (r12: 87.3 ps inner, 59.1 ps at the registers). r15 meets it: 52.4 / 47.0 / 45.3 ps at SS / TT / FF, inner pins 50.5 ps at SS, in both modes, not signed off (routing, utilization) | r13, `802e2ad`; r15, `9a94dfd` |
| port registers from the mean clock arrival | 44.6 ps | 26.6 ps (sign-off, 190 registers), 13.4 ps (own check, scan ports aside) | r12, `baef4b1` |
| `axil_clk` against `clk`, mean arrival at SS | -- | 0.5 ps late (r08: 32.3 ps late) | r12, `baef4b1` |
| event interval | one event every 504 cycles | 504 | sign-off bench, r12 |
| trigger latency | fixed, at most 1,000 cycles | 960 for every word: 223 words on the RTL, 892 on each netlist (four starts), 280 after 496-pair events | bench and gatesim, r11, `runs/latency.rst` |
| lane latency | fixed, at most 40 cycles | 38 for every pair: 54,350 on the RTL, 217,400 on each netlist | bench and gatesim, r11, `runs/latency.rst` |
| cells | about 50,000, ceiling 100,000 planned | 108,841 after synthesis (`LANES` = 1), 115,282 placed | r12, `baef4b1` |
| utilization | 54% at RTL freeze | 59.47% routed, with the register clones (+3.54 points). r15: **59.57%**, 0.03 points over the floorplan check's 57.54 +- 2 | r12, `baef4b1`; r15, `9a94dfd` |
| die | square, frozen at RTL freeze | 191.16 x 191.16 um (36,542 um2) | r03, r12 |
| SLVT share | at most 25% of cells | 1.2% routed | r12, `baef4b1` |
| flop fanout | at most 32 sinks, routed | 27, counted through buffers, at `u_lane/side_s21` (r08 before the clones: 295) | r12; r11 in `runs/cloned_registers.rst` |
| line and branch coverage | 90% each | 100% and 100%, two exclusions with reasons | r12 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 20 of 20 in control (r11: 24 of 30, 19 of 20) | r12 |
| power | -- | 80.1 mW at TT on the workload run (SRAMs from stated figures) | r12, `baef4b1` |
| IR drop | 3% per rail | 0.95% worst (VSS), 0.79% VDD | r12, `baef4b1` |
| DRC, LVS | clean | clean (sign-off drc on 80 of 400 windows, lvs by tracing) | r12, `baef4b1` |
| RTL against final netlist | proved or simulated equal | 19,628 of 19,628 registers and 459 of 459 macro inputs proved | r12, `baef4b1` |

The table gives release 1.1's figures (r12) except where r13 is named. Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates. The r12 figures are from its sign-off run, recorded in `runs/signoff.csv` (`runs/r12_enable_checks.rst`). The latency counts are r11's gate-level runs (`runs/latency.rst`); r12's gatesim passed the same runs on the same netlists.

![r11 placement by unit](runs/r11_units.png)

The placed r11 database colored by unit (`make unit-image UNIT_ODB=build/flow/place.odb`): tracks enter on the west edge, pass the ingress, sorter and track buffer, the enumerator and the lane in the middle of the die, and the clusterer, cluster select and the four tree banks, and the trigger word leaves on the east edge.

## RTL freeze

The RTL was frozen at commit `2663ac6`, and the die side derived from that netlist at 54% utilization is 191.16 um. The floorplan check fails on any other outline. Two RTL changes have been made since, each with its reason in its commit. Commit `2b80b69` clones the broadcast and high-fanout registers, because the fanout check counted through buffers found 417 flops over 32 sinks on r08, up to 295 (`runs/flop_fanout_r08.txt`, `runs/cloned_registers.rst`). It adds 3,238 flops and 1,237 um2, 3.54 points of utilization on the frozen outline, which the floorplan check lists. The bench, coverage and the four-state check pass on it. Commit `7f0ff6a` keeps `STATUS.drained` low between an event's `tlast` and the load of its release timer, and keeps `bvalid` and `rvalid` high through `rst_n` alone until their handshake. Its synthesis has 109,434 cells against 108,848 for the same flow at `51d48e3`: the two mended modules lost 24 cells, and `dvf_cluster_select` and `dvf_rsqrt`, whose RTL did not change, came out of the mapper 610 cells larger (+65.6 um2 in all). Synthesis keeps the enumerator's state and its probe copy in the RTL's binary code (commit `18efb20`), because a one-hot state beside a binary copy left the rtl check unable to pair them.

## Test command

    signoff run signoff/dvf.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs it, then the four-state check (`tb/run_xcheck.sh`), the flow through placement (`make place`), the floorplan check (`make check-floorplan`) and the early sign-off of the placed database (`signoff run signoff/dvf.toml --early build/flow/place.odb`).

## Sign-off

`make signoff` builds everything from the checkout to GDS and the chip-top views (`make views`: abstract LEF, Liberty at SS and FF), runs the project's own checks and then `signoff run signoff/dvf.toml` with every group in both modes. Only its SIGNOFF PASS signs the block off. The own checks cover what the command does not measure, and each is shown to fail on a broken input:

| check | target | rule |
|---|---|---|
| floorplan | `check-floorplan-final` | frozen die; utilization 54% at RTL freeze plus the listed area of each later RTL change (clones: +3.54 points), +- 2; keep-out, pin sides, macro orientation |
| flop fanout | `check-flop-fanout` | no flop drives more than 32 sinks; `make clone-table` gives the worst copy of each cloned register |
| Vt mix | `check-vt-mix` | SLVT at most 25% of cells |
| clock report | `check-clock-report` | skew and insertion delay at the port registers; slew at every pin of the clock network at SS, TT and FF in `func` and `shift`, each with its SDC, at most 60 ps; register pins at most 60 ps at TT |
| layers | `check-layers` | signals on M7 at most, M8 and M9 for power |
| scan chains | `check-scan-chains`, `check-scan-shift` | eight chains, one clock each, no synchronizer at an end, a shift simulation through every chain |
| four-state reset | `xcheck` | no control output unknown after reset |
| SRAM reads | `bench-reads` | every enabled SRAM read is taken by the edge after it, over every bench run on the RTL (its checks are bound into the RTL hierarchy, so it does not run on netlists) |
| SRAM enables | `bench-enables-demo` | sign-off's bench fails on four copies with broken SRAM enables, on the models' access checks |
| latencies | `latency-demo` | the bench fails when a latency is expected one cycle late |

`make checks-demo`, `make check-floorplan-demo`, `make xcheck-demo`, `make bench-reads-demo` and `make bench-enables-demo` run the failing cases. `make signoff` runs every one of them.

The SRAM access checks themselves are part of the bench: the overwrite models in `macros/` assert the enabled edges that the specification's Memory accesses gives, so sign-off's bench, mutants and gatesim judge them on the RTL and on both netlists.

## Hand-off

`make handoff` writes the chip-top views of the routed database into `build/flow/handoff`: the GDS, the abstract LEF with the monitor keep-out open, Liberty at SS and FF (each written in a session of its own), the routed netlist with and without supply pins and fill, the SPEF for each corner, an SDC for each mode and corner that plain OpenSTA reads, the scan chain order and a digest of every file. `make handoff-check` reads them back as a top would and fails on any mismatch, and `make handoff-check-demo` shows it failing on five broken copies. `doc/integration.rst` gives what the chip top needs: pins, keep-out, supply, clocks, resets, port budgets, scan, views and open items. On r12 every part of the check passed and every broken copy of its demonstration failed; the file list with sizes and digests is in the integration notes. The check's reading of the clock-path limit was tried on hand-made SDCs only. On r15's build, which is not signed off, the check passed and its demonstration failed on all five broken copies, the fifth (an SDC without the limit) among them, its first run on a full hand-off (`runs/r15_eco_rounds.rst`).

## Release

Release 1.2 is not made: r13 missed the clock-tree slew limit at SS, r14 stopped in its ECO, and r15 met the limit but failed sign-off's routing check and the floorplan check (see Status).

Release 1.1 is commit `baef4b1`, the signed-off release. It builds from its own commit in a fresh clone with an empty build folder, with the tools below:

    git clone <this repository> dvf-1.1 && cd dvf-1.1 && git checkout baef4b1
    make signoff SIGNOFF_ARGS=--record
    make handoff handoff-check

r12 was run so, and gave SIGNOFF PASS and the figures of the target table. `signoff run signoff/dvf.toml --release` was run once on that build:

    SIGNOFF PASS dvf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off is `make handoff` on the r12 build: `dvf.gds`, `dvf.lef`, `dvf_ss.lib`, `dvf_ff.lib`, `dvf.v`, `dvf_pg.v`, `dvf_ss.spef`, `dvf_ff.spef`, an SDC for each of `func` and `shift` at SS and FF, `dvf_scan_chains.tsv` and `SHA256SUMS`. Their sizes and digests are listed in the integration notes, and `make handoff-check` passed on them.

Release 1.0 was commit `8557073` (run r11), the same layout, released as not signed off: the mutants check was open at 24 of 30, so sign-off gave SIGNOFF OPEN and `--release` gave SIGNOFF FAIL on that row alone. Release 1.1 adds the SRAM enable checks in the bench and changes no stage input, so its databases and netlist are those of 1.0.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Nothing of the kit is copied into the repository: cell models for simulation are built at run time (`make kit-models`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `dvf` |
| `macros/` | overwrite models of the three SRAM macros, with their access checks |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | the reference model |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review and back-end notes |
| `runs/` | the run table, run records, pictures and report excerpts |
