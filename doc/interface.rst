Jackdaw-PRC interface
=====================

Jackdaw-PRC takes raw 4 KiB pages on a 256-bit valid/ready stream from the west, watches host-write
notices from the north, and sends each encoded page on a 256-bit valid/ready stream to the east,
with an abort flag. A 32-bit APB slave on the south edge holds control, status and counters. This
document gives every rule that you can observe at the ports and registers. The encoded stream
itself is defined in the specification, section Stream format.

Cycle numbers below are ``clk`` cycles, and "in cycle t" means the value at the pins during cycle t,
sampled by the rising edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, synchronous
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Page-in beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Page-in ready, from a flop
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - Page-in beat, word k in bits 32k+31 to 32k
   * - ``in_page``
     - in
     - 28
     - ``clk``
     - Page number, taken from the first beat of a page
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - Last beat of a page
   * - ``wn_valid``
     - in
     - 1
     - ``clk``
     - Host-write notice valid
   * - ``wn_page``
     - in
     - 28
     - ``clk``
     - Page number of the notice
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Page-out beat valid, from a flop
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Page-out ready, enables the output register directly
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - Page-out beat, from flops
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - Last beat of a page's stream, from a flop
   * - ``out_abort``
     - out
     - 1
     - ``clk``
     - Discard the current or just-ended stream, from a flop
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - APB read data, from flops
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - APB ready, from a flop
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - APB error, from a flop
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate. Hold it at 0 in operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

The parameter ``DICT_SIZE`` (16 to 32, default 16) sets the dictionary size D. It changes the
stream's header (7 beats at D = 16, 8 at 24, 9 at 32) and nothing else at the ports. You can read it
from the DICT register.

Page-in
-------

A beat transfers in a cycle in which ``in_valid`` and ``in_ready`` are both high. Once you raise
``in_valid``, keep it high with ``in_data``, ``in_page`` and ``in_last`` stable until the beat
transfers. While ``rst_n`` is low you may lower ``in_valid``, which withdraws the offer and clears
its abort mark. Do not wait for ``in_ready`` before you raise ``in_valid``, because ``in_ready``
rises only after the block has seen ``in_valid`` high. ``in_ready`` can fall and rise again at any
point of a page.

A page is 128 beats in word order, with ``in_last`` on beat 127. The page number is taken from
``in_page`` on the first beat, and ``in_page`` is ignored on the other beats. You can send the next
page's first beat in the cycle after ``in_last``.

``in_ready`` is low in these cases:

* while the core is in reset and in its reset pipeline (see Resets),
* while no half of the page buffer is free for a new page,
* between pages while ``CTRL.enable`` is 0 (a page whose first beat was accepted is taken to its
  ``in_last``),
* for up to 4 cycles after ``in_valid`` rises on an idle block, while the clock tree wakes up.

A page holds its half from its first beat at least until the first beat of its stream is presented,
unless a notice or a malformed ``in_last`` drops it earlier. While two such pages are in the block,
the first beat of a third page is not accepted.

Malformed pages
~~~~~~~~~~~~~~~

A page whose ``in_last`` comes on a beat before beat 127, or that reaches beat 127 without
``in_last``, is malformed. Every beat up to and including ``in_last`` is accepted and dropped,
nothing is sent at page-out, and MALFORMED counts the page once. A malformed page is not counted in
PAGES_ABORTED, even when a notice also matched it. The next beat after ``in_last`` is the first beat
of a new page, so one malformed page never shifts the framing of later pages.

Page-out
--------

A beat transfers in a cycle in which ``out_valid`` and ``out_ready`` are both high. ``out_ready``
enables the output register directly, so after a transfer the next beat can be presented in the
next cycle. Once ``out_valid`` is high, ``out_data`` and ``out_last`` stay stable and ``out_valid``
stays high until the beat transfers, unless ``out_abort`` withdraws it. You can hold ``out_ready``
low for any number of cycles, and ``out_ready`` has no effect while ``out_valid`` is low.

Each page's stream is H header beats followed by ceil(L/256) payload beats, with ``out_last`` on the
final beat. Bits 27 to 0 of the first beat hold the page number. Pages leave in the order in which
their first beats were accepted, without the aborted and malformed ones.

A stream is open from the cycle in which its first header beat is presented with ``out_valid`` until
its ``out_last`` transfers. After ``out_last`` transfers in cycle c, ``out_valid`` stays low in cycles
c+1 to c+8. This gap lets a late notice cancel the page that just ended.

Committing a page
~~~~~~~~~~~~~~~~~

As the receiver, you must treat a stream as follows:

* Collect the beats from the first header beat to ``out_last``.
* Discard the stream if ``out_abort`` is 1 in any cycle while it is open or in cycles c+1 to c+8.
* Otherwise commit the page at the end of cycle c+8.

``out_abort`` is 1 for exactly one cycle per aborted stream, whatever ``out_ready`` is, and
``out_valid`` is 0 in that cycle. The pending beat is withdrawn and the stream is closed. The next
stream may start in the cycle after ``out_abort``. ``out_abort`` is also held at 1 while the core is
in reset (see Resets), and then the stream that was open, or still in its gap, must be discarded in
the same way.

Write notices and aborts
------------------------

A notice is a cycle with ``wn_valid`` high. It has no handshake, so you can send one every cycle. A
notice for page P in cycle t aborts every page numbered P that, in cycle t, is

a) offered at page-in, with ``in_valid`` high and ``in_page`` equal to P and its first beat not
   accepted before t,
b) in flight, with its first beat accepted in cycle t or earlier and its stream not yet closed, or
c) closed, with its ``out_last`` accepted in a cycle c such that t is at most c+5.

An aborted page is never committed. PAGES_ABORTED counts each aborted page once, however many
notices match it. What the abort does depends on where the page is.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Page P in cycle t
     - Outcome
   * - Offered and waiting, including while ``in_ready`` is low for a wake, a full page buffer,
       ``CTRL.enable`` = 0 or a core reset
     - P stays marked until its first beat is accepted. Then all its beats up to ``in_last`` are
       accepted and dropped, and nothing is sent at page-out.
   * - First beat accepted in cycle t
     - As above
   * - Being accepted (first beat before t, ``in_last`` in t or later)
     - The rest of the page is accepted and dropped, and nothing is sent at page-out.
   * - In the page buffer, stream not open in cycle t+2 or earlier
     - P is dropped before its stream starts. There is no ``out_abort``.
   * - Stream open in cycle t+2 or earlier, ``out_last`` not accepted before cycle t-5
     - ``out_abort`` is 1 in cycle t+3 and ``out_valid`` is 0 in t+3. If ``out_last`` was already
       accepted in c, cycle t+3 falls in c+1 to c+8.
   * - ``out_last`` accepted in c, with t at least c+6
     - No effect. P is committed at the end of c+8.
   * - Not in the block and not offered
     - No effect

During a core reset a notice marks the offered page, and rule c still applies to a page in its
gap. The reset drops every other page in flight.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Notice for P in the same cycle as P's first beat
     - P is aborted (rule a and b)
   * - Notice for P while P waits at page-in, before a wake, or during a core reset
     - P is aborted and dropped when it is accepted
   * - Notice for P in the cycle in which P's ``out_last`` transfers
     - ``out_abort`` in c+3
   * - Notice for P in cycle c+5, or c+6, after P's ``out_last``
     - Aborted (``out_abort`` in c+8), or committed
   * - Two pages numbered P in flight, at any of the steps above, or one in flight and one offered
     - Both are aborted, each as its step gives, and PAGES_ABORTED counts two
   * - Notice for P while page Q is streaming
     - Q is not affected, and P is dropped as its step gives
   * - Abort while ``out_ready`` is low
     - ``out_abort`` is 1 in t+3 regardless
   * - Notice for the page in its gap while the next page is ready
     - ``out_abort`` in the gap, and the next page's header starts in c+9 at the earliest
   * - ``CTRL.enable`` written to 0 while a page is being accepted
     - The page is taken to ``in_last`` and sent. The next first beat waits.
   * - APB read of a counter in the cycle in which a new snapshot lands
     - The read returns the whole old or the whole new value of that register. Two reads can see
       different snapshots.

Resets
------

Both resets are active low and synchronous. Both clocks must run while either reset is asserted.
Outside the resets, ``pclk`` may stop at any time, and the registers are final 8 ``pclk`` cycles
after it runs again. ``clk`` may stop once no page is offered or in flight and the registers are
final. A CTRL write made while ``clk`` is stopped acts when it runs again.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 40 ``clk`` cycles
     - Every page in flight is lost, including a page in its gap, except one whose gap ends before
       ``out_abort`` rises, which is committed unless a notice aborted it. The core counters are
       cleared. The APB registers keep working with zero wait states, and CTRL keeps its value.
       STATUS[4] reads 1. The offered-page mark survives.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - CTRL returns to 0x1 and the APB copies of the counters to 0. Page traffic goes on
       undisturbed. After the reset the core sends a fresh snapshot, so the counters read their
       core values again.

Core reset timing
~~~~~~~~~~~~~~~~~

Let r be the first cycle with ``rst_n`` low at the pins and q the first cycle with ``rst_n`` high
again.

* ``in_ready`` is low from cycle r+2 at the latest. Beats that transfer before it falls belong to a
  page that the reset drops.
* ``out_abort`` is 1 and ``out_valid`` is 0 from cycle r+4 at the latest until the reset pipeline
  ends. ``out_abort`` returns to 0 by cycle q+8.
* ``in_ready`` can rise from cycle q+4, and it rises by cycle q+8 when ``in_valid`` is high and
  ``CTRL.enable`` is 1. An offer made in the first cycle after the reset is accepted then. The
  count table is cleared in the 130 cycles after the reset, overlapping the first ingest, so the
  first page only starts its classification later.
* STATUS[4] reads 1 within 4 ``pclk`` cycles of r, and 0 within 4 ``pclk`` cycles after the reset
  pipeline ends. Every counter reads 0 during the reset and after it until it changes.
* Notices are taken in every cycle, during the reset as well (see Write notices and aborts).

APB reset timing
~~~~~~~~~~~~~~~~

``pready`` is low while ``presetn`` is low and during its reset pipeline, so no access completes
then. An access that starts in the first ``pclk`` cycle with ``presetn`` high completes with wait
states, with ``pready`` high at most 4 ``pclk`` cycles after ``presetn`` rose. An access held
through the reset completes in the same way. The counters read 0 until the fresh snapshot arrives,
at most 8 ``pclk`` cycles after ``pready`` returns, including when the block is idle.

Both resets
~~~~~~~~~~~

When both resets are asserted for at least their minimum lengths, in any order and overlap, every
register returns to its reset value, the pages in flight are lost as in a core reset alone, and each
port resumes as after its own reset. At power-up, assert both resets with both clocks running, and
hold ``in_valid`` low for at least one ``clk`` cycle while ``rst_n`` is low. The offered-page mark
has no reset, because it must survive a core reset, and a low ``in_valid`` clears it.

APB registers
-------------

Registers are 32 bits wide at word-aligned offsets of ``paddr``. Every access completes with zero wait
states outside the APB reset, with ``pready`` high in the access phase.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] enable. When 0, no new page is accepted. A write of enable takes effect at page-in
       within 4 ``clk`` cycles after the access completes. Other bits are ignored on write.
   * - 0x004
     - STATUS
     - RO
     - 0x0
     - [0] busy, [3:1] pages in flight (0 to 4), [4] core in reset
   * - 0x008
     - PAGES_OUT
     - RO
     - 0x0
     - Pages committed, counted at the end of the gap (c+8), wraps
   * - 0x00C
     - PAGES_ABORTED
     - RO
     - 0x0
     - Pages dropped by a notice, each once, wraps
   * - 0x010
     - OUT_BITS
     - RO
     - 0x0
     - Sum of the payload lengths L of committed pages, wraps at 2^32
   * - 0x014
     - LAST_SIZE
     - RO
     - 0x0
     - [15:0] payload length L of the last committed page
   * - 0x018
     - MALFORMED
     - RO
     - 0x0
     - Malformed pages, wraps
   * - 0x01C
     - DICT
     - RO
     - D
     - [5:0] ``DICT_SIZE``

Bits not listed read 0.

The pages in flight are the pages whose first beat was accepted and that are not yet committed or
dropped. A page that a notice aborts is counted in PAGES_ABORTED, and leaves the pages in flight,
when the block drops it: at its ``in_last`` if it is offered or being received at the notice, when
the code builder has finished with it if its classification has begun, and otherwise within 8
cycles of the notice. Busy is 1 while any page is in flight or the count table is being cleared
after a core reset.

An access to any other offset, including one with ``paddr[1:0]`` not zero, reads 0, writes nothing
and completes with ``pslverr`` high. A write to a read-only register is ignored and completes with
``pslverr`` high. Every other access completes with ``pslverr`` low.

Counter snapshot
~~~~~~~~~~~~~~~~

STATUS[3:0] and the counters live in the core and reach the APB side as one snapshot over a toggle
handshake. STATUS[4] comes through a synchronizer instead. A new snapshot is sent whenever a value
changes, and the root clock gate stays open until the APB side holds the latest values. Every
register is therefore final at most 8 ``pclk`` cycles after the last event that changed it, such as
the commit at c+8, and stays final while the block is idle. Busy can read 1 for that time after the
last page.

Throughput
----------

On the sustained workload, with ``out_ready`` high and no aborts, the block takes at most 1,000
``clk`` cycles a page at every D, about 3.7 GB/s. The plan gives 620 to 810 cycles at D = 24 and about
880 at D = 32 with the worst scan. The testbench prints the measured figure as
``FIGURE cycles_per_page N``.

A page's stream keeps pace with the encoder, which reads four words of the page a cycle. If every
beat of a stream transfers in the cycle in which it is first presented, ``out_last`` transfers at
most H + 264 cycles after the cycle in which the first header beat is presented (271 cycles at
D = 16). That is H header beats, 256 cycles for the 1,024 words and 8 cycles for the encoder
pipeline. The testbench checks this on every such stream.
