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

  // The bound is needed only by the last stage, so its product is formed at the first handoff.
  assign rotation_product = in_limit * B_Q;

  // STAGE REGISTERS
  logic                          stage_valid [STAGES];
  logic [COUNT_WIDTH-1:0]        stage_count [STAGES];
  vector_t                       stage_x     [STAGES];
  vector_t                       stage_y     [STAGES];
  rotation_t                     stage_rx    [STAGES];
  rotation_t                     stage_ry    [STAGES];
  logic [LIMIT_WIDTH-1:0]        first_limit;
  logic [BOUND_WIDTH-1:0]        stage_bound [1:STAGES-1];
  logic signed [DATA_WIDTH-1:0]  stage_i     [STAGES];
  logic signed [DATA_WIDTH-1:0]  stage_q     [STAGES];
  logic                          stage_flip  [STAGES];

  vector_t   next_x  [STAGES];
  vector_t   next_y  [STAGES];
  rotation_t next_rx [STAGES];
  rotation_t next_ry [STAGES];
  logic      handoff [STAGES];

  // CONTROL COPIES
  // Every stage control drives all four words of its stage, far beyond the fanout of one flop.
  // Each word group therefore gets its own copy of the count, the valid flag, the load and the
  // sign of Y, formed from the next-state logic of the originals so that it always equals them.
  // The keep attribute stops synthesis from merging the copies back into one register.
  localparam int GROUPS   = 4;
  localparam int GROUP_X  = 0;
  localparam int GROUP_Y  = 1;
  localparam int GROUP_RX = 2;
  localparam int GROUP_RY = 3;

  logic                   load       [STAGES];
  logic                   done       [STAGES];
  logic                   valid_next [STAGES];
  logic [COUNT_WIDTH-1:0] count_next [STAGES];
  logic                   sign_next  [STAGES];
  logic                   load_next  [1:STAGES-1];
  logic                   finish_next;

  // The copies are packed vectors: synthesis would take an unpacked array without reset for a memory.
  logic [STAGES-1:0][GROUPS-1:0][COUNT_WIDTH-1:0] group_count;
  logic [STAGES-1:0][GROUPS-1:0]                  group_valid;
  logic [STAGES-1:0][GROUPS-1:0]                  group_positive;
  logic [STAGES-1:1][GROUPS-1:0]                  group_load;   // stage 0 loads on in_valid
  logic [STAGES-1:1][2:0]                         hold_load;    // I, Q, bound and flip held through a stage
  logic [1:0]                                     first_sign;   // iteration 0 decision for RX and RY
  logic [1:0]                                     finish_copy;  // I with the active flag, Q

  // ITERATIONS
  for (genvar s = 0; s < STAGES; s++) begin : gen_iteration
    localparam int BASE_SHIFT = s * ITERATIONS_PER_STAGE + 1;

    vector_t   shifted_x;
    vector_t   shifted_y;
    rotation_t shifted_rx;
    rotation_t shifted_ry;

    assign shifted_y  = (stage_y[s]  >>> BASE_SHIFT) >>> group_count[s][GROUP_X];
    assign shifted_x  = (stage_x[s]  >>> BASE_SHIFT) >>> group_count[s][GROUP_Y];
    assign shifted_ry = (stage_ry[s] >>> BASE_SHIFT) >>> group_count[s][GROUP_RX];
    assign shifted_rx = (stage_rx[s] >>> BASE_SHIFT) >>> group_count[s][GROUP_RY];

    assign next_x[s] = group_positive[s][GROUP_X] ? stage_x[s] + shifted_y : stage_x[s] - shifted_y;
    assign next_y[s] = group_positive[s][GROUP_Y] ? stage_y[s] - shifted_x : stage_y[s] + shifted_x;

    if (s == 0) begin : gen_first
      // ROTATION ITERATIONS 0 AND 1
      // Stage 0 holds RX0 = (L B_Q) >> 13 with RY0 = 0. Iteration 0 only sets RY1 = +-RX0, so it is
      // folded into iteration 1 as one adder with carry-in, keeping the negation out of the path.
      rotation_t half;
      logic      odd;
      logic      same;
      logic      extra;
      logic      positive_rx;
      logic      positive_ry;
      rotation_t first_rx;
      rotation_t first_ry;

      assign positive_rx = group_positive[0][GROUP_RX];
      assign positive_ry = group_positive[0][GROUP_RY];
      assign half  = stage_rx[0] >>> 1;
      assign odd   = stage_rx[0][0];
      assign same  = first_sign[0] == positive_rx;
      assign extra = !first_sign[0] && odd;
      assign first_rx = stage_rx[0] + (same ? ~half : half) + ROTATION_WIDTH'(same ? !extra : extra);
      assign first_ry = (first_sign[1] ? stage_rx[0] : ~stage_rx[0]) + (positive_ry ? half : ~half)
                        + ROTATION_WIDTH'(!first_sign[1]) + ROTATION_WIDTH'(!positive_ry);

      assign next_rx[0] = group_count[0][GROUP_RX] == '0 ? first_rx
                        : positive_rx ? stage_rx[0] - shifted_ry : stage_rx[0] + shifted_ry;
      assign next_ry[0] = group_count[0][GROUP_RY] == '0 ? first_ry
                        : positive_ry ? stage_ry[0] + shifted_rx : stage_ry[0] - shifted_rx;
    end else begin : gen_later
      assign next_rx[s] = group_positive[s][GROUP_RX] ? stage_rx[s] - shifted_ry : stage_rx[s] + shifted_ry;
      assign next_ry[s] = group_positive[s][GROUP_RY] ? stage_ry[s] + shifted_rx : stage_ry[s] - shifted_rx;
    end

    assign handoff[s] = stage_valid[s] && stage_count[s] == LAST_COUNT;
  end

  // STAGE CONTROL
  logic finish;

  assign finish = stage_valid[STAGES-1] && stage_count[STAGES-1] == FINAL_COUNT;
  assign finish_next = valid_next[STAGES-1] && count_next[STAGES-1] == FINAL_COUNT;

  for (genvar s = 0; s < STAGES; s++) begin : gen_control
    if (s == 0) begin : gen_load_first
      assign load[0] = in_valid;
      assign sign_next[0] = in_valid ? entry_y[VECTOR_WIDTH-1]
                          : stage_valid[0] ? next_y[0][VECTOR_WIDTH-1] : stage_y[0][VECTOR_WIDTH-1];
    end else begin : gen_load_later
      assign load[s] = handoff[s-1];
      assign sign_next[s] = handoff[s-1] ? next_y[s-1][VECTOR_WIDTH-1]
                          : stage_valid[s] ? next_y[s][VECTOR_WIDTH-1] : stage_y[s][VECTOR_WIDTH-1];
      assign load_next[s] = valid_next[s-1] && count_next[s-1] == LAST_COUNT;
    end

    if (s == STAGES - 1) begin : gen_done_last
      assign done[s] = finish;
    end else begin : gen_done_later
      assign done[s] = handoff[s];
    end

    assign valid_next[s] = load[s] || (stage_valid[s] && !done[s]);
    assign count_next[s] = load[s] ? '0
                         : (stage_valid[s] && !done[s]) ? stage_count[s] + 1'b1 : stage_count[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_count[s] <= '0;
      end else begin
        stage_valid[s] <= valid_next[s];
        stage_count[s] <= count_next[s];
      end
    end

    // COPIES
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_valid[s][g] <= 1'b0;
          group_count[s][g] <= '0;
        end else begin
          group_valid[s][g] <= valid_next[s];
          group_count[s][g] <= count_next[s];
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        group_positive[s][g] <= !sign_next[s];
      end
    end

    if (s > 0) begin : gen_load_copies
      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            group_load[s][g] <= 1'b0;
          end else begin
            group_load[s][g] <= load_next[s];
          end
        end
      end

      for (genvar h = 0; h < 3; h++) begin : gen_hold
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            hold_load[s][h] <= 1'b0;
          end else begin
            hold_load[s][h] <= load_next[s];
          end
        end
      end
    end

    if (s == 0) begin : gen_data_first
      always_ff @(posedge clk) begin
        if (in_valid) begin
          stage_x[0] <= entry_x;
        end else if (group_valid[0][GROUP_X]) begin
          stage_x[0] <= next_x[0];
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          stage_y[0] <= entry_y;
        end else if (group_valid[0][GROUP_Y]) begin
          stage_y[0] <= next_y[0];
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          stage_rx[0] <= ROTATION_WIDTH'(rotation_product >> 13);
        end else if (group_valid[0][GROUP_RX]) begin
          stage_rx[0] <= next_rx[0];
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          stage_ry[0] <= '0;
        end else if (group_valid[0][GROUP_RY]) begin
          stage_ry[0] <= next_ry[0];
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          first_limit   <= in_limit;
          stage_i[0]    <= in_i;
          stage_q[0]    <= in_q;
          stage_flip[0] <= entry_flip;
        end
      end

      for (genvar r = 0; r < 2; r++) begin : gen_first_sign
        (* keep *)
        always_ff @(posedge clk) begin
          if (in_valid) begin
            first_sign[r] <= entry_sign;
          end
        end
      end
    end else begin : gen_data_later
      always_ff @(posedge clk) begin
        if (group_load[s][GROUP_X]) begin
          stage_x[s] <= next_x[s-1];
        end else if (group_valid[s][GROUP_X]) begin
          stage_x[s] <= next_x[s];
        end
      end

      always_ff @(posedge clk) begin
        if (group_load[s][GROUP_Y]) begin
          stage_y[s] <= next_y[s-1];
        end else if (group_valid[s][GROUP_Y]) begin
          stage_y[s] <= next_y[s];
        end
      end

      always_ff @(posedge clk) begin
        if (group_load[s][GROUP_RX]) begin
          stage_rx[s] <= next_rx[s-1];
        end else if (group_valid[s][GROUP_RX]) begin
          stage_rx[s] <= next_rx[s];
        end
      end

      always_ff @(posedge clk) begin
        if (group_load[s][GROUP_RY]) begin
          stage_ry[s] <= next_ry[s-1];
        end else if (group_valid[s][GROUP_RY]) begin
          stage_ry[s] <= next_ry[s];
        end
      end

      always_ff @(posedge clk) begin
        if (hold_load[s][0]) begin
          stage_i[s] <= stage_i[s-1];
        end
      end

      always_ff @(posedge clk) begin
        if (hold_load[s][1]) begin
          stage_q[s] <= stage_q[s-1];
        end
      end

      always_ff @(posedge clk) begin
        if (hold_load[s][2]) begin
          stage_flip[s] <= stage_flip[s-1];
        end
      end

      if (s == 1) begin : gen_bound_first
        logic [LIMIT_WIDTH+15:0] bound_product;

        assign bound_product = first_limit * A_Q;

        always_ff @(posedge clk) begin
          if (hold_load[1][2]) begin
            stage_bound[1] <= BOUND_WIDTH'(bound_product >> 13);
          end
        end
      end else begin : gen_bound_later
        always_ff @(posedge clk) begin
          if (hold_load[s][2]) begin
            stage_bound[s] <= stage_bound[s-1];
          end
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_finish
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        finish_copy[h] <= 1'b0;
      end else begin
        finish_copy[h] <= finish_next;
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

  logic                        final_positive_x;
  logic                        final_positive_rx;
  logic                        final_positive_ry;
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

  assign final_positive_x  = group_positive[LAST][GROUP_X];
  assign final_positive_rx = group_positive[LAST][GROUP_RX];
  assign final_positive_ry = group_positive[LAST][GROUP_RY];
  assign final_step_x   = stage_y[LAST] >>> FINAL_SHIFT;
  assign final_step_rx  = stage_ry[LAST] >>> FINAL_SHIFT;
  assign final_step_ry  = stage_rx[LAST] >>> FINAL_SHIFT;
  assign final_flip     = stage_flip[LAST];

  // X15 > bound, taken as the sign of X14 +- step - bound - 1
  assign decision = DECISION_WIDTH'(stage_x[LAST])
                  + (final_positive_x ? DECISION_WIDTH'(final_step_x) : ~DECISION_WIDTH'(final_step_x))
                  + ~DECISION_WIDTH'({1'b0, stage_bound[LAST]})
                  + DECISION_WIDTH'(!final_positive_x);
  assign outside = !decision[DECISION_WIDTH-1];

  // rnd(R, 2), or rnd(-R, 2) = (~R + 3) >> 2 when flipped, with R = R14 +- step
  assign negate_i = final_positive_rx ^ final_flip;
  assign negate_q = !final_positive_ry ^ final_flip;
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
      out_valid <= finish_copy[0];
      if (finish_copy[0]) begin
        out_active <= outside;
        out_i      <= outside ? limited_i : (DATA_WIDTH + 1)'(stage_i[LAST]);
      end
      if (finish_copy[1]) begin
        out_q      <= outside ? limited_q : (DATA_WIDTH + 1)'(stage_q[LAST]);
      end
    end
  end

  // Inputs must be at least ITERATIONS_PER_STAGE cycles apart.
  always_ff @(posedge clk) begin
    assert (!in_valid || !stage_valid[0] || handoff[0]);
  end

endmodule
