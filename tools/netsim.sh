#!/usr/bin/env bash
# ----------------------------------------------------------------------
# netsim.sh    Netlist smoke tests in Poppy
# ----------------------------------------------------------------------
set -euo pipefail

TEST=${1:-}
NETLIST=${2:-}
if [ -n "$NETLIST" ] && [ "$NETLIST" != rtl ]; then
    NETLIST=$(realpath -m "$NETLIST")
fi
cd "$(dirname "$0")/.."
POPPY=${POPPY:-poppy}
NETSIM_THREADS=${NETSIM_THREADS:-2}
OUT=${NETSIM_OUT:-build/netsim}

# A metal ECO runs its patched copy with NETSIM_DESIGN and NETSIM_TB
DESIGN=${NETSIM_DESIGN:-design.json}
BENCH=${NETSIM_TB:-tb}

die() {
    echo "netsim: $*" >&2
    exit 2
}

# ======================================================================
# Inputs
# ======================================================================

case "$TEST" in
    xcheck)       RUNS="xcheck xcheck_rst xcheck_trst" ;;
    idcode)       RUNS="idcode" ;;
    bist)         RUNS="bist" ;;
    bist-stuck)   RUNS="bist" ;;
    bist-stuck-b) RUNS="bist" ;;
    *)            die "unknown test '$TEST' (xcheck, idcode, bist, bist-stuck, bist-stuck-b)" ;;
esac
[ -n "$NETLIST" ] || die "usage: tools/netsim.sh TEST NETLIST, with a netlist file or rtl"
command -v "$POPPY" >/dev/null || die "simulator '$POPPY' not found"
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
[ -s "$BENCH/tb_netlist_smoke.sv" ] || die "bench $BENCH/tb_netlist_smoke.sv is missing"
[ -s "$DESIGN" ] || die "design file list $DESIGN is missing"

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
MACROS="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
        RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
for file in $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $KIT/sg13g2_io/verilog/sg13g2_io.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    [ -s "$file" ] || die "kit model $file is missing"
done
for macro in $MACROS; do
    [ -s "$SRAM/$macro.v" ] || die "kit model $SRAM/$macro.v is missing"
done

# Listed even for a netlist without bond pads, where it is unused
BONDPAD=signoff/views/bondpad_70x70.v
[ -s "$BONDPAD" ] || die "bond pad model $BONDPAD is missing"

if [ "$NETLIST" = rtl ]; then
    TAG=rtl
else
    [ -s "$NETLIST" ] || die "netlist '$NETLIST' is missing or empty"
    grep -q "^ *module  *mirabelle_dfe *(" "$NETLIST" || die "'$NETLIST' holds no module mirabelle_dfe"
    TAG=$(basename "$NETLIST" .v)
fi
WORK=$OUT/$TEST-$TAG
rm -rf "$WORK"
mkdir -p "$WORK"

# ======================================================================
# Design files
# ======================================================================

# The netlist is copied first, because the layout flow rewrites it
if [ "$NETLIST" = rtl ]; then
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$DESIGN" > "$WORK/design.f"
else
    cp "$NETLIST" "$WORK/netlist.v"
    echo "$WORK/netlist.v" > "$WORK/design.f"
fi

# ======================================================================
# Planted faults
# ======================================================================

# For bist-stuck, bit 7 of word 0x5A of the 256x32 single-port model reads
# as 1. Only u_kstate (macro 11) uses that model, so the status must show
# that macro failing at that address through port A, and nothing else.
STUCK_MACRO=""
STUCK_FILES=""
PLUSARGS=""
if [ "$TEST" = bist-stuck ]; then
    sed -e 's/SRAM_1P_behavioral_bm_bist/SRAM_1P_behavioral_stuck/' \
        "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" > "$WORK/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    awk '/^module SRAM_1P_behavioral_bm_bist/ { sub(/SRAM_1P_behavioral_bm_bist/, "SRAM_1P_behavioral_stuck") }
         /^assign A_DOUT/ {
             print "reg stuck_word = 1'"'"'b0;"
             print "always @(posedge CLK_MUX)"
             print "    if (MEN_MUX == 1'"'"'b1 && REN_MUX == 1'"'"'b1 && WEN_MUX == 1'"'"'b0)"
             print "        stuck_word <= ADDR_MUX == 8'"'"'h5A;"
             print "assign A_DOUT = dr_r | {stuck_word, 7'"'"'d0};"
             next
         }
         { print }' "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$WORK/stuck_core.v"
    grep -q "stuck_word" "$WORK/stuck_core.v" || die "stuck-at edit of the macro model did not apply"
    STUCK_MACRO=RM_IHPSG13_1P_256x32_c2_bm_bist
    STUCK_FILES="$WORK/RM_IHPSG13_1P_256x32_c2_bm_bist.v $WORK/stuck_core.v"
    PLUSARGS="+expect_fail_macro=11 +expect_fail_addr=5A"
fi

# For bist-stuck-b, bit 19 of word 0xC6 reads as 0 through port B, while
# port A reads the word correctly. All four two-port macros use this model
# and only u_gff_pong (macro 8) may carry the fault, which is therefore gated
# by the end of the instance path, the same in the RTL and the flat netlist.
# A netlist that names the macro otherwise plants no fault, and the status
# check then fails. Port B first reads a 1 from that word in "up r1 w0", so
# the status must show macro 8 failing at 0xC6 through port B, and every
# other macro passing.
if [ "$TEST" = bist-stuck-b ]; then
    sed -e 's/^\( *\)SRAM_2P_behavioral_bm_bist #/\1SRAM_2P_behavioral_stuck #/' \
        "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" > "$WORK/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

    STUCK_PATH=.u_core.u_gff_pong.g_macro.u_macro.i_SRAM_2P_behavioral_bm_bist
    cat > "$WORK/stuck_port_b.v" <<VERILOG
reg [8*256-1:0] stuck_path;
reg             stuck_macro;
reg             stuck_read = 1'b0;

initial begin
    \$sformat(stuck_path, "%m");
    stuck_macro = stuck_path[8*${#STUCK_PATH}-1:0] == "$STUCK_PATH";
    if (stuck_macro)
        \$display("netsim: bit 19 of word 0xC6 reads 0 through port B of %m");
end

always @(posedge B_CLK_MUX)
    if (B_MEN_MUX == 1'b1 && B_REN_MUX == 1'b1 && B_WEN_MUX == 1'b0)
        stuck_read <= stuck_macro && B_ADDR_MUX == 8'hC6;

assign B_DOUT = dr_b_r & ~{12'd0, stuck_read, 19'd0};
VERILOG
    awk -v insert="$WORK/stuck_port_b.v" '
        /^module SRAM_2P_behavioral_bm_bist/ { sub(/SRAM_2P_behavioral_bm_bist/, "SRAM_2P_behavioral_stuck") }
        /^assign B_DOUT/ {
            while ((getline line < insert) > 0)
                print line
            next
        }
        { print }' "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$WORK/stuck_core_b.v"

    [ "$(grep -c "^ *SRAM_2P_behavioral_stuck #" "$WORK/RM_IHPSG13_2P_256x32_c2_bm_bist.v")" = 2 ] \
        || die "core name edit of the two-port macro model did not apply"
    grep -q "^module SRAM_2P_behavioral_stuck" "$WORK/stuck_core_b.v" || die "stuck-at edit of the two-port core did not apply"
    grep -q "^assign B_DOUT = dr_b_r & " "$WORK/stuck_core_b.v" || die "stuck-at edit of the two-port core did not apply"
    [ "$(grep -c "^assign B_DOUT" "$WORK/stuck_core_b.v")" = 1 ] || die "stuck-at edit of the two-port core did not apply"
    STUCK_MACRO=RM_IHPSG13_2P_256x32_c2_bm_bist
    STUCK_FILES="$WORK/RM_IHPSG13_2P_256x32_c2_bm_bist.v $WORK/stuck_core_b.v"
    PLUSARGS="+expect_fail_macro=8 +expect_fail_port=1 +expect_fail_addr=C6"
fi

# File list
{
    echo "+define+FUNCTIONAL"
    echo "+incdir+$BENCH"
    echo "-nospecify"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$KIT/sg13g2_io/verilog/sg13g2_io.v"
    echo "$BONDPAD"
    echo "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in $MACROS; do
        if [ "$macro" = "$STUCK_MACRO" ]; then
            echo $STUCK_FILES | tr ' ' '\n'
        else
            echo "$SRAM/$macro.v"
        fi
    done
    cat "$WORK/design.f"
    echo "$BENCH/tb_netlist_smoke.sv"
} > "$WORK/files.f"

# ======================================================================
# Runs
# ======================================================================

status=0
for run in $RUNS; do
    log=$WORK/$run.log
    # The RTL's assertions see X in a core that rst_n never reached
    options=""
    if [ $run = xcheck_trst ]; then
        options="--no-assert"
    fi
    start=$(date +%s)
    set +e
    "$POPPY" sim -f "$WORK/files.f" --top tb_netlist_smoke --seed 1 \
        --threads "$NETSIM_THREADS" --build-threads "$NETSIM_THREADS" $options \
        +test=$run $PLUSARGS > "$log" 2>&1
    code=$?
    set -e
    seconds=$(( $(date +%s) - start ))
    if [ $code -eq 0 ] && grep -q "^NETSIM PASS $run\$" "$log"; then
        echo "netsim $TEST $run on $TAG: PASS in $seconds s"
    else
        echo "netsim $TEST $run on $TAG: FAIL (simulator exit $code) in $seconds s, log $log"
        grep -E "ERROR|Error|error|NETSIM" "$log" | head -20
        status=1
    fi
done
exit $status
