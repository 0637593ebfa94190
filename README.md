# Chocorua-DVF

Chocorua-DVF is the displaced-vertex engine of one Level-1 track-trigger correlator chip. It takes the tracks of an event on a 96-bit AXI4-Stream, keeps the 32 with the highest pT, crosses every pair inside a z0 window in the transverse plane, clusters the vertices and scores the six strongest clusters with 32 boosted decision trees. One 64-bit trigger word leaves exactly 960 cycles after the event's last track. It is an ASAP7 hard macro at 1.122 GHz (891 ps) with seven SRAM macros, placed flat, and accepts an event every 504 cycles.

![placed layout](runs/layout.png)

The picture is the placed database of run r03.

## Status

The design is **not signed off**. The RTL passes its bench against the reference model and is frozen (below). The flow has run through scan stitching, the clock tree and global routing on the full design. Detailed routing of that database was stopped after three passes with 2,222 router markers left, because the synthesis change below replaced its netlist. The GDS and the full sign-off run are not done yet, so every target that needs a routed layout is still open. Open items are listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 891 ps, WNS >= 0 | -3.6 ps (TNS -0.01 ns) at global route, propagated clocks | r05, `0d49213` |
| hold at FF, 8 ps uncertainty | met | +10.0 ps at global route | r05, `0d49213` |
| event interval | one event every 504 cycles | 504 | bench `workload`, `2663ac6` |
| trigger latency | fixed, at most 1,000 cycles | 960 for every word | bench `workload`, `2663ac6` |
| lane latency | fixed, at most 40 cycles | 38 for every pair | bench `workload`, `2663ac6` |
| cells | about 50,000, ceiling 100,000 planned | 100,241 after synthesis (`LANES` = 1; 132,361 at 2) | r03 |
| utilization | 54% | 52.09% at placement, 54% after the clock tree | r03, r04 |
| die | square, frozen at RTL freeze | 191.16 x 191.16 um (36,542 um2) | r03 |
| SLVT share | at most 25% of cells | 1.2% after the clock tree | r04 |
| flop fanout | at most 32 sinks, routed | 23 after the clock tree (not routed) | r04 |
| line and branch coverage | 90% each | 100% and 100%, two exclusions with reasons | `signoff --only coverage`, `90a7538` |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, 19 of 20 (open) | `signoff --only mutants`, `90a7538` |
| IR drop | 3% per rail | not measured | -- |
| DRC, LVS | clean | not run | -- |

Slack at global route rests on the SRAMs' typical-only views and is an estimate. On the clock-tree database, sign-off's gate simulation passed every run on the synthesized and the tree netlists (24 of 24), and its equivalence, structure and crossings checks passed. Its rtl check failed there because synthesis had renamed and merged registers. The synthesis settings now keep them, and sign-off's rtl, equiv and crossings checks passed on the new placed netlist (r06), which has also been through the clock tree at -29.0 ps setup and +9.9 ps hold before routing. The global-route layer reservations were changed after two trials moved a third of the wire off M2 and M3 (r07). The next routed layout will carry the r06 netlist.

## RTL freeze

The RTL is frozen at commit `2663ac6`, the last one that changed `rtl/` or `macros/`. Any later RTL change needs a reason from a report, a review or a failing test, written in its commit. The die side derived from that netlist at 54% utilization is 191.16 um, and the floorplan check fails on any other outline.

## Test command

    signoff run signoff/dvf.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs it, then the four-state check (`tb/run_xcheck.sh`), the flow through placement (`make place`), the floorplan check (`make check-floorplan`) and the early sign-off of the placed database (`signoff run signoff/dvf.toml --early build/flow/place.odb`).

## Sign-off

`make signoff` builds everything from the checkout to GDS and the chip-top views (`make views`: abstract LEF, Liberty at SS and FF), runs the project's own checks and then `signoff run signoff/dvf.toml` with every group in both modes. Only its SIGNOFF PASS signs the block off. The own checks cover what the command does not measure, and each is shown to fail on a broken input:

| check | target | rule |
|---|---|---|
| floorplan | `check-floorplan-final` | frozen die, 54 +- 2% utilization, keep-out, pin sides, macro orientation |
| flop fanout | `check-flop-fanout` | no flop drives more than 32 sinks |
| Vt mix | `check-vt-mix` | SLVT at most 25% of cells |
| clock report | `check-clock-report` | skew and insertion delay at the port registers |
| layers | `check-layers` | signals on M7 at most, M8 and M9 for power |
| scan chains | `check-scan-chains`, `check-scan-shift` | eight chains, one clock each, no synchronizer at an end, a shift simulation through every chain |
| four-state reset | `xcheck` | no control output unknown after reset |

`make checks-demo`, `make check-floorplan-demo` and `make xcheck-demo` run the failing cases. The SDC sets no limit on clock-path slew, so there is no per-pin clock slew check.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Nothing of the kit is copied into the repository: cell models for simulation are built at run time (`make kit-models`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `dvf` |
| `macros/` | overwrite models of the three SRAM macros |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | the reference model |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and back-end notes |
| `runs/` | the run table, run records, pictures and report excerpts |
