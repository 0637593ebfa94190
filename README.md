# Chocorua-DVF

Chocorua-DVF is the displaced-vertex engine of one Level-1 track-trigger correlator chip. It takes the tracks of an event on a 96-bit AXI4-Stream, keeps the 32 with the highest pT, crosses every pair inside a z0 window in the transverse plane, clusters the vertices and scores the six strongest clusters with 32 boosted decision trees. One 64-bit trigger word leaves exactly 960 cycles after the event's last track. It is an ASAP7 hard macro at 1.122 GHz (891 ps) with seven SRAM macros, placed flat, and accepts an event every 504 cycles.

![placed layout](runs/layout.png)

The picture is the placed database of run r03.

## Status

The design is **not signed off**. The RTL passes its bench against the reference model, and the flow reaches global and detailed placement. The bench catches 23 of 30 drawn mutants over all modules, short of the 26 needed, and 19 of 20 in control logic. The clock tree, routing, GDS and the full sign-off run are not done yet, so every target below that needs a routed layout is still open. Scripts for those stages are in `flow/` and `checks/` but have not run on the real design to the end. Open items are listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS, 5% OCV | 891 ps, WNS >= 0 | -4.5 ps at placement (TNS -0.03 ns), ideal clocks | r03, `ac98946` |
| hold at FF | met | not measured (no clock tree) | -- |
| event interval | one event every 504 cycles | 504 | bench `workload`, `2663ac6` |
| trigger latency | fixed, at most 1,000 cycles | 960 for every word | bench `workload`, `2663ac6` |
| lane latency | fixed, at most 40 cycles | 38 for every pair | bench `workload`, `2663ac6` |
| cells | about 50,000, ceiling 100,000 planned | 100,241 after synthesis (`LANES` = 1; 132,361 at 2) | r03 |
| utilization | 54% | 52.09% at placement (die 191.16 um, not frozen) | r03 |
| SLVT share | at most 25% of cells | 0.1% at placement | r03 |
| flop fanout | at most 32 sinks, routed | not measured (not routed) | -- |
| IR drop | 3% per rail | not measured | -- |
| DRC, LVS | clean | not run | -- |

## Test command

    signoff run signoff/dvf.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs it, then the flow through placement (`make place`), the floorplan check (`make check-floorplan`) and the early sign-off of the placed database (`signoff run signoff/dvf.toml --early build/flow/place.odb`).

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
