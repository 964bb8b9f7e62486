# Jackdaw-PRC

Jackdaw-PRC is the page recompressor of a CXL memory-expander controller. It takes a raw 4 KiB page
from the read path's decompressor, counts its 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code of at most 12 bits over the page's most frequent values and eight
classes, and streams the encoded page to the write-path compressor. A host write to a page in flight
aborts it. The block is one flat level, `jackdaw_prc`, in ASAP7 at 900 MHz with 12 SRAM macros, and
the narrow revision `jackdaw_prc_narrow` re-fits the same frozen netlist to a narrower outline.

![Base outline, final database of run r13](doc/images/jackdaw_prc_r13_final.png)

The picture is the final database of the base outline from run r13 (see `runs/index.rst`): the page
buffer's two SRAM columns on the west, the count banks in the centre, page-in pins west, page-out
pins east, APB, clocks and scan south, and the power straps over all.

## Targets and results

Figures come from the run named beside them. Sign-off figures are from `signoff run` on r13's final
database (base) and n07's (narrow revision), each with its own extraction; every timing and power
figure rests on the SRAMs' typical-only models with the 10% derate, so it is an estimate. These are
not the release's figures: the release run (`make signoff` from a clean checkout) has not finished.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 900 MHz (1.111 ns), no negative setup or hold slack at SS and FF | setup +30.1 ps at SS; hold +5.2 ps at FF, +12.5 ps at SS | r13 sign-off |
| Throughput, sustained workload | at most 1,000 cycles per page | 588 cycles per page, on the RTL and on both netlists | r13 sign-off bench, gatesim |
| Dictionary size | 16 to 32, planned 24 | 16 (nearest the planned cell count) | r01 |
| Cells | about 50,000 (ceiling 100,000) | 71,095 synthesized (65,268 without buffers and ties), 73,302 placed at the end | r13 sign-off |
| Starting utilization, aspect | 51%, 1.6 | 50.8%, aspect 1.602, core 204.12 x 127.44 um; 57.1% at the end | r13 sign-off |
| Scan | 8 chains, 0 to 6 balanced on `clk`, 7 on `pclk` | 7 x 1,785 or 1,786 flops, 192 flops; the shift simulation passes on the final netlist | r13 own checks |
| Port registers against the mean clock arrival | within 30 ps at every corner | 24.9 ps at SS (`u_packer.out_data[2]`), 21.9 ps at TT and 22.7 ps at FF (`u_core_reset.port_q`), all late; sign-off's own bar of 55.6 ps passes too | r13 sign-off |
| Clock-pin slew | at most 60 ps at typical | 37.0 ps worst (`u_ingest.ready_was`), no pin over | r13 sign-off |
| SLVT share | at most 28% of cells | 1.16% of the final cells | r13 own checks |
| Global-route overflow | none | 0 | r11 (r13's global-route database) |
| Detailed routing, DRC, LVS | clean | 0 router markers; sign-off's rule check, DRC deck (default draw and DRC-only seeds 9, 10, 12, 14, 15, 18 and 23: 233 of 294 windows judged, 61 not) and GDS comparison pass | r13 sign-off, DRC-only runs |
| Static IR drop | 2% per rail | 1.17% VDD at a count-bank SRAM, 1.07% VSS (estimate) | r13 sign-off |
| Power on the sustained workload | reported | 86.3 mW, of which 68.9 mW macros by the placeholder models (estimate) | r13 sign-off |
| Idle power | at most 15% of full-load standard-cell power | 6.90% (1.217 of 17.635 mW at SS, both terms, with the SPEF view of the final database); macros 1.60 and 33.3 mW beside it (estimates) | r13 own checks |
| Narrow revision at 55% | same targets | SIGNOFF PASS, 29 checks passed, `signoff/pending` empty: setup +9.9 ps at SS, hold +6.1 ps at FF and +14.6 ps at SS; port registers of `clk` 28.8 / 29.5 / 31.7 ps at SS / TT / FF (FF 1.7 ps outside the specification's 30 ps, inside sign-off's 55.6 ps); clock-pin slew 53.2 ps worst at TT; signal slew 306 ps worst (limit 320); IR 1.18% VDD, 1.47% VSS; 86.5 mW; 73,407 cells, 61.9% at the end, SLVT 1.02%; idle ratio 7.08% (1.26 of 17.83 mW at SS; macros 1.60 and 33.3 mW beside it); 0 router markers, DRC deck (default draw, 56 of 280 windows) and LVS pass; pins equal to the base's (timing and power figures are estimates, resting on the SRAMs' models) | n07 sign-off, own checks |

## Status

The RTL is frozen at commit 58a9155 (`rtl/` unchanged since). From then on an RTL change needs a
reason from a report, a review or a failing test. The bench covers 99.3% of the RTL's lines and
98.7% of its branches, and coverage runs in CI.

The base outline is signed off on r13's final database: `signoff run signoff/jackdaw_prc.toml`
(flow of commit 08a6805, its ECO resumed at round 1 from r12's routed round 0) ends SIGNOFF PASS, 29
checks passed in both modes and five not applicable (no frozen list, no antenna rules in the kit, no
rebuilt view, no hardened block, and the record's figures written with `--record` rather than
compared), with `signoff/pending` empty, and every own check of the base passes and catches its
planted fault on that database. Every timing and power figure in it rests on the SRAMs' typical-only
models with the 10% derate, so those figures are estimates. The run's record figures are in
`runs/signoff.csv`. r10's earlier sign-off stands for a database that no longer exists.

The release is not made. Its run (rel1 in the run records), `make signoff` in a clean checkout,
started at commit bcaea31 and goes on across sessions from its build cache at the same flow inputs
(5862105 from the base's ECO on; later commits change no flow input). Both revisions' builds of that
run are complete, every detailed route and ECO route with 0 router markers; the base's ECO met every
target after two routed rounds, and the revision's ended with setup +4.0 ps at SS, under the ECO's
own 10 ps margin. `make signoff`'s sign-off run of the base ended SIGNOFF PASS, 29 passed: setup
+22.7 ps at SS, hold +7.4 ps at FF and +12.8 ps at SS, port registers of `clk` within 24.7 ps,
clock-pin slew 38.7 ps, signal slew 298.6 ps worst, IR 1.17% VDD and 1.07% VSS, 86.29 mW, 73,366
cells at 57.1%. Its sign-off run of the revision ended SIGNOFF PASS, 29 passed (`[frozen]` against
this run's base; a run beside it with the record compared gave 30): setup +4.0 ps, hold +7.8 ps at FF, port registers of
`clk` 31.2 ps at FF (1.2 ps outside the specification's 30 ps), IR 1.45% VSS, 86.5 mW, 73,452 cells
at 61.9%. Timing and power figures are estimates, resting on the SRAMs' models. The session stopped
while `make signoff` ran the own checks, before `signoff run --release` on both; the base's scan shift, idle ratio (6.91%) and SLVT share (1.16%) passed on its final
database by their own targets. Pictures: `doc/images/jackdaw_prc_rel1_final.png` and
`doc/images/jackdaw_prc_narrow_rel1_final.png`. The release's ECO differs from r13's, whose
databases were made with the ECO resumed at round 1 and earlier margins (data-slew target 290 ps,
hold 8 ps and setup 10 ps since bcaea31).

Run r10 carries the fixes for r09's one failing item, a register clock pin at 62.9 ps of slew at TT
(`u_core_reset.port_q`, which the tree stage's balance had hung bare on a trunk net): the balance step
now gives a moved register a buffer of its own and never the bare trunk net, the tree is built
without dummy loads (no port or skew target needed the 1,278 that the builder added; they were
about 19% of the tree's power at the tree stage, an estimate), and the ECO's move for clock slew
leaves clock gates alone. Its ECO ran two routed rounds: each incremental route stopped on scan SI
pins without an access point (DRT-1231) and ended in a full route of every net from its guide, 0
markers. The second round left the count-bank SRAMs' read clock at 61.0 ps at TT, and the last round
now swaps such a driver to its SLVT twin, which keeps the layout and needs no routing (two leaf
buffers of `clk_classify`). The record of r10 gives every step, including how its routed database,
made before the balance lift of the tree stage, was compared with the current flow's global-route
database (instances, places and connections equal) before the ECO went on from it. Round 0's full
route ran by hand with the settings of `eco.tcl`, and rounds 1 and 2 through `make eco` with
`ECO_FIRST_ROUND`; a `make` from an empty build runs all three rounds in one `eco.tcl` session and
has not been repeated for r10, nor has `make signoff` from a clean checkout.

The DRC deck judges 59 of the die's 294 windows a run, drawn by the seed and weighted towards windows
that hold more signal wires. `make FLOW_BLOCK=NAME DRC_SEED=N drc-seed` runs a further draw in a
folder of its own, and `make FLOW_BLOCK=NAME drc-windows` (`scripts/drc_windows.py`) places every
run's window clips on the die's grid and counts the windows judged. On r13's final GDS the default
draw and seeds 9, 10, 12, 14, 15, 18 and 23 found no marker and judged 233 of the 294 windows; on
rel1's base GDS the default draw and seeds 1 to 14 found none and judged 247 of 294 (the rel1
record lists the 47 others). The windows not judged lie mostly over the SRAMs and along the west edge, where the
weighted draw seldom falls, so no final GDS has had every window judged. On r10's final GDS
the default draw and seeds 1 to 6 judged about 201 windows by an earlier scratch reader.

The narrow revision is signed off on its own database: `signoff run signoff/jackdaw_prc_narrow.toml
-D base_stage=grt` on n07's final database (flow of dcb19ac) ends SIGNOFF PASS, 29 checks passed in
both modes and five not applicable (no antenna rules in the kit, no rebuilt view, no hardened block,
no fault list, and the record's figures written with `--record`), with `signoff/pending` empty. n06
had failed on signal slew and clock-pin slew; their causes (load groups of 74 to 96 pins on one
placement buffer, and count-bank SRAM clock pins of 25 fF sharing a leaf with registers) and the ECO
moves that mend them (split such nets by place; give the SRAM clock pins a leaf buffer of their own)
are in the n07 record. n07's ECO resumed at round 1 from n06's routed round-0 database
(`ECO_FIRST_ROUND=1`), so its database was not made by one plain `make`; `make signoff` from a clean
checkout has not run for it. Its `[frozen]` check and pin comparison read the base's global-route
database, since the base has no final database on this machine. Its port registers of `clk` end
31.7 ps from the mean at FF, 1.7 ps outside the specification's 30 ps (sign-off's own bar is 55.6 ps).
Its own checks (floorplan, scan shift, idle ratio 7.08%, SLVT share 1.02%, views) pass on its final
database. Only the whole run's default DRC draw (56 of 280 windows) judged n07's GDS; n06's GDS had
passed seeds 1 to 5 as well.

On the same machine the base's stages were rebuilt (r11, r12): synthesis, placement and the tree
repeat r10 (the tree with 1,521 hold buffers against r10's 1,519), but global routing ends at -32.2 ps
on one endpoint where r10's gave +0.9 ps. That endpoint carries a tree-stage hold buffer (107 ps at SS)
that its hold paths no longer need (51.1 ps of hold slack at FF with it, 34.5 ps of it the buffer's);
why r10's run differed is not known. The ECO now takes out such hold buffers where every corner keeps
its hold margin without them (commit dcb19ac; r12 record). Detailed routing of the base ended with 0
markers (r12, 86 minutes). A scratch run of the base's ECO round 0 on r12's routed database took that
buffer out and needed no setup repair after it. The base's ECO of record then ran one routed round
(0 markers): its extraction reads setup +4.9 ps at SS, hold -5.0 ps at FF and nine data-slew pins
over 320 ps at SS (329.5 ps worst), so its second routed round, final stage and sign-off are still to
run. So a rebuild of the base need not repeat r10's sign-off, which stands for r10's own
database. `make signoff` from a clean checkout needs about 10 to 11 hours of this machine
(each revision about 1.5 hours to its routed database and 2 to 3.5 hours of ECO, and only one router
at a time in 47 GB), more than one session; it can only finish across sessions whose build cache
survives. It builds both revisions side by side once the base is placed, with their detailed routers
one at a time under the flow's router lock (`FLOW_ROUTER_LOCK`), and a stopped ECO resumes from its
last routed round of the same inputs (each routed round's database carries a stamp of the ECO's input
hash), so a stop loses at most the stage or round that was running.

The stages took about 2 hours 40 minutes in r09 from synthesis to the final database on this machine
(synthesis under a minute, placement 10 minutes, clock tree 6, global routing 4, detailed routing 62 on
ten threads, ECO stage with its full second route about 85, final stage and views 10). r10's ECO took
longer: round 0's incremental route stopped after 43 minutes and round 1's two incremental attempts
after 41 each, and the full routes took 169 minutes at four threads (round 0) and 68 at ten (round 1).
Since commit 57f856f an ECO round routes every net from its guide at once, which is where each of
r10's rounds ended; the two incremental attempts that r10 ran (flow of a32986f) run only with
`ECO_INCREMENTAL=1`. r10's figures therefore come from the earlier sequence, and a rebuild takes the
full route directly.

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
| `bash .ci/run` | The test command: model self-test, bench with coverage, mutants and the planted faults, the four-state reset check, flow through global placement, early sign-off and the floorplan check, and for the narrow revision its floorplan, early sign-off and the pin comparison with the base (14 minutes 36 seconds in a clean clone of commit dc371ac on this machine, beside a detailed route; 15 minutes 40 seconds for 05781ca, 27 to 30 minutes in earlier landings) |
| `make model` | Model and decoder self-test |
| `make cases` | Writes the page vectors in `tests/cases/` from the model |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make four-state` | Four-state Icarus run from both resets; no control output may be unknown |
| `make synth` ... `make final` | Flow stages synth, floorplan, pdn, place, cts, grt, route, eco and final; each writes `build/jackdaw_prc/STAGE.odb` and reruns only when its inputs' content changed; OpenROAD runs at `FLOW_THREADS` (10 by default, as the runs of record) |
| `make` | Both revisions' flows to the final database and GDS, and their hand-off views |
| `make views` | Hand-off views in `build/jackdaw_prc/views/` (`FLOW_BLOCK=jackdaw_prc_narrow`: the revision's, in its own folder; see the integration notes) |
| `make STAGE FLOW_BLOCK=jackdaw_prc_narrow` | A stage of the narrow revision, in `build/jackdaw_prc_narrow/`; it starts from the base's `synth.v` and stops unless its sha256 is the frozen netlist's |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-narrow` | The same check on the narrow revision, with its own outline |
| `make compare-pins` | Compares the narrow revision's pins and macros with the base's on both floorplans (`PINS_STAGE=final` on both final databases; the script alone with `PINS_BASE_STAGE` reads the base at another stage) |
| `make scan-shift` | Traces and shifts every scan chain of the final netlist (add `FLOW_BLOCK=jackdaw_prc_narrow` for the revision, here and in the next two) |
| `make idle-ratio` | Idle over workload standard-cell power at SS on the final netlist, limit 15% |
| `make slvt-share` | SLVT share of the final cells, limit 28% |
| `make congestion-map` | Track usage per layer from the routed database |
| `make drc-seed DRC_SEED=N` | A DRC-only sign-off run with another draw of windows on the final GDS, in `build/signoff/NAME_drc_seedN` (`FLOW_BLOCK` names the revision; builds nothing) |
| `make drc-windows` | Counts the windows that the sign-off run and every `drc-seed` run on the same final GDS judged (`scripts/drc_windows.py`) |
| `make signoff` | Both revisions from the checkout (side by side once the base is placed, one detailed router at a time; it stops if either build fails), the whole sign-off of each, with `--record` (`build/signoff/jackdaw_prc`, `build/signoff/jackdaw_prc_narrow`), then each revision's own checks: on the base every check and its planted fault and the pin comparison of both final databases, on the revision its floorplan check, scan shift, idle ratio, SLVT share and views check |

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
