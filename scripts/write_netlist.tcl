# Writes the routed partition's netlist for the scan shift run
read_db build/fhlt_port/results/ihp-sg13g2/fhlt_port/base/6_final.odb
write_verilog build/fhlt_port/final.v
