// Per-code magnitude limiter with the stage's LIMIT register file.
module cfr_code_limiter #(
  parameter int CARRIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // LIMIT REGISTERS
  input  logic        limit_write,
  input  logic [1:0]  limit_carrier,
  input  logic [3:0]  limit_code,
  input  logic [15:0] limit_write_data,
  input  logic [1:0]  limit_read_carrier,
  input  logic [3:0]  limit_read_code,
  output logic [15:0] limit_read_data,

  // COEFFICIENTS
  input  logic        lookup,           // with the coefficient read
  input  logic [5:0]  lookup_address,   // {carrier, code}
  input  logic        coefficient_valid,
  input  logic [27:0] coefficient_i,
  input  logic [27:0] coefficient_q,

  output logic        limited_valid,
  output logic [28:0] limited_i,        // one bit wider, as the core gives it
  output logic [28:0] limited_q
);

  // Limits are stored inverted so that the reset value 0xFFFF comes from plain reset flops.
  logic [15:0] limit_inverted [CARRIERS][16];
  logic [15:0] read_inverted;
  logic [1:0]  lookup_carrier;
  logic [3:0]  lookup_code;
  logic [15:0] lookup_inverted;
  logic [15:0] limit_selected;

  // REGISTER FILE
  // Each limit word has its own clock gate, opened by a bus write to it. The gates are also open
  // while the reset is asserted and in the cycle after, so that every word is cleared by a clock
  // edge as well: a simulator that starts with the reset already low sees no falling edge, and
  // the word would otherwise keep its random initial value. Outside a write the word's input is
  // the reset value, so those edges store it whichever way a simulator orders the gated clock
  // against the reset.
  logic        resetting;
  logic [15:0] write_inverted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  assign write_inverted = limit_write ? ~limit_write_data : '0;

  for (genvar c = 0; c < CARRIERS; c++) begin : gen_carrier
    for (genvar k = 0; k < 16; k++) begin : gen_code
      logic word_write;
      logic word_clk;

      assign word_write = limit_write && limit_carrier == 2'(c) && limit_code == 4'(k);

      cfr_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write || resetting),
        .scan_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      logic [15:0] word_inverted;

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_inverted <= '0;
        end else begin
          word_inverted <= write_inverted;
        end
      end

      assign limit_inverted[c][k] = word_inverted;
    end
  end

  // READBACK
  always_comb begin
    read_inverted = '1;
    for (int c = 0; c < CARRIERS; c++) begin
      if (limit_read_carrier == 2'(c)) begin
        read_inverted = limit_inverted[c][limit_read_code];
      end
    end
  end

  assign limit_read_data = ~read_inverted;

  // LIMIT OF THE CODE IN FLIGHT
  assign lookup_carrier = lookup_address[5:4];
  assign lookup_code = lookup_address[3:0];

  always_comb begin
    lookup_inverted = '1;
    for (int c = 0; c < CARRIERS; c++) begin
      if (lookup_carrier == 2'(c)) begin
        lookup_inverted = limit_inverted[c][lookup_code];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      limit_selected <= ~lookup_inverted;
    end
  end

  // NORMALISATION
  // The core works on 16 bits: both parts shift right by the smallest s that brings the larger
  // magnitude under 2^15, and a limited result shifts back by the same s. The coefficient is
  // captured at the macro's pins, s is found in the next cycle and the shift done in the one after.
  // Coefficients come at least four cycles apart, so the capture register holds through both.
  logic        captured_valid;
  logic signed [27:0] captured_i;
  logic signed [27:0] captured_q;
  logic [27:0] magnitude_i;
  logic [27:0] magnitude_q;
  logic [27:0] magnitude_or;
  logic [3:0]  shift;
  logic        shift_valid;
  logic [3:0]  shift_selected;
  logic [15:0] shift_limit;
  logic [23:0] limit_scaled;
  logic        normal_valid;
  logic signed [15:0] normal_i;
  logic signed [15:0] normal_q;
  logic [15:0] normal_limit;
  logic [3:0]  normal_shift;
  logic [3:0]  core_shift;
  logic        core_valid;
  logic signed [16:0] core_i;
  logic signed [16:0] core_q;
  logic        core_active;
  logic signed [27:0] normal_held_i;
  logic signed [27:0] normal_held_q;
  logic signed [27:0] core_coefficient_i;
  logic signed [27:0] core_coefficient_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      shift_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      captured_valid <= coefficient_valid;
      shift_valid <= captured_valid;
      normal_valid <= shift_valid;
    end
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (coefficient_valid) begin
      captured_i <= coefficient_i;
      captured_q <= coefficient_q;
    end
  end

  // SHIFT
  assign magnitude_i = captured_i[27] ? 28'(-captured_i) : captured_i;
  assign magnitude_q = captured_q[27] ? 28'(-captured_q) : captured_q;
  assign magnitude_or = magnitude_i | magnitude_q;

  always_comb begin
    shift = '0;
    for (int b = 15; b < 28; b++) begin
      if (magnitude_or[b]) begin
        shift = 4'(b - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (captured_valid) begin
      shift_selected <= shift;
      shift_limit <= limit_selected;
    end
  end

  // SCALED INPUTS
  assign limit_scaled = {shift_limit, 8'd0} >> shift_selected;

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      normal_i <= 16'(captured_i >>> shift_selected);
      normal_q <= 16'(captured_q >>> shift_selected);
      normal_limit <= (limit_scaled[23:16] != '0) ? 16'hFFFF : limit_scaled[15:0];
      normal_shift <= shift_selected;
      normal_held_i <= captured_i;
      normal_held_q <= captured_q;
    end
  end

  // LIMIT CORE
  cfr_magnitude_limit #(
    .DATA_WIDTH           (16),
    .LIMIT_WIDTH          (16),
    .ITERATIONS_PER_STAGE (4)
  ) u_limit (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (normal_valid),
    .in_i       (normal_i),
    .in_q       (normal_q),
    .in_limit   (normal_limit),
    .out_valid  (core_valid),
    .out_i      (core_i),
    .out_q      (core_q),
    .out_active (core_active)
  );

  // The unshifted coefficient and its shift wait beside the core. Inputs come at least four
  // cycles apart and the core holds one result per 16 cycles of latency, so a queue of four
  // entries keeps them in step.
  logic signed [27:0] wait_i     [4];
  logic signed [27:0] wait_q     [4];
  logic [3:0]         wait_shift [4];
  logic [1:0]         wait_write;
  logic [1:0]         wait_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_write <= '0;
      wait_read <= '0;
    end else begin
      if (normal_valid) begin
        wait_write <= wait_write + 1'b1;
      end
      if (core_valid) begin
        wait_read <= wait_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      wait_i[wait_write] <= normal_held_i;
      wait_q[wait_write] <= normal_held_q;
      wait_shift[wait_write] <= normal_shift;
    end
  end

  assign core_coefficient_i = wait_i[wait_read];
  assign core_coefficient_q = wait_q[wait_read];
  assign core_shift = wait_shift[wait_read];

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limited_valid <= 1'b0;
    end else begin
      limited_valid <= core_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_valid) begin
      limited_i <= core_active ? 29'(29'($signed(core_i)) <<< core_shift) : 29'(core_coefficient_i);
      limited_q <= core_active ? 29'(29'($signed(core_q)) <<< core_shift) : 29'(core_coefficient_q);
    end
  end

endmodule
