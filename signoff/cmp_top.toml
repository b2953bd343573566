include = "signoff/cmp_top.limits.toml"
design = "designs/cmp_top.json"
# the top streams all five partitions' layouts, so its decks take longest
patience = 3

[files]
synth = "build/cmp_top/synth/synth.v"
odb = "build/cmp_top/6_final.odb"
gds = "build/cmp_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/cmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by placement"

[[macro]]
name = "cmp_lane"
lef = "build/cmp_lane/abstract/cmp_lane.lef"
gds = "build/cmp_lane/6_final.gds"
lib = { slow = "build/cmp_lane/abstract/cmp_lane_slow.lib", typical = "build/cmp_lane/abstract/cmp_lane_typical.lib", fast = "build/cmp_lane/abstract/cmp_lane_fast.lib" }

[[macro]]
name = "cmp_chain"
lef = "build/cmp_chain/abstract/cmp_chain.lef"
gds = "build/cmp_chain/6_final.gds"
lib = { slow = "build/cmp_chain/abstract/cmp_chain_slow.lib", typical = "build/cmp_chain/abstract/cmp_chain_typical.lib", fast = "build/cmp_chain/abstract/cmp_chain_fast.lib" }

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[coverage.exclude]]
module = "cmp_lane_select"
text = ["if (seq_free) begin"]
reason = "the hold state is entered only from an extension that started with the sequence register free, and nothing loads that register before the hold state does, so seq_free is always 1 there"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_stage1", "u_reset_sync.u_stage2", "u_reset_sync.u_stage3", "u_reset_sync.u_stage4",
      "u_reset_sync.u_stage5", "u_reset_sync.u_stage6", "u_reset_sync.u_stage7", "u_reset_sync.u_stage8"]
modes = ["func"]
reason = "rst_n is asynchronous; it asserts every stage of the reset synchronizer and its hold at once, and its release reaches the logic only through the first two stages on core_clk, since each later stage's D equals the value that it holds in reset at the edge where rst_n rises"

# a combinational variable of the lane's walk left unassigned: the design bench from zeros passes,
# the bench from all ones and from random starts (scripts/rtl_starts.py) fails
[[fault]]
name = "lost_continuation_grant"
patch = "tests/faults/lost_continuation_grant.patch"
command = "python3 scripts/rtl_starts.py designs/cmp_top.json --jobs 4"
says = "STARTS FAIL"
