include = "signoff/bank_partition.limits.toml"
design = "designs/bank_partition.json"

[files]
synth = "build/synth/bank_partition/synth.v"
def = "build/flow/results/asap7/bank_partition/base/6_final.def"
gds = "build/flow/results/asap7/bank_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the partition alone, with a neighbour that withholds rsp_pop, so that the output FIFO fills
[[extra_bench]]
top = "bank_partition_tb"
files = ["tb/bank_partition_tb.sv"]
plusargs = ["+test=fill", "+test=reset", "+test=traffic +seed=1", "+test=traffic +seed=2", "+test=traffic +seed=3"]

# revision 1.3: the 1.2 GHz speed grade, core_clk at 833 ps in the functional mode (Tapaculo-RF design plan,
# Revision 1.3)
[[goal]]
figure = "period_ns"
max = 0.833

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts; the RTL ties scan_out low"

# port budgets of the partition, split from the top's one-cycle crossings (see the plan, partition port budgets)
# The minimum budgets come from the flat arrivals, the same in both modes, and their entries come first.
[[timing.port]]
name = "req_wdata"
modes = ["func"]
input_ns = [0.008, 0.58]

[[timing.port]]
name = "req_row"
modes = ["func"]
input_ns = [0.009, 0.52]

[[timing.port]]
name = "req_bank"
modes = ["func"]
input_ns = [0.025, 0.52]

[[timing.port]]
name = "req_lane_mask"
modes = ["func"]
input_ns = [0.006, 0.52]

[[timing.port]]
name = "req_wdata"
modes = ["shift"]
input_pct = [0.08, 25.0]

[[timing.port]]
name = "req_row"
modes = ["shift"]
input_pct = [0.09, 25.0]

[[timing.port]]
name = "req_bank"
modes = ["shift"]
input_pct = [0.25, 25.0]

[[timing.port]]
name = "req_lane_mask"
modes = ["shift"]
input_pct = [0.06, 25.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_pct = [0.19, 25.0]

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "rsp_pop"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rsp_valid"
modes = ["func"]
output_ns = [0.0, 0.633]

[[timing.port]]
name = "rsp_rdata"
modes = ["func"]
output_ns = [0.0, 0.533]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.019, 0.42]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# the partition is tested where it stands in the top's testbench, which also needs the descriptor SRAMs' model
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]
