include = "signoff/kwb_part.limits.toml"
design = "designs/kwb_part.json"

[vars]
results = "build/flow/results/asap7/kwb_part/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/kwb_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kwb_part/shift.sdc"]

# PARTITION PORT BUDGETS
# Every port faces a top register within 40 um; the derivation is in the
# specification, section Partition budgets.
# The top's clock trunk drives the clock pin. Its BUFx16f is over the
# mid-size bound of port drivers, so the budgets take a BUFx8.
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_SL"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.18]
output_ns = [-0.02, 0.115]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin on scan_en, and the chains are stitched by placement"
