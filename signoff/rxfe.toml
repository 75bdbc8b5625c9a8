include = "signoff/rxfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/rxfe/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rxfe/base/6_final.odb"
gds = "build/flow/results/sky130hd/rxfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
