include = "signoff/bracken_trk_hd.limits.toml"
design = "designs/bracken_trk_hd.json"

# The engine's views: those of its routed layout, or those of its placement in integration runs
[vars]
engine_views = "views"

[files]
synth = "build/flow/bracken_trk_hd/synth/bracken_trk_hd.v"
def = "build/flow/bracken_trk_hd/final/bracken_trk_hd.def"
gds = "build/flow/bracken_trk_hd/final/bracken_trk_hd.gds"

# func holds the memory BIST select at 0 on top of the flow's own constraints (bist_select.sdc)
[[mode]]
name = "func"
sdc = ["constraints/bracken_trk_hd/func.sdc", "constraints/bracken_trk_hd/bist_select.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bracken_trk_hd/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bracken_trk_hd/mbist.sdc"]

# The main bench's twelve runs are taken, so the late case runs as a second bench of the same file
[[extra_bench]]
top = "tb_bracken_trk_hd"
files = ["tb_hd/tb_bracken_trk_hd.sv"]
plusargs = ["+case=tests/cases/hd_top_late.hex +test=workload +seed=16"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "trk_engine_hd"
lef = "build/flow/trk_engine_hd/$engine_views/slow/trk_engine_hd.lef"
gds = "build/flow/trk_engine_hd/final/trk_engine_hd.gds"
lib = { slow = "build/flow/trk_engine_hd/$engine_views/slow/trk_engine_hd_slow.lib", typical = "build/flow/trk_engine_hd/$engine_views/typ/trk_engine_hd_typ.lib", fast = "build/flow/trk_engine_hd/$engine_views/fast/trk_engine_hd_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine0/scan_in[0]" = 0, "u_engine0/scan_in[1]" = 0, "u_engine0/scan_in[2]" = 0, "u_engine0/scan_in[3]" = 0, "u_engine1/scan_in[0]" = 0, "u_engine1/scan_in[1]" = 0, "u_engine1/scan_in[2]" = 0, "u_engine1/scan_in[3]" = 0, "u_engine2/scan_in[0]" = 0, "u_engine2/scan_in[1]" = 0, "u_engine2/scan_in[2]" = 0, "u_engine2/scan_in[3]" = 0, "u_engine3/scan_in[0]" = 0, "u_engine3/scan_in[1]" = 0, "u_engine3/scan_in[2]" = 0, "u_engine3/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["s2_data[0]", "s2_data[1]", "s2_data[2]", "s2_data[3]", "s3_data[0]", "s3_data[1]", "s3_data[2]", "s3_data[3]"]
reason = "the charge field of station 2 and 3 hit words is not used by track finding, and stations 2 and 3 carry no configuration words, whose address and data use these bits on station 1"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link1.write_gray", "u_link2.write_gray", "u_link3.write_gray", "u_link1.read_gray", "u_link2.read_gray", "u_link3.read_gray"]
reason = "link FIFO pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.read_released", "u_mbist.done", "u_tap.bist_start_toggle", "u_tap.count_request", "u_error_count.copy_acknowledge"]
reason = "single-bit levels and toggles of the link reset release, the BIST start and done handshake and the error count copy handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_link_reset.u_write_reset.meta", "u_link_reset.u_write_reset.held", "u_tap.u_core_reset.meta", "u_tap.u_core_reset.held"]
reason = "in link_clk the core reset, joined with the link reset, asserts the link write sides' reset at once and is released through that two-flop reset synchronizer (u_link_reset.u_write_reset); in tck it is asserted at once and released through the two-flop reset synchronizer u_tap.u_core_reset"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset.u_link_reset.meta"]
reason = "the link reset enters core_clk as data through a two-flop synchronizer reset by the core reset (u_link_reset.u_link_reset), whose output clears the FIFO read sides and closes the open slices two core_clk edges after the link reset asserts, until two edges after it is released"

[[crossing]]
scheme = "reset"
from = ["u_link_reset.write_released"]
reason = "the link FIFOs' write-side reset, released in link_clk, clears the read side only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link1.storage", "u_link2.storage", "u_link3.storage"]
to = ["u_link1.head_data", "u_link2.head_data", "u_link3.head_data"]
reason = "FIFO words are read into the head register only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status"]
to = ["u_tap.data_shift"]
reason = "the BIST status is read in tck only after done has passed its synchronizer, and it stands still until the next start"

[[crossing]]
scheme = "qualified"
from = ["u_error_count.copy_hold"]
to = ["u_tap.count_copy"]
reason = "the held error count is copied in tck only on the synchronized acknowledge, and it stands still until the next request"
