include = "signoff/cmp_chain.limits.toml"
design = "designs/cmp_chain.json"

[files]
synth = "build/cmp_chain/synth/synth.v"
odb = "build/cmp_chain/final.odb"
gds = "build/cmp_chain/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
