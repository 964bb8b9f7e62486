# Jackdaw-PRC

Jackdaw-PRC is the page recompressor of a CXL memory-expander controller. It takes a raw 4 KiB page
from the read path's decompressor, counts its 32-bit words by frequent-pattern class and by value,
builds a canonical Huffman code of at most 12 bits over the page's most frequent values and eight
classes, and streams the encoded page to the write-path compressor. A host write to a page in flight
aborts it. The block is one flat level, `jackdaw_prc`, in ASAP7 at 900 MHz with 12 SRAM macros, and
the narrow revision `jackdaw_prc_narrow` re-fits the same frozen netlist to a narrower outline.

![Placed base outline](doc/images/jackdaw_prc_place.png)

The picture is the placed base outline of run r03 (see `runs/index.rst`): the page buffer's two
SRAM columns on the west, the count banks in the centre, page-in pins west, page-out pins east.

## Targets and results

Figures come from the run named beside them. Timing rests on the SRAMs' typical-only models with
the 10% derate and on placement parasitics with ideal clocks, so every timing figure here is an
estimate until the routed sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 900 MHz (1.111 ns) | setup slack +92.6 ps after placement (hold +13.0 ps, ideal clocks) | r04, commit 58a9155 |
| Throughput, sustained workload | at most 1,000 cycles per page | 588 cycles per page | bench `+test=workload`, commit 58a9155 |
| Dictionary size | 16 to 32, planned 24 | 16 (nearest the planned cell count) | r01 |
| Cells | about 50,000 (ceiling 100,000) | 71,107 synthesized, 68,887 placed | r04 |
| Starting utilization, aspect | 51%, 1.6 | 50.8%, aspect 1.602, core 204.12 x 127.44 um | r04 |
| SLVT share | at most 28% of cells | 3.7% after placement | r04 |
| Global-route overflow | none | 0 | r04 |
| Setup and hold at SS and FF with extracted parasitics | no negative slack | not run yet | |
| Static IR drop | 2% per rail | not run yet | |
| Idle power | at most 15% of full-load standard-cell power | not run yet | |
| Narrow revision at 55% | same targets | not run yet | |

## What is closed and what is open

Closed: the specification and interface document, the reference model and its decoder, the full
RTL at `DICT_SIZE` = 16, the self-checking testbench (ten runs, all passing), coverage and mutants
through the sign-off command, the four-state reset check, and the flow through global placement and
global routing with timing met at placement.

Open: scan insertion, the clock tree, detailed routing, the GDS and hand-off views, the whole
sign-off run, the own scripts for the idle ratio, the SLVT share and the scan shift, and the narrow
revision. The design is not signed off. `signoff/pending` will list every
failing item once the whole sign-off has run. The block has 71,107 synthesized cells against
the planned 50,000, mostly in the packer and the code builder (see `runs/index.rst`).

## Tools

The project needs the installed tools of the `chip` machine: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read in place. Sign-off is the installed `signoff` command, configured
in `signoff/` (`signoff help` explains it). The locked limits in `signoff/` are copies and must not
be edited.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench with coverage, mutants and the planted faults, the four-state reset check, flow through global placement, early sign-off and the floorplan check (about 30 minutes on 8 threads) |
| `make model` | Model and decoder self-test |
| `make cases` | Writes the page vectors in `tests/cases/` from the model |
| `make bench` | The bench on the RTL through `signoff run --only lock,design,bench` |
| `make four-state` | Four-state Icarus run from both resets; no control output may be unknown |
| `make synth`, `make floorplan`, `make pdn`, `make place` | Flow stages; each writes `build/jackdaw_prc/STAGE.odb` and reruns only when its inputs' content changed |
| `make check-floorplan` | Holds the placed design to the floorplan targets |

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
