# Writes the partition's final netlist for the scan shift run
if {[info exists ::env(NETLIST_ODB)]} {
  read_db $::env(NETLIST_ODB)
} else {
  read_db build/fhlt_port/results/ihp-sg13g2/fhlt_port/eco/6_final.odb
}
write_verilog build/fhlt_port/final.v
