include = "signoff/quitman.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/quitman/base/1_synth.v"
odb = "build/flow/results/asap7/quitman/base/6_final.odb"
gds = "build/flow/results/asap7/quitman/base/6_final.gds"

# functional mode first, it is the main one
[[mode]]
name = "func"
sdc = ["constraints/quitman_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quitman_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, so only the functional mode is compared"
