// CORDIC magnitude limit that scales a complex value down to a given magnitude.
module cfr_magnitude_limit #(
  parameter int DATA_WIDTH           = 16,
  parameter int LIMIT_WIDTH          = 16,
  parameter int ITERATIONS_PER_STAGE = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic signed [DATA_WIDTH-1:0] in_i,
  input  logic signed [DATA_WIDTH-1:0] in_q,
  input  logic        [LIMIT_WIDTH-1:0] in_limit,
  output logic                         out_valid,
  output logic signed [DATA_WIDTH:0]   out_i,   // one bit wider: the rotated value may pass full scale by a few LSB
  output logic signed [DATA_WIDTH:0]   out_q,
  output logic                         out_active
);

  localparam int ITERATIONS  = 16;
  localparam int STAGES      = ITERATIONS / ITERATIONS_PER_STAGE;
  localparam int COUNT_WIDTH = $clog2(ITERATIONS_PER_STAGE);
  localparam int VECTOR_WIDTH   = DATA_WIDTH + 4;   // two guard bits, sign, CORDIC gain
  localparam int ROTATION_WIDTH = LIMIT_WIDTH + 4;
  localparam int BOUND_WIDTH    = LIMIT_WIDTH + 3;
  localparam int ABS_WIDTH      = DATA_WIDTH + 1;

  localparam logic [15:0] A_Q = 16'd53961;   // CORDIC gain, 2^-15 units
  localparam logic [15:0] B_Q = 16'd19898;   // inverse gain

  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT  = COUNT_WIDTH'(ITERATIONS_PER_STAGE - 1);
  localparam logic [COUNT_WIDTH-1:0] FINAL_COUNT = COUNT_WIDTH'(ITERATIONS_PER_STAGE - 2);

  typedef logic signed [VECTOR_WIDTH-1:0]   vector_t;
  typedef logic signed [ROTATION_WIDTH-1:0] rotation_t;

  // ENTRY: FLIP, ITERATION 0, LIMIT PRODUCTS
  logic signed [ABS_WIDTH-1:0] wide_i;
  logic signed [ABS_WIDTH-1:0] wide_q;
  logic signed [ABS_WIDTH-1:0] abs_i;
  logic signed [ABS_WIDTH-1:0] abs_q;
  logic                        entry_flip;
  logic                        entry_sign;   // decision of iteration 0
  vector_t                     entry_x;
  vector_t                     entry_y;
  logic [LIMIT_WIDTH+15:0]     rotation_product;
  logic [LIMIT_WIDTH+15:0]     bound_product;

  assign wide_i = ABS_WIDTH'(in_i);
  assign wide_q = ABS_WIDTH'(in_q);
  assign entry_flip = in_i[DATA_WIDTH-1];
  assign abs_i = entry_flip ? -wide_i : wide_i;
  assign abs_q = in_q[DATA_WIDTH-1] ? -wide_q : wide_q;
  assign entry_sign = entry_flip ? (in_q[DATA_WIDTH-1] || in_q == '0) : !in_q[DATA_WIDTH-1];

  // After the flip X is |4 vi|, and iteration 0 adds |Y| to it whatever the decision.
  assign entry_x = (vector_t'(abs_i) + vector_t'(abs_q)) <<< 2;
  assign entry_y = entry_sign ? (vector_t'(abs_q) - vector_t'(abs_i)) <<< 2
                              : (vector_t'(abs_i) - vector_t'(abs_q)) <<< 2;

  assign rotation_product = in_limit * B_Q;
  assign bound_product = in_limit * A_Q;

  // STAGE REGISTERS
  logic                          stage_valid [STAGES];
  logic [COUNT_WIDTH-1:0]        stage_count [STAGES];
  vector_t                       stage_x     [STAGES];
  vector_t                       stage_y     [STAGES];
  rotation_t                     stage_rx    [STAGES];
  rotation_t                     stage_ry    [STAGES];
  logic [BOUND_WIDTH-1:0]        stage_bound [STAGES];
  logic signed [DATA_WIDTH-1:0]  stage_i     [STAGES];
  logic signed [DATA_WIDTH-1:0]  stage_q     [STAGES];
  logic                          stage_flip  [STAGES];
  logic                          first_sign;   // iteration 0 decision, held in stage 0

  vector_t   next_x  [STAGES];
  vector_t   next_y  [STAGES];
  rotation_t next_rx [STAGES];
  rotation_t next_ry [STAGES];
  logic      handoff [STAGES];

  // ITERATIONS
  for (genvar s = 0; s < STAGES; s++) begin : gen_iteration
    localparam int BASE_SHIFT = s * ITERATIONS_PER_STAGE + 1;

    vector_t   shifted_x;
    vector_t   shifted_y;
    rotation_t shifted_rx;
    rotation_t shifted_ry;
    logic      positive;

    assign shifted_x  = (stage_x[s]  >>> BASE_SHIFT) >>> stage_count[s];
    assign shifted_y  = (stage_y[s]  >>> BASE_SHIFT) >>> stage_count[s];
    assign shifted_rx = (stage_rx[s] >>> BASE_SHIFT) >>> stage_count[s];
    assign shifted_ry = (stage_ry[s] >>> BASE_SHIFT) >>> stage_count[s];
    assign positive = !stage_y[s][VECTOR_WIDTH-1];

    assign next_x[s] = positive ? stage_x[s] + shifted_y : stage_x[s] - shifted_y;
    assign next_y[s] = positive ? stage_y[s] - shifted_x : stage_y[s] + shifted_x;

    if (s == 0) begin : gen_first
      // ROTATION ITERATIONS 0 AND 1
      // Stage 0 holds RX0 = (L B_Q) >> 13 with RY0 = 0. Iteration 0 only sets RY1 = +-RX0, so it is
      // folded into iteration 1 as one adder with carry-in, keeping the negation out of the path.
      rotation_t half;
      logic      odd;
      logic      same;
      logic      extra;
      rotation_t first_rx;
      rotation_t first_ry;

      assign half  = stage_rx[0] >>> 1;
      assign odd   = stage_rx[0][0];
      assign same  = first_sign == positive;
      assign extra = !first_sign && odd;
      assign first_rx = stage_rx[0] + (same ? ~half : half) + ROTATION_WIDTH'(same ? !extra : extra);
      assign first_ry = (first_sign ? stage_rx[0] : ~stage_rx[0]) + (positive ? half : ~half)
                        + ROTATION_WIDTH'(!first_sign) + ROTATION_WIDTH'(!positive);

      assign next_rx[0] = stage_count[0] == '0 ? first_rx
                        : positive ? stage_rx[0] - shifted_ry : stage_rx[0] + shifted_ry;
      assign next_ry[0] = stage_count[0] == '0 ? first_ry
                        : positive ? stage_ry[0] + shifted_rx : stage_ry[0] - shifted_rx;
    end else begin : gen_later
      assign next_rx[s] = positive ? stage_rx[s] - shifted_ry : stage_rx[s] + shifted_ry;
      assign next_ry[s] = positive ? stage_ry[s] + shifted_rx : stage_ry[s] - shifted_rx;
    end

    assign handoff[s] = stage_valid[s] && stage_count[s] == LAST_COUNT;
  end

  // STAGE CONTROL
  logic finish;

  assign finish = stage_valid[STAGES-1] && stage_count[STAGES-1] == FINAL_COUNT;

  for (genvar s = 0; s < STAGES; s++) begin : gen_control
    logic load;
    logic done;

    if (s == 0) begin : gen_load_first
      assign load = in_valid;
    end else begin : gen_load_later
      assign load = handoff[s-1];
    end

    if (s == STAGES - 1) begin : gen_done_last
      assign done = finish;
    end else begin : gen_done_later
      assign done = handoff[s];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_count[s] <= '0;
      end else if (load) begin
        stage_valid[s] <= 1'b1;
        stage_count[s] <= '0;
      end else if (done) begin
        stage_valid[s] <= 1'b0;
      end else if (stage_valid[s]) begin
        stage_count[s] <= stage_count[s] + 1'b1;
      end
    end

    if (s == 0) begin : gen_data_first
      always_ff @(posedge clk) begin
        if (load) begin
          stage_x[0]     <= entry_x;
          stage_y[0]     <= entry_y;
          stage_rx[0]    <= ROTATION_WIDTH'(rotation_product >> 13);
          stage_ry[0]    <= '0;
          stage_bound[0] <= BOUND_WIDTH'(bound_product >> 13);
          stage_i[0]     <= in_i;
          stage_q[0]     <= in_q;
          stage_flip[0]  <= entry_flip;
          first_sign     <= entry_sign;
        end else if (stage_valid[0]) begin
          stage_x[0]  <= next_x[0];
          stage_y[0]  <= next_y[0];
          stage_rx[0] <= next_rx[0];
          stage_ry[0] <= next_ry[0];
        end
      end
    end else begin : gen_data_later
      always_ff @(posedge clk) begin
        if (load) begin
          stage_x[s]     <= next_x[s-1];
          stage_y[s]     <= next_y[s-1];
          stage_rx[s]    <= next_rx[s-1];
          stage_ry[s]    <= next_ry[s-1];
          stage_bound[s] <= stage_bound[s-1];
          stage_i[s]     <= stage_i[s-1];
          stage_q[s]     <= stage_q[s-1];
          stage_flip[s]  <= stage_flip[s-1];
        end else if (stage_valid[s]) begin
          stage_x[s]  <= next_x[s];
          stage_y[s]  <= next_y[s];
          stage_rx[s] <= next_rx[s];
          stage_ry[s] <= next_ry[s];
        end
      end
    end
  end

  // DECISION AND ROUNDING AFTER ITERATION 15
  // Iteration 15 is not formed on its own. Its step joins the bound comparison and the rounding
  // as one more operand of a single sum each, so the last cycle holds one carry-save level and one
  // adder. The step's shift is fixed at 15 here, since the last stage finishes only at that count.
  localparam int LAST = STAGES - 1;
  localparam int FINAL_SHIFT = ITERATIONS - 1;
  localparam int DECISION_WIDTH = VECTOR_WIDTH + 2;

  logic                        final_positive;
  vector_t                     final_step_x;
  rotation_t                   final_step_rx;
  rotation_t                   final_step_ry;
  logic                        final_flip;
  logic                        negate_i;
  logic                        negate_q;
  logic signed [DECISION_WIDTH-1:0] decision;
  logic                        outside;
  // The rounded value is within a few LSB of |v|, so its top bits only repeat the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  rotation_t                   rounded_i;
  rotation_t                   rounded_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [DATA_WIDTH:0]  limited_i;
  logic signed [DATA_WIDTH:0]  limited_q;

  assign final_positive = !stage_y[LAST][VECTOR_WIDTH-1];
  assign final_step_x   = stage_y[LAST] >>> FINAL_SHIFT;
  assign final_step_rx  = stage_ry[LAST] >>> FINAL_SHIFT;
  assign final_step_ry  = stage_rx[LAST] >>> FINAL_SHIFT;
  assign final_flip     = stage_flip[LAST];

  // X15 > bound, taken as the sign of X14 +- step - bound - 1
  assign decision = DECISION_WIDTH'(stage_x[LAST])
                  + (final_positive ? DECISION_WIDTH'(final_step_x) : ~DECISION_WIDTH'(final_step_x))
                  + ~DECISION_WIDTH'({1'b0, stage_bound[LAST]})
                  + DECISION_WIDTH'(!final_positive);
  assign outside = !decision[DECISION_WIDTH-1];

  // rnd(R, 2), or rnd(-R, 2) = (~R + 3) >> 2 when flipped, with R = R14 +- step
  assign negate_i = final_positive ^ final_flip;
  assign negate_q = !final_positive ^ final_flip;
  assign rounded_i = ((final_flip ? ~stage_rx[LAST] : stage_rx[LAST])
                      + (negate_i ? ~final_step_rx : final_step_rx)
                      + ROTATION_WIDTH'(2) + ROTATION_WIDTH'(final_flip) + ROTATION_WIDTH'(negate_i)) >>> 2;
  assign rounded_q = ((final_flip ? ~stage_ry[LAST] : stage_ry[LAST])
                      + (negate_q ? ~final_step_ry : final_step_ry)
                      + ROTATION_WIDTH'(2) + ROTATION_WIDTH'(final_flip) + ROTATION_WIDTH'(negate_q)) >>> 2;
  assign limited_i = (DATA_WIDTH + 1)'(rounded_i);
  assign limited_q = (DATA_WIDTH + 1)'(rounded_q);

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_active <= 1'b0;
      out_i      <= '0;
      out_q      <= '0;
    end else begin
      out_valid <= finish;
      if (finish) begin
        out_active <= outside;
        out_i      <= outside ? limited_i : (DATA_WIDTH + 1)'(stage_i[LAST]);
        out_q      <= outside ? limited_q : (DATA_WIDTH + 1)'(stage_q[LAST]);
      end
    end
  end

  // Inputs must be at least ITERATIONS_PER_STAGE cycles apart.
  always_ff @(posedge clk) begin
    assert (!in_valid || !stage_valid[0] || handoff[0]);
  end

endmodule
