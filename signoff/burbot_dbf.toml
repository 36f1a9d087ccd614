include = ["signoff/burbot_dbf.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/results/asap7/burbot_dbf/base/1_synth.v"
def = "build/flow/results/asap7/burbot_dbf/base/6_final.def"
gds = "build/flow/results/asap7/burbot_dbf/base/6_final.gds"

[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/burbot_dbf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burbot_dbf.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout; the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers"

[power]
mode = "func"

# COVERAGE
[[coverage.exclude]]
module = "dbf_wbuf"
text = ["end else if (smp_beat[1] == 1'b0) begin"]
reason = "the sequencer's sample beat index runs 0 to 5, so the arm for beat indexes 6 and 7 is never taken"
