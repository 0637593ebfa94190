Chocorua-DVF design review
==========================

The plan was read against the requirements by working concrete cases through it. A second reading added six cases (S1 to S6), the mutants check later showed a seventh (S7), and the clock report an eighth (S8). Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Holding ``tlast`` until 504 cycles after the previous one delays a one-beat event behind a 128-beat one by 631 cycles, and its word misses 1,000 cycles
     - Contract on event starts, registered ``tready``, keys sorted on arrival, fill in z0 order with the enumeration trailing it, three release timers, breaches discarded whole
     - ``worstcase``, ``workload``, ``breach``: latency equal to 960 for every word
   * - R2
     - high
     - 496 pairs then a one-track event: the quiet event's table overwrites the busy event's only hand-off copy
     - Every stage passes an event on only when the next is free; an assertion that no vertex meets a closed table
     - ``worstcase`` (496 then 0, 30, 300 pairs); the clusterer assertion in every run
   * - R3
     - high
     - 32 held with radii 10 and 20 smallest: after 25 evicts 10, a track of 22 evicts the wrong entry
     - Second insertion chain ordered by radius, whose tail is the victim, removed from the z0 chain by address
     - ``sorter`` (the failing order, scaled to radii the cuts allow, and random orders)
   * - R4
     - high
     - Clock gates shut in reset keep six stale clusters and two stale anchors after ``rst_n``
     - Clock-gate enable is the group's enable or the domain's reset
     - ``reset_core``, ``reset_both``; the Icarus four-state run
   * - R5
     - medium
     - A Z0_WINDOW write during event N+1's arrival is used by event N's enumeration
     - Configuration latched at each first beat travels with the event
     - ``config``
   * - R6
     - medium
     - With two lanes, lane 1 has no anchor and two vertices a cycle reach a one-a-cycle clusterer
     - Per-lane anchor FIFO and flag, port B returns j and j + 1, the clusterer merges two a cycle
     - first synthesis at ``LANES`` = 1 and 2 (r00); the chosen value passes every run
   * - R7
     - medium
     - The kit's SRAM models OR writes into the old word, so a wrapped queue returns a wrong partner
     - The project's own overwrite models behind each wrapper, named to sign-off
     - ``wrap_reload`` (queue wrap past 512 slots, a second tree load)
   * - R8
     - medium
     - Two slots a word give two latencies, and a 12-bit product in one stage is over the cycle
     - Lane latency counted from the queue's output register, 38 stages, two stages a product
     - ``workload`` reads ``LANE_LATENCY`` (38 for every pair); sign-off timing at SS on r11 (+1.4 ps)
   * - R9
     - low
     - A tree write during ``rst_n`` completes and gets SLVERR
     - The register port takes nothing while either reset is active. A response taken before ``rst_n`` alone stays valid through it until its handshake
     - ``axil``, ``reset_core``, ``reset_axil``; ``response_through_core_reset`` in ``axil`` holds a write and a read response with ready low through ``rst_n`` alone and checks valid and payload at every ``axil_clk`` edge until the one handshake
   * - R10
     - low
     - The reset synchronizers cannot both clear asynchronously and be scan flops
     - Kit flop with a clear, left out of the chains and listed
     - scan shift simulation through every chain (``make check-scan-shift``, r11)
   * - R11
     - low
     - In ``shift`` the trigger and ``tready`` ports have no output delay
     - The shift SDC constrains every port against the shift clock
     - ``signoff run --early`` in both modes (CI, on the placed database)
   * - R12
     - low
     - A ``tlast`` to ``tready`` path leaves 40 ps of wire
     - Removed with R1, ``tready`` is registered
     - constraint check: no input-to-output path in ``func``
   * - S1
     - high
     - ``rst_n`` falling just before a ``clk`` edge reaches some state flops and clock-gate enables and misses others
     - Two plain flops after each synchronizer drive every synchronous reset and gate enable; ``rst_n`` also synchronized into ``axil_clk``
     - ``reset_core``, ``reset_axil``, ``reset_both`` at each clock phase
   * - S2
     - high
     - Software stops the engine while an accepted event is still in its tree walk and rewrites a tree
     - Tree access only while drained: ``run`` clear, no event open, every word sent; SLVERR otherwise
     - ``axil`` (access while not drained gets SLVERR and changes nothing; ``tree_access_at_tlast`` takes a tree write or a ``STATUS`` read at each ``clk`` edge from one before to six after the ``tlast`` of an event stopped by ``CONTROL`` or by ``axil_rst_n``, with no older word pending, and checks SLVERR, the memory, ``drained`` = 0 until the word leaves, and the word)
   * - S3
     - medium
     - Vertices at (+10, 0) and (-10, 0) with equal z share r and merge
     - Separate x, y and z windows
     - ``clusters``
   * - S4
     - medium
     - A, then B at 377, C at 477 and D at 577 leave four words pending on three timers
     - Between events ``tready`` stays low while three words are pending
     - ``breach``
   * - S5
     - medium
     - After ``rst_n`` in mid-event the rest of the event is scored as a complete event
     - The first event after a core reset is a resynchronization event with an error word
     - ``reset_core``
   * - S6
     - low
     - A 129-beat event meets both the breach rule and the drop-past-128 rule, which disagree
     - One rule: the event is discarded whole, its error word timed from the ``tlast`` handshake
     - ``breach``
   * - S7
     - low
     - The pair queue's chip enable, or a track buffer's, held high while the macro is idle reads it on every idle edge and draws read power that the IR drop budget does not take. No output changes, so no bench run saw it
     - The specification's Memory accesses gives each SRAM's enabled edges; the overwrite models fail any other enabled edge at their own pins, so the RTL, each mutant and both netlists are judged alike
     - every bench run on the RTL and on both netlists (sign-off's bench and gatesim); ``make bench-enables-demo``; r12's mutants figure
   * - S8
     - medium
     - An inner buffer of the clock tree, at the end of a gated branch about 95 um long, reads 87 ps of slew at SS, and no SDC sets a clock-path limit, so neither the flow, sign-off nor the chip top sees it. Every register clock pin stays under 60 ps, so the register rule alone passes it
     - The specification's Clock tree sets 60 ps at every pin of the clock network at every corner and in both modes, both SDCs and the hand-off SDCs carry it as ``set_max_transition -clock_path``, and the tree stage repairs every tree pin to it, with repeaters on long branches. It aims at 46 ps inside the tree and 50 ps at the registers, the margins that r13 showed, and splits a main-tree BUFx24 that is still slow. The ECO does the same on the extracted layout and upsizes the driver in front of each split
     - ``check-clock-report`` in ``func`` and ``shift`` at SS, TT and FF, with its demonstration on a weak inner buffer; ``make handoff-check``; r13 missed it at SS (61.4 ps at two inner pins); r15 met it in both modes at every corner (52.4 ps at SS). r16 met it in both modes at every corner (51.1 ps at SS). r17 missed it at one clock gate (65.6 ps at SS) after its ECO split the buffer behind the gate, and the ECO now upsizes a split buffer's parent driver. r17e, signed off, met it in both modes at every corner (54.0 ps at SS, 51.5 ps at TT and FF)
