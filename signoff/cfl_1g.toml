include = ["signoff/cfl_1g.limits.toml", "signoff/cfl_common.toml", "signoff/six_context.toml"]
design = "design.json"

# A trial layout in another results folder is judged with -D results=FOLDER.
[vars]
results = "build/cfl"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# MODES
# The 1 GHz grade, the one that the layout is built for.

[[mode]]
name = "func"
sdc = ["constraints/cfl_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cfl_shift.sdc"]

# POWER
# The workload runs at the grade's period, which the testbench takes from the first +period_ns it is given.
# Logic power on it, without the SRAMs' specification estimate, has no bound and is recorded.

[power]
workload = "test=workload +period_ns=1.000"

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"

# HAND-OFF VIEWS
# The SDC of this grade. LEF and Liberty are shared by both grades.

[[rebuilt]]
committed = "handoff/cfl_1g.sdc"
built = "$results/views/cfl_1g.sdc"
