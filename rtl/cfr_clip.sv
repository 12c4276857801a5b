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
  logic [1:0]         write_slot_next;
  logic [1:0]         read_slot_next;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;
  logic [15:0]        saturated_i;
  logic [15:0]        saturated_q;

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
      write_slot <= write_slot_next;
      read_slot <= read_slot_next;
    end
  end

  assign write_slot_next = write_slot + 2'(slot_start);
  assign read_slot_next = read_slot + 2'(limit_valid);

  // ENTRY SELECTS
  // The pointers select 16-bit words and would each drive a long fanout tree. I and Q get their
  // own one-hot copies, decoded from the pointers' next values and kept apart in synthesis.
  logic [1:0][IN_FLIGHT-1:0] write_select;   // I, Q
  logic [1:0][IN_FLIGHT-1:0] read_select;
  logic [1:0]                slot_match;     // read_slot == write_slot

  for (genvar p = 0; p < 2; p++) begin : gen_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select[p] <= IN_FLIGHT'(1);
        read_select[p] <= IN_FLIGHT'(1);
        slot_match[p] <= 1'b1;
      end else begin
        write_select[p] <= IN_FLIGHT'(1) << write_slot_next;
        read_select[p] <= IN_FLIGHT'(1) << read_slot_next;
        slot_match[p] <= write_slot_next == read_slot_next;
      end
    end
  end

  // SAMPLE, THEN ERROR
  // Inside the threshold the core returns the input, so the difference is zero without a select.
  logic [15:0] pending_i;
  logic [15:0] pending_q;

  always_comb begin
    pending_i = '0;
    pending_q = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      pending_i = pending_i | (held_i[e] & {16{read_select[0][e]}});
      pending_q = pending_q | (held_q[e] & {16{read_select[1][e]}});
    end
  end

  assign difference_i = 18'($signed(pending_i)) - 18'(limit_i);
  assign difference_q = 18'($signed(pending_q)) - 18'(limit_q);

  // SATURATION
  // At a threshold of 1 or 2 the core may return a point across the origin from a full-scale input,
  // and the difference then passes the 16-bit range by up to two LSB. Bit 16 still holds its sign,
  // so only bits 16 and 15 are compared.
  assign saturated_i = (difference_i[16] == difference_i[15]) ? difference_i[15:0]
                                                              : {difference_i[16], {15{~difference_i[16]}}};
  assign saturated_q = (difference_q[16] == difference_q[15]) ? difference_q[15:0]
                                                              : {difference_q[16], {15{~difference_q[16]}}};

  // At the fastest rate e(t - 4) and x(t) meet on one entry in phase 0 of slot t, and the sample
  // wins because the error leaves through the bypass below.
  for (genvar e = 0; e < IN_FLIGHT; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (limit_valid && read_select[0][e]) begin
        held_i[e] <= saturated_i;
      end
      if (slot_start && write_select[0][e]) begin
        held_i[e] <= sample_i;
      end
    end

    always_ff @(posedge clk) begin
      if (limit_valid && read_select[1][e]) begin
        held_q[e] <= saturated_q;
      end
      if (slot_start && write_select[1][e]) begin
        held_q[e] <= sample_q;
      end
    end
  end

  // ERROR OF THE SLOT
  // The core takes a fixed 16 cycles while slots may stretch, so e(t) waits in its entry for slot
  // t + 4. At the fastest rate it comes out in phase 0 of that slot and is taken straight from the
  // subtraction.
  logic [15:0] slot_word_i;
  logic [15:0] slot_word_q;

  always_comb begin
    slot_word_i = '0;
    slot_word_q = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      slot_word_i = slot_word_i | (held_i[e] & {16{write_select[0][e]}});
      slot_word_q = slot_word_q | (held_q[e] & {16{write_select[1][e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      error_i <= (limit_valid && slot_match[0]) ? saturated_i : slot_word_i;
      error_q <= (limit_valid && slot_match[1]) ? saturated_q : slot_word_q;
    end
  end

  // ASSERTIONS
  // The difference before saturation stays within two LSB of the 16-bit range.
  assert property (@(posedge clk) !limit_valid
                   || (difference_i <= 18'sd32768 && difference_i >= -18'sd32770
                       && difference_q <= 18'sd32768 && difference_q >= -18'sd32770));

endmodule
