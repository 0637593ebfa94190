# Chocorua-DVF

Chocorua-DVF is the displaced-vertex engine of one Level-1 track-trigger correlator chip. It takes the tracks of an event on a 96-bit AXI4-Stream, keeps the 32 with the highest pT, crosses every pair inside a z0 window in the transverse plane, clusters the vertices and scores the six strongest clusters with 32 boosted decision trees. One 64-bit trigger word leaves exactly 960 cycles after the event's last track. It is an ASAP7 hard macro at 1.122 GHz (891 ps) with seven SRAM macros, placed flat, and accepts an event every 504 cycles.

![routed layout](runs/layout.png)

The picture is the routed layout of run r17e (stages to the routed database at commit `d1d15c6`, ECO and finish at `6c61c7e`), drawn by its finish stage (metal layers; the SRAM abstracts have no layout).

## Status

The block is signed off on run r17e. `make signoff` gave SIGNOFF PASS and every own check passed (`runs/r17_clean_run.rst`). r17e carries the port mend of commit `7f0ff6a` and the register copies of commit `51e58a8`, and meets the 60 ps clock-tree slew limit in both modes. Its stages up to the routed database are those of r17, a run from an empty build folder at `d1d15c6`, and its ECO, views, own checks and sign-off ran at `6c61c7e`, whose ECO upsizes the parent driver of a split clock buffer. r17 itself passed sign-off but failed the own clock report at one clock gate (65.6 ps at SS). Release 1.2 is that layout, and `--release` passed on it (see Release).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 891 ps, WNS >= 0 | +13.6 ps (+186 at TT, +262 at FF), extracted, sign-off | r17e, `6c61c7e` |
| hold, 8 ps uncertainty | met at every corner | +8.8 ps at SS, +11.3 at TT, +3.6 at FF | r17e, `6c61c7e` |
| clock-tree slew, every pin | at most 60 ps at every corner and mode | 54.0 ps at SS, 51.5 at TT, 51.5 at FF, in `func` and `shift` (register pins 53.8 ps at SS) | r17e, `6c61c7e` |
| port registers from the mean clock arrival | 44.6 ps | 27.8 ps (sign-off), 23.8 ps (own check, scan ports aside) | r17e, `6c61c7e` |
| event interval | one event every 504 cycles | 504 | sign-off bench, r17e |
| trigger latency | fixed, at most 1,000 cycles | 960 for every word: 249 words on the RTL, 996 on each r17e netlist (four starts), 280 after 496-pair events | bench and gatesim, r17e, `runs/latency.rst` |
| lane latency | fixed, at most 40 cycles | 38 for every pair: 60,207 on the RTL, 240,828 on each r17e netlist | bench and gatesim, r17e, `runs/latency.rst` |
| cells | about 50,000, ceiling 100,000 planned | 109,370 after synthesis (`LANES` = 1), 113,625 placed | r17e, `6c61c7e` |
| utilization | 54% at RTL freeze | 59.15% routed, with the register clones (+3.54 points), against the floorplan check's 57.54 +- 2 | r17e, `6c61c7e` |
| die | square, frozen at RTL freeze | 191.16 x 191.16 um (36,542 um2) | r03, r17e |
| SLVT share | at most 25% of cells | 2.1% routed | r17e, `6c61c7e` |
| flop fanout | at most 32 sinks, routed | 28 at `u_clusterer/handoff_count[89]` | r17e, `6c61c7e` |
| line and branch coverage | 90% each | 100% and 100%, two exclusions with reasons | r17e |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 19 of 20 in control; the four survivors are listed in `runs/r17_clean_run.rst` | r17e |
| power | -- | 78.8 mW at TT on the workload run (SRAMs from stated figures) | r17e, `6c61c7e` |
| IR drop | 3% per rail | 0.88% worst | r17e, `6c61c7e` |
| DRC, LVS | clean | clean (sign-off drc and lvs by tracing) | r17e, `6c61c7e` |
| RTL against final netlist | proved or simulated equal | equiv and rtl checks passed | r17e, `6c61c7e` |

The figures are sign-off's on r17e's final layout (`make signoff`, `runs/r17_clean_run.rst`) and its own checks. Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates.

![r11 placement by unit](runs/r11_units.png)

The placed r11 database colored by unit (`make unit-image UNIT_ODB=build/flow/place.odb`): tracks enter on the west edge, pass the ingress, sorter and track buffer, the enumerator and the lane in the middle of the die, and the clusterer, cluster select and the four tree banks, and the trigger word leaves on the east edge.

## RTL freeze

The RTL was frozen at commit `2663ac6`, and the die side derived from that netlist at 54% utilization is 191.16 um. The floorplan check fails on any other outline. Three RTL changes have been made since, each with its reason in its commit. Commit `2b80b69` clones the broadcast and high-fanout registers, because the fanout check counted through buffers found 417 flops over 32 sinks on r08, up to 295 (`runs/flop_fanout_r08.txt`, `runs/cloned_registers.rst`). It adds 3,238 flops and 1,237 um2, 3.54 points of utilization on the frozen outline, which the floorplan check lists. The bench, coverage and the four-state check pass on it. Commit `7f0ff6a` keeps `STATUS.drained` low between an event's `tlast` and the load of its release timer, and keeps `bvalid` and `rvalid` high through `rst_n` alone until their handshake. Its synthesis has 109,434 cells against 108,848 for the same flow at `51d48e3`: the two mended modules lost 24 cells, and `dvf_cluster_select` and `dvf_rsqrt`, whose RTL did not change, came out of the mapper 610 cells larger (+65.6 um2 in all). Commit `51e58a8` clones the port's `WRITE_READY` and `TREE_ACCESS` decodes and the cluster table's open bits, which r16 found over 32 sinks: 27 sinks at worst and +0.26 um2 on its synthesized netlist, and 28 at worst on the routed r17e layout (`runs/cloned_registers.rst`). Synthesis keeps the enumerator's state and its probe copy in the RTL's binary code (commit `18efb20`), because a one-hot state beside a binary copy left the rtl check unable to pair them.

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

`make handoff` writes the chip-top views of the routed database into `build/flow/handoff`: the GDS, the abstract LEF with the monitor keep-out open, Liberty at SS and FF (each written in a session of its own), the routed netlist with and without supply pins and fill, the SPEF for each corner, an SDC for each mode and corner that plain OpenSTA reads, the scan chain order and a digest of every file. `make handoff-check` reads them back as a top would and fails on any mismatch, and `make handoff-check-demo` shows it failing on five broken copies. `doc/integration.rst` gives what the chip top needs: pins, keep-out, supply, clocks, resets, port budgets, scan, views and open items. On r12 every part of the check passed and every broken copy of its demonstration failed; the file list with sizes and digests is in the integration notes. The check's reading of the clock-path limit was tried on hand-made SDCs only. On r15's build, which is not signed off, the check passed and its demonstration failed on all five broken copies, the fifth (an SDC without the limit) among them, its first run on a full hand-off (`runs/r15_eco_rounds.rst`). On r17e's build, the signed-off release 1.2, `make handoff` and `make handoff-check` (4.1 minutes, with r17e's sign-off report) passed, and the integration notes list its files with sizes and digests.

## Release

Release 1.2 is commit `7bec2c5` (run r17e), the signed-off release to use. It builds from its own commit in a fresh clone with an empty build folder, with the tools below:

    git clone <this repository> dvf-1.2 && cd dvf-1.2 && git checkout 7bec2c5
    make signoff SIGNOFF_ARGS=--record
    make handoff handoff-check

r17e was built in two steps. r17 ran every stage from an empty build folder at `d1d15c6`, and the ECO, the finish stage, the views, the own checks and sign-off then ran at `6c61c7e` on a copy of that folder, because only the ECO script had changed. `7bec2c5` adds the sign-off record and removes the met row from `signoff/pending`, and changes no stage input. No run of `7bec2c5` from an empty build folder has been made. `signoff run signoff/dvf.toml --release` was run once on the r17e build at `7bec2c5`:

    SIGNOFF PASS dvf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off is `make handoff` on the r17e build, with the same files as release 1.1. Their sizes and digests are listed in the integration notes, and `make handoff-check` passed on them. Release 1.2 mends the two port faults of release 1.1 (see the integration notes) and meets the clock-tree slew limit that release 1.1 misses.

Release 1.1 is commit `baef4b1`, signed off against the limits of its time. It builds from its own commit in a fresh clone with an empty build folder, with the tools below:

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
