r08: first routed layout
========================

``make groute route`` on the r06 clock-tree database (netlist of commit ``9ff6e69``), eight threads, with the global and detailed route scripts of commit ``f687d6f``. Global route, its repair and fill took 29 minutes at 4 GB; detailed routing took 2 h 36 min at up to 39 GB. The finish stage of commit ``22ff84c`` then ran on the routed database directly, in a folder of its own (6 minutes, 3 GB), so this layout has not been through the ECO. Sign-off ran on it in full with ``--record``, at the sign-off configuration of commit ``bb65c90``.

Global route
------------

With the r07 reservations (70% of M2, 60% of M3, 10% above held back) global routing found no overflow:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              279670        167066           59.74%             0 /  0 /  0
    M3              551684        307143           55.67%             0 /  0 /  0
    M4              967927        257588           26.61%             0 /  0 /  0
    M5              971054        217756           22.42%             0 /  0 /  0
    M6              758177         24688            3.26%             0 /  0 /  0
    M7              857476          3655            0.43%             0 /  0 /  0

===============================  =========  =========  =========
point                            WNS (ps)   TNS (ns)   hold (ps)
===============================  =========  =========  =========
clock tree (r06)                 -29.0      -0.05      +9.9
global route, before repair      -59.3      -4.79      -0.6
after setup and hold repair      +0.1       0          +9.9
===============================  =========  =========  =========

Setup repair resized 495 cells (409 Vt swaps) and added 18 buffers; it mended the worst endpoint of r06, ``s_axis_trk_tvalid`` into the registered ``s_axis_trk_tready``. Hold repair added 389 buffers.

Detailed route
--------------

=========  ==========  ==========  =============
iteration  markers     time (min)  CPU time (h)
=========  ==========  ==========  =============
0          24,556      43          5.2
1          2,709       58          7.5
2          1,470       32          4.1
3          23          18          2.2
4          0           5           0.1
=========  ==========  ==========  =============

Against r05 (r03 netlist, the old reservations) the first pass left 12% fewer markers and the second 27% fewer, and the route closed in five passes. Most markers after the second pass were still M2 end-of-line keep-out (1,134 of 2,709). Wire on M2 fell from 143,052 um to 96,799 um after the first pass.

The routed database read +8.8 ps setup and -4.7 ps hold on the extracted parasitics in the route stage's own session.

What sign-off found on the routed database
------------------------------------------

Sign-off's timing group, run on the routed database before the ECO (``--only`` with the database as ``files.odb``), gave:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 42 items passed
            fail hold/func/SS: -0.015291 ns (at least 0), scan_in[3] to u_axil_regs/cfg_score_threshold[12]$_SDFFE_PN0P_/SI; 2 of 33101 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 61.437 ps (at most 60), u_back_end/u_clusterer/g_entry[7].y[1]$_DFF_P_/CLK; 8 of 16281 pins over
    FAIL  sdc          19 of 21 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

Setup there was +8.8 ps at SS, +193 ps at TT and +266 ps at FF; port skew 20 ps, clock skew 67 ps, mean arrival of ``clk`` 360 ps at SS.

Causes and fixes:

- Hold. The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is read. The route stage and the ECO read the SDC before the SPEF, so their reference register sat 10.6 ps later at SS than sign-off's and the ECO saw -4.7 ps where sign-off saw -15.3 ps. The ECO (and the finish stage's report) now read the SDC again after the SPEF, and the ECO then saw -15.3 ps too.
- Clock-pin slew. Sign-off holds clock pins to 60 ps at the typical corner, which the flow does not load. The eight pins over it sit behind the clusterer's gated ``position_clk`` branches of entries 3 and 7. The ECO now upsizes the driver of any clock net with a pin over 60 ps at SS.
- Budgets. The sign-off configuration now gives ``scan_in`` and ``scan_out`` their functional-mode budget of 400 ps, as the SDC sets.
- The ECO's first version crashed in OpenSTA's fanout count (no fanout limit is set anywhere); it now counts slew and capacitance violations only.

The ``axil_clk`` balance buffers were sized on placement estimates. On the routed layout sign-off measured the mean arrival of ``axil_clk`` 32 ps after that of ``clk`` at SS. Nothing fails on it, but the balance would be better judged on global routes.

Sign-off of the layout
----------------------

``signoff run signoff/dvf.toml --record`` on this layout's files (GDS, database, netlist), 28 minutes, no other run beside it:

.. code-block:: text

    SIGNOFF FAIL dvf (not signed off): 25 passed; failed: slack, clocks; open: mutants;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack   hold/func/SS: -0.015291 ns, scan_in[3] to u_axil_regs/cfg_score_threshold[12]$_SDFFE_PN0P_/SI;
                  2 of 33101 endpoints miss (also TT -6.8 ps, FF -5.1 ps, and the same in shift mode)
    FAIL  clocks  slew/func/TT: 61.437 ps (at most 60), u_back_end/u_clusterer/g_entry[7].y[1]$_DFF_P_/CLK; 8 of 16281 pins over
    OPEN  mutants 24 of 30 caught (26 needed), control 19 of 20

Every other check passed, among them bench (16 runs), coverage, gatesim (every run on the synthesized and the final netlist, 1,024 s), equiv, rtl (16,387 of 16,387 registers and 459 of 459 macro inputs proved equal to the RTL), structure, crossings, placement, macros, grid, routing (0 router markers, no opens or shorts, no net above M7), drc (258 rules on 80 of 400 windows; 28,589 markers in 18 rules that stock blocks break too are not judged), lvs (no opens among 105,206 nets, no shorts, every port labelled, every n-well tapped), power, ir, sdc, constrained, exceptions, electrical and goals. The figures went to ``runs/signoff.csv``.

=============================  =====================================================
figure                         value
=============================  =====================================================
setup slack SS / TT / FF       +8.8 / +193.4 / +266.2 ps
hold slack SS / TT / FF        -15.3 / -6.8 / -5.1 ps
worst setup path (SS)          ``g_entry[13].y[4]`` to ``table_near[13]`` in the clusterer
clock mean arrival, clk        360 ps SS, 276 ps TT, 228 ps FF
clock skew                     67 ps; port registers 20 ps from the mean at most (limit 44.6)
clock-pin slew                 61.4 ps at TT (limit 60)
power                          70.5 mW at TT on the workload run (SRAMs 29.1 mW from the stated figures, an estimate)
IR drop                        1.13% on VDD, 1.25% on VSS (limit 3%)
wire                           557,833 um; M2 95,505, M3 182,830, M4 144,845, M5 118,169, M6 14,308, M7 2,177
cells                          100,465 after synthesis; 15,423 um2 of cells, 54.71% utilization
=============================  =====================================================

Paths that touch the SRAMs rest on their typical-only views, so setup and hold figures are estimates.

Own checks
----------

On the same files (own targets pointed at this folder with ``make -o`` so that nothing was rebuilt): flop fanout PASS (worst 23 sinks), Vt mix PASS (SLVT 1.3%, LVT 44.0%, RVT 54.8% of 105,920 cells), clock report PASS, layers PASS (highest signal layer M7), scan chains PASS (8 chains: 7 of 2,299 to 2,300 flops on ``clk``, 180 on ``axil_clk``), scan shift PASS, floorplan PASS (54.71%). ``checks-demo``, ``check-floorplan-demo``, ``xcheck`` and ``xcheck-demo`` passed, each demonstration failing on its broken input as it should. The views stage wrote ``dvf.lef``, ``dvf_ss.lib`` and ``dvf_ff.lib`` (156 and 166 s, each corner in its own session); they have not been read by a chip top.

.. code-block:: text

    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       184    392.3      7.9      178      7.9      4.2   89.1
    axil_clk  ff       184    239.7      9.5      178      9.3      5.4   89.1
    clk       ss     16097    360.0     67.4      169     23.6     13.5   44.5
    clk       ff     16097    228.3     52.0      169     21.2     13.2   44.5

ECO
---

The ECO of commit ``22ff84c`` ran on the routed database: it found setup +8.8 ps, hold -15.3 ps and three clock nets with a pin over 60 ps at SS, upsized their drivers (``g_entry[4]`` to BUFx16f, ``g_entry[3]`` and ``g_entry[7]`` to BUFx24, which still left them over 60 ps at SS), added 10 hold buffers and marked 26 nets for rerouting. An OpenROAD session with the typical Liberty on the routed database and its SPEF read 61.4 ps at the worst clock pin, as sign-off did, and 57.6 ps (no pin over 60) with those three drivers resized and the wires left as they were. The ECO's detailed route reruns every region of the die (about 45 minutes for the first pass, 38 GB), and it was stopped half-way through that pass so that sign-off could run in the memory it needed; a sign-off run started beside it had been killed for memory. No ECO database exists yet.
