r04: scan chains and clock tree on the r03 placement
====================================================

Commit ``0d49213``, ``make cts`` in a build folder whose placement is that of ``14dc668`` (the r03 placement with the supply fix), eight threads: scan stitching 142 s, clock tree with repair 1,345 s (22 min, 2.8 GB).

Scan
----

Stitching by location after placement gave eight chains, seven on ``clk`` and one on ``axil_clk``. Each chain is cut where its flops change clock gate, so that shift paths stay inside one branch of the tree.

========  ============  =====
chain     clock         flops
========  ============  =====
0-2, 4-6  ``clk``       2,295
3         ``axil_clk``  180
7         ``clk``       2,294
========  ============  =====

Clock tree
----------

Both trees are built from their south pins with BUFx12 and a BUFx24 root, the clock wires estimated on M5. The seven SRAM clock pins are taken off before the tree is built and hung on the nearest leaf buffer of the register tree afterwards. ``axil_clk`` took 12 balance buffers at its root to arrive with ``clk``.

===============================  ===========  ===========
figure                           SS           FF
===============================  ===========  ===========
mean arrival, ``clk``            415.3 ps     262.5 ps
mean arrival, ``axil_clk``       418.2 ps     254.6 ps
register latency, ``clk``        359-483 ps   --
clock buffers (both trees)       1,867        --
===============================  ===========  ===========

Timing
------

===============================  =========  =========  ========
point                            WNS (ps)   TNS (ns)   hold (ps)
===============================  =========  =========  ========
after the tree, before repair    -117.2     -14.58     -48.2
after setup and hold repair      -22.3      -0.05      +10.0
===============================  =========  =========  ========

Setup repair resized 775 cells (647 of them Vt swaps) and met setup, then hold repair inserted 2,062 buffers, most of them on the track inputs and on the scan links, which took 22 ps back on the worst input path:

.. code-block:: text

    Startpoint: s_axis_trk_tvalid (input port clocked by clk)
    Endpoint: u_front_end/u_ingress/s_axis_trk_tready$_SDFF_PN0_
     356.00  801.25 v input external delay
      48.61  859.41 v hold13526/Y (BUFx2_ASAP7_75t_R)
           1249.01   data arrival time
            -22.27   slack (VIOLATED)

The ingress flops are clocked 57 ps ahead of the mean arrival that the port budget counts from, so the input loses that much of its 535 ps. Utilization after the tree is 54% (design area 19,014 um2).

Not run here: timing with extracted parasitics, the shift mode and the clock slew at every tree pin.
