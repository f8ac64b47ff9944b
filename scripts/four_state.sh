#!/bin/sh
# Four-state gate-level run of fhlt_core in Icarus: no control output unknown after reset
# Usage: scripts/four_state.sh PARTITION_NETLIST TOP_NETLIST
set -eu
port_netlist=$1
core_netlist=$2
out=build/four_state
mkdir -p "$out"

# Cell models from the typical Liberty, so that undriven state stays X
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" \
    tests/four_state/four_state_tb.sv tests/cases/sg13g2_slgcp_1.v "$out/cells.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$port_netlist" "$core_netlist"
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^FOUR-STATE PASS" "$out/sim.log"
