# SRAM clock pins off the tree

# Left on the clock net, the tree builder balances the SRAMs against the
# registers. They get an early branch of their own once the tree is built.
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FHLT_SRAM)} continue
  foreach name {A_CLK B_CLK} {
    [$inst findITerm $name] disconnect
    incr freed
  }
}
puts "SRAM clock pins taken off the tree: $freed"
