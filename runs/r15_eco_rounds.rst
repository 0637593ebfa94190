r15: ECO in rounds, clean build
===============================

r15 is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a fresh clone of commit ``9a94dfd`` with an empty build folder, from synthesis to GDS, ECO, views, own checks and sign-off in one go. It started at 08:50 UTC and ran alone on the machine during its detailed route. Its only change against r14 is the ECO stage, which now routes the touched nets in rounds, each in an OpenROAD process of its own (``doc/backend.rst``, ECO).

Every stage up to routing repeated r14's databases byte for byte (``synth.v`` to ``route.odb``; the route SPEF differs only in its date line), and the ECO, finish and views stages repeated those that r14's build gave at the same commit (``eco.odb``, ``final.odb`` and ``final.v`` are byte-identical). So r15 is also the clean-run check of r14's ECO rerun (``runs/r14_clock_tree_margin.rst``).

Verdict
-------

.. code-block:: text

    SIGNOFF FAIL dvf (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAILED: check-floorplan-final signoff

Two checks failed, sign-off's routing check and the project's floorplan check, so r15 is not signed off and release 1.2 is not made. Every other own check passed, the clock report among them in both modes, as did every demonstration. Sign-off's timing passed at every corner in both modes, and its drc, lvs, electrical and IR drop checks passed.

Sign-off's routing check, which reruns the detailed router's design rule check over the whole die in strips, found five markers on two nets that the ECO routed:

.. code-block:: text

    FAIL  routing      5 of 8 items passed, 1878 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net10755 and u_front_end/buffer_data[23] at 30.614 63.585 um
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: net12680 and u_front_end/g_lane[0].u_anchors/_0167_ at 50.520 76.752 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: net12680 and u_front_end/g_lane[0].u_anchors/_0167_ at 50.520 76.764 um

``net12680`` is one of the 24 nets that the ECO touched, and ``net10755`` is the net that round 2 added at the short. Each violation is against a net that the rounds held, and the router's own report, which the rounds count, showed none of them. While a net is held its wire is special wiring, and the router's report did not flag these corner-spacing and end-of-line rules against it. The stage's full check (``drt::check_drc`` on the restored block) exists in ``flow/eco_route.tcl`` but is off, because over the whole die it took more than 16 GB. r13's ECO routed 38 nets the same way and sign-off's routing check passed on it, so this is the first time the gap has shown.

The fix belongs in the ECO stage: after a round whose router reports no marker, a check in a process of its own should run ``drt::check_drc`` over strips around the routed nets, as sign-off does, and hand any marker on a routed net to the next round. It has not been written or run here.

Route and ECO
-------------

Detailed routing took the same seven passes as r14 (27,933, 2,858, 1,700, 43, 1, 1 and 0 markers), in 113.6 minutes at 41.7 GB at the peak (``/usr/bin/time``; r14 40.1 GB). The ECO found the same 14 slew violations and 8 hold endpoints under its margin, and took the touched-net router's path:

.. code-block:: text

    Routed design: setup 4.5 ps, hold 2.0 ps, 14 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -9.3 ps after clk
    ECO route round 1: 1 markers, 0 nets not reaching every pin; next round routes 25 nets (1 added: net10755)
    ECO route round 2: 0 markers, every net reaches its pins
    ECO route: path: touched-net router, clean after round 2
    Setup after the ECO 5.9 ps, hold 4.8 ps, 0 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -9.9 ps after clk

=======  =========  =========  =========================================
step     minutes    peak (GB)  result
=======  =========  =========  =========================================
edit     6.8        5.7        24 nets touched
round 1  7.7        9.5        1 marker, the M2 short of r14's first ECO
round 2  5.1        9.6        0 markers
timing   5.5        3.6        ``eco.odb``, setup +5.9 ps, hold +4.8 ps
=======  =========  =========  =========================================

The ECO took 25.1 minutes at 9.6 GB at the peak, beside nothing else. The route stage is the run's memory peak, and the ECO stays under a quarter of it. No swap file was used.

Clock tree
----------

The own clock report on the final layout, in ``func``:

.. code-block:: text

    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       201    359.7     24.6      195     24.4     12.5   89.1
    axil_clk  ff       201    223.3     25.1      195     24.9     12.5   89.1
    clk       ss     19317    369.7     92.3      176     16.9     13.1   44.5
    clk       ff     19317    235.7     62.6      176     14.0     10.7   44.5
    Clock network in func: 2401 buffers, 126 clock gates, 1539 dummy loads, 0 other cells, 19525 sink pins
    Clock-network slew in func, limit 60.0 ps
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     27657      52.4        0     19525     52.4     50.5  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    tt     27657      47.0        0     19525     47.0     46.0  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    ff     27657      45.3        0     19525     45.3     45.1  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    clock_report: PASS

and in ``shift``:

.. code-block:: text

    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       110    366.8     11.1      102     10.9      5.9  200.0
    axil_clk  ff       110    230.3     11.6      102     11.4      6.0  200.0
    clk       ss     11670    369.9     31.4      176     16.9     12.9  200.0
    clk       ff     11670    235.9     24.3      176     14.0     10.5  200.0
    Clock network in shift: 2401 buffers, 126 clock gates, 1539 dummy loads, 0 other cells, 19525 sink pins
    Clock-network slew in shift, limit 60.0 ps
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     27657      52.4        0     19525     52.4     50.5  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    tt     27657      47.0        0     19525     47.0     46.0  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    ff     27657      45.3        0     19525     45.3     45.1  u_front_end/u_regfile/g_entry[14].value[44]$_DFF_P_/CLK
    clock_report: PASS

Every pin of the clock network meets the specification's 60 ps at every corner and in both modes, with 7.6 ps to spare at SS. The register spread of 92.3 ps at SS comes from two registers behind three cascaded repeaters (``runs/r14_clock_tree_margin.rst``), and the port registers sit within 13.1 ps of the mean.

Worst paths
-----------

From OpenSTA on the final layout and SPEF, with the ``func`` SDC read after the parasitics as the flow reads it. Logic depth counts the cells between the launch register and the endpoint.

=====  ==========  ===========================================================  ==========================================================================  =====
check  slack (ps)  start                                                        end                                                                         depth
=====  ==========  ===========================================================  ==========================================================================  =====
setup  +5.91       ``u_back_end/u_clusterer/g_entry[2].x[2]``                   ``u_back_end/u_clusterer/table_near[2]``                                    14
setup  +5.99       ``u_front_end/u_regfile/g_entry[29].value[42]``              ``u_front_end/u_enumerator/limit[1][2]``                                    13
setup  +6.20       ``u_front_end/u_regfile/g_entry[29].value[42]``              ``u_front_end/u_enumerator/limit[1][0]``                                    13
hold   +4.76       ``u_front_end/u_ingress/y_shifted[8]``                       ``u_front_end/u_track_buffer/g_buffer[1].u_sram/u_macro/wd_in[20]``         4
=====  ==========  ===========================================================  ==========================================================================  =====

The setup paths are at SS and the hold path at FF. The hold path's four cells are hold buffers in front of the SRAM's write-data pin.

Utilization
-----------

The floorplan check on the final layout failed:

.. code-block:: text

    utilization at RTL freeze: 54.0%
      register clones for the 32-sink fanout limit (2b80b69): +1237 um2, +3.54 points
    utilization 59.57% (target 57.54 +- 2.0)
    FAIL: utilization 59.57% is outside 57.54 +- 2.0%

The check counts cells, taps and macros over the core, as sign-off does, and allows 2 points over the RTL freeze's 54% and the clones' 3.54 points for the tree, repair and hold buffers. r12 used 59.47% and r13 59.50%, 0.04 points under the bound, so any growth of the tree or its repairs was bound to cross it. r14's database was already at 59.56% after the route stage, before any ECO edit, and r14's ECO rerun read the same 59.57% on its final layout, which r15 repeats byte for byte. We read r13's and r15's final layouts cell by cell:

================================================  =====  =====  ==============
cells                                             r13    r15    area (um2)
================================================  =====  =====  ==============
hold buffers (``hold*``)                          2,788  2,935  +10.8
split copies of tree drivers (``clkbuf_split*``)  0      15     +6.6
tree repeaters (``clkbuf_slew*``)                 82     94     +3.9
other cells, resized or added by repair                          +1.6
================================================  =====  =====  ==============

That is 23 um2, 0.067 points. Most of it comes with the split tree's hold repair at the tree stage, which found 2,019 hold endpoints and inserted 2,582 hold buffers, against 1,866 and 2,356 on r13. The global route stage then needed 342 against 417, and the ECO 11 against 15. The design is 0.03 points, about 11 um2, over the check's bound.

We changed neither the bound nor the tree stage here. The candidates for the next change to the tree, each of which would need its own clean run, are to stop the split at the first copy that meets its target (most of the 15 copies drive one or two loads), and to keep the repair for slow pins from cascading repeaters in front of single registers, which also sets the 92.3 ps register spread and the extra hold repair that follows from it.

Against r12, r13 and r14
------------------------

r12, r13 and r15 are sign-off's figures on their final layouts, with the own clock report's slews, arrivals and counts. r14's are from its routed layout before the ECO (the route stage's slack and the clock report run by hand), since sign-off did not run on r14's build.

============================================================  ===================  ===================  ===================  ===================
figure                                                        r12                  r13                  r14 (routed)         r15
============================================================  ===================  ===================  ===================  ===================
setup / hold, ``func`` SS (ps)                                +1.4 / +11.3         +0.8 / +14.6         +4.5 / --            +5.9 / +7.9
setup / hold, ``func`` TT (ps)                                +164.9 / +10.4       +173.8 / +9.4        --                   +187.6 / +10.7
setup / hold, ``func`` FF (ps)                                +243.1 / +5.2        +258.3 / +5.1        -- / +2.0            +263.4 / +4.8
setup / hold, ``shift`` SS (ps)                               +1735.6 / +11.3      +1748.9 / +14.6      --                   +1740.2 / +7.9
setup / hold, ``shift`` TT (ps)                               +1932.6 / +10.4      +1939.2 / +9.4       --                   +1936.3 / +10.7
setup / hold, ``shift`` FF (ps)                               +2026.3 / +5.2       +2027.3 / +5.1       --                   +2032.0 / +4.8
clock-tree slew, inner pins, SS / TT / FF (ps)                87.3 / 83.8 / 85.0   61.4 / 57.4 / 57.4   50.5 / 46.0 / 45.1   50.5 / 46.0 / 45.1
clock-tree slew, register pins, SS / TT / FF (ps)             59.1 / 55.7 / 55.7   56.6 / 52.3 / 52.4   52.4 / 47.0 / 45.3   52.4 / 47.0 / 45.3
insertion delay, mean at the registers, ``clk`` SS / FF (ps)  358.7 / 226.6        372.4 / 236.9        369.1 / 235.3        369.7 / 235.7
skew at the registers, ``clk`` SS / FF (ps)                   84.6 / 62.0          74.2 / 53.1          92.3 / 62.6          92.3 / 62.6
insertion delay, ``axil_clk`` SS / FF (ps)                    359.3 / 224.5        360.5 / 223.8        359.7 / 223.3        359.7 / 223.3
clock buffers / clock gates / dummy loads                     2,364 / 126 / 1,539  2,374 / 126 / 1,539  2,401 / 126 / 1,539  2,401 / 126 / 1,539
clock-network power at TT (mW)                                18.1                 18.1                 --                   18.2
total power at TT (mW)                                        80.1                 80.2                 --                   80.2
cells placed                                                  115,282              115,369              --                   115,550
utilization (%)                                               59.47                59.50                59.56                59.57
IR drop, worst rail (%)                                       0.95                 0.95                 --                   0.96
port registers from the mean arrival (ps)                     26.6                 27.4                 --                   31.1
============================================================  ===================  ===================  ===================  ===================

Setup at SS rose from +0.8 ps on r13 to +5.9 ps. The global route stage now repairs setup once more after hold repair, and the mean register arrival at SS is 2.7 ps earlier (369.7 against 372.4 ps). We have not traced which of the two gave the margin. Hold at FF fell from +5.1 to +4.8 ps, on an SRAM write-data input behind four hold buffers. The port registers sit 31.1 ps from the mean arrival, within the 44.6 ps that sign-off allows.

Hand-off
--------

``make handoff`` (6.3 minutes), ``make handoff-check`` (5.6 minutes) and ``make handoff-check-demo`` (2.9 minutes) ran on r15's build at ``9a94dfd`` after the verdict. The check passed on pins and on the SDCs of both modes at SS and FF, and the demonstration failed on all five broken copies, the SDC without the clock-path limit among them, on its first run on a full hand-off:

.. code-block:: text

    FAIL: no clock-path transition limit on clk
    FAIL: no clock-path transition limit on axil_clk
    handoff-check sdc func SS build/flow/handoff_work/demo/sdc_no_clock_slew_limit: FAIL (2 problems)
    handoff-check-demo: PASS, the check failed on all 5 broken inputs

These files are not a release, since r15 is not signed off:

=======================  ===========  ================================================================
file                     bytes        SHA-256
=======================  ===========  ================================================================
``dvf.gds``              167,315,758  0ed7c05beb1b264312f1d7264e67bb6b9550809726f5e5408459e20e439c9f2d
``dvf.lef``                   49,086  1589f3ac38926d17528716b1d66945013778444f555c0b1302840862d9c848aa
``dvf_ss.lib``               212,986  0296c49cca1ea3a6727474e0d615c9df6e663268a532cafb691cbb8b31d6f13a
``dvf_ff.lib``               212,530  4e2bc0b94365c0fcd34163db726359afe017afb85584eb12f53b8dfd163447a7
``dvf.v``                 27,324,317  33322f8898db44bfded56e00944736d66bf5079abeaddd0243b144eac9922dfd
``dvf_pg.v``              42,944,894  b6b9af8623f430aa707ccb0a63bb4652e2d9dc5ae9518add36146235b389dd18
``dvf_ss.spef``          165,860,862  b7af4847bc9d3c622626b0b4e38ed6a102e63be210c51b21bbfb5e09b31678b4
``dvf_ff.spef``          165,860,862  b7af4847bc9d3c622626b0b4e38ed6a102e63be210c51b21bbfb5e09b31678b4
``dvf_func_ss.sdc``          136,465  7ae8c05550e99d55b5251d3f59350282930a31b21a778154a7d5f658e2838f51
``dvf_func_ff.sdc``          132,483  19654331a9780a7b87d9262c121c8f7bc6cc918c2db85f33192e0440d3f47ef8
``dvf_shift_ss.sdc``         137,075  56725a3f472421717be00380f5624bc4df1e7f5b78a530bef0b40e4053d58c67
``dvf_shift_ff.sdc``         133,071  7e9d1a5eb013c417ae1166f5cd12ce9b6e4bfb474a58a245fff8db0d50db6ba0
``dvf_scan_chains.tsv``    1,192,554  910eecf5d3a9df54335ae1d075bd7652635b1abb7588e38e6ca3180a907f0144
``SHA256SUMS``                 1,021  62120cd9e1ae67e35eb484b63234de1e84fb4e830e167af239e4db23fce8c31a
=======================  ===========  ================================================================

``--release``
-------------

``signoff run signoff/dvf.toml -D build=build/flow --release`` ran once on r15's build, from r15's checkout, in 31 minutes:

.. code-block:: text

    SIGNOFF FAIL dvf (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

It failed on the same five routing markers.
