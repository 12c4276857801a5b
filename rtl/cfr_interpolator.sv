// Root-raised-cosine 1:8 interpolator over a seven-chip history on three time-shared multipliers.
module cfr_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_start,    // phase 0 of a slot
  input  logic               load,          // shift in the newest chip
  input  logic signed [19:0] chip_i,
  input  logic signed [19:0] chip_q,
  input  logic               step,          // phase 0: interpolate one sample in this slot
  input  logic [2:0]         offset,        // phase 0: sample position after the newest centre
  input  logic [2:0]         next_offset,   // from phase 3 of the slot before: the next slot's offset
  output logic signed [17:0] out_i,         // from phase 3
  output logic signed [17:0] out_q          // from the next phase 1
);

  localparam int CHIPS = 6;
  localparam int MULTIPLICAND_WIDTH = 20;
  localparam int DIGITS = 6;
  localparam int PRODUCT_WIDTH = 35;

  typedef logic [PRODUCT_WIDTH-1:0] word_t;

  localparam word_t HALF = word_t'(512);   // rnd(., 10)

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

  // Sum of three radix-4 Booth products in carry-save form, modulo 2^PRODUCT_WIDTH, from one
  // reduction tree. A digit is {negative, double, single}. Each row keeps an inverted sign bit
  // instead of a sign extension, and one constant row takes the difference back out.
  function automatic logic [2*PRODUCT_WIDTH-1:0] booth_sum(
    input logic [3*MULTIPLICAND_WIDTH-1:0] multiplicands,
    input logic [9*DIGITS-1:0]             digits
  );
    logic [PRODUCT_WIDTH-1:0]      rows [3*DIGITS+4];
    logic [MULTIPLICAND_WIDTH-1:0] multiplicand;
    logic [3*DIGITS-1:0]           set;
    logic [MULTIPLICAND_WIDTH:0]   extended;
    logic [MULTIPLICAND_WIDTH:0]   selected;
    logic [PRODUCT_WIDTH-1:0]      first;
    logic [PRODUCT_WIDTH-1:0]      second;
    logic [PRODUCT_WIDTH-1:0]      third;
    int                            count;
    int                            reduced;

    // PARTIAL PRODUCTS
    for (int p = 0; p < 4; p++) begin
      rows[3*DIGITS+p] = '0;
    end
    for (int p = 0; p < 3; p++) begin
      multiplicand = multiplicands[p*MULTIPLICAND_WIDTH +: MULTIPLICAND_WIDTH];
      set = digits[p*3*DIGITS +: 3*DIGITS];
      extended = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
      for (int r = 0; r < DIGITS; r++) begin
        for (int i = 0; i <= MULTIPLICAND_WIDTH; i++) begin
          selected[i] = ((set[3*r] & extended[i]) | (set[3*r+1] & (i > 0 ? extended[i-1] : 1'b0)))
                        ^ set[3*r+2];
        end
        selected[MULTIPLICAND_WIDTH] = !selected[MULTIPLICAND_WIDTH];
        rows[p*DIGITS+r] = PRODUCT_WIDTH'(selected) << (2 * r);
        rows[3*DIGITS+p][2*r] = set[3*r+2];
        rows[3*DIGITS+3] = rows[3*DIGITS+3] - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * r));
      end
    end

    // CARRY-SAVE REDUCTION
    count = 3 * DIGITS + 4;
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

  // SLOT PHASES
  // Phases 1 to 3 of a slot that interpolates. They are counted here, so that the sequencer's
  // phase flops drive no multiplier, and qualified by step, so that synthesis keeps them apart
  // from the other units' copies.
  logic [3:1] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:1], slot_start && step};
    end
  end

  // CHIP HISTORY
  // Entry k holds the chip 8 k + offset samples after the output sample, which takes tap h[offset + 8 k].
  // The chip leaving entry 5 lives on only as its term of tap h[48], which counts at offset 0.
  // One adder forms the term from a register, for I in the cycle after the load and for Q in the
  // cycle after that. The next I start is taken in phase 0 and the next Q start in phase 2 of the
  // following slot, both later.
  logic signed [19:0] history_i [CHIPS];
  logic signed [19:0] history_q [CHIPS];
  logic               loaded;        // the cycle after a load
  logic               loaded_late;   // the cycle after that
  logic signed [19:0] leaving_q;
  logic signed [19:0] leaving;
  word_t              edge_i;   // rounding constant and the entry 6 term, -55 w = 8 w + w - 64 w
  word_t              edge_q;
  word_t              leaving_wide;
  word_t              leaving_term;

  assign leaving_wide = word_t'(leaving);
  assign leaving_term = HALF + (leaving_wide << 3) + leaving_wide - (leaving_wide << 6);

  always_ff @(posedge clk) begin
    leaving <= load ? history_i[5] : leaving_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHIPS; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      loaded <= 1'b0;
      loaded_late <= 1'b0;
      leaving_q <= '0;
      edge_i <= HALF;
      edge_q <= HALF;
    end else begin
      loaded <= load;
      loaded_late <= loaded;
      if (loaded) begin
        edge_i <= leaving_term;
      end
      if (loaded_late) begin
        edge_q <= leaving_term;
      end
      if (load) begin
        leaving_q <= history_q[5];
        history_i[0] <= chip_i;
        history_q[0] <= chip_q;
        for (int k = 1; k < CHIPS; k++) begin
          history_i[k] <= history_i[k-1];
          history_q[k] <= history_q[k-1];
        end
      end
    end
  end

  // MULTIPLY STAGE
  // Multiplier a takes entries 2 and 3, b entries 1 and 4, c entries 0 and 5, for I in phases 0
  // and 1 and for Q in phases 2 and 3. Entry 6 only counts at offset 0, with tap h[48] = -55,
  // and is added by shifts in the first sum.
  logic [2:0]  held_offset;
  logic [2:0]  coming_offset;
  logic        coming_second;
  logic        coming_quadrature;
  logic        multiplying;
  logic        multiply_first;
  logic        multiply_quadrature;
  logic signed [19:0] operand_a;
  logic signed [19:0] operand_b;
  logic signed [19:0] operand_c;
  logic [3*DIGITS-1:0] digits_a;
  logic [3*DIGITS-1:0] digits_b;
  logic [3*DIGITS-1:0] digits_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_offset <= '0;
    end else if (slot_start) begin
      held_offset <= offset;
    end
  end

  assign multiplying = slot_start ? step : phase[1] || phase[2] || phase[3];

  // OPERANDS AND DIGITS
  // The operands and digits of the next cycle's products are registered a cycle ahead, so every
  // multiplier starts from flops. A phase 0 product is prepared in phase 3 of the slot before, or
  // in the gap after it, from the next slot's offset and the history as it stands after a load.
  always_comb begin
    if (slot_start) begin
      coming_offset = offset;
    end else if (phase[1] || phase[2]) begin
      coming_offset = held_offset;
    end else begin
      coming_offset = next_offset;
    end
  end

  assign coming_second = slot_start || phase[2];
  assign coming_quadrature = phase[1] || phase[2];

  always_ff @(posedge clk) begin
    if (coming_quadrature) begin
      operand_a <= coming_second ? history_q[3] : history_q[2];
      operand_b <= coming_second ? history_q[4] : history_q[1];
      operand_c <= coming_second ? history_q[5] : history_q[0];
    end else begin
      operand_a <= coming_second ? history_i[3] : history_i[2];
      operand_b <= coming_second ? history_i[4] : history_i[1];
      operand_c <= coming_second ? history_i[5] : history_i[0];
    end
  end

  // One case over the offset gives a parallel select of constant digits, then the phase picks a half.
  function automatic logic [18*DIGITS-1:0] offset_digits(input logic [2:0] position);
    case (position)
      3'd0: offset_digits = {tap_digits(24), tap_digits(32), tap_digits(40), tap_digits(16), tap_digits(8), tap_digits(0)};
      3'd1: offset_digits = {tap_digits(25), tap_digits(33), tap_digits(41), tap_digits(17), tap_digits(9), tap_digits(1)};
      3'd2: offset_digits = {tap_digits(26), tap_digits(34), tap_digits(42), tap_digits(18), tap_digits(10), tap_digits(2)};
      3'd3: offset_digits = {tap_digits(27), tap_digits(35), tap_digits(43), tap_digits(19), tap_digits(11), tap_digits(3)};
      3'd4: offset_digits = {tap_digits(28), tap_digits(36), tap_digits(44), tap_digits(20), tap_digits(12), tap_digits(4)};
      3'd5: offset_digits = {tap_digits(29), tap_digits(37), tap_digits(45), tap_digits(21), tap_digits(13), tap_digits(5)};
      3'd6: offset_digits = {tap_digits(30), tap_digits(38), tap_digits(46), tap_digits(22), tap_digits(14), tap_digits(6)};
      3'd7: offset_digits = {tap_digits(31), tap_digits(39), tap_digits(47), tap_digits(23), tap_digits(15), tap_digits(7)};
      default: offset_digits = '0;
    endcase
  endfunction

  logic [18*DIGITS-1:0] offset_row;

  assign offset_row = offset_digits(coming_offset);

  always_ff @(posedge clk) begin
    {digits_a, digits_b, digits_c} <= coming_second ? offset_row[18*DIGITS-1:9*DIGITS] : offset_row[9*DIGITS-1:0];
    multiply_first <= !coming_second;
    multiply_quadrature <= coming_quadrature;
  end

  // BASE SELECT
  // The source of the next base is decided a cycle ahead, from the values that the multiply and
  // accumulate flags take next, so that four flops drive the base select directly.
  logic base_from_total;
  logic base_from_half;
  logic base_from_edge_q;
  logic base_from_edge_i;

  always_ff @(posedge clk) begin
    base_from_total <= multiplying && multiply_first;
    base_from_half <= !(multiplying && multiply_first) && coming_offset != 3'd0;
    base_from_edge_q <= !(multiplying && multiply_first) && coming_offset == 3'd0 && coming_quadrature;
    base_from_edge_i <= !(multiplying && multiply_first) && coming_offset == 3'd0 && !coming_quadrature;
  end

  word_t product [2];   // all three products, in carry-save form
  logic  accumulating;
  logic  product_second;
  logic  product_quadrature;

  always_ff @(posedge clk) begin
    {product[0], product[1]} <= booth_sum({operand_c, operand_b, operand_a}, {digits_c, digits_b, digits_a});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      product_second <= 1'b0;
      product_quadrature <= 1'b0;
    end else begin
      accumulating <= multiplying;
      product_second <= !multiply_first;
      product_quadrature <= multiply_quadrature;
    end
  end

  // ACCUMULATE STAGE
  // One register holds the base of every sum: the start of a component, loaded in its first
  // multiply cycle, then the first sum, loaded as it closes. A first sum and a first multiply
  // never share a cycle. The start is the rounding constant, with the entry 6 term at offset 0;
  // that term is formed when the chip moves into entry 6. The second sum closes the component,
  // and its rounded value is saturated on the way out, where the up-mix registers it before its
  // multipliers.
  word_t base;
  word_t total;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;

  assign total = base + product[0] + product[1];

  always_ff @(posedge clk) begin
    base <= ({PRODUCT_WIDTH{base_from_total}} & total) | ({PRODUCT_WIDTH{base_from_half}} & HALF)
            | ({PRODUCT_WIDTH{base_from_edge_q}} & edge_q) | ({PRODUCT_WIDTH{base_from_edge_i}} & edge_i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
    end else if (accumulating && product_second) begin
      if (product_quadrature) begin
        rounded_q <= 25'($signed(total) >>> 10);
      end else begin
        rounded_i <= 25'($signed(total) >>> 10);
      end
    end
  end

  // SATURATION
  function automatic logic signed [17:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd131071) begin
      return 18'sd131071;
    end else if (value < -25'sd131072) begin
      return -18'sd131072;
    end else begin
      return 18'(value);
    end
  endfunction

  assign out_i = saturate(rounded_i);
  assign out_q = saturate(rounded_q);

endmodule
