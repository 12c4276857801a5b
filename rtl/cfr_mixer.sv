// Complex mixer on time-shared Booth multipliers, one for the down-mix and two for the up-mix.
module cfr_mixer #(
  parameter bit UP           = 1'b0,   // 0: multiply by exp(-j theta), 1: by exp(+j theta)
  parameter int INPUT_WIDTH  = 16,
  parameter int OUTPUT_WIDTH = 17
) (
  input  logic                           clk,
  input  logic                           rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                     slot_cycle,  // the up-mix has no use for phase 2
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           step,        // phase 0: mix in this slot
  input  logic signed [INPUT_WIDTH-1:0]  in_i,
  input  logic signed [INPUT_WIDTH-1:0]  in_q,
  input  logic [11:0]                    cosine,      // {sign, magnitude}
  input  logic [11:0]                    sine,
  output logic signed [OUTPUT_WIDTH-1:0] out_i,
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

  logic mixing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixing <= 1'b0;
    end else if (slot_cycle[0]) begin
      mixing <= step;
    end
  end

  if (UP) begin : gen_up

    // UP-MIX PRODUCTS
    // Phase 1 forms vi cos and vq cos, phase 2 -vq sin and vi sin; the sums close in phase 3.
    word_t [1:0] product_i;
    word_t [1:0] product_q;
    word_t sum_i;
    word_t sum_q;
    word_t [1:0] earlier_i;
    word_t [1:0] earlier_q;
    logic [17:0] trig_digits;
    logic [17:0] negated_digits;

    assign trig_digits = booth_digits(slot_cycle[1] ? cosine : sine);

    always_comb begin
      negated_digits = trig_digits;
      for (int r = 0; r < DIGITS; r++) begin
        negated_digits[3*r+2] = !trig_digits[3*r+2];
      end
    end

    always_ff @(posedge clk) begin
      {product_i[0], product_i[1]} <= booth_product(slot_cycle[1] ? in_i : in_q,
                                                   slot_cycle[1] ? trig_digits : negated_digits);
      {product_q[0], product_q[1]} <= booth_product(slot_cycle[1] ? in_q : in_i, trig_digits);
      earlier_i <= product_i;
      earlier_q <= product_q;
    end

    assign sum_i = earlier_i[0] + earlier_i[1] + product_i[0] + product_i[1] + HALF;
    assign sum_q = earlier_q[0] + earlier_q[1] + product_q[0] + product_q[1] + HALF;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_i <= '0;
        out_q <= '0;
      end else if (mixing && slot_cycle[3]) begin
        out_i <= OUTPUT_WIDTH'($signed(sum_i) >>> 11);
        out_q <= OUTPUT_WIDTH'($signed(sum_q) >>> 11);
      end
    end

  end else begin : gen_down

    // DOWN-MIX PRODUCTS
    // One multiplier takes ei cos, eq sin, eq cos and -ei sin in phases 1, 2, 3 and the next
    // phase 0. zi closes in phase 3 and zq in the next phase 1, so the last product and its sum
    // wait for the following slot, however long the gap.
    logic        finishing;
    logic        multiplying;
    logic [11:0] trig;
    logic [17:0] trig_digits;
    logic [17:0] multiplier_digits;
    word_t [1:0] product;
    word_t [1:0] earlier;
    word_t       sum;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        finishing <= 1'b0;
      end else if (slot_cycle[3]) begin
        finishing <= mixing;
      end else if (slot_cycle[1]) begin
        finishing <= 1'b0;
      end
    end

    assign multiplying = slot_cycle[0] ? finishing : mixing && (slot_cycle[1] || slot_cycle[2] || slot_cycle[3]);
    assign trig = slot_cycle[1] || slot_cycle[3] ? cosine : sine;
    assign trig_digits = booth_digits(trig);

    always_comb begin
      multiplier_digits = trig_digits;
      for (int r = 0; r < DIGITS; r++) begin
        multiplier_digits[3*r+2] = trig_digits[3*r+2] ^ slot_cycle[0];
      end
    end

    always_ff @(posedge clk) begin
      if (multiplying) begin
        {product[0], product[1]} <= booth_product(slot_cycle[0] || slot_cycle[1] ? in_i : in_q, multiplier_digits);
        earlier <= product;
      end
    end

    assign sum = earlier[0] + earlier[1] + product[0] + product[1] + HALF;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_i <= '0;
        out_q <= '0;
      end else begin
        if (mixing && slot_cycle[3]) begin
          out_i <= OUTPUT_WIDTH'($signed(sum) >>> 11);
        end
        if (finishing && slot_cycle[1]) begin
          out_q <= OUTPUT_WIDTH'($signed(sum) >>> 11);
        end
      end
    end

  end

endmodule
