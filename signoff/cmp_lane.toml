include = "signoff/cmp_lane.limits.toml"
design = "designs/cmp_lane.json"

[files]
synth = "build/cmp_lane/synth/synth.v"
odb = "build/cmp_lane/final.odb"
gds = "build/cmp_lane/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
