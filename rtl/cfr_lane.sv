// Per-carrier lane: down-mix, matched filter, descrambler, rescrambler, interpolator and up-mix.
module cfr_lane #(
  parameter int CARRIER = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,      // the stage's composite input valid

  // DOWN PATH
  input  logic               down_step,
  input  logic               down_frame,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,
  input  logic               source_valid,
  input  logic [31:0]        source_freq,
  input  logic [17:0]        source_xinit,
  output logic               taken,
  input  logic               filter_step,
  input  logic [2:0]         filter_offset,
  input  logic [2:0]         filter_next_offset,
  input  logic               filter_chip,
  input  logic               chip_write,
  input  logic               chip_frame_first,
  input  logic               chip_frame_take,
  input  logic               chip_code_step,
  output logic               chip_write_request,
  output logic [47:0]        chip_write_data,

  // UP PATH
  input  logic               return_read,
  input  logic               return_frame_first,
  input  logic               return_frame_take,
  input  logic               return_code_step,
  input  logic               return_code_restart,
  input  logic               return_bank_valid,
  output logic               return_read_request,
  input  logic               return_data_valid,
  input  logic [47:0]        return_data,
  input  logic               interp_step,
  input  logic [2:0]         interp_offset,
  input  logic [2:0]         interp_next_offset,
  input  logic               up_step,
  input  logic               up_frame_take,
  output logic signed [20:0] rebuilt_i,
  output logic signed [20:0] rebuilt_q,
  output logic               up_valid,
  output logic [31:0]        up_freq,
  output logic [17:0]        up_xinit
);

  // Sum of two terms, each negated on request, with the negations folded into one adder.
  function automatic logic signed [25:0] signed_sum(
    input logic signed [24:0] a,
    input logic               negate_a,
    input logic signed [24:0] b,
    input logic               negate_b
  );
    logic signed [25:0] wide_a;
    logic signed [25:0] wide_b;
    wide_a = 26'(a) ^ {26{negate_a}};
    wide_b = 26'(b) ^ {26{negate_b}};
    return wide_a + wide_b + 26'(negate_a) + 26'(negate_b);
  endfunction

  // SLOT PHASES
  // The lane finds each slot start itself, from the input valid and its own copy of the slot
  // phases, exactly as the sequencer does, and gives every large unit its own flop of the start.
  // One start flop for the whole stage drove hundreds of selects through a tree of buffers. The
  // copies are kept, because synthesis would otherwise merge flops with the same input.
  logic       slot_accept;
  logic       slot_start;      // lane control
  logic       down_mix_start;
  logic       up_mix_start;
  logic       filter_start;
  logic       interp_start;
  logic [3:1] phase;

  assign slot_accept = in_valid && !(slot_start || phase[1] || phase[2]);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      down_mix_start <= 1'b0;
      up_mix_start <= 1'b0;
      filter_start <= 1'b0;
      interp_start <= 1'b0;
    end else begin
      slot_start <= slot_accept;
      down_mix_start <= slot_accept;
      up_mix_start <= slot_accept;
      filter_start <= slot_accept;
      interp_start <= slot_accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[2:1], slot_start};
    end
  end

  // SLOT STROBES HELD AFTER PHASE 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic write_held;   // lane 0 makes its requests in phase 0 and needs neither
  logic read_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_pending;
  logic load_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      read_held <= 1'b0;
      read_pending <= 1'b0;
      load_due <= 1'b0;
    end else if (slot_start) begin
      write_held <= chip_write;
      read_held <= return_read;
      read_pending <= return_read;
      load_due <= read_pending;
    end
  end

  // DOWN-MIX HOLDER
  logic        down_valid;
  logic [31:0] down_freq;
  logic [17:0] down_xinit;
  logic        down_take;
  logic        down_stepping;

  assign down_take = slot_start && down_step && down_frame;
  assign taken = down_take && source_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      down_freq <= '0;
      down_xinit <= '0;
    end else if (taken) begin
      down_valid <= 1'b1;
      down_freq <= source_freq;
      down_xinit <= source_xinit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_stepping <= 1'b0;
    end else if (slot_start) begin
      down_stepping <= down_step;
    end
  end

  // NCOS AND THEIR SHARED TABLE
  // The down NCO looks up the cosine and sine of sample t in phases 0 and 1 of its slot t + 4.
  // The up NCO looks up sample n one slot ahead, in phases 2 and 3 of slot n + 254, since its
  // mixer multiplies in phases 1 and 2 of slot n + 255. The up NCO is never loaded. It starts
  // from the down NCO's reset phase and steps once a sample by the same frequency word, which the
  // up-mix holder changes at the same sample as the down-mix holder, so it repeats the down NCO's
  // phase of every sample.
  logic        up_take;
  logic        up_stepping;
  logic [8:0]  down_index;
  logic        down_negate;
  logic [8:0]  up_index;
  logic        up_negate;
  logic [8:0]  table_index;
  logic        table_negate;
  logic [10:0] table_value;
  logic [11:0] table_word;
  logic [11:0] down_cosine;
  logic [11:0] up_cosine;
  logic [11:0] up_sine;

  assign up_take = slot_start && up_step && up_frame_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_stepping <= 1'b0;
    end else if (slot_start) begin
      up_stepping <= up_step;
    end
  end

  cfr_nco u_down_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (phase[1] && down_stepping),
    .frequency    (down_freq),
    .sine         (phase[1]),
    .table_index  (down_index),
    .table_negate (down_negate)
  );

  cfr_nco u_up_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (phase[1] && up_stepping),
    .frequency    (up_freq),
    .sine         (phase[3]),
    .table_index  (up_index),
    .table_negate (up_negate)
  );

  assign table_index = phase[2] || phase[3] ? up_index : down_index;
  assign table_negate = phase[2] || phase[3] ? up_negate : down_negate;

  cfr_sine_table u_sine_table (
    .index (table_index),
    .value (table_value)
  );

  assign table_word = {table_negate, table_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_cosine <= '0;
      up_cosine <= '0;
      up_sine <= '0;
    end else begin
      if (slot_start) begin
        down_cosine <= table_word;
      end
      if (phase[2]) begin
        up_cosine <= table_word;
      end
      if (phase[3]) begin
        up_sine <= table_word;
      end
    end
  end

  // DOWN-MIX
  // The mixer reads the sine from the table in phase 1. Its out_i carries zi and then zq, which
  // the matched filter multiplies straight from the register.
  logic signed [16:0] mixed;

  cfr_mixer #(
    .UP           (1'b0),
    .INPUT_WIDTH  (16),
    .OUTPUT_WIDTH (17)
  ) u_down_mix (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_start (down_mix_start),
    .step       (down_step),
    .mute       (1'b0),
    .in_i       (error_i),
    .in_q       (error_q),
    .cosine     (down_cosine),
    .sine       (table_word),
    .out_i      (mixed),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_q      ()   // zq reaches the filter through out_i
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // MATCHED FILTER
  logic               filtered_valid;
  logic signed [23:0] filtered_i;
  logic signed [23:0] filtered_q;

  cfr_decimator u_decimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_start  (filter_start),
    .step        (filter_step),
    .offset      (filter_offset),
    .next_offset (filter_next_offset),
    .chip        (filter_chip),
    .in_value    (mixed),
    .out_valid   (filtered_valid),
    .out_i       (filtered_i),
    .out_q       (filtered_q)
  );

  // DESCRAMBLER
  // Every chip is descrambled in the filter slot with both the running and the restarted code,
  // because the frame's first chip is only known in the write slot, where lane 0 already writes
  // in phase 0.
  logic        descrambler_valid;
  logic [17:0] descrambler_xinit;
  logic [1:0]  descramble_code;
  logic [1:0]  descramble_restart_code;
  logic [1:0]  held_code;
  logic [1:0]  held_restart_code;
  logic [47:0] running_chip;
  logic [47:0] restarted_chip;

  cfr_scrambler u_descrambler (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (chip_code_step),
    .restart      (slot_start && chip_frame_first),
    .take         (chip_frame_take),
    .source_valid (down_valid),
    .source_xinit (down_xinit),
    .holder_valid (descrambler_valid),
    .holder_xinit (descrambler_xinit),
    .code         (descramble_code),
    .restart_code (descramble_restart_code)
  );

  function automatic logic [47:0] descramble(
    input logic signed [23:0] chip_i,
    input logic signed [23:0] chip_q,
    input logic [1:0]         code
  );
    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    sum_i = signed_sum(25'(chip_i), code[1], 25'(chip_q), code[0]);
    sum_q = signed_sum(25'(chip_q), code[1], 25'(chip_i), !code[0]);
    return {24'(sum_i >>> 1), 24'(sum_q >>> 1)};
  endfunction

  // Both codes change at the end of a phase 0, or with a catch-up shift after a cut, which the
  // sequencer makes only where no chip that counts lies in between, so copies a cycle late are exact
  // in phase 3, where they keep the code logic out of the descrambling adders.
  always_ff @(posedge clk) begin
    held_code <= descramble_code;
    held_restart_code <= descramble_restart_code;
  end

  // At the frame's first chip the restarted word replaces the running one in phase 0, which
  // leaves lane 0 alone with a select on its write data.
  always_ff @(posedge clk) begin
    if (filtered_valid) begin
      running_chip <= descramble(filtered_i, filtered_q, held_code);
      restarted_chip <= descramble(filtered_i, filtered_q, held_restart_code);
    end else if (slot_start && chip_write && chip_frame_first) begin
      running_chip <= restarted_chip;
    end
  end

  if (CARRIER == 0) begin : gen_first_write
    assign chip_write_request = slot_start && chip_write;
    assign chip_write_data = slot_start && chip_frame_first ? restarted_chip : running_chip;
  end else begin : gen_later_write
    // Registered in the phase before the lane's own.
    logic [3:0] slot_phase;
    logic       write_now;

    assign slot_phase = {phase, slot_start};
    assign write_now = slot_start ? chip_write : write_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chip_write_request <= 1'b0;
      end else begin
        chip_write_request <= write_now && slot_phase[CARRIER-1];
      end
    end
    assign chip_write_data = running_chip;
  end

  // RESCRAMBLER
  logic        rescrambler_valid;
  logic [17:0] rescrambler_xinit;
  logic [1:0]  rescramble_running_code;
  logic [1:0]  rescramble_restart_code;
  logic [1:0]  return_code;
  logic        return_zero;
  logic [47:0] return_word;
  logic        read_start;

  assign read_start = slot_start && return_read;
  if (CARRIER == 0) begin : gen_first_read
    assign return_read_request = read_start;
  end else begin : gen_later_read
    logic [3:0] slot_phase;
    logic       read_now;

    assign slot_phase = {phase, slot_start};
    assign read_now = slot_start ? return_read : read_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_read_request <= 1'b0;
      end else begin
        return_read_request <= read_now && slot_phase[CARRIER-1];
      end
    end
  end

  cfr_scrambler u_rescrambler (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (return_code_step),
    .restart      (return_code_restart),
    .take         (return_frame_take),
    .source_valid (descrambler_valid),
    .source_xinit (descrambler_xinit),
    .holder_valid (rescrambler_valid),
    .holder_xinit (rescrambler_xinit),
    .code         (rescramble_running_code),
    .restart_code (rescramble_restart_code)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_code <= '0;
      return_zero <= 1'b1;
    end else if (read_start) begin
      return_code <= return_frame_first ? rescramble_restart_code : rescramble_running_code;
      return_zero <= !return_bank_valid
                     || !(return_frame_first && return_frame_take ? descrambler_valid : rescrambler_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (return_data_valid) begin
      return_word <= return_data;
    end
  end

  // w = rnd(d' s, 6), 20 bits
  logic signed [25:0] rescrambled_i;
  logic signed [25:0] rescrambled_q;
  logic signed [19:0] history_in_i;
  logic signed [19:0] history_in_q;

  assign rescrambled_i = signed_sum(25'($signed(return_word[47:24])), return_code[1],
                                    25'($signed(return_word[23:0])), !return_code[0]) + 26'sd32;
  assign rescrambled_q = signed_sum(25'($signed(return_word[47:24])), return_code[0],
                                    25'($signed(return_word[23:0])), return_code[1]) + 26'sd32;
  // Reads one slot apart come only from a strobe 1 modulo 8 samples into a symbol. The first reads
  // the last chip of the symbol that the strobe ended, which is zero for a cut symbol and undefined
  // after a whole one of 121 samples. Its load falls in the slot of the second read, which has
  // already replaced return_zero and return_code, so a load in a read slot enters as zero.
  assign history_in_i = return_zero || read_pending ? '0 : 20'(rescrambled_i >>> 6);
  assign history_in_q = return_zero || read_pending ? '0 : 20'(rescrambled_q >>> 6);

  // INTERPOLATOR
  // The newest chip enters in phase 2, where the return word is already held for any carrier,
  // so the operands of the next slot's phase 0, registered in phase 3, find it in the history.
  logic signed [17:0] interpolated_i;
  logic signed [17:0] interpolated_q;

  cfr_interpolator u_interpolator (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_start  (interp_start),
    .load        (load_due && phase[2]),
    .chip_i      (history_in_i),
    .chip_q      (history_in_q),
    .step        (interp_step),
    .offset      (interp_offset),
    .next_offset (interp_next_offset),
    .out_i       (interpolated_i),
    .out_q       (interpolated_q)
  );

  // UP-MIX HOLDER
  // Copied only at a frame that took a new set. The down-mix holder takes no other set until
  // this copy is made, and the rescrambler holder copied the same set at the frame's first
  // return read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_freq <= '0;
      up_xinit <= '0;
    end else if (up_take) begin
      up_valid <= down_valid && rescrambler_valid;
      up_freq <= down_freq;
      up_xinit <= rescrambler_xinit;
    end
  end

  // UP-MIX
  // Its output loads zero until the up holder is valid. Every lane takes its set at the same
  // strobes, so the lanes start correcting together, as the stage's status shows.
  logic signed [18:0] up_mixed_i;
  logic signed [18:0] up_mixed_q;

  cfr_mixer #(
    .UP           (1'b1),
    .INPUT_WIDTH  (18),
    .OUTPUT_WIDTH (19)
  ) u_up_mix (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_start (up_mix_start),
    .step       (up_step),
    .mute       (!up_valid),
    .in_i       (interpolated_i),
    .in_q       (interpolated_q),
    .cosine     (up_cosine),
    .sine       (up_sine),
    .out_i      (up_mixed_i),
    .out_q      (up_mixed_q)
  );

  assign rebuilt_i = 21'(up_mixed_i);
  assign rebuilt_q = 21'(up_mixed_q);

endmodule
