import subprocess
import sys

# Deliberate test bugs in the patched register unit of release 1.1, planted after the patches are applied.
EDITS = {
    "count_without_ready": ("32'(vertex_valid_q && vertex_ready_q)", "32'(vertex_valid_q)"),
    "clear_drops_transfer": ("vertices <= (vertices_clear && cfg_phase ? 32'd0 : vertices) + 32'(vertex_valid_q && vertex_ready_q);",
                             "vertices <= vertices_clear && cfg_phase ? 32'd0 : vertices + 32'(vertex_valid_q && vertex_ready_q);"),
    "old_id": ("32'h0CF1_0101", "32'h0CF1_0100"),
}

name = sys.argv[1]
subprocess.run(["make", "--no-print-directory", "eco_sources"], check=True)
path = "build/eco/src/rtl/cfl_regs.sv"
with open(path) as source:
    text = source.read()
old, new = EDITS[name]
if text.count(old) != 1:
    sys.exit(f"{name}: '{old}' is not in {path} exactly once")
with open(path, "w") as target:
    target.write(text.replace(old, new))
print(f"{name}: planted in {path}")
