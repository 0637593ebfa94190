Chocorua-DVF back end
=====================

The back end takes the placed block from global placement to GDS. Each stage is an OpenROAD script in ``flow/`` that loads the previous stage's database from the build folder and writes its own. All of them read the liberty files and corners through ``flow/setup.tcl`` and take the build folder and the SDC from ``BUILD`` and ``SDC``, as the front half does. The main Makefile includes ``flow/backend.mk``, which runs them with the flow's eight threads and reruns a stage only when the content of one of its inputs changes.

Stages
------

===============  ===================  =============================  ==============================================================
target           script               reads                          writes
===============  ===================  =============================  ==============================================================
``scan-stitch``  ``scan_stitch.tcl``  ``place.odb``                  ``scan_stitch.odb``, ``scan_chains.tsv``
``cts``          ``cts.tcl``          ``scan_stitch.odb``            ``cts.odb``
``groute``       ``groute.tcl``       ``cts.odb``                    ``groute.odb``
``route``        ``route.tcl``        ``groute.odb``                 ``route.odb``, ``route.spef``
``eco``          ``eco.sh``           ``route.odb``, ``route.spef``  ``eco.odb``
``finish``       ``finish.tcl``       ``eco.odb``                    ``final.odb``, ``.def``, ``.v``, ``.gds``, ``.spef``, ``.png``
``views``        ``views.tcl``        ``final.odb``, ``final.spef``  ``dvf.lef``, ``dvf_ss.lib``, ``dvf_ff.lib``
===============  ===================  =============================  ==============================================================

The views stage writes the abstract LEF and one Liberty view a corner for the chip top, each corner in an OpenROAD session of its own, because with both corners loaded the fast view takes the slow corner's clock-to-output delays. The views are written from a copy of the SDC without the input driving cell, which ``write_timing_model`` would otherwise fold into every arc.

Scan chains
-----------

The front half has already swapped every plain flop for its SDFH twin and tied its scan enable to ``scan_en``. We stitch the chains after placement, so that each one is short:

- every scan flop is traced back to its clock port through buffers and clock gates, so ``clk`` and its gated branches form one clock and ``axil_clk`` another,
- each clock gets at least one chain, and each further chain of the eight goes to the clock whose chains are longest, so lengths within a clock differ by at most one,
- the flops of one clock are ordered along a Hilbert curve over the core and cut into equal slices,
- the flops behind one clock gate stay together in that order, because a link between two branches of the tree shifts across their skew and needs hold buffers,
- chains are matched to the scan port pairs west to east, and each scan input gets a buffer beside its pin,
- the kit flops with a clear stay out of the chains, and no chain ends on one of the two plain stages behind them.

Keeping the clock-gate branches together cut the hold buffers of the clock tree stage from 9,589 to 2,219 on the first full netlist, for 7% more placed wire length.

SDFHx1 has only QN, so a chain of odd length shows its input inverted at ``scan_out``. The stage writes the order of every chain to ``scan_chains.tsv``, which the scan checks read:

==========  ===================================================
column      content
==========  ===================================================
chain       chain index, also the index of its scan port pair
clock       clock port of every flop in the chain
position    0 at ``scan_in``, counting towards ``scan_out``
instance    flop instance, as the database names it
==========  ===================================================

Clock tree
----------

Both clocks enter at the middle of the south edge. The tree uses BUFx12 throughout and BUFx24 at the roots, with clock wires estimated on M5 (19 ohm/um) rather than at the platform's average of 51 ohm/um. The tree builder would put the SRAMs on a macro tree of their own that runs ahead of the registers, so their clock pins are taken off before the tree is built. Each SRAM then gets a BUFx12 beside the leaf buffer nearest to its pin, fed from that leaf's input net, so that it is clocked with the registers.

The tree builder hangs inverters that drive nothing (``clkload``) on light leaf nets to even out their load. On a6's tree there were 1,539 of them, 141 um2 or 0.40 points of the core, and the tree stage removes them as soon as the tree is built, so the tree keeps the builder's topology. Building the tree without them instead gave a different tree whose clusterer branches read up to 61 ps at global route (r15n). Removing them moved the register spread at SS from 74.6 to 76.3 ps on placement estimates and cut the tree stage's hold buffers from 2,436 to 2,343 (``runs/r15_setup_margin.rst``).

The SDCs hold every pin of the clock network to 60 ps of slew at every corner (specification, Clock tree). The tree builder gives each clock gate a shallow tree of its own, and the registers of a gated group can lie far apart, because the register clones of a broadcast group sit near their loads. The four branch buffers of one anchor FIFO entry's ``entry_clk`` each drove registers spread over about 50 x 95 um, and the sorter's ``handoff_clk`` branch drove six leaf buffers up to 117 um away. Earlier runs repaired only the register and SRAM pins, with a buffer beside each slow group, which left the long wire in front of those buffers: on r12 20 buffer inputs inside the tree read over 60 ps at SS, the worst 87.3 ps, while every register pin stayed under 59.1 ps.

The tree stage now aims at 46 ps at SS at the inputs of buffers and gates and 50 ps at the registers, on placement estimates (specification, Clock tree, gives the margins). The driver of each net with a slow pin is upsized one size at a time (BUFx12 to BUFx16f to BUFx24, ICGx1 up to ICGx5). A slow pin more than 25 um from its driver then moves to a buffer of the same tree, the same depth and the same clock gate or port that lies at most half as far away, where there is one, and each buffer takes at most one such pin. The move keeps the number of buffers from root to register that the tree builder balanced, where a repeater would add one to that branch. A net inside the tree whose driver is already a BUFx24 is then split once: a copy of the driver on the same input takes the half of its loads that lies farther away. The copy is merged back unless both nets then meet their targets, because a copy stands on its driver's site and does nothing for a pin that is slow for its wire (on r15, 14 of 15 copies still needed a repeater). The pins that are still slow are grouped in squares of 15 um, and each group gets a BUFx12 of its own. A group within 25 um of its driver gets it at its centre. A farther group is slow because of the wire to it, so its buffer is placed halfway along that wire. A repeater is never given another in front of it or behind it, since each level delays its registers by about 25 ps at SS and a stacked pair set r15's register spread. In a later round a repeater with a slow input moves halfway towards its driver, and one with slow loads halfway towards them (``runs/r15_tree_trials.rst``). We chose repeaters over the other two fixes. Keeping a gated group together in placement would undo the register clones, which are spread on purpose, and a clock gate cloned for each placed group would add gates that the equivalence and rtl checks must pair with the RTL's single gate, for the same wire that a repeater shortens. Two port nets needed the same treatment. The ``clk`` port drove 74 um of wire to the tree's first buffer, which read 68.8 ps at SS on global routes behind the SDC's input driver, so a BUFx12 now stands at the port. The first ``axil_clk`` balance buffer drives the 90 um of wire from the pin to that clock's tree, which read 60.7 ps at SS on global routes even behind a BUFx24, so after balancing the chain is repaired like the tree and that wire gets a repeater. The stage prints the worst slew at the sinks and over the whole tree after the tree, after the repair and after timing repair, with every pin still over the target, and the global route stage prints the same on wire parasitics. A second repair after timing repair stopped the timer with ``EST-0104`` on r09, so it is not done. The global route stage lists every pin over 54 ps inside the tree or 55 ps at a register. The ECO upsizes the driver of any tree pin over 58 ps at SS on the extracted layout, which leaves 2 ps for the final extraction, and splits a driver that is already the largest buffer, as the tree stage does. The copy puts a second BUFx24 input on the parent net, which the ECO cannot measure before its routes are extracted, so the parent's driver goes one size up at the same time. On r17 the clusterer's head-clock gate, an ICGx1 in front of a split BUFx24, read 65.6 ps at SS after the ECO, and 35.1 ps as an ICGx2 on the same extracted nets (``runs/r17_clean_run.rst``). r13 had one main-tree net, a BUFx24 driving eight BUFx24, that read 49.5 ps on placement estimates, 55.7 ps on global routes and 61.4 ps once routed (``runs/r13_clock_tree_slew.rst``). The split in the tree stage was made for it.

``axil_clk`` is ``clk`` divided by two ahead of the block and is timed with it, but each clock gets a tree of its own. The ``axil_clk`` tree drives a few hundred registers and comes out far earlier (173 ps against 395 ps at SS on the first full netlist), so BUFx12 stages go in at its root until its mean arrival at SS is within half a stage (12 ps) of ``clk``'s. That took 11 stages there, and cut the worst hold miss before repair from 200 ps to 82 ps.

The clk tree loses more of its estimated delay to extraction than the short ``axil_clk`` chain does. On r08 the two clocks were balanced to 5 ps on placement estimates and to 2.8 ps on global routes, but the extracted layout read ``axil_clk`` 32.3 ps late at SS. The global route stage therefore trims the balance chain on global-route parasitics to a target of ``axil_clk`` 29.5 ps ahead of ``clk``, within 12.5 ps, and the ECO stage measures the result on the extracted layout and removes or adds a balance stage (about 21 ps at SS) only where it is still off by more than a whole stage (25 ps), since any ECO edit costs at least one full pass of the detailed router.

Once the tree is built, the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the mean clock arrival. Setup is repaired first, then hold with a margin of 10 ps over the SDC's 8 ps uncertainty. Hold is judged at both corners and binds at FF. The scan controls stay live in the flow, so shift paths get hold repair too.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the supply mesh. The global router reserves 70% of M2, 60% of M3 and 10% of M4 to M7, because M2 loses most of its tracks to pin access and the detailed router struggles wherever M2 is crowded (r05, r07). Timing is repaired again on global routes: setup, then hold, then setup once more with buffer removal off, because hold repair may give up setup and the hold buffers must stay (the first trial of the split tree lost 26.8 ps at a clock gate enable behind a second hold buffer on ``s_axis_trk_tvalid``). The kit's technology LEF has no antenna rules, so antenna repair normally does nothing. Fill and decap cells of all three flavours go in before detailed routing, so the router sees every cell that the GDS will hold.

The port budgets count from the register nearest each clock's mean arrival, which is chosen when the SDC is read. Sign-off chooses it on the extracted layout. The flow first chose it on placement estimates, 10.6 ps later than sign-off's on r08, and repaired hold to that, which left two scan inputs 15.3 ps short at sign-off. Every stage that repairs or reports hold on parasitics now reads the SDC again once its parasitics are loaded: the global route stage after estimating them, and the route, ECO and finish stages after reading the SPEF.

Every legalization from placement on keeps one free site on each side of a cell (``set_placement_padding``). Without it, abutting cells put their M2 pin-access stubs within the end-of-line keep-out of each other (0.031 um beyond a line end on M2), and 8,298 of the 24,556 markers of r08's first detailed-route pass were M2 ``eolKeepOut``.

Global routing, its repair, antennas and fill form the ``groute`` stage, whose database holds the guides. The ``route`` stage runs only the detailed router, so a detailed route that is stopped or changed restarts without repeating the half hour before it.

The global route stage repairs with margins taken from the routed layouts, so that the routed design passes the ECO's first test unchanged. ``repair_design`` works 26% under the slew limits. Detailed routing took a scan flop's QN net on r14 to 1.143 times its global-route slew (301.8 to 344.9 ps against 320), and scan-enable pins in the lane on r15s to 1.344 times (231.1 to 310.7 ps), so a pin must read 320 / 1.344 = 238 ps here. With the earlier 12.5% r15s left five anchor FIFO SE pins 0.06 to 0.31 ps over 320 ps. Setup is repaired 20 ps over the SDC in both setup repairs, and the second runs whenever setup is under that margin. ``make slack-loss`` lists every endpoint within 30 ps of critical at SS with its slack on the stage's estimates and on the route stage's extraction. Most endpoints gain 27 to 29 ps at the median, but the enumerator's ``anchor_select`` and ``anchor_onehot`` registers, fed from the register file through 13 to 16 cells, lose: up to 6.84 ps on r15, 15.25 ps on r15t and 19.07 ps on r15s. On r15t's worst endpoint 7.6 ps of the loss is clock, because its capture branch on the 11-level register tree sped up by 27.1 ps once extracted and its launch branch behind the register file's clock gate by 19.5 ps. The margin is the largest loss rounded up. On a6's tree 16 ps took 1,176 resizes instead of 512 (216 upsizes instead of 82, the rest threshold-voltage swaps), 13 buffers instead of 6 and 10 more hold buffers, 5.0 um2 in all, and the routed layout read +5.23 ps. With 20 ps and the dummy loads removed (r15d), the enumerator lost up to 19.19 ps, the routed layout read +7.91 ps and the ECO passed it unchanged (``runs/r15_setup_margin.rst``). On r16's netlist, after the port mend, the enumerator's ``partner_select`` registers lost up to 25.20 ps and 14 endpoints lost more than 20 ps. The routed layout read +0.06 ps only because the worst of them had been left 3.9 ps over the margin, and the ECO then edited for 21 hold misses of under 1 ps (``runs/r16_clean_run.rst``). The margin therefore does not cover a new netlist by itself, and the next clean run must be read with ``make slack-loss`` again.

On the hierarchical netlist at 54% (r05) global routing found no overflow, with M2 at 47% and M3 at 42% of their reduced capacity and M5 to M7 nearly empty. With eight threads the detailed router's passes took 51, 68 and 42 minutes at up to 39 GB and left 27,837, 3,699 and 2,222 markers, most of them M2 end-of-line keep-out and M2 and M3 spacing. Detailed routing then needs two to three hours, which is why the layer reservations are judged again at global route (r07). With the reservations of r07 the r06 netlist routed in five passes (24,556, 2,709, 1,470, 23 and 0 markers; 43, 58, 32, 18 and 5 minutes; 39 GB at the peak), r08.

The route stage extracts the routed database after writing it (extraction changes the wiring in memory) and keeps the SPEF for the ECO.

ECO
---

The ECO stage reads the route SPEF for both corners. If setup and hold are met, no net breaks a slew or capacitance limit (neither the kit nor the SDC limits fanout), no pin of the clock network is over 58 ps at SS and ``axil_clk`` is within 25 ps (about one balance stage) of ``clk``, it passes the database on unchanged. Otherwise it removes the fill, trims the ``axil_clk`` balance chain, upsizes the drivers of clock nets with a slow pin, splits a slow BUFx24 and upsizes its parent's driver, repairs the electrical limits (``repair_design``) when any is broken, repairs setup and hold, puts a delay cell (HB2xp67) in front of each hold endpoint that repair left, and legalizes with every unchanged cell locked, so only new and resized cells move.

Only the nets whose pins, cells or places changed lose their wiring before the incremental global route, and only they are routed again (``flow/eco_route.tcl``). A plain detailed route on the routed block visits the whole die in every pass and moves neighbouring wires (55 minutes for the first pass at six threads on r08, 38 GB). So every other signal net is held: its wire is detached, its shapes are copied to special wiring that the router treats as fixed, and its guides and pin access points are set aside, and all of it is restored after the route. On the flow scripts' ``gcd`` example 16 touched nets routed in 11 s with every held wire unchanged.

The stage runs as four kinds of OpenROAD process, in order (``flow/eco.sh``):

===================  ==========================  ============================================================
step                 script                      does
===================  ==========================  ============================================================
edit                 ``eco.tcl``                 reads the route SPEF, makes the edits above, writes ``eco_edit.odb`` and the touched nets
route rounds         ``eco_route_round.tcl``     routes the listed nets with every other net held, writes ``eco_round_N.odb``
round checks         ``eco_drc_check.tcl``       runs the router's design rule check on each round's database around its nets
plain route          ``eco_plain_route.tcl``     only when the last round leaves markers, under a time limit, then checked over the whole die
timing               ``eco_timing.tcl``          checks antennas and routing, writes ``eco.odb``, extracts and reports timing
===================  ==========================  ============================================================

Each round is checked before the next one starts, and the rounds stop at the first one that the router and the check both leave without a marker. Besides ``BUILD``, ``SDC`` and ``THREADS``, which ``flow/backend.mk`` passes on, ``flow/eco.sh`` reads two variables from the environment:

===========================  =======  =======================================================
variable                     default  meaning
===========================  =======  =======================================================
``ECO_ROUTE_ROUNDS``         3        touched-net rounds before the plain router takes over
``ECO_PLAIN_ROUTE_MINUTES``  150      time limit of the plain route, in minutes
===========================  =======  =======================================================

Only the edit and timing steps hold the timing graph and parasitics. The touched-net router allows one call in a process, because pin access leaves the router holding the block as it read it, so each round is a fresh process. A round that leaves markers writes its database anyway, and the next round routes only the nets at the markers: every net that a marker names or that has a wire within 0.1 um of one (the report can name a held net for the shape of another), and any net that does not reach its pins. The round's other nets keep their new wires and are held. The rounds first routed the whole list again each time, and on a6's trial route that gave new markers against held wires elsewhere in every round (``runs/r15_tree_trials.rst``). A round fails the stage outright if a held net's wiring or pin access changed, because another round would not mend that. The plain router is the last resort: it takes the listed nets' wires off and routes the block as a whole, moving other wires as it needs. It runs without timing data and is stopped at its time limit.

The router's own report does not cover every rule against held wires. On r15 sign-off's routing check found five markers between routed and held nets after a round whose report was clean, one corner spacing on M2 and four end-of-line rules on M4. So every round's database is checked again in a process of its own with ``drt::check_drc``, with all wires in place and none held. The check covers windows around the round's nets: each wire box is widened by 1 um, far beyond the widest spacing rule on M1 to M7, and each run of 10 um squares that the boxes touch is one window. A marker that the check finds counts like one from the router, so its nets and the held nets beside it go to the next round. The check works in tiles of seven global-routing cells, and a wire cut at a tile's edge can read as a spacing or width error of its own net there. A marker within 0.1 um of such an edge is set aside only when a second check, on a 4 um window centred on it with the cells resized so that it lies in the middle of a tile, does not find it. Both results are printed. After a plain route the check covers the whole die in eight upright strips, one process each, since a single process over four strips grew to 38 GB and was stopped by the kernel. One strip of r15's final layout took 4.1 minutes at 15.9 GB. The stage prints the path it took and the markers after each round and each check, writes ``eco.odb`` only from a database that the router and the check both leave without a marker, and otherwise fails and lists the markers.

``flow/eco.sh`` gives the check its inputs in these variables, besides ``BUILD``:

=============  ===============================================================
variable       content
=============  ===============================================================
``ECO_IN``     database to check
``ECO_NETS``   nets that the round routed
``ECO_BASE``   nets that the router's markers already hand to the next round (``/dev/null`` when there are none), to which the check adds the nets at its markers
``ECO_NEXT``   net list for the next round, written when a marker counts
``ECO_ROUND``  round name, used in the messages and for the work folder ``eco_check_ROUND``
``ECO_STRIP``  ``I/N`` checks strip I (from 0) of N upright strips instead of windows, after a plain route only
=============  ===============================================================

The stage goes on after exit 0 or 3 from the check and fails on any other code:

====  ========================================================================
exit  meaning
====  ========================================================================
0     no marker counts
3     markers count, and the next round's net list is written to ``ECO_NEXT``
1     any other error
====  ========================================================================

r14's first ECO ran the plain router inside the edit process after its touched-net route left one short, and grew to 46 GB without finishing. On the same routed database, the rounds cleared that short in the second round, in 23 minutes at 9.6 GB (``runs/r14_clock_tree_margin.rst``, ``runs/r15_eco_rounds.rst``).

The touched-net rounds are a weakness of the flow. They converged on r15, whose ECO touched 24 nets, with checks counting 5, 1 and 0 markers, and sign-off's routing check passed on the result (r15b). They did not converge on the routed trial r15t, whose ECO touched 46 nets. With either round rule its checks counted 7, 13 and 8 markers, and the stage handed over to the plain router. Every marker after round 1 was a corner spacing on M2 or M4 or an end-of-line rule on M4 between a net that the round routed and one that it held, in the enumerator's and register file's wiring between y = 138 and 188 um. The router does not apply these rules against held wiring, and it repeats itself, so a round against the same held wires gives the same markers. Routing both nets of a marker only moves the conflict to the next held neighbour in the same crowded rows (``runs/r15_tree_trials.rst``).

A later functional or timing ECO must therefore expect the rounds to end clean only for a few dozen nets outside crowded rows. Nets in the enumerator and register file rows will most likely need the plain router, which reroutes the whole die in up to 150 minutes at about 40 GB, so such an ECO should be planned as a full detailed route. A clean build avoids the ECO altogether: the global route stage repairs setup with a margin (see Routing), so that the routed layout passes the ECO's first test unchanged.

Outputs
-------

The power grid generator joins the M6 straps to the M9 straps with via stacks as wide as an M9 strap, and their 1.54 um M7 pads break the kit deck's largest M7 width (M7.W.2, 0.64 um across). The finish stage first rebuilds those V6 and V7 arrays with fewer columns (``flow/supply_stacks.tcl``), so that each M7 pad is at most 0.544 um across, the widest M7 width in the technology LEF. Only supply metal shrinks, so no signal wire comes closer to anything. On an earlier full-size layout sign-off's drc found 101 such markers in its windows before and none after, and its lvs, routing and grid checks passed on the narrowed layout. The grid script itself still draws the wide stacks: moving the fix there would change every stage's database.

The finish stage writes the database, the DEF, the SDC and the netlist (fill, decap and tap cells left out), then streams the GDS with KLayout and the platform's layer map. The technology file that lists the LEFs is written beside the DEF, because KLayout resolves the LEF paths from the DEF's folder and drops the vias with only a warning when it cannot find them. The SRAM abstracts have no layout, so their cells stay empty in the GDS. A picture of the metal layers is saved as ``final.png``.

Checks
------

``make checks`` runs every check on the final layout. A check that cannot run (a missing file, an unread line, an empty design) fails. ``make checks-demo`` runs each one on a broken copy and on a missing input, and fails unless every one of those runs fails.

================  =================================================================  ===============================================
check             rule                                                               broken copy
================  =================================================================  ===============================================
``flop_fanout``   no flop output drives more than 32 sinks, counted through          one buffer on a flop's output with 40 loads
                  buffers, inverters and delay cells                                 behind it
``vt_mix``        SLVT at most 25% of the cells (fill, decap and taps left out)      every RVT cell swapped to SLVT
``clock_report``  at each corner, every port register within 5% of the period        four buffers in front of one trigger-word
                  (at least 30 ps) of its clock's mean arrival                       register's clock pin
``layers``        no signal wire, via or pin above M7                                an M8 wire on ``scan_en``
``scan_chains``   every scan flop in exactly one chain, each chain on one clock      two neighbours swapped in the list, chain 0
                  and linked from ``scan_in`` to ``scan_out``, the synchronizer       removed
                  stages at no chain's end, the flops with a clear in none
``scan_shift``    a pseudo-random pattern shifts through every chain of the final    one scan input tied low in the netlist
                  netlist with the chain's length and polarity
================  =================================================================  ===============================================

``clock_report`` also prints each clock's mean insertion delay and skew over all registers and over the port registers. ``scan_shift`` builds its cell models with Yosys from the kit's typical Liberty into the build folder, adds the clock gates that Yosys cannot read, and runs the netlist under Verilator with both clock ports toggling together, ``scan_en`` and ``scan_mode`` high.
