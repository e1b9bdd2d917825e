# ============================================================================
# ocd_engine.toml
# Sign-off configuration of the decoder engine
# ============================================================================

include = "signoff/ocd_engine.limits.toml"
design = "design.json"

# ----------------------------------------------------------------------------
# Build results
# ----------------------------------------------------------------------------

# Results of the flow's base variant. Another build is judged with
# -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/ocd_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Gate simulation uses the bench's own models. The kit's register file
# models have other ports than the LEF and Liberty.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ocd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ocd_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan ports off"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the port answers only OKAY (0) or SLVERR (2), so the low bit of each AXI4-Lite response is always 0"

# ----------------------------------------------------------------------------
# Register arrays widened in synthesis
# ----------------------------------------------------------------------------

# Yosys joins the words of an array that is always read whole (opt_mem_widen)
# before mapping it to flip-flops, so a name such as summary[1][5] stands for
# another bit than in the RTL. The proof pairs these registers by behaviour.
[[retimed]]
registers = ["u_atlas.summary", "u_atlas.queue_entry", "u_window.lanes*.word"]
reason    = "synthesis merges the words of these arrays into wider words, so their flip-flops carry other indices than the RTL"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each into a two-register synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "the synchronizers are not scan registers, so in shift they keep their structure and sample the resets on scan_clk"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Release 1.2 power target. Release 1.1 drew 145.8 mW at SS on the sustained
# workload (run signoff_12), about 91 mW of it in the 40 macro clock pins,
# which toggled in every cycle. With each pin gated by its own port's access
# the estimate is about 65 mW. The figure rests on the macros' typical views
# and their clock pin energy, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 80
