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
  logic        output_valid_next;
  logic [5:0]  written_next;
  logic [5:0]  limit_issued_next;
  logic [5:0]  address_register;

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

  logic [QUEUE_DEPTH-1:0][1:0][23:0] return_entry;   // I, Q
  logic [POINTER_WIDTH-1:0]     return_write_pointer;
  logic [POINTER_WIDTH-1:0]     return_read_pointer;
  logic [QUEUE_COUNT_WIDTH-1:0] return_count;
  logic [QUEUE_COUNT_WIDTH-1:0] return_count_next;
  logic        return_pending;
  logic        return_pop;
  count_t      return_written;
  logic [POINTER_WIDTH-1:0]     write_pointer_next;
  logic [POINTER_WIDTH-1:0]     read_pointer_next;
  logic [1:0][QUEUE_DEPTH-1:0]  write_select;   // I, Q
  logic [1:0][QUEUE_DEPTH-1:0]  read_select;
  logic [1:0][23:0]             queue_head;
  logic [23:0]                  masked_entry [2][QUEUE_DEPTH];
  logic [1:0][23:0]             rounded_chip;

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // The range check works on the sum's top bits and the rounding carry into bit 27, beside the
  // rounding adder rather than after it, so that its select reaches the 24 bits early.
  function automatic logic [23:0] round_chip(input logic [32:3] sum);   // bits below 3 never reach the chip
    logic [23:0] rounded;
    logic        carry;
    logic [5:0]  top;
    logic        negative;
    logic        in_range;
    rounded = sum[27:4] + 24'(sum[3]);
    carry = &sum[26:3];
    top = sum[32:27];
    negative = 1'((top + 6'(carry)) >> 5);
    in_range = (top == 6'b000000 && !carry) || top == 6'b111111 || (top == 6'b111110 && carry);
    if (in_range) begin
      return rounded;
    end
    return negative ? 24'h800000 : 24'h7FFFFF;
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
  assign engine_write_data = {queue_head[0], queue_head[1]};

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
  assign coeff_address = address_register;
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

  // The address also selects the limit word in the limiter, so it leaves from a register. It is
  // formed from the next values of the output flag and both counters.
  assign output_valid_next = !window_start && advance && advance_coeff;
  assign written_next = window_start ? '0 : coeff_written[5:0] + 6'(coeff_write);
  assign limit_issued_next = window_start ? '0 : limit_issued[5:0] + 6'(coeff_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_register <= '0;
    end else begin
      address_register <= output_valid_next ? {written_next[5:4], reverse4(written_next[3:0])}
                                            : {limit_issued_next[5:4], reverse4(limit_issued_next[3:0])};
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

  // ENTRY SELECTS
  // One-hot copies of both pointers for the I and the Q half of the entries, each decoded from the
  // pointer's next value, so that no pointer drives all 48 bits of an entry.
  assign write_pointer_next = window_start ? '0 : return_write_pointer + POINTER_WIDTH'(return_output_valid);
  assign read_pointer_next = window_start ? '0 : return_read_pointer + POINTER_WIDTH'(return_pop);

  for (genvar h = 0; h < 2; h++) begin : gen_half
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select[h] <= QUEUE_DEPTH'(1);
        read_select[h] <= QUEUE_DEPTH'(1);
      end else begin
        write_select[h] <= QUEUE_DEPTH'(1) << write_pointer_next;
        read_select[h] <= QUEUE_DEPTH'(1) << read_pointer_next;
      end
    end

    // The masked entries stand in an unpacked array because Icarus, which runs the four-state
    // simulation, takes no variable select of a packed array of arrays.
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_masked
      assign masked_entry[h][e] = return_entry[e][h] & {24{read_select[h][e]}};
    end

    always_comb begin
      queue_head[h] = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_head[h] = queue_head[h] | masked_entry[h][e];
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
      always_ff @(posedge clk) begin
        if (return_output_valid && write_select[h][e]) begin
          return_entry[e][h] <= rounded_chip[h];
        end
      end
    end
  end

  assign rounded_chip[0] = round_chip(transform_out_i[32:3]);
  assign rounded_chip[1] = round_chip(transform_out_q[32:3]);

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

    logic signed [WIDTH-2:0]        in_i;
    logic signed [WIDTH-2:0]        in_q;
    logic [DEPTH-1:0][WIDTH-1:0]    delay_i;
    logic [DEPTH-1:0][WIDTH-1:0]    delay_q;
    logic signed [WIDTH-1:0]        out_i;
    logic signed [WIDTH-1:0]        out_q;
    logic [3:0]                     half_count;   // requested[3:0] of the next cycle
    logic [1:0][DEPTH:0]            word_advance; // I, Q; the delay words, then the output
    logic [1:0][1:0]                second_half;  // I, Q; the output, then the last delay word

    if (s == 0) begin : gen_input
      assign in_i = $signed(source_i);
      assign in_q = $signed(source_q);
    end else begin : gen_chain
      assign in_i = gen_stage[s-1].out_i;
      assign in_q = gen_stage[s-1].out_q;
    end

    // WORD CONTROLS
    // The advance and the half of the block reach every word of the stage. Each word gets its own
    // copy of the advance, and the two words that use the half get their own copies of it, all
    // loaded from the next values of advance and requested.
    assign half_count = window_start ? 4'd0 : requested[3:0] + 4'(request);

    // Each copy is a flop of its own, because synthesis merges equal bits of one register.
    for (genvar h = 0; h < 2; h++) begin : gen_copy
      for (genvar w = 0; w <= DEPTH; w++) begin : gen_advance
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            word_advance[h][w] <= 1'b0;
          end else begin
            word_advance[h][w] <= !window_start && request;
          end
        end
      end

      for (genvar w = 0; w < 2; w++) begin : gen_half
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            second_half[h][w] <= 1'((4'd0 - 4'(OFFSET + 1)) >> (3 - s));
          end else begin
            second_half[h][w] <= 1'((half_count - 4'(OFFSET + 1)) >> (3 - s));
          end
        end
      end
    end

    // BUTTERFLY
    // First half: store the input and send out the previous block's differences.
    // Second half: send out the sum and store the difference.
    for (genvar j = 0; j < DEPTH - 1; j++) begin : gen_word
      always_ff @(posedge clk) begin
        if (word_advance[0][j]) begin
          delay_i[j] <= delay_i[j+1];
        end
      end

      always_ff @(posedge clk) begin
        if (word_advance[1][j]) begin
          delay_q[j] <= delay_q[j+1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (word_advance[0][DEPTH-1]) begin
        delay_i[DEPTH-1] <= second_half[0][1] ? delay_i[0] - WIDTH'(in_i) : WIDTH'(in_i);
      end
      if (word_advance[0][DEPTH]) begin
        out_i <= second_half[0][0] ? delay_i[0] + WIDTH'(in_i) : delay_i[0];
      end
    end

    always_ff @(posedge clk) begin
      if (word_advance[1][DEPTH-1]) begin
        delay_q[DEPTH-1] <= second_half[1][1] ? delay_q[0] - WIDTH'(in_q) : WIDTH'(in_q);
      end
      if (word_advance[1][DEPTH]) begin
        out_q <= second_half[1][0] ? delay_q[0] + WIDTH'(in_q) : delay_q[0];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) !(window_deadline && busy));
  assert property (@(posedge clk) !return_output_valid || return_count != QUEUE_COUNT_WIDTH'(QUEUE_DEPTH) || return_pop);

endmodule
