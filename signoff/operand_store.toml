include = "signoff/operand_store.limits.toml"
design = "$description"
patience = 3

# make bench-1000 runs the testbenches from a copy of the design description at another core period
[vars]
description = "designs/operand_store.json"

[files]
synth = "build/synth/operand_store/synth.v"
def = "build/flow/results/asap7/operand_store/base/6_final.def"
gds = "build/flow/results/asap7/operand_store/base/6_final.gds"

# the control port's edge rules at the core period against cfg_clk at 8.0 ns, at 49 phases, which
# tb/operand_store_tb.sv checks only with the clocks in an 8 to 1 ratio (Operand store interface, Error status and
# Request counters)
[[extra_bench]]
top = "control_ratio_tb"
files = ["tests/benches/control_ratio_tb.sv"]
plusargs = ["+test=clear_race +phases=49", "+test=counter_edge +phases=49"]

[[mode]]
name = "func"
sdc = ["constraints/operand_store.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/operand_store.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "bank_partition"
lef = "build/flow/results/asap7/bank_partition/base/bank_partition.lef"
gds = "build/flow/results/asap7/bank_partition/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/bank_partition/base/bank_partition_SS.lib", typical = "build/flow/results/asap7/bank_partition/base/bank_partition_TT.lib", fast = "build/flow/results/asap7/bank_partition/base/bank_partition_FF.lib" }

# revision 1.2: workload power of the top with its partitions, a tenth of the standard cells' 76 mW below the 265.1 mW
# of revision 1.1 (Tapaculo-RF design plan, Revision 1.2)
[[goal]]
figure = "power_mw"
max = 257.5

# revision 1.3: the 1.2 GHz speed grade, core_clk at 833 ps in the functional mode (Tapaculo-RF design plan,
# Revision 1.3)
[[goal]]
figure = "period_ns"
max = 0.833

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts; the RTL ties the top's own scan outputs low"

# clock-domain crossings of the control port and the resets (Operand store interface, Control port and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_control_cfg.xreq", "u_control_core.xack"]
reason = "request and acknowledge levels of the control handshake, each through two sync_cell stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1"]
reason = "the core reset port enters the core domain only through its own two-stage sync_cell, so reset is asserted and released at a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset.u_cfg_sync.stage1"]
reason = "the cfg reset port enters the cfg domain only through its own two-stage sync_cell, so reset is asserted and released at a cfg_clk edge"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_cfg_sync.stage2", "u_reset.u_core_sync.stage2"]
reason = "each domain's synchronized reset reaches the other domain only through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_control_core.u_read_data.data_out"]
to = ["u_control_cfg.cfg_rdata"]
reason = "read data is held in the core domain from the access until the next request; the cfg side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control_cfg.u_field.data_out"]
reason = "address, write flag and write data are held from before the request level rises until it is acknowledged; the core side uses them only on the access that the synchronized request starts"
