// Clipping error of the composite input against the stage's magnitude threshold.
module cfr_clip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic [15:0] sample_i,         // x(t), held through slot t
  input  logic [15:0] sample_q,
  input  logic [15:0] threshold,
  output logic [15:0] error_i,          // e(t), from phase 1 of slot t + 4 to phase 0 of the next
  output logic [15:0] error_q
);

  // Entry t mod 4 holds x(t) from slot t, then e(t) until slot t + 4 takes it.
  localparam int IN_FLIGHT = 4;

  logic               limit_valid;
  logic signed [16:0] limit_i;
  logic signed [16:0] limit_q;
  logic [15:0]        held_i [IN_FLIGHT];
  logic [15:0]        held_q [IN_FLIGHT];
  logic [1:0]         write_slot;
  logic [1:0]         read_slot;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  // LIMIT CORE
  // The threshold is taken with the sample, so a new value applies from the next slot.
  /* verilator lint_off PINCONNECTEMPTY */
  cfr_magnitude_limit #(
    .DATA_WIDTH           (16),
    .LIMIT_WIDTH          (16),
    .ITERATIONS_PER_STAGE (4)
  ) u_limit (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (slot_start),
    .in_i       (sample_i),
    .in_q       (sample_q),
    .in_limit   (threshold),
    .out_valid  (limit_valid),
    .out_i      (limit_i),
    .out_q      (limit_q),
    .out_active ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
    end else begin
      if (slot_start) begin
        write_slot <= write_slot + 2'd1;
      end
      if (limit_valid) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // SAMPLE, THEN ERROR
  // Inside the threshold the core returns the input, so the difference is zero without a select.
  assign difference_i = 18'($signed(held_i[read_slot])) - 18'(limit_i);
  assign difference_q = 18'($signed(held_q[read_slot])) - 18'(limit_q);

  // At the fastest rate e(t - 4) and x(t) meet on one entry in phase 0 of slot t, and the sample
  // wins because the error leaves through the bypass below.
  always_ff @(posedge clk) begin
    if (limit_valid) begin
      held_i[read_slot] <= difference_i[15:0];
      held_q[read_slot] <= difference_q[15:0];
    end
    if (slot_start) begin
      held_i[write_slot] <= sample_i;
      held_q[write_slot] <= sample_q;
    end
  end

  // ERROR OF THE SLOT
  // The core takes a fixed 16 cycles while slots may stretch, so e(t) waits in its entry for slot
  // t + 4. At the fastest rate it comes out in phase 0 of that slot and is taken straight from the
  // subtraction.
  logic bypass;

  assign bypass = limit_valid & (read_slot == write_slot);

  always_ff @(posedge clk) begin
    if (slot_start) begin
      error_i <= bypass ? difference_i[15:0] : held_i[write_slot];
      error_q <= bypass ? difference_q[15:0] : held_q[write_slot];
    end
  end

  // ASSERTIONS
  // The error of a 16-bit input never needs a seventeenth bit.
  assert property (@(posedge clk) !limit_valid
                   || (difference_i < 18'sd32768 && difference_i >= -18'sd32768
                       && difference_q < 18'sd32768 && difference_q >= -18'sd32768));

endmodule
