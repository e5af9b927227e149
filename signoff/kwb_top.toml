include = "signoff/kwb_top.limits.toml"
design = "designs/kwb_top.json"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/kwb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kwb_top/shift.sdc"]
