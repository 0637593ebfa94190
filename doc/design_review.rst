Chocorua-DVF design review
==========================

The plan was read against the requirements by reviewers who had no part in it and who worked concrete cases through it. A second reading of the plan later added six cases (S1 to S6). Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

==== ======== ===================================================== ================================================== ==========================================
id   severity failing case                                          fix                                                covered by
==== ======== ===================================================== ================================================== ==========================================
R1   high     Holding ``tlast`` until 504 cycles after the previous one   Contract on event starts, registered ``tready``,  ``worstcase``, ``workload``, ``breach``:
              delays a one-beat event behind a 128-beat one by 631      keys sorted on arrival, fill in z0 order with the  latency equal to 960 for every word
              cycles, and its word misses 1,000 cycles                  enumeration trailing it, three release timers,
                                                                        breaches discarded whole
R2   high     496 pairs then a one-track event: the quiet event's   Every stage passes an event on only when the next  ``worstcase`` (496 then 0, 30, 300 pairs);
              table overwrites the busy event's only hand-off copy  is free; an assertion that no vertex meets a       the clusterer assertion in every run
                                                                    closed table
R3   high     32 held with radii 10 and 20 smallest: after 25       Second insertion chain ordered by radius, whose    ``sorter`` (the failing order, scaled to
              evicts 10, a track of 22 evicts the wrong entry       tail is the victim, removed from the z0 chain by   radii the cuts allow, and random orders)
                                                                    address
R4   high     Clock gates shut in reset keep six stale clusters and Clock-gate enable is the group's enable or the     ``reset_core``, ``reset_both``; the Icarus
              two stale anchors after ``rst_n``                     domain's reset                                     four-state run
R5   medium   A Z0_WINDOW write during event N+1's arrival is used  Configuration latched at each first beat travels   ``config``
              by event N's enumeration                              with the event
R6   medium   With two lanes, lane 1 has no anchor and two vertices Per-lane anchor FIFO and flag, port B returns j    first synthesis at ``LANES`` = 1 and 2;
              a cycle reach a one-a-cycle clusterer                 and j + 1, the clusterer merges two a cycle        the chosen value passes every run
R7   medium   The kit's SRAM models OR writes into the old word,    The project's own overwrite models behind each     ``wrap_reload`` (queue wrap past 512
              so a wrapped queue returns a wrong partner            wrapper, named to sign-off                         slots, a second tree load)
R8   medium   Two slots a word give two latencies, and a 12-bit     Lane latency counted from the queue's output       ``workload`` reads ``LANE_LATENCY`` (38
              product in one stage is over the cycle                register, 38 stages, two stages a product          for every pair); placed timing at SS
R9   low      A tree write during ``rst_n`` completes and gets      The register port takes nothing while either       ``axil``, ``reset_core``, ``reset_axil``
              SLVERR                                                reset is active
R10  low      The reset synchronizers cannot both clear             Kit flop with a clear, left out of the chains and  scan shift simulation through every chain
              asynchronously and be scan flops                      listed
R11  low      In ``shift`` the trigger and ``tready`` ports have no The shift SDC constrains every port against the    ``signoff run --early`` in both modes
              output delay                                          shift clock
R12  low      A ``tlast`` to ``tready`` path leaves 40 ps of wire   Removed with R1, ``tready`` is registered          constraint check: no input-to-output path
                                                                                                                       in ``func``
S1   high     ``rst_n`` falling just before a ``clk`` edge reaches  Two plain flops after each synchronizer drive      ``reset_core``, ``reset_axil``,
              some state flops and clock-gate enables and misses    every synchronous reset and gate enable; ``rst_n`` ``reset_both`` at each clock phase
              others                                                also synchronized into ``axil_clk``
S2   high     Software stops the engine while an accepted event is  Tree access only while drained: ``run`` clear, no  ``axil`` (access while not drained gets
              still in its tree walk and rewrites a tree            event open, every word sent; SLVERR otherwise      SLVERR and changes nothing)
S3   medium   Vertices at (+10, 0) and (-10, 0) with equal z share  Separate x, y and z windows                        ``clusters``
              r and merge
S4   medium   A, then B at 377, C at 477 and D at 577 leave four    Between events ``tready`` stays low while three    ``breach``
              words pending on three timers                         words are pending
S5   medium   After ``rst_n`` in mid-event the rest of the event is The first event after a core reset is a            ``reset_core``
              scored as a complete event                            resynchronization event with an error word
S6   low      A 129-beat event meets both the breach rule and the   One rule: the event is discarded whole, its error  ``breach``
              drop-past-128 rule, which disagree                    word timed from the ``tlast`` handshake
==== ======== ===================================================== ================================================== ==========================================
