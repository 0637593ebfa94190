r17: clean run of the fanout clones, and r17e: its ECO with the parent upsize
=============================================================================

r17 is ``make signoff`` from a fresh clone and an empty build folder at commit ``d1d15c6``, whose RTL is that of ``51e58a8``: the port mend of ``7f0ff6a`` and the copies of the four flops that r16 found over 32 sinks. Every stage ran at eight threads. Its own clock report failed at one clock gate after the ECO, so the ECO was changed (commit ``6c61c7e``) and run again as r17e on a copy of r17's build folder. r17e repeats r17 exactly up to the routed database, since no input of those stages changed, and redoes the ECO, the finish stage, the views, the own checks and sign-off.

Result
------

r17e, ``make signoff SIGNOFF_ARGS=--record`` at ``6c61c7e`` (52.8 minutes of own checks and sign-off, 12.6 GB peak), after 31.4 minutes of ECO, finish and views:

.. code-block:: text

    SIGNOFF PASS dvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    Own checks and sign-off passed

``signoff run signoff/dvf.toml --release`` then ran once on the r17e build at ``7bec2c5``, which adds the record and the emptied pending list, with its own output folder (22.8 minutes). It compared the figures with the record that ``make signoff`` had just written:

.. code-block:: text

    SIGNOFF PASS dvf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` on the same build was stopped once by hand during its first SDC session and then run again to the end, and ``make handoff-check`` passed in 4.1 minutes with the sign-off report of ``make signoff``. The files, sizes and digests are in the integration notes.

r17, ``make signoff SIGNOFF_ARGS=--record`` at ``d1d15c6`` (49.8 minutes of own checks and sign-off):

.. code-block:: text

    SIGNOFF PASS dvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAILED: checks

Every own check of r17 passed but the clock report. The flop fanout check, which failed on r16, passed with 28 sinks at worst.

Stages
------

==========================  =========  =========  =========  ===================
point                       WNS (ps)   TNS (ns)   hold (ps)  stage time, peak
==========================  =========  =========  =========  ===================
synthesis (109,377 cells)   --         --         --         3.3 min, 0.6 GB
placement                   +0.5       0          --         23.6 min, 2.0 GB
clock tree, after repair    -7.8       -0.01      +9.8       16.9 min, 3.0 GB
global route, after repair  +20.2      0          +8.8       17.9 min, 4.7 GB
routed, extracted           +13.5      0          -4.7       85.3 min, 39.2 GB
r17, after the ECO          +13.6      0          +3.6       19.5 min, 9.9 GB
r17e, after the ECO         +13.6      0          +3.6       25.6 min, 10.8 GB
==========================  =========  =========  =========  ===================

r17's flow to GDS and views took 2 h 55 min (10,496 s). The tree stage removed 1,546 dummy loads and inserted 2,357 hold buffers, and global route 249. Global route had no overflow (M2 at 61.7% and M3 at 56.7% of their reduced capacity) and 59% utilization. It listed 19 clock-network pins over its 55 ps (register) and 54 ps (inner) thresholds at SS, against none on r16. The worst were the four level-3 buffer inputs of the clusterer's ``head_clk`` tree at 62.2 ps, all driven by one BUFx24, ``clkbuf_0_u_back_end/u_clusterer/head_clk``, and 14 register pins of one anchor FIFO entry at up to 59.6 ps. Detailed routing ended with 0 markers.

The ECO
-------

The routed design missed hold by 4.7 ps, and two clock nets had a pin over the ECO's 58 ps threshold at SS. The ECO upsized one repeater to a BUFx24 and split the BUFx24 of ``head_clk``, whose eight loads it shared with a copy on the same input:

.. code-block:: text

    Routed design: setup 13.5 ps, hold -4.7 ps, 0 slew or capacitance violations, 2 clock nets over 58 ps at a pin, axil_clk 1.2 ps after clk
    Clock slew: clkbuf_slew8523 from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    Clock slew: clkbuf_0_u_back_end/u_clusterer/head_clk split, 4 of its 8 loads behind clkbuf_split_eco_0
    [INFO RSZ-0032] Inserted 23 hold buffers.
    ...
    Setup after the ECO 13.6 ps, hold 3.6 ps, 0 slew or capacitance violations, 1 clock nets over 58 ps at a pin, axil_clk 1.1 ps after clk

The copy hangs on the same net as the split buffer, the output of the clusterer's head clock gate, an ICGx1. The own clock report then failed:

.. code-block:: text

    ss     24460      65.6        3     19562     53.8     65.6  clkbuf_split_eco_0/A
      clock slew in func at ss is 65.6 ps at clkbuf_split_eco_0/A (driven by u_back_end/u_clusterer/u_head_gate/u_icg)
      clock slew in func at ss is 65.6 ps at clkbuf_0_u_back_end/u_clusterer/head_clk/A (driven by u_back_end/u_clusterer/u_head_gate/u_icg)
      clock slew in func at ss is 65.6 ps at u_back_end/u_clusterer/u_head_gate/u_icg/GCLK (driven by u_back_end/u_clusterer/u_head_gate/u_icg)
    clock_report: FAIL

The ECO measures clock slew only once its routes are extracted, after the split, so it did not see the second BUFx24 input on the gate's net. The split's loads themselves read 26.5 to 27.2 ps. On r17's final database and SPEF, with the gate swapped in a plain OpenROAD session, the gate's output read 65.6 ps as an ICGx1, 35.1 ps as an ICGx2 and 26.4 ps as an ICGx3. Commit ``6c61c7e`` therefore upsizes the driver of each split's parent net by one step when it splits, through the same size table as the tree stage.

r17e's ECO made the same edits, took the gate to ICGx2 and inserted 30 hold buffers, because the head clock's registers were now clocked earlier. It touched 68 nets. The first route round left one router marker and three counted markers of the round check, all at the split, which the second round rerouted clean:

.. code-block:: text

    Clock slew: parent u_back_end/u_clusterer/u_head_gate/u_icg of clkbuf_split_eco_0 from ICGx1_ASAP7_75t_L to ICGx2_ASAP7_75t_L
    [INFO RSZ-0032] Inserted 30 hold buffers.
    ECO check 1: 139 markers found, 136 at tile edges set aside after 38 centred checks, 3 counted; 189.5 s to check, 367.3 s in all
    ECO route round 2: 8 nets to route
    ECO check 2: 43 markers found, 43 at tile edges set aside after 11 centred checks, 0 counted; 41.3 s to check, 84.1 s in all
    ECO route: path: touched-net router, clean after round 2
    Setup after the ECO 13.6 ps, hold 3.6 ps, 0 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk 1.0 ps after clk

Worst paths on r17e's final layout
----------------------------------

Read by a plain OpenROAD session on ``final.odb`` and ``final.spef`` with the ``func`` SDC (logic depth counts the cells between the launching register and the capture pin):

=======  ======  ===========================================================  ========================================================  ==========  =====
check    corner  start                                                        end                                                       slack (ps)  depth
=======  ======  ===========================================================  ========================================================  ==========  =====
setup    SS      ``u_front_end/u_regfile/g_entry[31].value[44]``              ``u_front_end/u_enumerator/partner_select[82]``           +13.64      13
setup    SS      ``u_front_end/u_regfile/g_entry[31].value[44]``              ``u_front_end/u_enumerator/limit[4][6]``                  +16.45      13
setup    SS      ``u_front_end/u_regfile/g_entry[31].value[44]``              ``u_front_end/u_enumerator/limit[3][3]``                  +16.48      13
hold     FF      ``u_front_end/u_sorter/z0_address[2]``                       ``u_front_end/u_sorter/handoff_address[2]``               +3.58       2
=======  ======  ===========================================================  ========================================================  ==========  =====

Setup margin at global route
----------------------------

The slack-loss script (``flow/endpoint_slack.tcl`` on the global-route and route databases, then ``flow/slack_loss.py``) read 856 endpoints within 30 ps of critical (``runs/r17_slack_loss.tsv``). The worst loss was 23.86 ps, at ``u_enumerator/limit[1][0]`` (43.90 to 20.04 ps), and 25 endpoints lost more than the 20 ps margin, all in the enumerator, as on r16 (25.20 ps). The routed worst was +13.5 ps, because the enumerator's endpoints left global route well over the margin this time. The median over all endpoints gained 30.9 ps.

Clock report
------------

``make check-clock-report`` on r17e's final layout and its SPEF (own check):

.. code-block:: text

    func
    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       206    363.0     28.4      200     28.2     14.3   89.1
    axil_clk  ff       206    225.4     26.7      200     26.6     13.6   89.1
    clk       ss     19349    361.9    114.5      176     23.8     21.7   44.5
    clk       ff     19349    234.9     68.0      176     18.3     15.6   44.5
    Clock network in func: 2323 buffers, 126 clock gates, 0 dummy loads, 0 other cells, 19562 sink pins
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     24460      54.0        0     19562     53.8     54.0  clkbuf_leaf_13_u_front_end/u_sorter/handoff_clk/A
    tt     24460      51.5        0     19562     50.7     51.5  clkbuf_leaf_13_u_front_end/u_sorter/handoff_clk/A
    ff     24460      51.5        0     19562     50.2     51.5  clkbuf_leaf_3_clk/A

    shift
    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       115    373.2      8.1      107      7.9      4.2  200.0
    axil_clk  ff       115    235.1      7.4      107      7.2      4.0  200.0
    clk       ss     11670    364.5     35.9      176     23.8     19.2  200.0
    clk       ff     11670    234.2     28.9      176     18.3     16.2  200.0

The slews are the same in ``shift``. The register spread of ``clk`` at SS is 114.5 ps, against 86.2 ps on r16 and 78.2 ps on the trial r15d, and it was the same on r17 before the parent upsize. It is not a limit, and the port registers stay at 23.8 ps against 44.5 ps. We have not traced it.

Own checks on r17e
------------------

.. code-block:: text

    flop_fanout: 19555 flops, worst u_back_end/u_clusterer/handoff_count\[89\]$_DFF_P_/QN drives 28 sinks through buffers (limit 32)
    vt_mix: 113625 cells, LVT 46337 (40.8%), RVT 64858 (57.1%), SLVT 2430 (2.1%); SLVT limit 25.0%
    clock_report: PASS
    layers: 114097 routed signal nets, highest layer used M7 (limit M7)
    scan_chains: 8 chains, 19549 scan flops, lengths 2764 2764 2764 2764 202 2764 2763 2764, 6 flops with a clear left out, 6 synchronizer stages
    FLOORPLAN CHECK PASS: build/flow/final.odb (utilization 59.15%, target 57.54 +- 2.0)

The scan shift simulation, the four-state check and every failing demonstration behaved as they should. The copies that ``51e58a8`` added read, in the routed r17e layout (``make clone-table``):

============================  ===================  =========  =========  ==========  ==========
register                      copies               r16 sinks  r16 slack  r17e sinks  r17e slack
============================  ===================  =========  =========  ==========  ==========
``u_axil_regs/state[5]``      4 (``tree_reply``)   35 and 38  1302.9 ps  19          1441.6 ps
``u_axil_regs/state[3]``      2 (``write_ready``)  39         730.4 ps   5           768.7 ps
``u_clusterer/handoff_open``  4 a bit              33         137.2 ps   19          89.4 ps
============================  ===================  =========  =========  ==========  ==========

On r16 ``tree_reply`` was a single copy (35 sinks) beside ``state[5]`` (38). ``state[3]`` now drives the transfer logic alone, and its copies load the tree write data.

Sign-off figures
----------------

Sign-off's figures on r17e's final layout (``runs/signoff.csv`` holds the recorded ones):

==========================================  ==================================================
figure                                      r17e
==========================================  ==================================================
setup / hold, ``func`` SS (ps)              +13.6 / +8.8
setup / hold, ``func`` TT (ps)              +186.0 / +11.3
setup / hold, ``func`` FF (ps)              +262.2 / +3.6
setup / hold, ``shift`` SS (ps)             +1787.6 / +8.8
port registers from the mean arrival (ps)   27.8 (``clk``, SS), 14.3 (``axil_clk``, SS)
power at TT, workload run (mW)              78.8
IR drop, worst rail (%)                     0.88 (VSS), 0.79 (VDD)
cells synthesized / placed                  109,370 / 113,625
coverage, lines and branches                100% and 100%
mutants caught                              27 of 30 (90%), 19 of 20 in control (95%)
==========================================  ==================================================

Every bench run passed on the RTL and, in gatesim, on the synthesized and the final netlist, each from four starts (``runs/latency.rst``).

Against r16
-----------

============================================================  ==================  ==================
figure                                                        r16                 r17e
============================================================  ==================  ==================
commit (stages, ECO)                                          ``7f0ff6a``         ``d1d15c6``, ``6c61c7e``
setup / hold, ``func`` SS (ps)                                +0.05 / +25.8       +13.6 / +8.8
setup / hold, ``func`` FF (ps)                                +264.7 / +2.9       +262.2 / +3.6
clock-tree slew, inner pins, SS / TT / FF (ps)                45.7 / 42.7 / 43.1  54.0 / 51.5 / 51.5
clock-tree slew, register pins, SS / TT / FF (ps)             51.1 / 45.7 / 44.9  53.8 / 50.7 / 50.2
register spread, ``clk`` SS / FF (ps)                         86.2 / 55.6         114.5 / 68.0
clock buffers / clock gates / dummy loads                     2,342 / 126 / 0     2,323 / 126 / 0
hold buffers inserted, tree / global route / ECO              2,184 / 342 / 21    2,357 / 249 / 30
utilization (%)                                               59.16               59.15
total power at TT (mW)                                        78.6                78.8
IR drop, worst rail (%)                                       1.09                0.88
flop fanout, worst (sinks, limit 32)                          39                  28
============================================================  ==================  ==================

Not run or not judged here
--------------------------

- r17e is not a run from an empty build folder. Its stages up to the routed database are r17's, which ran from an empty folder, and no input of those stages changed in ``6c61c7e``.
- Mutants: the draw of ``51e58a8`` has four survivors. Three are those of r16. The fourth inverts the load condition of ``tm_wdata`` in ``dvf_axil_regs``. The port raises its readies only after both valids have been seen, so the data are loaded on the cycle before the handshake. AXI4-Lite then keeps ``wdata`` unchanged until the handshake, so no legal transfer tells the mutant apart, and no test was added.
- The ``clk`` register spread of 114.5 ps at SS is not traced.
- Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates.
