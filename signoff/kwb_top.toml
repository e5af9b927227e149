include = ["signoff/kwb_top.limits.toml", "signoff/kwb_top.sources.toml"]
design = "designs/kwb_top.json"

[vars]
part_views = "build/flow/views/kwb_part"
part_results = "build/flow/results/asap7/kwb_part/base"
results = "build/flow/results/asap7/kwb_top/base"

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

# HARDENED PARTITION
[[macro]]
name = "kwb_part"
lef = "$part_views/kwb_part.lef"
gds = "$part_results/6_final.gds"
lib = { slow = "$part_views/kwb_part_slow.lib", typical = "$part_views/kwb_part_typical.lib", fast = "$part_views/kwb_part_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/kwb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kwb_top/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis swaps every flop for its scan twin on scan_en, and the chains are stitched by placement"
