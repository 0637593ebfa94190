r06: register arrays and registers kept through synthesis
=========================================================

Commit ``9ff6e69``, ``make cts`` from a clean clone with an empty build folder, eight threads: synthesis, floorplan, grid, scan swap and placement (33 min), scan stitching (153 s) and the clock tree with repair (21 min).

Cause
-----

Sign-off's rtl check, run on the r04 clock-tree database, failed:

.. code-block:: text

    FAIL  rtl          4 of 6 items passed, 684 s
            fail registers: 1748 of 16255 registers' next states differ from the RTL:
                 g_lane[0].u_lane.u_rsqrt.y_stage[1][4], ... and 1743 more
            fail macros: 30 of 459 macro inputs differ from the RTL:
                 u_front_end.g_lane[0].u_queue.u_sram.u_macro/addr_in[0], ... and 25 more

The netlist itself was not wrong: on the same database sign-off's gate simulation passed all 24 runs and its equivalence check against the synthesized netlist passed. Two steps of the stock Yosys script broke the pairing of flip-flops with RTL registers.

- The reciprocal root's stage arrays (``y_stage``, ``m_stage``) and the ingress scale arrays are inferred as memories. ``memory_share`` joined neighbouring words into wide words, and the flip-flops were named after the wide word, so the netlist's ``y_stage[1][4]`` holds the RTL's ``y_stage[2][4]``. These gave the nine registers that differ.
- ``opt_merge`` folded registers with equal next states. With one lane the clusterer's ``fresh`` equals ``total_opened`` and the enumerator's ``slot_push`` equals ``slot_valid[0]``. The RTL register that was folded away has no partner, so everything it feeds was unmatched (1,212 clusterer registers and the pair-queue SRAM pins among them).

Fix
---

``flow/synth_canonicalize.tcl`` runs through ``SYNTH_CANONICALIZE_TCL``. It maps register arrays that have write ports to flip-flops before ``memory_share`` sees them, and marks every flip-flop ``keep``. A trial synthesis at four threads with this script passed the rtl check (16,382 of 16,385 registers proved, the other three on 64 random runs of 20,000 cycles with no difference). The RTL did not change. On this run's placed database (eight threads, scan flops swapped but not stitched) sign-off's logic checks gave:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 127 s
    PASS  rtl          6 of 6 items passed, 316 s
    FAIL  structure    4 of 7 items passed, 59 s

The structure failures are the unstitched scan ports and scan inputs (``scan_in`` unread, ``scan_out`` constant, 16,275 ``SI`` pins undriven), which stitching after placement connects.

===========================  =====================  ===================
figure                       r03 netlist            this run
===========================  =====================  ===================
cells after synthesis        100,241                100,472
scan flops                   16,244                 16,275
cell area with scan twins    14,503 um2             14,558 um2
die side, derived            191.16 um              191.16 um
WNS / TNS at SS, placement   -4.5 ps / -0.03 ns     +0.6 ps / 0
utilization at placement     52.09%                 52%
placed cells by Vt (L/R/SL)  48,947 / 55,925 / 117  49,770 / 55,635 / 3
===========================  =====================  ===================

The derived die side did not move, so the frozen outline holds.

Clock tree
----------

Stitching gave seven chains of 2,299 to 2,300 flops on ``clk`` and one of 180 on ``axil_clk``. The tree took 11 balance buffers on ``axil_clk``, and mean arrivals at SS were 391.0 ps (``clk``) and 396.3 ps (``axil_clk``).

=============================  ========  ========  =========
point                          WNS (ps)  TNS (ns)  hold (ps)
=============================  ========  ========  =========
after the tree, before repair  -96.9     -7.21     -46.0
after setup and hold repair    -29.0     -0.05     +9.9
=============================  ========  ========  =========

Hold repair inserted 1,771 buffers, and utilization after the tree is 55% (design area 19,065 um2). The worst path is again the track input into the registered ``tready`` (``s_axis_trk_tvalid`` to ``u_front_end/u_ingress/s_axis_trk_tready``), whose capture flop is clocked ahead of the mean arrival that the port budget counts from, with a hold buffer on the input. That path is the first one to mend before routing this netlist. Routing was not run on it here.
