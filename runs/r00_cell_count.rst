r00: first synthesis, cells at both lane counts
===============================================

ORFS synthesis of the full RTL of commit ``2663ac6`` with the flat flow settings of ``9223bb6`` (LVT, RVT and SLVT, one ABC run), once at each value of ``LANES`` (``VERILOG_TOP_PARAMS=LANES 2`` for the second).

==========  ========  ======================================================
``LANES``   cells     note
==========  ========  ======================================================
1           83,711    the value set, nearest 50,000
2           132,361   a second lane, queue and anchor FIFO, two-vertex merge
==========  ========  ======================================================

The lane alone is about 33,000 cells, most of it in the reciprocal root and fourteen 2-stage multipliers, so the design is well over the planned 47,000 at one lane. Unit trials gave the front end 21,092 cells (23,295 at two lanes) and the back end 18,000 (27,800 at two lanes). ``LANES`` stays 1. The sign-off bar on synthesized cells is 1.5 times the planned 100,000, which both values meet. Keeping the hierarchy later raised the one-lane count to 100,241 (r03).
