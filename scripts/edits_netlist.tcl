# Netlist of a routed level with an edit list applied, for the check of the edits
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(EDITS_LEFS) { read_lef $lef }
read_db $::env(EDITS_ODB)
set block [ord::get_db_block]

# The edit commands of flow/scripts/patch.tcl, connectivity only
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  if {$net eq "NULL"} { error "edits: no net $name" }
  return $net
}
proc patch_net {name} { odb::dbNet_create $::block [db_name $name] }
proc patch_cell {name master pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [db_name $name]]
  foreach {pin net} $pins { [$inst findITerm $pin] connect [find_net $net] }
}
proc patch_connect {name pin net} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "edits: no instance $name" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}
proc patch_remove {name} { odb::dbInst_destroy [$::block findInst [db_name $name]] }
set ::block $block
source $::env(EDITS_TCL)
write_verilog $::env(EDITS_OUT)
