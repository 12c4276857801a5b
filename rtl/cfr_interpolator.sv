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
  logic signed [19:0] history_i [CHIPS];
  logic signed [19:0] history_q [CHIPS];
  word_t              edge_i;   // rounding constant and the entry 6 term, -55 w = 8 w + w - 64 w
  word_t              edge_q;
  word_t              fifth_i;
  word_t              fifth_q;

  assign fifth_i = word_t'(history_i[5]);
  assign fifth_q = word_t'(history_q[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHIPS; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      edge_i <= HALF;
      edge_q <= HALF;
    end else if (load) begin
      edge_i <= HALF + (fifth_i << 3) + fifth_i - (fifth_i << 6);
      edge_q <= HALF + (fifth_q << 3) + fifth_q - (fifth_q << 6);
      history_i[0] <= chip_i;
      history_q[0] <= chip_q;
      for (int k = 1; k < CHIPS; k++) begin
        history_i[k] <= history_i[k-1];
        history_q[k] <= history_q[k-1];
      end
    end
  end

  // MULTIPLY STAGE
  // Multiplier a takes entries 2 and 3, b entries 1 and 4, c entries 0 and 5, for I in phases 0
  // and 1 and for Q in phases 2 and 3. Entry 6 only counts at offset 0, with tap h[48] = -55,
  // and is added by shifts in the first sum.
  logic [2:0]  held_offset;
  logic [2:0]  current_offset;
  logic        multiplying;
  logic        second;
  logic        quadrature;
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

  assign current_offset = phase[1] || phase[2] || phase[3] ? held_offset : offset;
  assign multiplying = slot_start ? step : phase[1] || phase[2] || phase[3];
  assign second = phase[1] || phase[3];
  assign quadrature = phase[2] || phase[3];

  always_comb begin
    if (quadrature) begin
      operand_a = second ? history_q[3] : history_q[2];
      operand_b = second ? history_q[4] : history_q[1];
      operand_c = second ? history_q[5] : history_q[0];
    end else begin
      operand_a = second ? history_i[3] : history_i[2];
      operand_b = second ? history_i[4] : history_i[1];
      operand_c = second ? history_i[5] : history_i[0];
    end
  end

  // TAP DIGITS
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

  assign offset_row = offset_digits(current_offset);
  assign {digits_a, digits_b, digits_c} = second ? offset_row[18*DIGITS-1:9*DIGITS] : offset_row[9*DIGITS-1:0];

  // The first sum of a component starts from the rounding constant, with the entry 6 term at
  // offset 0. That term is formed when the chip moves into entry 6.
  word_t product_a [2];
  word_t product_b [2];
  word_t product_c [2];
  word_t start;
  logic  accumulating;
  logic  product_second;
  logic  product_quadrature;


  always_ff @(posedge clk) begin
    {product_a[0], product_a[1]} <= booth_product(operand_a, digits_a);
    {product_b[0], product_b[1]} <= booth_product(operand_b, digits_b);
    {product_c[0], product_c[1]} <= booth_product(operand_c, digits_c);
    if (current_offset != 3'd0) begin
      start <= HALF;
    end else if (quadrature) begin
      start <= edge_q;
    end else begin
      start <= edge_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      product_second <= 1'b0;
      product_quadrature <= 1'b0;
    end else begin
      accumulating <= multiplying;
      product_second <= second;
      product_quadrature <= quadrature;
    end
  end

  // ACCUMULATE STAGE
  // The second sum of a component closes it. Its rounded value is saturated on the way out,
  // where the up-mix registers it before its multipliers.
  word_t accumulator;
  word_t base;
  word_t total;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;

  assign base = product_second ? accumulator : start;
  assign total = base + product_a[0] + product_a[1] + product_b[0] + product_b[1] + product_c[0] + product_c[1];

  always_ff @(posedge clk) begin
    if (accumulating && !product_second) begin
      accumulator <= total;
    end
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
