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

# in functional mode nothing outside reads the scan pins, which keep a tenth of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]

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
# the kit's view without its own power, so that the SRAM counts the specification's 1.8 mW alone
lib = { typical = "build/lib/fakeregfile_64x64.lib" }
model = ["rtl/model/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
# the kit's view without its own power, so that the SRAM counts the specification's 1.8 mW alone
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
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
reason = "scan flops replace plain ones after floorplan, and the chains are stitched after global placement and stitched again after the clock tree"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is sampled by the two-flop gsb_rst_sync of its own domain, which has no asynchronous clear, so the reset asserts and releases on that domain's clock edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode passes the reset pins straight to the registers so that the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_toggle", "u_cdc.take_gray", "u_cdc.done_gray", "u_ctrl.busy", "u_ctrl.core_ready", "u_rst_apb.released"]
reason = "the start toggle, the Gray-coded counts of taken and finished jobs, busy, core_ready and the synchronized APB reset each cross through a two-flop gsb_sync, one bit of a count changes per core cycle at most, and each side takes the other's events at least a cycle behind the other's reset flag, whose path may be one core period slower"

[[crossing]]
scheme = "qualified"
from = ["u_apb.launch_samples_m1", "u_apb.launch_passes_m1", "u_apb.launch_align"]
reason = "the launch register holds still from the START write until the acknowledge returns, and the core loads it only on the synchronized start"

[power]
mode = "func"
# the bumps above the block feed the M9 straps under their pads; points written by
# scripts/bump_sources.py from the top database
sources.VDD = [
  ["M9", 9.080, 6.220], ["M9", 9.080, 10.220], ["M9", 9.080, 14.220], ["M9", 9.080, 18.220], ["M9", 9.080, 22.220],
  ["M9", 9.080, 46.220], ["M9", 9.080, 50.220], ["M9", 9.080, 54.220], ["M9", 9.080, 58.220], ["M9", 9.080, 62.220],
  ["M9", 9.080, 86.220], ["M9", 9.080, 90.220], ["M9", 9.080, 94.220], ["M9", 9.080, 98.220], ["M9", 9.080, 102.220],
  ["M9", 9.080, 126.220], ["M9", 9.080, 130.220], ["M9", 9.080, 134.220], ["M9", 9.080, 138.220], ["M9", 9.080, 142.220],
  ["M9", 9.080, 166.220], ["M9", 9.080, 170.220], ["M9", 9.080, 174.220], ["M9", 9.080, 178.220], ["M9", 9.080, 182.220],
  ["M9", 49.080, 6.220], ["M9", 49.080, 10.220], ["M9", 49.080, 14.220], ["M9", 49.080, 18.220], ["M9", 49.080, 22.220],
  ["M9", 49.080, 46.220], ["M9", 49.080, 50.220], ["M9", 49.080, 54.220], ["M9", 49.080, 58.220], ["M9", 49.080, 62.220],
  ["M9", 49.080, 86.220], ["M9", 49.080, 90.220], ["M9", 49.080, 94.220], ["M9", 49.080, 98.220], ["M9", 49.080, 102.220],
  ["M9", 49.080, 126.220], ["M9", 49.080, 130.220], ["M9", 49.080, 134.220], ["M9", 49.080, 138.220], ["M9", 49.080, 142.220],
  ["M9", 49.080, 166.220], ["M9", 49.080, 170.220], ["M9", 49.080, 174.220], ["M9", 49.080, 178.220], ["M9", 49.080, 182.220],
  ["M9", 89.080, 6.220], ["M9", 89.080, 10.220], ["M9", 89.080, 14.220], ["M9", 89.080, 18.220], ["M9", 89.080, 22.220],
  ["M9", 89.080, 46.220], ["M9", 89.080, 50.220], ["M9", 89.080, 54.220], ["M9", 89.080, 58.220], ["M9", 89.080, 62.220],
  ["M9", 89.080, 86.220], ["M9", 89.080, 90.220], ["M9", 89.080, 94.220], ["M9", 89.080, 98.220], ["M9", 89.080, 102.220],
  ["M9", 89.080, 126.220], ["M9", 89.080, 130.220], ["M9", 89.080, 134.220], ["M9", 89.080, 138.220], ["M9", 89.080, 142.220],
  ["M9", 89.080, 166.220], ["M9", 89.080, 170.220], ["M9", 89.080, 174.220], ["M9", 89.080, 178.220], ["M9", 89.080, 182.220],
  ["M9", 129.080, 6.220], ["M9", 129.080, 10.220], ["M9", 129.080, 14.220], ["M9", 129.080, 18.220], ["M9", 129.080, 22.220],
  ["M9", 129.080, 46.220], ["M9", 129.080, 50.220], ["M9", 129.080, 54.220], ["M9", 129.080, 58.220], ["M9", 129.080, 62.220],
  ["M9", 129.080, 86.220], ["M9", 129.080, 90.220], ["M9", 129.080, 94.220], ["M9", 129.080, 98.220], ["M9", 129.080, 102.220],
  ["M9", 129.080, 126.220], ["M9", 129.080, 130.220], ["M9", 129.080, 134.220], ["M9", 129.080, 138.220], ["M9", 129.080, 142.220],
  ["M9", 129.080, 166.220], ["M9", 129.080, 170.220], ["M9", 129.080, 174.220], ["M9", 129.080, 178.220], ["M9", 129.080, 182.220],
  ["M9", 169.080, 6.220], ["M9", 169.080, 10.220], ["M9", 169.080, 14.220], ["M9", 169.080, 18.220], ["M9", 169.080, 22.220],
  ["M9", 169.080, 46.220], ["M9", 169.080, 50.220], ["M9", 169.080, 54.220], ["M9", 169.080, 58.220], ["M9", 169.080, 62.220],
  ["M9", 169.080, 86.220], ["M9", 169.080, 90.220], ["M9", 169.080, 94.220], ["M9", 169.080, 98.220], ["M9", 169.080, 102.220],
  ["M9", 169.080, 126.220], ["M9", 169.080, 130.220], ["M9", 169.080, 134.220], ["M9", 169.080, 138.220], ["M9", 169.080, 142.220],
  ["M9", 169.080, 166.220], ["M9", 169.080, 170.220], ["M9", 169.080, 174.220], ["M9", 169.080, 178.220], ["M9", 169.080, 182.220],
  ["M9", 209.080, 6.220], ["M9", 209.080, 10.220], ["M9", 209.080, 14.220], ["M9", 209.080, 18.220], ["M9", 209.080, 22.220],
  ["M9", 209.080, 46.220], ["M9", 209.080, 50.220], ["M9", 209.080, 54.220], ["M9", 209.080, 58.220], ["M9", 209.080, 62.220],
  ["M9", 209.080, 86.220], ["M9", 209.080, 90.220], ["M9", 209.080, 94.220], ["M9", 209.080, 98.220], ["M9", 209.080, 102.220],
  ["M9", 209.080, 126.220], ["M9", 209.080, 130.220], ["M9", 209.080, 134.220], ["M9", 209.080, 138.220], ["M9", 209.080, 142.220],
  ["M9", 209.080, 166.220], ["M9", 209.080, 170.220], ["M9", 209.080, 174.220], ["M9", 209.080, 178.220], ["M9", 209.080, 182.220],
  ["M9", 249.080, 6.220], ["M9", 249.080, 10.220], ["M9", 249.080, 14.220], ["M9", 249.080, 18.220], ["M9", 249.080, 22.220],
  ["M9", 249.080, 46.220], ["M9", 249.080, 50.220], ["M9", 249.080, 54.220], ["M9", 249.080, 58.220], ["M9", 249.080, 62.220],
  ["M9", 249.080, 86.220], ["M9", 249.080, 90.220], ["M9", 249.080, 94.220], ["M9", 249.080, 98.220], ["M9", 249.080, 102.220],
  ["M9", 249.080, 126.220], ["M9", 249.080, 130.220], ["M9", 249.080, 134.220], ["M9", 249.080, 138.220], ["M9", 249.080, 142.220],
  ["M9", 249.080, 166.220], ["M9", 249.080, 170.220], ["M9", 249.080, 174.220], ["M9", 249.080, 178.220], ["M9", 249.080, 182.220],
  ["M9", 289.080, 6.220], ["M9", 289.080, 10.220], ["M9", 289.080, 14.220], ["M9", 289.080, 18.220], ["M9", 289.080, 22.220],
  ["M9", 289.080, 46.220], ["M9", 289.080, 50.220], ["M9", 289.080, 54.220], ["M9", 289.080, 58.220], ["M9", 289.080, 62.220],
  ["M9", 289.080, 86.220], ["M9", 289.080, 90.220], ["M9", 289.080, 94.220], ["M9", 289.080, 98.220], ["M9", 289.080, 102.220],
  ["M9", 289.080, 126.220], ["M9", 289.080, 130.220], ["M9", 289.080, 134.220], ["M9", 289.080, 138.220], ["M9", 289.080, 142.220],
  ["M9", 289.080, 166.220], ["M9", 289.080, 170.220], ["M9", 289.080, 174.220], ["M9", 289.080, 178.220], ["M9", 289.080, 182.220],
  ["M9", 329.080, 6.220], ["M9", 329.080, 10.220], ["M9", 329.080, 14.220], ["M9", 329.080, 18.220], ["M9", 329.080, 22.220],
  ["M9", 329.080, 46.220], ["M9", 329.080, 50.220], ["M9", 329.080, 54.220], ["M9", 329.080, 58.220], ["M9", 329.080, 62.220],
  ["M9", 329.080, 86.220], ["M9", 329.080, 90.220], ["M9", 329.080, 94.220], ["M9", 329.080, 98.220], ["M9", 329.080, 102.220],
  ["M9", 329.080, 126.220], ["M9", 329.080, 130.220], ["M9", 329.080, 134.220], ["M9", 329.080, 138.220], ["M9", 329.080, 142.220],
  ["M9", 329.080, 166.220], ["M9", 329.080, 170.220], ["M9", 329.080, 174.220], ["M9", 329.080, 178.220], ["M9", 329.080, 182.220],
  ["M9", 369.080, 6.220], ["M9", 369.080, 10.220], ["M9", 369.080, 14.220], ["M9", 369.080, 18.220], ["M9", 369.080, 22.220],
  ["M9", 369.080, 46.220], ["M9", 369.080, 50.220], ["M9", 369.080, 54.220], ["M9", 369.080, 58.220], ["M9", 369.080, 62.220],
  ["M9", 369.080, 86.220], ["M9", 369.080, 90.220], ["M9", 369.080, 94.220], ["M9", 369.080, 98.220], ["M9", 369.080, 102.220],
  ["M9", 369.080, 126.220], ["M9", 369.080, 130.220], ["M9", 369.080, 134.220], ["M9", 369.080, 138.220], ["M9", 369.080, 142.220],
  ["M9", 369.080, 166.220], ["M9", 369.080, 170.220], ["M9", 369.080, 174.220], ["M9", 369.080, 178.220], ["M9", 369.080, 182.220],
  ["M9", 409.080, 6.220], ["M9", 409.080, 10.220], ["M9", 409.080, 14.220], ["M9", 409.080, 18.220], ["M9", 409.080, 22.220],
  ["M9", 409.080, 46.220], ["M9", 409.080, 50.220], ["M9", 409.080, 54.220], ["M9", 409.080, 58.220], ["M9", 409.080, 62.220],
  ["M9", 409.080, 86.220], ["M9", 409.080, 90.220], ["M9", 409.080, 94.220], ["M9", 409.080, 98.220], ["M9", 409.080, 102.220],
  ["M9", 409.080, 126.220], ["M9", 409.080, 130.220], ["M9", 409.080, 134.220], ["M9", 409.080, 138.220], ["M9", 409.080, 142.220],
  ["M9", 409.080, 166.220], ["M9", 409.080, 170.220], ["M9", 409.080, 174.220], ["M9", 409.080, 178.220], ["M9", 409.080, 182.220],
]
sources.VSS = [
  ["M9", 23.080, 26.220], ["M9", 23.080, 30.220], ["M9", 23.080, 34.220], ["M9", 23.080, 38.220], ["M9", 23.080, 42.220],
  ["M9", 23.080, 66.220], ["M9", 23.080, 70.220], ["M9", 23.080, 74.220], ["M9", 23.080, 78.220], ["M9", 23.080, 82.220],
  ["M9", 23.080, 106.220], ["M9", 23.080, 110.220], ["M9", 23.080, 114.220], ["M9", 23.080, 118.220], ["M9", 23.080, 122.220],
  ["M9", 23.080, 146.220], ["M9", 23.080, 150.220], ["M9", 23.080, 154.220], ["M9", 23.080, 158.220], ["M9", 23.080, 162.220],
  ["M9", 23.080, 186.220], ["M9", 23.080, 190.220], ["M9", 23.080, 194.220], ["M9", 23.080, 198.220], ["M9", 23.080, 202.220],
  ["M9", 63.080, 26.220], ["M9", 63.080, 30.220], ["M9", 63.080, 34.220], ["M9", 63.080, 38.220], ["M9", 63.080, 42.220],
  ["M9", 63.080, 66.220], ["M9", 63.080, 70.220], ["M9", 63.080, 74.220], ["M9", 63.080, 78.220], ["M9", 63.080, 82.220],
  ["M9", 63.080, 106.220], ["M9", 63.080, 110.220], ["M9", 63.080, 114.220], ["M9", 63.080, 118.220], ["M9", 63.080, 122.220],
  ["M9", 63.080, 146.220], ["M9", 63.080, 150.220], ["M9", 63.080, 154.220], ["M9", 63.080, 158.220], ["M9", 63.080, 162.220],
  ["M9", 63.080, 186.220], ["M9", 63.080, 190.220], ["M9", 63.080, 194.220], ["M9", 63.080, 198.220], ["M9", 63.080, 202.220],
  ["M9", 103.080, 26.220], ["M9", 103.080, 30.220], ["M9", 103.080, 34.220], ["M9", 103.080, 38.220], ["M9", 103.080, 42.220],
  ["M9", 103.080, 66.220], ["M9", 103.080, 70.220], ["M9", 103.080, 74.220], ["M9", 103.080, 78.220], ["M9", 103.080, 82.220],
  ["M9", 103.080, 106.220], ["M9", 103.080, 110.220], ["M9", 103.080, 114.220], ["M9", 103.080, 118.220], ["M9", 103.080, 122.220],
  ["M9", 103.080, 146.220], ["M9", 103.080, 150.220], ["M9", 103.080, 154.220], ["M9", 103.080, 158.220], ["M9", 103.080, 162.220],
  ["M9", 103.080, 186.220], ["M9", 103.080, 190.220], ["M9", 103.080, 194.220], ["M9", 103.080, 198.220], ["M9", 103.080, 202.220],
  ["M9", 143.080, 26.220], ["M9", 143.080, 30.220], ["M9", 143.080, 34.220], ["M9", 143.080, 38.220], ["M9", 143.080, 42.220],
  ["M9", 143.080, 66.220], ["M9", 143.080, 70.220], ["M9", 143.080, 74.220], ["M9", 143.080, 78.220], ["M9", 143.080, 82.220],
  ["M9", 143.080, 106.220], ["M9", 143.080, 110.220], ["M9", 143.080, 114.220], ["M9", 143.080, 118.220], ["M9", 143.080, 122.220],
  ["M9", 143.080, 146.220], ["M9", 143.080, 150.220], ["M9", 143.080, 154.220], ["M9", 143.080, 158.220], ["M9", 143.080, 162.220],
  ["M9", 143.080, 186.220], ["M9", 143.080, 190.220], ["M9", 143.080, 194.220], ["M9", 143.080, 198.220], ["M9", 143.080, 202.220],
  ["M9", 183.080, 26.220], ["M9", 183.080, 30.220], ["M9", 183.080, 34.220], ["M9", 183.080, 38.220], ["M9", 183.080, 42.220],
  ["M9", 183.080, 66.220], ["M9", 183.080, 70.220], ["M9", 183.080, 74.220], ["M9", 183.080, 78.220], ["M9", 183.080, 82.220],
  ["M9", 183.080, 106.220], ["M9", 183.080, 110.220], ["M9", 183.080, 114.220], ["M9", 183.080, 118.220], ["M9", 183.080, 122.220],
  ["M9", 183.080, 146.220], ["M9", 183.080, 150.220], ["M9", 183.080, 154.220], ["M9", 183.080, 158.220], ["M9", 183.080, 162.220],
  ["M9", 183.080, 186.220], ["M9", 183.080, 190.220], ["M9", 183.080, 194.220], ["M9", 183.080, 198.220], ["M9", 183.080, 202.220],
  ["M9", 223.080, 26.220], ["M9", 223.080, 30.220], ["M9", 223.080, 34.220], ["M9", 223.080, 38.220], ["M9", 223.080, 42.220],
  ["M9", 223.080, 66.220], ["M9", 223.080, 70.220], ["M9", 223.080, 74.220], ["M9", 223.080, 78.220], ["M9", 223.080, 82.220],
  ["M9", 223.080, 106.220], ["M9", 223.080, 110.220], ["M9", 223.080, 114.220], ["M9", 223.080, 118.220], ["M9", 223.080, 122.220],
  ["M9", 223.080, 146.220], ["M9", 223.080, 150.220], ["M9", 223.080, 154.220], ["M9", 223.080, 158.220], ["M9", 223.080, 162.220],
  ["M9", 223.080, 186.220], ["M9", 223.080, 190.220], ["M9", 223.080, 194.220], ["M9", 223.080, 198.220], ["M9", 223.080, 202.220],
  ["M9", 263.080, 26.220], ["M9", 263.080, 30.220], ["M9", 263.080, 34.220], ["M9", 263.080, 38.220], ["M9", 263.080, 42.220],
  ["M9", 263.080, 66.220], ["M9", 263.080, 70.220], ["M9", 263.080, 74.220], ["M9", 263.080, 78.220], ["M9", 263.080, 82.220],
  ["M9", 263.080, 106.220], ["M9", 263.080, 110.220], ["M9", 263.080, 114.220], ["M9", 263.080, 118.220], ["M9", 263.080, 122.220],
  ["M9", 263.080, 146.220], ["M9", 263.080, 150.220], ["M9", 263.080, 154.220], ["M9", 263.080, 158.220], ["M9", 263.080, 162.220],
  ["M9", 263.080, 186.220], ["M9", 263.080, 190.220], ["M9", 263.080, 194.220], ["M9", 263.080, 198.220], ["M9", 263.080, 202.220],
  ["M9", 303.080, 26.220], ["M9", 303.080, 30.220], ["M9", 303.080, 34.220], ["M9", 303.080, 38.220], ["M9", 303.080, 42.220],
  ["M9", 303.080, 66.220], ["M9", 303.080, 70.220], ["M9", 303.080, 74.220], ["M9", 303.080, 78.220], ["M9", 303.080, 82.220],
  ["M9", 303.080, 106.220], ["M9", 303.080, 110.220], ["M9", 303.080, 114.220], ["M9", 303.080, 118.220], ["M9", 303.080, 122.220],
  ["M9", 303.080, 146.220], ["M9", 303.080, 150.220], ["M9", 303.080, 154.220], ["M9", 303.080, 158.220], ["M9", 303.080, 162.220],
  ["M9", 303.080, 186.220], ["M9", 303.080, 190.220], ["M9", 303.080, 194.220], ["M9", 303.080, 198.220], ["M9", 303.080, 202.220],
  ["M9", 343.080, 26.220], ["M9", 343.080, 30.220], ["M9", 343.080, 34.220], ["M9", 343.080, 38.220], ["M9", 343.080, 42.220],
  ["M9", 343.080, 66.220], ["M9", 343.080, 70.220], ["M9", 343.080, 74.220], ["M9", 343.080, 78.220], ["M9", 343.080, 82.220],
  ["M9", 343.080, 106.220], ["M9", 343.080, 110.220], ["M9", 343.080, 114.220], ["M9", 343.080, 118.220], ["M9", 343.080, 122.220],
  ["M9", 343.080, 146.220], ["M9", 343.080, 150.220], ["M9", 343.080, 154.220], ["M9", 343.080, 158.220], ["M9", 343.080, 162.220],
  ["M9", 343.080, 186.220], ["M9", 343.080, 190.220], ["M9", 343.080, 194.220], ["M9", 343.080, 198.220], ["M9", 343.080, 202.220],
  ["M9", 383.080, 26.220], ["M9", 383.080, 30.220], ["M9", 383.080, 34.220], ["M9", 383.080, 38.220], ["M9", 383.080, 42.220],
  ["M9", 383.080, 66.220], ["M9", 383.080, 70.220], ["M9", 383.080, 74.220], ["M9", 383.080, 78.220], ["M9", 383.080, 82.220],
  ["M9", 383.080, 106.220], ["M9", 383.080, 110.220], ["M9", 383.080, 114.220], ["M9", 383.080, 118.220], ["M9", 383.080, 122.220],
  ["M9", 383.080, 146.220], ["M9", 383.080, 150.220], ["M9", 383.080, 154.220], ["M9", 383.080, 158.220], ["M9", 383.080, 162.220],
  ["M9", 383.080, 186.220], ["M9", 383.080, 190.220], ["M9", 383.080, 194.220], ["M9", 383.080, 198.220], ["M9", 383.080, 202.220],
]

[[fault]]
patch = "tests/faults/clear_same_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/start_taken_at_once.patch"
fails = "bench"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field in bits 12 to 15 or 17 to 31, and writes to them are ignored"

[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]",
         "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "these bits read 0 in every register, the block identifier included"
