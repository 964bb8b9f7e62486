Jackdaw-PRC integration notes
=============================

The memory-expander controller carries two instances of ``jackdaw_prc``, one for each DDR5 channel
pair. Each instance sits between its channel pair's read-path decompressor on the west and its
write-path compressor on the east, takes host-write notices from the request decoder on the north,
and has its own APB window of 4 KiB on the south. The instances share nothing but their clocks.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Edge
     - Interface
     - Neighbour
     - Budget outside the block
   * - West
     - Page-in (``in_*``)
     - Read-path decompressor
     - 500 ps, for the inputs and for ``in_ready``
   * - North
     - Write notices (``wn_*``)
     - Request decoder, across the die
     - 610 ps input
   * - East
     - Page-out (``out_*``)
     - Write-path compressor
     - 450 ps, for the outputs and for ``out_ready``
   * - South
     - APB, clocks, resets, scan
     - Controller's APB fabric, clock and reset generation, test controller
     - 5 ns on ``pclk`` for APB, 500 ps for ``rst_n``, 40% of the period for scan

The block's port timing counts from the mean clock arrival at its port registers, so you can budget
the neighbour's paths against the block's clock pin as the timing views give them. The specification
holds every port register within 30 ps of that mean at every corner. In release 1.1 (commit 77805f4,
runs rel2 and rel2b) the revisions' own figures at SS, TT and FF are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port registers of ``clk``, distance from the mean
     - ``jackdaw_prc``
     - ``jackdaw_prc_narrow``
   * - SS / TT / FF
     - 24.9 / 22.4 / 22.5 ps
     - 20.7 / 16.4 / 20.3 ps
   * - Worst register
     - ``u_packer.out_data[2]`` at SS and TT, ``u_core_reset.port_q`` at FF
     - ``u_packer.out_data[226]`` at SS, ``u_core_reset.port_q`` at TT and FF

Every ``clk`` port register of both revisions lies within the specification's window, and the worst
lie after the mean. ``pclk``'s port registers are within 4.3 ps on both (sign-off's clocks check of
runs rel2 and rel2b). Each edge's pins are grouped by bus and ordered by bit.

Clocks and resets
-----------------

Connect ``clk`` to the controller's 900 MHz core clock and ``pclk`` to the 100 MHz APB clock. The two
are treated as asynchronous, so they need no phase relation.

Both resets are synchronous to their own clock and active low. Drive ``rst_n`` low for at least 40
``clk`` cycles and ``presetn`` low for at least 4 ``pclk`` cycles, with both clocks running. Either
reset can be applied alone (the interface document gives what each one does), so you may tie them to
different reset domains of the controller.

At power-up, hold ``in_valid`` low for at least one ``clk`` cycle while ``rst_n`` is low. The block
keeps the abort mark of an offered page through a core reset, so that mark has no reset, and a low
``in_valid`` is what clears it.

Write notices
-------------

Send the block a notice for every host write that can hit a page that it may hold. Broadcasting every
host-write notice to both instances is safe, because a notice for a page that an instance does not
hold has no effect there. A notice takes one cycle and needs no handshake.

A notice aborts a page only if it reaches the ``wn_*`` pins no later than five cycles after that page's
``out_last`` transferred. A host write whose notice arrives later must be ordered after the committed
page by the write path, so the path from the request decoder to the block must not delay a notice
beyond what the write path's ordering allows for.

Receiving pages
---------------

The write-path compressor must follow the commit rule of the interface document:

* collect a stream from its first header beat to ``out_last``,
* discard it if ``out_abort`` is 1 while it is open or in the eight cycles after ``out_last``,
* commit it at the end of the eighth cycle after ``out_last``.

``out_abort`` is held at 1 while the block's core is in reset, so a stream that a core reset cut, or
a page still in its gap when ``out_abort`` rises, is discarded by the same rule. The stream carries
its own page number and dictionary size in its first beat, so both instances can use different
``DICT_SIZE`` values if the receiver reads the descriptor.

``out_ready`` drives the enables of the page-out registers directly and has about 600 ps inside the
block, so the receiver can drive it from its own logic within its 450 ps.

Scan
----

The block has eight scan chains. Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``pclk`` flops.
In shift mode, set ``scan_en`` to 1 and run both clocks at 10 ns from their ports. ``scan_en`` is also
the test enable of every clock gate, so it must be 0 in functional operation. The chains are stitched
after placement, so the RTL leaves ``scan_in`` unread and ties ``scan_out`` to 0, and only the netlist
from the flow has the chains.

Outlines
--------

Both revisions hold the same frozen netlist (the narrow revision's flow takes the base's synthesized
netlist and stops unless its sha256 matches) and the same cell name, ``jackdaw_prc``. Only the
outline, the east pins and the placement differ.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Die area
     - Starting utilization
   * - ``jackdaw_prc`` (base)
     - 208.44 x 131.76
     - 204.12 x 127.44
     - 27,464 um2
     - 51%
   * - ``jackdaw_prc_narrow``
     - 192.78 x 131.76
     - 188.46 x 127.44
     - 25,401 um2
     - 55%

The narrow revision gives up a strip of 15.66 um on the east, for a larger write-path compressor.
The twelve SRAMs stand in the same places in both.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Place
   * - West
     - 287: page-in (``in_*``, ``in_ready``)
     - M6, 32 nm across
     - the whole edge, in bus and bit order from the south
   * - East
     - 260: page-out (``out_*``, ``out_ready``)
     - M4
     - the whole edge, in bus and bit order from the south
   * - North
     - 29: write notices (``wn_*``)
     - M5
     - 40% to 62% of the base's die width from the west corner
   * - South
     - 102: APB, clocks, resets, scan
     - M5
     - from 30% of the base's die width

The west, north and south pins of the narrow revision have the base's names, layers and rectangles;
its east pins are in the base's order, each at the base's y, on its own east edge. The pin
comparison (``make compare-pins``) reads both revisions' databases and fails on any other
difference. You can therefore swap the revisions without rerouting anything but the east interface.

Supplies
--------

``VDD`` (0.7 V nominal) and ``VSS`` are pins on M9, the block's top straps (1.6 um wide, one pair
every 10.8 um), which the controller's grid joins from above. M1 and M2 rails, M5 and M6 straps and
M7 straps under the M9 straps carry the supplies down; each SRAM has its own M5 to M7 grid on its M4
supply pins. The specification's static drop limit of 2% per rail is the block's alone, with its
supplies taken at every M9 strap, so the controller's grid needs its own share of drop.

Hand-off views
--------------

``make`` builds the final database and these views for both revisions, each from the repository and
the installed tools, in ``build/jackdaw_prc/views/`` and ``build/jackdaw_prc_narrow/views/``. The
files take the revision's name; the cell inside is ``jackdaw_prc`` in both.

.. list-table::
   :header-rows: 1

   * - View
     - File (base; the narrow revision's begin with ``jackdaw_prc_narrow``)
     - Use
   * - GDS
     - ``jackdaw_prc.gds``
     - Layout for the controller's assembly, streamed with the platform's layer map
   * - LEF
     - ``jackdaw_prc.lef``
     - Abstract for the controller's placement and routing. M1 to M8 are blocked over the block, and
       the supply pins are on M9.
   * - Liberty
     - ``jackdaw_prc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models, each written in an OpenROAD session with only its own corner loaded
   * - Verilog netlist
     - ``jackdaw_prc.v``
     - Gate-level netlist with scan, without taps, fillers and decaps
   * - SPEF
     - ``jackdaw_prc.spef``
     - Extracted parasitics. The kit has one extraction rule set, so one SPEF serves every corner.
   * - SDC
     - ``jackdaw_prc_func.sdc``, ``jackdaw_prc_shift.sdc``
     - Constraints of each mode as read on the final database

The timing models are written from the functional constraints without ``set_driving_cell``, because
the model would otherwise count the clock port's driving cell into every arc. They carry no derates
or uncertainty, and their insertion delay is wide (about 0.4 to 1.1 ns at SS), so you must time the
block with propagated clocks. The written SDC files give the port delays against a register's clock
pin (the ``-reference_pin`` of the mean arrival), so they serve with the netlist and SPEF, not with
the abstract alone. There is a timing model for the ``func`` mode only.

Estimates
---------

The SRAM macros have typical-only timing and placeholder power. Every timing figure on a path
through an SRAM, every power figure that counts them, the static drop (which sign-off takes from
their Liberty power plus a fixed amount) and the idle ratio's macro power beside the standard cells
are therefore estimates, and the timing carries a 10% derate on the SRAMs at every corner.
