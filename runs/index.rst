Run records
===========

Each run that decided something has a row here and a short record below. Slack is setup slack at
SS (0.63 V, 100 C) with the functional constraints, 5% derates, the 10% SRAM derate and the 33 ps
uncertainty. Up to r04 it comes from placement parasitics and ideal clocks. From r05 on the row gives
the last stage that the run reached, with propagated clocks after the tree and the parasitics of that
stage (placement estimates after the tree, global-route estimates after global routing). Hold is at
FF and SS together from the clock tree on. Every timing figure rests on the SRAMs' typical-only
models and is an estimate until the sign-off extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 12 8 10 8 10

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cells (placed)
   * - r01
     - working tree before commit 5542a55, D = 24
     - global placement
     - -576.4
     - -106.2
     -
     - not run
     -
     - 75,996
   * - r02
     - working tree before commit 0037a6d, D = 16
     - global route
     - +56.1
     - 0
     -
     - 0
     -
     - 68,585
   * - r03
     - 8e26ebd, D = 16
     - global route
     - +124.5
     - 0
     -
     - 0
     -
     - 68,852
   * - r04
     - 58a9155, D = 16
     - global route
     - +92.6
     - 0
     -
     - 0
     -
     - 68,887
   * - r05
     - 58a9155, flow of 600beb0
     - detailed route, stopped after its second iteration
     - +1.0 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 7,752 router markers
     - 69,482 placed, 15,664 um2 after global route
   * - r06
     - 58a9155, gate-by-gate scan order, trunk rule of double spacing (flow of 044f2fb)
     - detailed route, stopped in its 17th pass with 6 markers left
     - +2.4 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 6 router markers (M4 spacing at SRAM pins)
     - 69,500 placed, 15,606 um2 after the second tree
   * - r07
     - 58a9155, cell padding, hold margin 5 ps, port-register balance (flow of 194c308)
     - final, whole sign-off
     - +0.1 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 6 router markers (M4 spacing at SRAM pins)
     - 69,729 placed, 15,040 um2 after global route
   * - r08
     - 58a9155, stacked-SRAM gap, M6 pin width, SRAM grid (flow of 1fab47a)
     - detailed route; ECO stage started
     - +2.6 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 0 router markers
     - 69,681 placed, 15,020 um2 after global route
   * - n01
     - 58a9155, narrow revision, chains stitched by its own locations
     - global route
     - +1.1 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - not routed
     - 69,643 placed, 14,997 um2 after global route
   * - n02
     - 58a9155, narrow revision with the base's scan chains
     - global route
     - +0.9 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - not routed
     - 69,648 placed, 15,012 um2 after global route
   * - r09
     - 58a9155, r08's flow with the ECO fixes of this record (flow of ead7d6f)
     - final, whole sign-off
     - +8.0 (sign-off)
     - 0
     - +1.5 at FF (sign-off)
     - 0
     - 0 router markers; deck clean on the windows judged
     - 74,695 placed, 10,899 um2 of cells (57.8%)
   * - n03
     - 58a9155, narrow revision, flow of 4d71758
     - detailed route, stopped in its second pass
     - +11.4 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 32,436 router markers after the first pass
     - 69,554 placed, 15,042 um2 after global route

r01: first placements at D = 24
-------------------------------

The first synthesis at the planned dictionary size gave 73,049 cells (9,310 um2 of cells and
4,013 um2 of macros), against the plan's 50,000. The packer (21,281 cells) and the code builder
(17,993) held half of them. The first placement missed setup by 370 ps, and a second placement of
a later working tree by 576 ps. The endpoints that failed, grouped by register:

.. code-block:: text

   u_encode_lane[0..3].enc_bits   44 each   -550 to -576
   u_encode_lane[0..3].enc_len     6 each   -477 to -518
   u_packer.out_data              58        -131.7
   u_packer.skid_data             32         -98.2
   u_packer.accumulator          102         -79.2
   u_encode.read_count             2         -62.7
   u_encode.credits                2         -19.5
   u_code_builder.length_code      9          -8.6
   u_packer.total                  1          -2.6

The worst path ran from the encoder's half select (``u_encode.rdb_half``) through the code-bank
multiplexer, the dictionary fan-out to four lanes, 32-bit compares and the code select into
``enc_bits``, about 20 cells and 1,430 ps. The page buffer's read register sits west and the lanes
east, so the word also crossed the die in that cycle. The page-out paths started at ``out_ready``
(450 ps into the cycle) and went through the output register's load logic.

The fix was made in the RTL. ``DICT_SIZE`` was set to 16, the accepted size nearest the planned
cell count. The encoder lanes got three stages (a word register beside the lane, a registered one-hot
hit and class, then the code select), the code-bank select became a register loaded at the start of
a page, and the credit buffer grew from four to eight entries so that the emit pass still takes one
group a cycle. ``out_ready`` now only selects between precomputed values at the page-out and skid
registers. The throughput stayed at 588 cycles per page.

r02: pipelined encoder at D = 16
--------------------------------

Placement met setup with 56 ps to spare, and global routing had no overflow (M2 38%, M3 31%, M6
11% of the resources used). The remaining near-critical paths were in the code builder
(``insert_weight``, ``length_code``) and in the sequencer's malformed counter, which started at the
ingest's ``fill_malformed``. The builder's state decodes and its list rotate enable were made
registers, and the counter's increment was formed from the counter alone with the ingest's pulse
selecting it. The cycle counts at the ports did not change.

r03: the landed state
---------------------

This is the CI run of commit 8e26ebd on a clean checkout (RTL as committed in 0037a6d), at eight
threads. Synthesis gave 71,127 cells with 9,204 um2 of cells and 12,693 flops, all ``DFFHQNx1``,
which has a scan twin. The floorplan sized the core to 204.12 x 127.44 um (die 208.44 x 131.76 um)
for 50.8% starting utilization at an aspect of 1.602. Placement gave 68,852 cells, of which 3.8%
are SLVT, and met setup with 124.5 ps to spare. Hold, with ideal clocks, had 13.1 ps.

.. code-block:: text

   place: 68852 cells, LVT 16548, RVT 49696, SLVT 2608 (3.8%)
   place: wns 124.5 ps, tns 0.0 ps
   worst slack min 13.12
   M2  620875  239900  38.64%  0 / 0 / 0
   M3  803653  247184  30.76%  0 / 0 / 0
   M6  477098   50102  10.50%  0 / 0 / 0
   Total 3640086  674026  18.52%  0 / 0 / 0

The worst path runs from ``u_ingest.drop_aborted`` through the aborted-pages counter's carry chain
into ``u_sequencer.pages_aborted[29]``, about 15 cell levels, and logic rather than wire dominates.
The next paths are in the code builder (``step`` to ``insert_weight`` and ``class_weight``), also at
about +125 ps. Every port budget is met: page-in with 458 ps to spare, notices 407, ``out_ready``
227 and page-out 330 (figures from the same netlist in a placement of the same settings).

An earlier placement of the same netlist missed by 370 ps because global placement ran with
``-skip_io``, so the placer ignored the pins and put output buffers up to 140 um from their pins.
The flow now places with the pins in view.

The cell count is 1.42 times the planned 50,000 at the smallest accepted dictionary, so it is
reported here rather than changed. The packer holds 25,898 cells (its 512-bit accumulator and
shifter, the header multiplexer, the eight-entry credit buffer and the enable multiplexers of a
library without enable flops) and the code builder 13,755 (the sorted dictionary list and the
symbol sort array with their insertion multiplexers and comparators). Not run in this record:
clock tree, routing, extraction and the whole sign-off.

r04: the four-state check and the builder's scan exit
-----------------------------------------------------

This is the CI run of commit 58a9155 on a clean checkout, which adds the four-state check and
rewrites the code builder's scan exit as an if-else so that Icarus elaborates it. The logic is the
same, but synthesis mapped it slightly differently (71,107 cells, 9,205 um2), and placement moved
with it: setup slack fell from +124.5 to +92.6 ps and hold was 12.95 ps. The worst path now runs
in the code builder, from ``active[4]`` into ``node_weight[7][9]`` (the Huffman merge step).
Global routing again had no overflow (M2 38.3%, M3 30.4%). The whole CI run took 29.7 minutes on
eight threads, of which placement took about 20.

.. code-block:: text

   place: 68887 cells, LVT 16627, RVT 49734, SLVT 2526 (3.7%)
   place: wns 92.6 ps, tns 0.0 ps
   worst slack min 12.95
   6 passed, 0 failed

r05: scan, clock tree and global routing
----------------------------------------

This run takes the netlist of r04 through the new stages. The floorplan stage replaced the 12,693
``DFFHQNx1`` flops by ``SDFHx1``, and the placement stage stitched eight chains after global
placement (seven of 1,785 or 1,786 ``clk`` flops, one of 192 ``pclk`` flops). Placement met setup
with 52.8 ps to spare, with scan and the free scan enable, and the floorplan check passed all 52
items, chains included.

The first clock tree was stopped after the repair had started at -625 ps on the page-buffer SRAMs'
write data. The SRAM clock pins of the two page-buffer halves had been taken off before the tree,
like those of the count banks, which left the halves' gates with no sinks. The tree builder padded
the path to each of those gates with 21 delay buffers to match the other branches, and the SRAMs were
then hung on the bare gate output, an ``ICGx1`` driving 114 fF with a 765 ps slew, so they were
clocked 1.27 ns after their data registers.

.. code-block:: text

   Clock clk
    1773.2 source latency u_page_buffer.u_half[0].u_ram[0].u_macro/clk ^
    -474.6 target latency u_page_buffer.rdb_data[57]$_DFF_P_/CLK ^
   1285.4 setup skew

The fix keeps the SRAM clock pins on a gated clock that reaches only SRAMs, so the halves get a tree
of their own, and takes off only the count-bank SRAM pins, whose clock also reaches registers. The
tree also keeps SLVT cells out of its buffers and dummy loads, and the root gate now stands beside
the ``clk`` pin. The second tree met setup with 5.2 ps after repair, with 8,409 hold buffers and a
hold slack of 14.1 ps (margin 15 ps). The mean arrival at the registers was 517 ps at SS and 284 ps
at FF. The port registers' worst distance from the mean was +52 ps at both corners
(``u_sequencer.snap_data[36]`` and ``u_core_reset.port_q``), over the 30 ps that the plan allows, so
row 11 of the design review stays open.

Global routing had no overflow, and the repair on its parasitics left setup at +1.0 ps and hold at
+15.0 ps. The worst setup paths are the code builder's merge step (``node_head_weight[0]`` into
``node_weight[11][9]``) and the notice compare into ``u_sequencer.enc_page``. ASAP7 has no antenna
diode cell, so the antenna repair inserts nothing.

.. code-block:: text

   grt: clk slow: mean 533.7 ps, 619 port registers, worst +44.3 ps at u_sequencer.snap_data[36]$_DFFE_PP_/CLK
   grt: clk fast: mean 293.0 ps, 619 port registers, worst +45.8 ps at u_core_reset.port_q$_DFF_P_/CLK
   grt: wns 1.0 ps, tns 0.0 ps
   M2  571657  258994  45.31%  0 / 0 / 0
   M3  803653  289596  36.03%  0 / 0 / 0
   M6  477098   51137  10.72%  0 / 0 / 0
   Total 3590868  815314  22.71%  0 / 0 / 0

Detailed routing ran for 2 hours 45 minutes on eight threads and was stopped, because its markers
fell too slowly to finish in the session: 35,081 after the first pass, 8,582 after the second and
7,752 after the third, at about 50 minutes a pass and 25 GB. The markers are spread over the die:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7752.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing       85    107      0    551      0    340      0     98      0     92      0
   Rect Only            0    438      0    355      0   1299      0    470      0     18      0
   Short                0    168      5     31      0     11      0      0      0      0      0
   eolKeepOut           0   1737      0    154      0    177      0      3      0    222      0

The rect-only markers gather on M4 and M5, the layers that the clock trunk uses, and the trunk rule
doubled the wire width as well as the spacing, so the wide wires where they meet a via are the first
suspect. The M2 end-of-line markers come from pin access in rows at 60% utilization after the tree's
8,409 hold buffers. Neither cause has been proved.

The whole sign-off then ran on the global-route database (``signoff run signoff/jackdaw_prc.toml -D
stage=grt``), which judges the netlist, placement and macros but has no wires to extract. It passed
lock, design, bench, coverage (lines 99.3%, branches 98.7%), mutants (90% and 80%), gatesim (20
runs on the synthesized and the laid-out netlist), size (71,095 cells), equiv (with ``scan_en`` at 0),
rtl, crossings (153 crossings in five schemes), placement, macros, goals and faults. Every timing
check stopped at the extraction, and drc and lvs found no GDS:

.. code-block:: text

   ERROR parasitics   error run: extraction found no routed net
   FAIL  routing      fail opens: 80839 of 80950 signal nets open
   FAIL  grid         fail pins: 30920 supply pins are on no net of their kind (global_connect ties cells that were added late)
   FAIL  structure    fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": pwdata[10], ...
   ERROR drc          error run: files.gds: there is no file build/jackdaw_prc/grt.gds
   SIGNOFF FAIL jackdaw_prc (not signed off): 14 passed; failed: structure, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

The unread inputs are the APB write-data bits above CTRL bit 0, which the register map ignores, and
they are now listed with that reason (structure passes on the same database). The supply pins are
joined by the final stage's ``global_connect``. The other failures stand in ``signoff/pending``.

The picture below is the global-route database, and the second one is the track usage per layer
from its global-route guides (``make congestion-map`` on ``grt.odb``). M6 over the page-buffer
columns averages 18.3% with a 95th percentile of 43.3%, and no tile of any layer is full.

.. image:: ../doc/images/jackdaw_prc_grt.png
   :width: 600

.. image:: ../doc/images/jackdaw_prc_grt_congestion.png
   :width: 600

The leakage ECO was tried on the global-route database, with global-route estimates in place of the
extraction. It swapped 18,927 cells to RVT and took back 172 on paths within 10 ps of setup, and
setup stayed at +10.3 ps on those estimates. The idle-ratio script on that database (placement
parasitic estimates, SS) then gave:

.. code-block:: text

   Group (mW)                workload      idle
   Sequential                   7.234     0.263
   Combinational                3.750     0.499
   Clock                        6.859     0.351
   Standard cells              17.839     1.113
   Macros (estimate)           33.322     1.602
   IDLERATIO PASS ratio=6.24% (limit 15%) (estimate)

On the placed database before the tree and the ECO the same script gave 19.96% (6.31 mW against
1.26 mW), because the workload then had no clock tree and the LVT flops leaked 0.71 mW in idle.

Of the 12,693 scan links, 7,239 run through one ``HB4xp67`` hold cell and 84 through two or three
(read from the netlist by the scan shift script). The location order puts neighbours of a chain on
different gated branches, whose arrivals differ by up to about 300 ps, and the 15 ps hold margin at
FF then needs a delay cell on most links. That is the cause behind most of the hold buffers.

r06: scan order by clock branch
-------------------------------

This run tests the cause found in r05. The stitch lines the ``clk`` flops up gate by gate from west
to east, and by location within each gated branch, then cuts the line into seven chains, so that
neighbours share a branch. Placement gave +47.2 ps. After the tree, hold repair inserted 6,346
buffers in place of 8,409, but the cell area after the tree fell only from 15,657 to 15,591 um2
(placed: 14,304 um2). Setup after repair was -0.5 ps. The port registers' worst distance from the mean rose to +75 ps, at
``u_core_reset.port_q``, which shows that the builder's balance of the free-running branch varies
from run to run. Most scan links still need a delay cell at FF, so the remaining hold buffers come
from the links' short paths against the 10 ps uncertainty and the 15 ps margin, not from skew.

The order is kept in the flow. The run was then taken on from its placement with the trunk rule
changed to double spacing at the normal width, after the rect-only markers of r05, and with
``global_connect`` after the tree and after global routing, after the grid failure of r05's sign-off.
This second tree needed 7,876 hold buffers, not 6,346, with the same scan order, so the tree's own
variation from run to run is as large as the effect of the order, and the gain of the order is not
established. Global routing had no overflow (M2 45.6%, M3 36.2%), and the repair left setup at
+2.4 ps and hold at +15.0 ps. The port registers' worst distance from the mean was -47 ps at SS
(``u_ingest.beat_data_q[109]``) and +40 ps at FF (``u_core_reset.port_q``).

A detailed route of this database ran for its first pass only, to test the trunk rule, and was
stopped at the end of the session. With the spacing-only rule the rect-only markers on M2 to M5 are
gone (r05 had 381, 618, 1,618 and 863 after its first pass), so the double-width trunk was their
cause. The pass ended with 30,917 markers against r05's 35,081. Most of the rest are end-of-line
keep-out and recheck markers on M2, which point at pin access.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30917.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Recheck             17   5077      0   3296      0    612      0     59      0      3      0      0
   Rect Only            0      0      0      0      0      0      0      0      0    252      0      0
   Short                0   2635     87    373      5    197     17     62      0     47      0      0
   eolKeepOut           0  10662      0    989      0    525      0     42      0     30      0      6

.. code-block:: text

   grt: clk slow: mean 552.1 ps, 619 port registers, worst -47.0 ps at u_ingest.beat_data_q[109]$_DFF_P_/CLK
   grt: clk fast: mean 312.5 ps, 619 port registers, worst +39.5 ps at u_core_reset.port_q$_DFF_P_/CLK
   grt: wns 2.4 ps, tns 0.0 ps

The detailed route of this database was run again from its start in the next session, on eight
threads, and was let run on. The second and third passes, which reroute every region, took 44 and
35 minutes, and the passes after them only the regions with markers:

.. code-block:: text

   pass     1       2      3      4     5     6   7 to 17
   markers  30917   5175   4504   226   28    6   6

So r05 was stopped too early, not on a route that could not converge. The 22 markers of the fifth
pass were M6 spacing at the west pins (``in_data``), which the sixth pass cleared. The six that
stayed are M4 spacing at the lowest read-data pin (``rd_out[0]``, 0.048 um above the macro's lower
edge) of each page-buffer SRAM that stands on another one, against the M4 obstruction of the macro
below, which covers it to its upper edge:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_page_buffer.u_half\[0\].u_ram\[1\].u_macro net:u_page_buffer.u_half\[0\].u_ram\[2\].rd_out\[0\]
     bbox = (18.8560, 65.9040) - (18.8800, 65.9520) on Layer M4

The router cannot clear them, since the pin and the obstruction stand where the floorplan puts
them: the SRAMs of a column abut. A gap of a row or more between the stacked SRAMs of each column
is the fix, and it needs a new floorplan and a full run. The run was stopped in its 17th pass to
free the machine for r07, so it wrote no routed database.

r07: padding, a smaller hold margin and the port-register balance
-----------------------------------------------------------------

This run takes the frozen netlist through the flow with three changes, each from r06's figures:

- One free site on each side of every cell, in global placement and in every legalization, for the
  M2 end-of-line and recheck markers where the pins of abutting cells compete for access.
- A hold margin of 5 ps in place of 15 ps. The constraints already carry the specification's 10 ps
  hold uncertainty, so the margin only covers the step from estimated to extracted parasitics. At
  placement with ideal clocks, 3,599 of the 12,693 scan inputs had 10 to 15 ps of hold slack and
  6,361 had 15 to 20 ps, so the old margin put most scan links under repair.
- A balance step after the tree that brings the port registers to within 20 ps of the mean arrival
  (see the clock tree section of the specification).

Placement met setup with 24.0 ps to spare (r06: 47.2 ps), at 55% by the placer's count, and its
global route had no overflow (M2 50.0%). The tree left the free-running island up to 85 ps late; the
balance step took three buffers off the top of its delay chain (two, then one), which moved the
island early at SS (down to -40 ps) while it stayed near the mean at FF, since the chain's buffers
slow down more from FF to SS than the rest of the tree. Single-register moves then followed: 65 kept
(a buffer of its own on early ones, the net above the leaf for late ones) and 6 taken back. The
resizer's removal message counts cumulatively, so "Removed 3 buffers" after the second bypass means
one more. After hold repair and legalization the port registers stood at:

.. code-block:: text

   cts: clk slow: mean 553.0 ps, 619 port registers, worst -20.3 ps at u_core_reset.port_q$_DFF_P_/CLK
   cts: clk fast: mean 308.7 ps, 619 port registers, worst +24.0 ps at u_ingest.watch_page_q[5]$_DFF_P_/CLK

Hold repair after the tree found 1,845 endpoints and inserted 1,819 hold buffers (r06: 8,857 and
7,876), and setup after repair was +1.7 ps. Global routing had no overflow (M2 51.1%, M3 39.3%); the
repair on its parasitics inserted 167 more hold buffers and left setup at +0.1 ps, on a crossing
path that the constraints bound with a maximum delay, and hold at +5.0 ps:

.. code-block:: text

   grt: clk slow: mean 572.9 ps, 619 port registers, worst -28.9 ps at u_ingest.watch_page_q[15]$_DFF_P_/CLK
   grt: clk fast: mean 320.5 ps, 619 port registers, worst +20.2 ps at u_core_reset.port_q$_DFF_P_/CLK
   grt: wns 0.1 ps, tns 0.0 ps
   M2  571982  292519  51.14%  0 / 0 / 0
   Total  3591193  900407  25.07%  0 / 0 / 0

The port registers moved by up to 9 ps between the tree and global routing, against the 10 ps left
for it, so the 20 ps target of the balance step is not much room.

Detailed routing ran on twelve threads and stopped after its twentieth pass, 1 hour 35 minutes in all
(its first pass 23 minutes, against 38 on eight threads in r06):

.. code-block:: text

   pass     1       2      3      4     5    6 to 20
   markers  29133   5100   3837   183   16   6

The first pass had 10,473 M2 end-of-line keep-out markers against r06's 10,662, with a quarter of the
hold buffers and the free sites beside each cell, so neither the padding nor the hold buffers
decided those markers, and the gain of the padding is not established; the later passes cleared them
as in r06. The six markers left are the six of r06, at the lowest read-data pin of each stacked
page-buffer SRAM. The antenna check found no violation. Setup on global-route estimates of the
routed database was -0.2 ps.

The ECO stage then swapped 19,156 cells to RVT and took none back, timed on +175 ps. That figure
came from a timer with no wires: ``extract_parasitics`` keeps its result to itself until it is
written as SPEF and read back, which the stage did not do. The first sign-off of the final database
found the result:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.24077 ns (at least 0), u_ingest.drop_aborted$_SDFF_PP0_/QN to u_sequencer.pages_aborted[31]$_SDFF_PP0_/D; 1727 of 26222 endpoints miss
        fail hold/func/FF: -0.002005 ns (at least 0), in_page[11] to u_ingest.watch_page_q[11]$_DFF_P_/D; 2 of 26222 endpoints miss
   OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 111 pins over; worst u_encode_lane[0].word_q[25]$_DFF_P_/SI 0.4041 ns (at most 0.32)
   OPEN  lvs          6 of 7 items passed
        fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 4.365 um, ...

The ECO stage now reads the extraction back for each corner and also takes back every swap that
drives a pin beyond 300 ps of slew. The same run showed parasitics, corners, grid and power passing,
so their pending rows go. The 14 shapes missing from the GDS are short wire ends such as
``NEW M2 ( 60849 4365 ) ( 60990 * ) ( 60993 * 0 )`` in the DEF, a 3 nm stub with no end extension at
the end of a routed wire; whether the streamer drops them or the check reads them differently was not
found in this session.

With the ECO reading its extraction back (setup +30.9 ps before the swaps, +11.0 ps after; 16,198
cells stay RVT, 2,943 swaps taken back for setup and 15 for slew), the final stage and the whole
sign-off ran again (``signoff run signoff/jackdaw_prc.toml --record``, both modes):

.. code-block:: text

   OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.003123 ns (at least 0), in_valid to u_ingest.offered$_DFF_P_/D; 3 of 26222 endpoints miss
   OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 121.59 ps (at most 60), u_core_reset.port_q$_DFF_P_/CLK; 38 of 12693 pins over
   OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 58 pins over; worst u_encode_lane[0].word_q[25]$_DFF_P_/SI 0.3294 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
        fail drop/VDD: 4.7586 % (at most 2), 30 mV at u_page_buffer.u_half[1].u_ram[1].u_macro (47.24, 55.104)
        fail drop/VSS: 6.279 % (at most 2), 39.6 mV at u_count_bank[2].u_ram.u_macro (104.136, 48.96)
   OPEN  routing      5 of 20 items passed
        fail rules/Min_Area/M2: 23084 ...
        fail rules/Corner_Spacing/M3: 6268 ...
        fail rules/Metal_Spacing/M4: 6 ... (the six router markers at the stacked SRAMs)
   OPEN  drc          2 of 9 items passed
        fail rule/V1.M2.EN.2: 13616 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
        note: the deck ran on 59 of the die's 294 windows; --seed draws others
   SIGNOFF FAIL jackdaw_prc (not signed off): 14 passed; failed: grid, power, corners, parasitics, sdc, constrained, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical

The failed items were pending rows under which nothing failed any more; they are removed, and the
run wrote ``runs/signoff.csv``. Setup is +11.0 ps at SS, equal to the ECO's own figure on the read-back
extraction, and the port registers' worst distance from the mean is 29.4 ps. The hold misses are
input paths into island port registers that the balance step clocked later with a buffer of their
own, and the clock slew is at the register that it moved onto the trunk net. The drop is at the
SRAMs, which reach the grid only through the M5 straps. The rule failures of the routing and drc
checks are not reported by the router, and their cause was not found in this session. The own checks
on the final database: scan shift passes on every chain, the SLVT share is 1.03%, and the idle ratio
is 6.82% (1.31 of 19.20 mW at SS, macros 1.60 and 33.3 mW beside it, estimates).

.. image:: ../doc/images/jackdaw_prc_final.png
   :width: 600

r07b: where the rule failures of the final database come from
-------------------------------------------------------------

The routing, drc and lvs checks ran on two more databases of run r07 with the flow of 70d111e: the
routed database itself (``-D stage=route``), and the routed database filled and streamed exactly as
the final stage does but without the ECO stage (``routefill``, a scratch stage of this record only).

.. code-block:: text

   route      OPEN  routing  5 of 6 items passed
                    fail rules/Metal_Spacing/M4: 6 ... u_page_buffer.u_half[0].u_ram[1].rd_out[0] at 18.868 44.328 um ...
   routefill  OPEN  routing  5 of 6 items passed  (the same six markers)
              OPEN  drc      3 of 4 items passed
                    fail rule/M6.W.3: 26 ... at (0.40, 6.35) ...; stock blocks have none
              PASS  lvs      gds/wires and every other item

.. list-table::
   :header-rows: 1

   * - Item
     - final (r07)
     - routefill
   * - Min_Area, M2 to M5
     - 26,454
     - 0
   * - Corner_Spacing, M2 to M5
     - 8,203
     - 0
   * - V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M2.S.2
     - 15,281
     - 0
   * - M6.W.3
     - 26
     - 26
   * - GDS wires missing
     - 14
     - 0

Everything but the SRAM markers and M6.W.3 therefore comes from the ECO stage, which ran
``extract_parasitics`` and then wrote its database. The extraction drops the router's patches (the
short metal pieces that the router adds for minimum area and via enclosure), so the ECO database and
everything after it lost them. The 14 short M2 wire ends missing from the GDS were such patches too.
Filling with decaps after routing and streaming break nothing. The fix is to extract only in a session
that never writes a database.

M6.W.3 lies at the west pins: a 64 nm pin is an even multiple of the 32 nm minimum width. The pins
on M6 now take 32 nm. M4 and M5 pins of 64 nm are no even multiple of 24 nm and pass.

r08: SRAM gap, pin width and the SRAM grid
------------------------------------------

This run takes the frozen netlist through the flow of 1fab47a, with three changes from r07's
sign-off: the stacked SRAMs stand 1.08 um apart (the macro placer snaps them to 1.056 um), the west
M6 pins are 32 nm wide, and each SRAM has its own grid with the M7 to M9 straps at 10.8 um (see the
power grid in the specification). Synthesis gave the frozen netlist again, byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - r07
     - r08
   * - Placement
     - setup, cells
     - +24.0 ps, 69,729
     - +65.5 ps, 69,681 (SLVT 3.6%)
   * - Clock tree
     - setup, hold buffers
     - +1.7 ps, 1,819
     - +0.2 ps, 1,665
   * - Global route
     - overflow, M2, setup, hold
     - 0, 51.1%, +0.1 ps, +5.0 ps
     - 0, 51.2%, +2.6 ps, +5.0 ps
   * - Detailed route
     - markers after passes 1 to 5
     - 29,133 / 5,100 / 3,837 / 183 / 16, then 6
     - 29,836 / 4,646 / 3,454 / 103 / 0
   * - Detailed route
     - time
     - 1 h 35 min on 12 threads
     - 2 h 4 min on 10 threads, beside the helpers' runs

The grid costs routing little: at global route M5 rose from 7.4% to 10.5% and M6 from 9.4% to 10.4%
against placement's estimate, and M7 carries 1.0%. Detailed routing ended with no marker, so the six
SRAM markers of r06 and r07 are gone.

The port registers moved between the tree and global routing by far more than in r07. The free-running
island came 45 to 51 ps early at SS while it stayed 5 to 10 ps early at FF, and 60 port registers
stood outside the 30 ps window at SS:

.. code-block:: text

   cts: clk slow: mean 553.0 ps, 619 port registers, worst -18.9 ps at u_ingest.wn_page_q[11]$_DFF_P_/CLK
   cts: clk fast: mean 308.5 ps, 619 port registers, worst +24.0 ps at u_core_reset.port_q$_DFF_P_/CLK
   grt: clk slow: mean 593.6 ps, 619 port registers, worst -50.9 ps at u_ingest.wn_page_q[24]$_DFF_P_/CLK
   grt: clk fast: mean 329.7 ps, 619 port registers, worst +16.7 ps at u_core_reset.port_q$_DFF_P_/CLK

The mean rose by 40 ps at SS on the global routes while the island, whose branch is a chain of
BUFx12 delay buffers, rose by 8 ps. The ECO stage therefore begins its repair round with a balance
of the port registers on the extraction (flow/jackdaw_prc/eco_balance.tcl). On the global-route
database it added one chain buffer above the island (50.9 to 29.9 ps) and buffers ahead of three of
its leaves, and left 29.5 ps at FF at u_core_reset.port_q, the register that the tree stage hung on
a trunk net. That register reads -36.1 ps at SS and +16.7 ps at FF, so no delay centres it at both
corners. The ECO stage (one repair round) was started on r08's routed database at the end of this
session and had not finished, so r08 has no sign-off yet.

.. image:: ../doc/images/jackdaw_prc_r08_route.png
   :width: 600

n01 and n02: the narrow revision to global routing
--------------------------------------------------

Both runs take the frozen netlist (sha256 361b0be4...) through the base's scripts with the narrow
settings, `make grt FLOW_BLOCK=jackdaw_prc_narrow FLOW_THREADS=3`. The floorplan gives a core of
188.46 x 127.44 um and a die of 192.78 x 131.76 um (25,400.7 um2), at 55.03% starting utilization.
The pin comparison passes on the floorplans against the base's floorplan of the same commit: 287
west, 29 north and 102 south pins equal in layer and rectangle, 260 east pins at the base's y on the
edge 15.66 um further west, in the base's order, and the 12 macros in the base's places.

n01 stitched its scan chains by its own locations. The frozen check against the base's final
database (r07's) then failed on logic:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 138 s
           fail logic: 12074 changes: _082032_ (its cell or an input differs), ...

Every change is a scan input on another flop, since each revision ordered its chains by its own
placement. n02 reads the base's chain order from its placement report, so both revisions have one
netlist and one set of test patterns. Its global-route database passes the frozen check against
the base's placement of r08 (`-D stage=grt -D base_stage=...`: logic, ports and pin order, 3 of 3
items). That costs routing: the chains follow the base's placement,
and global routing uses more of every layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - n01
     - n02
   * - Setup WNS at placement, clock tree, global route (ps)
     - +73.8, +0.6, +1.1
     - +59.2, +3.5, +0.9
   * - TNS at every stage
     - 0
     - 0
   * - Hold WNS after global route (ps)
     - +5.0
     - +5.0
   * - Hold buffers after the tree, after global route
     - 1,580, 1,760
     - 1,527, 1,904
   * - Global-route usage M2, M3, M4, M5, M6, M7 (%)
     - 51.6, 41.9, 26.6, 13.5, 11.5, 1.8
     - 55.7, 46.0, 34.9, 16.3, 14.7, 2.5
   * - Global-route overflow
     - 0
     - 0
   * - Port registers against the mean, clk at SS and FF (ps)
     - -38.1, +22.7
     - +35.4, +26.0

r07's global route had 1,986 hold buffers and used M2 51.1%, M3 39.3% and M4 26.2%. The worst setup
endpoint is the root gate's enable from the core reset in both runs, not on the east side. Binned by
distance from the east edge (n01, placement parasitics on the global-route database, propagated
clocks), the worst of the 1,500 worst endpoints within 20 um of the edge is +100.6 ps (`out_ready`
to `u_packer.out_data`), and +87.0 ps from 20 to 40 um (`u_ingest.drop_aborted` to
`u_sequencer.pages_aborted`); r07's base gives +66.2 and +102.9 ps in the same bands. The given-up
strip therefore costs no setup slack at the packer at this stage.

The port registers of `clk` fall outside the 30 ps window at SS in both runs (the notice registers
in n01, `u_classify.cls_class_count` in n02), on estimated parasitics; sign-off measures them after
routing. The floorplan check fails in both runs on `macros/stack_gap`: the stacked page-buffer SRAMs
stand 1.056 um apart where 1.08 is set, because the macro placer moves every second SRAM 0.024 um up
onto the M4 pin grid. The base's floorplan gives the same gap. Detailed routing was not started.

.. image:: ../doc/images/jackdaw_prc_narrow_place.png
   :width: 600

r09: r08's flow on a new machine, with the ECO stage mended
------------------------------------------------------------

This run rebuilt everything from the checkout on a new machine, `make final views FLOW_THREADS=10`
(the ECO's last steps by hand, see below). Synthesis gave the frozen netlist byte for byte, and every
stage to detailed routing repeated r08's figures exactly: placement +65.5 ps and 69,681 cells, tree
+0.2 ps with 1,665 hold buffers, global route +2.6 ps with 136 hold buffers and no overflow (M2
51.2%), detailed routing 29,836 / 4,646 / 3,454 / 103 / 0 markers. On this machine, with nothing
beside it, synthesis took under a minute, placement 10 minutes, the tree 6, global routing 4 and
detailed routing 62 (10 threads, peak 27.6 GB).

The ECO stage needed three mends, each found on this run:

- A scratch run of the repair session on the global-route database (with an estimated SPEF) stopped
  with EST-0104 (inconsistent parasitics state) at the first clock buffer after the balance step had
  edited the tree. Once estimate_parasitics has run, database edits mark their nets, and the resizer
  refuses to start while a net is marked. Reading the extraction back now follows a fresh estimate,
  and the slew repair settles between its upsizing and its buffers.
- The ECO route kept the guides of wired nets cleared. On a scratch copy of the flow's gcd example
  with 25 resized cells that left 5 markers after 20 passes (225 s) against 0 after 4 passes (29 s)
  with the guides kept, so every net keeps its guide.
- The incremental ECO route then stopped with DRT-1231 in its third pass on an untouched scan pin
  (``u_code_bank[1].code_bits[190]`` SI), and once that pin's net had lost its wire, again in the
  third pass on another (``u_packer.buffer_bits[3][10]`` SE). The second attempt now routes every net
  again from its guide (58 minutes, 28,870 / 4,794 / 3,575 / 68 / 7 / 7 / 0 markers, peak 26.3 GB).
  The third attempt of the earlier code was stopped, and that full route, round 1's extraction and
  status and the renaming to ``eco.odb`` were run by hand with the settings that ``eco.tcl`` of
  ead7d6f gives them; ``make final views`` then ran the final stage and the views.

The repair round on the routed extraction (after the Vt swap, 16,242 cells stay RVT) and the status
on the extraction of the routed result:

.. code-block:: text

   round 0, route.odb: slow setup 11.8 hold 19.9 slew misses 3 (worst 339.5), fast setup 274.4 hold -4.9,
     typical setup 191.7 hold 9.5, port registers within 20.3 ps of the mean, clock-slew misses at typical 81 (worst 116.0)
   clock slew, 7 drivers upsized; data slew, 1 buffer added; 17 hold buffers; 50 nets touched
   round 1, eco_1.odb: slow setup 8.0 hold 8.3 slew misses 0, fast setup 274.2 hold -4.1 slew misses 0,
     typical setup 195.2 hold 12.2, port registers within 30.7 ps of the mean, clock-slew misses at typical 2 (worst 62.9)

The 81 clock pins over 60 ps hung on seven nets: 36 on ``clknet_6_42__leaf_clk_encode`` (a BUFx12 with
56 sinks), 38 on four ``clk_classify`` leaves (BUFx8, 11 or 12 sinks), and 7 on two trunk nets of
``clk_regs``, among them ``u_core_reset.port_q`` at 116 ps. The balance step tried one chain buffer
out (38.8 ps, taken back; its take-back put a new buffer at the load, a flaw mended for the next run)
and left the port registers as they were.

The whole sign-off (``signoff run signoff/jackdaw_prc.toml --record``, both modes):

.. code-block:: text

   PASS  slack        (setup +8.0 ps at SS, hold +1.5 ps at FF, +15.4 ps at SS)
   PASS  electrical, routing (0 rule items), lvs, ir (1.17% VDD, 0.90% VSS), drc (59 of 294 windows)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 62.913 ps (at most 60), u_core_reset.port_q$_DFF_P_/CLK; 1 of 12693 pins over
         pass port_skew/func/SS/clk: 0.030745 ns (at most 0.05555), u_core_reset.port_q$_DFF_P_/CLK at 0.4913, mean 0.522
   SIGNOFF FAIL jackdaw_prc (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical; open: clocks

The six failed checks failed only on their pending rows, under which nothing failed any more; the
rows are removed. Every class of r07's sign-off but the clock-pin slew is therefore met on this
database. ``u_core_reset.port_q`` misses the specification's clock-pin slew by 2.9 ps at TT, and it is
30.7 ps early at SS, 0.7 ps outside the specification's 30 ps port window (sign-off's own port-skew
bar, 5% of the period, passes). The register hangs on a trunk net of ``clk_regs`` since the tree
stage's balance step moved it there; upsizing that net's driver brought it from 116 ps. SLVT share
1.19% of the final cells; the scan shift passes on every chain of the final netlist. The idle ratio
(``make idle-ratio``, workload and an equally long idle run, SS, the SPEF view) is 6.63%: standard
cells 1.273 of 19.207 mW (sequential 0.304 of 7.397, combinational 0.567 of 3.888, clock 0.402 of
7.924), macros 1.602 and 33.322 mW beside it (estimates). The own checks' planted faults were seen to
fail on r09's databases: the floorplan check on a moved pin, the view check on swapped corners, the
SLVT share with every RVT cell swapped (92.84%), the netlist check on a resized inverter, and the scan
shift on a cut chain and on a swapped pair of flops.

The DRC deck judges 59 of the die's 294 windows of 10 um a run. Besides the whole run's default draw,
``signoff run ... --only drc --seed N`` ran for seeds 1 to 10 on r09's final GDS, each with its own
``--out``: every one passed with no marker. A scratch reader of the window GDS files that each run
writes (keyed by the extent of their V2 shapes, so two neighbouring windows can fall on one key) finds
217 of the 294 windows judged at least once, so about a quarter of the die has not been judged by the
deck on this database.

.. image:: ../doc/images/jackdaw_prc_r09_final.png
   :width: 600

n03: the narrow revision with r08's flow
----------------------------------------

``make grt FLOW_BLOCK=jackdaw_prc_narrow FLOW_THREADS=4`` from the same frozen netlist (sha256
checked) and r09's scan order. Setup at placement +60.3 ps (69,554 cells, SLVT 3.6%), after the tree
+1.8 ps (1,636 hold buffers), after global routing +11.4 ps with hold +5.0 ps and 493 hold buffers,
no overflow. The port registers of ``clk`` stood -50.9 ps (``u_ingest.in_ready``) at SS and +31.0 ps
(``u_core_reset.port_q``) at FF from the mean on the global-route estimates; the ECO's balance is to
answer that on the extraction. The figures differ from n02's, which ran the flow before the narrow
merge.

Global-route guides, by layer, against the base's r09 (the scripts of ``make congestion-map``, run by hand on the
global-route databases, tiles of 2.28 um):

.. code-block:: text

   layer   narrow mean  p95    max   | base mean  p95    max
   M2         33.9%   55.9%  69.6%   |   31.3%  55.4%  73.7%
   M3         31.8%   54.2%  66.7%   |   27.3%  49.8%  65.3%
   M4         24.5%   53.5%  69.2%   |   18.9%  50.0%  69.2%
   M5         10.0%   38.1%  71.9%   |    6.2%  26.7%  68.1%
   M6          9.6%   41.1%  67.2%   |    7.0%  36.7%  58.2%

No tile overflows; the narrow revision carries more on every layer, most on M4 to M6 east of the
count banks, where the encoder lanes and packer sit. Its worst setup paths at global route are
``u_ingest.drop_aborted`` to ``u_sequencer.pages_aborted`` (+11.4 ps) and ``out_ready`` to
``u_packer.out_data[0]`` (+12.4 ps), the page-out budget at the east edge.

Detailed routing ran on five threads beside r09's sign-off: its first pass ended with 32,436 markers
(the base's: 29,836) after 34 minutes, and the run was stopped in its second pass to give the memory
(23.8 GB) to r10's ECO route. The revision has no routed database yet.

.. image:: ../doc/images/jackdaw_prc_narrow_n03_grt_congestion.png
   :width: 600
