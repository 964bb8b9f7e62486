# Jackdaw-PRC sign-off, base outline

include = "signoff/jackdaw_prc.limits.toml"
design = "design.json"

[files]
synth = "build/jackdaw_prc/synth.v"
odb = "build/jackdaw_prc/final.odb"
gds = "build/jackdaw_prc/final.gds"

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

# own checks, each planted with a fault that it must catch
[[fault]]
name = "core_reset_never_asserts"
build = "sed -i 's/reset <= ~hold_q;/reset <= 1'\"'\"'b0;/' rtl/prc_reset.sv"
command = "bash scripts/four_state.sh"
says = "FOURSTATE FAIL"
