Beluga-CFR specification
========================

Beluga-CFR is the code-domain-constrained crest factor reduction block of a
multicarrier WCDMA/LTE transmit front end. The chip has two transmit paths with
one block each. A block holds two identical stages in series (``u_stage0`` and
``u_stage1``), an AHB-Lite slave for configuration, and six single-port SRAMs.
It is implemented flat in IHP SG13G2 (level ``beluga_cfr``) at 138.24 MHz, and
the routed database is then taken to 144 MHz by a timing ECO.

Each stage clips the composite of ``CARRIERS`` WCDMA carriers against a
magnitude threshold and splits the clipping error per carrier. Each carrier's
error is mixed down, filtered and decimated to chip rate, descrambled, and
transformed onto the 16 spreading-factor-16 codes. A limiter scales each code's
error to its limit, the inverse transform takes it back to chips, and the
stage rescrambles, interpolates and mixes the result up again. The rebuilt
error is subtracted from the delayed input. Limiting at SF16 bounds every
longer code below it, so the peak code-domain error that the stage's own
transform measures holds for every code in use.

``CARRIERS`` is planned at 3 and may be 2 or 3. The figures below are given
for N = ``CARRIERS``.

Rates and the sample slot
-------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample clock
     - 138.24 MHz (7.2338 ns), 144 MHz (6.9444 ns) after the ECO
   * - Composite rate
     - 30.72 MSPS, 4.5 cycles a sample at 138.24 MHz
   * - Accepted input spacing
     - one sample every 4 cycles or more
   * - Chip rate
     - 3.84 Mcps, 8 samples a chip
   * - SF16 symbol
     - 16 chips, 128 samples
   * - Frame
     - 2,400 symbols, 38,400 chips, 307,200 samples
   * - Latency
     - 256 samples a stage, 512 in all

Each accepted ``in_valid`` starts a slot of four cycles (phases 0 to 3,
phase 0 being the cycle after the edge that samples ``in_valid``). Every unit
that runs at the sample rate does its work for one sample inside one slot.
A gap in the input only delays the next slot. Below, *slot t* is the slot of
input sample t of a stage.

Latency is counted in samples. A stage emits y(n) in slot n + 256, one cycle
after x(n + 256) is sampled. Stage 1 samples stage 0's output register, so the
block emits y(n) c = 3 cycles after x(n + 512) is sampled at the pins. Since
c < 4, y(n) always leaves before x(n + 513) can enter, and the latency is
exactly 512 samples at every legal input rate. The testbench counts
``latency_samples`` as the number of ``in_valid`` pulses after x(n) up to the
last one before y(n) leaves.

An ``in_valid`` sampled one, two or three cycles after an accepted one is an
overrun. The sample is dropped (it is neither stored nor counted) and the
sticky ``OVERRUN`` status bit is set.

Arithmetic
----------

All values are two's complement integers. ``a >> s`` is the arithmetic shift
(floor division by 2^s). ``rnd(a, s) = (a + 2^(s-1)) >> s``.
``sat(a, b)`` clamps a to [-2^(b-1), 2^(b-1) - 1]. The reference model in
``model/`` implements exactly these definitions, and the RTL must match it
bit for bit.

Magnitude limit core
~~~~~~~~~~~~~~~~~~~~

The clip and the code limiter both need g = v min(1, L/\|v\|) for a complex v
and a magnitude L. Both use the same CORDIC definition, with K = 16 iterations
and G = 2 guard bits. The constants are A_Q = 53961 (the CORDIC gain 1.64676
in units of 2^-15) and B_Q = 19898 (its inverse).

::

    X = vi << 2;  Y = vq << 2;  flip = X < 0
    if flip: X = -X; Y = -Y
    RX = (L * B_Q) >> 13;  RY = 0
    for i in 0 .. 15:
        if Y >= 0:
            X, Y   = X + (Y >> i),   Y - (X >> i)
            RX, RY = RX - (RY >> i), RY + (RX >> i)
        else:
            X, Y   = X - (Y >> i),   Y + (X >> i)
            RX, RY = RX + (RY >> i), RY - (RX >> i)
    if X <= (L * A_Q) >> 13:  g = v                    (inside the limit)
    else:
        if flip: RX = -RX; RY = -RY
        g = (rnd(RX, 2), rnd(RY, 2))

The vectoring pair (X, Y) and the rotation pair (RX, RY) step together, each
rotation step using the decision of the same vectoring step. Inside the limit
the input passes unchanged, so an unlimited round trip through the transforms
is exact. The rotated output is within 4 LSB of L v / \|v\| for 16-bit inputs,
and within 6e-5 L + 4 LSB for coefficients (the largest seen in
``python3 model/limiter_error.py`` was 3.76 LSB over 6e-5 L).

Clip
~~~~

T is the stage's 16-bit threshold register (unsigned, reset 0xFFFF, which never
clips). For input x(n) = (xi, xq), 16 bits each::

    e(n) = sat(x(n) - g(x(n), T), 16)     per component

so e is zero while \|x\| is within T. The saturation acts only at T = 1 and 2.
There the core can answer a full-scale input with a point across the origin
(for T = 1, x = (-32768, 19120) gives g = (1, -1)), and the difference passes
the 16-bit range by up to 2 LSB. The clip runs the core as four pipeline
stages of four iterations, one iteration a cycle, and delivers e(n) at the end
of slot n + 3.

NCO and mixers
~~~~~~~~~~~~~~

Each carrier lane has a 32-bit phase P and a 32-bit frequency word F (the
``NCO_FREQ`` register, two's complement, one LSB is 30.72 MHz / 2^32). Sample
n is mixed with phase P(n), and P(n + 1) = P(n) + F(n) modulo 2^32, where F(n)
is the word held for sample n. The sample n_f that carries ``in_frame`` already
holds the word of the set taken there, so P(n_f + 1) = P(n_f) + F of the new
set. Reset clears P and F of both NCOs of a lane,
and they hold those values until the first take, so the samples before the
first frame are mixed with phase 0.

The phase index is p = P >> 22 (10 bits). The quarter-wave table holds
Q[k] = floor(2047 sin(2 pi k / 1024) + 0.5) for k = 0 to 256, 12 bits with
the sign. Both NCOs of a lane share one table, the down-mix reading it in the
first half of the slot and the up-mix in the second. With
q = p >> 8 and r = p & 255::

    sin(p) = Q[r], Q[256 - r], -Q[r], -Q[256 - r]   for q = 0, 1, 2, 3
    cos(p) = sin((p + 256) & 1023)

The table is generated by ``model/gen_sine_table.py`` into
``rtl/cfr_sine_table.sv``.

The down-mix of e(n) = (ei, eq) with c = cos(p), s = sin(p) gives z(n), 17 bits::

    zi = rnd(ei c + eq s, 11)
    zq = rnd(eq c - ei s, 11)

The up-mix of v(n) gives the carrier's rebuilt error, 19 bits::

    ri = rnd(vi c - vq s, 11)
    rq = rnd(vi s + vq c, 11)

with c and s taken from the up-mix phase of the same sample (see Carrier
settings).

Filter taps
~~~~~~~~~~~

The matched filter and the interpolator share one root-raised-cosine filter:
roll-off 0.22, 8 samples a chip, 49 taps (a span of 6 chips), scaled to unit
energy and rounded to h[j] = floor(4096 g[j] + 0.5), 12 bits with the sign.
The taps are symmetric, h[j] = h[48 - j], and h[0] to h[24] are::

    -55, -22, 22, 69, 112, 140, 146, 123, 72, -4,
    -95, -186, -260, -300, -290, -219, -83, 113, 358, 631,
    907, 1159, 1361, 1492, 1538

The sum of \|h\| is 17,976, and the sum of h^2 is 2^24 within 0.003%. The
multipliers are sized by these widths: 16 x 12 bits in the down-mix, 17 x 12
in the matched filter, 20 x 12 in the interpolator and 18 x 12 in the up-mix.

Chips
~~~~~

The stage's symbol counter (see Sequencer) places chip k of a symbol whose
first sample is S at the centre sample c = S + 8k. The matched filter gives
the chip, 24 bits::

    r(c) = rnd( sum over j = 0 .. 48 of h[j] z(c + 24 - j), 8 )

so chip k is complete once z(S + 8k + 24) is in. r fits 24 bits without
saturation (\|r\| <= 17976 * 65536 / 256).

In this sum z(n) is zero for every sample n before the stage's first strobe
after a sample-domain reset (sample F, see Sequencer), whatever the input was.
The filter's chip grid starts at F, so chip k of the first symbol is centred at
F + 8k wherever F falls, and chips 0 to 2, whose spans reach back to F - 24,
hold nothing of the input before F. Each stage applies this to its own input at
its own first strobe, which for stage 1 is the first strobe that stage 0 passes
on.

Scrambling code
~~~~~~~~~~~~~~~

Each carrier uses the downlink Gold code of its code number n (the
``SCRAMBLE_CODE`` register, 18 bits), as in 3GPP TS 25.213, "Scrambling code"
in the downlink spreading chapter. The x and y shift registers hold bits
x[0..17] and y[0..17], x[0] being the current chip. Per chip::

    zI = x[0] ^ y[0]
    zQ = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11]
         ^ y[12] ^ y[13] ^ y[14] ^ y[15]
    sI = 1 - 2 zI;  sQ = 1 - 2 zQ
    then shift: x gets x[0] ^ x[7] at x[17]; y gets y[0] ^ y[5] ^ y[7] ^ y[10] at y[17]

The Q taps give the sequence 131,072 chips ahead, as the standard defines. At
the first chip of each frame, y is loaded with all ones and x with the state
that (1, 0, ..., 0) reaches after n shifts. That state is computed once at
commit (see Carrier settings) and travels with the set.

Descrambling of chip r with code chip (sI, sQ), 24 bits::

    di = (ri sI + rq sQ) >> 1
    dq = (rq sI - ri sQ) >> 1

Rescrambling of a return chip d' gives w, 20 bits::

    wi = rnd(d'i sI - d'q sQ, 6)
    wq = rnd(d'i sQ + d'q sI, 6)

The six bits dropped here lie below the interpolator's output LSB, and keep
its multipliers at 20 x 12 bits. Against a floating-point projection of the
error onto the carriers, the unlimited model output differs by at most 4 LSB
(``model/test_model.py``).

The chip index i within the frame (0 to 38,399) selects the code chip for both.
Chip k of the symbol that the sequencer counts as sym has i = 16 sym + k, and
its return chip is rescrambled with the code chip of the same i. After a cut
(see Realignment) the next symbol takes i from its own sym, so the code skips
the chips that the cut symbol never formed. A lane whose generators step once a
chip must catch up by those chips before the next symbol's first chip. Since
sym runs modulo 2,400, i restarts at 0 with every symbol whose sym is 0, both
where an ``in_frame`` starts it and where the count reaches 2,400 symbols
without one (a restart by count). Either restart drops any catch-up still owed,
and the symbols after it take i from their own sym as after any other strobe.
Before the first ``in_frame`` after a reset, i follows the count from the first
strobe, but it reaches no output, because every return chip is zero until the
rescrambler holds a valid set (see Resets).

Transform and limiter
~~~~~~~~~~~~~~~~~~~~~

The limits and coefficients are indexed by the 3GPP OVSF code number k of
C(16, k). Code k is Hadamard row rev4(k), where rev4 reverses the four index
bits, so its chip i is w_k[i] = (-1)^popcount(i & rev4(k)). For example,
code 1 is eight +1 chips followed by eight -1 chips. For the 16 descrambled
chips d[0..15] of a carrier's symbol::

    C[k]  = sum over i of d[i] w_k[i]                      (28 bits)
    C'[k] = limit(C[k], Lim[k] << 8)
    d'[i] = sat( rnd( sum over k of C'[k] w_k[i], 4 ), 24 )

The limiter runs the same 16-bit core as the clip. Both parts of C are shifted
right by the smallest s that makes max(\|Ci\|, \|Cq\|) >> s less than 2^15, and
the limit by the same s, capped at 0xFFFF::

    limit(C, L):
        (g, active) = core(Ci >> s, Cq >> s, min(L >> s, 0xFFFF))
        if not active: C' = C                              (exact)
        else:          C' = (gi << s, gq << s)

An unlimited coefficient passes exactly, and every C' lies within
6e-5 L + 4 x 2^s of C min(1, L/\|C\|), which for s > 0 is below
(6e-5 + 2^-12 \|C\|/L) L, while C' is zero where L >> s is 0 (LIMIT 7 with
\|C\| of 3.4e7, for example). For LIMIT 150 to 1,650 that error is at most
0.17% of L up to the \|C\| of 7e5 given below, and 15% up to the largest
\|C\| that a 16-bit clip error can give, 16 x 17,976 x 2^7 = 3.7e7
(``python3 model/limiter_error.py``, 10^6 random coefficients).

Lim[k] is the 16-bit ``LIMIT`` register of the stage, carrier and code
(reset 0xFFFF), so the limit on \|C\| runs to 1.7e7 in steps of 256. A code of
the composite at an RMS level of 7,000 has \|C\| of about 7e5, and its error
coefficients are smaller still, so the step is about 1% of a typical limit and
the top of the range does not bind at that level. A full-scale clip error can
reach 3.7e7, so LIMIT 0xFFFF can bind there. With no code over its limit, d' = d exactly.

LIMIT bounds the coefficient C' of the stage's own projection. The
interpolator's 49 taps followed by the same taps do not form a Nyquist filter
(the pair keeps 0.6%, -1.1% and 4.3% of its peak at one, two and three chips),
so a code-domain measurement of the output also reads, in a limited code, the
error of unlimited ones. With two carriers 5 MHz apart in a 7,000 RMS
composite, stage 0 clipping at 5,000 to 8,000, stage 1 passing its input, and
half the codes of each carrier at LIMIT 150 to 1,650 and the rest unlimited, a
measurement of y - x with the TS 25.213 codes read a limited code at up to 1.49
times its limit in one symbol with a 33-chip root-raised-cosine (1.98 with the
block's own 49 taps), and at up to 1.11 times the limit's square in mean power
over 39 symbols (1.32 with the 49 taps), while the codes that read above it
held 0.92 to 1.00 of it at the limiter's output
(``python3 model/code_domain_leak.py``).

Interpolator and output
~~~~~~~~~~~~~~~~~~~~~~~

The rescrambled return chips w(c), placed at their centre samples, are filtered
by the same taps and saturated to 18 bits::

    v(n) = sat( rnd( sum over chips c with |n - c| <= 24 of h[n - c + 24] w(c), 10 ), 18 )

and mixed up to the carrier's rebuilt error (ri, rq) as above. The output is::

    y(n) = sat( x(n) - sum over carriers of (ri, rq), 16 )     per component

While the stage is not correcting (see Resets), the rebuilt error is zero and
y(n) = x(n).

Timing inside a stage
---------------------

The latency of 256 samples is split as follows. The chip of centre c is taken
at c + 24 by the matched filter, and its return chip is first needed by the
interpolator for output sample c - 24.

.. list-table::
   :header-rows: 1

   * - Part
     - Samples
   * - Input register, clip (slots n to n + 3), down-mix (slot n + 4)
     - 5
   * - Matched filter accumulation (slot n + 5), descrambling and chip write (slot n + 6)
     - 2
   * - Matched filter group delay
     - 24
   * - Collecting the 16 chips of a symbol
     - 120
   * - Transform window W (forward, limit, inverse for N carriers)
     - 77
   * - Interpolator group delay
     - 24
   * - Return chip read (slot n + 252), rescrambling (n + 253), interpolation (n + 254), up-mix (n + 255)
     - 4
   * - Total
     - 256

For the symbol that starts at S, chip k is written to the chip buffer in slot
S + 8k + 30, the window runs from the start of slot S + 151 to the start of
slot S + 228, and return chip k is read in slot S + 8k + 228. The output
y(n) is formed at the end of phase 0 of slot n + 256 from the delay-line word
x(n), read in slot n + 255, and the rebuilt error of slot n + 255.

Chip buffer schedule
~~~~~~~~~~~~~~~~~~~~

The chip buffer has one port. Its address is {direction, bank, carrier, chip}
(1, 1, 2 and 4 bits): direction 0 holds forward chips d, direction 1 return
chips d'. Forward chips are written to the bank that the last window did not
take. A window opens in slot S + 151 of a symbol counted whole (up to position
120), takes the bank that its chips were written to, and from then on the chip
writes go to the other bank. Return chips are read from the bank of the last
window that has closed. With regular strobes the banks alternate by symbol, so
a symbol never touches the banks in use for the symbol before it. A cut symbol
opens no window, so the symbol after it writes the cut symbol's bank, never
that of the whole symbol whose window and return reads may still be running.

The lanes' accesses are fixed in the slot: in a slot where some chip is
written, lane c writes in phase c, and in a slot where some return chip is
read, lane c reads in phase c. Write slots are S + 8k + 30 and read slots
S + 8k + 228, which differ modulo 8, so a lane access never meets another
while the strobes are regular. The engine takes every other cycle.

Every chip of a symbol that starts while aligned is written in slot c + 30
for its centre c, as long as c comes before the next symbol start, so a cut
symbol's chips before the strobe are written too. The return chip of centre c
is read in slot c + 228. A read therefore meets a write exactly when the chip
centred at c + 198 is written. Centres on one 8-sample grid never meet, since
198 is 6 modulo 8. A strobe that moves the grid by 6 modulo 8 samples (q = 6,
14, ..., 126 in the terms of Realignment) brings the new grid's writes onto
the old grid's reads: unless another strobe comes first, every return chip of
the old grid centred at t - 198 or later meets a write. The write keeps the
port, and each such return chip is read as zero. The outputs that these chips
reach are defined with the zero chips, and the model computes them. For
example, a cut 70 samples into the symbol at 1280 (t = 1350) zeroes all 16
return chips of the symbol at 1152, so outputs 1128 to 1255 are formed without
them, and a cut 6 samples into the same symbol zeroes chips 8 to 15 of the
symbol at 1024 and all 16 of the symbol at 1152.

Transform window
~~~~~~~~~~~~~~~~

At the fastest input rate the window has 77 x 4 = 308 cycles. Over it, the
lanes take at most 20 slots x N cycles of the chip buffer (60 for N = 3), and
the engine needs 16N chip reads and 16N return-chip writes (96). The
coefficient buffer carries 16N forward writes and 16N reads for the limiter
(96), with no other user. The limiter accepts one coefficient every four cycles
(the clip's core, four pipeline stages of four iterations), 192 cycles for
N = 3 and 128 for N = 2. The engine runs
the carriers in order: forward transform of carrier c, its limit and inverse
while the forward transform of carrier c + 1 runs. The limiter sets the pace. In the stage
bench the engine finished 211 to 215 cycles after the window start for N = 2,
which leaves about 93 cycles of margin, and 295 to 300 for N = 3, which leaves
only 8. The engine flags a window that does not finish before its deadline
with an assertion in simulation and the sticky ``WINDOW_LATE`` status bit;
neither has been seen in any run.

Each limit is read once per symbol, in the window, so a limit written through
the bus applies from the first window that starts after the write completes.
A set of limits written across a window start applies in parts.

Sequencer
---------

Each stage counts its input samples. The position in the symbol, pos (0 to
127), and the symbol in the frame, sym (0 to 2399), are set by the strobes of
the stage's input:

* A sample with ``in_symbol`` or ``in_frame`` has pos = 0. Otherwise pos is the
  previous pos plus one, modulo 128. ``in_frame`` marks a symbol start too.
* A sample with ``in_frame`` has sym = 0. Otherwise sym advances by one,
  modulo 2400, at each pos = 0.
* The counters are not aligned after a reset until the first ``in_symbol`` or
  ``in_frame``, whichever comes first. Its sample F is the stage's first
  strobe. It starts the first symbol and the matched filter's chip grid, and
  z counts as zero before it (see Chips). Chips are formed only for symbols
  that start while aligned.
* Once aligned, ``in_symbol`` (or ``in_frame``) at a pos other than 0 of the
  running count, or pos wrapping to 0 without either, sets the sticky
  ``SYMBOL_ERR`` bit of the stage. Once a first ``in_frame`` has come,
  ``in_frame`` at a sym other than 0 of the running count, or sym wrapping to
  0 without ``in_frame``, sets ``FRAME_ERR``. The first strobe after a reset
  sets neither bit, and the first ``in_frame`` spares only ``FRAME_ERR``. The
  counters follow the strobe (see Realignment below).
* A window opens only for a symbol counted whole (positions 0 to 120 while
  aligned, without a break), so the engine never reads a forward word that was
  not written. A symbol cut short gets no window, and every return chip of it
  is read as zero (see Realignment). Where a misplaced strobe brings a chip
  write and a return-chip read into one slot, the write keeps the port and the
  read gives a zero chip. The Chip buffer schedule section gives exactly which
  reads meet a write.

A frame strobe at a symbol boundary other than the 2,400th is legal for the
data path: the frame restarts there (only ``FRAME_ERR`` records it). The
testbench uses this for short frames.

The output strobes repeat the input strobes of the same sample. The stage
keeps the position (modulo 256) and kind of up to four input strobes in a
queue, and marks the output sample that leaves 256 slots later. A fifth
strobe within 256 samples, one that comes while four kept strobes lie in the
255 samples before it, is dropped and sets ``SYMBOL_ERR``. The data path and
the output strobes go on as if it had never come. The checks do not: the
input counters that set ``SYMBOL_ERR`` and ``FRAME_ERR`` take every strobe, a
dropped one too, so the checks count from it like from any other strobe. A
dropped ``in_frame`` also counts as the first ``in_frame`` for ``FRAME_ERR``.

Realignment
~~~~~~~~~~~

A kept strobe at sample t that falls q samples into the running symbol, which
started at S = t - q, realigns the stage (q is 1 to 127). With q of 120 or
less it cuts that symbol. With q not a multiple of 8 it also moves the chip
grid, by r = q mod 8 samples.

A cut symbol gets no window. Its chips up to the strobe are written to the
chip buffer but never transformed, and each of its return chips, centred at
S + 8k before t, is read as zero. A cut symbol therefore adds no correction,
and the outputs that its chips reach are defined with those zero chips. The
model computes them. For example, an ``in_symbol`` 32 samples into the symbol
at 640 leaves no output undefined, and outputs 616 to 688 are formed without
the chips at 640 to 664.

The matched filter keeps its partial sums on one chip grid and cannot carry
them over to another, so the chips around a grid move cannot be formed
exactly. We leave them undefined rather than redesign the filter. These
chips are undefined:

* when the grid moves, every chip of a symbol with a window whose
  matched-filter span (c - 24 to c + 24, from the 49 taps) holds samples on
  both sides of the strobe, on the old grid or the new one. These are the
  chips centred from t - 24 to t + 23, three on each grid: t - r, t - r - 8
  and t - r - 16 on the old grid, t, t + 8 and t + 16 on the new one. Those
  that lie in a cut symbol are zero.
* when q is 1 modulo 8 and the strobe cuts the symbol (q = 1, 9, ..., 113),
  the cut symbol's last chip, centred at t - 1. Its return chip is read in the
  slot before the new symbol's first return chip, and the lane takes it into
  the interpolator only after that next read has begun, so its value is not
  defined.

The limiter scales each code from all 16 chips of the symbol, so an undefined
chip of a symbol that has a window makes all 16 of its return chips undefined.
The interpolator then carries every undefined return chip to the outputs
within 24 samples of its centre. The interpolator keeps one chip grid as well,
and forms outputs t - 24 to t - 1 while it already holds chips of the new
grid, so a grid move leaves those 24 outputs undefined too, unless every return
chip centred from t - 48 to t + 24 is zero. Where the symbol at t has a window
they lie in its undefined region anyway. A chip stays defined while the
stage's clip error has been zero from its first strobe up to sample
max(c, t) + 24, because it is then zero on either grid. Its return chip need
not be zero, since the limiter spreads the other chips of the symbol over it,
so a zero clip error up to t + 24 alone does not keep the outputs before a
grid move defined. An undefined output of stage 0 is an undefined input of
stage 1. It makes undefined every chip of stage 1 whose span holds it, and
through the limiter every return chip of that chip's symbol where that symbol
has a window. A cut symbol of stage 1 stays at zero.

The rescramblers step once a return chip read. For a cut symbol they make up
its 16 code chips (15 where it is the first of a frame, sym 0 once an
``in_frame`` has come, whose own read makes one) by extra shifts in the free
cycles of every slot from its first return read on, at least three a slot, and
a frame's first symbol drops what is still owed. A return chip read before they
have caught up is rescrambled with an earlier code chip. This is a limitation
of the design, and such a return chip is undefined unless it is zero. It arises
only after cuts shorter than 6 samples. Take D as 0 at the stage's first
strobe. At each symbol start, D is lowered by 3 for each sample since the
previous symbol start (not below 0), set to 0 where the symbol is the first of
a frame, and raised by 16 (15 for a frame's first) where the symbol is cut.
Return chip k of a symbol with a window is then undefined where D at its start
exceeds 24k, which is 3 for each sample up to its read. For example, a regular
strobe at 1280 and an ``in_symbol`` at 1280 + d (d = 1 to 5) leave return chip
0 of the symbol at 1280 + d short by 16 - 3d code chips, and strobes at 1281
and 1282 after one at 1280 leave chips 0 and 1 of the symbol at 1282 short by
26 and 2. A symbol read short always has a chip within 23 samples after a grid
move, so the rule adds outputs only where the zero rule above keeps that
symbol's chips defined. At a slower input rate the rescramblers have more free
cycles and may catch up sooner.

The bounds follow from the 8-sample chip spacing, the 24 samples either side
of a chip centre, and the last chip of a symbol at position 120. Where the
symbols next to the strobe are counted whole, the undefined outputs are:

.. list-table::
   :header-rows: 1

   * - Strobe
     - Undefined chips
     - Undefined outputs
   * - q a multiple of 8
     - none
     - none
   * - q not a multiple of 8, below 16
     - the symbol before (S - 128), which holds the old grid's t - r - 16,
       and for q below 8 also t - r - 8
     - S - 152 to S + 16
   * - q not a multiple of 8, 121 or more
     - the symbol at S, which holds the old grid's last three chips
     - S - 24 to S + 144
   * - q not a multiple of 8
     - the symbol at t where it has a window, which holds the new grid's first
       three chips
     - t - 24 to t + 144, or t - 24 to t - 1 where the symbol at t is cut
   * - q of 113 or less, 1 modulo 8
     - the cut symbol's chip at t - 1
     - t - 25 to t + 23

For q from 16 to 120 the old grid's three chips lie in the cut symbol and are
zero, so only the symbol at t and the 24 outputs before t are undefined, with
output t - 25 where q is 1 modulo 8. For example, ``in_symbol`` 4 samples into
the symbol at 1440 leaves outputs 1288 to 1588 undefined, 60 samples into the
symbol at 640 outputs 676 to 844, and 17 samples into the symbol at 640
outputs 632 to 801. ``in_frame`` 4 samples into the symbol at 1280 leaves
outputs 1128 to 1428 undefined, because chips 14 and 15 of the symbol at 1152
span the strobe.

The table gives one stage's outputs. Where stage 0 clips too, its undefined
outputs reach the chips of stage 1 within 24 samples of them and so whole
symbols of stage 1 with a window, one more on each side, and the block's
undefined outputs run from at most S - 280 to t + 272. The ``in_frame`` 4
samples into the symbol at 1280 then leaves the block's outputs 1000 to 1556
undefined. Where stage 0 does not clip, the block's undefined outputs are
stage 1's.

Carrier settings
----------------

Carrier settings (frequency word and scrambling code number) are written once
for both stages into a bank in ``cfr_config``. Writing ``COMMIT`` copies the
bank into a commit set and starts, for every carrier, the shift of the x
register by its code number, one shift a cycle (at most 262,142 cycles, about
1.9 ms). ``COMMIT_BUSY`` is high meanwhile. The set then becomes pending
(``COMMIT_PENDING``). A commit while a set is busy or pending replaces it and
starts again.

The set travels with the data, so that every output is formed with the set of
the frame that its sample belongs to. Only stage 0's down-mix holder takes a
new set, and the later holders copy it from the holder before them at their
own slot of the same frame (f is the frame strobe's sample in the stage):

1. Stage 0 down-mix, slot f + 4: the pending set, at the sample with
   ``in_frame``, unless the strobe is too close to an earlier one (below).
   The pending flag clears. With nothing pending it keeps its set.
2. Stage 0 descrambler, slot f + 30: from the down-mix holder, at the frame's
   first chip.
3. Stage 0 rescrambler, slot f + 228: from the descrambler holder, at the read
   of the frame's first return chip.
4. Stage 0 up-mix, slot f + 255: frequency word from the down-mix holder and
   code from the rescrambler holder, at the output sample of the frame strobe.
5. Stage 1 down-mix: the set that the stage 0 up-mix holder copied, at stage
   1's next ``in_frame`` (stage 0's ``out_frame`` of the same frame), then the
   same chain in stage 1.

At a frame strobe that takes no new set, every holder keeps its set and both
code generators restart from the set that they hold. A pending set is taken
only at a frame strobe at least 252 samples after the one that took the set
before it, because that set reaches the up-mix holder only in slot f + 255.
Until then it stays pending. So at most one set travels through a stage,
every holder copies it before the down-mix holder can take another, and each
frame between two takes keeps the set taken before it.

Stage 0's up-mix holder copies the set 5 slots before stage 1's down-mix slot
of the same frame, and stage 1 takes it at its first frame strobe after that
copy. A frame strobe less than 6 samples after another kept frame strobe
therefore takes no set in stage 0 either, so stage 1 takes each set at the
same frame as stage 0, with the same spacing.

The up-mix NCO is never loaded. It starts from the reset phase of the down-mix
NCO and steps once a sample by the up-mix holder's frequency word, which
changes at the same sample as the down-mix holder's. The up-mix phase of sample
n is therefore P(n), the down-mix phase of the same sample, frequency changes
included.

The down-mix holder is the only one that reads ``cfr_config``, so a commit
that lands between the stages' frame strobes, or between a down-mix and its
descrambler, changes nothing until a later frame of stage 0.

Threshold and limits belong to each stage. The clip samples the threshold in
phase 0 of each slot, so a write applies from the next slot.

Resets
------

``sample_rst_n`` is asserted asynchronously and released through
``cfr_reset_sync`` (two flops). ``in_valid`` is ignored while the internal
reset is asserted: the first sample accepted is the one sampled at the third
rising edge of ``sample_clk`` after ``sample_rst_n`` rises (the fourth if the
rise falls inside the synchronizer's capture window).

After a sample-domain reset every sample-domain register returns to its reset
value, the carrier holders are marked not valid, and the stages pass their
delayed input with the rebuilt error held at zero. Each stage's matched
filter takes nothing of its input from before its first strobe after the
reset (see Chips). Stage 0's down-mix holder
becomes valid when it takes a pending set. Every later holder is valid when it
copied a valid set. A stage is correcting (status bit ``CORRECTING``) once its
up-mix holder is valid, so correction starts exactly at the frame whose
settings were taken after the reset. Return chips rescrambled while the
rescrambler holder is not valid are zero, so the chips of symbols from before
that frame never reach the output.

``out_valid`` stays low until the stage's delay line holds 256 samples. Words
not written since reset are never used. A window reads only the forward chips
of a symbol counted whole, which were all written, and a symbol's return chips
are read from the chip buffer only if its window closed in the slot of its
first return read. That flag is kept for each symbol in turn and cleared by
reset, so every return chip before the first window is zero.

Reset of the hclk domain alone is described in the interface notes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory (per stage)
     - Macro
     - Word
     - Address
   * - Delay line
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - {I, Q}, 16 bits each
     - sample count modulo 256; read oldest in slot n - 1, write newest in slot n
   * - Chip buffer
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - {I, Q}, 24 bits each
     - {direction, bank, carrier, chip}
   * - Coefficient buffer
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - {I, Q}, 32 bits each (28 used, sign-extended)
     - {carrier, code}

Each SRAM sits behind a wrapper (``cfr_sram_256x32``, ``cfr_sram_256x48``,
``cfr_sram_64x64``) that ties the BIST inputs low and A_DLY high. Read data
goes straight into a register placed at the macro's pins.

SRAM timing
~~~~~~~~~~~

At the slow corner the macros' clock-to-output is 5.2 to 5.3 ns, 5.6 ns with
the 5% derate. At 7.2338 ns that leaves about 1.3 ns for wire, setup and skew,
and 1.0 ns at 6.9444 ns, before the clock lead below. The slow Liberty asks
0.85 to 0.9 ns of hold on A_ADDR and A_DIN. Every SRAM clock pin is clocked
about 0.6 ns ahead of its neighbouring registers by the clock tree. The read
path gains that 0.6 ns, and the address and write-data paths lose it from
their several nanoseconds of setup. The lead covers most of the input hold,
and hold repair adds delay cells where it does not.

The read data passes at most the capture register's enable multiplexer and
the delay line's valid gate before the register, and the capture register
sits at the macro's pins: the flow places every cell from the pin to the
register within 60 um of path. Each cell that drives only SRAM inputs sits
at its pin, and a driver shared with other logic gets a buffer there. The
bit-mask pins (A_BM) are tied high and the BIST pins low.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - sample_clk
     - 7.2338 ns (6.9444 ns after the ECO)
     - 40 ns
   * - hclk
     - 20 ns, asynchronous to sample_clk
     - 40 ns

The AHB slave (hclk) and the register bank (sample_clk) meet in a four-phase
request and acknowledge handshake through ``cfr_sync``. Address, write data,
direction and read data are held in registers while the request is up. Those
payload registers have no reset, so a reset of either side can never turn a
stale payload into a write. The crossings are bounded with set_max_delay of
6.9 ns (one sample period at 144 MHz) with -ignore_clock_latency, and
set_false_path -hold.

func mode has ``test_mode`` and ``scan_en`` at 0. shift mode has both at 1,
with both clocks at 25 MHz. In test mode the internal resets follow the reset
pins directly, and every clock gate (``cfr_clock_gate``, sg13g2_slgcp_1) is
opened by ``scan_en``.

Scan test
~~~~~~~~~

Eight scan chains run between ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 6
hold the sample_clk flops and chain 7 the hclk flops. The tester holds
``test_mode`` at 1 through the whole test, and ``scan_en`` at 1 while it
shifts.

Both reset pins, ``sample_rst_n`` and ``hresetn``, are held deasserted (high)
through the whole test, shift and capture alike, as a pin constraint of the
test program. Every scan flop has an asynchronous clear, so a reset during
shift would clear the chains, and one between capture and unload would clear
the captured response. Resets are applied only before the first load of a
pattern set or after the last unload. The shift constraints hold both pins at
1 by case analysis for that reason, so no reset path is timed in shift mode.
In test mode ``sample_rst_n`` reaches hclk flops directly, because the
synchronizers are bypassed, and that path is never exercised while the clocks
run. Capture pulses come at the shift period, so with the resets held every
capture path is a functional path at a far lower rate, and no capture mode of
its own is constrained.

The scan shift simulation (``make scan-check``) drives both resets high
through every shift. Holding the clears inactive means the tests cover no
stuck-at fault of the reset network itself; the functional bench exercises
the resets instead.

Timing plan
-----------

* No cycle holds more than one multiplier array, or a multiplier's final adder
  and one more adder. Multipliers are split by a register, which the four-cycle
  slot makes free in throughput.
* Accumulators close in one cycle as one adder and one select.
* The clip and limiter cores are pipelined, one CORDIC iteration a cycle per
  pipeline stage, never held with a multicycle path.
* Before the RTL is frozen, the placed design, with scan flops, clock gates,
  5% OCV and 3% uncertainty, must come within 5% of the period at the slow
  corner at 7.2338 ns and, on the same placement, at 6.9444 ns, because the
  ECO can add no flop.

Slew limits
~~~~~~~~~~~

The slow-corner cell tables are characterized at input transitions of 0.019,
0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, and the library's own limit is
the last point. A data edge of 1.3 ns or more takes a fifth of the 6.9444 ns
period in transition alone, and above 0.641 ns the table points lie 0.6 ns
and more apart, so the delay and the capture flop's setup are interpolated
coarsely. Both modes therefore set a design-wide limit of 0.64 ns on data
(9% of the 144 MHz period) and of 0.33 ns on clocks (about the 0.329 ns
point, 5% of the period). The SRAM inputs keep their own, tighter Liberty
limit of 0.595 ns, and the SRAM outputs their 64 fF load limit. The flow's
repair works to the SDC and Liberty limits together at every stage, and
after routing against the parasitics of each corner. Because the resizer
judges each net that it edits by a placement estimate, which can read a routed
net short, a last stage judges every data net by the extraction of its route:
each net within 5% of its limit gets a stronger driver of its cell family or a
buffer at its driver, is routed again and extracted again, until none is
left. Clock slews come from the tree builder and are judged by the sign-off's
clocks check.

Post-route parasitics
~~~~~~~~~~~~~~~~~~~~~

After routing, the flow extracts the wires once with the kit's extraction
rules and the technology LEF's via resistance (20 ohm a via, 22 ohm a
contact), and reads the result at each corner with the wire capacitance
scaled (1.12 at the slow corner, 0.88 at the fast one), as the sign-off
extraction does. Post-route repair and the flow's timing reports use these
parasitics.

Size
----

The cell estimate is 146,000 logic cells (buffers and ties aside), the first
synthesis of the full RTL at ``CARRIERS`` = 2, which gave 145,557
(runs/first_synthesis.rst). A carrier lane takes about 19,600 cells, mostly
its nine multipliers of about 900 cells and its 2,070 flip-flops, and each
stage adds a transform engine and two magnitude-limit cores of about 6,300
cells each. The size setting of the specification (``cells``) is 292,000,
twice the estimate, as the setting of 62,000 was twice the first estimate of
31,000. The size check allows 1.5 times the setting.

RTL freeze
----------

The RTL is frozen at commit 0d7bb86, the RTL of the routed base and of its
ECO database. From the freeze on, a change under ``rtl/`` needs a reason
from a report, a review or a failing test, and its commit message names
that reason.

The freeze rests on these runs of that RTL: the placement gate met at both
periods (+0.168 ns at 7.2338 ns, -0.121 ns at 6.9444 ns, runs/placement_gate.rst);
every bench run, coverage, mutants, gate-level simulation of the synthesized
and final netlists, and the equivalence of the two netlists in the full
sign-off run (runs/signoff.csv); the four-state reset simulation and the
scan shift through every chain (runs/project_checks.rst). What is open at
the freeze stands in ``signoff/pending`` and in the README.
