# Scan flops, before the power grid

# scan_replace crashes on this kit once the grid is built, so it runs here.
# Chains are stitched by location after global placement.
scan_replace

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
  $pin connect $enable
  incr swapped
}
puts "Scan flops: $swapped, enable on [$enable getName]"
