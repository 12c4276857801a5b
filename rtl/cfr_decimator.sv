// Matched filter and 8:1 decimator, transposed polyphase on three time-shared multipliers.
module cfr_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_start,    // phase 0 of a slot
  input  logic               step,          // phase 0: accumulate this slot's sample
  input  logic [2:0]         offset,        // phase 0: sample position in its chip
  input  logic [2:0]         next_offset,   // from phase 3 of the slot before: the next slot's offset
  input  logic               chip,          // phase 0: the oldest chip completes
  input  logic signed [16:0] in_value,      // zi in phases 0 and 1, zq in phases 2 and 3
  output logic               out_valid,     // phase 3 of the completing slot
  output logic signed [23:0] out_i,
  output logic signed [23:0] out_q
);

  localparam int MULTIPLICAND_WIDTH = 17;
  localparam int DIGITS = 6;
  localparam int PRODUCT_WIDTH = 32;
  localparam int ENTRIES = 4;

  localparam int SPLIT = 16;

  typedef logic [PRODUCT_WIDTH-1:0] word_t;
  typedef logic [PRODUCT_WIDTH:0]   entry_t;   // {carry into bit SPLIT, partial sum}

  localparam word_t  HALF = word_t'(128);   // rnd(., 8), preloaded into every new chip
  localparam entry_t HALF_ENTRY = entry_t'(HALF);

  // h[0] to h[24]; h[j] = h[48 - j]
  localparam logic [299:0] TAPS = {
    -12'sd55, -12'sd22, 12'sd22, 12'sd69, 12'sd112, 12'sd140, 12'sd146, 12'sd123, 12'sd72, -12'sd4,
    -12'sd95, -12'sd186, -12'sd260, -12'sd300, -12'sd290, -12'sd219, -12'sd83, 12'sd113, 12'sd358,
    12'sd631, 12'sd907, 12'sd1159, 12'sd1361, 12'sd1492, 12'sd1538
  };

  // Booth digits of tap h[index], {negative, double, single} from the lowest digit up.
  function automatic logic [3*DIGITS-1:0] tap_digits(input int index);
    logic [12:0]           bits;
    logic [3*DIGITS-1:0]   digits;
    bits = {TAPS[12 * (24 - (index <= 24 ? index : 48 - index)) +: 12], 1'b0};
    for (int r = 0; r < DIGITS; r++) begin
      digits[3*r] = bits[2*r+1] ^ bits[2*r];
      digits[3*r+1] = (bits[2*r+2] & !bits[2*r+1] & !bits[2*r]) | (!bits[2*r+2] & bits[2*r+1] & bits[2*r]);
      digits[3*r+2] = bits[2*r+2];
    end
    return digits;
  endfunction

  // Radix-4 Booth product in carry-save form, modulo 2^PRODUCT_WIDTH. A digit is {negative,
  // double, single}. Each row keeps an inverted sign bit instead of a sign extension, and one
  // constant row takes the difference back out.
  function automatic logic [2*PRODUCT_WIDTH-1:0] booth_product(
    input logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input logic [3*DIGITS-1:0]                  digits
  );
    logic [PRODUCT_WIDTH-1:0]    rows [DIGITS+2];
    logic [MULTIPLICAND_WIDTH:0] extended;
    logic [MULTIPLICAND_WIDTH:0] selected;
    logic [PRODUCT_WIDTH-1:0]    first;
    logic [PRODUCT_WIDTH-1:0]    second;
    logic [PRODUCT_WIDTH-1:0]    third;
    int                          count;
    int                          reduced;

    // PARTIAL PRODUCTS
    extended = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    rows[DIGITS] = '0;
    rows[DIGITS+1] = '0;
    for (int r = 0; r < DIGITS; r++) begin
      for (int i = 0; i <= MULTIPLICAND_WIDTH; i++) begin
        selected[i] = ((digits[3*r] & extended[i]) | (digits[3*r+1] & (i > 0 ? extended[i-1] : 1'b0)))
                      ^ digits[3*r+2];
      end
      selected[MULTIPLICAND_WIDTH] = !selected[MULTIPLICAND_WIDTH];
      rows[r] = PRODUCT_WIDTH'(selected) << (2 * r);
      rows[DIGITS][2*r] = digits[3*r+2];
      rows[DIGITS+1] = rows[DIGITS+1] - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * r));
    end

    // CARRY-SAVE REDUCTION
    count = DIGITS + 2;
    while (count > 2) begin
      reduced = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        first = rows[k];
        second = rows[k+1];
        third = rows[k+2];
        rows[reduced] = first ^ second ^ third;
        rows[reduced+1] = ((first & second) | (first & third) | (second & third)) << 1;
        reduced += 2;
      end
      for (int k = count - count % 3; k < count; k++) begin
        rows[reduced] = rows[k];
        reduced++;
      end
      count = reduced;
    end
    return {rows[0], rows[1]};
  endfunction

  // MULTIPLY STAGE
  // Sample t meets chip slots s = 1 to 6 with tap h[8 s - offset], the chip of slot s completing
  // 8 s - offset samples later. Multiplier a serves slots 3 and 4, b slots 2 and 5, c slots 1 and
  // 6, so the narrow outer taps share multipliers. Phases 0 and 1 multiply zi, phases 2 and 3 zq.
  // Slot 0, tap h[0] = -55 of the completing chip, is added by shifts in its final sum.
  logic [3:1]  phase;
  logic [2:0]  held_offset;
  logic        held_chip;
  logic [2:0]  coming_offset;
  logic        coming_second;
  logic        current_chip;
  logic        multiplying;
  logic [3*DIGITS-1:0] digits_a;
  logic [3*DIGITS-1:0] digits_b;
  logic [3*DIGITS-1:0] digits_c;
  logic        multiply_shift;   // offset 0 in the multiply cycle
  logic        multiply_second;
  logic        base_shift_a;     // copies of multiply_shift, one for each base
  logic        base_shift_b;
  logic        base_shift_c;

  // Phases 1 to 3 of a slot that filters. They are counted here, so that the sequencer's phase
  // flops drive no multiplier, and qualified by step, so that synthesis keeps them apart from
  // the other units' copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      held_offset <= '0;
      held_chip <= 1'b0;
    end else begin
      phase <= {phase[2:1], slot_start && step};
      if (slot_start) begin
        held_offset <= offset;
        held_chip <= chip;
      end
    end
  end

  assign current_chip = slot_start ? chip : held_chip;
  assign multiplying = slot_start ? step : phase[1] || phase[2] || phase[3];

  // TAP DIGITS
  // The digits of the next cycle's products are registered a cycle ahead, so every multiplier
  // starts from flops. A phase 0 product is prepared in phase 3 of the slot before, or in the gap
  // after it, from the next slot's offset.
  always_comb begin
    if (slot_start) begin
      coming_offset = offset;
      coming_second = 1'b1;
    end else if (phase[1] || phase[2]) begin
      coming_offset = held_offset;
      coming_second = phase[2];
    end else begin
      coming_offset = next_offset;
      coming_second = 1'b0;
    end
  end

  // One case over the offset gives a parallel select of constant digits, then the phase picks a half.
  function automatic logic [18*DIGITS-1:0] offset_digits(input logic [2:0] position);
    case (position)
      3'd0: offset_digits = {tap_digits(32), tap_digits(40), tap_digits(48), tap_digits(24), tap_digits(16), tap_digits(8)};
      3'd1: offset_digits = {tap_digits(31), tap_digits(39), tap_digits(47), tap_digits(23), tap_digits(15), tap_digits(7)};
      3'd2: offset_digits = {tap_digits(30), tap_digits(38), tap_digits(46), tap_digits(22), tap_digits(14), tap_digits(6)};
      3'd3: offset_digits = {tap_digits(29), tap_digits(37), tap_digits(45), tap_digits(21), tap_digits(13), tap_digits(5)};
      3'd4: offset_digits = {tap_digits(28), tap_digits(36), tap_digits(44), tap_digits(20), tap_digits(12), tap_digits(4)};
      3'd5: offset_digits = {tap_digits(27), tap_digits(35), tap_digits(43), tap_digits(19), tap_digits(11), tap_digits(3)};
      3'd6: offset_digits = {tap_digits(26), tap_digits(34), tap_digits(42), tap_digits(18), tap_digits(10), tap_digits(2)};
      3'd7: offset_digits = {tap_digits(25), tap_digits(33), tap_digits(41), tap_digits(17), tap_digits(9), tap_digits(1)};
      default: offset_digits = '0;
    endcase
  endfunction

  logic [18*DIGITS-1:0] offset_row;

  assign offset_row = offset_digits(coming_offset);

  always_ff @(posedge clk) begin
    {digits_a, digits_b, digits_c} <= coming_second ? offset_row[18*DIGITS-1:9*DIGITS] : offset_row[9*DIGITS-1:0];
    multiply_second <= coming_second;
  end

  // The shift flag selects the bases of all three sums, so each base gets its own kept copy.
  (* keep *)
  always_ff @(posedge clk) begin
    multiply_shift <= coming_offset == 3'd0;
    base_shift_a <= coming_offset == 3'd0;
    base_shift_b <= coming_offset == 3'd0;
    base_shift_c <= coming_offset == 3'd0;
  end

  word_t product_a [2];
  word_t product_b [2];
  word_t product_c [2];
  logic  accumulating;     // bases of the next sums
  logic  rotating_a;       // copies of accumulating, one for each ring
  logic  rotating_b;
  logic  rotating_c;
  logic  product_complete;
  logic  product_q;        // completing chip: zq
  logic  finished_q;       // copy of product_q for the ring entry select

  always_ff @(posedge clk) begin
    {product_a[0], product_a[1]} <= booth_product(in_value, digits_a);
    {product_b[0], product_b[1]} <= booth_product(in_value, digits_b);
    {product_c[0], product_c[1]} <= booth_product(in_value, digits_c);
  end

  // Copies of the accumulate flags, each with its own group of selects. They are kept, or
  // synthesis would merge them, and product_q with phase[2], into one flop for the whole filter.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      rotating_a <= 1'b0;
      rotating_b <= 1'b0;
      rotating_c <= 1'b0;
      product_complete <= 1'b0;
      product_q <= 1'b0;
      finished_q <= 1'b0;
    end else begin
      accumulating <= multiplying;
      rotating_a <= multiplying;
      rotating_b <= multiplying;
      rotating_c <= multiplying;
      product_complete <= multiplying && multiply_shift && current_chip && (slot_start || phase[1]);
      product_q <= phase[1];
      finished_q <= phase[1];
    end
  end

  // Partial sum plus a product in carry-save form. The carry out of the low half is kept with
  // the sum instead of crossing into the high half, which halves the adder; the next step or
  // the final sum takes it in.
  function automatic entry_t accumulate(input entry_t base, input word_t first, input word_t second);
    word_t                          sum;
    word_t                          carry;
    logic [SPLIT:0]                 low;
    logic [PRODUCT_WIDTH-SPLIT-1:0] high;
    sum = base[PRODUCT_WIDTH-1:0] ^ first ^ second;
    carry = ((base[PRODUCT_WIDTH-1:0] & first) | (base[PRODUCT_WIDTH-1:0] & second) | (first & second)) << 1;
    low = {1'b0, sum[SPLIT-1:0]} + {1'b0, carry[SPLIT-1:0]};
    high = sum[PRODUCT_WIDTH-1:SPLIT] + carry[PRODUCT_WIDTH-1:SPLIT] + (PRODUCT_WIDTH-SPLIT)'(base[PRODUCT_WIDTH]);
    return {low[SPLIT], high, low[SPLIT-1:0]};
  endfunction

  // ACCUMULATE STAGE
  // Each multiplier owns a ring of four partial sums in the order of its products (first zi,
  // second zi, first zq, second zq), so each sum starts from entry 0 and lands in entry 3. On a
  // shift a chip moves to the next lower slot, whose sum the neighbouring ring holds in the same
  // cycle; slot 3 finds slot 4 one entry further on in its own ring.
  entry_t ring_a [ENTRIES];
  entry_t ring_b [ENTRIES];
  entry_t ring_c [ENTRIES];
  entry_t coming_a0;
  entry_t coming_a1;
  entry_t coming_b0;
  entry_t coming_c0;
  entry_t base_a;
  entry_t base_b;
  entry_t base_c;
  entry_t total_a;
  entry_t total_b;
  entry_t total_c;

  // Each sum's base is chosen in the multiply cycle from the ring entries it will find after
  // this cycle's rotation, so the accumulate adds three terms from flops with no select. Entry
  // 3, which takes this cycle's total, is never a base of the next cycle.
  assign coming_a0 = accumulating ? ring_a[1] : ring_a[0];
  assign coming_a1 = accumulating ? ring_a[2] : ring_a[1];
  assign coming_b0 = accumulating ? ring_b[1] : ring_b[0];
  assign coming_c0 = accumulating ? ring_c[1] : ring_c[0];

  always_ff @(posedge clk) begin
    if (base_shift_a) begin
      base_a <= multiply_second ? coming_b0 : coming_a1;
    end else begin
      base_a <= coming_a0;
    end
    if (base_shift_b) begin
      base_b <= multiply_second ? coming_c0 : coming_a0;
    end else begin
      base_b <= coming_b0;
    end
    if (base_shift_c) begin
      base_c <= multiply_second ? HALF_ENTRY : coming_b0;
    end else begin
      base_c <= coming_c0;
    end
  end

  assign total_a = accumulate(base_a, product_a[0], product_a[1]);
  assign total_b = accumulate(base_b, product_b[0], product_b[1]);
  assign total_c = accumulate(base_c, product_c[0], product_c[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        ring_a[k] <= HALF_ENTRY;
        ring_b[k] <= HALF_ENTRY;
        ring_c[k] <= HALF_ENTRY;
      end
    end else begin
      if (rotating_a) begin
        for (int k = 0; k < ENTRIES - 1; k++) begin
          ring_a[k] <= ring_a[k+1];
        end
        ring_a[ENTRIES-1] <= total_a;
      end
      if (rotating_b) begin
        for (int k = 0; k < ENTRIES - 1; k++) begin
          ring_b[k] <= ring_b[k+1];
        end
        ring_b[ENTRIES-1] <= total_b;
      end
      if (rotating_c) begin
        for (int k = 0; k < ENTRIES - 1; k++) begin
          ring_c[k] <= ring_c[k+1];
        end
        ring_c[ENTRIES-1] <= total_c;
      end
    end
  end

  // COMPLETED CHIP
  // The chip leaving slot 1 takes its last term, -55 z = 8 z + z - 64 z, while the sample is at
  // the input: zi in phase 1 from ring entry 0, zq in phase 2 from entry 1, where its slot 1 sum
  // waits behind the second zi sum. The entry select runs beside the sum of the shifted terms.
  // A completing product is always an accumulating one, so product_complete alone loads the chip.
  word_t  wide;
  entry_t finished;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t completed;   // the low eight bits fall to the rounding
  /* verilator lint_on UNUSEDSIGNAL */

  assign wide = word_t'(in_value);
  assign finished = finished_q ? ring_c[1] : ring_c[0];
  assign completed = finished[PRODUCT_WIDTH-1:0] + (word_t'(finished[PRODUCT_WIDTH]) << SPLIT) + (wide << 3) + wide - (wide << 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= product_complete && product_q;
      if (product_complete) begin
        if (product_q) begin
          out_q <= completed[31:8];
        end else begin
          out_i <= completed[31:8];
        end
      end
    end
  end

endmodule
