#!/bin/sh
# Scan shift run through both chains of the partition netlist, in Icarus
# Usage: scripts/scan_shift.sh PARTITION_NETLIST
set -eu
netlist=$1
out=build/scan_shift
mkdir -p "$out"

yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o "$out/sim" \
    tests/scan_shift/scan_shift_tb.sv tests/four_state/sg13g2_slgcp_1.v "$out/cells.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$netlist"
vvp -n "$out/sim" | tee "$out/sim.log"

# Every scan flop of the netlist must lie on a chain
flops=$(grep -c '^ *sg13g2_sdfrbp' "$netlist" || true)
shifted=$(sed -n 's/^SCAN FLOPS //p' "$out/sim.log")
echo "scan flops in the netlist: $flops, shifted through: $shifted"
grep -q "^SCAN SHIFT PASS" "$out/sim.log"
[ "$flops" = "$shifted" ]
