# descriptor SRAM clocks off the tree
# The tree builder gives macros a tree of their own, clocked well apart from the flops. The SRAMs' clock pins are
# taken off core_clk while the tree is built and hung on the register tree afterwards. The partitions stay on the
# tree, which drives each clock pin early by the insertion delay that the partition's view gives.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "core_clk"} {
    error "[$inst getName] is not clocked by core_clk"
  }
  $clock_pin disconnect
  incr count
}
if {$count != 2} {
  error "expected 2 descriptor SRAMs on core_clk, found $count"
}
