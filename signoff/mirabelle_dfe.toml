# ----------------------------------------------------------------------
# mirabelle_dfe.toml    Sign-off configuration of the chip
# ----------------------------------------------------------------------

include = ["signoff/mirabelle_dfe.limits.toml", "signoff/timing.toml", "signoff/chip.toml"]
design  = "design.json"

# Time-outs are eight times the tools' own. The first part of the kit's
# extra DRC rules runs on one core: it took 6,624 s on the GDS of layout
# run 29 here and outlasted its 180 minutes (patience 3) on a slower
# machine. Eight times gives it 480 minutes, 4.3 times its time here and
# 2.7 times the time that it outlasted there.
patience = 8

# Built views; -D results=FOLDER judges a saved copy of the layout
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ======================================================================
# Targets of release 1.4
# ======================================================================

# 150 MHz grade at the slow corner, with no negative slack in any mode
# or corner
[[goal]]
figure = "period_ns"
max    = 6.667

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.047

# Power at 150 MHz at most 75.5 mW, the level at which the VSS drop
# stays under 0.82%, and at most 5% more cell area than release 1.3's
# 700,190 um2
[[goal]]
figure = "power_mw"
max    = 75.5

[[goal]]
figure = "cell_area_um2"
max    = 735000

# ======================================================================
# Faults of the segment interrupt and the identification
# ======================================================================

# Each is planted in the RTL and must fail the bench
[[fault]]
name  = "segment_never_set"
build = '''sed -i 's/segment_event    <= ev_segment;/segment_event    <= ev_segment \&\& scan_mode;/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_never_cleared"
build = '''sed -i 's/& write_data\[4:0\]));/\& {1'"'"'b0, write_data[3:0]}));/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_clear_wins"
build = '''sed -i 's/irq_status       <= irq_events | (irq_status \& ~(\(.*\)));/irq_status       <= (irq_events | (irq_status \& ~(\1))) \& ~({1'"'"'b1, 4'"'"'b0} \& \1);/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_enable_bit"
build = '''sed -i 's/irq_en <= write_data\[4:0\];/irq_en <= {write_data[3], write_data[3:0]};/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_enable_reset"
build = '''sed -i "s/irq_en        <= '0;/irq_en        <= 5'b10000;/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_irq_unmasked"
build = '''sed -i 's/irq_pending <= |(irq_status \& irq_en);/irq_pending <= |(irq_status \& (irq_en | 5'"'"'b10000));/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_irq_missing"
build = '''sed -i 's/irq_pending <= |(irq_status \& irq_en);/irq_pending <= |(irq_status[3:0] \& irq_en[3:0]);/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_enable_readback"
build = '''sed -i "s/read_value = {11'd0, irq_en};/read_value = {11'd0, irq_status[4], irq_en[3:0]};/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_status_readback"
build = '''sed -i "s/read_value = {11'd0, irq_status};/read_value = {11'd0, irq_en[4], irq_status[3:0]};/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "id_bit_0"
build = '''sed -i 's/hDFE2;/hDFE3;/' rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "id_bit_1"
build = '''sed -i "s/16'hDFE2/16'hDFE0/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "idcode_version"
build = '''sed -i 's/h8DFE0001/h7DFE0001/' rtl/jtag_tap.sv'''
fails = "bench"

[[fault]]
name  = "segment_on_bad_boundary"
build = '''sed -i "s/segment_event    <= ev_segment;/segment_event    <= ev_segment || ev_seg_error;/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_only_when_adapting"
build = '''sed -i "s/segment_event    <= ev_segment;/segment_event    <= ev_segment \&\& cfg_adapt;/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "segment_one_cycle_early"
build = '''sed -i "s/assign irq_events = {segment_event,/assign irq_events = {ev_segment,/" rtl/spi_regs.sv'''
fails = "bench"

[[fault]]
name  = "irq_not_held_in_scan"
build = '''sed -i "s/assign irq = irq_pending \&\& !scan_mode;/assign irq = irq_pending;/" rtl/spi_regs.sv'''
fails = "bench"

# ======================================================================
# Faults of the tracking check and the scan-mode check
# ======================================================================

# A tracker whose measurement noise is RMEAS alone, as in release 1.4.
# With the gain limits of release 1.8 no tracking stream tells it apart;
# the tracker case's gain check does.
[[fault]]
name    = "tracker_fixed_noise"
build   = '''sed -i 's/    return min(own + user, SD_MAX)/    return min(rmeas, SD_MAX)/' model/dfe_model.py'''
command = "make check-vectors"
says    = "Vectors: FAIL"

# Drift halving and gain products rounded down, as in release 1.5
[[fault]]
name    = "tracker_floor_rounding"
build   = '''sed -i -e 's/    r1 = half_toward_zero(r)/    r1 = r >> 1/' -e 's/    return (product + (1 << 14)) >> 15/    return product >> 15/' model/dfe_model.py'''
command = "make check-tracking TRACK_FAIL_FAST=1"
says    = "Tracking: FAIL"

# The total shifted by STEP in place of the fixed shift, as in release 1.5
[[fault]]
name  = "tracker_step_shifted_total"
build = '''sed -i 's/    assign scaled = ff_tap ? (grad >>> REF_FF) : (grad >>> REF_FB);/    assign scaled = grad >>> (ff_tap ? step_ff : step_fb);/' rtl/kalman.sv'''
fails = "bench"

# The FBE gain without its limit of 1/16, as in release 1.6
[[fault]]
name    = "tracker_fbe_gain_unlimited"
build   = '''sed -i 's/^GAIN_SHIFT_MIN = {REF_FF: 0, REF_FB: 4}/GAIN_SHIFT_MIN = {REF_FF: 0, REF_FB: 0}/' model/dfe_model.py'''
command = "make check-tracking TRACK_FAIL_FAST=1"
says    = "Tracking: FAIL"

# The FBE gain limit at 1/8, as in release 1.7
[[fault]]
name    = "tracker_fbe_gain_eighth"
build   = '''sed -i 's/^GAIN_SHIFT_MIN = {REF_FF: 0, REF_FB: 4}/GAIN_SHIFT_MIN = {REF_FF: 0, REF_FB: 3}/' model/dfe_model.py'''
command = "make check-tracking TRACK_FAIL_FAST=1"
says    = "Tracking: FAIL"

# The drift gain held to the gain limit alone, as in release 1.7
[[fault]]
name    = "tracker_drift_gain_unheld"
build   = '''sed -i 's/^    k1_limit = (limit - k0) >> 1$/    k1_limit = limit/' model/dfe_model.py'''
command = "make check-tracking TRACK_FAIL_FAST=1"
says    = "Tracking: FAIL"

[[fault]]
name    = "tracker_drift_gain_unheld_rtl"
build   = '''sed -i 's/^    assign limit1 = (limit - k0) >> 1;$/    assign limit1 = limit;/' rtl/kalman.sv'''
command = "make check-track-rtl"
says    = "Tracking RTL: FAIL"

# Scan mode decoded from the instruction register, as in release 1.4
[[fault]]
name    = "scan_mode_decoded"
build   = '''perl -0pi -e 's/    always_ff \@\(negedge tck or negedge trst_n\) begin\n        if \(!trst_n\) begin\n            ir_scan_mode <= 1.b0;\n.*?\n    end\n/    assign ir_scan_mode = ir == IR_SCAN_MODE;\n/s' rtl/jtag_tap.sv'''
command = "make check-scan-mode"
says    = "Scan mode: FAIL"

# ======================================================================
# Extra bench
# ======================================================================

# Runs of the same top for the mutant and coverage checks alone
[[extra_bench]]
top       = "tb_extra"
files     = ["tests/tb_extra.sv"]
inc       = ["tb"]
plusargs  = ["+test=scan_load", "+test=training", "+test=bist_status", "+test=track_clean", "+test=track_echo",
             "+test=track_fading", "+period_ns=6.667 +test=track_tracker", "+period_ns=7.519 +test=track_tracker",
             "+period_ns=6.667 +test=track_q1", "+period_ns=7.519 +test=track_q1", "+test=drift"]
timescale = "1ns/1ps"
