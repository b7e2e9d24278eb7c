include = "signoff/operand_store.limits.toml"
design = "designs/operand_store.json"
patience = 3

[files]
synth = "build/synth/operand_store/synth.v"
def = "build/flow/results/asap7/operand_store/base/6_final.def"
gds = "build/flow/results/asap7/operand_store/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout scripts; the RTL ties the top's own scan outputs low"
