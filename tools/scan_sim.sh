#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_sim.sh    Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 NETLIST CHAIN_MAP OUT_DIR [+PLUSARG ...]" >&2
    exit 2
fi

netlist=$(readlink -f "$1")
chain_map=$(readlink -f "$2")
mkdir -p "$3"
out=$(readlink -f "$3")
shift 3
threads=${THREADS:-3}
here=$(cd "$(dirname "$0")/.." && pwd)

# ======================================================================
# Chain lengths from the map
# ======================================================================

lengths=$(awk -F'\t' '!/^#/ && $3 == "flop" { n[$1]++ } END { for (c = 0; c < 8; c++) printf "+chain%d=%d ", c, n[c] + 0 }' "$chain_map")
echo "scan_sim: $lengths"

# ======================================================================
# Kit cell models, without their specify blocks
# ======================================================================

stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

{
    echo "--timescale 1ns/1ps"
    echo "-nospecify"
    echo "$stdcell/sg13g2_udp.v"
    echo "$stdcell/sg13g2_stdcell.v"
    echo "$io/sg13g2_io.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in $macros; do
        echo "$sram/$macro.v"
    done
    echo "$here/signoff/views/bondpad_70x70.v"
    echo "$netlist"
    echo "$here/tb/tb_scan_shift.sv"
} > "$out/files.f"

# ======================================================================
# Run
# ======================================================================

start=$(date +%s)
set +e
poppy sim -f "$out/files.f" --top tb_scan_shift --threads "$threads" --build-threads "$threads" \
    --cache "$out/cache" --seed 1 $lengths "$@" > "$out/sim.log" 2>&1
status=$?
set -e
grep -E "^(SCAN_MODE|chain|PASS)|ERROR|FAIL" "$out/sim.log" | head -24 || true
echo "scan_sim: exit $status after $(( $(date +%s) - start )) s, log in $out/sim.log"
exit $status
