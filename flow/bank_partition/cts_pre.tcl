# SRAM clocks off the tree
# The tree builder gives macros a tree of their own, clocked well apart from the flops. The SRAMs' clock pins are
# taken off core_clk while the tree is built and hung on the register tree afterwards.
foreach sram [get_cells -filter "ref_name == fakeram_256x64"] {
  set clock_pin [[[ord::get_db_block] findInst [get_full_name $sram]] findITerm clk]
  if {[[$clock_pin getNet] getName] ne "core_clk"} {
    error "[get_full_name $sram] is clocked by [[$clock_pin getNet] getName], not core_clk"
  }
  $clock_pin disconnect
}
