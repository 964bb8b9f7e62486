# Jackdaw-PRC

Jackdaw-PRC is the page recompressor of a CXL memory-expander controller. It takes a raw 4 KiB page
from the read path's decompressor, counts its 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code of at most 12 bits over the values with the highest estimated counts
and the eight classes, and streams the encoded page to the write-path compressor. A host write to a
page in flight aborts it. The block is one flat level, `jackdaw_prc`, in ASAP7 at 900 MHz with 12
SRAM macros, and the narrow revision `jackdaw_prc_narrow` re-fits the same frozen netlist to a
narrower outline.

![Base outline, release 1.0's final database: macros, and cells by threshold flavour](doc/images/jackdaw_prc_rel1_placement.png)

The picture is the base outline's final database of release 1.0 (run rel1, commit 2eff44b): the
page buffer's two SRAM columns on the west, the count banks in the centre, page-in pins west,
page-out pins east, APB, clocks and scan south. Cells are coloured by threshold flavour (RVT blue,
LVT orange, SLVT red) and the clock tree's buffers green; the power grid and the wires are left out.
`make placement-map` draws it (`scripts/placement_shapes.tcl`, then `scripts/placement_map.py`,
which fails on a picture over 400 KB). The narrow revision's is
`doc/images/jackdaw_prc_narrow_rel1_placement.png`.

## Releases

| Release | Commit | Tag | State |
|---|---|---|---|
| 1.0 | 2eff44b | `v1.0`, where tags are kept | The release of record: both revisions SIGNOFF PASS in the run rel1 |
| 1.1 | not made yet | | The flow changes of its issue are in; its run of record has not run (see "Release 1.1, not made yet") |

A clone without tags finds release 1.0 by its hash. To build it:

```
git checkout 2eff44b
ln -s /var/cache/SOME_EMPTY_FOLDER build
make signoff
```

On the machine of rel1 that takes 10 to 11 hours, more than one session; each stage reruns only when
its inputs' content changes and a stopped ECO resumes from its last routed round, so `make signoff`
started again in the same checkout goes on where it stopped. Its figures repeat exactly only on a
machine like the one that made them. On an AMD EPYC of family 19h (AVX2 and FMA, no AVX-512; 15
cores) the flow of 2eff44b repeated rel1's logs line for line to global routing on both revisions
(run rel1b in `runs/index.rst`), while a rebuild on an Intel Xeon at 2.00 GHz with AVX-512 gave the
tree stage of run r10 instead (1,519 hold buffers against 1,521) and another global route.

## Release 1.0

Release 1.0 is commit 2eff44b (tag `v1.0`). Its figures come from the release run rel1, `make signoff`
in a clean checkout of that commit with an empty HOME and `build/` a link to a cache folder. Both
revisions end SIGNOFF PASS:

| Revision | Verdict | Not applicable, and why |
|---|---|---|
| `jackdaw_prc` | SIGNOFF PASS, 29 passed | frozen (the base freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view), levels (no hardened block), record (figures written with `--record`) |
| `jackdaw_prc_narrow` | SIGNOFF PASS, 29 passed, `[frozen]` with 0 changes of logic, ports and pin order against the base's final database | antenna, rebuilt, levels, faults (no planted fault of its own), record |

`signoff run --release` on each revision's final database of the same run ends SIGNOFF PASS with 30
passed (the record compared with `runs/signoff.csv`), and `signoff/pending` is empty. The project's
own checks ran on both final databases in the same run, and each planted fault was caught:

| Own check | `jackdaw_prc` | `jackdaw_prc_narrow` |
|---|---|---|
| Four-state reset check (RTL) | pass: 7 reset cases at the minimum lengths, 6,012 `clk` and 654 `pclk` cycles and 72 reads checked, 0 unknown, run on the same RTL at commit f9753d1, not in rel1; a core reset that needs 41 cycles fails it. It finds unknown values only, so it cannot show that 40 cycles are needed | the same RTL |
| Floorplan check | 53 passed; a moved pin fails it | 54 passed |
| Scan shift on the final netlist | pass; a cut and a swapped chain fail it | pass |
| Idle ratio | 6.91%; every clock gate held open fails it (131.58%) | 7.09% |
| SLVT share | 1.16%; every RVT cell swapped to SLVT fails it | 1.02% |
| Views check | pass; the slow view read as the fast one fails it | pass |
| Frozen netlist | | every stage starts from the base's netlist by hash; one resized inverter stops it |
| Pin comparison | | pass; a moved north pin and two swapped east pins fail it |

The run's stages were built across sessions from one build cache. `make signoff` started in the clean
checkout at commit bcaea31. Commit 5862105 mended the ECO script while the run went on, so the ECO
and the stages after it were built at its inputs, and no later commit up to the tag changed an input
of the flow. Each stage's input hash therefore matched, no stage was built twice, and the run at the
tag found every stage current and ran both sign-off runs and the own checks (rel1 in
`runs/index.rst`).

What is not signed off, or rests on less than a full check:

- Every timing and power figure rests on the SRAMs' typical-only models with a 10% derate, so it is
  an estimate. The SRAM macros are black boxes to DRC and LVS, taken as their LEF pins.
- The narrow revision's port registers of `clk` are 31.2 ps from the mean clock arrival at FF, 1.2 ps
  outside the specification's 30 ps. Sign-off's own bar (55.6 ps) passes, so no sign-off item is
  open for it and it cannot stand in `signoff/pending`. The ECO's balance step found no leaf move
  for its 44 late port registers.
- The DRC deck judges a fifth of the die's windows a run, drawn by seed and weighted to windows with
  more signal wires. On the base's final GDS the default draw and seeds 1 to 27 judged 265 of 294
  windows, and on the revision's the default draw and seeds 1 to 17 judged 242 of 280, each run with
  no marker (counts after the tag, on the same GDS). The rest, mostly over the SRAMs and along the west edge, have not been judged.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to every cell pin, and extracted
  no device. It has no antenna rules.
- The narrow revision's setup margin at SS is 4.0 ps, under the ECO's own 10 ps target (the
  specification asks for no negative slack).
- The netlist view of both revisions keeps every RVT and SLVT filler and decap, because 2eff44b's
  views stage removed only the LVT ones by name. None of them has a Liberty or simulation model, so
  a parent's timer makes black boxes of them. The flow now removes every master of a physical-only
  LEF class and the netlist check fails on any, but release 1.0's views have not been written again.
- No own check counted SLVT cells on release 1.0's clock nets. Its ECO did not reach the last-round
  step that could swap a clock driver to SLVT, and that step is now removed.

## Release 1.1, not made yet

Release 1.0 stays the release of record. Release 1.1's issue asks for the same design and targets,
rebuilt in one `make signoff` run with the closure work at the stage that causes it. What it has
reached (run records rel1b, r14 and n08):

- Flavours before routing: the tree stage swaps the logic to RVT and keeps LVT or SLVT only on paths
  within 20 ps (`flow/lib/flavours.tcl`). The ECO's swap then changed 394 cells on the base and 156 on
  the revision, where release 1.0's changed about 16,200 on each. The idle ratio and SLVT share of
  these databases have not been measured yet (their final databases were not reached).
- No hold buffer on a setup-critical path: hold repair keeps 40 ps of setup at the tree stage and
  10 ps at global routing. Global routing and the route stage meet setup at SS on their own parasitics
  on both revisions (+1.1 / +1.5 ps on the base, +0.8 / +0.8 ps on the revision; release 1.0's base:
  -32.2 / -27.1 ps).
- The revision's clock: the tree stage trims the free-running island's delay chain, and the ECO's
  first extraction of the routed revision read its port registers within 21.0 ps of the mean at SS,
  TT and FF (release 1.0: 46.5 ps there, 31.2 ps at sign-off).
- The ECO routes only the changed nets, and names its fallback to a full re-route. On r14 the
  incremental route stopped again with DRT-1231 in its third pass, on two scan pins that the round did
  not touch, of masters present before routing; the router's source points to the likely cause (run record r14 and
  n08). Its retry stopped the same way on two SE pins, and n08's incremental route stopped in its third
  pass on an SE pin: every incremental ECO route of this design has stopped so (r09, r10, r14, n08).
  The ECO now routes every round in full (about 55 minutes each at 14 threads) and tries the
  incremental route only with `ECO_INCREMENTAL=1`, so release 1.1's ECO does not meet its 45-minute
  aim. r14's base then met every
  target of the ECO after one routed round (setup +6.7 ps at SS on its extraction, under the 10 ps
  that the issue asks; hold +5.0 ps at FF; port registers within 21.4 ps); no sign-off run judged it.
- Each stage's wall time goes to `reports/stage_times.txt` and each log names its machine.

Not reached: one `make signoff` run from a clean checkout in one session, its sign-off and own checks,
`signoff run --release`, and the DRC windows of its final GDS. Until that run, every figure below is
release 1.0's.

## Targets and results

Both columns come from release 1.0's run rel1 (`make signoff` at 2eff44b): the sign-off runs and the own checks on each
revision's final database and its own extraction. Figures marked (est.) rest on the SRAMs'
typical-only models.

| Target | Specification | `jackdaw_prc` | `jackdaw_prc_narrow` |
|---|---|---|---|
| Clock `clk` | 900 MHz (1.111 ns), no negative setup or hold slack at SS and FF | setup +22.7 ps at SS; hold +7.4 ps at FF, +12.8 ps at SS (est.) | setup +4.0 ps at SS; hold +7.8 ps at FF, +15.0 ps at SS (est.) |
| Throughput, sustained workload | at most 1,000 cycles per page | 588 cycles per page, on the RTL and the final netlist | 588, the same netlist |
| Dictionary size | 16 to 32, planned 24 | 16 (nearest the planned cell count; run r01) | the same netlist |
| Cells | about 50,000 (ceiling 100,000) | 71,095 synthesized (65,268 without buffers and ties), 73,366 at the end | 73,452 at the end |
| Outline | die 27,140 to 27,790 um2 (base), 25,100 to 25,700 um2 (narrow) | 208.44 x 131.76 um, 27,464 um2 | 192.78 x 131.76 um, 25,401 um2 |
| Starting utilization | 51% (base), 55% (narrow) | 50.8%, aspect 1.602; 57.1% at the end | 55.0%, core 188.46 x 127.44 um; 61.9% at the end |
| Scan | 8 chains, 0 to 6 balanced on `clk`, 7 on `pclk` | 7 x 1,785 or 1,786 flops, 192 flops; the shift simulation passes on the final netlist | the same chains; the shift simulation passes on its final netlist |
| Port registers against the mean clock arrival | within 30 ps at every corner | 24.7 / 23.3 / 24.0 ps at SS / TT / FF | 28.7 / 29.2 / 31.2 ps at SS / TT / FF, so FF misses by 1.2 ps (sign-off's 55.6 ps passes) |
| Clock-pin slew | at most 60 ps at typical | 38.7 ps worst | 53.3 ps worst |
| Signal slew | at most 320 ps | 298.6 ps worst (FF) | 306.0 ps worst (FF) |
| SLVT share | at most 28% of cells | 1.16% (852 of 73,366 cells) | 1.02% (749 of 73,452 cells) |
| Global-route overflow | none | 0 on every layer | 0 on every layer |
| Detailed routing, DRC, LVS | clean | 0 router markers on every route; DRC deck and GDS comparison pass | the same |
| Static IR drop | 2% per rail | 1.17% VDD, 1.07% VSS (est.) | 1.18% VDD, 1.45% VSS (est.) |
| Power on the sustained workload | reported | 86.29 mW at SS, of which 68.89 mW macros (est.) | 86.50 mW at SS, of which 68.91 mW macros (est.) |
| Idle power | at most 15% of full-load standard-cell power | 6.91% (1.218 of 17.637 mW at SS, both terms, with the final database's SPEF); macros 1.602 and 33.322 mW beside it (est.) | 7.09% (1.264 of 17.822 mW); macros 1.602 and 33.322 mW (est.) |
| Pins of the revision | west, north and south as the base's; east in the base's order at the base's y | | west 287, north 29 and south 102 pins equal to the base's by name, layer and rectangle; 260 east pins in the base's order at the base's y on the revision's edge; 12 macros in the base's places |

## How the design got here

The RTL is frozen at commit 58a9155 (`rtl/` unchanged since). From then on an RTL change needs a
reason from a report, a review or a failing test. The bench covers 99.3% of the RTL's lines and
98.7% of its branches, and coverage runs in CI. The surviving mutants and the known weaknesses that
no test answers yet are listed in the specification, section "Surviving mutants and known weaknesses".

The run records in `runs/index.rst` give each run that decided something, failed ones too. Sign-off
closed class by class from r07 (routing, DRC, LVS, slack, clocks, electrical and IR open) through
r10 and r13 on the base and n06 and n07 on the revision, which each passed sign-off on databases that
were not made by one plain `make`. rel1 is the first run in which `make signoff` built both revisions
from a clean checkout.

`make signoff` at release 1.0 needed about 10 to 11 hours, more than one session: each revision took
about 1.5 hours to its routed database and 2 to 3.5 hours of ECO, each ECO round routing every net
again. Only one detailed router runs at a time in 47 GB (24 to 28 GB each), under the flow's router
lock (`FLOW_ROUTER_LOCK`), and since release 1.1's changes it runs at `FLOW_ROUTE_THREADS` (14).
`make signoff` builds both revisions side by side once the base is placed, and signs each off as soon
as it is built. Each stage reruns only when its inputs' content changes, and a stopped ECO resumes
from its last routed round of the same inputs (each routed round's database carries a stamp of the
ECO's input hash), so a stop loses at most the stage or round that was running. On the machine of
rel1b the stages took (r14 and n08, both revisions side by side): synthesis 0.7 minutes, placement
9 to 10, the tree stage 7 (base) and 15 (revision), global routing 3, detailed routing 53 and 60
minutes at 14 threads, and the ECO's first repair 14 minutes. An incremental ECO route
(`ECO_INCREMENTAL=1`) took about 25 minutes to the third pass, where each of them stopped.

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
| `bash .ci/run` | The test command: model self-test, bench with coverage, mutants and the planted faults, the four-state reset check and its planted fault, flow through global placement, early sign-off and the floorplan check, and for the narrow revision its floorplan, early sign-off and the pin comparison with the base (14 minutes 8 seconds in a clean clone of 1601656 beside a detailed router, and 14 minutes 7 seconds at release 1.0's commit beside a sign-off run; 27 to 30 minutes in early landings) |
| `make model` | Model and decoder self-test |
| `make cases` | Writes the page vectors in `tests/cases/` from the model |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make four-state` | Four-state Icarus run of seven reset cases from power-up, each reset held for exactly its minimum length; no control output may be unknown (specification, Verification) |
| `make synth` ... `make final` | Flow stages synth, floorplan, pdn, place, cts, grt, route, eco and final; each writes `build/jackdaw_prc/STAGE.odb` and reruns only when its inputs' content changed; OpenROAD runs at `FLOW_THREADS` (10 by default, as the runs of record) and the detailed router at `FLOW_ROUTE_THREADS` (14); `reports/stage_times.txt` gets each stage's wall time, and each log names the machine (`scripts/machine.sh`) |
| `make` | Both revisions' flows to the final database and GDS, and their hand-off views |
| `make views` | Hand-off views in `build/jackdaw_prc/views/` (`FLOW_BLOCK=jackdaw_prc_narrow`: the revision's, in its own folder; see the integration notes), then the views check (each Liberty view loads, clock to output grows from fast to slow) and the netlist check (every master of the netlist view has a Liberty model, and none is a tap, filler or decap) |
| `make STAGE FLOW_BLOCK=jackdaw_prc_narrow` | A stage of the narrow revision, in `build/jackdaw_prc_narrow/`; it starts from the base's `synth.v` and stops unless its sha256 is the frozen netlist's |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-narrow` | The same check on the narrow revision, with its own outline |
| `make compare-pins` | Compares the narrow revision's pins and macros with the base's on both floorplans (`PINS_STAGE=final` on both final databases; the script alone with `PINS_BASE_STAGE` reads the base at another stage) |
| `make scan-shift` | Traces and shifts every scan chain of the final netlist (add `FLOW_BLOCK=jackdaw_prc_narrow` for the revision, here and in the next two) |
| `make idle-ratio` | Idle over workload standard-cell power at SS on the final netlist, limit 15% |
| `make slvt-share` | SLVT share of the final cells, limit 28%, and the SLVT cells on the clock nets traced from `clk` and `pclk`, limit 0 |
| `make congestion-map` | Track usage per layer from the routed database |
| `make drc-seed DRC_SEED=N` | A DRC-only sign-off run with another draw of windows on the final GDS, in `build/signoff/NAME_drc_seedN` (`FLOW_BLOCK` names the revision; builds nothing) |
| `make drc-windows` | Counts the windows that the sign-off run and every `drc-seed` run on the same final GDS judged (`scripts/drc_windows.py`) |
| `make signoff` | Both revisions from the checkout (side by side once the base is placed, one detailed router at a time), then for each revision as soon as it is built the whole sign-off with `--record` (`build/signoff/jackdaw_prc`, `build/signoff/jackdaw_prc_narrow`, at `SIGNOFF_THREADS`, 5) and its own checks (on the base every check and its planted fault, on the revision its floorplan check, scan shift, idle ratio, SLVT share, views check and netlist check), and last the pin comparison of both final databases and its faults; a revision whose build fails is not signed off and make fails. `build/machine.txt` names the machine and `build/signoff_times.txt` lists each step's wall time |
| `make placement-map` | Picture of a database's macros and cells by threshold flavour, without grid and wires (`MAP_STAGE`, `final` by default), in `build/NAME/images/STAGE.placement.png`; it fails over 400 KB |

Each own check is seen to fail once on a planted fault: `four-state-fault` (a core reset that needs
`rst_n` low for 41 cycles), `check-floorplan-fault`, `scan-shift-fault`, `idle-ratio-fault`,
`slvt-share-fault`, `slvt-clock-fault` (one clock buffer swapped to SLVT), `views-check-fault`,
`views-netlist-check-fault` (the netlist view written with only the LVT fillers, decaps and tap
removed), `compare-pins-fault` (a moved north pin, then two swapped east pins) and
`netlist-check-fault` (the frozen netlist with one inverter resized). The sign-off's
`faults` check also sees the four-state check fail on a core reset that never asserts.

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
