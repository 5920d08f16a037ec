include = "signoff/gsb_top.limits.toml"
design = "designs/gsb_top.json"

[vars]
results = "build/gsb_top/results/asap7/gsb_top/base"
odb = "$results/6_final.odb"
slice = "build/gsb_slice/results/asap7/gsb_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/gsb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gsb_top.shift.sdc"]

# the scan pins have a budget in shift mode only
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["grid_*", "ograd_*"]
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["act_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["drain_*", "offs_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/model/fakeregfile_128x64.v"]

[[macro]]
name = "gsb_slice"
lef = "$slice/gsb_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/gsb_slice_slow.lib", typical = "$slice/gsb_slice_typical.lib", fast = "$slice/gsb_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at once and releases through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode passes the reset pins straight to the registers so that the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_toggle", "u_cdc.ack_toggle", "u_cdc.done_gray", "u_ctrl.busy", "u_ctrl.core_ready", "u_rst_apb.released"]
reason = "the start and acknowledge toggles, the Gray-coded done count, the busy and ready status and the APB reset each cross through a two-flop gsb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.launch_samples_m1", "u_apb.launch_passes_m1", "u_apb.launch_align"]
reason = "the launch register holds still from the START write until the acknowledge returns, and the core loads it only on the synchronized start"

[power]
mode = "func"

[[fault]]
patch = "tests/faults/clear_same_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_taken_at_once.patch"
fails = "bench"
