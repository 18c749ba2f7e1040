include = ["signoff/vcap.limits.toml", "signoff/vcap_crossings.toml", "signoff/vcap_count_crossings.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/vcap/base"
final = "build/flow/results/asap7/vcap/eco"
database = "build/flow/results/asap7/vcap/eco/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$database"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcap_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in the RTL each scan output passes its scan input through the scan-enable gate"
