# Jackdaw-PRC sign-off, narrow revision

include = "signoff/jackdaw_prc_narrow.limits.toml"
design = "design.json"

# the stage whose database is judged; -D stage=grt judges the global-route database before routing
[vars]
stage = "final"
base_stage = "final"

# the base's synthesized netlist, which the revision's flow takes after checking its hash
[files]
synth = "build/jackdaw_prc_narrow/synth.v"
odb = "build/jackdaw_prc_narrow/$stage.odb"
gds = "build/jackdaw_prc_narrow/$stage.gds"

# the base's logic, ports and pin order, from its final database
[frozen]
start = "build/jackdaw_prc/$base_stage.odb"
keep = ["logic", "ports", "pin_order"]
reason = "the revision re-fits the base's frozen netlist to a narrower outline, with east pins moved with the edge in the same order"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, each behind its wrapper with the project's own model
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# netlist structure
[[allow]]
what = "unread_input"
names = ["pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable field is CTRL bit 0 (enable); APB write data above it is ignored, as the register map gives"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable", "u_apb_regs.snap_ack", "u_sequencer.snap_req"]
reason = "enable, snapshot request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.apb_in_reset", "u_core_reset.reset"]
reason = "each domain's reset state, sent to the other through a two-flop synchronizer that clears its half of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.snap_data"]
to = ["u_apb_regs.last_size", "u_apb_regs.malformed", "u_apb_regs.out_bits", "u_apb_regs.pages_aborted", "u_apb_regs.pages_out", "u_apb_regs.status"]
reason = "counter snapshot, held on the core side from the request toggle until the acknowledge returns, and loaded on the APB side when the synchronized request changes"
