include = ["signoff/cfl.limits.toml", "signoff/cfl_common.toml", "signoff/six_context.toml"]
design = "design.json"

# A trial layout in another results folder is judged with -D results=FOLDER.
[vars]
results = "build/cfl"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# MODES
# The 850 MHz grade of the layout that is built for 1 GHz.

[[mode]]
name = "func"
sdc = ["constraints/cfl_func.sdc"]
vars = { CORE_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/cfl_shift.sdc"]

# POWER
# Logic power on the sustained workload, without the SRAMs' specification estimate. Release 1.1 drew 20.99 mW.
# The breakdown of its power (power-1 in runs/) puts 10.6 mW in flops that are clocked every cycle and change
# in few of them, and the gating of release 1.2 is estimated to save about 5.7 mW. The bound keeps 2 mW of that
# estimate in reserve for the gates' own trees and for what the estimate leaves out.

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.5

# HAND-OFF VIEWS
# The SDC of this grade. LEF and Liberty are shared by both grades.

[[rebuilt]]
committed = "handoff/cfl.sdc"
built = "$results/views/cfl.sdc"
