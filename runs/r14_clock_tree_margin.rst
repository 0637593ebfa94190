r14: clock-tree margins, split main-tree drivers, clean build
==============================================================

r14 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh clone of commit ``5852bd6`` with an empty build folder, from synthesis to GDS, ECO, views, own checks and sign-off in one go.

Its synthesis, floorplan, placement and scan stitching repeat r13's databases byte for byte, and its tree and global route stages repeat trial G (below) byte for byte. At the commit that records it, r14 had routed and was in its ECO:

- Detailed routing took seven passes (27,933, 2,858, 1,700, 43, 1, 1 and 0 markers) in 121 minutes, at 40.1 GB at the peak. On the extracted routed layout the route stage read setup +4.55 ps at SS and hold +1.99 ps at FF.
- The ECO read the same layout before any edit:

  .. code-block:: text

      Routed design: setup 4.5 ps, hold 2.0 ps, 14 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -9.3 ps after clk

  So on the routed and extracted layout no pin of the clock tree read over 58 ps at SS, where r13 read 61.4 ps on the same reading, and the ECO had no clock driver to upsize or split.
- The ECO repaired hold and the 14 slew and capacitance violations, which touched 24 nets. The touched-net router routed them in 7 minutes with 114,550 nets held, but left one M2 short between ``net10755`` and ``u_front_end/u_ingress/net12683``. The ECO then took the touched nets' wires off again and started the plain detailed router over the whole die, which had not finished at this commit.

The plain router stopped with ``DRT-1231`` (a pin without an access point), and the ECO then took the wires of the 571 nets beside the changed cells off as well and started the plain router again over the whole die. That route was still in its first pass after 20 minutes, with about 1,500 markers, at 41 to 46 GB, with the own checks and sign-off still to come, and r14 was stopped there.

The project's clock report was run by hand on r14's routed database and the route stage's SPEF, before the ECO (``checks/clock_report.tcl`` with ``DB`` and ``SPEF`` set to them, in each mode with its SDC). Every tree pin is within the limit at every corner:

.. code-block:: text

    Clock network in func: 2401 buffers, 126 clock gates, 1539 dummy loads, 0 other cells, 19525 sink pins
    Clock-network slew in func, limit 60.0 ps
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     27657      52.4        0     19525     52.4     50.5  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    tt     27657      47.0        0     19525     47.0     46.0  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    ff     27657      45.3        0     19525     45.3     45.1  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    clock_report: PASS

``shift`` read the same slews at every corner. Against r13's final layout, the worst inner pin went from 61.4 to 50.5 ps at SS and the worst register pin from 56.6 to 52.4 ps:

=============================================  ===================  ===================
figure                                         r13, final layout    r14, routed layout
                                                                    before the ECO
=============================================  ===================  ===================
tree slew, inner pins, SS / TT / FF (ps)       61.4 / 57.4 / 57.4   50.5 / 46.0 / 45.1
tree slew, register pins, SS / TT / FF (ps)    56.6 / 52.3 / 52.4   52.4 / 47.0 / 45.3
clock buffers / gates / dummy loads            2,374 / 126 / 1,539  2,401 / 126 / 1,539
``clk`` mean arrival, SS / FF (ps)             372.4 / 236.9        369.1 / 235.3
``clk`` register arrival spread, SS / FF (ps)  74.2 / 53.1          92.3 / 62.6
``axil_clk`` mean arrival, SS / FF (ps)        360.5 / 223.8        359.7 / 223.3
setup at SS / hold at FF (ps)                  +0.8 / +5.1          +4.55 / +1.99
=============================================  ===================  ===================

The ECO changes 24 signal nets and no clock cell, so the final layout's slews can differ from these only where the rerouting moves a clock wire. The register clock arrivals spread more than in r13, 92.3 ps at SS against 74.2 ps on r13's final layout. We have not traced which registers moved. The split copies, each with half the load of the driver it copies, are the largest change to the tree. Setup on the routed layout was still +4.55 ps at SS, against +0.8 ps on r13's final layout.

The own clock report on the final layout, the other own checks, sign-off, ``--release`` and the hand-off have therefore not run on r14, and release 1.2 is not made.

The miss in r13
---------------

r13 missed the specification's 60 ps clock-tree limit at SS at two inputs on one net, behind ``clkbuf_4_9_0_clk_regs``, a main-tree BUFx24 driving eight BUFx24 (61.4 ps). The net read 49.5 ps on the tree stage's placement estimates, under its 50 ps target, and 55.7 ps on global routes. The tree stage's target had been set without a measured margin.

Calibration
-----------

We read every net of the clock tree at SS in r13's three databases: the tree stage's, on placement estimates, the global route stage's, on global-route parasitics, and the final layout, on the extracted SPEF. These are all nets whose worst load read over 50 ps at any of the three:

================================================================  =======  =====  ===========  =========  ===========================  ====  ==========  =====
driver                                                            cell     loads  load spread  farthest   level and loads              tree  global      final
                                                                                  (um)         load (um)                               (ps)  route (ps)  (ps)
================================================================  =======  =====  ===========  =========  ===========================  ====  ==========  =====
``clkbuf_4_9_0_clk_regs``                                         BUFx24   8      25.6 x 38.6  56         main tree, buffer inputs     49.5  55.7        61.4
``clkbuf_2_2_0_u_back_end/u_clusterer/g_entry[14].position_clk``  BUFx12   18     25.7 x 37.5  35         gated branch, registers      49.8  52.7        56.6
``clkbuf_2_3_0_u_back_end/u_clusterer/g_entry[5].position_clk``   BUFx24   18     25.3 x 33.5  29         gated branch, registers      50.2  57.6        55.6
``clkbuf_2_3_0_u_back_end/u_clusterer/g_entry[0].position_clk``   BUFx12   17     24.5 x 32.4  43         gated branch, registers      46.2  47.3        51.9
``clkbuf_4_11_0_clk_regs``                                        BUFx12   8      28.4 x 21.1  27         main tree, buffer inputs     47.2  49.7        51.7
``delaybuf_3_clk``                                                BUFx24   4      66.1 x 71.3  70         main tree, buffer inputs     45.3  51.0        50.3
``clkbuf_4_7_0_clk_regs``                                         BUFx12   8      32.4 x 29.7  28         main tree, buffer inputs     49.0  53.4        49.7
``clkbuf_4_2_0_u_back_end/u_clusterer/handoff_clk``               BUFx12   13     19.3 x 27.5  25         gated branch, buffer inputs  47.4  52.6        48.4
``clkbuf_4_12_0_clk_regs``                                        BUFx12   8      14.1 x 40.2  27         main tree, buffer inputs     48.3  50.6        47.4
``clkbuf_2_3_0_u_back_end/u_clusterer/g_entry[9].position_clk``   BUFx12   18     30.7 x 38.3  38         gated branch, registers      49.4  50.4        46.7
``clkbuf_4_2_0_clk_regs``                                         BUFx12   8      20.8 x 30.5  30         main tree, buffer inputs     47.1  50.4        46.3
``clkbuf_4_3_0_clk_regs``                                         BUFx12   8      15.2 x 33.8  28         main tree, buffer inputs     48.7  50.5        45.1
``clkbuf_4_15_0_clk_regs``                                        BUFx12   8      18.9 x 27.5  30         main tree, buffer inputs     48.2  54.2        44.3
``clkbuf_4_4_0_clk_regs``                                         BUFx16f  8      18.8 x 37.3  28         main tree, buffer inputs     43.4  50.1        43.4
``clkbuf_2_2_0_u_back_end/u_clusterer/g_entry[3].position_clk``   BUFx24   14     25.6 x 38.6  53         gated branch, registers      49.1  50.1        43.3
``clkbuf_4_1_0_clk_regs``                                         BUFx12   8      26.1 x 34.8  27         main tree, buffer inputs     48.1  52.2        42.6
================================================================  =======  =====  ===========  =========  ===========================  ====  ==========  =====

Over all 2,500 nets, the largest rise from the tree stage to the final layout was 11.9 ps at buffer inputs (the net above, main tree) and 9.6 ps at registers (a gated register file entry). From global route to the final layout it was 5.7 and 4.6 ps. Most nets read lower once extracted, with a median change of -0.1 ps from the tree stage and -1.3 ps from global route. The largest rises come from main-tree nets that drive several BUFx24 inputs over 25 to 40 um, and from gated groups of 17 or 18 registers.

So the tree stage now aims at 46 ps inside the tree and 50 ps at the registers, which leaves 14 and 10 ps. Inside the tree we kept 2 ps over the largest rise because the margin rests on one layout. The global route stage lists every pin over 54 ps inside the tree or 55 ps at a register, and the ECO keeps its 58 ps trigger.

The fix
-------

Of the fixes open at the tree stage, a lower target alone could not have served this net. Its driver was already a BUFx24, so the repair would have put a repeater in front of some of its loads, one more buffer on those branches than on the rest of the main tree. A larger buffer list for the tree builder would change every level of the tree, and a non-default rule on the trunk would take routing tracks across the die for one net. We split such a driver instead. A copy of the BUFx24 on the same input net takes the half of its loads that lies farther away, so each net carries half the input pins and every branch keeps the number of buffers that the tree builder balanced. The split is limited to nets that drive only buffers and clock gates. Leaf nets keep their repeaters.

The split runs after upsizing, in up to three rounds, each followed by upsizing. A split adds a BUFx24 input to the parent net, and a copy whose half was still slow is split again. It made 15 copies: the one planned for ``clkbuf_4_9_0_clk_regs`` and its halves, and the rest for the two ``u_sorter/handoff_clk`` branch drivers, whose loads lie up to 117 um away. Most copies drive one or two loads and read 16 to 28 ps on global routes, more than were needed, so a later change could stop at the first split that meets the target.

The split tree changed which hold buffers went in, and the first trial lost setup at global route. Hold repair there may give up setup, and it put a second hold buffer at ``s_axis_trk_tvalid``, behind which the clock gate enable ``u_front_end/u_ingress/u_config_gate/u_icg/ENA`` read -26.8 ps. The input has a window of about 38 ps between its setup and its hold budget. The global route stage now repairs setup once more after hold repair, with buffer removal off so that the hold buffers stay.

Attempts
--------

Each trial ran the tree and global route stages on r13's scan-stitched database, which r14's placement repeats byte for byte, at eight threads. Slews are the worst at SS on placement estimates after the tree stage's timing repair and on global-route parasitics after that stage's repair. Slack is the flow's own after repair at global route.

=======  =============================================  ==========  ==========  ============  ============  =============
attempt  change                                         tree        tree        global route  global route  setup / hold
                                                        sinks (ps)  inner (ps)  sinks (ps)    inner (ps)    (ps)
=======  =============================================  ==========  ==========  ============  ============  =============
D (r13)  one target of 50 ps                            50.2        49.5        57.6          55.7          +0.0 / +10.0
F        46 ps inside the tree, 50 at registers, split  49.8        45.8        53.1          51.2          -26.8 / +10.0
G (r14)  F, setup repaired again after hold             49.8        45.8        53.1          51.2          +0.04 / +9.8
=======  =============================================  ==========  ==========  ============  ============  =============

G read every tree pin within its margin at global route (53.1 ps against 55 at a register, 51.2 against 54 inside the tree), with setup and hold met. The worst register pin is still in the gated clusterer entries, and the worst inner pin is ``delaybuf_3_clk``, a main-tree BUFx24 driving four BUFx24 over 70 um, which read 51.0 ps on r13's global routes and 50.3 ps once extracted.

The route, ECO and finish stages were not run on G's database before the clean run. They would have taken the 96 minutes of detailed routing that r14 then spends on the same database, and two detailed routes at once do not fit this machine's 48 GB. So r14's own clock report is the first reading of the split tree on a final layout.

Memory
------

The route stage peaked at 39.8 GB on r13 (``/usr/bin/time``), and the ECO at 15.9 GB. The detailed router's own report shows 5.0 GB after pin access and 34.7 GB after its first pass, and the memory stays there for the later passes. A first pass with ``MALLOC_ARENA_MAX=2`` grew the same way (27.2 GB at 30% of the pass against 27.3 on r13), so the memory is the router's own data and not held in free heap. Sign-off's notes on closing (``signoff help closing``) give 19 GB for a flat 59,000 cells on this kit, and r13 has 115,000 cells and 190,000 fill and decap cells, so 40 GB is in line with them. Attempt E's 44 GB was the full detailed router run inside the ECO's session, on top of that session's timing graph and extracted parasitics. Only the ECO's fallback runs the full router. The touched-net router that the ECO normally uses took 15.9 GB on r13.

r14's route stage peaked at 40.1 GB, the same as r13's. Its ECO's touched-net router ran at about 14 GB. The plain router after it, in the same session, reached 46.0 GB by its own report, beside the session's timing graph and parasitics, so the ECO needs more than the route stage only when it falls back to the plain router. A 12 GB swap file was added to the machine during r14 to keep the ECO from the out-of-memory kill that stopped attempt E. Writing the database and starting the plain router in a session of its own would leave the timing data out of it.
