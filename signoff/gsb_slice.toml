include = "signoff/gsb_slice.limits.toml"
design = "designs/gsb_slice.json"

[vars]
results = "build/gsb_slice/results/asap7/gsb_slice/base"
odb = "$results/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/gsb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gsb_slice.shift.sdc"]

# every slice port is registered at both ends, so each side of the boundary gets half the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
# the kit's view without its own power, so that the SRAM counts the specification's 1.8 mW alone
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["rtl/model/fakeregfile_128x64.v"]

# the top's queue memories stand in the bench around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan, and the chains are stitched after global placement and stitched again after the clock tree"

[power]
mode = "func"

[[allow]]
what = "unread_input"
names = ["upd_rec[104]", "upd_rec[109]", "upd_rec[114]", "upd_rec[115]", "upd_rec[116]", "upd_rec[117]",
         "upd_rec[118]", "upd_rec[119]", "upd_rec[120]", "upd_rec[121]", "upd_rec[123]", "upd_rec[124]",
         "upd_rec[125]"]
reason = "the record goes to every slice whole; a slice needs no corner sign bit (the valid bits carry it), and the sample index and job flags serve the top's offset path"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice takes its reset already synchronized from the top, so test mode selects nothing inside it; the port keeps the block's test interface equal to the top's"
