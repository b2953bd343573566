include = "signoff/cmp_top.limits.toml"
design = "designs/cmp_top.json"

[files]
synth = "build/cmp_top/synth/synth.v"
odb = "build/cmp_top/final.odb"
gds = "build/cmp_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
