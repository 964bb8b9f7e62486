# Jackdaw-PRC

Jackdaw-PRC is the page recompressor of a CXL memory-expander controller. It takes a raw 4 KiB page
from the read path's decompressor, counts its 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code of at most 12 bits over the values with the highest estimated counts
and the eight classes, and streams the encoded page to the write-path compressor. A host write to a
page in flight aborts it. The block is one flat level, `jackdaw_prc`, in ASAP7 at 900 MHz with 12
SRAM macros, and the narrow revision `jackdaw_prc_narrow` re-fits the same frozen netlist to a
narrower outline.

![Base outline, release 1.1's final database: macros, and cells by threshold flavour](doc/images/jackdaw_prc_rel2_placement.png)

The picture is the base outline's final database of release 1.1 (made in run rel2 and left unchanged
by run rel2b): the page buffer's two SRAM columns on the west, the count banks in the centre, page-in
pins west, page-out pins east, APB, clocks and scan south. Cells are coloured by threshold flavour (RVT blue, LVT orange, SLVT red) and
the clock tree's buffers green; the power grid and the wires are left out. `make placement-map` draws
it (`scripts/placement_shapes.tcl`, then `scripts/placement_map.py`, which fails on a picture over
400 KB). The narrow revision's is `doc/images/jackdaw_prc_narrow_rel2b_placement.png`.

## Releases

| Release | Commit | Tag | State |
|---|---|---|---|
| 1.1 | 77805f4 | `v1.1`, where tags are kept | The release of record: both revisions SIGNOFF PASS, built in runs rel2 and rel2b. Its netlist views leave out every tap, filler and decap, and no clock net holds an SLVT cell. A plain `make signoff` of its flow stops in the base's ECO (run rel3) |
| 1.0 | 2eff44b | `v1.0` | Superseded: both revisions SIGNOFF PASS in run rel1, but its netlist views keep every RVT and SLVT filler and decap |

A clone without tags finds a release by its hash. To build the current flow or a release:

```
git checkout 77805f4        # or 2eff44b; or stay on the current commit
ln -s /var/cache/SOME_EMPTY_FOLDER build
make signoff
```

At 53bea3d, whose flow is 77805f4's, a plain `make signoff` exits with 2 and signs neither revision
off: the base's ECO stops when its round-0 full re-route leaves two router markers, M2 spacing to
the VSS rail on the clock nets of two registers (run rel3), and up to 64 detailed-routing passes
leave the same two (run rel4). Both nets carry the trunk's double-spacing rule, which a register
given a balance buffer of its own takes from the trunk net above its leaf. The current flow's ECO
routes every clock net with a load other than a buffer without that rule, and its round-0 re-route
of the base then ended with no marker (run rel4). In rel4, `make signoff` at 9a819f5 started from
rel3's cached stages up to the route, whose inputs had not changed, and both ECOs ended with no
router marker: the revision met every ECO target after one round, and the base's last round met
every timing target but left one clock port register 28.2 ps from the mean, over the ECO's own
window of 27 ps. Both revisions then ended SIGNOFF PASS (29 passed each), every own check passed
and caught its planted faults, and `make signoff` ended with status 0 after 5.4 hours. Setup at SS
was +14.1 ps on the base and +6.8 ps on the revision, hold at FF +6.0 and +2.3 ps (estimates on the
SRAMs' typical-only models); `runs/signoff.csv` holds rel4's figures. No `make signoff` of the
current flow from an empty cache has run, and `signoff run --release` has not been run on rel4's
databases, so release 1.1 stays the release of record.

Release 1.0's build took 10 to 11 hours over several sessions. Release 1.1's took about 5.2 hours
in one `make signoff` (run rel2) and about 2 hours more to resume both ECOs and sign both revisions off
again (run rel2b), on an AMD EPYC of family 19h (15 cores, 47 GiB, AVX2 and FMA, no AVX-512). Each
stage reruns only when its inputs' content changes and a stopped ECO resumes from its last routed
round of the same inputs, so `make signoff` started again in the same checkout goes on where it
stopped. Figures repeat exactly only on a machine like the one that made them: on this machine the
flow of 2eff44b repeated rel1's logs line for line to global routing (run rel1b), while an Intel
Xeon with AVX-512 gave another tree stage.

## Release 1.1

Release 1.1 is commit 77805f4: the flow of 450a96c and the sign-off figures that its databases
recorded. Its databases were made in two runs in one checkout, with `build/` a link to an empty
cache folder and an empty HOME:

- Run rel2: one `make signoff` built both revisions from the frozen netlist at the flow of 3e09673
  and signed them off: the base passed, and the revision missed hold at FF by 2.8 ps on one input
  path. Each ECO's first routed round (`eco_1.odb`) is where rel2b began.
- Run rel2b: both ECOs were resumed at round 1 at 450a96c (`ECO_FIRST_ROUND=1`), then the final
  stage, views, sign-off with `--record` and own checks ran by the steps of `make signoff`'s recipe.
  450a96c's ECO judges each port path against the register that sign-off counts its budget from at
  that corner, and its setup repair removes no buffer. The base's round 1 met every target and left
  its database unchanged. The revision's read a port hold miss (`wn_page[17]`, which rel2 had
  signed off at -2.8 ps), repaired it and routed a second round, which met every target.

A plain `make signoff` at 77805f4 runs every ECO round at 450a96c's flow. Run rel3 ran it at
53bea3d, whose flow is the same, and it did not end: the base's ECO stopped on two router markers
(run record rel3). Release 1.1's figures therefore come from rel2 and rel2b alone. The flow sets the threshold flavours at the
tree stage (RVT, and LVT or SLVT only on paths within 20 ps), keeps 40 ps of setup margin in the tree
stage's hold repair and 10 ps at global routing, trims the free-running island's clock delay chain
on the narrow revision, and routes each ECO round in full.

| Revision | Verdict (`signoff run --record`) | `signoff run --release` | Not applicable in the `--record` run, and why (the release run judges `record` too) |
|---|---|---|---|
| `jackdaw_prc` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | frozen (the base freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view), levels (no hardened block), record (figures written with `--record`) |
| `jackdaw_prc_narrow` | SIGNOFF PASS, 29 passed; `[frozen]` passes with 0 changes of logic, ports and pin order | SIGNOFF PASS, 30 passed | antenna, rebuilt, levels, faults (no planted fault of its own), record |

`signoff/pending` is empty. The project's own checks ran on both final databases:

| Own check | `jackdaw_prc` | `jackdaw_prc_narrow` |
|---|---|---|
| Four-state reset check (RTL) | pass, 7 reset cases, 6,012 `clk` and 654 `pclk` cycles and 72 reads checked, 0 unknown; a core reset that needs 41 cycles fails it | the same RTL |
| Floorplan check | 53 passed; a moved pin fails it | 54 passed |
| Scan shift on the final netlist | pass; a cut and a swapped chain fail it | pass |
| Idle ratio | 6.84%; every clock gate held open fails it (131.67%) | 6.74% |
| SLVT share and clock nets | 1.10% (805 of 72,965 cells), and none of the 14,635 cells on the 1,932 clock nets is SLVT; every RVT cell swapped to SLVT fails it, and so does one clock buffer swapped to SLVT | 0.87% (632 of 72,809 cells), and none of the 14,605 cells on the 1,902 clock nets is SLVT |
| Views check | pass; the slow view read as the fast one fails it | pass |
| Netlist view check | pass, 72,977 instances of 94 masters; the view written with only the LVT fillers removed fails it (119,122 RVT and SLVT fillers and decaps) | pass, 72,821 instances of 94 masters |
| Frozen netlist | | every stage starts from the base's netlist by hash; one resized inverter stops it |
| Pin comparison | | pass: west 287, north 29 and south 102 pins as the base's, 260 east pins in the base's order, 12 macros in the base's places; a moved north pin and two swapped east pins fail it |

What else is not signed off, or rests on less than a full check:

- Every timing and power figure rests on the SRAMs' typical-only models with a 10% derate, so it is
  an estimate. The SRAM macros are black boxes to DRC and LVS, taken as their LEF pins.
- The DRC deck judges a fifth of the die's windows a run, drawn by seed. On release 1.1's GDS the
  sign-off run and twelve DRC-only draws (`make drc-seed`, seeds 1 to 12) found no marker and judged
  243 of the base's 294 windows and 229 of the revision's 280 (`make drc-windows`). The rest, mostly
  over the SRAM columns and along the west edge, have not been judged.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to every cell pin, and extracted
  no device. It has no antenna rules.
- Setup at SS is +3.2 ps on the base and +12.3 ps on the revision, where release 1.0's base had
  +22.7 ps (the specification asks for no negative slack). Hold at FF is +5.3 and +7.0 ps.
- Every incremental ECO route of this design stopped with DRT-1231, so each ECO round routes every
  net again (52 to 70 minutes at 14 threads) and the ECO does not meet its 45-minute aim. In run rel3
  a route of a routed database, with every wire kept but those of 64 nets around two markers, stopped
  the same way in its third pass, on the SI pins that r10 and r14 named.
- The current flow's `make signoff` has ended only from rel3's cached stages up to the route (run
  rel4), not from an empty cache. Release 1.1's own flow stops in the base's ECO on two router markers (run rel3),
  and so does it with 64 ECO routing passes (run rel4).
- The route stage still routes the register clock nets behind the tree's own balance buffers (five
  in the base, 26 in the revision) with the trunk's double spacing. In run rel3, whose routes rel4
  reused, it ended with no marker on both revisions. Only the ECO's route takes the rule off.
- The ECO's resizer stops with RSZ-0074 when its setup repair tries to remove a buffer on the routed
  database, so the ECO removes none by that repair (run record rel2b).
- The base's views were checked, signed off and its own checks run by hand in the run's checkout
  after rel2's first views run stopped in the netlist check's parser, and rel2b ran its steps by hand
  as `make signoff`'s recipe runs them (run records rel2 and rel2b).

## Release 1.0 (superseded)

Release 1.0 is commit 2eff44b (tag `v1.0`), built by `make signoff` in run rel1 in 10 to 11 hours
over several sessions. Both revisions ended SIGNOFF PASS, and `signoff run --release` passed on both;
its figures are in run record rel1. Its faults:

- The netlist view of both revisions keeps every RVT and SLVT filler and decap, because 2eff44b's
  views stage removed only the LVT ones by name. None of them has a Liberty or simulation model, so a
  parent's timer makes black boxes of them. Its views have not been written again.
- No own check counted SLVT cells on its clock nets. Its ECO did not reach the last-round step that
  could swap a clock driver to SLVT.
- The narrow revision's port registers of `clk` are 31.2 ps from the mean clock arrival at FF, 1.2 ps
  outside the specification's 30 ps, and its setup margin at SS is 4.0 ps.
- Its DRC draws judged 265 of the base's 294 windows and 242 of the revision's 280; the rest, mostly
  over the SRAMs and along the west edge, have not been judged. Its timing and power figures rest on
  the SRAMs' typical-only models, and the kit has no LVS deck or antenna rules.

## Targets and results

Both columns are release 1.1's (runs rel2 and rel2b): the sign-off runs and the own checks on each
revision's final database and its own extraction. Figures marked (est.) rest on the SRAMs' typical-only models.

| Target | Specification | `jackdaw_prc` | `jackdaw_prc_narrow` |
|---|---|---|---|
| Clock `clk` | 900 MHz (1.111 ns), no negative setup or hold slack at SS and FF | setup +3.2 ps at SS; hold +5.3 ps at FF, +16.3 ps at SS (est.) | setup +12.3 ps at SS; hold +7.0 ps at FF, +29.0 ps at SS (est.) |
| Throughput, sustained workload | at most 1,000 cycles per page | 588 cycles per page, on the RTL and the final netlist | 588, the same netlist |
| Dictionary size | 16 to 32, planned 24 | 16 (nearest the planned cell count; run r01) | the same netlist |
| Cells | about 50,000 (ceiling 100,000) | 71,095 synthesized (65,268 without buffers and ties), 72,965 at the end | 72,809 at the end |
| Outline | die 27,140 to 27,790 um2 (base), 25,100 to 25,700 um2 (narrow) | 208.44 x 131.76 um, 27,464 um2 | 192.78 x 131.76 um, 25,401 um2 |
| Starting utilization | 51% (base), 55% (narrow) | 50.8%, aspect 1.602; 57.0% at the end | 55.0%, core 188.46 x 127.44 um; 61.6% at the end |
| Scan | 8 chains, 0 to 6 balanced on `clk`, 7 on `pclk` | 7 x 1,785 or 1,786 flops, 192 flops; the shift simulation passes on the final netlist | the same chains; the shift simulation passes on its final netlist |
| Port registers against the mean clock arrival | within 30 ps at every corner | 24.9 / 22.4 / 22.5 ps at SS / TT / FF | 20.7 / 16.4 / 20.3 ps at SS / TT / FF |
| Clock-pin slew | at most 60 ps at typical | 45.5 ps worst | 52.3 ps worst |
| Signal slew | at most 320 ps | 294.6 ps worst (SS) | 292.5 ps worst (FF) |
| SLVT share | at most 28% of cells, none in flops, clock gates or clock buffers | 1.10% (805 of 72,965 cells); 0 SLVT cells on the clock nets | 0.87% (632 of 72,809 cells); 0 SLVT cells on the clock nets |
| Global-route overflow | none | 0 on every layer | 0 on every layer |
| Detailed routing, DRC, LVS | clean | 0 router markers on every route; DRC deck (default draw) and GDS comparison pass | the same |
| Static IR drop | 2% per rail | 1.17% VDD, 1.09% VSS (est.) | 1.18% VDD, 1.46% VSS (est.) |
| Power on the sustained workload | reported | 86.25 mW at SS, of which 68.89 mW macros (est.) | 86.42 mW at SS, of which 68.91 mW macros (est.) |
| Idle power | at most 15% of full-load standard-cell power | 6.84% (1.203 of 17.595 mW at SS, both terms, with the final database's SPEF); macros 1.602 and 33.322 mW beside it (est.) | 6.74% (1.196 of 17.744 mW); macros 1.602 and 33.322 mW (est.) |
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
from a clean checkout, and rel2 the first in which one `make signoff` did it in one session; rel3, a plain `make signoff` of
release 1.1's flow, stopped in the base's ECO on two router markers. In
rel2 the narrow revision missed hold by 2.8 ps on one input-port path, because the ECO's timer,
with three corners in one session, counted port budgets from another register than sign-off's; rel2b
resumed both ECOs with that difference taken into account, and both revisions passed.

Release 1.0's `make signoff` needed 10 to 11 hours over several sessions, with two or three ECO
rounds a revision. Run rel2's needed about 4.5 hours in one session to the revision's sign-off: each revision
took about 1.5 hours to its routed database and about 2 hours of ECO, of which one full re-route of
about 52 minutes and the wait for the other revision's router. Only one detailed router runs at a
time in 47 GB (24 to 28 GB each), under the flow's router lock (`FLOW_ROUTER_LOCK`), at
`FLOW_ROUTE_THREADS` (14). `make signoff` builds both revisions side by side once the base is placed,
and signs each off as soon as it is built. Each stage reruns only when its inputs' content changes,
and a stopped ECO resumes from its last routed round of the same inputs (each routed round's database
carries a stamp of the ECO's input hash), so a stop loses at most the stage or round that was
running. The stage times of rel2 and rel2b are in their run records.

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
| `bash .ci/run` | The test command: model self-test, bench with coverage, mutants and the planted faults, the four-state reset check and its planted fault, flow through global placement, early sign-off and the floorplan check, and for the narrow revision its floorplan, early sign-off and the pin comparison with the base (11 minutes 56 seconds in a clean clone of 6f1b85c beside two DRC runs, 12 minutes 3 seconds at 974d485 on an idle machine) |
| `make model` | Model and decoder self-test |
| `make cases` | Writes the page vectors in `tests/cases/` from the model |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make four-state` | Four-state Icarus run of seven reset cases from power-up, each reset held for exactly its minimum length; no control output may be unknown (specification, Verification) |
| `make synth` ... `make final` | Flow stages synth, floorplan, pdn, place, cts, grt, route, eco and final; each writes `build/jackdaw_prc/STAGE.odb` and reruns only when its inputs' content changed; OpenROAD runs at `FLOW_THREADS` (10 by default, as the runs of record) and the detailed router at `FLOW_ROUTE_THREADS` (14); `reports/stage_times.txt` gets each stage's wall time, and each log names the machine (`scripts/machine.sh`); `ECO_FIRST_ROUND=N` resumes the ECO at round N from its routed `eco_N.odb`, as run rel2b did |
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
