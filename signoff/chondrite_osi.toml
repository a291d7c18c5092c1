include = ["signoff/chondrite_osi.limits.toml", "signoff/chondrite_osi.power.toml"]
design = "design.json"
patience = 4

# The slice's views: the final ones, which the hand-off, the top's flow and
# sign-off read. CI's early run of the top passes the placed slice's views
# with -D slice_views=build/osi_slice/views_place.
[vars]
slice_views = "build/osi_slice/views"

[files]
synth = "build/chondrite_osi/1_synth.v"
odb = "build/chondrite_osi/6_final.odb"
gds = "build/chondrite_osi/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chondrite_osi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chondrite_osi.sdc"]

[[macro]]
name = "osi_slice"
lef = "$slice_views/osi_slice.lef"
gds = "build/osi_slice/6_final.gds"
lib = { slow = "$slice_views/osi_slice_ss.lib", typical = "$slice_views/osi_slice_tt.lib", fast = "$slice_views/osi_slice_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan flops, their enable and the chain ports are added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# in shift every port is timed against the 10 ns test clock, like the scan ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# register port bridge, reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_bridge.ack_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
reason = "request fields held in reg_clk registers while the request level is high, copied through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result"]
reason = "read data held in core_clk registers until the request level falls, taken through a clock gate that the synchronized acknowledge opens"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset from outside, asserted at once and released on the second core_clk edge by its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register port reset from outside, asserted at once and released on the second reg_clk edge by its reset synchronizer"

# the counter block's low 16 bits are the engine's block count, zero by the specification
[[allow]]
what = "constant_output"
names = ["iv_data[0]", "iv_data[1]", "iv_data[2]", "iv_data[3]", "iv_data[4]", "iv_data[5]", "iv_data[6]", "iv_data[7]", "iv_data[8]", "iv_data[9]", "iv_data[10]", "iv_data[11]", "iv_data[12]", "iv_data[13]", "iv_data[14]", "iv_data[15]", "iv_data[128]", "iv_data[129]", "iv_data[130]", "iv_data[131]", "iv_data[132]", "iv_data[133]", "iv_data[134]", "iv_data[135]", "iv_data[136]", "iv_data[137]", "iv_data[138]", "iv_data[139]", "iv_data[140]", "iv_data[141]", "iv_data[142]", "iv_data[143]", "iv_data[256]", "iv_data[257]", "iv_data[258]", "iv_data[259]", "iv_data[260]", "iv_data[261]", "iv_data[262]", "iv_data[263]", "iv_data[264]", "iv_data[265]", "iv_data[266]", "iv_data[267]", "iv_data[268]", "iv_data[269]", "iv_data[270]", "iv_data[271]", "iv_data[384]", "iv_data[385]", "iv_data[386]", "iv_data[387]", "iv_data[388]", "iv_data[389]", "iv_data[390]", "iv_data[391]", "iv_data[392]", "iv_data[393]", "iv_data[394]", "iv_data[395]", "iv_data[396]", "iv_data[397]", "iv_data[398]", "iv_data[399]", "iv_data[512]", "iv_data[513]", "iv_data[514]", "iv_data[515]", "iv_data[516]", "iv_data[517]", "iv_data[518]", "iv_data[519]", "iv_data[520]", "iv_data[521]", "iv_data[522]", "iv_data[523]", "iv_data[524]", "iv_data[525]", "iv_data[526]", "iv_data[527]", "iv_data[640]", "iv_data[641]", "iv_data[642]", "iv_data[643]", "iv_data[644]", "iv_data[645]", "iv_data[646]", "iv_data[647]", "iv_data[648]", "iv_data[649]", "iv_data[650]", "iv_data[651]", "iv_data[652]", "iv_data[653]", "iv_data[654]", "iv_data[655]", "iv_data[768]", "iv_data[769]", "iv_data[770]", "iv_data[771]", "iv_data[772]", "iv_data[773]", "iv_data[774]", "iv_data[775]", "iv_data[776]", "iv_data[777]", "iv_data[778]", "iv_data[779]", "iv_data[780]", "iv_data[781]", "iv_data[782]", "iv_data[783]", "iv_data[896]", "iv_data[897]", "iv_data[898]", "iv_data[899]", "iv_data[900]", "iv_data[901]", "iv_data[902]", "iv_data[903]", "iv_data[904]", "iv_data[905]", "iv_data[906]", "iv_data[907]", "iv_data[908]", "iv_data[909]", "iv_data[910]", "iv_data[911]"]
reason = "each slice's 128-bit counter block ends in 16 zero bits that the GCM engine steps per block"
