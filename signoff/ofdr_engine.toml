include = "signoff/ofdr_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/ofdr_engine/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ofdr_engine/base/6_final.odb"
gds = "build/flow/results/sky130hd/ofdr_engine/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ofdr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ofdr_engine.sdc"]
