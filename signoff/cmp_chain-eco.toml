include = "signoff/cmp_chain.limits.toml"
design = "designs/cmp_chain-eco.json"

[files]
synth = "build/eco/cmp_chain/synth/synth.v"
odb = "build/eco/cmp_chain/6_final.odb"
gds = "build/eco/cmp_chain/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/cmp_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_chain.shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by placement"

# second review, case of two replies meeting at one lane port
[[fault]]
patch = "tests/faults/two_grants_one_port.patch"
build = "make -f eco/eco.mk eco-src"
fails = "bench"

# the revision's bench on the base arbiter
[[fault]]
name = "base_arbiter"
build = "make -f eco/eco.mk eco-src && patch -d build/eco/src -p1 -R --batch --fuzz=0 --no-backup-if-mismatch < eco/1_chain_arbiter/rtl.patch"
fails = "bench:run/test=starve"

# the frozen design's routed database, which the ECO script changes
[frozen]
start = "build/cmp_chain/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_arbiter.place5044", "u_arbiter.refused_q*", "u_arbiter.starved_q*", "u_arbiter.no_other_starved_q*", "u_arbiter.no_lower_starved_q*"]
reason = "the refusal counts, the starved flags and each lane's registered copies of the other lanes' flags are new flops on existing clock leaves; place5044 buffered funded_q only to credit logic, which the ECO moves onto the register's own output net, and is left without a load"

# limits of an ECO, on a partition of 28,311 instances without fill
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 283
