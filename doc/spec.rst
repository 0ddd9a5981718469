.. ----------------------------------------------------------------------
.. spec.rst    Mirabelle-DFE specification
.. ----------------------------------------------------------------------

===========================
Mirabelle-DFE specification
===========================

1 Design
========

Mirabelle-DFE is an 8-VSB decision-feedback equalizer for mobile ATSC
reception. It sits between the front-end demodulator and the trellis decoder
of a vehicle receiver. Timing and carrier are recovered before the chip. Each
rising edge of the symbol clock (sym_clk, 10.762 MHz) delivers one 10-bit real
baseband sample with valid, segment-sync and field-sync flags. The chip returns
one 10-bit soft symbol and one 3-bit decision per input symbol, with the
input's flags, launched by sym_clk.

The equalizer is a 64-tap feedforward filter (FFE) and a feedback filter (FBE)
of K taps, K = 164 as chosen from the synthesized cell count (section 4.3). Two gradient
lanes correlate the slicer error with the sample line and the decision line
over each 832-symbol segment. A Kalman tracker turns each segment's gradient
totals into a two-segment prediction of every coefficient, which it writes
into the shadow half of the coefficient banks. The shadow half becomes active
at the next good segment sync.

The core clock (core_clk) runs at 150 MHz (6.667 ns) in the 150 MHz grade
and at 133 MHz (7.519 ns) in the 133 MHz grade, which is the same silicon
(section 3.1). The core processes one symbol in a slot of exactly 12
cycles. At the symbol rate a symbol lasts 13.94 core cycles at 150 MHz and
12.36 at 133 MHz, and the input FIFO absorbs the difference. An SPI port,
oversampled in the core clock domain, sets step sizes, noise variances and
tap enables, and reads status. Production test uses full scan with eight chains, March C- BIST of the
13 SRAM macros and an IEEE 1149.1 TAP without boundary scan.

The chip is built in IHP SG13G2 as one flat level with a 64-pad ring. The top
module is mirabelle_dfe, which holds the pad cells and one soft core module,
dfe_core.

The registers, ports and protocols seen from outside are specified in the
interface description. This document specifies the function, the
arithmetic, the schedule and the implementation.

This document describes release 1.8. The releases are listed in the table
below, and where release 1.8 differs from an earlier release the value of
that release is given beside it.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 30 60

   * - Release
     - Layers changed
     - Change
   * - 1.0
     - all
     - first release
   * - 1.1
     - base and metal layers, on the RTL of release 1.0
     - spare-cell groups (section 6.5), read registers placed in bands
       beside their macros, and the register file held in placement
       regions
   * - 1.2
     - metal and via layers alone, on the layout of release 1.1
     - interrupt bit SEGMENT in IRQ_STATUS and IRQ_EN (section 2.8), new
       ID and IDCODE, built from spare cells
   * - 1.3
     - full mask set
     - release 1.2's function in the RTL (section 9.4), clock gating of
       low-enable registers (section 6.1), IDCODE version 3
   * - 1.4
     - full mask set
     - release 1.3's function in a 150 MHz grade, with the 133 MHz grade
       as the same silicon (section 3.1), FFE products added in pairs
       (section 9.4), IDCODE version 4
   * - 1.5
     - full mask set
     - training symbols of ATSC A/53 (section 2.4), tracker with a decaying
       drift and a measurement noise from the segment's MSE (section 2.7),
       BIST_STATUS readable whatever test_mode is, scan mode from a TAP
       register (section 7.1), IDCODE version 5
   * - 1.6
     - full mask set
     - tracker measurement in coefficient units, with STEP acting on the
       measurement noise and the gain, and rounded drift and updates
       (section 2.7), IDCODE version 6
   * - 1.7
     - full mask set
     - FBE gain of the tracker limited to 1/8 (section 2.7), IDCODE
       version 7
   * - 1.8
     - full mask set
     - tracker drift gain held to (L - K0) / 2 and FBE gain limited to
       1/16 (section 2.7), IDCODE version 8

Release 1.8 reads 0xDFE2 in register ID, as releases 1.2 to 1.7 do, and
0x8DFE0001 in the TAP's IDCODE register, whose version field is 8.
Release 1.7 reads 0x7DFE0001 in IDCODE, release 1.6 0x6DFE0001, release
1.5 0x5DFE0001, release 1.4 0x4DFE0001, release 1.3 0x3DFE0001 and
release 1.2 0x2DFE0001, and release 1.1 reads 0xDFE1 in ID and
0x1DFE0001 in IDCODE. The part number and the manufacturer field are the
same in all eight. Releases 1.3 to 1.8 keep release 1.2's ID because
their register maps are the same, and the tester tells the releases apart
by IDCODE. Both speed grades of a release are the same die
and read the same ID and IDCODE.

Each output is timed into the board load below. tdo drives the TDI of the
next device in the board's JTAG chain and a short trace. The three-state
pad's tables end at 10 pF with its own pad pin (0.25 pF), so a board that
hangs more than 5 pF on tdo must buffer it.

.. list-table:: Board load of the outputs
   :header-rows: 1

   * - Outputs
     - Pad cell
     - Board load
   * - out_soft[9:0], out_dec[2:0], out_valid, out_seg_sync, out_fld_sync
     - sg13g2_IOPadOut16mA
     - 10 pF
   * - spi_miso, irq, lock
     - sg13g2_IOPadOut16mA
     - 10 pF
   * - tdo
     - sg13g2_IOPadTriOut16mA
     - 5 pF

2 Function
==========

2.1 Symbols and segments
------------------------

Samples are 10-bit two's complement integers. The eight symbol levels are
coded as 3-bit decisions 0 to 7, and the level of code d is
a(d) = 2d - 7 (-7, -5, ... , +7). The nominal sample value of a level is
32 a(d), so the levels stand at -224, -160, ... , +224 and the slicer
thresholds at multiples of 64.

Every sym_clk edge, once the input FIFO is open (section 6.4), writes one
entry, whether smp_valid is high or low. Every entry is one symbol, takes one
slot and counts in the segment counter. Symbols are numbered n = 0, 1, 2, ...
from the first entry written after the FIFO opens.

A symbol whose smp_valid is low enters the sample line as zero, its error is
taken as zero, so that it adds nothing to the gradient totals and the
segment error, and its output carries out_valid low. Its soft symbol and
decision are still computed and output, and its decision enters the decision
line.

2.2 Segment counter
-------------------

The segment counter gives each symbol its index i (0 to 831) within its
segment. The first symbol after the FIFO opens carries smp_seg_sync (the FIFO
opens on that flag) and starts segment 0 with i = 0. For each later symbol,
the expected index is the previous index plus one.

A boundary is a symbol that starts a new segment (i = 0). Boundaries are
classed as follows.

.. list-table:: Segment boundaries
   :header-rows: 1

   * - Case
     - Condition
     - Class
   * - Flag on time
     - smp_seg_sync high and expected index 832
     - good
   * - Early flag
     - smp_seg_sync high and expected index below 832
     - bad
   * - Missing flag
     - smp_seg_sync low and expected index 832
     - bad
   * - First symbol
     - the first symbol after the FIFO opens
     - first

A late flag shows as a missing flag at index 832 and then as an early flag
when it arrives. At a good boundary the coefficient halves swap (if
CTRL.ADAPT is set), the segment that just ended is handed to the Kalman
tracker, the gradient lanes move to the other gradient macro, and the lock
monitor judges the segment. At a bad boundary none of this happens: the halves
stay, no pass starts, the lanes stay on their macro and start the new segment
afresh (section 2.6), the partial segment's totals are lost, STATUS.SEG_ERROR
is set and SEG_ERRORS counts. A pass that is running at a bad boundary runs to
its end. The first boundary neither swaps nor starts a pass. With CTRL.ADAPT
clear, the lanes still move and the lock monitor still judges at good
boundaries.

A segment starts a field-sync segment when its first symbol carries both
smp_seg_sync and smp_fld_sync. smp_fld_sync on any other symbol is ignored.

2.3 Equalizer
-------------

Coefficients are 16-bit two's complement with 14 fraction bits (Q2.14, one
unit u = 2^-14). FFE taps are f(0) to f(63) and FBE taps b(1) to b(K). Each
symbol n is equalized with the coefficients of the active half at symbol n.

With x(m) = 0 for m < 0 and a(m) = a(0) = -7 for m < 0 (the decision line
resets to code 0), the sums are exact integers:

.. code-block:: text

   FFE(n) = sum over k = 0..63 of f(k) * x(n - k)
   FBP(n) = 32 * sum over k = 2..K of b(k) * a(d(n - k))
   M(n)   = floor(32 * b(1) * a(d(n - 1)) / 256)
   S(n)   = floor(FFE(n) / 256) + floor(FBP(n) / 256) + M(n)

FFE(n) and FBP(n) never leave 32 bits for legal coefficients. S(n) is a 26-bit
two's complement value in units of 2^-6 sample. M(n) is selected from eight
precomputed multiples of b(1) by d(n-1) (section 5.3).

The FFE adds its 64 products exactly. Each product of a 16-bit coefficient
and a 10-bit sample takes 26 bits. The four products of a bank word are
added in pairs into 27 bits, the two pair sums into a 28-bit group sum,
and the 16 group sums of a symbol, two a cycle, are accumulated in 32 bits
(section 5.2). No step rounds, saturates or wraps, so the order of the
additions does not change FFE(n).

The slicer gives

.. code-block:: text

   y(n)    = sat10(floor(S(n) / 64))                     soft symbol, -512..511
   dsl(n)  = clamp(floor(S(n) / 4096) + 4, 0, 7)         slicer decision
   d(n)    = training code t(i) where known (2.4), else dsl(n)
   e(n)    = sat12(floor(S(n) / 4) - 512 * a(d(n)))      if symbol n is valid
   e(n)    = 0                                           if not

e(n) is the error in units of 1/16 sample, saturated to -2048..2047. d(n) is
fed back, used for the error and output on out_dec. sat and clamp limit a
value to the range of their width or bounds.

2.4 Training symbols
--------------------

In a field-sync segment, with CTRL.TRAIN set, the symbols below are known and
their codes t(i) replace the slicer decision. They are the field-sync symbols
of the ATSC Digital Television Standard, Part 2, RF/Transmission System
Characteristics (A/53 Part 2), section Data Field Sync. The binary levels
are +5 (code 6) and -5 (code 1). A bit of value 1 is sent as +5.

.. list-table:: Known symbols of the field-sync segment
   :header-rows: 1

   * - Index i
     - Content
     - Bits
   * - 0 to 3
     - Segment sync
     - 1, 0, 0, 1
   * - 4 to 514
     - PN511
     - generator G9 below
   * - 515 to 577
     - First PN63
     - generator G6 below
   * - 578 to 640
     - Second PN63
     - G6, inverted when the polarity flag is 1
   * - 641 to 703
     - Third PN63
     - G6
   * - 704 to 727
     - VSB mode
     - 0000 1010 0101 1111 0101 1010 (first bit first)
   * - 728 to 831
     - Reserved and precode
     - unknown: slicer decisions are used

G9 gives the bits o(0) to o(510) of PN511 in that order. It starts from
o(0) to o(8) = 0, 0, 0, 0, 0, 0, 0, 1, 0, and each later bit is
o(n + 9) = o(n + 7) xor o(n + 6) xor o(n + 4) xor o(n + 3) xor o(n + 1) xor o(n),
so PN511 begins 0000000 1 0111111111 0010101 0101110. G6 gives PN63 in the
same way from o(0) to o(5) = 1, 1, 1, 0, 0, 1 with o(n + 6) = o(n + 1) xor o(n),
so each PN63 begins 111001 001011 011101 100110. In the RTL each generator
is a shift register that holds the next nine (six) bits, outputs the oldest
and appends the new one. G6 restarts at index 515, 578 and 641.

The polarity flag is 0 after reset. Over the second PN63 of every field-sync
segment, whether CTRL.TRAIN is set or not, the tracker of the polarity sums
C = sum of y(n) * p(i), where p(i) is +1 for a G6 bit of 1 and -1 for a 0 of
the non-inverted sequence. If C < 0 the second PN63 of this segment was
inverted, and the flag for the next field-sync segment is set to 0; otherwise
it is set to 1. The flag is set right after the symbol with i = 640, so it
normally toggles once a field, and a field-sync segment that ends before
i = 640 leaves it unchanged. STATUS.PN63_POL shows the flag. The model and the
RTL compute C over the 63 symbols exactly, as a 17-bit signed sum.

The reset equalizer (f(16) = 1) takes the decision d(n) from x(n - 16). The
front end must therefore raise smp_seg_sync 16 symbols after the first
segment-sync sample, so that the sample of the symbol sent at index i
arrives at index i - 16 and t(i) meets its decision. The test streams follow
this rule.

2.5 Coefficient banks
---------------------

Each of the seven 64x64 banks holds four coefficients a word, coefficient j in
bits 16j+15 to 16j. Word address bit 5 selects the half, so half h uses words
32h to 32h+31. Register ACTIVE (one bit, in coef_ctrl) names the active half;
it is 0 after reset and toggles at each good boundary when CTRL.ADAPT is set.
The boundary symbol itself is equalized with the new active half.

.. list-table:: Bank layout (K = 192)
   :header-rows: 1

   * - Bank
     - Taps
     - Words per half
     - Tap in word w, lane j
   * - u_ffbank0
     - f(0) to f(31)
     - 8
     - f(4w + j)
   * - u_ffbank1
     - f(32) to f(63)
     - 8
     - f(32 + 4w + j)
   * - u_fbbank0 .. u_fbbank4
     - b(40q + 1) to b(40q + 40), bank q
     - 10
     - b(40q + 4w + j + 1)

For K below 192 the banks hold taps up to b(K), there are ceil(K / 40) FBE
banks, and taps past K read as zero.

After reset every bank word of both halves is written: f(16) = 16384 (1.0) and
every other coefficient 0.

2.6 Gradient lanes
------------------

Each lane makes 12 updates a slot, one per cycle. The updates of slot n use
the error of symbol m = n - 2, so lines that hold x(n) to x(n-65) and d(n-1)
to d(n-194) give each update its operand. Let s(m) be the segment of symbol m,
i(m) its index, and u = 12 i(m) + c the update count within the segment, with
c = 0 to 11 the update within the slot.

.. code-block:: text

   FFE lane   tap k = u mod 64          product  e(m) * x(m - k)
   FBE lane   tap k = 1 + (u mod K)     product  e(m) * a(d(m - k))

The product is added to the 32-bit total of tap k, wrapping, in the lane's
gradient macro for segment s(m). For u < 64 (FFE) or u < K (FBE), the first
rotation of a segment, the product is written in place of the sum, so that
every segment's totals start from zero whatever the macro held. In a full
segment (832 symbols, 9,984 updates) each FFE tap gets 156 updates and, for
K = 164, each FBE tap 60 or 61.

The lanes use ping for segment 0 and switch between ping and pong at each
good boundary. The macro goes with the error: the 24 updates that use the last
two errors of a segment, made in the first two slots of the next, land in the
macro of the segment that ended. Word addresses are k (FFE) and k - 1 (FBE).

2.7 Kalman tracker
------------------

A pass starts for segment s at the good boundary that ends s (section 2.2),
when CTRL.ADAPT is set. It reads its settings (STEP_FF, STEP_FB, Q0, Q1,
RMEAS) and the MSE of segment s (section 2.8) once, at its start. It
processes the 64 + K taps in the order t = 0 to 63 (f(t)) and t = 64 to
63 + K (b(t - 63)), and for each tap:

1. reads the gradient total g of segment s, then writes zero to that word;
2. reads c_app, the tap's coefficient in the shadow half, which is the
   coefficient that was applied in segment s;
3. reads the state (c, r) and covariance (P00, P01, P11) of the tap;
4. computes the new state and the output coefficient, with the integer steps
   below;
5. writes the state and covariance, and writes c_out into the shadow half, or
   zero if the tap's enable (TAP_EN) is clear when the tap is processed.

All values are integers. sat16 and sat16u limit to the signed and unsigned
16-bit ranges, sat17 to the signed 17-bit range; >>> is an arithmetic shift
(floor). STEP is STEP_FF and ref is 12 for an FFE tap, and STEP is STEP_FB
and ref is 5 for an FBE tap.

.. code-block:: text

   predict    c1   = sat16(c + r)
              r1   = r / 2, rounded toward zero
              P00m = sat16u(P00 + 2 * P01 + P11 + Q0)
              P01m = sat16(P01 + P11) >>> 1
              P11m = sat16u((P11 >>> 2) + Q1)
   measure    z    = sat16(c_app - (g >>> ref))
              nu   = sat17(z - c1)
   noise      N    = MSE                                        FFE tap
              N    = 6 * MSE                                    FBE tap
              R    = min(N + min(RMEAS * 4^(STEP - ref), 131071), 131071)
   gain       Sd   = min(P00m + R, 131071)
              L    = 32767 >> max(STEP - ref, m), with m = 0 (FFE) or 4 (FBE)
              K0   = min(q(P00m, Sd), L)
              K1   = sign(P01m) * min(q(|P01m|, Sd), (L - K0) >> 1)
              with q(a, S) = 0 if S = 0; 32767 if a >= S; else floor(a * 32768 / S)
   update     c2   = sat16(c1 + ((K0 * nu + 16384) >>> 15))
              r2   = sat16(r1 + ((K1 * nu + 16384) >>> 15))
              P00  = sat16u(P00m - ((K0 * P00m) >>> 15))
              P01  = sat16(P01m - ((K0 * P01m) >>> 15))
              P11  = sat16u(P11m - ((K1 * P01m) >>> 15))
   output     c_out = sat16(c2 + r2 + (r2 >>> 1))

The state after the pass is the estimate for segment s; c_out is the
prediction for segment s + 2, in which it becomes active. After reset each
tap starts with c equal to its reset coefficient (2.5), r = 0, P00 = 1024,
P01 = 0 and P11 = 0. A power of two with a negative exponent is a right
shift (floor). R and L are the same for every tap of a filter in a pass.

The total shifted by ref measures the coefficient in its own units. Over a
full segment an FFE tap's total is about 156 x 21,504 / 1,024 = 3,276
times the coefficient's error (0.8 x 2^12), and an FBE tap's about
(9,984 / K) x 21 / 32 times, which is 40 at K = 164 and 34 at K = 192
(1.25 and 1.07 x 2^5). g >>> ref therefore measures the error with a gain
near one at any STEP.

N is the variance of that measurement. A tap's total sums n products of
the error with its operand, n = 156 for an FFE tap and 9,984 / K for an
FBE tap, so the variance of g >>> ref is n E[e^2] E[v^2] / 4^ref, with
E[e^2] = 4096 MSE / 832 and v the sample (E[x^2] = 21,504) or the decision
level (E[a^2] = 21). That gives 16,515,072 MSE / 4^12 = 0.98 MSE for the
FFE and 1,032,192 MSE / (K 4^5) for the FBE, which is 6 MSE at K = 168.
The error holds the residual echo that every other tap leaves, so N grows
with the misadjustment. A fixed noise would let a misadjusted equalizer
apply noisy totals with a high gain and grow its own error, most on the
FBE, whose taps see 52 to 61 products a segment.

STEP sets the step size of each filter. RMEAS is a noise of the user's
choice in the units of the total shifted by STEP, so it enters R scaled by
4^(STEP - ref). The gain limit L is 2^(ref - STEP), at most one for the
FFE and 1/16 for the FBE. L is zero from STEP_FF 27 and STEP_FB 20 on,
which freezes that filter. At the reset STEP (0x050C) L is one for the
FFE and 1/16 for the FBE, and RMEAS enters unscaled.

One innovation nu moves the coefficient by K0 nu and the drift rate by
K1 nu. The drift rate halves each segment and adds itself to the
coefficient, so it moves the coefficient by 2 K1 nu in all, 1.5 K1 nu of
it at once through c_out. K1 is held to (L - K0) / 2, so that a tap
follows at most L of each innovation, with its state and drift together,
whatever Q0 and Q1 are. A tap therefore moves in a pass by at most its
total shifted right by STEP, plus its own prediction. Because P01 never
falls below zero, P00m is at least 2 P01m and K1 at most K0 / 2, so K1
is held only where K0 exceeds L / 2. With K1 so held, the noise that a
tap takes on from its measurements stays within 0.3% of that of the
coefficient state alone at gain L, for any L from 1/32 to 1 (the loop of
the steps above, without rounding).

That noise returns through the error into the totals of every other tap.
A tap updated with gain K on a measurement of variance R takes on a noise
of variance K / (2 - K) R, and R is in proportion to the error power E
(N above). Summed over the taps, this noise adds Gamma K / (2 - K) E to
E, with Gamma the sum of G^2 / n over a filter's taps, G the gain of a
tap's shifted total and n its products. E therefore settles at
E0 / (1 - Gamma_FF K_FF / (2 - K_FF) - Gamma_FB K_FB / (2 - K_FB)), with
E0 the error power without the noise of the updates. Gamma is
64 x 0.8^2 / 156 = 0.26 for the FFE and 9,984 x (21 / 1,024)^2 = 4.2 for
the FBE at any K. The FBE alone leaves E unbounded at gains of 0.38 and
above. At 1/16 its share is 0.135 and the FFE's at most 0.26, so E stays
below 1.66 E0. The margin counts most in the first segments, where E0
still holds the uncancelled echo and a large Q0 or Q1 puts both filters
at their limits from the second pass (P11 enters P00m). With the FBE at
1/8 (share 0.28) the static post-echo of section 9.5 then gave up to two
wrong decisions in segment 5, where the reset coefficients make none. At
the reset settings the FBE's gain is at the limit in most passes on a
clean or echoed channel with little noise, and below it on the fading
channel of section 9.3.

The drift rate halves from one segment to the next, so the state model is
c(s + 1) = c(s) + r(s) and r(s + 1) = r(s) / 2 plus the drift noise Q1, and
the prediction two segments ahead adds r2 + r2 / 2. Because r1 rounds
toward zero, the drift of a static channel decays to zero. With Q1 below
2, P01m rounds to zero and so does the drift's gain K1, so at the reset
settings the drift state stays at zero. P00 starts small, so that the
first passes, whose totals hold the start-up of the sample line and a
large misadjustment, move the taps little.

Q1 is the variance of the drift rate's change from one segment to the
next, in coefficient LSB squared. The fastest path of the fading channel
of section 9.3 changes its drift rate by up to about 1.7 LSB a segment,
which a Q1 of 2 to 4 describes. A larger Q1 makes the tracker follow more
of the measurement noise, within the limits above. From about Q1 0x4000
on, P11 fills P00m, so K0 stays at its limit and K1 is held, and a still
larger Q1 changes little. At the reset STEP on a static post-echo of 0.1
(noise 1.0) the MSE after 600 segments is 61 to 64 with Q1 from 2 to
0x0010, 78 to 90 with 0x0100 and 0x0400 and 82 to 100 from 0x4000 to
0xFFFF, and no decision is wrong. On the fading channel it is 509 to 528
with Q1 from 2 to 0x0010 and 593 to 627 from 0x0400 to 0xFFFF, against 328
wrong decisions at the reset coefficients and at most one with the
tracker.

The kstate word holds c in bits 15 to 0 and r in bits 31 to 16. The kcov word
holds P00, P01 and P11 in bits 15 to 0, 31 to 16 and 47 to 32. Both are
addressed by t.

A pass must end before the next good boundary. Because the boundary is at
least 832 slots (9,984 cycles) away and a pass takes at most 9,216 cycles plus
its start and drain (section 5.5), this always holds. If a pass is still
running at a good boundary, the boundary is handled as bad and
STATUS.PASS_LATE is set; no stream of valid timing can cause it.

2.8 Lock monitor
----------------

The lock monitor sums e(n)^2 over each segment. At a good boundary it latches
MSE = min(65535, floor(sum / 4096)) of the segment that ended. Lock is set
after two successive good segments with MSE < LOCK_THR, and cleared after two
successive good segments with MSE >= LOCK_THR + LOCK_HYST (17-bit sum). A good
segment that misses the condition restarts the count, and so does each change
of lock. Bad boundaries restart the segment's sum and leave the lock state and
its counts as they are. Each change of lock sets IRQ_STATUS.LOCK.

Every good boundary sets IRQ_STATUS.SEGMENT (bit 4). The strobe with which
the lock monitor judges a good boundary and loads MSE (the judging strobe)
is also registered, and that register sets the bit at the next clock edge.
SEGMENT is therefore set one core_clk cycle after MSE takes the value of
the segment that ended. SEG_COUNT counts the boundary earlier, when its
symbol is popped, so a read that finds SEGMENT set also finds MSE and
SEG_COUNT of that segment. Bad boundaries and the first boundary do not set
it. It is set whether CTRL.ADAPT is set or not, because the lock monitor
judges every good boundary. Writing 1 to the bit clears it, and an event in
the cycle of the clearing write wins, as for bits 0 to 3. IRQ_EN bit 4
enables it onto irq. Both bits reset to 0 and read back. In release 1.1 bit
4 of IRQ_STATUS and IRQ_EN reads 0 and ignores writes.

2.9 Outputs
-----------

While core_clk runs at a grade's frequency (section 6.4), every symbol that
enters the core leaves it, in order, as one output entry:
out_soft = y(n), out_dec = d(n), out_valid = smp_valid of the symbol, and
out_seg_sync and out_fld_sync as they came in. The output FIFO delivers one
entry per sym_clk edge while it holds entries, and drives all outputs low when
it is empty.

3 Clocks and resets
===================

3.1 Clocks
----------

The three clocks are asynchronous to each other. No clock is divided or
generated in the chip.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pad
     - Period
     - Serves
   * - core_clk
     - south
     - 6.667 ns (150 MHz grade) or 7.519 ns (133 MHz grade)
     - all logic but those below, and the macros
   * - sym_clk
     - west
     - 92.92 ns (10.762 MHz)
     - input capture and FIFO write side, output FIFO read side and output
       registers
   * - tck
     - north
     - 100 ns (10 MHz)
     - TAP controller and its registers

In the scan modes both core_clk and sym_clk are driven from their pads at
20 MHz. In capture, only one of them pulses at a time (section 7.1).

The two speed grades of release 1.8 are one die. It is timed with
core_clk at 6.667 ns in every mode and at every corner, and setup must
close there with no negative slack, the slow corner (1.08 V, 125 C) being
the worst. Setup that closes at 6.667 ns also holds at 7.519 ns, and hold
does not depend on the period. The 133 MHz grade therefore needs no
timing run of its own. It is the harder grade for the input FIFO alone, because a
symbol lasts only 12.36 core cycles there against the 12 of a slot, and
the testbench covers it with a run at 7.519 ns (section 9.3).

In the constraints one value, the core period, sets core_clk in func and
bist and every bound that follows the period: the crossings of section
3.3, the asynchronous inputs, the level outputs (spi_miso, irq, lock) and,
in the scan modes, the register paths between the two domains. rst_n has
a bound of its own in each mode. In func and bist it is the core period,
and rst_n reaches only the reset synchronizers. In scan shift and capture
the reset bypass takes rst_n to the reset pin of every flip-flop (section
7.1). The tester moves rst_n only on a scan clock edge and captures one
scan clock later, so that path is bounded by the 50 ns scan period.
Bounded by 6.667 ns, the path from rst_n to
u_spi_regs.cfg_tap_en[95]/RESET_B would fail by 0.044 ns at the slow
corner, against +0.808 ns at 7.519 ns.

3.2 Resets
----------

rst_n is asserted asynchronously and released through a two-stage
synchronizer in each of core_clk and sym_clk. trst_n resets the TAP alone, and
the TAP also resets when TMS is held high for five tck edges.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - After release
   * - rst_n
     - 400 ns, which covers three sym_clk periods and the release of both
       synchronizers
     - all core_clk and sym_clk registers, both FIFOs, the SPI registers
       (to their reset values), BIST results
     - the core initializes the macros and sets INIT_DONE at the 259th or
       260th rising edge of core_clk after rst_n rises at the pad, of which
       the reset synchronizer takes two or three; the input FIFO opens at
       the first smp_seg_sync after INIT_DONE has reached the sym_clk domain
   * - trst_n
     - one tck period, or 100 ns with tck stopped
     - the TAP controller, the instruction register (to IDCODE) and its data
       registers
     - the TAP is in Test-Logic-Reset; scan mode and BIST requests drop, a
       march that runs goes on to its end, and the core holds its status
       (DONE and the result) until rst_n or the next run

rst_n alone leaves the TAP as it is. While the TAP holds SCAN_MODE with
test_mode high the chip is in scan mode whatever rst_n does. trst_n alone
leaves the datapath and its traffic untouched. Because the sym_clk domain
leaves reset up to three sym_clk periods after the core, and the FIFO opens
only on a segment sync after INIT_DONE, no sample is accepted while the logic
behind it is in reset or initializing. Samples offered before the FIFO opens
are dropped and counted in DROPPED. The SPI port ignores frames while the
core is in reset, and a frame that is cut by a reset has no effect.

3.3 Crossings
-------------

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - sym_clk
     - core_clk
     - input FIFO write pointer
     - Gray code, two-stage synchronizer
   * - core_clk
     - sym_clk
     - input FIFO read pointer, output FIFO write pointer
     - Gray code, two-stage synchronizer
   * - sym_clk
     - core_clk
     - FIFO words
     - held data, qualified by the synchronized pointers
   * - core_clk
     - sym_clk
     - INIT_DONE
     - level, two-stage synchronizer
   * - sym_clk
     - core_clk
     - dropped-sample and overflow events
     - toggle, two-stage synchronizer and edge detect
   * - pads
     - core_clk
     - spi_sclk, spi_cs_n, spi_mosi
     - two-stage synchronizer
   * - test_mode pad, tck
     - core_clk, sym_clk, tck
     - test_mode, and scan_mode from it and the TAP's scan-mode register
     - static: held for the whole test, with no synchronizer, because a
       core register in the scan-mode path would be shifted (section 7.1);
       the scan-mode register changes only when SCAN_MODE is loaded or
       left
   * - tck
     - core_clk
     - BIST start request
     - level, two-stage synchronizer and edge detect
   * - core_clk
     - tck
     - BIST done, BIST status
     - done through a two-stage synchronizer; status held data qualified by
       it
   * - rst_n
     - core_clk, sym_clk
     - reset release
     - reset synchronizer

Every crossing is bounded by set_max_delay of one destination period at most
(6.667 ns where core_clk is one side, in both grades).

4 Units
=======

4.1 Hierarchy
-------------

.. list-table:: RTL modules
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - mirabelle_dfe
     - (top)
     - pad ring of 64 pad cells and the core
   * - dfe_core
     - u_core
     - all core logic and the 13 macro wrappers
   * - in_fifo
     - u_core.u_in_fifo
     - sample capture on sym_clk, 16 x 13 asynchronous FIFO, drop counting
   * - ffe
     - u_core.u_ffe
     - sample line (66 x 10), 8 lanes of 10 x 16 multipliers, pair and
       group sums, FFE sum
   * - fbe
     - u_core.u_fbe
     - decision line ((K + 1) x 3), four lanes a bank, FBE partial sum,
       multiples of b(1)
   * - slicer
     - u_core.u_slicer
     - final stage with the d(n-1) register, slicer, error, training
       symbols, polarity
   * - grad_lane
     - u_core.u_grad_ff, u_core.u_grad_fb
     - line read port, error product, read-modify-write in a 2P macro
   * - kalman
     - u_core.u_kalman
     - tap sequencer, shared saturating adder, 16 x 10 multiplier used in
       two passes, two dividers, state update
   * - coef_ctrl
     - u_core.u_coef_ctrl
     - slot timer, segment counter, bank read schedule, shadow writes,
       active-half swap, initialization, performance counters
   * - out_fifo
     - u_core.u_out_fifo
     - 16 x 16 asynchronous FIFO to sym_clk, output registers
   * - spi_regs
     - u_core.u_spi_regs
     - SPI slave and register file
   * - lock_mon
     - u_core.u_lock_mon
     - segment mean-square error, lock with hysteresis
   * - mbist
     - u_core.u_mbist
     - March C- sequencer, command bus, status collection
   * - jtag_tap
     - u_core.u_jtag_tap
     - TAP controller, IR, IDCODE, BYPASS, private instructions
   * - test_ctrl
     - u_core.u_test_ctrl
     - reset synchronizers, scan mode and scan enable, scan-out muxes
   * - mem_1p_wrap
     - u_core.u_ffbank0 .. u_fbbank4, u_kstate, u_kcov
     - single-port macro wrapper with read register and BIST comparator
   * - mem_2p_wrap
     - u_core.u_gff_ping, u_gff_pong, u_gfb_ping, u_gfb_pong
     - two-port macro wrapper with read registers and BIST comparators
   * - cell_sync2
     - (many)
     - two-stage synchronizer
   * - cell_clock_gate
     - (many)
     - clock gate with test enable, sg13g2_slgcp_1
   * - cell_lockup
     - (inserted with the chains)
     - lockup latch, sg13g2_dllrq_1

The macro inside each wrapper is instance u_macro in the generate block
g_macro, so its full name is, for example, u_core.u_ffbank0.g_macro.u_macro.

4.2 Memories
------------

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_ffbank0, u_ffbank1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - FFE coefficients, both halves
   * - u_fbbank0 .. u_fbbank4
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - FBE coefficients, both halves
   * - u_gff_ping, u_gff_pong
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FFE gradient totals; port A reads, port B writes
   * - u_gfb_ping, u_gfb_pong
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FBE gradient totals
   * - u_kstate
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - c and r of each tap
   * - u_kcov
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - P00, P01, P11 of each tap

Every macro's read data is registered in its wrapper, with no logic between
DOUT and the register, so a read presented in cycle t is available in cycle
t + 2. A_DLY and B_DLY are tied to 1. The layout places each read register
within 50 um of its DOUT pin, measured as the Manhattan distance from the
pin to the register's D pin. A buffer that the layout inserts on that net
to repair hold or load is allowed, because it changes no function.

Outside scan mode, the design never accesses one word of a two-port macro
through both ports in one cycle while either port writes. The macro's datasheet gives the two
ports no conflict handling, so the read data and the stored word of such a
cycle are undefined, although the kit's behavioural model returns the old
word. Such a cycle cannot occur, because the lanes and the tracker always
use different macros and each lane's read and write of a tap are 64 or
more cycles apart from the next access to that word. A lane does not read
in the first rotation of a segment, so after a bad boundary the first
updates of the new segment never read a word that the last updates of the
old one are writing. In scan mode the chains drive the macro pins at random,
so the macros' contents are lost, and the core must be reset after scan
(section 7.1). The testbench's macro models stop the run on such an
access, and on any access in the cycle before or after a rise of BIST_EN
(section 6.3), in every run outside scan mode.

4.3 Feedback length
-------------------

K is the parameter FB_TAPS of dfe_core, 164 to 192 in steps of 4. The FBE has
five banks with four lanes each. Banks 0 to 3 hold 40 taps each and bank 4
holds the last K - 160, so every bank and every lane holds taps. The core
holds K + 2 decisions, d(n-1) in the final-stage register and a line of K + 1
behind it. The FBE gradient lane rotates over K taps.

K is set so that the synthesized netlist comes nearest 31,000 standard cells
(pads and macros excluded). The count rises with K from 32,397 at K = 164 to
32,734 at K = 192, so K = 164 (layout run record of the cell counts). Below
164 the fifth bank would hold no tap, and a macro that serves no function is
not built, so the shorter lengths are not used.

5 Schedule
==========

5.1 Slot
--------

A slot is 12 cycles, numbered 0 to 11. coef_ctrl pops the FIFO entry of a
symbol in the cycle before cycle 0 of its slot. That cycle is any cycle in
which no slot runs, or the running slot is in cycle 11, while the input FIFO
is not empty and INIT_DONE is set. The entry, its segment index and its
boundary class are registered in that cycle, and so are the bank requests of
cycle 0, which already use the new active half at a good boundary. Slots
follow each other without gaps while samples wait; when the FIFO is empty the
core idles between slots.

The equalizer stages and the issue of gradient updates advance only on slot
cycles, so idle cycles never change a result. An update that has been
issued, the Kalman pass and the initialization run on every cycle.

5.2 Reference schedule
----------------------

The table gives the slot cycle of each event for symbol n as built. Cycles 12
and later are cycles of the following slots, which the pipeline reaches only
when those slots run.

.. list-table:: Slot schedule of symbol n
   :header-rows: 1

   * - Cycle
     - Event
   * - before 0
     - FIFO entry of symbol n popped and classed (section 5.1)
   * - 0
     - sample line shifts x(n) in; decision line shifts d(n-2) in from the
       final-stage register
   * - 0 to 7
     - FFE bank reads, word w in cycle w, from the active half
   * - 0 to 9
     - FBE bank reads, word w in cycle w; the last bank reads (K - 160) / 4
       words for K above 160
   * - 1 to 8, 1 to 10
     - line operands of word w registered in cycle w + 1 (samples for the
       FFE, decision codes for the FBE)
   * - 2
     - b(1) registered from FBE bank 0
   * - 2 to 9
     - FFE products of each bank added in pairs and the pair sums
       registered
   * - 2 to 11
     - FBE products of each bank summed and registered
   * - 3
     - multiples of b(1) registered
   * - 3 to 10
     - pair sums of each FFE bank added and the group sum registered
   * - 3 to 12
     - FBE partial sum accumulated, complete in cycle 13
   * - 4 to 11
     - FFE sum accumulated, complete in cycle 12 and held through cycle 16
   * - 11
     - training code and attributes of symbol n registered in the slicer
   * - 14
     - floor(FFE(n) / 256) + floor(FBP(n) / 256) registered
   * - 15
     - final stage: S(n) and d(n) registered, one cycle from d(n-1)
   * - 16
     - e(n) registered; y(n) formed; output entry written; PN63 sum updated
   * - 17
     - lock monitor takes e(n) and adds e(n)^2 over the next 11 slot cycles
   * - 24
     - decision line shifts d(n) in (cycle 0 of slot n + 2)
   * - 25
     - gradient lanes take e(n)
   * - 24 to 35
     - the 12 gradient updates that use e(n) issued (slot n + 2)
   * - 8 to 11, and idle
     - free cycles of the FFE banks (tracker reads and writes)
   * - 10, 11, and idle
     - free cycles of the FBE banks

The slicer reads FFE(n) in cycle 14. The accumulator keeps it until it
takes the first group sums of symbol n + 1 in cycle 16, so the read has
two cycles in hand.

During slot n the sample line holds x(n) to x(n-65) from cycle 1 on, and the
decision line holds d(n-2) to d(n-2-K). d(n-1) stays in the final-stage
register from cycle 4 to cycle 15 of slot n, which covers the final stage of
symbol n in cycle 15, and enters the line in cycle 0 of slot n + 1 as the
newest entry for the FBE of symbol n + 1.

5.3 Final stage
---------------

The final stage is the only path that closes in one cycle, from the d(n-1)
register to the d(n) register. The two filter sums are added a cycle earlier
into A(n) = floor(FFE(n) / 256) + floor(FBP(n) / 256), so the final stage
is a selection, one 26-bit addition and the slicer.

The FBE registers h(i) = floor(b(1) (2i + 1) / 8) for i = 0 to 3 and a flag
z that is set when the low three bits of b(1) are zero, which holds for every
odd multiple exactly when it holds for b(1). With d = d(n-1), the final stage
picks i = d(1:0) for d2 = 1 and i = ~d(1:0) for d2 = 0, and forms

.. code-block:: text

   S(n) = A(n) + h(i)            for d2 = 1 (a(d) = 2i + 1)
   S(n) = A(n) + ~h(i) + z       for d2 = 0 (a(d) = -(2i + 1))

because floor(-x / 8) = ~floor(x / 8) + 1 when the low three bits of x are
zero and ~floor(x / 8) otherwise. The slicer decision follows from S(n)
(section 2.3), and the training code registered in cycle 11 replaces it where
it is known. The multiples are registered in cycle 3 of slot n and hold until
cycle 3 of slot n + 1, the cycle of the final stage of symbol n.

5.4 Gradient updates
--------------------

Each lane keeps the tap of its next update in a register that steps by one
per slot cycle and restarts at the first update that uses the error of a
segment's first symbol; a flag marks the first rotation. The lanes take the
error of slot n, e(n-2), in cycle 1, after the last product of slot n - 1 has
been formed. An update issued in slot cycle t goes through the steps below.

.. list-table:: Steps of one update
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - operand picked from the line and registered with the address, the
       first-rotation flag and the macro of the error's segment
   * - t + 1
     - port A read of the total, left out in the first rotation
   * - t + 2
     - product of the error and the operand registered
   * - t + 3
     - sum registered (the product alone in the first rotation)
   * - t + 4
     - port B write

The FFE operand x(m-k) is line entry k + 2 and the FBE operand d(m-k) is
entry k, both one place nearer the head in cycle 0, before the lines shift.
The steps from t + 1 run on every cycle, so the last updates of a slot end in
the next slot or in idle cycles.

5.5 Kalman pass
---------------

A pass starts in cycle 0 of slot N + 2, where N is the first symbol of the
new segment, and its first tap begins in the next cycle. By then the lanes
have issued every update of the old segment, and the last of their writes
(at the latest in cycle 3 of slot N + 2, tap 63 of the FFE lane) comes
before the tracker's first access to that macro, the read of tap 0 through
port A in cycle 5 and its clearing write through port B in cycle 6. Each
tap takes 36 cycles, tau = 0 to 35, and the next tap follows at once, so
256 taps take 9,216 cycles. The steps of a tap are listed below.

.. list-table:: Steps of one tap
   :header-rows: 1

   * - tau
     - Step
   * - 0
     - kstate and kcov read; in tap 0, R of both filters registered from
       the MSE and the settings taken at the start of the pass
   * - 2
     - P01m from the shared adder, halved by wiring; P00m from its own adder
   * - 3
     - Sd = P00m + R, saturated at 17 bits; dividers loaded with P00m,
       abs(P01m) and Sd
   * - 4
     - gradient total read through port A; abs(P01m) >= Sd tested
   * - 5
     - gradient word cleared through port B; c1
   * - 6
     - P11m, from P11 quartered by wiring
   * - 4 to 18
     - 15 quotient bits of K0 and K1, side by side
   * - 19
     - K0 registered, held to the gain limit L of its filter; g'
       registered, where g' is g >>> ref limited to 18 bits, which leaves
       z unchanged
   * - 20
     - K1 registered, held to (L - K0) / 2 from the registered K0;
       z = sat16(c_app - g') from the registered g'; debug capture of g
       and c_app
   * - 21
     - nu = z - c1; shadow read of c_app for the next tap requested
   * - 20 to 29
     - five products, each in two multiplier passes (low nine bits, then
       high eight bits of the second operand)
   * - 23, 25, 27, 29, 31
     - P00, P01, P11, c2 and r2; c2 (tau 29) and r2 (tau 31) add bit 14
       of their product as a carry into the shared adder, and the first
       operand of tau 31 is r1, r / 2 rounded toward zero
   * - 32
     - c_out from c2 and r2 + r2 / 2, which an adder of its own forms, or
       zero for a disabled tap; shadow write requested
   * - 33
     - kstate and kcov written

coef_ctrl grants each shadow read and write in a free cycle of the tap's
bank, a waiting write before a read. A free cycle comes at least twice per
slot and in every idle cycle, so a request waits at most 10 cycles, or 22
behind a waiting write. Both fit inside the 35 cycles from the request of a
c_app in tau 21 to its use in tau 20 of the next tap.

The figure kalman_pass_cycles (register PASS_CYCLES) counts the cycles from
cycle 0 of slot N to the cycle of the last shadow write, both included, and
must not exceed 9,984. At K = 164 the workload run reads 8,236 at
150 MHz and 8,233 at 133 MHz. The last shadow write waits for a free cycle
of its bank, and the idle cycles that give one fall differently at the
two periods.

Each stage added to the lanes' update steps moves their last write one
cycle later. Two stages fit. A third would put the lane's write of tap 63
and the tracker's clearing write of tap 0 on port B in the same cycle, so
it must come with a pass start moved as many cycles later, out of the
1,748 cycles that the pass leaves spare below 9,984 at 150 MHz (design
review, finding S3 of release 1.4).

6 Implementation notes
======================

6.1 Clock gating
----------------

Registers that load only on a slot event or a pass step are clocked through
cell_clock_gate, whose test enable is scan_en. These are the lines (cycle 0),
the pipeline registers of the filters, the slicer and the lock monitor (slot
cycles), b(1) and its multiples, the accumulators, the slicer's symbol hold,
the final-stage and error registers, one group for each step of the Kalman
tap, and the registers of coef_ctrl that load on a pop, a boundary, a pass
end or a captured c_app, 37 gates in all.

Release 1.3 added 72 gates in front of registers whose enable is seldom set,
which brought the core to 109 gates, and release 1.4 keeps them. The
groups are listed in the table below. A register behind one of these gates has no hold multiplexer, and
its enable comes from a register or a short decode. Each enable is set in
every cycle in which its registers take a value that is used later, so the
gating changes nothing that is seen at the pins or read through SPI.

.. list-table:: Clock gates of release 1.3
   :header-rows: 1
   :widths: 40 20 8 32

   * - Registers
     - Unit
     - Gates
     - Enable
   * - CTRL, STEP, Q0, Q1, RMEAS, LOCK_THR, LOCK_HYST and DBG_TAP
     - spi_regs
     - 1
     - a register write
   * - TAP_EN0 to TAP_EN15, one gate a word
     - spi_regs
     - 16
     - a write to the word
   * - DROPPED, SEG_ERRORS
     - spi_regs
     - 2
     - a counted event below saturation, or a clearing write
   * - frame shifter, read shifter
     - spi_regs
     - 2
     - an SPI clock edge within the frame, and for the read shifter the
       end of the header
   * - output FIFO entries (core_clk)
     - out_fifo
     - 16
     - a write into the entry
   * - input FIFO entries (sym_clk)
     - in_fifo
     - 16
     - a write into the entry
   * - BIST status chain
     - mbist
     - 1
     - bist_clear or bist_shift
   * - BIST comparator, result register and port B read register of each
       wrapper
     - mem_1p_wrap, mem_2p_wrap
     - 13
     - bist_en or bist_clear
   * - read registers of u_kstate and u_kcov (GATED_READ)
     - mem_1p_wrap
     - 2
     - a read, or a BIST read, in the cycle before
   * - DBG_GRAD, DBG_CAPP and DBG_COEF
     - kalman
     - 2
     - the tap that DBG_TAP names, at tau 20 and at its state write
   * - coefficient write word and mask
     - coef_ctrl
     - 1
     - a pending shadow write or the initialization

While the scan enable is high, every gate passes the clock through its test
enable, so every gated register loads at each edge and the chains shift
through them. In capture a gate follows its functional enable.

IRQ_EN is kept on the free clock, outside the configuration gate. A gated
register loads at every edge while the scan enable is high, so in RTL
simulation, which has no chains, IRQ_EN would lose the enable that the
testbench writes before scan mode, and the scan run could not show that
irq is held low (section 7.1).

The sample line resets to zero and the decision line and the final-stage
register to code 0, the values that section 2.3 gives for symbols before
n = 0. Other datapath registers have no reset.

6.2 Memory wrappers
-------------------

Each wrapper holds the macro, the read-data register, the BIST comparator and
a 10-bit result register (fail, port, address) that is also a stage of the
BIST status chain. The functional and BIST ports of the wrappers are given in
section 8.

The macro is instance u_macro inside the generate block g_macro that selects
it from WORDS and BITS. Its full name is therefore, for example,
u_core.u_ffbank0.g_macro.u_macro, and mem_2p_wrap uses the same block name.
bist_en drives A_BIST_EN and, in a two-port wrapper, B_BIST_EN as well.
bist_port selects the port whose BIST pins carry the command, and a
single-port wrapper ignores commands with bist_port = 1.

6.3 BIST
--------

mbist runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) on all 13 macros at once through their port A, then on the four
two-port macros through port B. Each data background is a solid word of the
bit. Addresses run over 0 to 255, and a 64-word macro ignores commands to
addresses 64 and above. mbist switches A_BIST_EN and B_BIST_EN with both
ports idle in the cycle before and after the change. A start raises active
(func_block of the units that own macro ports), which stops new functional
requests and drops the gradient updates in flight. Requests registered
before that reach the macros in the following HOLD cycle, the CLEAR cycle
after it is idle, and bist_en rises at its end. The first failing
compare of each macro sets its fail bit and holds its port and address. When
the march ends, mbist shifts the 13 result registers into its status
register and sets done. The status format is in the interface description.
The macros' contents are lost, so the core must be reset before functional
use after BIST.

bist_en rises once, after the cycle that clears the result registers, and
stays high until reset, so that functional requests cannot reach the macros
after the march. A core reset lowers it at once, so a reset during a march
can break the idle rule of the macros. The core initializes every macro
after reset (table of section 3.2), so no word of that cycle is read before
it is written again. The change of bist_port between the two marches also has an
idle cycle on each side.

A rising edge of the request after done starts a new run without a core
reset. At its start done falls and the result registers are cleared. A
rising edge while a march runs is ignored, and done rises at the end of the
first run. trst_n during a march drops the request, but the march runs to
its end. The status is held in the core, with done set and the result of
the march, until rst_n or the next run. Both registers of the request
synchronizer reset to 1, so that a request that is still high when the core
leaves reset does not start a run over the reset.

The bist mode is timed with core_clk at 6.667 ns, and the march runs at
the core clock of either grade. Its static drop was estimated from
activity at 7.519 ns (test access description, section 4.1).

6.4 Input FIFO
--------------

The sym_clk side registers smp_data and the three flags on each rising edge,
and writes the registered word into the FIFO when the FIFO is open and not
full. It opens on the first smp_seg_sync seen after INIT_DONE has been
synchronized into sym_clk, and stays open until reset. A word offered while
closed or full is dropped, counted in DROPPED, and if full also sets
STATUS.OVERFLOW.

The capture registers have no reset, so the word driven after the first
sym_clk edge that follows the release of rst_n is already offered and
counted. After a reset, DROPPED therefore equals the number of words driven
from that edge up to the first accepted segment sync.

DROPPED and the number of output entries are exact while core_clk runs at
a grade's frequency (133 or 150 MHz). The core reads one word per 12-cycle
slot, and the input FIFO builds a backlog only when 12 core cycles last
longer than a symbol, that is with core_clk below 129.1 MHz. When the clock
returns to a grade's frequency, the core drains the backlog at one word per
12 cycles (80 ns at 150 MHz), while the output FIFO is read once per sym_clk
period (92.92 ns). The backlog therefore moves into the output FIFO and can
overflow it. A write into a full output FIFO is dropped with no count and
no event, so the lost entries are missing from the outputs and are not
counted in DROPPED.

6.5 Spare cells
---------------

Spare cells for later metal changes are placed in groups on a grid of
8 x 8 tiles over the core, counted from its lower-left corner. Group
spare_C_R lies inside the tile of column C (0 to 7 from the west) and row R
(0 to 7 from the south), and a tile without room holds no group. Its cells
are named spare_C_R_KIND_K, with K counted from 0 for each kind, and use the
cells below.

.. list-table:: Spare-cell kinds
   :header-rows: 1

   * - Kind
     - Cell
   * - nand2, nor2, inv, a21oi
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1, sg13g2_a21oi_1
   * - mux2, xor2, buf
     - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_buf_4
   * - dff, cgate
     - sg13g2_dfrbp_1, sg13g2_slgcp_1
   * - tielo
     - sg13g2_tielo

Every input of a spare, clock inputs included, is on net spare_C_R_tie_K,
which the tie cell spare_C_R_tielo_K of the same group drives with at most
8 loads. Outputs are left open. An unused spare serves no function, so
its flip-flop belongs to no clock domain and stands on no scan chain. A
spare flip-flop that a metal change uses takes a clock branch of its
logic's domain and still stands on no chain, so the change must keep it
at a known value in scan mode, for example with its reset gated by scan
mode. Releases 1.3 and 1.4 use no spare.

A metal change that uses spares gives its connections as a list of
instance, pin and net. Every listed pin is on the net given there, and a net
that a used spare drives reaches only the pins listed for it. The other inputs
of a used spare stay on their tie net and its other outputs stay open. A tie
cell may be left without a load.

A metal change alters the metal masks (Metal1 to Metal5, TopMetal1 and
TopMetal2) and the via masks (Via1 to Via4, TopVia1 and TopVia2) alone,
their fill included. Every other layer of the released GDS stays as it is,
which covers the front-end masks (Activ, GatPoly, Cont, the implants and
the wells) as well as the marker layers. A change may also keep some metal
and via masks as released, and it then names them. Text labels carry no
mask and are not compared.

7 Test
======

7.1 Scan
--------

Every core_clk and sym_clk flip-flop is a scan flip-flop. The TAP's
flip-flops are not on the chains, because they hold the scan mode. The
chains as built and the test sequences are given in the test access
description.

The three flip-flops of the SEGMENT interrupt (the register of the judging
strobe, IRQ_STATUS bit 4 and IRQ_EN bit 4, section 2.8) are ordinary
core_clk flip-flops on the core reset and stand on the chains like bits 0
to 3. The register behind the irq pin (irq_pending) is on a chain as
well, so the pin is held low in scan mode (irq = irq_pending AND NOT
scan_mode) and stays low through every shift and capture.

.. list-table:: Scan access
   :header-rows: 1

   * - Item
     - Implementation
   * - Scan mode
     - test_mode pad AND the TAP's scan-mode register, with no core
       flip-flop between. The register loads (instruction = SCAN_MODE) on
       the falling edge of tck in Update-IR and clears in Test-Logic-Reset
       and with trst_n, so that no change between other instructions
       (BIST_RUN to BIST_STATUS during a march) can pulse it
   * - Scan enable
     - smp_valid pad, while in scan mode
   * - Scan in
     - smp_data[i] pad for chain i (i = 0 to 7)
   * - Scan out
     - out_soft[i] pad for chain i, through a mux in test_ctrl
   * - Chains
     - 8, stitched in placement order after global placement, with the
       longest at most 1% longer than the shortest
   * - Lockup latch
     - sg13g2_dllrq_1 with RESET_B tied high, at every change between
       sym_clk and core_clk along a chain, open while the launching clock
       is low, so that a chain of L flip-flops shifts in L clocks
   * - Synchronizers
     - both stages adjacent on a chain, first stage first, and no chain
       ending on a first stage
   * - Stitching wire
     - under 3% of the signal wirelength, judged on the routed layout
   * - Resets
     - synchronizers bypassed: rst_n drives the resets directly
   * - Clock gates
     - test enable = scan enable, so every gated register shifts
   * - Interrupt
     - irq held low while scan mode is on
   * - Capture
     - one clock pad pulses at a time, so no capture path crosses between
       the domains

A shift leaves every flip-flop of the chains undefined for functional use,
so the core must be reset with rst_n after scan mode is left and before
the stream starts.

7.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. Its instructions are in the interface description. The state and the
shift registers change on the rising edge of tck. The instruction becomes
current on the falling edge of tck in Update-IR, and IDCODE on the falling
edge in Test-Logic-Reset. No data register has an update stage (IDCODE, BYPASS
and BIST_STATUS are captured and shifted only), so nothing changes in
Update-DR.

tdo uses a three-state pad. Its data and enable change on the falling edge of
tck. The pad drives from the falling edge in Shift-IR or Shift-DR and is
released from the falling edge in the state after, so it is high impedance in
Test-Logic-Reset, Run-Test/Idle, the pause states and every other state that
shifts nothing.

Private instructions take effect only while test_mode is high, so a TAP that
was never reset cannot start scan or BIST in the vehicle. The integration
notes require trst_n low at power-up.

8 Internal interfaces
=====================

8.1 Macro wrappers
------------------

A functional request is presented in cycle t from registers; read data is in
rdata in cycle t + 2 and holds until the next read.

.. list-table:: mem_1p_wrap (parameters WORDS, BITS, GATED_READ)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - core clock, core reset
   * - scan_en
     - in
     - 1
     - test enable of the wrapper's clock gates
   * - req, we
     - in
     - 1
     - access; write when we is 1, else read
   * - addr
     - in
     - log2(WORDS)
     - word address
   * - wdata, wmask
     - in
     - BITS
     - write data and bit mask (1 writes the bit)
   * - rdata
     - out
     - BITS
     - registered read data
   * - bist_en
     - in
     - 1
     - macro under BIST (drives A_BIST_EN)
   * - bist_req, bist_we, bist_port
     - in
     - 1
     - BIST access, write, port (0 A, 1 B; 1P wrappers take only 0)
   * - bist_addr
     - in
     - 8
     - BIST address
   * - bist_bg
     - in
     - 1
     - data background bit, written to or expected in every bit
   * - bist_cmp
     - in
     - 1
     - compare the read data of this access
   * - bist_clear
     - in
     - 1
     - clear the result register
   * - bist_shift, bist_si
     - in
     - 1
     - shift the result register one bit towards bist_so
   * - bist_so
     - out
     - 1
     - last bit of the result register

mem_2p_wrap has the same clock, reset, scan_en and BIST ports and, in place
of the functional ones, a_req, a_addr and a_rdata (port A, read) and b_req,
b_addr and b_wdata (port B, full-word write).

With GATED_READ set, as in u_kstate and u_kcov, the read register loads
only at the end of the cycle after a read, and holds the last word read,
which is all that its readers use.

8.2 Register file outputs
-------------------------

spi_regs gives the core its settings as static levels (cfg_*), takes status
levels (st_*) and one-cycle events (ev_*), and drives irq. The names follow
the register map of the interface description.

.. list-table:: spi_regs core-side ports
   :header-rows: 1

   * - Port
     - Width
     - Register field
   * - cfg_adapt, cfg_train
     - 1
     - CTRL.ADAPT, CTRL.TRAIN
   * - cfg_step_ff, cfg_step_fb
     - 5
     - STEP.FF, STEP.FB
   * - cfg_q0, cfg_q1, cfg_rmeas
     - 16
     - Q0, Q1, RMEAS
   * - cfg_lock_thr, cfg_lock_hyst
     - 16
     - LOCK_THR, LOCK_HYST
   * - cfg_tap_en
     - 256
     - TAP_EN0 to TAP_EN15, bit t for tap index t
   * - cfg_dbg_tap
     - 8
     - DBG_TAP
   * - st_lock, st_init_done, st_pn63_pol, st_pass_busy
     - 1
     - STATUS bits
   * - st_mse, st_seg_count, st_busy_cycles, st_pass_cycles, st_pass_count
     - 16
     - MSE, SEG_COUNT, BUSY_CYCLES, PASS_CYCLES, PASS_COUNT
   * - st_dbg_grad
     - 32
     - DBG_GRAD_HI, DBG_GRAD_LO
   * - st_dbg_capp, st_dbg_coef
     - 16
     - DBG_CAPP, DBG_COEF
   * - ev_seg_error, ev_pass_late, ev_lock_change, ev_drop, ev_overflow
     - 1
     - one-cycle events

8.3 Unit ports
--------------

dfe_core has the chip's signal ports under the same names, taken at the
core side of the pads. mirabelle_dfe connects each pad's p2c or c2p to them.

.. list-table:: Ports of the infrastructure units
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - in_fifo
     - sym_clk, sym_rst_n, core_clk, core_rst_n, scan_en, smp_data[9:0],
       smp_valid, smp_seg_sync, smp_fld_sync, init_done (core_clk level),
       rd_en
     - rd_empty, rd_data[12:0] = {fld, seg, valid, data[9:0]}, ev_drop,
       ev_overflow (one core_clk cycle each)
   * - out_fifo
     - core_clk, core_rst_n, sym_clk, sym_rst_n, scan_en, wr_en,
       wr_data[15:0] = {fld, seg, valid, dec[2:0], soft[9:0]}
     - wr_full, out_soft[9:0], out_dec[2:0], out_valid, out_seg_sync,
       out_fld_sync (sym_clk registers)
   * - spi_regs
     - clk, rst_n, scan_mode, scan_en, init_done, spi_sclk, spi_cs_n,
       spi_mosi (from the pads), st_* and ev_* of 8.2, ev_pass_done,
       ev_segment (the lock monitor's judging strobe)
     - spi_miso, irq, cfg_* of 8.2
   * - mbist
     - clk, rst_n, scan_en, start_req (tck-domain level, synchronized
       inside), bist_so_in (from u_ffbank0)
     - active (BIST owns the macros), done, status[131:0] (held), bist_en,
       bist_req, bist_we, bist_port, bist_addr[7:0], bist_bg, bist_cmp,
       bist_clear, bist_shift, bist_si_out (to u_kcov)
   * - jtag_tap
     - tck, trst_n, tms, tdi, test_mode (pad), bist_done (core_clk level,
       synchronized inside), bist_status[131:0] (held data)
     - tdo, tdo_en (pad enable), ir_scan_mode (scan-mode register),
       bist_req (level, high from the falling edge in Update-IR of BIST_RUN with test_mode high until the next
       Capture-IR, Test-Logic-Reset or a tck edge with test_mode low, so
       that each Update-IR of BIST_RUN gives a new rising edge)
   * - test_ctrl
     - core_clk, sym_clk, rst_n, test_mode, ir_scan_mode, smp_valid (pads),
       func_soft_lo[7:0] (from out_fifo)
     - scan_mode, scan_en, core_rst_n, sym_rst_n, out_soft_lo[7:0] (to the
       pads; scan outputs in scan mode)
   * - cell_sync2
     - clk, rst_n, d
     - q (parameter RESET_VALUE)
   * - cell_clock_gate
     - clk, en, test_en
     - gclk
   * - cell_lockup
     - d, gate_n
     - q

The BIST status chain runs from mbist.bist_si_out through u_kcov, u_kstate,
u_gfb_pong, u_gfb_ping, u_gff_pong, u_gff_ping, u_fbbank4 to u_fbbank0,
u_ffbank1 and u_ffbank0 back to mbist.bist_so_in. Each result register is
{addr[7:0], port, fail} and shifts towards bist_so (bit 0 first), so the
collected bits fall in the order of the BIST_STATUS fields.

In test_ctrl the scan outputs come from kit buffers u_scan_out0 to
u_scan_out7, tied low in the RTL, whose inputs the stitching step joins to
the chain ends; the scan enable leaves through the kit buffer u_scan_en_buf,
which heads the scan-enable tree.

9 Verification
==============

9.1 Reference model
-------------------

model/dfe_model.py is a bit-exact model of section 2: equalizer, slicer,
training symbols and polarity, both gradient lanes, the Kalman tracker and the
lock monitor, driven symbol by symbol from the first entry that the FIFO
accepts. It does not model cycles. model/stream_gen.py makes fast-fading
multipath streams from fixed seeds. model/make_cases.py runs both and writes
the vectors of each case into tests/cases/NAME/. Run on a stream.hex with the
option --trace, the model lists for every symbol its sums, slicer values and
lane updates, and for every pass and tap the intermediates of section 2.7.

9.2 Vector files
----------------

All files are text for $readmemh, one value a line, without address marks.
Each value has as many hex digits as its width needs (four for 13 and 16 bits,
eight for 32 bits), and negative values are written in two's complement.

.. list-table:: Files of a case
   :header-rows: 1

   * - File
     - Line
     - Content
   * - stream.hex
     - one per sym_clk edge
     - 13 bits {fld_sync, seg_sync, valid, data[9:0]} to drive on the pads,
       starting at the first edge after rst_n is released; it begins with a
       pre-roll of symbols without smp_seg_sync, long enough for INIT_DONE and
       the SPI set-up, all of which are dropped
   * - expect.hex
     - one per accepted symbol
     - 16 bits {fld_sync, seg_sync, valid, dec[2:0], soft[9:0]}, the output
       entries in order
   * - config.hex
     - two per register write
     - address, then data: the SPI writes to make after INIT_DONE and
       before the first smp_seg_sync; ends with address 0xFF
   * - pass_g.hex
     - one per pass and tap index
     - 32-bit g of pass p, tap t at line 256 p + t; lines of taps past
       63 + K hold zero
   * - pass_capp.hex, pass_cout.hex
     - the same
     - 16-bit c_app and the written coefficient (zero when disabled)
   * - segments.hex
     - one per good boundary
     - 32 bits {15 zero bits, lock after the boundary, MSE}
   * - counts.hex
     - fixed lines
     - 0 pre-roll length (dropped samples), 1 accepted symbols, 2 good
       boundaries, 3 bad boundaries, 4 passes, 5 FB_TAPS, 6 index of the
       first accepted symbol of the field-sync segment (0xFFFFFFFF if none),
       7 PN63 polarity flag at the end

The pre-roll is 400 symbols (37 us) in every case, and config.hex holds at
most eight writes, which an SPI clock of 10 MHz completes well within it.
After the last line of stream.hex the testbench keeps sym_clk running with
every input low, because the last symbols leave the pipeline only when later
slots run. The entries accepted after the end of the stream are not compared.

9.3 Cases
---------

Every stream ends a few symbols into the segment after its last one, so that
the boundary after the last segment is seen and its pass runs. The fading
channel of the workload, syncfault, invalid and tracker cases has a main
path, a post-echo five symbols late with gain
0.06 + 0.02 cos(2 pi 150 Hz t + 0.3), a pre-echo three symbols early with
gain 0.025 + 0.01 cos(2 pi 80 Hz t + 1.0), a static post-echo 162 symbols
late with gain 0.03, and white noise of 3 sample units rms. The long echo
falls on b(162), so the taps of the last FBE bank adapt away from zero and
a fault in that bank changes the compared outputs. At reset coefficients
the decision error rate is about 0.1%.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Stream
     - Covers
   * - workload
     - four segments of a fast-fading four-path channel, the second a
       field-sync segment, every symbol valid
     - throughput, outputs, power window, exit criterion 2
   * - step
     - eight segments; the gain of a post-echo five symbols late steps from
       0.02 to 0.08 at the start of segment 2
     - innovation against the applied coefficient (R2)
   * - syncfault
     - five segments with an early flag (symbol 400 of segment 1), a missing
       flag and a late one
     - segment counter (L1), early-sync totals
   * - invalid
     - three segments with smp_valid low for ten symbols mid-segment and
       tap enables partly cleared
     - invalid symbols, tap enables
   * - tracker
     - four segments of the workload channel with a large drift variance
       (Q1 0x0400) and a small RMEAS (0x0020)
     - gain divider, K0 at the gain limits (8,191 FFE, 1,023 FBE), K1 of
       the FFE 1,249 under its limit of 1,670, and zero with K0 at the
       limit and a quotient of 2,216 and 2,918
   * - drift
     - four segments of the main path alone with white noise of 0.5
       sample units rms, at the reset STEP with Q1 0x0400 and RMEAS
       0x0400
     - gain divider at a small Sd (2,773 to 3,490), K1 of the FFE 6,050
       under its limit of 6,150 and held to its limit of 5,354 and 5,079,
       and K0 of the FBE at its limit of 1/16 (2,047)

The testbench runs with core_clk at 6.667 ns, apart from its gradients
run, which streams the whole workload case at 7.519 ns. That run covers
the 133 MHz grade, where the input FIFO has the least room, and the
workload run, which gives the power window, stays at 150 MHz.

The settings of each case are written through config.hex. Registers that are
not listed keep their reset values.

.. list-table:: Case settings
   :header-rows: 1

   * - Case
     - Register writes
   * - workload
     - LOCK_THR 0x1F00, DBG_TAP 68
   * - step
     - STEP 0x1F0C, Q0 0x4000, RMEAS 0x1000, DBG_TAP 21
   * - syncfault
     - DBG_TAP 68
   * - invalid
     - TAP_EN0 0xFFF0, TAP_EN4 0xFFEF, TAP_EN6 0xFF00, DBG_TAP 68
   * - tracker
     - STEP 0x0A0E, Q1 0x0400, RMEAS 0x0020, DBG_TAP 68
   * - drift
     - Q1 0x0400, RMEAS 0x0400, DBG_TAP 68

The fading cases run the tracker at its reset settings. LOCK_THR of the
workload lies between the MSE of segments 0 and 1 and that of segments 2 and
3, so lock is set at the last boundary. The drift rate cannot give K1 above
one half, because P01m is at most half of P01 + P11 while Sd holds
P00 + 2 P01 + P11. The step case needs a
gain near 0.8, which stays stable only with few adapted taps. It freezes the
FBE with a STEP_FB of 31, whose gain limit is zero, and the echo is followed
by f(21) alone.

In the syncfault case smp_seg_sync is high at n = 0, 832, 1232 (early, while
pass 0 runs), 1664, 2496 and 4164 (late), and low at 3328 and 4160. The
counter sees good boundaries at 832 and 2496 and bad ones at 1232, 1664, 3328,
4160 and 4164. In the invalid case smp_valid is low for n = 1132 to 1141,
with random data on the pads, and the writes disable f(0) to f(3), b(5) and
b(33) to b(40).

The step case checks finding R2 on the model. A(s) is the coefficient f(21)
applied in segment s, which is the reset value for s = 0 and 1 and c_out of
pass s - 2 after that. A(8) and A(9) come from the passes of the last two
boundaries. The step is A(9) - A(3). The tap must lie within 10% of the step
from A(9) for s = 7 to 9, and must not pass A(9) by more than 20% of the step
for s = 4 to 9. make_cases.py stops with an error when the model misses either
figure, or when the tracker or drift case misses its gains (K0 at the
gain limit, K1 under its limit in one pass and held to it in another).
make check-vectors runs it into the build folder and fails when it stops
or when any file differs from tests/cases.

9.4 RTL freeze
--------------

The RTL is frozen at commit 4703f9b. Its last change placed the 64 bond
pads in the chip top, because the equivalence and RTL checks of the first
full sign-off run found them only in the final netlist. From the freeze on,
coverage of lines and branches is part of CI, and an RTL change needs a
reason from a report, a review finding or a failing test, which is given
here with the change.

The freeze was reopened once, at commit 2dec44d, for three findings of the
review of the first full pass (design review, findings P1 and P2): FB_TAPS
went from 128 to 164 so that the fifth feedback bank holds taps, tdo moved to
a three-state pad that is released outside the shift states, and the
instruction register loads on the falling edge in Update-IR.

Release 1.2 left the frozen RTL as it was and made its change of function
on a patched copy for its metal change. Release 1.3 reopened the freeze for
the changes in the table below, each with its reason.

.. list-table:: RTL changes of release 1.3
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - Release 1.2's function in the RTL: IRQ_STATUS and IRQ_EN of five
       bits with SEGMENT (section 2.8), ID 0xDFE2 and IDCODE 0x3DFE0001
     - A full mask set needs no spare cells for it, and the RTL becomes
       the reference for the layout again.
   * - The three SEGMENT flip-flops on the core reset and the chains, and
       irq held low in scan mode (section 7.1)
     - Release 1.2's reset gated by scan mode would hold a flip-flop on a
       chain at 0 through the shift and break the chain (design review,
       finding G4).
   * - 72 clock gates in front of low-enable registers (section 6.1)
     - The power goal of release 1.3 (design review, finding G1). The
       saving of each group was estimated on the baseline layout before
       the change.
   * - IRQ_EN on the free clock, outside the configuration gate
     - With IRQ_EN gated, the testbench's scan run could not show that irq
       is held low (section 6.1).

Release 1.4 reopens the freeze for the changes in the table below, each
with its reason, and the FFE change with the report line that asked for
it. Releases 1.0 to 1.3 are rebuilt from their own commits (bac8608,
1e09464, a51c711 and 1feac55), so the RTL as it now stands is the
reference of release 1.4 alone.

.. list-table:: RTL changes of release 1.4
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The four FFE products of each bank word are added in pairs in the
       cycle in which the word arrives, and the two pair sums in the next,
       through 108 pair-sum flip-flops. The group sums are registered in
       cycles 3 to 10, the accumulation runs in cycles 4 to 11, and FFE(n)
       is complete in cycle 12 and held through cycle 16 (section 5.2).
     - Release 1.3's RTL laid out at 6.667 ns (layout run 41) failed setup
       at 6 endpoints, all FFE group sums, in func and bist at the slow
       corner: "setup/func/slow_1p08V_125C: -0.056027 ns,
       u_core.u_ffe.g_bank[1].g_lane[2].sample[1] to
       u_core.u_ffe.group_sum[1][20]; 6 of 13387 endpoints miss".
   * - The Kalman tracker registers g' in tau 19 (18 flip-flops behind
       the gate of tau 19), so the shared adder of tau 20 starts from a
       register and not from the gradient macro's read register through
       the shifter and the limiter (section 5.5). The pass keeps its
       length.
     - The ECO of layout run 43 left its last misses on that path:
       u_kalman.wr_data[15] from u_gfb_ping.a_rdata[31] (-0.030 ns in the
       layout's own timing, 44 cells) and u_kalman.div_zero from
       u_kalman.tap[6], both through the limited total into the adder.
   * - IDCODE 0x4DFE0001, version 4
     - A new mask set needs its own scan patterns, which the tester picks
       by IDCODE.

Release 1.5 reopens the freeze for the changes in the table below. Release
1.4 is rebuilt from its own commit (0189b9e), so the RTL as it now stands
is the reference of release 1.5 alone.

.. list-table:: RTL changes of release 1.5
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - G9 and G6 start from 000000010 and 111001, oldest bit first, with
       the taps of A/53 Part 2, and the VSB mode bits read
       0000 1010 0101 1111 0101 1010 (section 2.4)
     - Release 1.4's generators gave 360 of the 728 known symbols the wrong
       code, and its polarity tracker correlated with the wrong PN63.
   * - The tracker takes its measurement noise from the segment's MSE,
       its drift rate halves each segment, and P00 starts at 1024 and P01
       and P11 at zero (section 2.7). 16 flip-flops take the MSE with the
       settings at the start of the pass, and 34 behind a gate of their
       own hold the noise of each filter for the pass.
     - At its reset settings release 1.4's tracker lost every decision of
       a clean stream from segment 2 on, and at RMEAS 0x8000 the fading
       channel drifted off after 30 to 40 segments.
   * - BIST_STATUS is decoded on its own, whatever test_mode is
     - Release 1.4 shifted it as BYPASS with test_mode low, and no mode
       timed its data register.
   * - Scan mode comes from a TAP flip-flop loaded at Update-IR (section
       7.1)
     - The decode of four instruction bits could pulse at Update-IR, for
       example from BIST_RUN to BIST_STATUS during a march.
   * - IDCODE 0x5DFE0001, version 5
     - A new mask set needs its own scan patterns, which the tester picks
       by IDCODE.

Release 1.6 reopens the freeze for the changes in the table below.
Release 1.5 is rebuilt from its own commit (faae78f), so the RTL as it now
stands is the reference of release 1.6 alone.

.. list-table:: RTL changes of release 1.6
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The tracker shifts each total by the fixed ref (12 for the FFE, 5
       for the FBE), and STEP scales RMEAS and sets the gain limit, which
       is applied when K0 and K1 are registered in tau 19 (sections 2.7
       and 5.5). Release 1.5 shifted the total by STEP, took
       R = min(RMEAS + N, 131071) with N = MSE 4^(12 - STEP_FF) or
       6 MSE 4^(5 - STEP_FB), and had no gain limit.
     - The total shifted by STEP is the coefficient's error times
       2^(ref - STEP). At a STEP above ref, z was mostly c_app, which
       holds the drift's own prediction, and K1 fed that prediction back
       into the drift. At the tracker case's settings on the fading
       channel, more than 700 of 832 decisions a segment were wrong from
       segment 30 on.
   * - r1 is r / 2 rounded toward zero, and c2 and r2 add their products
       rounded to the nearest, by bit 14 of the product as a carry into
       the shared adder (section 5.5). Release 1.5 rounded all three down.
     - Rounding down kept a drift of -1 for ever and biased every gain
       product downward.
   * - IDCODE 0x6DFE0001, version 6
     - A new mask set needs its own scan patterns, which the tester picks
       by IDCODE.

Release 1.7 reopens the freeze for the changes in the table below.
Release 1.6 is rebuilt from its own commit (65c252f), so the RTL as it now
stands is the reference of release 1.7 alone.

.. list-table:: RTL changes of release 1.7
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The FBE's gain limit is at most 1/8 at any STEP_FB, in the limit
       applied when K0 and K1 are registered in tau 19 (section 2.7).
       Release 1.6 limited it to 2^(5 - STEP_FB) only, which is one at
       the reset STEP.
     - The update noise of the FBE's taps returns through the error into
       every total, and at gains above 0.38 the error power has no bound.
       At the reset STEP a Q1 of 0x0400 made 153 (K = 164) and 138
       (K = 192) of 496,000 decisions wrong on a static post-echo that the
       reset coefficients decide without error.
   * - IDCODE 0x7DFE0001, version 7
     - A new mask set needs its own scan patterns, which the tester picks
       by IDCODE.

Release 1.8 reopens the freeze for the changes in the table below.
Release 1.7 is rebuilt from its own commit (86be527), so the RTL as it now
stands is the reference of release 1.8 alone.

.. list-table:: RTL changes of release 1.8
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - K1 is held to (L - K0) / 2 and registered in tau 20, one step
       after K0, from the registered K0 (sections 2.7 and 5.5). Release
       1.7 held K1 to L, registered with K0 in tau 19.
     - A drift rate updated by K1 nu moves the coefficient by 2 K1 nu in
       all, so a tap at both limits followed 3 L of each innovation. At
       the reset STEP a Q1 of 0x2000 and above left thousands of
       decisions wrong on channels that the reset coefficients decide
       without error, and from 0x4000 on the channel was lost.
   * - The FBE's gain limit is at most 1/16 at any STEP_FB. Release 1.7
       held it to 1/8.
     - A large Q1 fills P11, which enters P00m, and puts K0 at its limit
       from the second pass, as a large Q0 does. At 1/8 the FBE's update
       noise then left up to two wrong decisions in segment 5 of the
       static post-echo, where the reset coefficients make none.
   * - IDCODE 0x8DFE0001, version 8
     - A new mask set needs its own scan patterns, which the tester picks
       by IDCODE.

9.5 Tracking streams
--------------------

The cases above run four to eight segments, too short to show whether the
tracker holds the decisions over a field. The longer streams below run 68
to 600 segments, and every decision from segment 4 on is compared with the
symbol sent. model/track_streams.py defines them, and
model/check_tracking.py runs the model on each at K = 164 and K = 192 from
the seeds given (make check-tracking). Each stream is also run once with
the reset coefficients held (CTRL.TRAIN alone), and its count of wrong
decisions is compared with that run's.

.. list-table:: Tracking streams
   :header-rows: 1

   * - Stream
     - Channel and settings
     - Segments and seeds
     - Pass when, from segment 4 on
   * - track_clean
     - no echo, noise 0.5 rms, a field-sync segment every fourth segment,
       reset settings
     - 68; 1, 2, 3
     - no wrong decision; lock set and held
   * - track_echo
     - post-echo 0.1 three symbols late, noise 1.0, otherwise as
       track_clean
     - 68; 1, 2, 3
     - no wrong decision; lock set and held
   * - track_field
     - as track_clean with one field-sync segment, the first
     - 68; 1, 2
     - no wrong decision; lock set and held
   * - track_pre
     - pre-echo 0.1 three symbols early, noise 1.0, otherwise as
       track_clean
     - 68; 1, 2
     - no wrong decision; lock set and held
   * - track_drift
     - as track_echo with Q1 0x0010, which wakes the drift state
     - 68; 1, 2
     - no wrong decision; lock set and held
   * - track_fading
     - the fading channel of section 9.3, field sync in segment 1, the
       workload's settings
     - 68; 11, 12, 13
     - the bound; lock set and held
   * - track_fading_slow
     - as track_fading with RMEAS 0x8000 and LOCK_THR 0x1C00
     - 68; 11
     - the bound; lock set and held
   * - track_tracker
     - as track_fading with the tracker case's settings (STEP 0x0A0E, Q1
       0x0400, RMEAS 0x0020)
     - 300; 11, 12
     - the bound
   * - drift_echo_STEP_Q1_RMEAS
     - static post-echo 0.1 three symbols late, noise 1.0, a field-sync
       segment every fourth segment, the settings of the name
     - 600; 1
     - the bound
   * - track_q1
     - as track_echo with Q1 0x4000
     - 68; 1
     - the bound
   * - drift_clean_STEP_Q1_RMEAS
     - as track_clean with the settings of the name
     - 600; 1
     - the bound
   * - drift_echo_STEP_Q1_RMEAS
     - static post-echo 0.1 three symbols late, noise 1.0, a field-sync
       segment every fourth segment, the settings of the name
     - 600; 1
     - the bound
   * - drift_fading_STEP_Q1_RMEAS
     - as track_fading with the settings of the name
     - 600; 1
     - the bound
   * - drift_CHANNEL_050C_Q1_Q0_FFFF
     - the channel of the name at the reset STEP with Q0 0xFFFF
     - 600; 1
     - the bound

The bound is at most 8 wrong decisions in a segment, and no more in all
than the reset coefficients make on the same stream. Lock is judged only
where the table asks for it. The names of the drift streams give STEP,
Q1 and RMEAS in hex (for example drift_echo_050C_0400_0100). The echo
and fading channels take fourteen settings: STEP 0x0A0E with Q1 0x0002,
0x0010 and 0x0400, each at RMEAS 0x0100 and 0x0020, and the reset STEP
with Q1 0x0002, 0x0004, 0x0010, 0x0040, 0x0100, 0x0400, 0x4000 and 0xFFFF
at RMEAS 0x0100. The clean channel takes the last two. Each channel also
runs the reset STEP with Q0 0xFFFF at Q1 0x4000 and 0xFFFF.

make check-tracking has 110 runs and took 206 s at 14 jobs in the
recorded run of release 1.8.
The present design passes every run.

make check-tracking-sweep runs 132 further streams of 600 segments at
both lengths, 264 runs, named sweep_CHANNEL_STEP_Q1 on the clean, echo and
fading channels above. They cross STEP 0x0000, 0x050C, 0x080C, 0x050E,
0x0510 and 0x0A0E with Q1 0x0002, 0x0400, 0x1000, 0x2000, 0x4000, 0x8000
and 0xFFFF, the other settings at reset, and each channel adds the reset
STEP with Q0 0xFFFF at Q1 0x4000 and 0xFFFF. Every run must meet the
bound, so that no setting of Q1 makes the equalizer worse than the reset
coefficients. The sweep runs in a lane of make signoff at 6 jobs (1,572 s
in the recorded run of release 1.8), not in continuous integration.

model/make_cases.py writes five of the streams for the RTL as
tests/cases/NAME/, each 68 segments long: track_clean, track_echo and
track_fading from seeds 1, 1 and 11, track_tracker from seed 12, and
track_q1, which shares the stream of track_echo. Each holds config.hex
and reference.hex (the count of wrong decisions that the reset
coefficients make from segment 4 on, at K = 164), and each but track_q1
stream.hex and sent.hex (the code sent for each accepted symbol). The
extra testbench (tests/tb_extra.sv) streams each of them through the RTL
at 6.667 ns, and track_tracker and track_q1 also at 7.519 ns. It judges
every run as the table does, with the count of reference.hex in place of
a run at the reset coefficients. make check-track-rtl streams track_q1
through the RTL at K = 164 and 192, each at 6.667 and 7.519 ns.
Release 1.5 fails both runs of track_tracker, and release 1.7 every run
of track_q1.
