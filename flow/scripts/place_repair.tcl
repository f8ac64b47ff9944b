# Setup repair at placement, ahead of the final legalization

# repair_timing strings long chains of single-fanout rebuffer cells on some
# paths and then fails on them. We take the chains out again and repeat the
# repair without new buffers.
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup

set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
  set output [$inst findITerm X]
  set loads [lmap pin [[$output getNet] getITerms] { if {$pin eq $output} continue; set pin }]
  if {[llength $loads] == 1 && [string match rebuffer* [lindex [split [[[lindex $loads 0] getInst] getName] /] end]]} {
    lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "Rebuffer chains: [llength $chained] cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}

# Buffers added since the power grid need their supply pins
global_connect
