include = "signoff/galena_ime.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/galena_ime/base/1_2_yosys.v"
odb = "build/flow/results/asap7/galena_ime/base/6_final.odb"
gds = "build/flow/results/asap7/galena_ime/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"
