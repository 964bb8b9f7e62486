Jackdaw-PRC design review
=========================

Before design work began, the plan was reviewed against the requirements alone by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Rows 1 to 15 are the faults found
that way, each with the case that fails on the plan as first written. Rows A to D are further cases
found by reading the corrected plan, rows E to K are the findings of release 1.0's records that
release 1.1's issue lists, and row L is a plain ``make signoff`` of release 1.1's flow that did not
end. Every fix of rows 1 to 15 and A to D is part of the specification and the interface document;
the fixes of rows E to L are in the flow and the README. A covering run marked "planned" has not been run yet. The model self-test is ``make model``, and
the bench runs are those of ``make bench``. Runs r01 to r06 are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 9 29 29 21 8

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - Serious
     - The block powers up, or takes a core reset while idle, with the root and unit gates closed.
       No gated flop sees an edge during the synchronous reset, so ``out_valid`` or ``out_abort``
       can come up 1 and the first page starts its units from random state.
     - Every clock gate is held open during the core reset, the reset pipeline runs on the
       free-running clock, and the reset's minimum length (40 ``clk`` cycles) includes the pipeline
       and the gate latency.
     - Four-state Icarus run, ``+test=core_reset``, ``+test=both_resets``
     - Bench and four-state run pass
   * - 2
     - Serious
     - The first page after a reset, or after a core reset in mid-classify, meets a count table
       with old or random entries. A stale value with a large count enters the dictionary, and a
       class weight goes negative.
     - After the core reset the builder writes all 128 indices invalid before the first page is
       classified. A page aborted after its classification began still runs its scan.
     - ``+test=core_reset`` (mid-classify), ``+test=aborts`` (abort during classify), each followed
       by pages checked against the model. Model self-test: the table is clear after every page.
     - Model and bench pass
   * - 3
     - Serious
     - A notice arrives in the cycle of page P's first beat, or while that beat waits in the skid
       buffer. It is compared only with the halves, which do not hold P yet, so P is sent over
       newer host data.
     - Notices are also compared with the page-in register and the skid buffer, and the match marks
       the page when it reaches its half.
     - ``+test=aborts`` (notice one cycle before, in and after the first beat, and while beat 0
       waits for a free half), ``+test=malformed`` (notice while a first beat waits for the half
       of a malformed page)
     - Bench passes
   * - 4
     - Serious
     - A notice for P arrives while P's last beat is accepted. It reaches the packer after
       ``out_last``, so it is lost, or it cancels the next page whose header has started.
     - The page whose stream just closed stays in the compare list, the next header waits, and an
       abort in that gap cancels the page just ended. Aborts carry the page's tag and are dropped
       if the page has moved on.
     - ``+test=aborts`` (every cycle around an accepted ``out_last``, with the next page ready),
       ``+test=backpressure``
     - Bench passes
   * - 5
     - Serious
     - After the last page of a burst the root gate closes with a counter snapshot still in flight,
       so the APB side never sees the final counts and a polling driver waits for ever.
     - The root gate stays open until the APB side has taken the latest values.
     - ``+test=apb`` (every counter read after the block goes idle)
     - Bench passes
   * - 6
     - Serious
     - An early or late ``in_last``, or a core reset alone in mid-page while the upstream goes on,
       leaves beat counting off by the remainder and splits every later page. A core reset
       mid-emit cuts the output stream without ``out_last`` or ``out_abort``.
     - Pages are framed by ``in_last``, malformed pages are dropped and counted, and ``out_abort``
       is held high during the core reset.
     - ``+test=malformed``, ``+test=core_reset`` (mid-ingest and mid-emit, then clean pages)
     - Bench passes
   * - 7
     - Moderate
     - Under back-pressure the packer learns of a low ``out_ready`` a cycle late while three more
       groups are in the read, channel and lane registers. 431 + 3 x 176 bits do not fit in 512,
       or the stall needs a one-cycle path across the die.
     - The encoder issues reads against credits from a buffer of lane results ahead of the
       accumulator (eight entries, to cover the credit round trip of the pipelined lanes).
     - ``+test=backpressure`` on incompressible pages, placed timing without a stall path across
       the block
     - Bench passes. No stall path in placed timing (r03), after the tree and global routing
       (r05, setup +1.0 ps), or in sign-off's setup on r07's final database (+11.0 ps worst) and on
       r09's (+8.0 ps worst at SS) and r10's (+7.5 ps worst at SS, whole sign-off in both modes), and
       on r13's (+30.1 ps worst at SS) and the narrow revision's n07 (+9.9 ps worst at SS). The
       release run rel1 gives +22.7 ps worst at SS on the base and +4.0 ps on the revision.
   * - 8
     - Moderate
     - An all-zero page fills no slot, yet every slot gets a code, and an empty slot holding 0
       matches every zero word at 5 or 6 bits instead of the zero class's 1 bit.
     - Slots have valid bits. Empty slots get length 0, stay out of the Huffman build and never
       match. Only classes get the minimum weight of one.
     - ``+test=patterns`` (all-zero page, fewer than D repeated values). Model self-test: the
       all-zero page costs 1,024 bits at every D.
     - Model and bench pass
   * - 9
     - Moderate
     - With pages back to back, page N+1's classification resets the class counters while the
       builder still forms page N's weights, so a weight wraps in 11 bits.
     - The summed class counts are copied into the builder when classification ends.
     - ``+test=workload``, every stream compared bit for bit with the model
     - Bench passes
   * - 10
     - Minor
     - The header is 7, 8 or 9 beats and the code build grows with D+8, so the claim that no
       cycle count depends on D fails at D = 16 and 32.
     - Header beats and build cycles are given as functions of D, and the period is derived at
       D = 32 (about 880 cycles worst).
     - ``+test=workload`` at D = 16, 24 and 32. Model self-test: header beats at every D.
     - Model passes, bench at D = 16 passes, at 24 and 32 planned
   * - 11
     - Moderate
     - Port budgets count from the mean clock arrival, but port registers on the free-running
       island or behind unit gates arrive 150 to 300 ps away from the mean, past the 30 ps allowed.
     - Every port register sits on the root-gated clock or on a branch balanced to it, within
       30 ps of the mean at every corner.
     - Clock-tree run (port-register arrivals against the mean at SS and FF)
     - Met on the base outline. A balance step after the tree moves the late and early groups at the
       roots of their branches and then single registers, giving a moved register a buffer of its own
       and never a bare trunk net, and the ECO stage balances the port registers again on the
       extraction of the routed database. On r13's final database sign-off finds every port register
       of ``clk`` within 24.9 ps (SS), 21.9 ps (TT) and 22.7 ps (FF) of the mean, and no register clock
       pin over 60 ps of slew at TT (37.0 ps worst); r10's had given 25.7, 21.2 and 26.0 ps. On r09's final database one register had been
       30.7 ps early at SS with 62.9 ps of clock slew, hung bare on a trunk net. On the narrow
       revision's final database (n07) sign-off finds the port registers of ``clk`` within 28.8 ps
       (SS), 29.5 ps (TT) and 31.7 ps (FF) of the mean, so FF is 1.7 ps outside this row's 30 ps
       (inside sign-off's 55.6 ps bar), and no register clock pin over 60 ps at TT (53.2 ps worst).
       n06 had six register clock pins over 60 ps (75.1 ps worst) on three count-bank leaves where
       an SRAM's two 25 fF clock pins shared the leaf; n07's ECO gave those SRAM pins a leaf buffer of
       their own. The ECO's balance found no move for n07's late port registers in its second round.
       The release run rel1 gives 24.7 / 23.3 / 24.0 ps at SS / TT / FF on the base (clock-pin slew
       38.7 ps worst) and 28.7 / 29.2 / 31.2 ps on the revision (53.3 ps), so the revision's FF
       figure is 1.2 ps outside this row's 30 ps. Its balance step found no leaf move for the 44
       late port registers.
   * - 12
     - Serious
     - The 12 macros leak 1.55 mW by the kit's placeholder Liberty, which alone exceeds 15% of a
       full load of about 10 mW if it counts as idle power. SLVT flops would also use up the
       budget.
     - The ratio compares standard-cell power in both terms, and macro power is reported beside it
       as an estimate. SLVT is kept out of flops, clock gates and clock buffers, and leakage is
       budgeted.
     - Idle-ratio script on both outlines, from ``+test=workload`` and ``+test=idle``
     - Base: 6.90% on r13's final database with its SPEF (1.217 of 17.635 mW at SS), with
       macros at 1.60 mW idle and 33.3 mW under load reported beside it (estimates); r10 gave 6.91%,
       r09 6.63% and r07 6.82%. SLVT is 1.16% of r13's final cells (1.13% of r10's). On r10 two clock buffers are SLVT since r10: the
       ECO's last round swapped the leaf buffers of the count-bank SRAMs' read clock
       (``clkbuf_leaf_56`` and ``clkbuf_leaf_65_clk_classify``, BUFx24) to SLVT for clock slew, so
       the plan's "no SLVT in clock buffers" no longer holds for those two; their leakage is inside
       the idle figure. Narrow revision: 7.08% on n07's final database with its SPEF (1.262 of 17.826
       mW at SS), macros 1.60 and 33.3 mW beside it (estimates), SLVT 1.02% of its final cells (749
       of 73,407); its ECO made no SLVT swap of a clock driver in its last round (no clock pin was
       over), and its new SRAM clock buffers are LVT (BUFx16f, as the tree's). n06 gave 7.09%.
       The release run rel1 gives 6.91% on the base (1.218 of 17.637 mW, SLVT 1.16% of 73,366 cells)
       and 7.09% on the revision (1.264 of 17.822 mW, SLVT 1.02% of 73,452 cells), with macros at
       1.602 and 33.322 mW beside both (estimates).
   * - 13
     - Moderate
     - Four SRAMs of 21.6 um with 10 um between them need 116.4 um, more than the 110 um core
       height.
     - The SRAMs of a column abut or stand a few rows apart (86.4 um), and the 10 um rule applies
       only to channels that face pins.
     - Floorplan check script
     - Floorplan check passes in CI (r03 to r05), picture in the r05 record
   * - 14
     - Moderate
     - Over the M1 to M4 blockage only M6 runs west to east, so the page-in bus (287 pins) and the
       read data cross the columns on the one layer that the plan also gave to power straps.
     - M6 is the crossing layer, its straps are sparse over the columns, and the page-in port
       registers sit in the channel about 20 um in.
     - Global-route congestion map over the page buffer
     - No global-route overflow (r03 to r05). The r05 track-usage map shows M6 over the
       page-buffer columns at 18.3% on average and 43.3% at the 95th percentile.
   * - 15
     - Moderate
     - With a register between the count bank's read and the compare, a value seen in cycles 1
       and 4 of a lane (A, X, Y, A with X and Y at other indices) reads on the edge of A's write,
       and neither forwarding source holds A's update.
     - The bank's read data feeds the compare directly, so the update register and the last write
       cover every distance.
     - ``+test=patterns`` (distances 1 to 4, takeovers). Model self-test: the cycle model of the
       bank matches the update rule, and fails at distance 3 with the extra register.
     - Model and bench pass
   * - A
     - Serious
     - A notice for a page that is still waiting at page-in (``in_ready`` low for a full buffer, a
       wake or a core reset) matches nothing in the block and is lost, so the page is sent over
       newer data.
     - Notices are compared with the offered page (``in_page`` while ``in_valid`` is high) from
       its first cycle. The mark is held through the wake and the core reset, and the page is
       dropped when it is accepted.
     - ``+test=aborts`` (notice while waiting, through a wake and a core reset)
     - Bench passes
   * - B
     - Serious
     - An abort that matches a page just after its ``out_last`` reaches the pins after the
       receiver has already committed the page.
     - After ``out_last`` (cycle c) the block keeps an 8-cycle gap and the receiver commits at
       c+8. Notices up to c+5 abort the page, and the abort latency is exactly 3 cycles, so
       ``out_abort`` falls inside the gap.
     - ``+test=aborts`` (notices at c-2 to c+7)
     - Bench passes
   * - C
     - Serious
     - A registered ``out_ready`` cannot implement valid/ready. The block sees a low ready one cycle
       late and either drops a beat or presents it twice.
     - ``out_ready`` enables the page-out register and its skid mux directly. Its fan-out is
       budgeted in the about 600 ps left after the 450 ps input delay.
     - ``+test=backpressure``, clock-tree run (``out_ready`` paths)
     - Bench passes. ``out_ready`` paths meet at placement (r03) and on the final databases of r07,
       r09, r10 and r13 and the narrow revision's n07, where sign-off's setup passes at SS on every
       path (+11.0, +8.0, +7.5, +30.1 and +9.9 ps worst), and on both final databases of the release
       run rel1 (+22.7 ps on the base, +4.0 ps on the revision).
   * - D
     - Moderate
     - After an APB reset while the block is idle, the root gate is closed and no snapshot is sent,
       so every counter reads zero until the next page.
     - When the core sees an APB reset it opens the root gate and sends a fresh snapshot.
     - ``+test=apb`` (APB reset in idle), ``+test=apb_reset``
     - Bench passes

   * - E
     - Moderate
     - Release 1.0's ECO swapped about 19,000 cells from LVT to RVT on the routed database, and each
       incremental detailed route after it stopped with DRT-1231 on scan pins, so every ECO round
       routed every net again (70 to 100 minutes, two or three rounds a revision).
     - The tree stage sets the flavours before routing (RVT, but where a path is within 20 ps), and
       the ECO's swap takes only masters that the block holds. The ECO routes only the changed nets
       and names its fallback to a full re-route.
     - r14 and n08 (run records): the ECO's swap changed 394 and 156 cells. Both incremental
       routes stopped again with DRT-1231 in their third pass, on SI and SE pins of unchanged
       flops; the likely cause read in the router's source (run record r14 and n08). The ECO now
       routes every round in full, and tries the incremental route only with ECO_INCREMENTAL=1.
     - Flavours met; the incremental ECO route open
   * - F
     - Moderate
     - The tree stage's hold repair put a 107 ps hold buffer on a setup-critical path (rel1: global
       routing -32.2 ps, route stage -27.1 ps), and only the ECO took it out.
     - Hold buffers keep 40 ps of setup at the tree stage and 10 ps at global routing.
     - r14 and n08: global routing +1.1 and +0.8 ps, route stage +1.5 and +0.8 ps on their own
       parasitics.
     - Met in r14 and n08
   * - G
     - Moderate
     - The revision's port registers of ``clk`` ended 31.2 ps from the mean at FF (specification:
       30 ps), all on its free-running island, whose delay chain the tree stage could not trim by a
       whole BUFx12.
     - The tree stage trims the chain one buffer at a time (faster master or removal) and bounds the
       lift by the worst before it.
     - n08: tree stage +20.9 / +22.5 ps at SS / FF, ECO round-0 extraction 21.0 ps at every corner
       (rel1: 46.5 ps). Release 1.1's sign-off (runs rel2 and rel2b): 20.7 / 16.4 / 20.3 ps at
       SS / TT / FF.
     - Met in release 1.1
   * - H
     - Moderate
     - The flow's result depends on the machine: a rebuild of release 1.0 on an Intel Xeon with
       AVX-512 gave another tree stage than rel1's, and no run record named its machine.
     - Every stage log names its machine (``scripts/machine.sh``), and the README says that figures
       repeat exactly only on a machine like the one that made them.
     - rel1b (run records): on an AMD EPYC the flow of 2eff44b repeats rel1's databases byte for
       byte to global routing; libm's variants, OpenMP's thread count and OpenROAD's own code were
       ruled out as causes on this machine. Where the Xeon's run first differs is not found.
     - Recorded; cause not found
   * - I
     - Minor
     - ``make signoff`` needed 10 to 11 hours, more than a session, so release 1.0 was built across
       three sessions and never in one run.
     - Each stage's wall time is written (``reports/stage_times.txt``, ``build/signoff_times.txt``);
       the router takes 14 threads; each revision is signed off as soon as it is built.
     - Run rel2: one ``make signoff`` built and signed off both revisions in 5.2 hours in one
       session. Release 1.1 also needed run rel2b, which resumed both ECOs at round 1 with a mended
       flow, by hand (about 2 hours). Run rel3: a plain ``make signoff`` of release 1.1's flow
       stopped in the base's ECO after 3.3 hours (row L). Run rel4: ``make signoff``
       of the current flow, from rel3's cached stages up to the route, signed both revisions off and
       ended with status 0 in 5.4 hours.
     - Open: no ``make signoff`` of the current flow from an empty cache has ended
   * - J
     - Minor
     - The DRC deck judged 265 of 294 windows of the base's final GDS and 242 of 280 of the
       revision's; the rest lie over the SRAM columns.
     - DRC-only draws (``make drc-seed``) on the run of record's GDS until every window is judged or
       the windows never drawn are listed.
     - Release 1.1 (run record rel2b): the sign-off run and twelve draws judged 243 of the base's 294
       windows and 229 of the revision's 280, with no marker; ``make drc-windows`` lists the rest,
       mostly over the page buffer's SRAM columns and the west edge.
     - Open: 51 windows of each revision not judged
   * - K
     - Minor
     - The README named the release only by its tag, which a clone without tags cannot find, and its
       2.7 MB picture showed the M8 and M9 straps over the cells.
     - Releases are named by commit hash (and tag); the picture is the placement map (macros and
       cells by flavour, no grid), under 400 KB, checked by its generator.
     - README
     - Met
   * - L
     - Moderate
     - A plain ``make signoff`` at 53bea3d (release 1.1's flow) exits with 2 and signs neither
       revision off: the base's ECO stops when round 0's full re-route ends its twenty passes with two
       router markers (M2 spacing between the clock leaf wires of ``u_packer.out_data[17]`` and
       ``[18]`` and the VSS rail), so the base is not built and the revision, built, is not signed
       off.
     - Both markers lie on register clock nets behind the tree's own balance buffers, which take the
       trunk's double-spacing rule from the net above their leaf. The ECO's detailed route takes that
       rule off every clock net with a load other than a buffer, and runs up to the router's default
       of 64 passes. Markers left after the last pass still stop the ECO. A route around the markers
       with every other wire kept stopped with DRT-1231 (row E), so it is not part of the flow.
     - Runs rel3 and rel4 (run records): 64 passes with the rule left on ended with the same two
       markers; with the rule off the base's round-0 re-route ended with 0 markers after 8 passes.
       Run rel4 at 9a819f5, from rel3's cached stages up to the route: both ECOs ended with 0
       markers, both revisions SIGNOFF PASS, and ``make signoff`` ended with status 0.
     - Met from cached stages; no run from an empty cache yet

The review also checked these points and found that they hold: the throughput budget (776 to 826
cycles at the worst scan), the 16-bit line offsets (at most 45,056 bits), the 11-bit counts (at most
1,024), the code lengths before the limit (at most 14, in a 4-bit field), the macro area
(4,013 um2) and the pin count of each edge.
