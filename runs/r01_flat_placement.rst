r01: flat synthesis through placement
=====================================

Commit ``9223bb6``, ``make place`` in ``build/flow``, eight threads. ORFS synthesis mapped the whole design in one ABC run with LVT, RVT and SLVT cells. Placement was timing driven with electrical repair only, no setup repair.

Results
-------

===========================  =====================
figure                       value
===========================  =====================
cells after synthesis        83,711 (``LANES`` = 1)
cells after placement        88,420 and 7 macros
die side                     182.52 um
utilization                  52.45%
WNS / TNS at SS              -142.3 ps / -4.38 ns
failing endpoints            64 of 33,156
hold at FF before the tree   -6.9 ps
SLVT share                   12.1% of cells
===========================  =====================

The 64 failing endpoints are 45 in the tree walk (``u_back_end.u_bdt``), 17 in the clusterer (down to -28 ps) and 2 in the lane (-3 ps). The worst path is the walk loop of bank 1:

.. code-block:: text

   239.80  239.80 v u_bdt.g_bank[1].u_bank.u_memory.u_macro/rd_out[0] (fakeram7_256x32)
    67.04  306.84 v _082743_/Y (OA211x2_ASAP7_75t_R)
    27.26  373.71 v _082745_/Y (MAJx2_ASAP7_75t_SL)
    45.88  419.59 v _082746_/Y (MAJx2_ASAP7_75t_R)
   ...
    30.76  955.71 ^ place5225/Y (BUFx6f_ASAP7_75t_L)
           956.33 ^ u_bdt.g_bank[1].u_bank.u_memory.u_macro/addr_in[4]
           814.00   data required time
          -142.33   slack (VIOLATED)

Diagnosis
---------

The 16-bit threshold compare came out of the flat ABC run as a ripple of majority gates, 20 cells deep after the memory. Mapped on its own in an unplaced trial, the tree walk met the cycle with 143 ps to spare. The lane showed the same effect: flat ABC relaxed every adder toward one global delay target. Timed before placement, the flat netlist had WNS -81 ps and the hierarchical one (every module mapped on its own) +118 ps, for 100,227 cells against 83,711.

Fix
---

Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL``), and placement gains a setup repair pass before detailed placement. With SLVT in the map the hierarchical netlist held 30.7% SLVT cells, over the 25% limit, so synthesis maps to LVT and RVT and leaves SLVT to timing repair.

Not checked here: hold after the clock tree, routing, and the shift mode.
