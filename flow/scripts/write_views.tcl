# Views of a level: its abstract LEF, the timing model of one corner, or the
# constraints of one mode as timing sees them on the layout
#
# One corner is loaded per session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.

set cell [expr {[info exists ::env(VIEW_CELL)] ? $::env(VIEW_CELL) : "fhlt_port"}]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Parasitics ahead of the SDC, whose port budgets follow the clock arrivals
# A routed partition brings its extracted SPEF (VIEW_SPEF); an earlier stage
# is estimated from placement. Where the SPEF's divider is another character,
# the slashes in the flat database's names are plain characters, so the
# reader takes the file's divider meanwhile.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEW_SPEF)] 1]
  if {$divider ne "/"} {
    # Such a SPEF comes from a copy of the database in which the tree
    # builder's escaped slashes are plain ones too.
    set block [ord::get_db_block]
    foreach one [concat [$block getInsts] [$block getNets]] {
      if {[regsub -all {\\/} [$one getName] / plain]} { $one rename $plain }
    }
  }
  sta::set_path_divider $divider
  read_spef $::env(VIEW_SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

# The port driver of the SDC would count into every arc of the model, so it
# is left out of the timing model's sessions.
set ::clock_tree_built 1
if {$::env(VIEW_KIND) eq "sdc"} {
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $::env(VIEW_OUT)
  exit
}
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
} else {
  report_parasitic_annotation
  write_timing_model -library_name ${cell}_$::env(VIEW_KIND) -cell_name $cell $::env(VIEW_OUT)
}
