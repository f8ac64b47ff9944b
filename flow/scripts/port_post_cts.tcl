# Early SRAM clock branch, then the repair after the tree

# One buffer in the SRAM gap, on the clock port's net, drives all four SRAM
# clock pins. The SRAMs then clock well ahead of the registers, which the read
# path gains (clock to A_DOUT takes most of the cycle) and write-data hold at
# the SRAM keeps.
set block [ord::get_db_block]
set branch [odb::dbNet_create $block sram_clk]
$branch setSigType CLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FHLT_SRAM_CLOCK_BUFFER)] sram_clkbuf]
[$buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$buffer findITerm X] connect $branch

set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FHLT_SRAM)} continue
  foreach name {A_CLK B_CLK} {
    [$inst findITerm $name] connect $branch
  }
  set top [expr {max($top, [[$inst getBBox] yMax])}]
}

# Centre of the gap, just clear of the SRAMs' halo
set dbu [$block getDbUnitsPerMicron]
set x [expr {[[$block getDieArea] dx] / 2 - [[$buffer getMaster] getWidth] / 2}]
set y [expr {$top + round($::env(FHLT_MACRO_HALO) * $dbu)}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "SRAM clock branch: [llength [$branch getITerms]] pins on [$branch getName]"

# Clock buffers over the fanout limit
# Where the short top levels of a small gated tree get no buffers, its root
# drives all the level below (16 buffers against the kit's limit of 8). Such a
# buffer is cloned on the same input, and its loads are shared out from west
# to east.
set limit 8
set overloaded {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[llength [[$output getNet] getITerms]] - 1 > $limit} { lappend overloaded $inst }
}
foreach inst $overloaded {
  set output [$inst findITerm X]
  set net [$output getNet]
  set keyed {}
  foreach pin [$net getITerms] {
    if {$pin eq $output} continue
    lappend keyed [list [[[$pin getInst] getBBox] xMin] $pin]
  }
  set loads [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$group"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $clone_net
    set x 0
    set y 0
    foreach pin $members {
      $pin disconnect
      $pin connect $clone_net
      set box [[$pin getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    $clone setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $clone setPlacementStatus PLACED
  }
  puts "Clock buffer [$inst getName]: [llength $loads] loads shared by $groups buffers"
}

source [file join [file dirname [info script]] post_cts.tcl]
