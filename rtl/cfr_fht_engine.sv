// Streaming 16-point fast Hadamard transform engine with its window sequencer.
module cfr_fht_engine #(
  parameter int CARRIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // WINDOW
  input  logic        window_start,
  input  logic        window_bank,
  input  logic        window_deadline,
  output logic        window_late,

  // CHIP BUFFER
  output logic        engine_request,
  output logic        engine_write,
  output logic [7:0]  engine_address,
  output logic [47:0] engine_write_data,
  input  logic        engine_grant,
  input  logic        engine_read_valid,
  input  logic [47:0] chip_read_data,

  // COEFFICIENT BUFFER AND LIMITER
  output logic        coeff_write,
  output logic        coeff_read,
  output logic [5:0]  coeff_address,      // {carrier, code}, also the limiter's lookup
  output logic [27:0] coeff_write_i,
  output logic [27:0] coeff_write_q,
  input  logic        limited_valid,
  input  logic [28:0] limited_i,
  input  logic [28:0] limited_q
);

  localparam int CHIPS = 16 * CARRIERS;
  localparam int FORWARD = (CARRIERS < 2) ? 32 : CHIPS;   // forward blocks, one idle block for a single carrier
  localparam int FILL = 18;                               // advances before a block's first output
  localparam int TOTAL = FORWARD + CHIPS + FILL;
  localparam int COUNT_WIDTH = $clog2(TOTAL + 1);
  localparam int QUEUE_DEPTH = 4;                       // covers a lane burst and the flush without pop credit
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  typedef logic [COUNT_WIDTH-1:0] count_t;

  logic        busy;
  logic        bank;

  logic        forward_open;
  logic        forward_reading;
  logic        read_issue;
  logic        idle_issue;
  logic [2:0]  idle_pipe;         // follows the chip buffer's three-cycle read
  count_t      issued;

  logic        limit_open;
  logic [1:0]  limit_spacing;      // the limiter takes one coefficient every four cycles
  count_t      limit_issued;
  count_t      coeff_written;

  logic        forward_phase;
  logic        flush;
  logic        flush_open;        // every limited coefficient has entered the pipeline
  logic        request;
  count_t      requested;
  logic        advance;
  logic        advance_coeff;
  logic        advance_return;
  logic [28:0] source_i;
  logic [28:0] source_q;
  logic        coeff_output_valid;
  logic        return_output_valid;
  logic [32:0] transform_out_i;
  logic [32:0] transform_out_q;

  logic [47:0]                  return_entry [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0]     return_write_pointer;
  logic [POINTER_WIDTH-1:0]     return_read_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] return_count;
  logic [QUEUE_COUNT_WIDTH-1:0] return_count_next;
  logic        return_pending;
  logic        return_pop;
  count_t      return_written;

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [23:0] round_chip(input logic [32:0] sum);
    logic [32:0] rounded;
    rounded = 33'($signed(sum + 33'd8) >>> 4);
    if (rounded[32:23] == '0 || rounded[32:23] == '1) begin
      return rounded[23:0];
    end
    return rounded[32] ? 24'h800000 : 24'h7FFFFF;
  endfunction

  // WINDOW CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bank <= 1'b0;
      window_late <= 1'b0;
    end else begin
      window_late <= window_deadline & busy;
      if (window_start) begin
        busy <= 1'b1;
        bank <= window_bank;
      end else if (return_pop && return_written == count_t'(CHIPS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // CHIP BUFFER PORT
  assign forward_open = busy & (issued != count_t'(FORWARD));
  assign forward_reading = issued < count_t'(CHIPS);

  assign return_pending = return_count != '0;
  assign engine_request = return_pending | (forward_open & forward_reading);
  assign engine_write = return_pending;
  assign engine_address = return_pending ? {1'b1, bank, return_written[5:0]} : {1'b0, bank, issued[5:0]};
  assign engine_write_data = return_entry[return_read_pointer];

  assign return_pop = engine_grant & return_pending;
  assign read_issue = engine_grant & ~return_pending;
  assign idle_issue = forward_open & ~forward_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      idle_pipe <= '0;
    end else if (window_start) begin
      issued <= '0;
      idle_pipe <= '0;
    end else begin
      idle_pipe <= {idle_pipe[1:0], idle_issue};
      if (read_issue || idle_issue) begin
        issued <= issued + 1'b1;
      end
    end
  end

  // COEFFICIENT BUFFER PORT
  // The limiter starts only once every forward advance is issued. Its fixed latency then keeps the
  // first limited coefficient behind the last forward chip in the shared pipeline.
  assign limit_open = busy & (issued == count_t'(FORWARD));
  assign coeff_write = coeff_output_valid;
  assign coeff_read = limit_open & ~coeff_output_valid & (limit_spacing == '0) & (limit_issued < coeff_written);
  assign coeff_address = coeff_output_valid ? {coeff_written[5:4], reverse4(coeff_written[3:0])}
                                            : {limit_issued[5:4], reverse4(limit_issued[3:0])};
  assign coeff_write_i = transform_out_i[27:0];
  assign coeff_write_q = transform_out_q[27:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_written <= '0;
      limit_issued <= '0;
      limit_spacing <= '0;
    end else if (window_start) begin
      coeff_written <= '0;
      limit_issued <= '0;
      limit_spacing <= '0;
    end else begin
      if (coeff_read) begin
        limit_spacing <= 2'd3;
      end else if (limit_spacing != '0) begin
        limit_spacing <= limit_spacing - 1'b1;
      end
      if (coeff_write) begin
        coeff_written <= coeff_written + 1'b1;
      end
      if (coeff_read) begin
        limit_issued <= limit_issued + 1'b1;
      end
    end
  end

  // ADVANCE
  // Forward chips, then limited coefficients, then the flush. Each request loads the source
  // register and moves the pipeline one cycle later. The flush waits for room in the return queue,
  // counting the pushes already on their way. This cycle's pop is left out, so that the grant
  // stays off the request path.
  assign return_count_next = return_count + QUEUE_COUNT_WIDTH'(return_output_valid) - QUEUE_COUNT_WIDTH'(return_pop);
  assign flush = busy & flush_open & (requested != count_t'(TOTAL))
                 & ((return_count + QUEUE_COUNT_WIDTH'(return_output_valid) + QUEUE_COUNT_WIDTH'(advance & advance_return))
                    < QUEUE_COUNT_WIDTH'(QUEUE_DEPTH));
  assign request = engine_read_valid | idle_pipe[2] | limited_valid | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= '0;
      flush_open <= 1'b0;
      forward_phase <= 1'b0;
      advance <= 1'b0;
      advance_coeff <= 1'b0;
      advance_return <= 1'b0;
      coeff_output_valid <= 1'b0;
      return_output_valid <= 1'b0;
    end else if (window_start) begin
      requested <= '0;
      flush_open <= 1'b0;
      forward_phase <= 1'b1;
      advance <= 1'b0;
      advance_coeff <= 1'b0;
      advance_return <= 1'b0;
      coeff_output_valid <= 1'b0;
      return_output_valid <= 1'b0;
    end else begin
      if (request) begin
        requested <= requested + 1'b1;
      end
      if (request && requested == count_t'(FORWARD + CHIPS - 1)) begin
        flush_open <= 1'b1;
      end
      if (request && requested == count_t'(FORWARD - 1)) begin
        forward_phase <= 1'b0;
      end
      advance <= request;
      advance_coeff <= (requested >= count_t'(FILL)) & (requested < count_t'(FILL + CHIPS));
      advance_return <= requested >= count_t'(FILL + FORWARD);
      coeff_output_valid <= advance & advance_coeff;
      return_output_valid <= advance & advance_return;
    end
  end

  // SOURCE REGISTER
  // Read data crossing from the chip buffer macro reaches the first adder through this register.
  always_ff @(posedge clk) begin
    if (request) begin
      source_i <= forward_phase ? 29'($signed(chip_read_data[47:24])) : limited_i;
      source_q <= forward_phase ? 29'($signed(chip_read_data[23:0])) : limited_q;
    end
  end

  // RETURN QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_write_pointer <= '0;
      return_read_pointer <= '0;
      return_count <= '0;
      return_written <= '0;
    end else if (window_start) begin
      return_write_pointer <= '0;
      return_read_pointer <= '0;
      return_count <= '0;
      return_written <= '0;
    end else begin
      return_count <= return_count_next;
      if (return_output_valid) begin
        return_write_pointer <= return_write_pointer + 1'b1;
      end
      if (return_pop) begin
        return_read_pointer <= return_read_pointer + 1'b1;
        return_written <= return_written + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_output_valid) begin
      return_entry[return_write_pointer] <= {round_chip(transform_out_i), round_chip(transform_out_q)};
    end
  end

  // TRANSFORM PIPELINE
  // Four single-path delay-feedback stages (delays 8, 4, 2, 1) move on one advance and transform
  // every run of 16 inputs as a block: the forward blocks of all carriers, then the inverse blocks.
  // Outputs leave in natural Hadamard row order, FILL advances after their input. At an advance,
  // requested is already one past the index of the input being taken.
  assign transform_out_i = gen_stage[3].out_i;
  assign transform_out_q = gen_stage[3].out_q;

  for (genvar s = 0; s < 4; s++) begin : gen_stage
    localparam int DEPTH = 8 >> s;
    localparam int WIDTH = 30 + s;
    localparam int OFFSET = (s == 0) ? 0 : (s == 1) ? 9 : (s == 2) ? 14 : 17;

    logic signed [WIDTH-2:0] in_i;
    logic signed [WIDTH-2:0] in_q;
    logic signed [WIDTH-1:0] delay_i [DEPTH];
    logic signed [WIDTH-1:0] delay_q [DEPTH];
    logic signed [WIDTH-1:0] out_i;
    logic signed [WIDTH-1:0] out_q;
    logic                    second_half;

    if (s == 0) begin : gen_input
      assign in_i = $signed(source_i);
      assign in_q = $signed(source_q);
    end else begin : gen_chain
      assign in_i = gen_stage[s-1].out_i;
      assign in_q = gen_stage[s-1].out_q;
    end

    assign second_half = 1'((requested[3:0] - 4'(OFFSET + 1)) >> (3 - s));

    // BUTTERFLY
    // First half: store the input and send out the previous block's differences.
    // Second half: send out the sum and store the difference.
    always_ff @(posedge clk) begin
      if (advance) begin
        for (int j = 0; j < DEPTH - 1; j++) begin
          delay_i[j] <= delay_i[j+1];
          delay_q[j] <= delay_q[j+1];
        end
        if (second_half) begin
          out_i <= delay_i[0] + WIDTH'(in_i);
          out_q <= delay_q[0] + WIDTH'(in_q);
          delay_i[DEPTH-1] <= delay_i[0] - WIDTH'(in_i);
          delay_q[DEPTH-1] <= delay_q[0] - WIDTH'(in_q);
        end else begin
          out_i <= delay_i[0];
          out_q <= delay_q[0];
          delay_i[DEPTH-1] <= WIDTH'(in_i);
          delay_q[DEPTH-1] <= WIDTH'(in_q);
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) !(window_deadline && busy));
  assert property (@(posedge clk) !return_output_valid || return_count != QUEUE_COUNT_WIDTH'(QUEUE_DEPTH) || return_pop);

endmodule
