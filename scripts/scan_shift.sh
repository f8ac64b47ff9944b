#!/bin/sh
# Scan shift run through the partition's two chains, or through all ten of the top
# Usage: scripts/scan_shift.sh PARTITION_NETLIST [TOP_NETLIST]
# SCAN_SHIFT_OUT sets the output folder, SCAN_SHIFT_SIM=verilator the simulator.
set -eu
port_netlist=$1
core_netlist=${2:-}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
mkdir -p "$out"

yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"

# Scan flops expected on the chains
port_flops=$(grep -c '^ *sg13g2_sdfrbp' "$port_netlist" || true)
if [ -z "$core_netlist" ]; then
    name=fhlt_port
    bench=tests/scan_shift/scan_shift_tb.sv
    flops=$port_flops
    echo "scan flops in the partition netlist: $port_flops"
else
    name=fhlt_core
    bench=tests/scan_shift/scan_shift_top_tb.sv
    core_flops=$(grep -c '^ *sg13g2_sdfrbp' "$core_netlist" || true)
    copies=$(grep -c '^ *fhlt_port ' "$core_netlist" || true)
    flops=$((core_flops + copies * port_flops))
    echo "scan flops in the top netlist: $core_flops, in $copies partitions: $copies x $port_flops"
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set -- "$bench" tests/cases/sg13g2_slgcp_1.v "$out/cells.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$port_netlist" ${core_netlist:+"$core_netlist"}

# Icarus keeps unknowns visible. Verilator is two-state but takes minutes
# where Icarus takes about 25 on the top.
if [ "${SCAN_SHIFT_SIM:-icarus}" = verilator ]; then
    top=$(basename "$bench" .sv)
    verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module "$top" -Mdir "$out/$name.obj" "$@" > "$out/$name.build.log"
    "$out/$name.obj/V$top" | tee "$out/$name.log"
else
    iverilog -g2012 -DFUNCTIONAL -o "$out/$name.sim" "$@"
    vvp -n "$out/$name.sim" | tee "$out/$name.log"
fi

# Every scan flop must lie on a chain
shifted=$(sed -n 's/^SCAN FLOPS //p' "$out/$name.log")
echo "scan flops in the netlists: $flops, shifted through: $shifted"
grep -q "^SCAN SHIFT PASS" "$out/$name.log"
[ "$flops" = "$shifted" ]
