# Jackdaw-PRC

Jackdaw-PRC is the page recompressor of a CXL memory-expander controller. It takes a raw 4 KiB page
from the read path's decompressor, counts its 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code of at most 12 bits over the page's most frequent values and eight
classes, and streams the encoded page to the write-path compressor. A host write to a page in flight
aborts it. The block is one flat level, `jackdaw_prc`, in ASAP7 at 900 MHz with 12 SRAM macros, and
the narrow revision `jackdaw_prc_narrow` re-fits the same frozen netlist to a narrower outline.

![Base outline, final database of run r07](doc/images/jackdaw_prc_final.png)

The picture is the final database of the base outline from run r07 (see `runs/index.rst`): the page
buffer's two SRAM columns on the west, the count banks in the centre, page-in pins west, page-out
pins east, APB, clocks and scan south, and the M8 and M9 power straps over all.

## Targets and results

Figures come from the run named beside them. Sign-off figures are from `signoff run` on r07's final
database with its own extraction; every timing and power figure rests on the SRAMs' typical-only
models with the 10% derate, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 900 MHz (1.111 ns), no negative setup or hold slack at SS and FF | setup +11.0 ps at SS; hold -3.1 ps at FF on 3 input paths, +22.9 ps at SS | r07 sign-off |
| Throughput, sustained workload | at most 1,000 cycles per page | 588 cycles per page, on the RTL and on both netlists | r07 sign-off bench, gatesim |
| Dictionary size | 16 to 32, planned 24 | 16 (nearest the planned cell count) | r01 |
| Cells | about 50,000 (ceiling 100,000) | 71,095 synthesized (65,268 without buffers and ties), 74,931 placed at the end | r07 sign-off |
| Starting utilization, aspect | 51%, 1.6 | 50.8%, aspect 1.602, core 204.12 x 127.44 um; 57.8% at the end | r07 |
| Scan | 8 chains, 0 to 6 balanced on `clk`, 7 on `pclk` | 7 x 1,785 or 1,786 flops, 192 flops; the shift simulation passes on the final netlist | r07 |
| Port registers against the mean clock arrival | within 30 ps at every corner | 29.4 ps at worst | r07 sign-off |
| Clock-pin slew | at most 60 ps at typical | 121.6 ps at one register moved by the balance step, 38 pins over | r07 sign-off |
| SLVT share | at most 28% of cells | 1.03% of the final cells | r07 |
| Global-route overflow | none | 0 (M2 51.1%, M3 39.3%) | r07 |
| Detailed routing, DRC, LVS | clean | router: 6 markers left at stacked SRAM pins; sign-off's rule check, DRC deck and GDS comparison fail (see `signoff/pending`) | r07 |
| Detailed routing | clean | 0 router markers after five passes (gap between stacked SRAMs) | r08 routed database |
| Static IR drop | 2% per rail | 4.76% VDD, 6.28% VSS, at SRAMs (estimate) | r07 sign-off |
| Static IR drop, SRAMs alone | about 1.5% by design | 1.17% VDD, 0.76% VSS with the SRAM grid (analyze_power_grid on the grid-stage database, estimate) | r08 |
| Power on the sustained workload | reported | 87.8 mW, of which 68.9 mW macros by the placeholder models (estimate) | r07 sign-off |
| Idle power | at most 15% of full-load standard-cell power | 6.82% (1.31 of 19.20 mW at SS, with the SPEF of the final database); macros 1.60 and 33.3 mW beside it (estimates) | r07 final database |
| Narrow revision at 55% | same targets | 55.03%, core 188.46 x 127.44 um, die 192.78 x 131.76 um; pins and macros equal to the base's; setup +0.9 ps, hold +5.0 ps, no overflow after global route (estimates); not routed | n02 |

## Status

The RTL is frozen at commit 58a9155 (`rtl/` unchanged since). From then on an RTL change needs a
reason from a report, a review or a failing test. The bench covers 99.3% of the RTL's lines and
98.7% of its branches, and coverage runs in CI.

The design is not signed off. `make` builds every stage to the GDS and the hand-off views, and the
whole sign-off has run on r07's final database in both modes: 14 checks pass (design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, goals,
faults), and routing, drc, lvs, slack, clocks, electrical and ir stand open in `signoff/pending` with
their figures and causes.

Run r08 carries the fixes whose causes r07's sign-off showed, and has reached the routed database
with no router marker. The rule failures of r07's final database came from its ECO stage, whose
extraction dropped the router's patches (r07's routed database, filled and streamed without that
stage, had only the six SRAM markers and 26 M6 width markers). The stacked SRAMs now stand 1.08 um
apart, the west M6 pins are 32 nm wide, and each SRAM has a grid of its own (estimated drop 1.17% VDD
and 0.76% VSS with the SRAMs alone). The ECO stage now extracts in a session of its own and runs one
repair round: a port-register balance on the extraction (global routing put the island's port
registers up to 50.9 ps early at SS in r08), then slew, clock-slew and hold repair and an incremental
detailed route. That round and r08's sign-off had not run when this state was committed, so every
sign-off figure in the table is still r07's.

`flow/lib/route.tcl` stops detailed routing after twenty passes; r07 reached its last six markers
at the fifth. The stages took about 2 hours 35 minutes in r07 from synthesis to the final database on this
machine (synthesis to placement 22 minutes, clock tree 22, global routing 7, detailed routing 95 on twelve
threads, ECO and final stage 7).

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
| `bash .ci/run` | The test command: model self-test, bench with coverage, mutants and the planted faults, the four-state reset check, flow through global placement, early sign-off and the floorplan check, and for the narrow revision its floorplan, early sign-off and the pin comparison with the base (about 27 minutes on 14 threads before the narrow steps) |
| `make model` | Model and decoder self-test |
| `make cases` | Writes the page vectors in `tests/cases/` from the model |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make four-state` | Four-state Icarus run from both resets; no control output may be unknown |
| `make synth` ... `make final` | Flow stages synth, floorplan, pdn, place, cts, grt, route, eco and final; each writes `build/jackdaw_prc/STAGE.odb` and reruns only when its inputs' content changed |
| `make` | The flow to the final database and GDS, and the hand-off views |
| `make views` | Hand-off views in `build/jackdaw_prc/views/` (see the integration notes) |
| `make STAGE FLOW_BLOCK=jackdaw_prc_narrow` | A stage of the narrow revision, in `build/jackdaw_prc_narrow/`; it starts from the base's `synth.v` and stops unless its sha256 is the frozen netlist's |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-narrow` | The same check on the narrow revision, with its own outline |
| `make compare-pins` | Compares the narrow revision's pins and macros with the base's on both floorplans (`PINS_STAGE=final` on both final databases) |
| `make scan-shift` | Traces and shifts every scan chain of the final netlist |
| `make idle-ratio` | Idle over workload standard-cell power at SS on the final netlist, limit 15% |
| `make slvt-share` | SLVT share of the final cells, limit 28% |
| `make congestion-map` | Track usage per layer from the routed database |
| `make signoff` | Every result from the checkout, the whole sign-off, then every own check and its planted fault |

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
