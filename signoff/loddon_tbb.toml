include = "signoff/loddon_tbb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/loddon_tbb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "cruise"
sdc = ["constraints/cruise.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
