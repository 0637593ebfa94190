r15s to r15d: setup margin at global route
==========================================

The routed trial r15t read setup -7.31 ps at SS on its extracted layout where its global route stage had repaired setup to +0.02 ps, so its ECO had to edit, touched 46 nets, and its route rounds did not converge (``runs/r15_tree_trials.rst``). We measured the loss from global route to the routed layout at every endpoint near critical, derived a setup margin for the global route stage from it, and tried it on r15t's tree database. The margin cost area, and r15t already stood at 59.50% utilization, so the area came back out of the clock tree, whose builder had left 141 um2 of dummy loads. The last trial, r15d, passed the ECO's first test unchanged, with setup +7.91 ps at SS, hold +1.09 ps at FF and 59.10% utilization.

Slack lost to extraction
------------------------

``make slack-loss`` (``flow/endpoint_slack.tcl``, ``flow/slack_loss.py``) reads every setup endpoint at SS within 150 ps of zero on the global route stage's database, with parasitics estimated from its own guides, and on the route stage's database with its SPEF, and lists each endpoint within 30 ps of critical on either side with both slacks. The global-route reading repeats the stage's own figure (r15t: +0.02 ps, r15: +0.04 ps). The script stops when an endpoint near critical is missing from either dump. Our first dumps stopped at 60 ps, and on r15t it stopped with ``126 endpoints near critical are in one table only``, all of them endpoints that gained more than 30 ps, so the dumps now reach 150 ps. The tables are ``runs/r15_slack_loss.tsv``, ``runs/r15t_slack_loss.tsv`` and ``runs/r15s_slack_loss.tsv``, written by that script from the two dumps of each run.

.. code-block:: text

    r15t  worst slack: global route 0.02 ps, routed -7.31 ps
          endpoints within 30 ps of critical: 1116
          loss: worst 15.25 ps, median -26.81 ps, best -69.33 ps
          negative once routed: 26, at most 15.23 ps at global route
          u_front_end/u_enumerator   321 endpoints  worst loss 15.25  mean 9.19
          u_back_end/u_clusterer      52            -2.85             -28.18
          g_lane[0].u_lane/u_rsqrt   325            -6.44             -28.09

==========================  ============  ============  ============
figure                      r15           r15t          r15s
==========================  ============  ============  ============
setup margin (ps)           0             0             16
global route (ps)           +0.04         +0.02         +16.00
routed (ps)                 +4.55         -7.31         +5.23
endpoints listed            1,135         1,116         1,157
median loss (ps)            -29.25        -26.81        -28.28
worst loss (ps)             6.84          15.25         19.07
enumerator endpoints lost   106 of 304    306 of 321    207 of 319
==========================  ============  ============  ============

Extraction speeds up most paths by 27 to 29 ps at the median. Only the enumerator's endpoints lose, and all of the worst are its ``anchor_select`` and ``anchor_onehot`` registers, fed from the register file through 13 to 16 cells. On r15t's worst, ``anchor_select[69]``, 7.6 ps of the 15.25 ps is clock. Its capture register hangs on the 11-level register tree, which sped up by 27.1 ps once extracted, and its launch register in the register file behind its clock gate by only 19.5 ps. The rest is the data path, through the crowded enumerator rows where the ECO's markers also lay.

We set the margin to the worst loss rounded up, first 16 ps from r15t, then 20 ps once r15s had lost 19.07 ps. Both setup repairs of the global route stage use it, and the second runs whenever setup is under it.

r15s: the margin on a6's tree
-----------------------------

r15s is r15t's tree database (a6) run again through global route at ``c35ffb6`` (16 ps), then the route stage and the ECO, all at eight threads. The margin cost, against a6's global route:

=================================  ==========  ==========
global route stage                 a6          r15s
=================================  ==========  ==========
setup endpoints repaired           542         1,007
resized cells (upsized / Vt swap)  512         1,176
                                   (82 / 430)  (216 / 960)
buffers                            6           13
hold buffers                       323         333
second setup repair, resized       12          18
cell area (um2)                    20,772.16   20,777.19
utilization (%)                    59.503      59.518
=================================  ==========  ==========

The 5.0 um2 came from upsizes in the logic (about 3.7 um2), 10 hold buffers (0.7 um2) and 7 repair buffers (0.6 um2). Detailed routing took 79.6 minutes at 40.0 GB, in seven passes. The routed layout read setup +5.23 ps at SS and hold +1.90 ps at FF, and passed the floorplan check at 59.52%, over the 59.50% of r13.

==============  ======  =====  ==============================================  ==================================================
path            slack   depth  start                                           end
==============  ======  =====  ==============================================  ==================================================
setup, SS       +5.23   16     ``u_regfile/g_entry[12].value[36]``             ``u_enumerator/anchor_select[51]``
setup, SS       +5.56   16     ``u_regfile/g_entry[12].value[36]``             ``u_enumerator/anchor_select[83]``
setup, SS       +5.65   16     ``u_regfile/g_entry[12].value[36]``             ``u_enumerator/anchor_select[88]``
hold, FF        +1.90   4      ``u_ingress/y_shifted[6]``                      ``u_track_buffer/g_buffer[1].u_sram`` ``wd_in[18]``
==============  ======  =====  ==============================================  ==================================================

Depth counts the cells from the launching register's output to the capture pin. The ECO did not pass the design unchanged. Five scan-enable pins of the anchor FIFO read 320.06 to 320.31 ps against the 320 ps limit:

.. code-block:: text

    Routed design: setup 5.2 ps, hold 1.9 ps, 5 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -10.4 ps after clk
    Rerouting 28 touched nets
    ECO check 1: 58 markers found, 58 at tile edges set aside after 14 centred checks, 0 counted; 92.0 s to check, 161.4 s in all
    ECO route: path: touched-net router, clean after round 1
    Setup after the ECO 5.2 ps, hold 5.1 ps, 0 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -10.4 ps after clk

Its rounds ended clean after the first, in 14.9 minutes at 8.3 GB. Every pin over 150 ps of slew on the global-route estimates and on the extracted layout was compared. Detailed routing took scan-enable pins to up to 1.344 times their global-route slew (``g_lane[0].u_lane/u_rsqrt`` SE pins, 231.1 to 310.7 ps; the anchor FIFO's, 262.7 to 320.3 ps), and other pins to up to 1.238 times. The 12.5% slew margin came from r14's 1.143 on one QN net. The global route stage now repairs slews 26% under the limits, 320 / 1.344 = 238 ps (``d904027``).

r15h: hold buffers from the kit's delay cells
---------------------------------------------

The first idea for the area was the hold buffers, which are all BUFx2 (0.073 um2 each, 201 um2 at a6's global route). At ``464c793`` the tree and global route stages let hold repair use the kit's HBxp67 cells, which the platform's ``*xp*`` pattern bars. Repair took HB4xp67 (0.102 um2), so 1,742 of them did the work of a6's 2,436 BUFx2 in the same area (59.43% after the tree, a6 59.428%), and they left setup at -174 ps after the tree against a6's -34.8 ps. We stopped the trial before global route and reverted the change (``a35e960``).

r15n and r15d: the tree builder's dummy loads
---------------------------------------------

The area table of a6's global route database showed 1,539 ``clkload`` inverters of 141 um2, 0.40 points of the core. The tree builder hangs them on light leaf nets to even out their load, and they drive nothing.

r15n (``cc880d2``) built the tree with ``-dont_use_dummy_load``. The tree stage ended at 58.98% with a register spread of 74.8 ps at SS, but the builder then made a different tree, and at global route seven clock pins of the clusterer's ``g_entry[4]`` and ``g_entry[10]`` branches read over the listing, up to 61.0 ps at ``clkbuf_slew9719/A``. We did not route it.

r15d (``d359bc7``) removes the dummy loads once the tree is built, so the tree keeps a6's topology and the slew repair sees the lighter leaf nets. Its global route stage ran at ``d6737b3``, with the 20 ps setup margin and the 26% slew margin.

=====================================  ==============  ==============  ==============
figure                                 a6              r15n            r15d
=====================================  ==============  ==============  ==============
dummy loads                            1,539           0               0
tree-stage hold buffers (endpoints)    2,436           2,235           2,343
                                       (1,892)         (1,821)         (1,796)
utilization after the tree (%)         59.428          58.977          59.000
``clk`` spread at SS after the tree    74.6            74.8            76.3
worst slew after the tree, sink/inner  49.8 / 45.9     49.9 / 45.9     49.8 / 45.9
setup margin at global route (ps)      0               16              20
slew repair at global route            1 resize,       1 resize,       4 resizes,
                                       3 buffers       6 buffers       29 buffers
setup repair, resized (upsized)        512 (82)        1,545 (290)     1,357 (228)
global-route hold buffers              323             322             305
setup / hold after global route (ps)   +0.02 / 9.91    +14.78 / 3.80   +20.01 / 9.31
pins over the global-route listing     0               7               2
utilization at global route (%)        59.503          59.08           59.099
=====================================  ==============  ==============  ==============

Against a6's global route, r15d has 141.1 um2 less in dummy loads and 8.1 um2 less in hold buffers, 5.2 um2 more for the slew margin, about 3.7 um2 more for the setup margin and three repeaters fewer in the tree. Two inner pins still read over the 54 ps listing, at two repeaters on the clusterer's ``g_entry[4].position_clk`` branch (55.4 and 54.3 ps), whose driver a6's tree also had and whose pins read under the listing there.

r15d routed
-----------

r15d's global route database was then routed and run through the ECO at eight threads. Detailed routing took seven passes (28,522, 2,785, 1,561, 40, 7, 7 and 0 markers) in 103.4 minutes at 39.5 GB, against r15t's 68.9 minutes. The floorplan check passed on the routed database at 59.10%, 0.40 points under r15t. The ECO's first test passed the design unchanged, and the stage took 7.6 minutes:

.. code-block:: text

    Routed design: setup 7.9 ps, hold 1.1 ps, 0 slew or capacitance violations, 0 clock nets over 58 ps at a pin, axil_clk -5.2 ps after clk
    No violations, the routed design passes unchanged
    ECO route: no touched nets, path: none

==============  ======  =====  ==============================================  ==================================================
path            slack   depth  start                                           end
==============  ======  =====  ==============================================  ==================================================
setup, SS       +7.91   13     ``u_regfile/g_entry[31].value[42]``             ``u_enumerator/limit[4][4]``
setup, SS       +8.01   13     ``u_regfile/g_entry[31].value[42]``             ``u_enumerator/limit[4][2]``
setup, SS       +8.27   15     ``u_regfile/g_entry[11].value[41]``             ``u_enumerator/anchor_select[19]``
hold, FF        +1.09   1      ``g_lane[0].u_lane/tanl_anchor_pipe[1][1]``     ``u_enumerator/limit[0][5]`` (SI)
==============  ======  =====  ==============================================  ==================================================

``make slack-loss``'s reading of it (``runs/r15d_slack_loss.tsv``) found the enumerator losing again, up to 19.19 ps at ``anchor_select[47]`` (35.56 to 16.37 ps), 0.8 ps inside the 20 ps margin. Its global-route reading was 19.91 ps where the stage had printed 20.01 ps, since the dump estimates from the stored guides rather than from the stage's incremental routes.

The own clock report on the route stage's database and SPEF passed in both modes:

.. code-block:: text

    clock     scene     regs  mean_ps  skew_ps port_regs port_skew worst_off  limit
    axil_clk  ss       201    362.2     30.2      195     30.0     15.2   89.1
    clk       ss     19317    367.4     78.2      176     18.6     13.7   44.5
    clk       ff     19317    234.2     57.2      176     16.0     12.3   44.5
    Clock network in func: 2375 buffers, 126 clock gates, 0 dummy loads, 0 other cells, 19525 sink pins
    corner   pins  worst_ps     over sink_pins  sink_ps inner_ps  worst pin
    ss     24527      57.2        0     19525     57.2     51.3  u_back_end/u_clusterer/g_entry[14].y[7]$_DFF_P_/CLK
    tt     24527      49.2        0     19525     48.1     49.2  clkbuf_slew9719/A
    ff     24527      50.3        0     19525     44.4     50.3  clkbuf_slew9719/A
    clock_report: PASS

``shift`` read the same slews, with ``clk`` spread 35.2 ps at SS over its 11,670 chained registers. No inner pin read over 51.3 ps at SS once routed, so the two pins over the global-route listing came in under it. One of them, ``clkbuf_slew9719/A`` (55.4 ps at global route), is the worst pin at TT and FF. The register spread at SS is 78.2 ps against r15t's 73.3 ps, and the worst register pin 57.2 ps against 54.4 ps, 2.8 ps under the limit.

What was not checked
--------------------

- The trials ran from r15's scan-stitched database. The tree stage ran at four threads and the later stages at eight, except r15n's global route at four. The clean run is at eight throughout.
- The slew ratios come from r15s alone. The 1.344 is one SE net in the lane, and 99% of the pins over 200 ps routed stayed under 1.222.
- Sign-off was not run on any of these databases, and the own clock report only on r15d's.
