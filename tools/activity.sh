#!/usr/bin/env bash
# ----------------------------------------------------------------------
# activity.sh    Switching activity of a netlist run in Poppy
# ----------------------------------------------------------------------
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 bist|scan_shift|func NETLIST OUT_DIR [CHAIN_MAP]" >&2
    exit 2
fi
mode=$1
netlist=$(readlink -f "$2")
mkdir -p "$3"
out=$(readlink -f "$3")
chain_map=${4:+$(readlink -f "$4")}
here=$(cd "$(dirname "$0")/.." && pwd)
cd "$here"
POPPY=${POPPY:-poppy}
threads=${THREADS:-2}

die() {
    echo "activity: $*" >&2
    exit 2
}

command -v "$POPPY" >/dev/null || die "simulator '$POPPY' not found"
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
[ -s "$netlist" ] || die "netlist '$netlist' is missing or empty"
grep -q "^ *module  *mirabelle_dfe *(" "$netlist" || die "'$netlist' holds no module mirabelle_dfe"

# ======================================================================
# Bench and window
# ======================================================================

# The window start is fixed here for the bench of the test modes, which
# lines its run up with it: BIST_RUN becomes current at 8 us, and the
# shift window begins after one load of the longest chain from 4 us on.
# The functional window is the field-sync segment of the workload run,
# with the committed testbench, as the chip's power figure uses it.
case "$mode" in
    bist)
        top=tb_activity
        bench=$here/tb/tb_activity.sv
        incdir=$here/tb
        from_ns=8000
        plusargs="+mode=bist +activity_from_ns=$from_ns"
        ;;
    scan_shift)
        [ -s "$chain_map" ] || die "scan_shift needs the chain map of the netlist"
        top=tb_activity
        bench=$here/tb/tb_activity.sv
        incdir=$here/tb
        lengths=$(awk -F'\t' '!/^#/ && $3 == "flop" { n[$1]++ }
                              END { for (c = 0; c < 8; c++) printf "+chain%d=%d ", c, n[c] + 0 }' "$chain_map")
        longest=$(echo "$lengths" | tr ' ' '\n' | sed -n 's/^+chain[0-9]=//p' | sort -n | tail -1)
        from_ns=$((4000 + longest * 50))
        plusargs="+mode=scan_shift +activity_from_ns=$from_ns $lengths"
        ;;
    func)
        rm -rf "$out/func_src"
        mkdir -p "$out/func_src"
        git archive HEAD tb tests/cases/workload | tar -x -C "$out/func_src"
        top=tb_mirabelle
        bench=$out/func_src/tb/tb_mirabelle.sv
        incdir=$out/func_src/tb
        # The workload runs at the core period of the design description,
        # as the sign-off power run does; the bench alone would take 7.519 ns.
        period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
        plusargs="+test=workload +period_ns=$period +cases=$out/func_src/tests/cases"
        ;;
    *)
        die "unknown mode '$mode' (bist, scan_shift, func)"
        ;;
esac

# ======================================================================
# Kit models, without their specify blocks
# ======================================================================

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
        RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

# The netlist is copied first, because the layout flow rewrites it
cp "$netlist" "$out/netlist.v"
{
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "+incdir+$incdir"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    # The workload's testbench brings macro models of its own, which
    # take the place of the kit's
    if [ $mode = func ] && [ -s "$out/func_src/tb/sram_models.sv" ]; then
        echo "$out/func_src/tb/sram_models.sv"
    else
        echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        for macro in $macros; do
            echo "$sram/$macro.v"
        done
    fi
    echo "$here/signoff/views/bondpad_70x70.v"
    echo "$out/netlist.v"
    echo "$bench"
} > "$out/$mode.f"
while read -r file; do
    case "$file" in -*|+*) continue ;; esac
    [ -s "$file" ] || die "model or source $file is missing"
done < "$out/$mode.f"

# ======================================================================
# Runs
# ======================================================================

# The chip starts from random register and memory contents, so that no
# net of the window is left unknown
simulate() {
    local log=$1
    shift
    "$POPPY" sim -f "$out/$mode.f" --top $top --seed 1 --two-state=random:1 --two-state-module mirabelle_dfe \
        --threads "$threads" --build-threads "$threads" --cache "$out/cache-$mode" $plusargs "$@" > "$log" 2>&1
}

saif=$out/$mode.saif
log=$out/$mode.log
rm -f "$saif" "$out/$mode.window"
start=$(date +%s)

# The workload names its window only at its end, so a whole run gives
# the window and the verdict, and a second run stops at the window's end
if [ $mode = func ]; then
    simulate "$out/func_full.log" || true
    grep -q "^BENCH PASS" "$out/func_full.log" || die "workload run failed, log $out/func_full.log"
    window_from=$(sed -n 's/^FIGURE fs_start_ns \([0-9.]*\)$/\1/p' "$out/func_full.log")
    window_to=$(sed -n 's/^FIGURE fs_end_ns \([0-9.]*\)$/\1/p' "$out/func_full.log")
    [ -n "$window_from" ] && [ -n "$window_to" ] || die "no power window in $out/func_full.log"
    from_ps=$(awk -v t="$window_from" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    to_ps=$(awk -v t="$window_to" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
    # The simulator ends a run at its time-out with exit 1, and says so in
    # the second line of its status file, with the time of its last event
    status=0
    simulate "$log" --activity "$saif" --activity-scope $top.dut --activity-from $from_ps -timeout $to_ps \
        --status "$out/func.status" --status-ended || status=$?
    ended=$(sed -n 2p "$out/func.status" 2>/dev/null)
    if [ $status -gt 1 ] || [ "${ended%% *}" != timeout ] || grep -q "] ERROR " "$log"; then
        grep "] ERROR " "$log" | head -10 || true
        die "windowed workload run failed (exit $status, '$ended'), log $log"
    fi
    period=7.519
    cycles=$(awk -v a="$window_from" -v b="$window_to" -v p=$period 'BEGIN { printf "%d", (b - a) / p }')
else
    status=0
    simulate "$log" --activity "$saif" --activity-scope $top.dut --activity-from $((from_ns * 1000)) || status=$?
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
        grep -E "ERROR|error|BENCH" "$log" | head -20 || true
        die "$mode run failed (exit $status), log $log"
    fi
    window=$(sed -n 's/.*ACTIVITY [a-z_]* window \([0-9.]*\) to \([0-9.]*\) ns, \([0-9]*\) cycles of \([0-9.]*\) ns.*/\1 \2 \3 \4/p' "$log")
    [ -n "$window" ] || die "no window reported in $log"
    read -r window_from window_to cycles period <<< "$window"
fi
seconds=$(( $(date +%s) - start ))

# The file's own length must be the window's
[ -s "$saif" ] || die "no activity written to $saif"
duration_ps=$(sed -n 's/^(DURATION \([0-9]*\)).*/\1/p' "$saif" | head -1)
timescale=$(sed -n 's/^(TIMESCALE \(.*\)).*/\1/p' "$saif" | head -1)
[ "$timescale" = "1 ps" ] || die "activity in units of '$timescale', expected 1 ps"
awk -v d="$duration_ps" -v a="$window_from" -v b="$window_to" 'BEGIN {
    w = (b - a) * 1000; if (d == "" || w <= 0 || (d - w) / w > 0.001 || (w - d) / w > 0.001) exit 1 }' \
    || die "activity covers ${duration_ps:-no} ps, the window $window_from to $window_to ns"

printf "mode %s\nfrom_ns %s\nto_ns %s\ncycles %s\nperiod_ns %s\nsaif %s\nseconds %s\n" \
    "$mode" "$window_from" "$window_to" "$cycles" "$period" "$saif" "$seconds" > "$out/$mode.window"
echo "activity $mode: window $window_from to $window_to ns, $cycles cycles of $period ns, in $seconds s"
