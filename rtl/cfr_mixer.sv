// Complex mixer on two time-shared Booth multipliers.
module cfr_mixer #(
  parameter bit UP           = 1'b0,   // 0: multiply by exp(-j theta), 1: by exp(+j theta)
  parameter int INPUT_WIDTH  = 16,
  parameter int OUTPUT_WIDTH = 17
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           slot_start,  // phase 0 of a slot
  input  logic                           step,        // phase 0: mix in this slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           mute,        // up: the output loads zero; down: unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [INPUT_WIDTH-1:0]  in_i,
  input  logic signed [INPUT_WIDTH-1:0]  in_q,
  input  logic [11:0]                    cosine,      // {sign, magnitude}
  input  logic [11:0]                    sine,        // down: phase 1 only
  output logic signed [OUTPUT_WIDTH-1:0] out_i,       // down: zi, then zq from phase 2 of the next slot
  output logic signed [OUTPUT_WIDTH-1:0] out_q
);

  localparam int MULTIPLICAND_WIDTH = INPUT_WIDTH;
  localparam int DIGITS = 6;
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 13;

  typedef logic [PRODUCT_WIDTH-1:0] word_t;

  localparam word_t HALF = word_t'(1) << 10;   // rnd(., 11)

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

  // Sum of two Booth products and a constant in carry-save form, modulo 2^PRODUCT_WIDTH, from one
  // reduction tree. Rows as in booth_product; the constant rows of both and the extra constant
  // are one row.
  function automatic logic [2*PRODUCT_WIDTH-1:0] booth_pair_sum(
    input logic signed [MULTIPLICAND_WIDTH-1:0] first_multiplicand,
    input logic [3*DIGITS-1:0]                  first_digits,
    input logic signed [MULTIPLICAND_WIDTH-1:0] second_multiplicand,
    input logic [3*DIGITS-1:0]                  second_digits,
    input logic [PRODUCT_WIDTH-1:0]             constant
  );
    logic [PRODUCT_WIDTH-1:0]    rows [2*DIGITS+3];
    logic [MULTIPLICAND_WIDTH:0] extended;
    logic [MULTIPLICAND_WIDTH:0] selected;
    logic [3*DIGITS-1:0]         digits;
    logic [PRODUCT_WIDTH-1:0]    first;
    logic [PRODUCT_WIDTH-1:0]    second;
    logic [PRODUCT_WIDTH-1:0]    third;
    int                          count;
    int                          reduced;

    // PARTIAL PRODUCTS
    rows[2*DIGITS] = '0;
    rows[2*DIGITS+1] = '0;
    rows[2*DIGITS+2] = constant;
    for (int p = 0; p < 2; p++) begin
      extended = p == 0 ? {first_multiplicand[MULTIPLICAND_WIDTH-1], first_multiplicand}
                        : {second_multiplicand[MULTIPLICAND_WIDTH-1], second_multiplicand};
      digits = p == 0 ? first_digits : second_digits;
      for (int r = 0; r < DIGITS; r++) begin
        for (int i = 0; i <= MULTIPLICAND_WIDTH; i++) begin
          selected[i] = ((digits[3*r] & extended[i]) | (digits[3*r+1] & (i > 0 ? extended[i-1] : 1'b0)))
                        ^ digits[3*r+2];
        end
        selected[MULTIPLICAND_WIDTH] = !selected[MULTIPLICAND_WIDTH];
        rows[p*DIGITS+r] = PRODUCT_WIDTH'(selected) << (2 * r);
        rows[2*DIGITS+p][2*r] = digits[3*r+2];
        rows[2*DIGITS+2] = rows[2*DIGITS+2] - (PRODUCT_WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * r));
      end
    end

    // CARRY-SAVE REDUCTION
    count = 2 * DIGITS + 3;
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

  // Booth digits of a sign and magnitude pair; the sign flips every digit.
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] bits;
    logic [17:0] digits;
    bits = {1'b0, value[10:0], 1'b0};
    for (int r = 0; r < 6; r++) begin
      digits[3*r] = bits[2*r+1] ^ bits[2*r];
      digits[3*r+1] = (bits[2*r+2] & !bits[2*r+1] & !bits[2*r]) | (!bits[2*r+2] & bits[2*r+1] & bits[2*r]);
      digits[3*r+2] = bits[2*r+2] ^ value[11];
    end
    return digits;
  endfunction

  // SLOT PHASES
  // Phases 1 to 3 of a slot that mixes. They are counted here, so that the sequencer's phase
  // flops drive no multiplier, and qualified by step, so that synthesis keeps them apart from
  // the other units' copies.
  logic [3:1] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:1], slot_start && step};
    end
  end

  if (UP) begin : gen_up

    // UP-MIX OPERANDS
    // Both multipliers take vi in phase 1 and vq in phase 2, so one operand register serves
    // both. It is loaded a cycle ahead, which also gives the input's saturation its own cycle.
    logic signed [INPUT_WIDTH-1:0] factor;
    logic [17:0] digits_i;
    logic [17:0] digits_q;
    logic [17:0] cosine_digits;
    logic [17:0] sine_digits;
    logic [17:0] negated_sine_digits;

    assign cosine_digits = booth_digits(cosine);
    assign sine_digits = booth_digits(sine);

    always_comb begin
      negated_sine_digits = sine_digits;
      for (int r = 0; r < DIGITS; r++) begin
        negated_sine_digits[3*r+2] = !sine_digits[3*r+2];
      end
    end

    always_ff @(posedge clk) begin
      if (phase[1]) begin
        factor <= in_q;
        digits_i <= negated_sine_digits;
        digits_q <= cosine_digits;
      end else begin
        factor <= in_i;
        digits_i <= cosine_digits;
        digits_q <= sine_digits;
      end
    end

    // UP-MIX PRODUCTS
    // Phase 1 forms vi cos and vi sin, phase 2 -vq sin and vq cos; the sums close in phase 3.
    word_t [1:0] product_i;
    word_t [1:0] product_q;
    word_t [1:0] earlier_i;
    word_t [1:0] earlier_q;
    word_t sum_i;
    word_t sum_q;

    always_ff @(posedge clk) begin
      {product_i[0], product_i[1]} <= booth_product(factor, digits_i);
      {product_q[0], product_q[1]} <= booth_product(factor, digits_q);
      earlier_i <= product_i;
      earlier_q <= product_q;
    end

    assign sum_i = earlier_i[0] + earlier_i[1] + product_i[0] + product_i[1] + HALF;
    assign sum_q = earlier_q[0] + earlier_q[1] + product_q[0] + product_q[1] + HALF;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_i <= '0;
        out_q <= '0;
      end else if (phase[3]) begin
        out_i <= mute ? '0 : OUTPUT_WIDTH'($signed(sum_i) >>> 11);
        out_q <= mute ? '0 : OUTPUT_WIDTH'($signed(sum_q) >>> 11);
      end
    end

  end else begin : gen_down

    // DOWN-MIX PRODUCTS
    // Two multipliers take ei cos and eq sin in phase 2, eq cos and -ei sin in phase 3, from
    // operands and digits registered in the phase before, and share one reduction tree with the
    // rounding constant. The sine's digits come straight from
    // the table in phase 1, since the table word only reaches its register at the end of it.
    // zi closes in phase 3 and goes out at once; zq closes in the cycle after and waits for
    // phase 1 of the next slot, however long the gap, so that out_i carries zi and then zq for a
    // filter that multiplies it straight from this register.
    logic        after_last;     // the cycle after phase 3
    logic        finishing;
    logic        closing;
    logic signed [MULTIPLICAND_WIDTH-1:0] operand_cosine;
    logic signed [MULTIPLICAND_WIDTH-1:0] operand_sine;
    logic [17:0] digits_cosine;
    logic [17:0] digits_sine;
    logic [17:0] negated_digits_sine;
    word_t [1:0] product;
    word_t       sum;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        after_last <= 1'b0;
        finishing <= 1'b0;
        closing <= 1'b0;
      end else begin
        after_last <= phase[3];
        closing <= slot_start && finishing;
        if (phase[3]) begin
          finishing <= 1'b1;
        end else if (slot_start) begin
          finishing <= 1'b0;
        end
      end
    end

    always_comb begin
      negated_digits_sine = digits_sine;
      for (int r = 0; r < DIGITS; r++) begin
        negated_digits_sine[3*r+2] = !digits_sine[3*r+2];
      end
    end

    always_ff @(posedge clk) begin
      operand_cosine <= phase[2] ? in_q : in_i;
      operand_sine <= phase[2] ? in_i : in_q;
      digits_cosine <= booth_digits(cosine);
      digits_sine <= phase[2] ? negated_digits_sine : booth_digits(sine);
      {product[0], product[1]} <= booth_pair_sum(operand_cosine, digits_cosine, operand_sine, digits_sine, HALF);
    end

    assign sum = product[0] + product[1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_i <= '0;
        out_q <= '0;
      end else begin
        if (phase[3]) begin
          out_i <= OUTPUT_WIDTH'($signed(sum) >>> 11);
        end else if (closing) begin
          out_i <= out_q;
        end
        if (after_last) begin
          out_q <= OUTPUT_WIDTH'($signed(sum) >>> 11);
        end
      end
    end

  end

endmodule
