// Carrier sum, subtraction from the delayed input and the stage's output register.
module cfr_combine #(
  parameter int CARRIERS = 3,
  parameter int REBUILT_WIDTH = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   slot_start,
  input  logic                                   history_full,
  input  logic [31:0]                            delayed_sample,   // x(n) as {i, q}
  input  logic [CARRIERS-1:0][REBUILT_WIDTH-1:0] rebuilt_i,        // two's complement
  input  logic [CARRIERS-1:0][REBUILT_WIDTH-1:0] rebuilt_q,
  input  logic                                   output_symbol,
  input  logic                                   output_frame,
  output logic                                   out_valid,
  output logic [15:0]                            out_i,
  output logic [15:0]                            out_q,
  output logic                                   out_symbol,
  output logic                                   out_frame
);

  localparam int SUM_WIDTH = REBUILT_WIDTH + $clog2(CARRIERS + 1);
  localparam int RESULT_WIDTH = (SUM_WIDTH > 16 ? SUM_WIDTH : 16) + 1;

  logic signed [RESULT_WIDTH-1:0]         difference_i;
  logic signed [RESULT_WIDTH-1:0]         difference_q;
  logic [15:0]                            result_i;
  logic [15:0]                            result_q;

  // SUBTRACTION
  // The lanes load their rebuilt error as zero until the stage corrects, so the input then passes
  // unchanged. Gating it here put a stage-wide select and its buffer tree in front of the adders.
  // One sum of all terms, so that synthesis builds a single carry-save tree and one final adder.
  always_comb begin
    difference_i = RESULT_WIDTH'($signed(delayed_sample[31:16]));
    difference_q = RESULT_WIDTH'($signed(delayed_sample[15:0]));
    for (int c = 0; c < CARRIERS; c++) begin
      difference_i = difference_i - RESULT_WIDTH'($signed(rebuilt_i[c]));
      difference_q = difference_q - RESULT_WIDTH'($signed(rebuilt_q[c]));
    end
  end

  // SATURATION
  // The result fits 16 bits exactly when the bits above bit 15 all repeat its sign.
  logic fits_i;
  logic fits_q;
  logic negative_i;
  logic negative_q;

  assign fits_i = &difference_i[RESULT_WIDTH-1:15] | ~|difference_i[RESULT_WIDTH-1:15];
  assign fits_q = &difference_q[RESULT_WIDTH-1:15] | ~|difference_q[RESULT_WIDTH-1:15];
  assign negative_i = difference_i[RESULT_WIDTH-1];
  assign negative_q = difference_q[RESULT_WIDTH-1];
  assign result_i = fits_i ? difference_i[15:0] : {negative_i, {15{~negative_i}}};
  assign result_q = fits_q ? difference_q[15:0] : {negative_q, {15{~negative_q}}};

  // OUTPUT REGISTER
  // Loaded at the end of phase 0. Before the delay line is full its words were never written,
  // so the data keep their reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= 16'd0;
      out_q <= 16'd0;
      out_symbol <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= slot_start & history_full;
      out_symbol <= slot_start & history_full & output_symbol;
      out_frame <= slot_start & history_full & output_frame;
      if (slot_start && history_full) begin
        out_i <= result_i;
        out_q <= result_q;
      end
    end
  end

endmodule
