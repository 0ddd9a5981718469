# ----------------------------------------------------------------------
# timing.toml    Modes, port budgets and crossings of the chip
# ----------------------------------------------------------------------

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/sdc/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["flow/sdc/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/bist.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# JTAG: TDI and TMS change on the falling edge of tck, held 10 ns past
# the rising edge and valid 60 ns after it
[[timing.port]]
name     = ["tdi", "tms"]
modes    = ["func", "scan_shift", "scan_capture", "bist"]
input_ns = [10.0, 60.0]

# JTAG: TDO changes on the falling edge and is valid within 40 ns of it
[[timing.port]]
name      = ["tdo"]
modes     = ["func", "scan_shift", "scan_capture", "bist"]
output_ns = [0.0, 60.0]

# Scan in, scan enable and the other sample pads: 2 to 20 ns after the
# rising edge of the 50 ns scan clock
[[timing.port]]
name     = ["smp_*"]
modes    = ["scan_shift", "scan_capture"]
input_ns = [2.0, 20.0]

# Scan out and the other symbol pads: strobed 25 ns after the edge
[[timing.port]]
name      = ["out_*"]
modes     = ["scan_shift", "scan_capture"]
output_ns = [0.0, 25.0]

# ======================================================================
# Pad outside pins
# ======================================================================

# The board loads (10 pF, 5 pF on tdo) lie past the output pads' own
# Liberty limits, which their tables reach beyond
[[timing.macro_pin]]
name   = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_lock/pad", "u_pad_tdo/pad"]
reason = "outside pins of the output pads, loaded with the board's 10 pF (5 pF on tdo), which the pads' delay tables cover though their max_capacitance and max_transition lie below it"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in_fifo.wr_gray*", "u_core.u_in_fifo.rd_gray*",
          "u_core.u_out_fifo.wr_gray*", "u_core.u_out_fifo.rd_gray*"]
modes  = ["func", "scan_capture", "bist"]
reason = "FIFO pointers in Gray code through two-stage synchronizers (specification 3.3)"

[[crossing]]
scheme   = "qualified"
from     = ["u_core.u_in_fifo.storage*", "u_core.u_out_fifo.storage*"]
gated_by = ["u_core.u_in_fifo.wr_gray*", "u_core.u_out_fifo.wr_gray*"]
modes    = ["func", "scan_capture", "bist"]
reason   = "FIFO words held until the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_coef_ctrl.init_done*", "u_core.u_in_fifo.drop_toggle*",
          "u_core.u_in_fifo.overflow_toggle*"]
modes  = ["func", "scan_capture", "bist"]
reason = "INIT_DONE level and the event toggles through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sclk", "spi_cs_n", "spi_mosi"]
modes  = ["func", "scan_capture", "bist"]
reason = "SPI pads sampled by core_clk through two-stage synchronizers"

[[crossing]]
scheme   = "qualified"
from     = ["u_core.u_mbist.chain*", "u_core.u_mbist.done*"]
to       = ["u_core.u_jtag_tap.data_shift*"]
gated_by = ["u_core.u_mbist.done*"]
modes    = ["func"]
reason   = "BIST status held in the core once done is set; Capture-DR of BIST_STATUS loads it only when done has passed the TAP's two-stage synchronizer, and zeros before (test access description, section 2.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_jtag_tap.bist_req*", "u_core.u_mbist.done*"]
modes  = ["func", "scan_capture", "bist"]
reason = "BIST start request and done through two-stage synchronizers"

[[crossing]]
scheme = "static"
from   = ["test_mode", "u_core.u_jtag_tap.ir*"]
reason = "test_mode and the TAP's scan-mode register hold scan mode for the whole test (specification 3.3); the register changes only when SCAN_MODE is loaded or left, never when the instruction moves between other codes (BIST_RUN to BIST_STATUS during a march), and the instruction bits reach core_clk logic only through it"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n released through a two-stage synchronizer in each of core_clk and sym_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "in scan mode the pad drives the resets through the bypass muxes, which the tester holds"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n resets the TAP alone, which holds no synchronizer; it releases the TAP in Test-Logic-Reset, where no TAP register changes while TMS stays high, and bist_req reaches core_clk through its own synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_core.u_scan_lockup*", "u_core.u_in_fifo.*", "u_core.u_out_fifo.*", "u_core.u_coef_ctrl.init_done*",
          "spi_sclk", "spi_cs_n", "spi_mosi", "u_core.u_jtag_tap.bist_req*", "u_core.u_mbist.done*"]
modes  = ["scan_shift"]
reason = "in scan_shift scan enable is high, so every scan flop takes its scan input and no functional crossing is used; both clock pads carry the tester's one clock, the chains cross domains only through lockup latches (specification 7.1), and the shift paths are timed as one synchronous pair"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan flops are swapped in and stitched during layout; with test_mode low the chip is in functional mode"

[[allow]]
what   = "latch"
names  = ["u_core.u_scan_lockup*"]
reason = "lockup latches at each change of clock domain along a scan chain (specification 7.1)"
