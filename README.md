# Chocorua-DVF

Chocorua-DVF is the displaced-vertex engine of one Level-1 track-trigger correlator chip. It takes the tracks of an event on a 96-bit AXI4-Stream, keeps the 32 with the highest pT, crosses every pair inside a z0 window in the transverse plane, clusters the vertices and scores the six strongest clusters with 32 boosted decision trees. One 64-bit trigger word leaves exactly 960 cycles after the event's last track. It is an ASAP7 hard macro at 1.122 GHz (891 ps) with seven SRAM macros, placed flat, and accepts an event every 504 cycles.

![routed layout](runs/layout.png)

The picture is the routed layout of run r16 (stages at commit `7f0ff6a`), drawn by its finish stage (metal layers; the SRAM abstracts have no layout).

## Status

Release 1.1 (commit `baef4b1`, run r12) is the signed-off release and stays the release to use. The specification has since held every pin of the clock network to 60 ps of slew, which r12's tree misses at 20 inner pins (87.3 ps at SS). r16 is the clean run of the current flow with the port mend of commit `7f0ff6a`. It meets that limit in both modes, and sign-off passed every group on it, but the project's flop fanout check found four flops over 32 sinks (39 at worst), so it is not signed off (`runs/r16_clean_run.rst`, `signoff/pending`). Commit `51e58a8` clones those registers (27 sinks at worst on its synthesized netlist) and has not been laid out.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 891 ps, WNS >= 0 | +0.05 ps (+184 at TT, +265 at FF), extracted, sign-off | r16, `7f0ff6a` |
| hold, 8 ps uncertainty | met at every corner | +25.8 ps at SS, +13.8 at TT, +2.9 at FF | r16, `7f0ff6a` |
| clock-tree slew, every pin | at most 60 ps at every corner and mode | 51.1 ps at SS, 45.7 at TT, 44.9 at FF, in `func` and `shift` (inner pins 45.7 ps at SS) | r16, `7f0ff6a` |
| port registers from the mean clock arrival | 44.6 ps | 30.5 ps (sign-off), 13.3 ps (own check, scan ports aside) | r16, `7f0ff6a` |
| event interval | one event every 504 cycles | 504 | sign-off bench, r16 |
| trigger latency | fixed, at most 1,000 cycles | 960 for every word: 249 words on the RTL, 996 on each r16 netlist (four starts), 280 after 496-pair events | bench and gatesim, r16, `runs/latency.rst` |
| lane latency | fixed, at most 40 cycles | 38 for every pair: 60,207 on the RTL, 240,828 on each r16 netlist | bench and gatesim, r16, `runs/latency.rst` |
| cells | about 50,000, ceiling 100,000 planned | 109,427 after synthesis (`LANES` = 1), 113,695 placed | r16, `7f0ff6a` |
| utilization | 54% at RTL freeze | 59.16% routed, with the register clones (+3.54 points), against the floorplan check's 57.54 +- 2 | r16, `7f0ff6a` |
| die | square, frozen at RTL freeze | 191.16 x 191.16 um (36,542 um2) | r03, r16 |
| SLVT share | at most 25% of cells | 1.1% routed | r16, `7f0ff6a` |
| flop fanout | at most 32 sinks, routed | **missed**: 39 at `u_axil_regs/state[3]`, four flops over 32 (r12: 27) | r16, `7f0ff6a` |
| line and branch coverage | 90% each | 100% and 100%, two exclusions with reasons | r16 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 20 of 20 in control | r16 |
| power | -- | 78.6 mW at TT on the workload run (SRAMs from stated figures) | r16, `7f0ff6a` |
| IR drop | 3% per rail | 1.09% worst | r16, `7f0ff6a` |
| DRC, LVS | clean | clean (sign-off drc and lvs by tracing) | r16, `7f0ff6a` |
| RTL against final netlist | proved or simulated equal | equiv and rtl checks passed | r16, `7f0ff6a` |

The figures are sign-off's on r16's final layout (`--release` run, `runs/r16_clean_run.rst`) and its own checks. Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates.

![r11 placement by unit](runs/r11_units.png)

The placed r11 database colored by unit (`make unit-image UNIT_ODB=build/flow/place.odb`): tracks enter on the west edge, pass the ingress, sorter and track buffer, the enumerator and the lane in the middle of the die, and the clusterer, cluster select and the four tree banks, and the trigger word leaves on the east edge.

## RTL freeze

The RTL was frozen at commit `2663ac6`, and the die side derived from that netlist at 54% utilization is 191.16 um. The floorplan check fails on any other outline. Three RTL changes have been made since, each with its reason in its commit. Commit `2b80b69` clones the broadcast and high-fanout registers, because the fanout check counted through buffers found 417 flops over 32 sinks on r08, up to 295 (`runs/flop_fanout_r08.txt`, `runs/cloned_registers.rst`). It adds 3,238 flops and 1,237 um2, 3.54 points of utilization on the frozen outline, which the floorplan check lists. The bench, coverage and the four-state check pass on it. Commit `7f0ff6a` keeps `STATUS.drained` low between an event's `tlast` and the load of its release timer, and keeps `bvalid` and `rvalid` high through `rst_n` alone until their handshake. Its synthesis has 109,434 cells against 108,848 for the same flow at `51d48e3`: the two mended modules lost 24 cells, and `dvf_cluster_select` and `dvf_rsqrt`, whose RTL did not change, came out of the mapper 610 cells larger (+65.6 um2 in all). Commit `51e58a8` clones the port's `WRITE_READY` and `TREE_ACCESS` decodes and the cluster table's open bits, which r16 found over 32 sinks: 27 sinks at worst and +0.26 um2 on its synthesized netlist, not yet laid out. Synthesis keeps the enumerator's state and its probe copy in the RTL's binary code (commit `18efb20`), because a one-hot state beside a binary copy left the rtl check unable to pair them.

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

`make handoff` writes the chip-top views of the routed database into `build/flow/handoff`: the GDS, the abstract LEF with the monitor keep-out open, Liberty at SS and FF (each written in a session of its own), the routed netlist with and without supply pins and fill, the SPEF for each corner, an SDC for each mode and corner that plain OpenSTA reads, the scan chain order and a digest of every file. `make handoff-check` reads them back as a top would and fails on any mismatch, and `make handoff-check-demo` shows it failing on five broken copies. `doc/integration.rst` gives what the chip top needs: pins, keep-out, supply, clocks, resets, port budgets, scan, views and open items. On r12 every part of the check passed and every broken copy of its demonstration failed; the file list with sizes and digests is in the integration notes. The check's reading of the clock-path limit was tried on hand-made SDCs only. On r15's build, which is not signed off, the check passed and its demonstration failed on all five broken copies, the fifth (an SDC without the limit) among them, its first run on a full hand-off (`runs/r15_eco_rounds.rst`). On r16's build, which is not signed off, `make handoff` (6.4 minutes) and `make handoff-check` (4.9 minutes, with r16's sign-off report) passed (`runs/r16_clean_run.rst`).

## Release

Release 1.2 is not made. r16, the clean run of the current flow with the port mend, failed the flop fanout check (see Status). `signoff run signoff/dvf.toml --release` ran once on its build, beside `make signoff` and so before that run had written its record, and gave `SIGNOFF FAIL dvf (not signed off): 28 passed; failed: record`, on one figure alone: 2,930 excepted endpoints against the 2,934 that r11 and r12 recorded. Release 1.1 stays the release to use.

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
