Beluga-CFR interface
====================

The block has a composite sample port in and out, an AHB-Lite slave for
configuration, and the test and reset pins. This note gives what is seen at
the ports and in the registers, with enough detail to verify from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - in_valid
     - in
     - 1
     - sample_clk
     - west
     - starts a sample slot
   * - in_i, in_q
     - in
     - 16 each
     - sample_clk
     - west
     - composite sample, two's complement
   * - in_symbol
     - in
     - 1
     - sample_clk
     - west
     - first sample of an SF16 symbol (qualified by in_valid)
   * - in_frame
     - in
     - 1
     - sample_clk
     - west
     - first sample of a frame, also a symbol start
   * - out_valid, out_i, out_q, out_symbol, out_frame
     - out
     - 1, 16, 16, 1, 1
     - sample_clk
     - east
     - the same fields 512 samples later
   * - hclk
     - in
     - 1
     - (clock)
     - north
     - AHB-Lite clock, 50 MHz, asynchronous to sample_clk
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - AHB-Lite reset, active low
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - hreadyout, hrdata[31:0], hresp
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - sample_clk
     - in
     - 1
     - (clock)
     - south
     - sample clock, 138.24 MHz (144 MHz after the ECO)
   * - sample_rst_n
     - in
     - 1
     - asynchronous
     - south
     - sample-domain reset, active low
   * - test_mode, scan_en
     - in
     - 1 each
     - static / sample_clk
     - south
     - 0 in functional mode, 1 in scan shift
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8 each
     - chain's clock
     - south
     - scan chains 0 to 6 on sample_clk, 7 on hclk

hburst, hprot and hmastlock are not ports, because the slave ignores them.
Every output is driven from a register.

Composite port
--------------

A sample is taken at each rising edge of sample_clk with ``in_valid`` high.
The output sample y(n) leaves with ``out_valid`` high exactly three cycles
after x(n + 512) is taken, and ``out_symbol`` and ``out_frame`` repeat the
strobes that came with x(n). Between output samples ``out_valid`` is low and
the data hold their last value. ``out_symbol`` and ``out_frame`` are high only
with ``out_valid``.

* Input spacing must be four cycles or more. An ``in_valid`` one to three
  cycles after an accepted one is dropped and sets ``OVERRUN``. The following
  samples are taken as if the dropped one had never come.
* ``out_valid`` stays low for the first 512 accepted samples after a
  sample-domain reset (256 to fill each stage's delay line).
* The first ``in_symbol`` or ``in_frame`` after a sample-domain reset may
  come at any sample. Each stage counts its clipping error as zero before its
  first strobe, so the outputs after that strobe depend neither on how many
  samples after the reset it came nor on the input before it (the Chips
  section of the specification).
* A missing or misplaced ``in_symbol`` or ``in_frame`` realigns the stage's
  counters and sets ``SYMBOL_ERR`` or ``FRAME_ERR``. A fifth strobe within 256
  samples is dropped and sets ``SYMBOL_ERR``, and the output strobes repeat
  the input strobes that were kept. The strobe checks still count from the
  dropped strobe, while the data path does not see it. A symbol cut short by a
  strobe gets no transform window, and its return chips are zero, so it adds
  no correction. A strobe that is not a multiple of 8 samples into the symbol
  moves the chip grid and leaves undefined the 24 output samples before it and
  those that the symbols with a window on either side of the strobe reach, and
  a strobe 1 modulo 8 samples into a symbol that it cuts leaves undefined the
  49 outputs that the cut symbol's last chip reaches. After cuts shorter than
  6 samples the first return chips of the next symbol can be rescrambled with
  an earlier code chip, and the outputs that they reach are undefined too. In
  one stage they run from at most 152 samples before the first sample of the
  symbol that the strobe falls in to 144 samples after the strobe. Where both
  stages clip, stage 0's undefined outputs spoil whole symbols of stage 1, and
  the block's run from at most 280 samples before to 272 after. Every other
  output is defined exactly, including those that a cut symbol's chips reach
  and those whose return chips a chip write took the port from after a strobe
  6 modulo 8 samples into the symbol. The Realignment part of the Sequencer
  section and the Chip buffer schedule section of the specification give the
  exact bounds and reads.
* With the sample clock stopped, the composite port and the stages hold their
  state and resume where they stopped when the clock returns.

Registers
---------

Addresses are byte addresses on haddr[11:0]. Every register is 32 bits wide
and takes word accesses only. Unused bits read as zero and ignore writes. N is
``CARRIERS``, c a carrier (0 to N - 1), s a stage (0 or 1) and k an OVSF code
number of C(16, k).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x43465201
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x0000002N
     - [3:0] CARRIERS, [7:4] stages (2)
   * - 0x008
     - STATUS
     - RO / W1C
     - 0
     - see below
   * - 0x00C
     - COMMIT
     - WO, reads 0
     - 0
     - [0] write 1 to commit the carrier bank
   * - 0x010 + 4s
     - THRESHOLD(s)
     - RW
     - 0x0000FFFF
     - [15:0] clip magnitude T of stage s
   * - 0x040 + 8c
     - NCO_FREQ(c)
     - RW
     - 0
     - [31:0] frequency word F, 30.72 MHz / 2^32 a step, two's complement
   * - 0x044 + 8c
     - SCRAMBLE_CODE(c)
     - RW
     - 0
     - [17:0] downlink scrambling code number n
   * - 0x400 + 0x100 s + 0x40 c + 4k
     - LIMIT(s, c, k)
     - RW
     - 0x0000FFFF
     - [15:0] limit of code k, the magnitude bound on C being LIMIT x 256

STATUS bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0, 1
     - CORRECTING(s)
     - RO
     - stage s subtracts its rebuilt error
   * - 2
     - COMMIT_BUSY
     - RO
     - the code shift of a commit is running
   * - 3
     - COMMIT_PENDING
     - RO
     - a committed set waits for a frame strobe of stage 0 that can take it
   * - 8
     - OVERRUN
     - W1C
     - an input sample came less than four cycles after the one before (at either stage's input)
   * - 9, 10
     - SYMBOL_ERR(s)
     - W1C
     - stage s saw a misplaced or missing symbol strobe, or dropped an output strobe
   * - 11, 12
     - FRAME_ERR(s)
     - W1C
     - stage s saw a frame strobe at a symbol other than its count's first, or none where its count wrapped
   * - 13, 14
     - WINDOW_LATE(s)
     - W1C
     - stage s's transform window missed its deadline

A sticky bit that is set in the same cycle as its clearing write stays set.

Error responses
---------------

The slave gives the two-cycle AHB ERROR response in the first two data-phase
cycles, even while the acknowledge of an earlier transfer is still high, and
with no effect on any register, to:

* a transfer with hsize other than word (3'b010) or haddr[1:0] not zero;
* an address that no register occupies, including carriers c >= N;
* a write to ID or CONFIG (COMMIT reads as 0 with OKAY);
* any transfer while the sample domain is in reset, as the slave sees it
  through its synchronizer (after a reset of both domains, from the start
  until the slave sees the sample domain released);
* any transfer after a timeout, until the timed-out request has ended (below).

BUSY transfers get a zero-wait OKAY, as AHB-Lite requires, and IDLE transfers
are ignored.

Register accesses
-----------------

Every other transfer crosses to the sample clock as one four-phase handshake.
The slave inserts wait states until the acknowledge comes back through its
synchronizer, then ends the transfer with OKAY (for a read, with the register's
value at the cycle in which the register bank performed the access). A write
takes effect in the sample-clock cycle in which the register bank sees the
request. The slave raises the request and counts the acknowledge only while it
sees the sample domain running. It takes a new transfer only once the
acknowledge of the one before has fallen; until then the new transfer waits.

A transfer in the first cycle after ``hresetn`` rises is accepted while the
slave sees the sample domain running, and ends with ERROR and no effect
while it sees it in reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A write to NCO_FREQ or SCRAMBLE_CODE changes only the bank. The carriers
  change only when a commit's set is taken at stage 0's frame strobe. A COMMIT
  write captures the bank as it is in the cycle of the write. Stage 0 takes a
  pending set in the cycle after the edge that takes x(n_f + 4), where x(n_f)
  is the sample with ``in_frame``. A commit whose code shift has ended by that
  edge (``COMMIT_PENDING`` high) is taken at this strobe, and one that ends
  later at the next. A set is taken only at a frame strobe at least 252
  samples after the one that took the set before it and at least 6 samples
  after the frame strobe before it. Until such a strobe it stays pending.
* A commit while a set is busy or pending replaces it, and its shift starts
  again. A set that was already taken is not affected.
* A THRESHOLD write applies from the next sample slot of that stage.
* A LIMIT write applies from the first transform window that starts after the
  write. Each window reads every limit once, so a set of limits written across
  a window start applies in parts, and the order within a symbol is free. A
  window that is running when the write takes effect may use either the old or
  the new value of that limit.
* A write of a sticky STATUS bit clears it unless the event recurs in the same
  cycle.

Resets
~~~~~~

* ``sample_rst_n`` alone: the sample domain returns to its reset values (all
  registers above, the bank, any commit, the stages), in mid-traffic too. The
  AHB slave sees the reset through a two-flop synchronizer and answers every
  transfer with ERROR while it lasts, from two to three hclk cycles after the
  pin falls until two to three cycles after the sample domain's internal reset
  is released. A transfer whose request has not risen when the slave sees the
  reset ends with ERROR and has no effect. A request already up is held with
  its payload. If the slave saw its acknowledge before it saw the reset, the
  transfer ends with OKAY, since the register bank performed it before the
  reset. Otherwise the transfer ends with ERROR, and the register bank
  performs the held request once the reset ends, whether or not it had
  performed it before, so a write caught by a sample reset either takes
  effect or not. A new transfer waits until that request has been
  acknowledged. A sample reset shorter than about one hclk cycle can pass
  unseen by the synchronizer; the transfer then ends with OKAY once the held
  request is performed. A sample reset shorter than about 25 ns can also let
  a read end with OKAY on the acknowledge from before the reset while the
  register bank performs it again, and take read data as they change. The pin
  must therefore be held low for at least two hclk cycles. Samples are
  accepted from the third rising edge of sample_clk after the pin rises.
* ``hresetn`` alone: the slave returns to idle at once (``hreadyout`` high).
  A request already in flight is kept up until the register bank has
  acknowledged it, so a write in it takes effect, and the first transfer after
  the reset waits until that acknowledge has fallen. The payload registers
  have no reset and stay stable, so a write never takes a mixed address and
  data. The sample domain and the data path carry on untouched.
* At power-up both resets must be asserted together. The handshake's own
  state, with the synchronizers that tell the slave the sample domain's state
  and the acknowledge, clears only while both are asserted, and the slave then
  takes the sample domain as in reset. Where ``hresetn`` is released first,
  the slave answers ERROR until two to three hclk cycles after the sample
  domain's internal reset is released. Where ``sample_rst_n`` is released
  first, the slave sees that release four to five hclk cycles after it,
  because the handshake state leaves its reset two to three cycles after the
  release.

Stopped sample clock
~~~~~~~~~~~~~~~~~~~~

A transfer that waits 32 hclk cycles without acknowledge gets the two-cycle
ERROR response in its 33rd and 34th data-phase cycles. The same count runs
while a transfer waits for an
earlier acknowledge to fall. The
slave then keeps the request and its payload unchanged, and answers every
transfer with ERROR, until the acknowledge has risen. It then drops the
request, and takes new transfers once the acknowledge has fallen again. A
write that timed out may therefore still take effect when the clock returns,
but never with another transfer's address or data.

Reset values on the ports
-------------------------

While ``sample_rst_n`` is low, ``out_valid``, ``out_symbol`` and ``out_frame``
are low and ``out_i`` and ``out_q`` are zero. While ``hresetn`` is low,
``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero. ``scan_out``
is low in functional mode.

Resets in test mode
-------------------

While ``test_mode`` is high, both reset pins must be driven by the tester, or
forced high by a test-mode multiplexer in the chip, and held high for the
whole test, shift and capture alike. The block bypasses its reset
synchronizers in test mode, so a reset from the chip's own scan logic would
toggle during shift and clear every chain. Resets may be asserted only before
the first load of a pattern set or after the last unload.
