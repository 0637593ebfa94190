r16: clean run of the port mend with the dummy-load removal and the global-route margins
========================================================================================

r16 is ``make signoff`` from a fresh clone and an empty build folder. Every stage from synthesis to GDS and the views ran at eight threads at commit ``7f0ff6a``, which mends the two port faults (``STATUS.drained`` in the cycle after a ``tlast``, and ``bvalid`` and ``rvalid`` through ``rst_n`` alone). The own checks and sign-off then ran in the same folder at commit ``27511c2``, whose later changes touch only the bench, the documents, ``runs/`` and ``signoff/pending``, so no stage was redone. The flow is the one that the routed trial r15d judged (``runs/r15_setup_margin.rst``): the tree stage removes the tree builder's dummy loads, and global route repairs setup to 20 ps and slew to 26% beyond the limits.

Result
------

``make signoff SIGNOFF_ARGS=--record`` ended after 78.9 minutes of own checks and sign-off (13.1 GB peak) with sign-off passed and one own check failed:

.. code-block:: text

    SIGNOFF PASS dvf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAILED: checks

The failed check is the flop fanout (see Own checks), so r16 is not signed off and no release is made from it. Sign-off's figures on the final layout are setup +0.046 ps and hold +25.8 ps at SS, hold +2.9 ps at FF, 59.16% utilization, 78.6 mW at TT and 1.09% IR drop. ``--record`` rewrote ``runs/signoff.csv`` with r16's 16 figures.

``signoff run signoff/dvf.toml --release`` ran once on the same build, with its own output folder, beside ``make signoff`` and so before that run had written its record:

.. code-block:: text

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 2930, recorded as 2934 (within 0.02)
    SIGNOFF FAIL dvf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It compared r16 with the figures that r11 and r12 had recorded, and every other group passed. It was not run again, because the fanout miss keeps r16 from release in any case.

Stages
------

==========================  =========  =========  =========  ===================
point                       WNS (ps)   TNS (ns)   hold (ps)  stage time, peak
==========================  =========  =========  =========  ===================
synthesis (109,434 cells)   --         --         --         4.5 min, 0.6 GB
placement                   +1.6       0          --         23.6 min, 2.0 GB
clock tree, after repair    -23.8      -0.04      +9.7       18.0 min, 3.1 GB
global route, after repair  +20.1      0          +9.3       16.3 min, 4.6 GB
routed, extracted           +0.1       0          -0.9       88.5 min, 39.5 GB
after the ECO               +0.05      0          +2.9       19.0 min, 9.8 GB
==========================  =========  =========  =========  ===================

Flow to GDS and views took 2 h 59 min (10,712 s). The tree stage removed 1,545 dummy loads and inserted 2,184 hold buffers, global route 342. Global route had no overflow, 0 clock-network pins over its 55 ps (sink) and 54 ps (inner) listing at SS, and 59.15% utilization. Detailed routing ended with 0 markers after its stubborn-tile passes.

The routed design missed hold by 0.86 ps on 21 endpoints, and one clock net (``clkbuf_2_3__f_u_front_end/u_regfile/g_entry[13].entry_clk``, already a BUFx24) drove a pin over the ECO's 58 ps threshold. The ECO split that net (7 of 13 loads behind ``clkbuf_split_eco_0``), inserted 21 hold buffers and routed the 45 touched nets:

.. code-block:: text

    ECO route round 1: 45 nets to route
    ECO route: 1 violations from the router
    ECO check 1: 19 windows, 3700 um2, around 45 nets
    ECO check 1: 182 markers found, 182 at tile edges set aside after 43 centred checks, 0 counted; 116.4 s to check, 313.1 s in all
    ECO route: path: touched-net router, clean after round 1
    Setup after the ECO 0.0 ps, hold 2.9 ps, 0 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -10.0 ps after clk

Worst paths on the final layout
-------------------------------

Read by a plain OpenROAD session on ``final.odb`` and ``final.spef`` with the ``func`` SDC (logic depth counts the cells between the launching register and the capture pin, hold buffers included):

=======  ======  ===========================================================  ========================================================  ==========  =====
check    corner  start                                                        end                                                       slack (ps)  depth
=======  ======  ===========================================================  ========================================================  ==========  =====
setup    SS      ``u_front_end/u_regfile/g_entry[20].value[41]``              ``u_front_end/u_enumerator/partner_select[59]``           +0.05       13
setup    SS      ``u_front_end/u_regfile/g_entry[20].value[41]``              ``u_front_end/u_enumerator/partner_select[51]``           +2.00       13
setup    SS      ``u_front_end/u_regfile/g_entry[20].value[41]``              ``u_front_end/u_enumerator/partner_select[19]``           +3.43       13
hold     FF      ``u_front_end/u_sorter/handoff_score_threshold[3]``          ``u_back_end/u_clusterer/tail_threshold[3]``              +2.87       1
=======  ======  ===========================================================  ========================================================  ==========  =====

Setup margin at global route
----------------------------

``make slack-loss`` on r16's build read 1,253 endpoints within 30 ps of critical (``runs/r16_slack_loss.tsv``). The worst loss from the global-route estimate to the extracted routed layout was 25.20 ps, at ``u_enumerator/partner_select[21]`` (37.90 to 12.70 ps), and 14 endpoints lost more than the 20 ps margin, all in the enumerator. The critical endpoint ``partner_select[59]`` lost 23.85 ps (23.91 to 0.06 ps), so routed setup held only because global route had left it 3.9 ps over the margin. Every other unit gained at the median (-27.5 ps over all endpoints). r15d, on the netlist before the mend, lost 19.19 ps at worst.

=========================  =========  ===============  =============
unit                       endpoints  worst loss (ps)  mean loss (ps)
=========================  =========  ===============  =============
``u_enumerator``           269        25.20            13.11
``u_clusterer``            147        -5.14            -29.72
``u_select``               76         -7.14            -24.75
``u_rsqrt``                331        -8.21            -28.41
``u_sorter``               310        -13.94           -30.44
=========================  =========  ===============  =============

Clock report
------------

``make check-clock-report`` on the final layout and its SPEF (own check), per corner:

.. code-block:: text

    func
    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       201    358.0     25.1      195     25.0     13.7   89.1
    axil_clk  ff       201    221.2     24.2      195     24.2     13.3   89.1
    clk       ss     19317    367.9     86.2      176     13.3     12.3   44.5
    clk       ff     19317    234.5     55.6      176     12.1     11.9   44.5
    Clock network in func: 2342 buffers, 126 clock gates, 0 dummy loads, 0 other cells, 19525 sink pins
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     24461      51.1        0     19525     51.1     45.7  u_back_end/u_clusterer/g_entry[10].y[1]$_DFF_P_/CLK
    tt     24461      45.7        0     19525     45.7     42.7  u_back_end/u_clusterer/g_entry[15].r[8]$_DFF_P_/CLK
    ff     24461      44.9        0     19525     44.9     43.1  u_back_end/u_clusterer/g_entry[15].r[8]$_DFF_P_/CLK

    shift
    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       110    365.4     12.6      102     11.8      6.3  200.0
    axil_clk  ff       110    228.6     11.6      102     10.7      5.7  200.0
    clk       ss     11670    367.8     39.7      176     13.3     12.4  200.0
    clk       ff     11670    234.6     33.9      176     12.1     11.8  200.0
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     24461      51.1        0     19525     51.1     45.7  u_back_end/u_clusterer/g_entry[10].y[1]$_DFF_P_/CLK
    tt     24461      45.7        0     19525     45.7     42.7  u_back_end/u_clusterer/g_entry[15].r[8]$_DFF_P_/CLK
    ff     24461      44.9        0     19525     44.9     43.1  u_back_end/u_clusterer/g_entry[15].r[8]$_DFF_P_/CLK

The register spread for ``clk`` at SS is 86.2 ps, against 78.2 ps on the trial r15d and 74.2 ps on r13. It passes, and we have not traced the 8 ps rise over the trial.

Own checks
----------

Every own check passed on the final layout but the flop fanout check:

.. code-block:: text

    flop_fanout: 19518 flops, worst u_axil_regs/state\[3\]$_DFF_P_/QN drives 39 sinks through buffers (limit 32)
      over the limit: u_axil_regs/state\[3\]$_DFF_P_/QN 39 sinks (0 ports), loads in (87.8, 2.8) to (94.8, 32.5) um, worst slack 730.4 ps
      over the limit: u_axil_regs/state\[5\]$_DFF_P_/QN 38 sinks (0 ports), loads in (88.8, 7.7) to (93.1, 16.9) um, worst slack 1302.9 ps
      over the limit: u_axil_regs/tree_reply$_DFF_P_/QN 35 sinks (0 ports), loads in (88.9, 11.7) to (94.2, 18.5) um, worst slack 1325.1 ps
      over the limit: u_back_end/u_clusterer/handoff_open\[26\]$_DFF_P_/QN 33 sinks (0 ports), loads in (174.0, 25.8) to (188.6, 37.4) um, worst slack 137.2 ps
    flop_fanout: FAIL, 4 flops over 32 sinks
    vt_mix: 113695 cells, LVT 45816 (40.3%), RVT 66634 (58.6%), SLVT 1245 (1.1%); SLVT limit 25.0%
    clk       ss     19317    367.9     86.2      176     13.3     12.3   44.5
    Clock network in func: 2342 buffers, 126 clock gates, 0 dummy loads, 0 other cells, 19525 sink pins
    ss     24461      51.1        0     19525     51.1     45.7  u_back_end/u_clusterer/g_entry[10].y[1]$_DFF_P_/CLK
    clock_report: PASS
    layers: 114167 routed signal nets, highest layer used M7 (limit M7)
    scan_chains: 8 chains, 19512 scan flops, lengths 2760 2760 2759 2759 197 2759 2759 2759, 6 flops with a clear left out, 6 synchronizer stages
    FLOORPLAN CHECK PASS: build/flow/final.odb (utilization 59.16%, target 57.54 +- 2.0)

The clock report passed in ``shift`` too, with the same slews. The scan shift simulation, the four-state check and every failing demonstration behaved as they should.

The four flops were within the limit on r12 (27 sinks at worst). ``state`` is the AXI4-Lite transfer state, which synthesis encodes one-hot: bit 3 is ``WRITE_READY`` and bit 5 ``TREE_ACCESS``, and ``tree_reply`` is the copy of ``TREE_ACCESS`` that loads the upper half of the read data. The port mend changed this module's logic, and its synthesized netlist gave these bits more gate loads. We have not traced which of the mend's terms moved them. ``handoff_open`` had two copies of 27 sinks each on r11, and the new mapping of ``dvf_cluster_select``, whose RTL did not change, gave one bit 33. Commit ``51e58a8`` gives ``tree_reply`` one copy for each byte of the read data, ``WRITE_READY`` two copies that load the tree write data by halves, and ``handoff_open`` four copies. Its synthesized netlist reads 27 sinks at worst. It has not been laid out.

Against r12, r13 and r15
------------------------

r12, r13 and r15 are sign-off's figures on their final layouts, with the own clock report's slews, arrivals and counts (``runs/r15_eco_rounds.rst``). r16's are those of its ``--release`` run of sign-off and its own clock report. The hold buffers are those that each stage reported inserting.

============================================================  ===================  ===================  ===================  ==================
figure                                                        r12                  r13                  r15                  r16
============================================================  ===================  ===================  ===================  ==================
commit (stages)                                               ``baef4b1``          ``802e2ad``          ``9a94dfd``          ``7f0ff6a``
setup / hold, ``func`` SS (ps)                                +1.4 / +11.3         +0.8 / +14.6         +5.9 / +7.9          +0.05 / +25.8
setup / hold, ``func`` TT (ps)                                +164.9 / +10.4       +173.8 / +9.4        +187.6 / +10.7       +183.9 / +13.8
setup / hold, ``func`` FF (ps)                                +243.1 / +5.2        +258.3 / +5.1        +263.4 / +4.8        +264.7 / +2.9
setup / hold, ``shift`` SS (ps)                               +1735.6 / +11.3      +1748.9 / +14.6      +1740.2 / +7.9       +1794.6 / +25.8
clock-tree slew, inner pins, SS / TT / FF (ps)                87.3 / 83.8 / 85.0   61.4 / 57.4 / 57.4   50.5 / 46.0 / 45.1   45.7 / 42.7 / 43.1
clock-tree slew, register pins, SS / TT / FF (ps)             59.1 / 55.7 / 55.7   56.6 / 52.3 / 52.4   52.4 / 47.0 / 45.3   51.1 / 45.7 / 44.9
insertion delay, mean at the registers, ``clk`` SS / FF (ps)  358.7 / 226.6        372.4 / 236.9        369.7 / 235.7        367.9 / 234.5
register spread, ``clk`` SS / FF (ps)                         84.6 / 62.0          74.2 / 53.1          92.3 / 62.6          86.2 / 55.6
clock buffers / clock gates / dummy loads                     2,364 / 126 / 1,539  2,374 / 126 / 1,539  2,401 / 126 / 1,539  2,342 / 126 / 0
hold buffers inserted, tree / global route / ECO              not recorded         2,356 / 417 / 15     2,582 / 342 / 11     2,184 / 342 / 21
cells synthesized / placed                                    108,841 / 115,282    -- / 115,369         -- / 115,550         109,427 / 113,695
utilization (%)                                               59.47                59.50                59.57                59.16
total / clock-network power at TT (mW)                        80.1 / 18.1          80.2 / 18.1          80.2 / 18.2          78.6 / 16.5
IR drop, worst rail (%)                                       0.95                 0.95                 0.96                 1.09
port registers from the mean arrival (ps)                     26.6                 27.4                 31.1                 30.5
flop fanout, worst (sinks, limit 32)                          27                   27                   not recorded         39
============================================================  ===================  ===================  ===================  ==================

Hand-off
--------

``make handoff`` (6.4 minutes) and ``make handoff-check`` (4.9 minutes, with the sign-off report of ``make signoff``) ran on r16's build after the verdict. The check passed on the files, the pins and the SDCs of both modes at SS and FF, and plain OpenSTA read setup +0.046 ps and hold +25.798 ps in ``func`` at SS, as the session that wrote the SDC did. The files are not released:

=======================  ===========  ====================
file                     bytes        SHA-256, first 16
=======================  ===========  ====================
``dvf.gds``              166,422,358  ``e7352fe483db0326``
``dvf.lef``              49,086       ``1589f3ac38926d17``
``dvf_ss.lib``           212,987      ``73ef668474472d46``
``dvf_ff.lib``           212,531      ``d54e3160b743c85e``
``dvf.v``                27,213,201   ``2a370c83a63d1723``
``dvf_pg.v``             42,733,200   ``b76dd9d2b90aa86a``
``dvf_ss.spef``          165,050,791  ``dda32e78888f067d``
``dvf_ff.spef``          165,050,791  ``dda32e78888f067d``
``dvf_func_ss.sdc``      140,085      ``76b5fd3dc258a99a``
``dvf_func_ff.sdc``      132,121      ``ec53278c88cbbf0d``
``dvf_shift_ss.sdc``     140,715      ``5ecba00ca282e302``
``dvf_shift_ff.sdc``     132,707      ``5e408e5eec4edbe5``
``dvf_scan_chains.tsv``  1,192,554    ``6eaf5ea4cae4b0b4``
``SHA256SUMS``           1,021        --
=======================  ===========  ====================

Not run or not judged here
--------------------------

- The routed flop fanout of commit ``51e58a8``. Only its synthesized netlist was counted.
- The routed setup margin held by 0.05 ps. The 20 ps margin at global route was derived on r15's netlist, and the enumerator lost up to 25.2 ps here, so the margin no longer covers the loss on every endpoint. The margin was not changed.
- The ECO's round-1 router reported one violation, which its own design rule check did not count (182 markers at tile edges set aside after centred checks). Sign-off's routing check passed on the final layout.
- Slack, power and IR drop rest on the SRAMs' typical-only views and are estimates.
