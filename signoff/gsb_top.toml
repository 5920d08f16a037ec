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
# the bumps above the block feed the M9 straps under their pads; points written by
# scripts/bump_sources.py from the top database
sources.VDD = [
  ["M9", 9.080, 16.220], ["M9", 9.080, 20.220], ["M9", 9.080, 24.220], ["M9", 9.080, 28.220], ["M9", 9.080, 32.220],
  ["M9", 9.080, 56.220], ["M9", 9.080, 60.220], ["M9", 9.080, 64.220], ["M9", 9.080, 68.220], ["M9", 9.080, 72.220],
  ["M9", 9.080, 96.220], ["M9", 9.080, 100.220], ["M9", 9.080, 104.220], ["M9", 9.080, 108.220], ["M9", 9.080, 112.220],
  ["M9", 9.080, 136.220], ["M9", 9.080, 140.220], ["M9", 9.080, 144.220], ["M9", 9.080, 148.220], ["M9", 9.080, 152.220],
  ["M9", 9.080, 176.220], ["M9", 9.080, 180.220], ["M9", 9.080, 184.220], ["M9", 9.080, 188.220], ["M9", 9.080, 192.220],
  ["M9", 49.080, 16.220], ["M9", 49.080, 20.220], ["M9", 49.080, 24.220], ["M9", 49.080, 28.220], ["M9", 49.080, 32.220],
  ["M9", 49.080, 56.220], ["M9", 49.080, 60.220], ["M9", 49.080, 64.220], ["M9", 49.080, 68.220], ["M9", 49.080, 72.220],
  ["M9", 49.080, 96.220], ["M9", 49.080, 100.220], ["M9", 49.080, 104.220], ["M9", 49.080, 108.220], ["M9", 49.080, 112.220],
  ["M9", 49.080, 136.220], ["M9", 49.080, 140.220], ["M9", 49.080, 144.220], ["M9", 49.080, 148.220], ["M9", 49.080, 152.220],
  ["M9", 49.080, 176.220], ["M9", 49.080, 180.220], ["M9", 49.080, 184.220], ["M9", 49.080, 188.220], ["M9", 49.080, 192.220],
  ["M9", 89.080, 16.220], ["M9", 89.080, 20.220], ["M9", 89.080, 24.220], ["M9", 89.080, 28.220], ["M9", 89.080, 32.220],
  ["M9", 89.080, 56.220], ["M9", 89.080, 60.220], ["M9", 89.080, 64.220], ["M9", 89.080, 68.220], ["M9", 89.080, 72.220],
  ["M9", 89.080, 96.220], ["M9", 89.080, 100.220], ["M9", 89.080, 104.220], ["M9", 89.080, 108.220], ["M9", 89.080, 112.220],
  ["M9", 89.080, 136.220], ["M9", 89.080, 140.220], ["M9", 89.080, 144.220], ["M9", 89.080, 148.220], ["M9", 89.080, 152.220],
  ["M9", 89.080, 176.220], ["M9", 89.080, 180.220], ["M9", 89.080, 184.220], ["M9", 89.080, 188.220], ["M9", 89.080, 192.220],
  ["M9", 129.080, 16.220], ["M9", 129.080, 20.220], ["M9", 129.080, 24.220], ["M9", 129.080, 28.220], ["M9", 129.080, 32.220],
  ["M9", 129.080, 56.220], ["M9", 129.080, 60.220], ["M9", 129.080, 64.220], ["M9", 129.080, 68.220], ["M9", 129.080, 72.220],
  ["M9", 129.080, 96.220], ["M9", 129.080, 100.220], ["M9", 129.080, 104.220], ["M9", 129.080, 108.220], ["M9", 129.080, 112.220],
  ["M9", 129.080, 136.220], ["M9", 129.080, 140.220], ["M9", 129.080, 144.220], ["M9", 129.080, 148.220], ["M9", 129.080, 152.220],
  ["M9", 129.080, 176.220], ["M9", 129.080, 180.220], ["M9", 129.080, 184.220], ["M9", 129.080, 188.220], ["M9", 129.080, 192.220],
  ["M9", 169.080, 16.220], ["M9", 169.080, 20.220], ["M9", 169.080, 24.220], ["M9", 169.080, 28.220], ["M9", 169.080, 32.220],
  ["M9", 169.080, 56.220], ["M9", 169.080, 60.220], ["M9", 169.080, 64.220], ["M9", 169.080, 68.220], ["M9", 169.080, 72.220],
  ["M9", 169.080, 96.220], ["M9", 169.080, 100.220], ["M9", 169.080, 104.220], ["M9", 169.080, 108.220], ["M9", 169.080, 112.220],
  ["M9", 169.080, 136.220], ["M9", 169.080, 140.220], ["M9", 169.080, 144.220], ["M9", 169.080, 148.220], ["M9", 169.080, 152.220],
  ["M9", 169.080, 176.220], ["M9", 169.080, 180.220], ["M9", 169.080, 184.220], ["M9", 169.080, 188.220], ["M9", 169.080, 192.220],
  ["M9", 209.080, 16.220], ["M9", 209.080, 20.220], ["M9", 209.080, 24.220], ["M9", 209.080, 28.220], ["M9", 209.080, 32.220],
  ["M9", 209.080, 56.220], ["M9", 209.080, 60.220], ["M9", 209.080, 64.220], ["M9", 209.080, 68.220], ["M9", 209.080, 72.220],
  ["M9", 209.080, 96.220], ["M9", 209.080, 100.220], ["M9", 209.080, 104.220], ["M9", 209.080, 108.220], ["M9", 209.080, 112.220],
  ["M9", 209.080, 136.220], ["M9", 209.080, 140.220], ["M9", 209.080, 144.220], ["M9", 209.080, 148.220], ["M9", 209.080, 152.220],
  ["M9", 209.080, 176.220], ["M9", 209.080, 180.220], ["M9", 209.080, 184.220], ["M9", 209.080, 188.220], ["M9", 209.080, 192.220],
  ["M9", 249.080, 16.220], ["M9", 249.080, 20.220], ["M9", 249.080, 24.220], ["M9", 249.080, 28.220], ["M9", 249.080, 32.220],
  ["M9", 249.080, 56.220], ["M9", 249.080, 60.220], ["M9", 249.080, 64.220], ["M9", 249.080, 68.220], ["M9", 249.080, 72.220],
  ["M9", 249.080, 96.220], ["M9", 249.080, 100.220], ["M9", 249.080, 104.220], ["M9", 249.080, 108.220], ["M9", 249.080, 112.220],
  ["M9", 249.080, 136.220], ["M9", 249.080, 140.220], ["M9", 249.080, 144.220], ["M9", 249.080, 148.220], ["M9", 249.080, 152.220],
  ["M9", 249.080, 176.220], ["M9", 249.080, 180.220], ["M9", 249.080, 184.220], ["M9", 249.080, 188.220], ["M9", 249.080, 192.220],
  ["M9", 289.080, 16.220], ["M9", 289.080, 20.220], ["M9", 289.080, 24.220], ["M9", 289.080, 28.220], ["M9", 289.080, 32.220],
  ["M9", 289.080, 56.220], ["M9", 289.080, 60.220], ["M9", 289.080, 64.220], ["M9", 289.080, 68.220], ["M9", 289.080, 72.220],
  ["M9", 289.080, 96.220], ["M9", 289.080, 100.220], ["M9", 289.080, 104.220], ["M9", 289.080, 108.220], ["M9", 289.080, 112.220],
  ["M9", 289.080, 136.220], ["M9", 289.080, 140.220], ["M9", 289.080, 144.220], ["M9", 289.080, 148.220], ["M9", 289.080, 152.220],
  ["M9", 289.080, 176.220], ["M9", 289.080, 180.220], ["M9", 289.080, 184.220], ["M9", 289.080, 188.220], ["M9", 289.080, 192.220],
  ["M9", 329.080, 16.220], ["M9", 329.080, 20.220], ["M9", 329.080, 24.220], ["M9", 329.080, 28.220], ["M9", 329.080, 32.220],
  ["M9", 329.080, 56.220], ["M9", 329.080, 60.220], ["M9", 329.080, 64.220], ["M9", 329.080, 68.220], ["M9", 329.080, 72.220],
  ["M9", 329.080, 96.220], ["M9", 329.080, 100.220], ["M9", 329.080, 104.220], ["M9", 329.080, 108.220], ["M9", 329.080, 112.220],
  ["M9", 329.080, 136.220], ["M9", 329.080, 140.220], ["M9", 329.080, 144.220], ["M9", 329.080, 148.220], ["M9", 329.080, 152.220],
  ["M9", 329.080, 176.220], ["M9", 329.080, 180.220], ["M9", 329.080, 184.220], ["M9", 329.080, 188.220], ["M9", 329.080, 192.220],
  ["M9", 369.080, 16.220], ["M9", 369.080, 20.220], ["M9", 369.080, 24.220], ["M9", 369.080, 28.220], ["M9", 369.080, 32.220],
  ["M9", 369.080, 56.220], ["M9", 369.080, 60.220], ["M9", 369.080, 64.220], ["M9", 369.080, 68.220], ["M9", 369.080, 72.220],
  ["M9", 369.080, 96.220], ["M9", 369.080, 100.220], ["M9", 369.080, 104.220], ["M9", 369.080, 108.220], ["M9", 369.080, 112.220],
  ["M9", 369.080, 136.220], ["M9", 369.080, 140.220], ["M9", 369.080, 144.220], ["M9", 369.080, 148.220], ["M9", 369.080, 152.220],
  ["M9", 369.080, 176.220], ["M9", 369.080, 180.220], ["M9", 369.080, 184.220], ["M9", 369.080, 188.220], ["M9", 369.080, 192.220],
  ["M9", 409.080, 16.220], ["M9", 409.080, 20.220], ["M9", 409.080, 24.220], ["M9", 409.080, 28.220], ["M9", 409.080, 32.220],
  ["M9", 409.080, 56.220], ["M9", 409.080, 60.220], ["M9", 409.080, 64.220], ["M9", 409.080, 68.220], ["M9", 409.080, 72.220],
  ["M9", 409.080, 96.220], ["M9", 409.080, 100.220], ["M9", 409.080, 104.220], ["M9", 409.080, 108.220], ["M9", 409.080, 112.220],
  ["M9", 409.080, 136.220], ["M9", 409.080, 140.220], ["M9", 409.080, 144.220], ["M9", 409.080, 148.220], ["M9", 409.080, 152.220],
  ["M9", 409.080, 176.220], ["M9", 409.080, 180.220], ["M9", 409.080, 184.220], ["M9", 409.080, 188.220], ["M9", 409.080, 192.220],
]
sources.VSS = [
  ["M9", 23.080, 36.220], ["M9", 23.080, 40.220], ["M9", 23.080, 44.220], ["M9", 23.080, 48.220], ["M9", 23.080, 52.220],
  ["M9", 23.080, 76.220], ["M9", 23.080, 80.220], ["M9", 23.080, 84.220], ["M9", 23.080, 88.220], ["M9", 23.080, 92.220],
  ["M9", 23.080, 116.220], ["M9", 23.080, 120.220], ["M9", 23.080, 124.220], ["M9", 23.080, 128.220], ["M9", 23.080, 132.220],
  ["M9", 23.080, 156.220], ["M9", 23.080, 160.220], ["M9", 23.080, 164.220], ["M9", 23.080, 168.220], ["M9", 23.080, 172.220],
  ["M9", 63.080, 36.220], ["M9", 63.080, 40.220], ["M9", 63.080, 44.220], ["M9", 63.080, 48.220], ["M9", 63.080, 52.220],
  ["M9", 63.080, 76.220], ["M9", 63.080, 80.220], ["M9", 63.080, 84.220], ["M9", 63.080, 88.220], ["M9", 63.080, 92.220],
  ["M9", 63.080, 116.220], ["M9", 63.080, 120.220], ["M9", 63.080, 124.220], ["M9", 63.080, 128.220], ["M9", 63.080, 132.220],
  ["M9", 63.080, 156.220], ["M9", 63.080, 160.220], ["M9", 63.080, 164.220], ["M9", 63.080, 168.220], ["M9", 63.080, 172.220],
  ["M9", 103.080, 36.220], ["M9", 103.080, 40.220], ["M9", 103.080, 44.220], ["M9", 103.080, 48.220], ["M9", 103.080, 52.220],
  ["M9", 103.080, 76.220], ["M9", 103.080, 80.220], ["M9", 103.080, 84.220], ["M9", 103.080, 88.220], ["M9", 103.080, 92.220],
  ["M9", 103.080, 116.220], ["M9", 103.080, 120.220], ["M9", 103.080, 124.220], ["M9", 103.080, 128.220], ["M9", 103.080, 132.220],
  ["M9", 103.080, 156.220], ["M9", 103.080, 160.220], ["M9", 103.080, 164.220], ["M9", 103.080, 168.220], ["M9", 103.080, 172.220],
  ["M9", 143.080, 36.220], ["M9", 143.080, 40.220], ["M9", 143.080, 44.220], ["M9", 143.080, 48.220], ["M9", 143.080, 52.220],
  ["M9", 143.080, 76.220], ["M9", 143.080, 80.220], ["M9", 143.080, 84.220], ["M9", 143.080, 88.220], ["M9", 143.080, 92.220],
  ["M9", 143.080, 116.220], ["M9", 143.080, 120.220], ["M9", 143.080, 124.220], ["M9", 143.080, 128.220], ["M9", 143.080, 132.220],
  ["M9", 143.080, 156.220], ["M9", 143.080, 160.220], ["M9", 143.080, 164.220], ["M9", 143.080, 168.220], ["M9", 143.080, 172.220],
  ["M9", 183.080, 36.220], ["M9", 183.080, 40.220], ["M9", 183.080, 44.220], ["M9", 183.080, 48.220], ["M9", 183.080, 52.220],
  ["M9", 183.080, 76.220], ["M9", 183.080, 80.220], ["M9", 183.080, 84.220], ["M9", 183.080, 88.220], ["M9", 183.080, 92.220],
  ["M9", 183.080, 116.220], ["M9", 183.080, 120.220], ["M9", 183.080, 124.220], ["M9", 183.080, 128.220], ["M9", 183.080, 132.220],
  ["M9", 183.080, 156.220], ["M9", 183.080, 160.220], ["M9", 183.080, 164.220], ["M9", 183.080, 168.220], ["M9", 183.080, 172.220],
  ["M9", 223.080, 36.220], ["M9", 223.080, 40.220], ["M9", 223.080, 44.220], ["M9", 223.080, 48.220], ["M9", 223.080, 52.220],
  ["M9", 223.080, 76.220], ["M9", 223.080, 80.220], ["M9", 223.080, 84.220], ["M9", 223.080, 88.220], ["M9", 223.080, 92.220],
  ["M9", 223.080, 116.220], ["M9", 223.080, 120.220], ["M9", 223.080, 124.220], ["M9", 223.080, 128.220], ["M9", 223.080, 132.220],
  ["M9", 223.080, 156.220], ["M9", 223.080, 160.220], ["M9", 223.080, 164.220], ["M9", 223.080, 168.220], ["M9", 223.080, 172.220],
  ["M9", 263.080, 36.220], ["M9", 263.080, 40.220], ["M9", 263.080, 44.220], ["M9", 263.080, 48.220], ["M9", 263.080, 52.220],
  ["M9", 263.080, 76.220], ["M9", 263.080, 80.220], ["M9", 263.080, 84.220], ["M9", 263.080, 88.220], ["M9", 263.080, 92.220],
  ["M9", 263.080, 116.220], ["M9", 263.080, 120.220], ["M9", 263.080, 124.220], ["M9", 263.080, 128.220], ["M9", 263.080, 132.220],
  ["M9", 263.080, 156.220], ["M9", 263.080, 160.220], ["M9", 263.080, 164.220], ["M9", 263.080, 168.220], ["M9", 263.080, 172.220],
  ["M9", 303.080, 36.220], ["M9", 303.080, 40.220], ["M9", 303.080, 44.220], ["M9", 303.080, 48.220], ["M9", 303.080, 52.220],
  ["M9", 303.080, 76.220], ["M9", 303.080, 80.220], ["M9", 303.080, 84.220], ["M9", 303.080, 88.220], ["M9", 303.080, 92.220],
  ["M9", 303.080, 116.220], ["M9", 303.080, 120.220], ["M9", 303.080, 124.220], ["M9", 303.080, 128.220], ["M9", 303.080, 132.220],
  ["M9", 303.080, 156.220], ["M9", 303.080, 160.220], ["M9", 303.080, 164.220], ["M9", 303.080, 168.220], ["M9", 303.080, 172.220],
  ["M9", 343.080, 36.220], ["M9", 343.080, 40.220], ["M9", 343.080, 44.220], ["M9", 343.080, 48.220], ["M9", 343.080, 52.220],
  ["M9", 343.080, 76.220], ["M9", 343.080, 80.220], ["M9", 343.080, 84.220], ["M9", 343.080, 88.220], ["M9", 343.080, 92.220],
  ["M9", 343.080, 116.220], ["M9", 343.080, 120.220], ["M9", 343.080, 124.220], ["M9", 343.080, 128.220], ["M9", 343.080, 132.220],
  ["M9", 343.080, 156.220], ["M9", 343.080, 160.220], ["M9", 343.080, 164.220], ["M9", 343.080, 168.220], ["M9", 343.080, 172.220],
  ["M9", 383.080, 36.220], ["M9", 383.080, 40.220], ["M9", 383.080, 44.220], ["M9", 383.080, 48.220], ["M9", 383.080, 52.220],
  ["M9", 383.080, 76.220], ["M9", 383.080, 80.220], ["M9", 383.080, 84.220], ["M9", 383.080, 88.220], ["M9", 383.080, 92.220],
  ["M9", 383.080, 116.220], ["M9", 383.080, 120.220], ["M9", 383.080, 124.220], ["M9", 383.080, 128.220], ["M9", 383.080, 132.220],
  ["M9", 383.080, 156.220], ["M9", 383.080, 160.220], ["M9", 383.080, 164.220], ["M9", 383.080, 168.220], ["M9", 383.080, 172.220],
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
