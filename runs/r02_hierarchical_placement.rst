r02: hierarchical synthesis through placement
=============================================

Commit ``9223bb6`` with ``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0`` given on the ORFS command line, synthesis with LVT, RVT and SLVT, then the committed floorplan, grid, scan swap and placement scripts (no setup repair) in ``build/flow-hier``, four threads. This is the A/B partner of r01: only the synthesis differs.

===========================  =====================  =====================
figure                       r01 (flat)             r02 (hierarchical)
===========================  =====================  =====================
cells after synthesis        83,711                 100,227
die side                     182.52 um              191.16 um
WNS / TNS at SS              -142.3 ps / -4.38 ns   +38.8 ps / 0
placed cells by Vt (L/R/SL)  n/a                    30,534 / 47,018 / 25,293
SLVT share after placement   12.1%                  24.6%
===========================  =====================  =====================

Every endpoint meets at placement. The worst path is now a reciprocal-root stage of the lane (802 ps arrival against 841 ps required), and the tree walk loop is no longer among the worst.

The synthesis check stopped this netlist at 30.7% SLVT, and after placement the share is 24.6%, just under the 25% limit with no room for the tree and repair. So the committed flow maps to LVT and RVT only and lets setup repair choose SLVT where a path needs it (r03).

Not checked here: hold, the clock tree, routing and the shift mode.
