// Root-raised-cosine 1:8 interpolator over a seven-chip history on three time-shared multipliers.
module cfr_interpolator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         slot_cycle,
  input  logic               load,          // phase 3: shift in the newest chip
  input  logic signed [19:0] chip_i,
  input  logic signed [19:0] chip_q,
  input  logic               step,          // phase 0: interpolate one sample in this slot
  input  logic [2:0]         offset,        // phase 0: sample position after the newest centre
  output logic signed [17:0] out_i,         // from the end of phase 2
  output logic signed [17:0] out_q          // from the cycle after phase 3
);

  localparam int CHIPS = 7;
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

  // CHIP HISTORY
  // Entry k holds the chip 8 k + offset samples after the output sample, which takes tap h[offset + 8 k].
  logic signed [19:0] history_i [CHIPS];
  logic signed [19:0] history_q [CHIPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHIPS; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
    end else if (load && slot_cycle[3]) begin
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
  logic        interpolating;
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
      interpolating <= 1'b0;
      held_offset <= '0;
    end else if (slot_cycle[0]) begin
      interpolating <= step;
      held_offset <= offset;
    end
  end

  assign current_offset = slot_cycle[0] ? offset : held_offset;
  assign multiplying = slot_cycle[0] ? step : interpolating && (slot_cycle[1] || slot_cycle[2] || slot_cycle[3]);
  assign second = slot_cycle[1] || slot_cycle[3];
  assign quadrature = slot_cycle[2] || slot_cycle[3];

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

  always_comb begin
    digits_a = '0;
    digits_b = '0;
    digits_c = '0;
    for (int o = 0; o < 8; o++) begin
      if (current_offset == 3'(o)) begin
        digits_a = second ? tap_digits(24 + o) : tap_digits(16 + o);
        digits_b = second ? tap_digits(32 + o) : tap_digits(8 + o);
        digits_c = second ? tap_digits(40 + o) : tap_digits(o);
      end
    end
  end

  // The first sum of a component starts from the rounding constant and the entry 6 term,
  // -55 w = 8 w + w - 64 w, formed here to keep it out of the accumulate cycle.
  logic signed [19:0] edge_sample;
  word_t edge_chip;
  word_t product_a [2];
  word_t product_b [2];
  word_t product_c [2];
  word_t start;
  logic  accumulating;
  logic  product_second;
  logic  product_quadrature;

  assign edge_sample = current_offset == 3'd0 ? (quadrature ? history_q[6] : history_i[6]) : '0;
  assign edge_chip = word_t'(edge_sample);

  always_ff @(posedge clk) begin
    {product_a[0], product_a[1]} <= booth_product(operand_a, digits_a);
    {product_b[0], product_b[1]} <= booth_product(operand_b, digits_b);
    {product_c[0], product_c[1]} <= booth_product(operand_c, digits_c);
    start <= HALF + (edge_chip << 3) + edge_chip - (edge_chip << 6);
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
  // The second sum of a component closes it and saturates.
  word_t accumulator;
  word_t base;
  word_t total;
  logic signed [24:0] rounded;
  logic signed [17:0] saturated;

  assign base = product_second ? accumulator : start;
  assign total = base + product_a[0] + product_a[1] + product_b[0] + product_b[1] + product_c[0] + product_c[1];
  assign rounded = 25'($signed(total) >>> 10);

  always_comb begin
    if (rounded > 25'sd131071) begin
      saturated = 18'sd131071;
    end else if (rounded < -25'sd131072) begin
      saturated = -18'sd131072;
    end else begin
      saturated = 18'(rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulating && !product_second) begin
      accumulator <= total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (accumulating && product_second) begin
      if (product_quadrature) begin
        out_q <= saturated;
      end else begin
        out_i <= saturated;
      end
    end
  end

endmodule
