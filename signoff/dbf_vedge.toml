include = ["signoff/dbf_vedge.limits.toml"]
design = "designs/dbf_vedge.json"
patience = 2

[files]
synth = "build/x16/vedge/synth/dbf_vedge.v"
def = "build/x16/vedge/flow/results/asap7/dbf_vedge/base/7_eco.def"
gds = "build/x16/vedge/flow/results/asap7/dbf_vedge/base/7_eco.gds"

[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dbf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_engine.sdc"]

# MACROS
# The engine holds no SRAM; the top's bench, which tests the engine where it
# stands, needs the SRAM's model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# TOP BENCH
# The design bench drives the engine at its own ports. The top's bench
# also tests the engine where it stands, as dut.u_vedge, with the rest of
# the top's RTL, so that its checking at this level is kept.
[[extra_bench]]
top = "burbot_dbf_tb"
files = [
  "rtl/burbot_dbf.sv",
  "rtl/dbf_above.sv",
  "rtl/dbf_bs.sv",
  "rtl/dbf_hedge.sv",
  "rtl/dbf_in_port.sv",
  "rtl/dbf_out_port.sv",
  "rtl/dbf_regs.sv",
  "rtl/dbf_reset_sync.sv",
  "rtl/dbf_roi.sv",
  "rtl/dbf_seq.sv",
  "rtl/dbf_sram_256x64.sv",
  "rtl/dbf_wbuf.sv",
  "model/dbf_model_pkg.sv",
  "tb/dbf_stimulus_pkg.sv",
  "tb/burbot_dbf_tb.sv"
]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +seed=1",
  "+test=stress +seed=2",
  "+test=stress +seed=3",
  "+test=filter +seed=4",
  "+test=registers +seed=5",
  "+test=core_reset +seed=6",
  "+test=axi_reset +seed=7",
  "+test=both_resets +seed=8",
  "+test=alignment +seed=9"
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in layout; the RTL ties scan_out low"

# BOUNDARY BUDGETS
# From the mean clock arrival at the engine's registers, as derived in the
# record "Engine boundary budgets from the Release 1.1 layout" (section
# Proposal). The first entry that matches binds, so the edge record's
# fields stand ahead of the sample inputs, whose pattern also takes
# edge_pass.
[[timing.port]]
name = "edge_valid"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_chroma*"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_pass*"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_bs*"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_tc0*"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_alpha*"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_beta*"
modes = ["func"]
input_ns = [0.010, 0.225]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_p*"
modes = ["func"]
input_ns = [0.010, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "edge_q*"
modes = ["func"]
input_ns = [0.010, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# CLOCK, RESET AND TEST PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/x16/dbf_vedge.lef"
built = "build/x16/vedge/handoff/dbf_vedge.lef"

[[rebuilt]]
committed = "views/x16/dbf_vedge_ss.lib"
built = "build/x16/vedge/handoff/dbf_vedge_ss.lib"

[[rebuilt]]
committed = "views/x16/dbf_vedge_tt.lib"
built = "build/x16/vedge/handoff/dbf_vedge_tt.lib"

[[rebuilt]]
committed = "views/x16/dbf_vedge_ff.lib"
built = "build/x16/vedge/handoff/dbf_vedge_ff.lib"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["edge_pass[0]", "edge_pass[1]", "edge_pass[2]", "edge_pass[3]", "edge_pass[4]", "edge_pass[5]", "edge_pass[6]", "edge_pass[7]"]
reason = "at 16 lanes every edge is filtered in one pass, so the pass field of every group's record copy selects nothing; the port stays so that the engine has the same interface at every lane count"

[[allow]]
what = "unread_input"
names = ["edge_bs[6]", "edge_bs[7]", "edge_bs[8]", "edge_tc0[10]", "edge_tc0[11]", "edge_tc0[12]", "edge_tc0[13]", "edge_tc0[14]", "edge_bs[9]", "edge_bs[10]", "edge_bs[11]", "edge_tc0[15]", "edge_tc0[16]", "edge_tc0[17]", "edge_tc0[18]", "edge_tc0[19]", "edge_bs[12]", "edge_bs[13]", "edge_bs[14]", "edge_tc0[20]", "edge_tc0[21]", "edge_tc0[22]", "edge_tc0[23]", "edge_tc0[24]", "edge_bs[33]", "edge_bs[34]", "edge_bs[35]", "edge_tc0[55]", "edge_tc0[56]", "edge_tc0[57]", "edge_tc0[58]", "edge_tc0[59]", "edge_bs[36]", "edge_bs[37]", "edge_bs[38]", "edge_tc0[60]", "edge_tc0[61]", "edge_tc0[62]", "edge_tc0[63]", "edge_tc0[64]", "edge_bs[39]", "edge_bs[40]", "edge_bs[41]", "edge_tc0[65]", "edge_tc0[66]", "edge_tc0[67]", "edge_tc0[68]", "edge_tc0[69]"]
reason = "lane group g filters lines 4g to 4g+3, which lie in luma segment g and chroma segments 2(g mod 2) and 2(g mod 2)+1, so the bS and tc0 of the record copy's other segments are never read; every group's copy carries the whole record so that the top's record registers stay one design"
