include = "signoff/icecap_me.limits.toml"
design = "design.json"

[files]
synth = "build/synth/icecap_me.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
