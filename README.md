# Jackdaw-PRC

Jackdaw-PRC is the page recompressor of a CXL memory-expander controller. It takes a raw 4 KiB page
from the read path's decompressor, counts its 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code of at most 12 bits over the page's most frequent values and eight
classes, and streams the encoded page to the write-path compressor. A host write to a page in flight
aborts it. The block is one flat level, `jackdaw_prc`, in ASAP7 at 900 MHz with 12 SRAM macros, and
the narrow revision `jackdaw_prc_narrow` re-fits the same frozen netlist to a narrower outline.

![Base outline, final database of run r09](doc/images/jackdaw_prc_r09_final.png)

The picture is the final database of the base outline from run r09 (see `runs/index.rst`): the page
buffer's two SRAM columns on the west, the count banks in the centre, page-in pins west, page-out
pins east, APB, clocks and scan south, and the power straps over all.

## Targets and results

Figures come from the run named beside them. Sign-off figures are from `signoff run` on r09's final
database with its own extraction; every timing and power figure rests on the SRAMs' typical-only
models with the 10% derate, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 900 MHz (1.111 ns), no negative setup or hold slack at SS and FF | setup +8.0 ps at SS; hold +1.5 ps at FF, +15.4 ps at SS | r09 sign-off |
| Throughput, sustained workload | at most 1,000 cycles per page | 588 cycles per page, on the RTL and on both netlists | r09 sign-off bench, gatesim |
| Dictionary size | 16 to 32, planned 24 | 16 (nearest the planned cell count) | r01 |
| Cells | about 50,000 (ceiling 100,000) | 71,095 synthesized (65,268 without buffers and ties), 74,695 placed at the end | r09 sign-off |
| Starting utilization, aspect | 51%, 1.6 | 50.8%, aspect 1.602, core 204.12 x 127.44 um; 57.8% at the end | r09 |
| Scan | 8 chains, 0 to 6 balanced on `clk`, 7 on `pclk` | 7 x 1,785 or 1,786 flops, 192 flops; the shift simulation passes on the final netlist | r09 |
| Port registers against the mean clock arrival | within 30 ps at every corner | 30.7 ps early at SS at `u_core_reset.port_q`, 0.7 ps outside (TT 13.2, FF 16.9); sign-off's own bar of 55.6 ps passes | r09 sign-off |
| Clock-pin slew | at most 60 ps at typical | 62.9 ps at `u_core_reset.port_q`, the one pin over (r07: 121.6 ps, 38 pins) | r09 sign-off |
| SLVT share | at most 28% of cells | 1.19% of the final cells | r09 |
| Global-route overflow | none | 0 (M2 51.2%) | r09 |
| Detailed routing, DRC, LVS | clean | 0 router markers; sign-off's rule check, DRC deck (default draw and seeds 1 to 10, about 217 of 294 windows) and GDS comparison pass | r09 sign-off |
| Static IR drop | 2% per rail | 1.17% VDD at a count-bank SRAM, 0.90% VSS (estimate) | r09 sign-off |
| Power on the sustained workload | reported | 87.8 mW, of which 68.9 mW macros by the placeholder models (estimate) | r09 sign-off |
| Idle power | at most 15% of full-load standard-cell power | 6.63% (1.27 of 19.21 mW at SS, both terms, with the SPEF view of the final database); macros 1.60 and 33.3 mW beside it (estimates) | r09 final database |
| Narrow revision at 55% | same targets | 55.03%, core 188.46 x 127.44 um, die 192.78 x 131.76 um; pins and macros equal to the base's; setup +5.4 ps, hold -4.3 ps at FF on one scan-shift path, no overflow after global route (estimates); not yet routed with this flow (n03's detailed routing, with the flow before, stopped after its first pass at 32,436 markers) | n04 |

## Status

The RTL is frozen at commit 58a9155 (`rtl/` unchanged since). From then on an RTL change needs a
reason from a report, a review or a failing test. The bench covers 99.3% of the RTL's lines and
98.7% of its branches, and coverage runs in CI.

The design is not signed off. `make` builds every stage to the GDS and the hand-off views, and the
whole sign-off has run on r09's final database in both modes. Every check passes but `clocks`, which
stands open in `signoff/pending`: one register clock pin, `u_core_reset.port_q`, has 62.9 ps of slew at
typical against 60. The same register is 30.7 ps early at SS, 0.7 ps outside the specification's
port window of 30 ps, a miss that sign-off's own port-skew bar (5% of the period) does not catch and
that this table lists. The tree stage's balance step had hung that register bare on a trunk
net. Run r09's verdict line reads FAIL only because six pending rows had nothing left under them;
they are removed.

Run r10 carries the fixes for that cause and has not reached sign-off: the balance step now gives a
moved register a buffer of its own and never the bare trunk net, the tree is built without dummy
loads (no port or skew target needed the 1,278 that the builder added; they were about 19% of the
tree's power at the tree stage, an estimate), and the ECO's move for clock slew leaves clock gates
alone. r10 routed with 0 markers; on the ECO's extraction of its routed database the port registers
stood within 22.7 ps of the mean and `u_core_reset.port_q` was no longer among the clock-slew
misses. Its ECO route stopped on pins without an access point (DRT-1231), and the full re-route from
the guides that follows such a stop had not ended when this state was committed, so the figures in
the table above stay r09's.

Run r09 rebuilt everything from the checkout on a new machine and repeated r08 to the routed database
exactly. Its ECO stage needed three mends found on this run: the estimator is settled before each
resizer command (EST-0104), every net keeps its guide in the ECO route, and after a stop on a pin
without an access point (DRT-1231) the ECO routes every net again from its guide. The last ECO steps
of r09 ran by hand with the settings of `eco.tcl`, as its record says.

The DRC deck judges 59 of the die's 294 windows a run. The default draw and seeds 1 to 10 found no marker on r09's final GDS, and together judged about 217 of the 294 windows (record r09); the rest has not been judged on this database.
The narrow revision reached
global routing with the current flow (n04) and has no routed database or sign-off yet: the router
needs 24 to 28 GB on either outline and the machine 47 GB, so the revision's detailed routing waits
for the base's routes. Its port register `u_core_reset.port_q` came out of the tree 39.9 ps late at
FF; the balance step's new lift takes it to 17.4 ps in a scratch tree stage, leaving the worst port
register at 37.6 ps on placement estimates (record n04).

The stages took about 2 hours 40 minutes in r09 from synthesis to the final database on this machine
(synthesis under a minute, placement 10 minutes, clock tree 6, global routing 4, detailed routing 62 on
ten threads, ECO stage with its full second route about 85, final stage and views 10).

## Tools

The project needs the installed tools of the `chip` machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read in place. Sign-off is the installed `signoff` command, configured
in `signoff/` (`signoff help` explains it), and the project needs it: the Makefile's `signoff` target
and CI call it. The locked limits in `signoff/` are copies and must not be edited. Open sign-off items
stand in `signoff/pending`.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench with coverage, mutants and the planted faults, the four-state reset check, flow through global placement, early sign-off and the floorplan check, and for the narrow revision its floorplan, early sign-off and the pin comparison with the base (14 minutes 6 seconds in a clean clone of commit 799e552 on this machine, beside a four-thread detailed route; 27 to 30 minutes in earlier landings) |
| `make model` | Model and decoder self-test |
| `make cases` | Writes the page vectors in `tests/cases/` from the model |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make four-state` | Four-state Icarus run from both resets; no control output may be unknown |
| `make synth` ... `make final` | Flow stages synth, floorplan, pdn, place, cts, grt, route, eco and final; each writes `build/jackdaw_prc/STAGE.odb` and reruns only when its inputs' content changed |
| `make` | Both revisions' flows to the final database and GDS, and their hand-off views |
| `make views` | Hand-off views in `build/jackdaw_prc/views/` (`FLOW_BLOCK=jackdaw_prc_narrow`: the revision's, in its own folder; see the integration notes) |
| `make STAGE FLOW_BLOCK=jackdaw_prc_narrow` | A stage of the narrow revision, in `build/jackdaw_prc_narrow/`; it starts from the base's `synth.v` and stops unless its sha256 is the frozen netlist's |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-narrow` | The same check on the narrow revision, with its own outline |
| `make compare-pins` | Compares the narrow revision's pins and macros with the base's on both floorplans (`PINS_STAGE=final` on both final databases) |
| `make scan-shift` | Traces and shifts every scan chain of the final netlist (add `FLOW_BLOCK=jackdaw_prc_narrow` for the revision, here and in the next two) |
| `make idle-ratio` | Idle over workload standard-cell power at SS on the final netlist, limit 15% |
| `make slvt-share` | SLVT share of the final cells, limit 28% |
| `make congestion-map` | Track usage per layer from the routed database |
| `make signoff` | Both revisions from the checkout, the whole sign-off of each (`build/signoff/jackdaw_prc`, `build/signoff/jackdaw_prc_narrow`), then each revision's own checks: on the base every check and its planted fault and the pin comparison of both final databases, on the revision its floorplan check, scan shift, idle ratio, SLVT share and views check |

Each own check is seen to fail once on a planted fault: `check-floorplan-fault`, `scan-shift-fault`,
`idle-ratio-fault`, `slvt-share-fault`, `views-check-fault`, `compare-pins-fault` (a moved north pin,
then two swapped east pins) and `netlist-check-fault` (the frozen netlist with one inverter resized),
and the four-state check through the sign-off's `faults` check.

The narrow revision is one flow with the base: `FLOW_BLOCK=jackdaw_prc_narrow` runs the base's
scripts with the settings of `flow/jackdaw_prc_narrow/setup.tcl` read after the base's (55% starting
utilization and the aspect of a 188.46 x 127.44 um core). It never synthesizes. Its macros stand in
the base's places, its west, north and south pins are the base's, and its east pins keep the base's
order and y positions on its own east edge. Its sign-off configuration is
`signoff/jackdaw_prc_narrow.toml`.

`build/` is the output folder. Make it a link to a cache folder if you want results to survive a new
checkout; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and the SRAM models |
| `model/` | Reference model, decoder, page generators |
| `tests/cases/` | Page vectors and expected streams, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`) and the block's setup, floorplan, pins, power grid, clock and ECO files |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |
