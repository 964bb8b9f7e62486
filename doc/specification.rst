Jackdaw-PRC specification
=========================

Jackdaw-PRC recompresses 4 KiB memory pages in the CXL memory-expander controller. When host writes
push a compressed page past its slot, the read path's decompressor streams the raw page into the
block from the west. The block counts the page's 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code over the values with the highest estimated counts and the eight
classes, and streams the encoded page out to the write-path compressor on the east. A host write to
a page in flight aborts that page. The controller carries two instances, one per DDR5 channel pair.

The block is one level named ``jackdaw_prc``, built flat in ASAP7 at 900 MHz with about 50,000 cells
and 12 SRAM macros. The narrow revision ``jackdaw_prc_narrow`` is the same frozen netlist in a
narrower outline. Everything seen at the ports and registers is specified in the interface
document, and the integration notes cover what you need to place the block in the controller.

Function
--------

A page arrives as 128 beats of 256 bits with its page number. The ingest unit writes it into the
free half of a ping-pong page buffer. Four classifier lanes then read the half at four words a
cycle, put each word into one of eight classes and count its value in a 512-entry table of values
and counts. The code builder scans the table and keeps the ``DICT_SIZE`` (D) values with the
highest counts in it, an estimate of the page's most frequent values. It builds a canonical Huffman
code of at most 12 bits over those values and the eight classes. Four encoder lanes replace each
word by a code and a payload, and the packer sends a header followed by the 64 encoded lines on a
256-bit valid/ready stream.

D is planned at 24 and accepted from 16 to 32. It sets the sorted list, the code banks and the
encoder comparators, so it moves the area most. The throughput requirement holds across the whole
range.

Pipeline
--------

A page goes through four steps. Two pages can be in the block at once, one in each half of the page
buffer, and each half has its own code bank, so page N+1 can be classified and built while page N
is encoded.

.. list-table::
   :header-rows: 1
   :widths: 12 28 40 20

   * - Step
     - Unit (module)
     - Work
     - Cycles per page
   * - Ingest
     - ``prc_ingest``
     - Accepts 128 beats and writes them into the free half, one address a beat
     - 128 at full input rate
   * - Classify
     - ``prc_classify``, ``prc_classify_lane`` x4, ``prc_count_bank`` x4
     - Reads the half at four words a cycle, classifies every word and updates its count
     - 256 plus about 6 to drain
   * - Build
     - ``prc_code_builder``
     - Scans and clears the count table, keeps the top D values, builds the length-limited
       canonical code into the half's code bank
     - 128 to 512 for the scan, about 5(D+8) for the code
   * - Encode
     - ``prc_encode``, ``prc_encode_lane`` x4, ``prc_packer``
     - A size pass computes the 64 line offsets, then the header is sent and the emit pass
       encodes and packs the lines
     - 256 + H + 256 + fill, with H = 7, 8 or 9 header beats

The classifier, the builder and the encoder each serve one page at a time, in page order.
``prc_sequencer`` owns the page order, the ownership of the halves and code banks, and the clock
gate enables. A half is released when the emit pass has read its last word. In steady state the
period is set by how long a page holds its half, about (128 + 264 + 650 + 530) / 2 cycles. This gives
620 to 810 cycles a page at D = 24, and about 880 at D = 32 with the worst scan, against the
requirement of 1,000 cycles (about 3.7 GB/s). The scan takes 128 to 512 cycles, depending on how
many candidates share an index, and the worst case has four at each of the 128 indices.

Words are little-endian 32-bit words of the beat, so word k of a beat is bits 32k+31 to 32k. Beat b
holds words 8b to 8b+7, and a 64-byte line is two beats.

Units
-----

Ingest
~~~~~~

The ingest unit registers the page-in port at the west edge, keeps a skid buffer behind the
registered ``in_ready`` and takes the page number from the first beat. Pages are framed by
``in_last``. A page whose ``in_last`` comes before beat 127, or that reaches beat 127 without it, is
malformed. Its beats are accepted up to ``in_last`` and dropped, its half is freed, and the
MALFORMED counter records it. ``in_ready`` is low while no half is free, while the core is in reset
and while ``CTRL.enable`` is 0 between pages.

The ingest unit also registers every write notice at the north edge and compares its page number in
the next cycle with every page in flight. These are the page offered at page-in (``in_page`` while
``in_valid`` is high and before its first beat is accepted), the page in the page-in register and
the skid buffer, the page in each half, the page whose output stream is open, and the page whose
stream closed within the abort window. A match marks the page aborted. Each page carries a tag (its
half and a 3-bit sequence number), and the abort request carries the tag, so the packer drops a
request whose page has moved on. The request reaches the packer in the cycle after the compare, so
``out_abort`` reaches the pins three cycles after the notice. The mark on an offered page is held on
the free-running clock through a wake and through a core reset, and is cleared only when the page
is accepted (the page is then dropped) or when ``in_valid`` is low.

Classifier lanes
~~~~~~~~~~~~~~~~

Lane k takes word 4c+k of read cycle c, so it sees words k, k+4, k+8 and so on in page order. It puts
the word into the first of the eight classes that fits (see `Stream format`_), counts it in one of
its own eight class counters, and sends non-zero words to count bank k at the 7-bit fold of the
value. Lanes never share a bank, so they never conflict. When classification ends, the sums of the
class counters over the four lanes (11 bits each) are copied into the builder, so the next page can
start classifying while the builder still needs the previous page's counts.

Count banks
~~~~~~~~~~~

A bank is one two-port 128x64 SRAM whose word holds the value (bits 31:0), the count (bits 42:32)
and a valid bit (bit 43). An update reads the entry in cycle t, compares and increments it in t+1
and writes it in t+2. A matching value increments the count. A different value in a valid entry
decrements the count, or takes the entry over with a count of one if the count is one or less.

The bank's read data feeds the compare directly, with no register between. Two updates of one index
in consecutive cycles are covered by forwarding from the bank's own update register, and an update
two cycles later is covered by the last-write register, because its read and the earlier write fall
on the same clock edge, which the macro leaves undefined. An update three or more cycles later
reads the SRAM. A register between the read and the compare would move the undefined edge to
distance three, where neither source holds the value. The compare, increment and forward therefore
sit in one cycle next to the macro pins, and this loop is held under 600 ps at synthesis.

Code builder
~~~~~~~~~~~~

The scan starts when the banks' update pipelines have drained. It reads index j of all four banks
in one cycle and writes the entries back invalid, so the table is clear for the next page when the
scan ends. A page aborted after its classification began still runs its scan, without a code, to
leave the table clear. After the core reset ends, the builder writes all 128 indices invalid
without reading them (128 + 2 cycles) before the first page is classified, because the SRAMs keep
their contents through a reset. This clear overlaps the first ingest.

Equal values at one index are merged, candidates with a count of two or more enter a D-entry sorted
list one a cycle, and the builder computes the symbol weights, the Huffman code lengths with the
12-bit limit and the canonical codes exactly as given in `Stream format`_. It then writes the D+8
code lengths, the codes (bit-reversed, so that the first bit sent is bit 0), the dictionary values
and their valid bits into the half's code bank, one symbol a cycle. Node weights fit in 11 bits,
because the weights of a page sum to at most 1,032.

Encoder lanes and packer
~~~~~~~~~~~~~~~~~~~~~~~~

An encoder lane compares its word with the valid dictionary values of the selected code bank. A hit
gives the value's code, a miss gives the class's code and payload, at most 44 bits. The dictionary
fans out to all four lanes, so the comparators are placed beside the code banks, and each lane
registers its result before the packer.

In the size pass the packer adds up the 16 encoded lengths of each line and keeps the 64 offsets.
It then sends the header and, in the emit pass, up to 176 bits a cycle enter a 512-bit accumulator,
which keeps pace with the lanes at one beat a cycle. The bit-offset update is one cycle and is held
under 600 ps at synthesis. Back-pressure never needs a one-cycle path across the block, because the
encoder issues page-buffer reads against credits from an eight-entry buffer of lane results ahead
of the accumulator. Eight entries cover the eight-cycle round trip from a read request to the
return of its credit (three lane stages and the registered credit return), so the emit pass runs at
one group a cycle. ``out_ready`` enables the output register and its skid mux directly. A registered
``out_ready`` would be one cycle late, so the output stage could not meet the valid/ready rule.

After ``out_last`` is accepted, the next header waits eight cycles. An abort whose notice arrives up
to five cycles after ``out_last`` is accepted asserts ``out_abort`` inside that gap and cancels the
page just ended, so a receiver commits a page only at the end of the gap. ``out_abort`` is held high
while the core is in reset.

APB slave
~~~~~~~~~

``prc_apb_regs`` runs on ``pclk`` and holds the registers listed in the interface document. The
enable bit reaches the core through a two-flop synchronizer (``prc_sync``). The counters and status
live in the core and reach the APB side as a snapshot over a toggle handshake. The root clock gate
stays open until the APB side has taken the latest values, so the counters are final when the block
goes idle. Each domain sends its own reset state across through a synchronizer, and the other side
clears its half of every handshake when it sees it. When the core sees an APB reset, it opens the
root gate and sends a fresh snapshot, so the counters read correctly after an APB reset in idle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 8 14 22

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``u_page_buffer.u_half[h].u_ram[k]``
     - ``fakeram7_128x64``, single port
     - 8
     - 16.72 x 21.6
     - Half h, bits 64k+63 to 64k of each beat
   * - ``u_count_bank[k].u_ram``
     - ``fakeregfile_128x64``, two port
     - 4
     - 8.36 x 33.6
     - Count bank k

Every macro sits behind a wrapper (``prc_sram_sp``, ``prc_sram_2p``) whose macro instance is
``u_macro``. The project writes its own behavioural models of both macros with the kit's ports,
because the kit ships a stub for the first and a model with other ports for the second. Both macros
have typical-only timing, so their timing carries a 10% derate and every figure that rests on them
is an estimate. Read data appears 218 ps after the clock edge before derate. Pins are on the left
edge on M4, and M1 to M4 are blocked over the macro, so only M6 (horizontal) and M5 and M7
(vertical) cross it. The macro area is 4,013 um2. The kit's Liberty gives each macro 128.9 uW of
leakage, a placeholder value.

A half is read two SRAMs a cycle (port A for the classifier, port B for the encoder), so the lanes
get four consecutive words. A read requested in cycle t gives data in t+2, registered in the channel
beside the SRAM column before it travels. The sequencer guarantees that one agent uses a half at a
time.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - Everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and its synchronizers

Both resets are active low and synchronous to their own clock, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each is registered at its port and fanned out through a short reset
pipeline on the free-running clock. Every clock gate is held open while the core reset is active, so
that every gated flop samples it, and the flops of the core have synchronous resets or are pure data
registers.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 40 ``clk`` cycles
     - The port register and reset pipeline take up to 4 cycles and the gates open one cycle later.
       The APB side must then see the core reset through its synchronizer and clear its half of
       the snapshot handshake, 3 ``pclk`` cycles or 27 ``clk`` cycles. That is 32 cycles, and the
       rest is margin for the phase of ``pclk``.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The port register and reset pipeline take 2 ``pclk`` cycles. The core sees the APB reset
       through a two-flop synchronizer on ``clk`` and clears its half of the handshake within 4
       ``clk`` cycles, well inside one more ``pclk`` cycle.

Both clocks must run while either reset is asserted. What each reset does alone and together is
specified in the interface document.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both clocks run at 10 ns from
their ports and every clock gate is open through its test enable. There are eight scan chains.
Chains 0 to 6 hold ``clk`` flops and are balanced in length, and chain 7 holds the ``pclk`` flops.
No chain ends on the first stage of a synchronizer. Scan flops have no asynchronous reset.

Clock gating
~~~~~~~~~~~~

Clock gating has two levels. The root gate ``u_root_gate`` stops the whole ``clk`` tree when no page
is queued or in flight, no snapshot is pending and no reset is being processed. Below it each unit
has its own gate, and each half of the page buffer is clocked only while it is used.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
   * - ``u_root_gate``
     - Everything below
   * - ``u_ingest_gate``
     - Ingest and its port registers
   * - ``u_classify_gate``
     - Classifier control, lanes and count banks
   * - ``u_builder_gate``
     - Code builder
   * - ``u_code_bank_gate[h]``
     - Code bank h, open only while it is written or in reset
   * - ``u_encode_gate``
     - Encoder control, encoder lanes and packer
   * - ``u_page_buffer.u_half[h].u_gate``
     - SRAM half h and its read registers

Only a small island runs on the free-running clock: the reset pipeline, the page-in handshake
registers (``in_valid``, ``in_page``, ``in_ready``), the notice registers and the offered-page
watcher, the sequencer's wake logic and the synchronizers. A wake from idle costs one or two cycles
of ``in_ready``. Every gate is an ``ICGx1_ASAP7_75t_R`` (or a larger one) behind
``prc_clock_gate``, with its test enable on ``scan_en``.

Scan chains
~~~~~~~~~~~

Synthesis maps every flop to ``DFFHQNx1``, and the floorplan stage replaces each by its scan twin
``SDFHx1`` under the same name. ``SDFH`` has only an inverted output, so each stage of a chain
inverts. After global placement the chains are stitched with ``scan_in[k]`` on the first flop's
``SI``, each flop's ``QN`` on the next ``SI``, and the last flop's ``QN`` on ``scan_out[k]``. The
``clk`` flops are lined up gate by gate, west to east, and by location inside each gated branch, in
bands that alternate direction, then cut into seven chains whose lengths differ by at most one flop.
Neighbours on a chain then share a branch of the clock tree, so that the shift paths see little
skew. The ``pclk`` flops form chain 7. The stitch swaps the last two flops of a chain that would end on a synchronizer's first
stage. The order is written to ``build/jackdaw_prc/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 1,785 or 1,786 each
   * - 7
     - ``pclk``
     - 192

The flow leaves ``scan_en`` free, so shift paths get hold repair in the same passes as functional
paths, and sign-off times each mode with ``scan_en`` held by case analysis.

Clock tree
~~~~~~~~~~

The root gate is placed beside the ``clk`` pin on the south edge, and the tree builder makes one tree
below each gate, with ``BUFx4`` to ``BUFx12`` buffers in LVT, clock wires estimated on M5 and double
spacing on nets that drive only buffers. The page-buffer halves' SRAMs keep their own gated
clocks, which reach only SRAMs. The count-bank SRAMs share ``clk_classify`` with registers, so their
clock pins are taken off before the tree is built and hung on the nearest leaf of that clock
afterwards. This keeps them on the register tree rather than on a macro tree of their own. The
constraints are read again once the tree exists, so that port budgets count from the mean arrival at
the registers, and timing is repaired against them.

Before that repair, a balance step brings every port register to within 20 ps of the mean arrival
at SS and FF, which leaves 10 ps of the 30 ps that the timing budget allows for routing. The builder
leaves two groups outside: the page-in registers behind the ingest port gate arrive early, and the
free-running island, which the builder hangs below a chain of delay buffers to match the gated
branches, arrives late. Each group moves as a whole at the root of its branch. A late group loses
buffers from the top of the chain above it, as many as bring it nearest the mean at both corners. An
early group gets a ``BUFx4`` ahead of the clock pin of its gate, kept only where it helps. Registers
still outside afterwards move one by one: a late one takes its clock from the net above its leaf
buffer, an early one gets a ``BUFx2`` of its own. The step times each move at both corners and takes
back any that does not bring the register nearer the mean.

Floorplan
---------

The core is 1.6 times as wide as high at 51% starting utilization, counting the cells from
synthesis and the macros over the core area. The plan's estimate of about 5,900 um2 of cells gave
a core of about 176 x 110 um. The floorplan stage sizes the outline from the synthesized netlist
instead. The frozen netlist has 9,205 um2 of cells and 4,012.8 um2 of macros, which on the 0.54 um
grid gives a core of 204.12 x 127.44 um (50.8%) and a die of 208.44 x 131.76 um. The figures below
that give positions in um are the plan's, for the 110 um core. Signal routing uses M1 to M7, and M8
and M9 carry only power.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West, x up to about 60 um
     - Page buffer as two facing columns of four SRAMs. Half 0 is the outer column (MY, pins east),
       half 1 the inner column (R0, pins west). The four SRAMs of a column stand four rows (1.08 um)
       apart, 4 x 21.6 + 3 x 1.08 = 89.6 um tall, which leaves about 12 um above and below in the 110 um core.
       A column with 10 um between its macros would need 116.4 um and not fit. The channel between
       the columns, about 20 um wide, holds the page-in port registers, the write-data fan-out, the
       addresses and the read registers. Two columns and the channel take 16.72 + 20 + 16.72 =
       53.4 um.
   * - Centre
     - Classifier lanes east of the page buffer, then the count banks as two facing columns of two
       (2 x 33.6 = 67.2 um tall, 2 x 8.36 + 12 = 28.7 um wide) with the bank pipelines in their
       channel
   * - North centre
     - Notice registers under the north pins, the code builder beside the count banks
   * - East centre
     - Code banks with the encoder lanes around them
   * - East edge
     - Packer and page-out registers
   * - South centre
     - Clock entry and root gate, sequencer, APB slave and synchronizers, scan ports

Channels that face macro pins are at least 10 um wide, and the SRAM pin edges leave room for about
five hold buffers a pin. Over the page-buffer columns only M6 runs west to east, so the page-in bus
crosses the outer column on M6 and the read data leave east over the inner column on M6. The M6
power straps are therefore sparse over both columns.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Spacing
   * - West
     - Page-in
     - 287
     - M6
     - 0.36 um on average over 102 um, about 5.6 tracks a pin
   * - East
     - Page-out
     - 260
     - M4
     - 0.39 um on average over 102 um, about 8 tracks a pin
   * - North
     - Write notices
     - 29
     - M5
     - Within x of about 150 um
   * - South
     - APB, clocks, resets, scan
     - 102
     - M5
     - About 1.4 um over x up to about 150 um

Each edge's ports form one group, ordered by bus and bit, and one script places every pin from
the die width. Every port register sits at its edge, and no port path has logic ahead of its first
register beyond a buffer, except ``out_ready``, which drives the enables of the page-out registers,
and the APB inputs. The APB slave answers with zero wait states, so its address decode and write
enables sit between the pins and the registers. The 5 ns input budget leaves about 5 ns of the
``pclk`` cycle for that logic.

The power grid runs M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps fed from block pins
on M9. M6 and M8 both run horizontally, so M7 straps (0.544 um, under each M9 strap) join them. Note
that M7 otherwise carries signals. The static drop must stay within 2% of the supply on each rail,
and the block takes the whole 2%, since it is flat. The grid aims at 1.5% so that the standard cells
keep a margin.

The SRAMs decide the grid. Sign-off counts each at its Liberty power plus 3 mW, which gave 4.9 mW
for a page-buffer SRAM and 7.3 mW for a count-bank SRAM in run r07 (estimates, since the SRAM models
are typical only). At 0.63 V that is 7.8 mA and 11.7 mA, drawn through M4 pins 0.096 um wide that
cross each macro every 0.768 um. With the core straps alone, such a current reached M9 through
three or four M5 straps of 0.12 um and an M8 and M9 mesh at 21.6 um, and r07 dropped 4.76% on VDD
and 6.28% on VSS.

Each SRAM therefore gets a grid of its own: M5 straps of 0.312 um every 2.16 um per rail, joined to
every pin row below, and M6 and M7 straps every 5.4 um per rail. The M6 pitch is the densest that
leaves the page-in bus most of the M6 tracks over the columns. The M7 to M9 straps of the core stand
at 10.8 um. The table gives the drop with only the SRAMs drawing current, from analyze_power_grid
with sign-off's layer resistances on the grid-stage database of run r08 (estimates).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - Core straps only (r07's grid)
     - 4.51%
     - 5.93%
   * - SRAM grid, M7 to M9 at 21.6 um
     - 3.19%
     - 3.12%
   * - SRAM grid, M7 to M9 at 10.8 um (used)
     - 1.17%
     - 0.76%

With the SRAM grid and the top straps at 21.6 um, setting the resistance of one group of layers to
nearly zero showed where the VSS drop lay: M8 and M9 with their vias 1.7 points, M7 1.1, and M4, M5
and M6 about 0.4 each. The standard cells added 0.17 points in r07.

Narrow revision
~~~~~~~~~~~~~~~

After sign-off of the base outline, the write-path compressor to the east grows, and the revision
gives up an east strip from the same frozen netlist. At the same height, a utilization of 55%
needs a width of 51/55 of the base, so about 176.4 x 0.927 = 163.5 um, and the strip is about 13 um
wide. From the frozen netlist the revision's core is 188.46 x 127.44 um (55.0%), so its strip is
15.66 um wide. The macros keep their places, because all of them lie west of x = 150 um. East pins keep their
order and their y positions and move with the edge. North and south pins keep their positions, so
in the base they are placed only where the revision's outline still reaches (x up to about 150 um,
which leaves the corner margin inside 163.5 um). A floorplan check script compares the pins of the
two revisions.

Budgets
-------

Setup
~~~~~

Setup is checked at SS (0.63 V, 100 C) with OCV, and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,111
   * - Setup uncertainty
     - -33
   * - Scan mux ahead of every flop
     - -18
   * - Clock-to-output and setup of an LVT flop
     - about -75
   * - 5% OCV on data-path cells and nets
     - about -45
   * - OCV on the clock branches after the common point
     - about -40
   * - Logic and wire between flops
     - about 900, about 20 cell levels

An SRAM read arrives 218 x 1.10 = 240 ps after the clock, so about 660 ps remain behind it, which is
why every SRAM read is registered in the channel beside its macro. The two loops that cannot be
pipelined, the count bank's compare, increment and forward and the packer's bit-offset update, are
held under 600 ps at synthesis to leave room for placement and wire.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, so the tree's insertion delay is
not lost. Every port register must therefore reach the clock within 30 ps of that mean at every
corner. Port registers sit on the root-gated clock or on branches balanced to it, including the
free-running island's ``in_valid``, ``in_ready`` and notice registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside (ps)
     - Inside, from the mean arrival
   * - Page-in inputs
     - 500
     - About 550 ps from the pin to the first register
   * - ``in_ready``
     - 500
     - About 575 ps from the clock to the pin
   * - Write notices
     - 610
     - About 440 ps from the pin to the notice register, which sits at the north edge
   * - Page-out outputs
     - 450
     - About 600 ps from the last register's clock to the pin
   * - ``out_ready``
     - 450
     - About 600 ps from the pin to the enables of the 260 page-out registers and the skid mux
   * - ``rst_n``
     - 500
     - About 550 ps to its port register
   * - APB
     - 5,000 on ``pclk``
     - About 4,950 ps
   * - Scan
     - 40% of the period
     - 60% of the period

The notice is registered at the north edge, compared in the next cycle and reaches the east edge in
the third.

Power
~~~~~

Power is measured at SS, the targets' corner. The idle ratio compares standard-cell power in both
terms: standard-cell power with no page queued and ``pclk`` running, over standard-cell power on the
sustained workload, at most 15%. The macro power rests on placeholder models, so it is reported
beside the ratio as an estimate. The 12 macros alone leak 1.55 mW by the kit's Liberty, more than the
idle budget.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate at SS, 100 C
   * - Full-load standard-cell power
     - 8 to 12 mW
   * - Idle limit (15%)
     - 1.2 to 1.8 mW
   * - Leakage, LVT logic cell / scan flop
     - about 4 nW / 13 nW
   * - Leakage, SLVT logic cell / scan flop
     - about 25 nW / 81 nW
   * - Leakage of the block, up to 28% SLVT logic cells
     - 0.3 to 0.6 mW
   * - Free-running island and ``pclk`` tree
     - about 0.1 mW

SLVT is kept out of flops, clock gates and clock buffers, and is at most 28% of all cells. The idle
estimate is therefore 0.4 to 0.7 mW, within the limit with margin. A running clock tree alone would
exceed the limit, which is why the root gate stops it in idle. The idle-ratio script measures the
ratio on both outlines from the activity of ``+test=workload`` and ``+test=idle``.

Stream format
-------------

This section defines the output stream exactly. You can write a decoder from it alone.

Bit order
~~~~~~~~~

Bit i of a page's stream is bit (i mod 256) of output beat (i div 256). Fields are written LSB first:
a field of n bits with value v at position p sets stream bit p+m to bit m of v. Codes are the one
exception. A code is sent most significant bit first, so its first bit is at the lowest position.

Classes
~~~~~~~

Each word goes into the first class that fits.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 10 30

   * - Class
     - Name
     - Test on word w
     - Payload bits
     - Payload field
   * - 0
     - zero
     - w = 0
     - 0
     - none
   * - 1
     - sign4
     - bits 31 to 3 all equal
     - 4
     - w[3:0]
   * - 2
     - sign8
     - bits 31 to 7 all equal
     - 8
     - w[7:0]
   * - 3
     - sign16
     - bits 31 to 15 all equal
     - 16
     - w[15:0]
   * - 4
     - lowzero
     - w[15:0] = 0
     - 16
     - w[31:16]
   * - 5
     - bytepair
     - bits 15 to 7 all equal, and bits 31 to 23 all equal
     - 16
     - {w[23:16], w[7:0]}
   * - 6
     - repbyte
     - all four bytes equal
     - 8
     - w[7:0]
   * - 7
     - raw
     - otherwise
     - 32
     - w

A decoder rebuilds the word by sign-extending the payload for classes 1 to 3, shifting it into the
upper half for class 4, sign-extending each byte into its halfword for class 5 and repeating the
byte for class 6.

Count table
~~~~~~~~~~~

The fold of a word is ``w[6:0] ^ w[13:7] ^ w[20:14] ^ w[27:21] ^ {3'b000, w[31:28]}``. Lane k
(0 to 3) handles words k, k+4, k+8 and so on. Zero words are counted only by class. For a non-zero
word w, in page order within the lane, entry fold(w) of bank k is updated as follows.

.. list-table::
   :header-rows: 1

   * - Entry before
     - Entry after
   * - Invalid
     - Valid, value w, count 1
   * - Valid, value w
     - Count + 1 (at most 256, so it never saturates)
   * - Valid, other value, count 1 or less
     - Value w, count 1 (takeover)
   * - Valid, other value, count 2 or more
     - Count - 1

Values that share an entry displace each other. Two values that alternate on one entry keep its
count at 1, however often they occur, so neither reaches the dictionary unless another bank also
counts it.

Dictionary selection
~~~~~~~~~~~~~~~~~~~~

The scan visits indices 0 to 127 in order. At each index it takes the valid entries of banks 0 to 3
and merges entries with equal values. A merged entry takes the place of the lowest bank among them,
and its count is the sum. Then, in bank order, each merged entry with a count of two or more is
offered to a sorted list of D slots, kept in descending count. A candidate is inserted after every
entry whose count is greater than or equal to its own, so ties keep the earlier entry. When the list
is full, the last entry drops out if the candidate is inserted ahead of it, and a candidate that
would land past slot D-1 is dropped. After the scan, slots 0 to F-1 are filled (F is at most D) and
slots F to D-1 are empty. Every scanned index is written back invalid.

Symbols and weights
~~~~~~~~~~~~~~~~~~~

Symbol s from 0 to 7 is class s, and symbol 8+i is dictionary slot i. The class count of class c is
the number of words of the page in class c, zero words included. A filled slot's weight is its
merged count. A class's weight is its class count less the counts of the filled slots whose values
are in that class, and at least 1, so every class has a code. Empty slots have no weight and are
left out of the code.

Code lengths
~~~~~~~~~~~~

The active symbols are the eight classes and the F filled slots, so there are N = 8 + F of them.

#. Sort the active symbols ascending by weight, and by symbol index among equal weights.
#. Merge with two queues. The leaf queue is the sorted list and the node queue starts empty. Repeat
   N-1 times: take the lighter head of the two queues twice, taking the leaf head when the weights
   are equal. The new node's weight is the sum of the two, it is appended to the node queue, and it
   is the parent of both.
#. The root has depth 0 and each child is one deeper than its parent. The length of a symbol is the
   depth of its leaf.
#. If any length exceeds 12, replace every active weight w by (w+1) >> 1 and repeat from step 1,
   as often as needed. Empty slots have length 0.

Lengths above 12 need Fibonacci-like counts and reach at most 14 before the limit.

Canonical codes
~~~~~~~~~~~~~~~

Count the symbols of each length l as bl_count[l], with bl_count[0] = 0. Starting from code = 0, for
l from 1 to 12 set code = (code + bl_count[l-1]) << 1 and next_code[l] = code. Then, for s from 0 to
D+7 in order, a symbol with a non-zero length l gets code next_code[l], and next_code[l] is
incremented. The lengths always form a complete prefix code.

Encoding a word
~~~~~~~~~~~~~~~

If w is non-zero and equal to the value of a filled slot i, the word is sent as the code of symbol
8+i alone. Otherwise it is sent as the code of its class followed by the class payload field. A word
costs at least 1 and at most 12 + 32 = 44 bits.

Stream layout
~~~~~~~~~~~~~

The header starts at stream bit 0.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Field
     - Bits
   * - Descriptor: bits 27:0 page number, 33:28 D, 49:34 payload length L in bits, 63:50 zero
     - 64
   * - Code lengths, 4 bits each, symbols 0 to D+7 in index order
     - 4(D+8)
   * - Dictionary values, 32 bits each, slots 0 to D-1 (an empty slot holds 0)
     - 32D
   * - Line offsets, 16 bits each, lines 0 to 63. Offset j is the number of payload bits of lines 0
       to j-1, so offset 0 is 0
     - 1,024
   * - Zero padding to the next multiple of 256
     -

The header takes 1,120 + 36D bits, so H = 7 beats at D = 16, 8 at D = 24 and 9 at D = 32. The payload
holds the 1,024 encoded words in page order, bit-contiguous from the start of beat H, and L is its
length. L is at least 1,024 and at most 45,056, so it fits in 16 bits. The last beat is padded with
zeros and marked by ``out_last``, and a page takes H + ceil(L/256) beats.

A stream from the block also has these properties, which a decoder can check: the filled slots are
exactly slots 0 to F-1, their values are non-zero and distinct, empty slots have length 0 and value
0, every class has a non-zero length, and a word sent by class is sent in its first-fit class and
never equals a dictionary value.

Worked example
~~~~~~~~~~~~~~

Take a page at D = 16 with two filled slots, slot 0 holding 0x00001000 with a merged count of 30 and
slot 1 holding 0x12345678 with a count of 9. The classes have weights 40, 1, 6, 3, 1, 1, 1 and 12.

The sorted leaves are s1 (1), s4 (1), s5 (1), s6 (1), s3 (3), s2 (6), s9 (9), s7 (12), s8 (30) and
s0 (40). The merge makes these nodes in order: s1+s4 = 2, s5+s6 = 2, the two nodes of weight 2 = 4,
s3+4 = 7, s2+7 = 13, s9+s7 = 21, 13+21 = 34, s8+34 = 64 and s0+64 = 104, the root. Note that in the
third merge the leaf s3 (3) loses to both nodes of weight 2, and in the fifth the leaf s2 (6) is
lighter than the node of 7.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Weight
     - Length
     - Code
     - Field as stored (reversed)
   * - 0 (zero)
     - 40
     - 1
     - 0
     - 0
   * - 1 (sign4)
     - 1
     - 7
     - 1111100
     - 0011111
   * - 2 (sign8)
     - 6
     - 4
     - 1100
     - 0011
   * - 3 (sign16)
     - 3
     - 5
     - 11110
     - 01111
   * - 4 (lowzero)
     - 1
     - 7
     - 1111101
     - 1011111
   * - 5 (bytepair)
     - 1
     - 7
     - 1111110
     - 0111111
   * - 6 (repbyte)
     - 1
     - 7
     - 1111111
     - 1111111
   * - 7 (raw)
     - 12
     - 4
     - 1101
     - 1011
   * - 8 (slot 0)
     - 30
     - 2
     - 10
     - 01
   * - 9 (slot 1)
     - 9
     - 4
     - 1110
     - 0111

Here bl_count is 1, 1, 0, 3, 1, 0, 4 for lengths 1 to 7, so next_code is 0, 10, 110, 1100, 11110,
111110 and 1111100. The header's code lengths are 1, 7, 4, 5, 7, 7, 7, 4, 2, 4 followed by 14 zeros.

The word 0xFFFFFFFE is class 1 with payload 0xE. It is sent as the bits 1, 1, 1, 1, 1, 0, 0 of its
code, then 0, 1, 1, 1 of its payload, so as an 11-bit field it is 0x71F. The word 0x12345678 is in
slot 1 and costs the 4 bits 1, 1, 1, 0 (field 0x7). The word 0x00050003 is class 5 with payload
0x0503 and costs 7 + 16 = 23 bits.

Reference model and test pages
------------------------------

``model/prc_model.py`` is the bit-exact reference model of this format, including the table's
update rule, the builder's ties and the header, and ``model/prc_decode.py`` is an independent
decoder written from this section. ``model/gen_cases.py`` writes the test pages and the expected
streams at D = 16, 24 and 32 into ``tests/cases/``, and decodes every stream before writing it.
Run ``make model`` for the model's self-test and ``make cases`` to write the vectors again.

The 49 pages of seed 1 start with ten directed pages, then take the eight random kinds in turn (five
pages each of the first six, four each of the last two), and end with the directed page
close_weights. That page was added last, so that the earlier pages kept their contents.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Kind
     - Content
   * - zero
     - All words zero. No slot is filled and every word costs the zero class's code of 1 bit.
   * - lane_distance
     - Values repeated at distances 1, 2, 3 and 4 within one lane, with fillers at the same and at
       other indices
   * - takeover
     - Values sharing an index, so entries count down and are taken over
   * - few_repeats
     - Six repeated values, fewer than D at every size, so slots stay empty
   * - length_limit
     - Fibonacci-like weights (1, 1, 2, ... 415), so the first code reaches 13 bits and is halved
   * - ties
     - 48 values with counts of 3 and 4, more than D, so ties and drops decide the list
   * - class_edges
     - Boundary values of every class
   * - single_value
     - One non-zero value in every word
   * - merge_collide
     - Several values per index spread over the four banks, so merges and bank order matter
   * - line_sizes
     - Lines of very different sizes, for the offsets and the packer alignment
   * - close_weights
     - Weights at which a change of one moves a Huffman merge: eight values counted twice, a raw
       class weight of 3 that enters the sorted list ninth, four sign4 words in lane 1 and two raw
       words in lane 0 whose low halfword is 0x0080
   * - small_int
     - Small signed integers, mostly 4 and 8 bit
   * - pointers
     - Pointers sharing their upper bits, some of them frequent, with zeros and small fields
   * - repeated
     - 8 to 40 distinct values with Zipf-like frequencies
   * - frequent_noise
     - A few frequent values in random noise
   * - text
     - ASCII text
   * - halfword
     - Halfword patterns, mostly low-zero and byte pairs
   * - random
     - Random words, incompressible (33 bits a word)
   * - mixed
     - Each line taken from one of the other random kinds

Verification
------------

The model comes first, and the top-level testbench ``tb/jackdaw_prc_tb.sv`` is written from this
specification and the interface document, not from the RTL. It checks every stream against the expected
streams in ``tests/cases/`` and every port rule of the interface document. Each run is selected with
a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained pages with ``out_ready`` high and no aborts. It prints ``FIGURE cycles_per_page N``
       (``bench_cycles_per_page``, at most 1,000) and gives the activity for power. Every beat is
       taken at once, so every stream is held to the stream length of the interface document.
   * - ``+test=idle``
     - The same length with no page, for the idle ratio
   * - ``+test=aborts``
     - Notices at every step of a page: offered, accepted, in each half, stream open, each cycle of
       the gap after ``out_last``, in the cycle of a first beat, while waiting at page-in through a
       wake and a core reset, two pages with the same page number in flight, a notice for the
       second of two such pages after the first was committed, and three such pages at once
   * - ``+test=backpressure``
     - Long and random low ``out_ready``, on incompressible pages too
   * - ``+test=malformed``
     - Early and late ``in_last``, then clean pages. The next page is also offered in the cycle
       after an early ``in_last`` while the other half holds a page.
   * - ``+test=apb``
     - APB traffic during pages, every counter after idle, an APB reset in idle
   * - ``+test=core_reset``
     - A core reset alone, in mid-ingest, mid-classify and mid-emit, and an access in the first cycle
       after it. STATUS is read during the count table clear after each reset and must show busy.
   * - ``+test=apb_reset``
     - An APB reset alone, in mid-traffic, and an access in the first cycle after it
   * - ``+test=both_resets``
     - Both resets together at their minimum lengths from a random start state
   * - ``+test=patterns``
     - The directed pages (lane distances, takeovers, all-zero page, few repeated values, length
       limit, close weights)

The testbench picks the expected streams by the DICT register, so each run works at any D. The
sign-off bench runs at the configured D = 16 only, because it may not override parameters. The
bounds D = 24 and 32 are covered by the model's self-test, and a run of the testbench at those sizes
is not made yet.
Besides the testbench, the four-state Icarus run (``make four-state``, described below) checks the
resets at their minimum lengths, the floorplan check script (``make check-floorplan``) holds the
placed design to the floorplan targets, and the sign-off command checks the rest. A scan shift
simulation through every chain (``make scan-shift``) and the idle-ratio script (``make idle-ratio``)
run on the final netlist, each with a planted fault that it must catch.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

The four-state run builds the RTL with the SRAM and clock-gate models in Icarus and starts each case
from power-up, with every register and SRAM word unknown and both clocks running. Each reset pulse
lasts exactly its minimum length: ``rst_n`` is sampled low by 40 ``clk`` edges and ``presetn`` by 4
``pclk`` edges. The testbench counts the edges of every pulse and fails one of any other length. No
page, notice or register write is sent, ``in_valid`` stays low and ``out_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Resets
   * - ``together``
     - Both, released at the same instant
   * - ``core_first``
     - Both, overlapping, with ``rst_n`` released 20 ns (18 ``clk`` cycles) before ``presetn``
   * - ``apb_first``
     - Both, overlapping, with ``presetn`` released 20 ns before ``rst_n``
   * - ``apb_then_core``
     - ``presetn`` alone, then ``rst_n`` alone, released 500 ns (450 ``clk`` cycles) after
       ``presetn``, which stays high. The core is still in its power-up state when its reset starts.
   * - ``core_then_apb``
     - ``rst_n`` alone, then ``presetn`` alone, released 500 ns after ``rst_n``, which stays high.
       The APB slave is still in its power-up state when its reset starts.
   * - ``core_again``
     - Both together, then ``rst_n`` alone with ``presetn`` high, from the idle state
   * - ``apb_again``
     - Both together, then ``presetn`` alone with ``rst_n`` high, from the idle state

With r the first cycle of ``rst_n`` low, as in the interface document's core reset timing,
``in_ready``, ``out_valid`` and ``out_abort`` are checked in the middle of every ``clk`` cycle from
cycle r+4 of the first core reset to the end of the case, and ``out_last`` from the first release of
``rst_n``. ``pready`` is checked in the middle of every ``pclk`` cycle from the second cycle of the
first APB reset, and ``pslverr`` from the first release of ``presetn``. ``out_last`` and ``pslverr``
have no defined value in reset, and from power-up ``out_last`` is unknown in cycle r+4 and known from
r+5. After the last release, and in ``core_again`` and ``apb_again`` also before the second reset,
the block idles for 400 ns, past the count table clear and the fresh snapshot, and then every
register is read, and ``prdata`` must be known. A case passes when no checked value is unknown and
every pulse has its length. The script runs the seven cases one after another and fails if the
build fails or a case fails, runs past 60 s, ends with an error or prints a line that it does not
expect.

``make four-state-fault`` runs the same cases on a copy of the RTL in which the core reset asserts
only after ``rst_n`` has been low for 41 cycles, and passes only if the check then fails with unknown
outputs.

The check finds unknown values, not wrong ones, and has these limits:

* It shows that the minimum lengths leave no control output unknown and that ``in_ready``,
  ``out_valid`` and ``out_abort`` are known by cycle r+4. It cannot show that 40 cycles are needed.
  A core reset cut to one cycle inside the block also passes every case, so the part of the minimum
  that lets the APB side see the core reset and clear its half of the snapshot handshake is not
  tested here.
* Icarus takes the false branch of an ``if`` whose condition is unknown, so an unknown state that
  reaches an output only through such a condition stays hidden.
* The cases are idle. Resets in mid-traffic and an access in the first cycle after each reset are
  runs of the testbench.

Surviving mutants and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check passes its bars on the default draw and on seeds 1 and 2. On the default
draw the testbench catches 28 of 30 mutants over all modules and 18 of 20 in control logic, on
seed 1 it catches 27 and 19, and on seed 2 30 and 20.

These tests were added for mutants that used to survive. Each one checks a rule of this
specification or of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Test that catches it
   * - ``prc_packer``: ``bypass`` stuck at 0 (default draw)
     - Stream length (interface document, section Throughput). A group that reaches an empty credit
       buffer waits there one cycle, so a credit returns after 9 cycles instead of 8 and streams
       take 289 to 292 cycles against the limit of 271 at D = 16.
   * - ``prc_encode``: ``credits[0]`` inverted in ``credits != 0`` (default draw)
     - Stream length. A read is held back whenever one credit is left, so the emit pass reads 7
       groups in 8 cycles and streams take 293 to 297 cycles.
   * - ``prc_packer``: ``gap_count != 0`` stuck at 1 (seed 2)
     - Stream length. The gap counter keeps wrapping through 0, so a header beat can leave only one
       cycle in eight, and the first stream of the run takes 303 cycles.
   * - Lane 0 low-zero test with ``word[7]`` ignored, bit 2 of lane 1's sign4 count at the class
       sum, bit 0 of a weight written to position 8 of the sorted list (seed 2)
     - The close_weights page. Its two words with low halfword 0x0080 in lane 0 move one class
       count, its four sign4 words in lane 1 read as none, and its raw class weight of 3 enters the
       list at position 8 and reads as 2. Each change moves a merge, so the code lengths in the
       header differ.
   * - ``prc_sequencer``: bit 2 of the next ``window_count`` inverted (seed 2)
     - A notice for the second of two pages with one number, while it streams and after the first
       was committed. The count never settles at 0, so the first page's window keeps reopening and
       the notice also matches it. The second page's abort is then deferred a cycle, and
       ``out_abort`` comes in t+4 instead of t+3. The aborts run sends it at three beats, so that one
       of them falls in a cycle where the window is open.
   * - ``prc_ingest``: ``beat_valid`` inverted in ``index_after`` (seed 2)
     - The page-in rule that a third page waits while two pages hold the halves (interface document,
       section Page-in). The beat count runs on idle cycles instead of beats, so ``in_ready`` does
       not fall at beat 127 and the next first beat is taken while both halves are held.

These mutants survive. Each is listed with the reason that no test from the ports catches it.
None has been removed by a change of the design.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why it survives
   * - ``prc_classify``: ``~rda_en`` stuck at 1 in ``drained`` (default draw)
     - Redundant in every state reachable from reset, because ``drained`` is already 0 in the only
       cycle where ``rda_en`` is high while draining.
   * - Ingest unit clock inverted at its gate (default draw)
     - The ingest flops read only port registers on the free-running clock, so the inversion makes the
       unit report one cycle sooner and the block runs a cycle faster, with the same port behaviour.
   * - ``prc_classify_lane``: bit 8 of a class counter stuck at 0 at the adder input (default
       draw)
     - Unreachable: the bit matters only on a 257th word, and a lane sees 256 words of a page.
   * - ``prc_code_builder``: ``in_idle`` stuck at 0 in ``~in_idle`` (``bld_busy``, default draw)
     - Changes only power. ``bld_busy`` is read only by the enables of the classifier and builder
       clock gates, and through them by the root gate's enable, so all three gates stay open in
       every cycle. While a unit waits, each register behind these gates either holds or reloads its
       idle value (the builder waits in IDLE, and the classifier and the count banks wait with their
       valid flags low), so no port changes. The mutant's runs pass, and its abort run prints every
       page event in the same cycle as the runs of the redundant and unreachable mutants above,
       which start from the same state. What it costs is idle power, because the ``clk`` tree never
       stops. The testbench cannot see that, and ``make idle-ratio`` measures it on the final
       netlist, not on a mutant.
   * - ``prc_ingest``: ``head_first`` stuck at 0 in ``fill_malformed`` (an earlier draw)
     - Unreachable: a first beat is consumed only while the page state is idle or dropping.
   * - Count bank 1's write clock inverted at the macro (seed 1)
     - Changes only timing inside the bank. The write lands on the falling edge after the update
       register loads, half a cycle early. The only read that could see the difference falls on the
       rising edge of the normal write, and there the bank takes the entry from its last-write
       register (section Count banks). The scan reads only after the pipelines have drained.
   * - ``prc_ingest``: ``&half_free`` stuck at 0 in ``half_available`` (seed 1)
     - It can only hold ``in_ready`` low one cycle longer, never let a beat in. It needs a first beat
       that waits in the skid buffer until both halves are free at once, with the last beat of its
       own two-beat page behind it. The interface lets ``in_ready`` fall at any point, so no port rule
       tells it apart.
   * - ``prc_sequencer``: reset value of ``snap_req`` inverted (seed 1)
     - The value lasts only while the core reset is asserted. In the first two cycles after it, the
       synchronizer of the APB reset state still holds its reset value of 1, and the sequencer's
       APB-reset branch sets ``snap_req`` to 0, so the first snapshot toggles it as before. During the
       reset the APB side can miss a snapshot sent less than about three ``pclk`` cycles before it,
       but the interface makes a register final only 8 ``pclk`` cycles after a change and reads 0
       during the reset. The mutant passes the new STATUS read during the table clear.
   * - ``prc_ingest``: ``defer_tag`` loaded in every cycle (seed 1)
     - Unreachable. The deferred tag is read in the first cycle without a hit after a notice that
       matched both the page in its abort window and the page held by the encoder. Loading it in
       every cycle gives a different tag only if the encoder starts another page while hits keep
       the deferral alive. The held page leaves only when its deferred abort drops it, and the next
       encoder start comes at least four cycles after the double hit, when the window of five
       compare cycles from the first page's close has ended.

Two weaknesses found by reading the RTL now have directed tests, and the RTL meets every rule of
the interface document in both.

- An early ``in_last`` while the other half holds a page. The block frees the malformed page's half
  a few cycles after ``in_last``, so the next page's first beat can go in before any half is free,
  and it then waits two cycles in the page-in register. The half is free in exactly the cycle in
  which the beat would move on into the skid buffer, so the skid buffer is not loaded. The
  malformed run offers the next page in the cycle after ``in_last`` while a page that has not
  started its stream holds the other half, and prints a line for each of six variants: after a
  malformed page of 64 beats, after two of 2 and 3 beats in a row, after two of 64 beats and 1
  beat, with a notice for the next page in the cycle of its first beat and one cycle later, and
  with a notice for the held page in that cycle. Each malformed page is counted once and sends
  nothing, a noticed page is dropped and counted in PAGES_ABORTED, the next page and the one after
  it stream bit for bit, and that last page's first beat waits while two pages hold the halves.
  Every first beat was taken in the cycle in which it was offered, except the one after the
  one-beat page, which ``in_ready`` held off for two cycles.
- Three pages in flight with the same page number. The aborts run sends a notice 2, 3, 4 and 5
  cycles after the first page's ``out_last`` is accepted, while the second page is held for its
  stream and the third is being taken in. Each of the first three notices is repeated one cycle
  later. From 3 cycles on, one compare matches the page in its abort window and the held page, so
  the held page's abort takes the deferred slot, and the third page is matched in its half. The
  first page gets exactly one ``out_abort``, three cycles after the first notice, the other two are
  dropped without one, PAGES_ABORTED counts three, and the next page streams bit for bit. The slot
  is enough for any number of such pages, because only one page can be in its abort window and one
  held, and pages in the halves or at page-in are dropped without it.

Known weaknesses, found by reading the RTL and not yet answered by a test:

- No run loads the ingest unit's skid buffer, and coverage lists its load and the selects that read
  it as the only uncovered branches of ``prc_ingest``. Only a first beat that waits for a half can
  reach it, and in every case found so far the half is free in the cycle in which the beat would
  move there.
- The bench runs at D = 16 only, because the sign-off bench may not override parameters. The RTL
  passed every run at D = 24 before the size was changed, and the model covers 16, 24 and 32.
