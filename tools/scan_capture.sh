#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_capture.sh    Scan capture simulation of a netlist from X
# ----------------------------------------------------------------------

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 NETLIST CHAIN_MAP OUT_DIR [+PLUSARG ...]" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(readlink -f "$1")
chain_map=$(readlink -f "$2")
mkdir -p "$3"
out=$(readlink -f "$3")
shift 3
threads=${THREADS:-3}
seed=${SEED:-1}

# The release 1.2 bench lives in the patched copy (build/eco/src/tb)
bench_dir=${SCAN_BENCH_DIR:-tb}
case "$bench_dir" in
    /*) ;;
    *)  bench_dir=$here/$bench_dir ;;
esac

for file in "$netlist" "$chain_map" "$bench_dir/tb_scan_capture.sv" "$bench_dir/bench_pads.svh"; do
    if [ ! -s "$file" ]; then
        echo "scan_capture: $file is missing or empty" >&2
        exit 2
    fi
done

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
    echo "+incdir+$bench_dir"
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
    echo "$bench_dir/tb_scan_capture.sv"
} > "$out/files.f"

# ======================================================================
# Run
# ======================================================================

start=$(date +%s)
set +e
poppy sim -f "$out/files.f" --top tb_scan_capture --threads "$threads" --build-threads "$threads" \
    --cache "$out/cache" --seed "$seed" +chain_map="$chain_map" "$@" > "$out/sim.log" 2>&1
status=$?
set -e

# A run that ends without its verdict line has failed, whatever the exit
if ! grep -q "^PASS" "$out/sim.log" && [ $status -eq 0 ]; then
    status=1
fi
grep -E "^(chain map|SCAN_MODE|power-up|pattern|PASS)|ERROR|FAIL|FATAL|[Ee]rror" "$out/sim.log" | head -40 || true
echo "scan_capture: exit $status after $(( $(date +%s) - start )) s, log in $out/sim.log"
exit $status
