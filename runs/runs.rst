Runs
====

Each row is one run of the flow on the full design at ``LANES`` = 1, timed at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup uncertainty and the SRAMs derated by 10%. Slack before the clock tree is with ideal clocks and placement parasitics, and after it with propagated clocks and placement or global-route parasitics. Figures that rest on the SRAMs' typical-only views are estimates.

====  ===========  =============  ========  ========  ==========  ========  ======  ==========  ==================================
run   commit       stage reached  WNS (ps)  TNS (ns)  hold (ps)   overflow  DRC     area (um2)  record
====  ===========  =============  ========  ========  ==========  ========  ======  ==========  ==================================
r00   ``2663ac6``  synthesis      --        --        --          --        --      15,157      ``r00_cell_count.rst``
r01   ``9223bb6``  placement      -142.3    -4.38     -6.9 (FF)   --        --      16,657      ``r01_flat_placement.rst``
r02   ``9223bb6``  placement      +38.8     0         --          --        --      18,004      ``r02_hierarchical_placement.rst``
r03   ``ac98946``  placement      -4.5      -0.03     --          --        --      18,183      ``r03_placement_repair.rst``
r04   ``0d49213``  clock tree     -22.3     -0.05     +10.0 (FF)  --        --      19,014      ``r04_clock_tree.rst``
r05   ``0d49213``  global route   -3.6      -0.01     +10.0 (FF)  0         2,222   --          ``r05_route.rst``
r06   ``9ff6e69``  clock tree     -29.0     -0.05     +9.9 (FF)   --        --      19,065      ``r06_register_names.rst``
r07   ``25bee61``  global route   -3.4      -0.01     +10.0 (FF)  0         --      --          ``r07_layer_reservations.rst``
r08   ``22ff84c``  GDS            +8.8      0         -15.3 (SS)  0         0       19,098      ``r08_first_route.rst``
r09   ``b6522eb``  route, pass 0  -26.8     -0.36     +10.0 (FF)  0         27,251  20,867      ``r09_clock_slew.rst``
r10   ``33c37b2``  GDS            +3.4      0         +5.1 (FF)   0         0       20,599      ``r10_route_eco.rst``
r11   ``8557073``  GDS            +1.4      0         +5.2 (FF)   0         0       20,619      ``r11_clean_build.rst``
r12   ``baef4b1``  GDS            +1.4      0         +5.2 (FF)   0         0       20,619      ``r12_enable_checks.rst``
r13   ``802e2ad``  GDS            +0.8      0         +5.1 (FF)   0         0       20,628      ``r13_clock_tree_slew.rst``
r14   ``9a94dfd``  GDS            +5.9      0         +4.8 (FF)   0         5       20,651      ``r14_clock_tree_margin.rst``
r15   ``9a94dfd``  GDS            +5.9      0         +4.8 (FF)   0         5       20,651      ``r15_eco_rounds.rst``
r15b  ``d0ba9e9``  GDS            +5.9      0         +4.7 (FF)   0         0       20,651      ``r15_eco_check.rst``
r15t  ``c23dab1``  ECO, round 3   -7.3      -0.06     +1.7 (FF)   0         8       --          ``r15_tree_trials.rst``
r15s  ``c35ffb6``  ECO            +5.2      0         +1.9 (FF)   0         0       --          ``r15_setup_margin.rst``
r15h  ``464c793``  clock tree     -174.0    -2.28     +8.1 (FF)   --        --      --          ``r15_setup_margin.rst``
r15n  ``cc880d2``  global route   +14.8     0         +3.8 (FF)   0         --      --          ``r15_setup_margin.rst``
r15d  ``d6737b3``  ECO            +7.9      0         +1.1 (FF)   0         0       --          ``r15_setup_margin.rst``
r16   ``7f0ff6a``  GDS            +0.05     0         +2.9 (FF)   0         0       20,507      ``r16_clean_run.rst``
r17   ``d1d15c6``  GDS            +13.6     0         +3.6 (FF)   0         0       20,503      ``r17_clean_run.rst``
r17e  ``6c61c7e``  GDS            +13.6     0         +3.6 (FF)   0         0       20,504      ``r17_clean_run.rst``
====  ===========  =============  ========  ========  ==========  ========  ======  ==========  ==================================

The RTL has been frozen at ``2663ac6`` since r04. r04 and r05 carry the r03 netlist. r06 is the first netlist with the register names kept, and it has reached the clock tree. r07 judged the global-route layer reservations on the r04 database. r08 is the first routed layout and GDS, of the r06 netlist; its figures are sign-off's on the extracted layout (hold is worst at SS there), and it has not been through the ECO.

r09 is the netlist with the cloned registers (``2b80b69``), from a clean build folder. Its slack and hold are the flow's own at global route after repair, its DRC count is the router's after the first pass, and its area is the tree stage's; it has not been through the ECO or sign-off. r10 carries the r09 netlist and its files up to scan stitching, with the tree stage as committed; its figures are sign-off's on the extracted layout after the ECO, and its area is the cells' and macros' as sign-off counts them.

r11 is the first run of ``make signoff`` from an empty build folder to GDS, ECO, views, own checks and sign-off in one go: synthesis to GDS at ``18efb20``, the own checks and sign-off at ``8557073``, whose changes touch no stage input. Its figures are sign-off's on the extracted layout after the ECO.

r12 is ``make signoff`` from an empty build folder at ``baef4b1``, whose bench checks every SRAM enable in the macro models. No stage input changed, and its databases, netlist and layout picture are those of r11 byte for byte. It is the first run whose sign-off gives SIGNOFF PASS.

r13 is ``make signoff`` from an empty build folder at ``802e2ad``, with the tree stage repairing every pin of the clock tree to the specification's new clock-tree limit. Its tree and global route stages repeat the trial that judged them (attempt D), and its own clock report failed at two inner tree pins at SS (61.4 ps), so it is not signed off.

r14 is ``make signoff`` from an empty build folder at ``5852bd6``, whose tree stage holds the tree to targets set from r13's measured margins and splits slow main-tree drivers. Its stages up to global route repeat the trial that judged them (attempt G). Its first ECO fell back to the plain router over the whole die and was stopped before it finished. The ECO and every stage after it were then run again in its build folder at ``9a94dfd``, whose ECO routes in rounds, and its figures are the finish stage's on that final layout. Sign-off was not run on it. The router reported no marker, but sign-off found five on r15's final layout, which is r14's byte for byte, so its DRC count is r15's.

r15 is ``make signoff`` from an empty build folder at ``9a94dfd``, whose ECO routes the touched nets in rounds, each in a process of its own. It repeats r14's databases byte for byte up to routing, and r14's rerun ECO and final layout. Its own clock report passed in both modes, and sign-off passed every check but routing, where it found five markers on two nets that the ECO routed (the DRC column). The floorplan check failed at 59.57% utilization, 0.03 points over its bound, so r15 is not signed off.

r15b is r15's build folder with the ECO and the finish stage run again at ``d0ba9e9``, whose ECO checks every route round with the router's design rule check. Its figures are the finish stage's, and its DRC count is sign-off's routing check, the only part of sign-off run on it. Its cells are r15's, so it fails the floorplan check as r15 does.

r15t is the routed trial of the tree stage's sixth version (a6), from r15's scan-stitched database with the tree and global route stages at four threads and the route stage and ECO at eight. Its slack and hold are the route stage's, and its DRC count is the ECO's last round check. The ECO's rounds did not converge, and the plain router that followed was stopped, so it has no final layout.

r15s is r15t's tree database run again through global route with the 16 ps setup margin (``c35ffb6``), then the route stage and the ECO. Its slack and hold are the route stage's, and its DRC count is the ECO's round check. The ECO repaired five scan-enable pins 0.3 ps over their slew limit and ended clean after one round. r15h and r15n are trials of the tree stage on r15's scan-stitched database, stopped after the tree and after global route. Their figures are the stages' own. r15d removes the tree builder's dummy loads (tree stage at ``d359bc7``) and repairs with the 20 ps setup and 26% slew margins at global route (``d6737b3``). Its figures are the route stage's, and its ECO passed the routed design unchanged.

r16 is ``make signoff`` from an empty build folder, its stages at ``7f0ff6a`` (the port mend) and its own checks and sign-off at ``27511c2``, which changes no stage input. Its figures are sign-off's on the final layout. Sign-off passed every group, and every own check passed but the flop fanout check, which found four flops over 32 sinks, so r16 is not signed off.

r17 is ``make signoff`` from an empty build folder at ``d1d15c6``, whose RTL clones the four flops that r16 found over 32 sinks (``51e58a8``). Its figures are sign-off's on the final layout. Sign-off passed, and every own check passed but the clock report, which found the clusterer's head clock gate at 65.6 ps at SS after the ECO had split the buffer it drives. r17e is r17's build folder with the ECO, which now upsizes the parent driver of each split (``6c61c7e``), and every later stage run again. Its figures are sign-off's, and it passed sign-off and every own check.
