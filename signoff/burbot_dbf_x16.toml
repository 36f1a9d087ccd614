include = ["signoff/burbot_dbf_x16.limits.toml", "signoff/power_sources_x16.toml"]
design = "designs/burbot_dbf_x16.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

# The final layout; '-D layout=...' names another stage's DEF for a partial run.
[vars]
layout = "build/x16/top/flow/results/asap7/burbot_dbf/base/7_eco"

[files]
synth = "build/x16/top/synth/burbot_dbf.v"
def = "$layout.def"
gds = "$layout.gds"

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

# The engines are hardened blocks, each with the views of its own build and
# the report of its own sign-off run, whose power counts at its pins.
[[macro]]
name = "dbf_vedge"
lef = "views/x16/dbf_vedge.lef"
gds = "build/x16/vedge/flow/results/asap7/dbf_vedge/base/7_eco.gds"
lib = { slow = "views/x16/dbf_vedge_ss.lib", typical = "views/x16/dbf_vedge_tt.lib", fast = "views/x16/dbf_vedge_ff.lib" }
report = "build/x16/signoff/dbf_vedge/report.json"

[[macro]]
name = "dbf_hedge"
lef = "views/x16/dbf_hedge.lef"
gds = "build/x16/hedge/flow/results/asap7/dbf_hedge/base/7_eco.gds"
lib = { slow = "views/x16/dbf_hedge_ss.lib", typical = "views/x16/dbf_hedge_tt.lib", fast = "views/x16/dbf_hedge_ff.lib" }
report = "build/x16/signoff/dbf_hedge/report.json"

# HAND-OFF VIEWS
# The committed abstract and models of the top against those that make
# x16-top-handoff writes from the final database.
[[rebuilt]]
committed = "views/x16/burbot_dbf_x16.lef"
built = "build/x16/top/handoff/burbot_dbf.lef"

[[rebuilt]]
committed = "views/x16/burbot_dbf_x16_ss.lib"
built = "build/x16/top/handoff/burbot_dbf_ss.lib"

[[rebuilt]]
committed = "views/x16/burbot_dbf_x16_tt.lib"
built = "build/x16/top/handoff/burbot_dbf_tt.lib"

[[rebuilt]]
committed = "views/x16/burbot_dbf_x16_ff.lib"
built = "build/x16/top/handoff/burbot_dbf_ff.lib"

# ROI FETCH CASE AT 16 LANES
# The design's bench is held as released in 1.0, and its ROI fetch case
# puts the fetch on a map write in the 4-lane schedule only. This copy of
# it, written by scripts/roi_bench.py, derives that case's sample pause
# from the lane count; only the filter run differs from the bench's.
[[extra_bench]]
top = "burbot_dbf_roi_tb"
files = ["model/dbf_model_pkg.sv", "tb/dbf_stimulus_pkg.sv", "tests/burbot_dbf_roi_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=filter +seed=4"]

# LANE GROUP, RESULT COPY AND ABOVE-ROW ASSERTIONS
# The design's bench with the checks of tests/x16_checks.sv bound in: every
# lane group's edge record against the issued one, a scoreboard from the
# result copy to the filtered output, and each above-row write ahead of the
# read of the row below. The stress, filter and core reset runs hold back
# flt_out_ready and send frames four macroblocks wide, and the workload runs
# at full rate. The checks bind into the window buffer, output port,
# above-row store and sequencer, so they act in the coverage runs and are
# absent from the flattened top that the mutants run on.
[[extra_bench]]
top = "burbot_dbf_tb"
files = ["model/dbf_model_pkg.sv", "tb/dbf_stimulus_pkg.sv", "tb/burbot_dbf_tb.sv", "tests/x16_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1", "+test=stress +seed=3", "+test=filter +seed=4", "+test=core_reset +seed=6"]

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

# REGISTER PAIRING
[[retimed]]
registers = ["u_wbuf.above_top"]
reason = "synthesis keeps above_top under its own names, but the register comparison numbers the two queue entries of each stream in the reverse order and so pairs each head with the tail; no register of u_wbuf or u_above is joined or recoded, and make equivalence proves the routed netlist equal to the RTL with registers free"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every write replaces a whole 32-bit register, so strobes are ignored; registers are word aligned; the offset registers use bits 4:0 and 12:8 and CTRL bit 0 only"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "the slave answers only OKAY or SLVERR, and every read is OKAY"

[power]
mode = "func"

# COVERAGE
[[coverage.exclude]]
module = "dbf_wbuf"
text = ["end else if (smp_beat[1] == 1'b0) begin"]
reason = "the sequencer's sample beat index runs 0 to 5, so the arm for beat indexes 6 and 7 is never taken"
