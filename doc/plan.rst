Chocorua-DVF specification
==========================

Chocorua-DVF is the displaced-vertex engine of one Level-1 track-trigger correlator chip. Events are time-multiplexed over 18 chips, so each engine sees a full event every 18 bunch crossings, which is 504 cycles of a core clock that runs at 28 times the crossing rate. The engine takes the tracks of one event, keeps the best 32, crosses every pair that lies inside a z0 window, clusters the vertices and scores the six strongest clusters with boosted decision trees. It then sends one 64-bit trigger word, a fixed number of cycles after the event's last track.

The block is an ASAP7 hard macro at 1.122 GHz (891 ps), about 50,000 cells and seven SRAM macros, placed flat. This note fixes every width and rule, so that the reference model (``model/dvf_model.py``) and the RTL agree bit for bit. Ports and registers are in the interface specification.

Targets
-------

===============  =============================================================
item             target
===============  =============================================================
core clock       ``clk``, 891 ps (1.122 GHz)
register clock   ``axil_clk``, 1,782 ps, ``clk`` divided by two, synchronous
corners          setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
uncertainty      27 ps setup, 8 ps hold
modes            ``func`` and ``shift`` (250 MHz on both clock ports)
port budgets     tracks 356 ps, trigger word 490 ps, AXI4-Lite 800 ps
event rate       one event every 504 cycles
lane latency     38 cycles, equal for every pair (limit 40)
trigger latency  960 cycles after the event's last beat (limit 1,000)
outline          square, 54% utilization, keep-out 24 x 24 um at the NE corner
layers           signals up to M7, M8 and M9 for power
IR drop          3% per rail
Vt mix           SLVT at most 25% of cells
clock slew       60 ps at every pin of the clock network, every corner and mode
===============  =============================================================

Data flow
---------

.. code-block:: text

   tracks -> ingress -> track buffers (2 x 128x64) -> register file (32 records)
                 \-> sorter (z0 chain, radius chain) --/        |
                                                       enumerator + anchor FIFO
                                                                |
                                                    pair queue (256x128)
                                                                |
                                                   intersection lane (38 stages)
                                                                |
                                  clusterer -> hand-off copy -> top-six selection
                                                                |
                                        four tree banks (4 x 256x32) -> score
                                                                |
                                               trigger output (three release timers)

Every unit passes a finished event on only when the next unit is free. Up to three events are in flight at once, each carrying the configuration latched at its first beat.

Number formats
--------------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity, so every product and quotient truncates unless a rule says otherwise. ``sat_N(v)`` clamps ``v`` to the signed N-bit range, ``usat_N(v)`` to ``0 .. 2^N - 1``. ``|v|`` is the absolute value, taken before any clamp.

Track word
~~~~~~~~~~

Each beat of the track stream carries one 96-bit track word.

=====  ============  ====  ===========================================
bits   field         type  meaning
=====  ============  ====  ===========================================
0      ``valid``     bit   the word holds a track
15:1   ``rinv``      s15   signed curvature, negative for charge minus
27:16  ``phi0``      u12   azimuth at closest approach, 4096 a turn
43:28  ``tanl``      s16   tangent of the dip angle
55:44  ``z0``        s12   longitudinal impact parameter
68:56  ``d0``        s13   transverse impact parameter
72:69  ``chi2rphi``  u4    fit quality bin in r-phi
76:73  ``chi2rz``    u4    fit quality bin in r-z
79:77  ``quality``   u3    track quality
95:80  reserved      --    ignored
=====  ============  ====  ===========================================

Track record
~~~~~~~~~~~~

A track that passes the cuts becomes a 56-bit record. Transverse positions and the radius share one unit (one LSB of the transverse plane).

=====  ==========  ====  ===========================
bits   field       type  rule
=====  ==========  ====  ===========================
11:0   ``xc``      s12   circle centre, x
23:12  ``yc``      s12   circle centre, y
35:24  ``radius``  u12   circle radius
46:36  ``z0``      s11   ``z0 >>> 1``
54:47  ``tanl``    s8    ``tanl >>> 8``
55     ``charge``  bit   1 when ``rinv`` is negative
=====  ==========  ====  ===========================

Ingress
-------

Cuts
~~~~

A track survives when all of these hold, with the configuration latched at the event's first beat:

- ``valid`` is 1,
- ``quality >= QUALITY_MIN``,
- ``chi2rphi <= CHI2_MAX`` and ``chi2rz <= CHI2_MAX``,
- ``|rinv| <= RINV_MAX`` (``|rinv|`` is 0 to 16,384).

Conversion
~~~~~~~~~~

.. code-block:: text

   radius = 4095                          if |rinv| <= 256
          = floor(2^20 / |rinv|)          otherwise (64 .. 4080)
   k      = phi0[11:4]
   S      = SIN[k]
   C      = SIN[(k + 64) mod 256]
   rs     = -radius if charge else radius
   rho    = rs - (d0 >>> 2)
   xc     = sat_12((-(rho * S)) >>> 11)
   yc     = sat_12((rho * C) >>> 11)

``SIN[k] = floor(2047 * sin(2 * pi * k / 256) + 0.5)`` for ``k`` in 0 to 255, a table of signed 12-bit values. The RTL table is generated from this formula by ``rtl/gen_sin_table.py``. The reciprocal is exact: a restoring division that gives the floor of the quotient.

Survivors are written to the event's track buffer in arrival order, at addresses 0 to 127, as the record in bits 55:0 and the beat's index within the event (0 to 127) in bits 62:56. Their radius and z0 keys go to the sorter in the same order.

Sorter
------

The sorter keeps the 32 survivors with the largest radius (highest pT). Among equal radii the earlier survivor is kept. The kept tracks are then ordered by the record's ``z0`` (``z0 >>> 1``) ascending, equal keys in arrival order. This order gives the register file entries 0 to ``n - 1``, where ``n`` is at most 32.

The sorter does this one record a cycle with two insertion chains of 32 entries, each holding a key and a buffer address:

- the z0 chain, ascending ``z0``, a new entry going after equal keys,
- the radius chain, descending ``radius``, a new entry going after equal keys.

While fewer than 32 entries are held, a new record enters both chains. With 32 held, a record whose radius exceeds the radius chain's tail enters both chains, the tail leaves the radius chain and the z0 chain drops the entry whose address matches the tail's. A record whose radius does not exceed the tail is dropped. The keys reach all 32 entries of a chain in the cycle they arrive, which is the first of the block's three broadcast nets.

At the end of a legal event the z0 chain's addresses and ``n`` are copied to the fill hand-off, and both chains clear.

Register file and enumerator
----------------------------

The fill reads the closed buffer at the hand-off addresses in z0 order, one record a cycle, and writes register file entry ``k`` with the ``k``-th record. It starts once the enumerator has finished the previous event. The register file has two read ports: port A gives the anchor, port B the partner.

The enumerator visits, in this order, every pair ``(i, j)`` with ``i < j < n`` and ``z0[j] - z0[i] <= Z0_WINDOW``, anchors ascending and partners ascending within an anchor. One probe is made a cycle:

- probe ``(i, j)`` in the window issues the pair and moves to ``(i, j + 1)``, or to the next anchor when ``j + 1 = n``,
- probe ``(i, j)`` outside the window issues nothing and moves to anchor ``i + 1`` with partner ``i + 2``.

Every anchor that ends outside the window loses at least one of its ``31 - i`` possible pairs, so an event needs at most 496 probes. The partner index grows by at most one a probe, so the enumerator can trail the fill by a single cycle.

Each issued pair becomes a 64-bit slot in the pair queue: the partner record (55:0), the partner index (60:56), a first-pair flag (61) on the first pair of each anchor, an end-of-event flag (62) and a valid bit (63). The anchor record goes into the lane's anchor FIFO with the first pair, and the lane takes it at the first-pair flag, so the anchor record is the second broadcast net. After the last pair the enumerator issues one end-of-event slot, with no pair, even for an event without pairs.

The pair queue holds two slots a word in one ``fakeram_256x128``, written on one cycle and read on the next. The slot leaves through an output register, one a cycle, and the lane latency counts from that register.

Intersection lane
-----------------

The lane crosses the anchor circle (``x1, y1, r1``) with the partner circle (``x2, y2, r2``) in the transverse plane and extrapolates both tracks to the crossing in z. It never stalls. Its latency is 38 cycles from the clock edge that loads a slot into the queue's output register to the edge that loads the vertex register, for every pair.

.. code-block:: text

   dx, dy = x2 - x1, y2 - y1                                   (s13)
   d2     = dx*dx + dy*dy                                      (u25)
   num    = d2 + r1*r1 - r2*r2                                 (s27)
   s      = the integer in 0..12 with m = max(d2, 1) * 4^s in [2^24, 2^26)
   y      = the largest integer in 0..1023 with y*y*m <= 2^44  (reciprocal root)
   ux     = sat_14((dx * y * 2^s) >>> 10)                      (dx / d, 4096 = 1)
   uy     = sat_14((dy * y * 2^s) >>> 10)
   a      = sat_14((num * y * 2^s) >>> 23)                     (num / 2d)
   h2     = max(r1*r1 - a*a, 0)
   h      = the largest integer with h*h <= h2                 (square root, u12)
   side   = y1*ux - x1*uy
   px     = x1*4096 + a*ux
   py     = y1*4096 + a*uy
   ox, oy = -h*uy, h*ux
   xv     = sat_13((px - ox + 2048) >>> 12)   if side > 0
            sat_13((px + ox + 2048) >>> 12)   otherwise
   yv     likewise with py and oy
   rv     = usat_13(max(|xv|, |yv|) + ((3 * min(|xv|, |yv|)) >> 3))
   z1     = sat_13(z0_1 + ((tanl_1 * rv) >>> 6))
   z2     = sat_13(z0_2 + ((tanl_2 * rv) >>> 6))
   zv     = (z1 + z2 + 1) >>> 1
   dz     = usat_12(|z1 - z2|)

Of the two crossings the lane takes the one nearer the beam line. ``side`` is the centre of the anchor circle projected on the chord normal, and its sign says which crossing that is. Circles that do not meet give ``h = 0``, the point of closest approach between them. ``xv``, ``yv`` and ``zv`` round half up. ``rv`` is a transverse distance estimate within 7% of the true radius. A pair with ``d2 = 0`` (equal centres) gives a vertex that the clusterer rejects.

Stage budget
~~~~~~~~~~~~

A 12-bit product takes two stages at the slow corner (partial products, then the final add), and the root units make one result bit a stage, two in the narrow first stages of the square root.

========  ====================================================
stages    work
========  ====================================================
1         ``dx``, ``dy``
2 to 3    ``dx*dx``, ``dy*dy``, ``r1*r1``, ``r2*r2``
4         ``d2``, ``num``
5         normalization (``s``, ``m``)
6 to 15   reciprocal root, 10 bits
16 to 18  ``ux``, ``uy``, ``a`` (product, then shift by ``s``)
19 to 20  ``a*a``, ``px``, ``py``, ``side``
21        ``h2``
22 to 30  square root, 12 bits in 9 stages
31 to 32  ``ox``, ``oy``
33        ``xv``, ``yv``
34        ``rv``
35 to 36  ``tanl * rv`` for both tracks
37        ``z1``, ``z2``
38        ``zv``, ``dz``, vertex register
========  ====================================================

The serial chain leaves no room for extra stages. A vertex also carries the end-of-event flag of its slot, delayed equally.

Clusterer
---------

A vertex is accepted when ``d2`` is not zero and ``dz <= VERTEX_DZ``. The clusterer holds 16 entries, each with ``x``, ``y``, ``z`` (s13), ``r`` (u13), ``count`` (u9) and ``dzsum`` (u15). An accepted vertex merges into the lowest open entry with

.. code-block:: text

   |xv - x| <= CLUSTER_XY  and  |yv - y| <= CLUSTER_XY  and  |zv - z| <= CLUSTER_Z

which adds one to ``count`` (saturating at 511) and ``dz`` to ``dzsum`` (saturating at 32,767). An entry keeps the position of its first vertex, so the loop has no divide. With no match the vertex opens the next free entry with ``count = 1`` and ``dzsum = dz``. With all 16 open it is dropped and the event's overflow flag is set. Separate x and y windows keep two vertices at the same radius on opposite sides of the beam line apart.

Vertices arrive back to back, so the compare against 16 entries and the update fit one cycle. At the end-of-event vertex the table, its count of open entries, the event's accepted-vertex count, its track count and its overflow flag move to the hand-off copy, and the table clears.

Selection
~~~~~~~~~

Selection orders the open entries by ``count`` descending, equal counts by table index, and takes the first six into slots 0 to 5 of the tree input register. A slot beyond the number of open entries is invalid and all its features are zero. Each slot has eight 16-bit signed features, the third broadcast net, read by all four tree banks:

=======  =====================
feature  value
=======  =====================
0        ``x`` (sign-extended)
1        ``y``
2        ``z``
3        ``r``
4        ``count``
5        ``dzsum``
6, 7     zero
=======  =====================

Boosted trees
-------------

Thirty-two depth-4 trees sit in four banks of eight, bank ``b`` holding trees ``8b`` to ``8b + 7`` in its own ``fakeram7_256x32``. Tree ``t`` of a bank uses words ``32t`` to ``32t + 30`` in heap order: internal nodes at 0 to 14, leaves at 15 to 30. Word ``32t + 31`` is unused.

=====  ==============  ===============
bits   internal node   leaf
=====  ==============  ===============
15:0   threshold, s16  leaf value, s16
18:16  feature index   ignored
31:19  ignored         ignored
=====  ==============  ===============

A walk of one tree for one slot:

.. code-block:: text

   k = 0
   repeat 4 times:
       w = bank[32t + k]
       k = 2k + 1 if feature[w[18:16]] <= w[15:0] else 2k + 2
   leaf = bank[32t + k][15:0]

Each bank walks its 8 trees for all 6 slots, invalid ones included, 5 reads a walk and one read a cycle, so 240 reads an event. The read, the feature select, the compare and the next address form a loop through each bank's SRAM in one cycle. The score of a slot is the sum of its 32 leaves, exact in 21 bits. The best slot is the valid slot with the highest score, the lower slot on a tie. The event is accepted when it has a valid slot and the best score is at least ``SCORE_THRESHOLD``.

Trigger word
------------

=====  ============  ======================================================
bits   field         value
=====  ============  ======================================================
20:0   ``score``     best score, s21 (0 with no cluster)
23:21  ``slot``      best slot (7 with no cluster)
28:24  ``clusters``  open cluster entries, 0 to 16
37:29  ``vertices``  accepted vertices, 0 to 496
43:38  ``tracks``    register file entries, 0 to 32
44     ``accept``    trigger decision
45     ``error``     contract breach or resynchronization, no result
46     ``overflow``  a vertex found no free cluster entry
47     --            zero
63:48  ``event``     count of accepted ``tlast`` beats since the core reset
=====  ============  ======================================================

An error word has bit 45 and the event number set and every other bit zero. The first word after a core reset has event number 0.

Event timing
------------

Contract
~~~~~~~~

The contract with the track finder is on event starts. An event's first beat comes at least 504 cycles after the previous event's first beat, counted between the edges that accept the two first beats, and its last beat (``tlast``) at most 127 cycles after its own first. One beat arrives a cycle at most, so a legal event has at most 128 beats and last beats are at least 377 cycles apart. An event with no track is one beat with ``valid`` clear and ``tlast`` set.

An event breaks the contract when its first beat comes fewer than 504 cycles after the previous event's first beat, or when any of its beats comes 128 or more cycles after its first. Such an event is accepted and discarded whole. Its trigger word leaves on time with the error flag, and the sticky breach bit is set. The 504-cycle count restarts at every first beat except that of a resynchronization event.

After a core reset the engine cannot know whether the track finder is in the middle of an event. The beats up to and including the first ``tlast`` after the reset form a resynchronization event, which is discarded and answered with an error word, like a breach. It never sets the breach bit, even with a beat 128 or more cycles after its first.

``tready``
~~~~~~~~~~

``s_axis_trk_tready`` is registered. While an event is open it is high. Between events it is high when the engine runs, a track buffer is free and fewer than three release timers are in use. It rises again within two cycles of a word leaving. A core reset acts at the third rising ``clk`` edge after ``rst_n`` falls, and until then the port works as before. For a pin that falls between edges K and K+1, ``tready`` can still be high after edges K to K+2, and beats taken at K+1 to K+3 are lost with their event. ``tready`` is then low while the reset is active, and after ``rst_n`` rises the first beat is taken at the sixth rising ``clk`` edge after the pin rises.

Legal traffic can leave three words pending between events for a short while (three last beats within 960 cycles), so ``tready`` may be low then. The next legal first beat comes at least 1,131 cycles after the oldest of those last beats, which is after its word has left. With legal traffic and the engine running, every beat is therefore accepted in the cycle it is offered, and the engine accepts an event every 504 cycles.

A stop (``CONTROL.run`` cleared) takes effect at the next event boundary, so an open event always completes.

Latency derivation
~~~~~~~~~~~~~~~~~~

The trigger word of every event leaves exactly ``TRIGGER_LATENCY = 960`` cycles after the edge that accepted its ``tlast`` beat. The worst case is a 32-track event with 496 pairs whose last beat comes 408 cycles after that of a 128-beat event with 496 pairs. Cycles are counted from the second event's last beat:

===============================================  ======  =======
step                                             cycles  done by
===============================================  ======  =======
ingress pipeline and last sort step              10      10
wait for the previous event's enumeration        93      103
buffer read latency                              2       105
fill and enumerate together (pipeline included)  499     604
pair queue and output register                   4       608
lane                                             38      646
clusterer, hand-off and top-six selection        10      656
trees, 240 reads a bank plus pipeline            246     902
score sum and word                               4       906
===============================================  ======  =======

A quiet event behind a busy one waits at the tree input register instead, and still finishes earlier. We fix the latency at 960, which leaves 54 cycles over the worst case and is within the 1,000-cycle budget. The trigger output keeps three release timers, because with legal traffic at most three events lie between their last beat and their word (960 / 377 is under 3). A result that is not ready at its release time is a design fault, checked by an assertion.

Each unit is busy at most 500 cycles an event, and events start at least 504 cycles apart, so no unit falls more than one event behind. An event that waited for the enumeration of a busy one can reach the clusterer one cycle after it, so two end-of-event vertices may arrive back to back, and the clusterer takes a vertex in the cycle after an end of event. At one lane that second vertex is always an end-of-event vertex, because the enumerator's wait and lead cycles and the queue's two-slot words keep a vertex with a pair at least two cycles behind. A vertex with a pair right behind an end of event needs two lanes. The next event with vertices closes at least 754 cycles after the busy one, which is over 250 cycles after the busy event's end-of-event vertex. By then the busy event's table has gone from the hand-off copy into the tree input register and the waiting table into the copy, so the clusterer is free when the lane delivers. An assertion checks that a vertex never meets a closed table.

Configuration
-------------

Configuration lives on ``axil_clk``. The core latches it at each event's first beat, and each unit keeps the fields it uses with the event it is working on, because up to three events are in flight in different units. A write therefore applies from the next event that starts after it. ``Z0_WINDOW`` travels with the fill hand-off, ``VERTEX_DZ`` and the cluster windows through a two-entry event FIFO from the enumerator to the clusterer, and ``SCORE_THRESHOLD`` through the hand-off copy to the trees.

Clocks and resets
-----------------

``axil_clk`` is ``clk`` divided by two at the correlator top, and its rising edges fall on every second ``clk`` edge at our ports. The two are timed together, with no synchronizer between them. A signal from ``clk`` to ``axil_clk`` is a level, or is held for two ``clk`` cycles.

Each reset asserts asynchronously and releases synchronously through ``dvf_reset_sync`` in its own domain: two stages of the kit's flop with a clear, then two plain flops. Every synchronous reset and every clock-gate enable is driven from the last plain flop, so that both edges of the internal reset are synchronous at these loads. ``rst_n`` is also synchronized into ``axil_clk`` for the AXI4-Lite port. ``scan_mode`` bypasses the synchronizers.

==============  =================================  ========================================================================================================================================================================================================================================================================================
reset           minimum length                     effect of this reset alone
==============  =================================  ========================================================================================================================================================================================================================================================================================
``rst_n``       8 ``clk`` cycles                   clears the core: events in flight are lost without a word, ``tready`` falls, counters and sticky bits clear, the next event is a resynchronization event. Configuration and tree memory are kept. The AXI4-Lite port accepts nothing while it is active.
``axil_rst_n``  4 ``axil_clk`` cycles (8 ``clk``)  returns configuration to its reset values, so ``run`` clears and the engine stops at the next event boundary. Events in flight finish with their latched configuration. The AXI4-Lite port accepts nothing while it is active, and a transfer in progress is dropped without a response.
==============  =================================  ========================================================================================================================================================================================================================================================================================

A reset acts at the third edge of its clock after its pin falls, and until then the ports work as before. The minimum lengths cover the two release edges of the synchronizer, the two plain stages and one cycle of the slower clock in each domain that sees the reset. Registers of the datapath that carry no state meaning have no reset.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Register groups with an enable (register file entries, sorter chains, cluster table, hand-off copy, tree input register, configuration latches) are clocked through ``dvf_clock_gate``, an ICG cell with its test enable on ``scan_en``. Its enable is the group's enable or the domain's reset, so a synchronous reset always sees a clock edge.

Every flop but the six kit flops of the three reset synchronizers is a scan flop, in up to eight chains, each on one clock, stitched by location after global placement.

Clock tree
~~~~~~~~~~

Every pin of the clock network has at most 60 ps of slew, at every corner and in both modes. This covers the inputs and outputs of its buffers, inverters, clock gates and any mux, and the clock pins of the registers and SRAMs. Sign-off holds the register clock pins to this figure at the typical corner, and we hold it through the whole tree at the slow corner, where slews are largest. Both SDCs set it with ``set_max_transition -clock_path`` on every clock, and the hand-off SDCs carry it to the chip top.

The flow builds the tree to tighter targets, because routing adds to the slew that each stage reads. The margins are the most that r13 read at SS on its final layout over the same net at the earlier stage, over all 2,500 nets of the tree. A main-tree net that drives eight BUFx24 gave the largest rise inside the tree, and a gated branch's register group the largest at the registers.

==============================  =====================  ==========  ===========  ===============  ==============
stage                           parasitics             rise seen   rise seen    target inside    target at the
                                                       inside the  at the       the tree (ps)    registers (ps)
                                                       tree (ps)   registers
                                                                   (ps)
==============================  =====================  ==========  ===========  ===============  ==============
tree, after its slew repair     placement estimates    11.9        9.6          46               50
global route, after repair      global routes          5.7         4.6          54 (listed)      55 (listed)
ECO                             extracted              --          --           58               58
==============================  =====================  ==========  ===========  ===============  ==============

Inside the tree the target leaves 2 ps more than the rise seen, because the margin rests on one layout.

Memories
--------

===================  ==========  =====  ====================================
macro                um          count  use
===================  ==========  =====  ====================================
``fakeram7_128x64``  16.72x21.6  2      track buffers, record and beat index
``fakeram_256x128``  16.72x84    1      pair queue, two slots a word
``fakeram7_256x32``  8.36x42     4      tree nodes and leaves, one bank each
===================  ==========  =====  ====================================

All are single-port and clocked by ``clk``. A read returns the old word, and a write replaces the whole word. The kit's behavioural models are stubs or OR each write into the old word, so the project has its own overwrite models (``macros/``). Their views are typical only, 218 ps clock to output and 50 ps setup and hold, so sign-off derates them by 10% and figures that rest on them are estimates.

Memory accesses
~~~~~~~~~~~~~~~

Each macro's chip enable is high only at the edges below and low at every other edge, idle cycles and resets included. The macro powers that the IR drop budget takes (1.6 mW for the pair queue, 0.9 mW for each other macro) assume this.

==================  ==============================================================  ====================================================================================
macro               enabled edges                                                   where the read word goes
==================  ==============================================================  ====================================================================================
track buffer 0, 1   a write for each survivor that ingress writes to the buffer;    the register file takes it at the next edge as entry ``k``
                    a read for each fill step ``k``, at hand-off address ``k``
pair queue          a write on a write edge (every second edge) when a slot is      the output register takes the low slot at the next edge and the high slot one later
                    staged or pushed; a read on each other edge while the queue
                    holds a word not yet read
tree banks 0 to 3   the walk, 240 reads on consecutive edges from word 0 (the       the walk takes every word at the next edge, as a node or a leaf;
                    root of tree 0); a tree memory access over AXI4-Lite, two       a register read takes the first word at the second edge and leaves the second unused
                    edges (one ``axil_clk`` cycle) at one address, read or write
==================  ==============================================================  ====================================================================================

It follows that a track buffer or pair queue word is read at most once after each write, so a second read of a word with no write between them is an enable outside these edges. A core reset ends a fill or a walk early, and what it leaves unread is never read. The walk and the tree memory accesses never meet, because an access is taken only while ``STATUS.drained`` is 1. The overwrite models (``macros/``) check these rules at their own pins, so every simulation that includes them judges them, from the RTL to the final netlist. Their checks start 16 ``clk`` edges after time zero, once a power-on reset of the minimum length has acted from any start state.

Size
----

``LANES`` is 1 or 2. A second lane brings its own pair queue, anchor FIFO and first-pair flag. Port B then returns partners ``j`` and ``j + 1`` in one read, and the clusterer merges two vertices a cycle in issue order, so the results do not depend on ``LANES``. The value is set from the first synthesis, nearest 50,000 cells. That synthesis gave 83,711 cells at one lane and 132,361 at two, so ``LANES`` is 1. The lane alone is about 33,000 cells, which puts the block well above the planned 47,000, and keeping the hierarchy in synthesis (for timing) raises it to about 100,000.

Floorplan
---------

The die is square and its side is fixed at RTL freeze from 54% utilization (cells, taps and macros over the core). A 24 x 24 um keep-out on M1 to M7 at the northeast corner holds the die's process and thermal monitor. Data flows west to east.

The side is derived from the synthesized netlist, with each flop counted at the area of its scan twin and 4% added for the buffers of placement repair. The taps took 0.4% of the core in a trial floorplan, and the core keeps a margin of 2.16 um on every side.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area with scan twins
     - 14,503 um²
   * - the same plus 4%
     - 15,083 um²
   * - macro area (seven SRAMs)
     - 3,531 um²
   * - core side, sqrt(area / (0.54 - 0.004))
     - 186.35 um
   * - die side, core plus margins, rounded up to 1.08 um
     - 191.16 um
   * - core side as built
     - 186.84 um
   * - die area
     - 36,542 um²

The outline is frozen at 191.16 x 191.16 um, and the floorplan check fails on any other die.

.. code-block:: text

   +------------------------------------------------------------+--------+
   | track  [TBUF0]  sorter     enumerator  [PQ0]               | keep-  |
   | pins   [TBUF1]  register    anchor     pins east           | out    |
   W ingress         file        FIFO        lane 0             +--------+
   |                                       (mul, rsqrt, sqrt)  [TM0][TM1] E trigger
   |                                         clusterer  walk   [TM2][TM3]   pins
   |            AXI4-Lite registers                     logic             |
   +------------- S: clk, axil_clk, resets, AXI4-Lite, scan ---------------+

- The track buffers sit next to ingress, pins facing the sorter.
- The pair queue stands upright between the enumerator and the lane, pins facing the lane. Wires cross it on M5 to M7.
- The tree memories stand as two columns of two south of the keep-out, pins facing the walk logic between the columns.
- The three broadcast nets are kept short by placing each consumer group tightly, and are cloned where placement shows the load. No flop drives more than 32 sinks in the routed design.

Power
-----

M1 and M2 rails, an M5 and M6 mesh, and an M8 and M9 mesh that carries the block's supply pins on M9. M7 carries signals only, apart from via stacks. Macro supply pins on M4 are joined by M5 straps. The static IR drop is at most 3% per rail, taking 1.6 mW for the 256x128 macro and 0.9 mW for each smaller one.
