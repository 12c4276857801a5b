// One crest factor reduction stage: clip, carrier lanes, code-domain limiting and the delayed output.
module cfr_stage #(
  parameter int CARRIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // COMPOSITE IN AND OUT
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_symbol,
  input  logic        in_frame,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_symbol,
  output logic        out_frame,

  // REGISTERS
  input  logic [15:0] threshold,
  input  logic        limit_write,
  input  logic [1:0]  limit_carrier,
  input  logic [3:0]  limit_code,
  input  logic [15:0] limit_write_data,
  input  logic [1:0]  limit_read_carrier,
  input  logic [3:0]  limit_read_code,
  output logic [15:0] limit_read_data,

  // CARRIER SETTINGS
  output logic        take_ready,
  input  logic        source_valid,
  input  logic [31:0] source_freq [CARRIERS],
  input  logic [17:0] source_xinit [CARRIERS],
  output logic        taken,
  output logic        up_offered,      // a new set at the up-mix holders waits for the next stage
  input  logic        up_taken,
  output logic [31:0] up_freq [CARRIERS],
  output logic [17:0] up_xinit [CARRIERS],

  // STATUS
  output logic        correcting,
  output logic        overrun,
  output logic        symbol_error,
  output logic        frame_error,
  output logic        window_late
);

  localparam int REBUILT_WIDTH = 21;     // rebuilt error of a lane

  // SEQUENCER
  logic       accept;
  logic       slot_start;
  logic [2:0] slot_cycle;
  logic       clip_start;
  logic       down_step;
  logic       down_frame;
  logic       filter_step;
  logic [2:0] filter_offset;
  logic [2:0] filter_next_offset;
  logic       filter_chip;
  logic       chip_write;
  logic       chip_frame_first;
  logic       chip_frame_take;
  logic       chip_bank;
  logic [3:0] chip_index;
  logic       chip_code_step;
  logic       window_start;
  logic       window_deadline;
  logic       window_bank;
  logic       return_read;
  logic       return_frame_first;
  logic       return_frame_take;
  logic       return_bank;
  logic       return_bank_valid;
  logic [3:0] return_index;
  logic       return_code_step;
  logic       return_code_restart;
  logic       read_ahead;
  logic       read_ahead_bank;
  logic [3:0] read_ahead_index;
  logic       interp_step;
  logic [2:0] interp_offset;
  logic [2:0] interp_next_offset;
  logic       up_step;
  logic       up_frame_take;
  logic       output_symbol;
  logic       output_frame;

  cfr_stage_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_symbol          (in_symbol),
    .in_frame           (in_frame),
    .accept             (accept),
    .slot_start         (slot_start),
    .slot_cycle         (slot_cycle),
    .clip_start         (clip_start),
    .overrun            (overrun),
    .symbol_error       (symbol_error),
    .frame_error        (frame_error),
    .down_step          (down_step),
    .down_frame         (down_frame),
    .take_ready         (take_ready),
    .taken              (taken),
    .filter_step        (filter_step),
    .filter_offset      (filter_offset),
    .filter_next_offset (filter_next_offset),
    .filter_chip        (filter_chip),
    .chip_write         (chip_write),
    .chip_frame_first   (chip_frame_first),
    .chip_frame_take    (chip_frame_take),
    .chip_bank          (chip_bank),
    .chip_index         (chip_index),
    .chip_code_step     (chip_code_step),
    .window_start       (window_start),
    .window_deadline    (window_deadline),
    .window_bank        (window_bank),
    .return_read        (return_read),
    .return_frame_first (return_frame_first),
    .return_frame_take  (return_frame_take),
    .return_bank        (return_bank),
    .return_bank_valid  (return_bank_valid),
    .return_index       (return_index),
    .return_code_step   (return_code_step),
    .return_code_restart (return_code_restart),
    .read_ahead         (read_ahead),
    .read_ahead_bank    (read_ahead_bank),
    .read_ahead_index   (read_ahead_index),
    .interp_step        (interp_step),
    .interp_offset      (interp_offset),
    .interp_next_offset (interp_next_offset),
    .up_step            (up_step),
    .up_frame_take      (up_frame_take),
    .output_symbol      (output_symbol),
    .output_frame       (output_frame)
  );

  // INPUT REGISTER
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  // CLIP
  logic [15:0] error_i;
  logic [15:0] error_q;

  cfr_clip u_clip (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_start (clip_start),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .threshold  (threshold),
    .error_i    (error_i),
    .error_q    (error_q)
  );

  // CARRIER LANES
  logic [CARRIERS-1:0]        chip_write_request;
  logic [CARRIERS-1:0][47:0]  chip_write_data;
  logic [CARRIERS-1:0]        return_read_request;
  logic [CARRIERS-1:0]        lane_read;
  logic [CARRIERS-1:0]        return_data_valid;
  logic [CARRIERS-1:0][REBUILT_WIDTH-1:0] rebuilt_i;
  logic [CARRIERS-1:0][REBUILT_WIDTH-1:0] rebuilt_q;
  logic [CARRIERS-1:0]        lane_taken;
  logic [CARRIERS-1:0]        lane_up_valid;
  logic [47:0]                chip_read_data;

  for (genvar c = 0; c < CARRIERS; c++) begin : gen_lane
    cfr_lane #(
      .CARRIER (c)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .in_valid            (in_valid),
      .down_step           (down_step),
      .down_frame          (down_frame),
      .error_i             (error_i),
      .error_q             (error_q),
      .source_valid        (source_valid),
      .source_freq         (source_freq[c]),
      .source_xinit        (source_xinit[c]),
      .taken               (lane_taken[c]),
      .filter_step         (filter_step),
      .filter_offset       (filter_offset),
      .filter_next_offset  (filter_next_offset),
      .filter_chip         (filter_chip),
      .chip_write          (chip_write),
      .chip_frame_first    (chip_frame_first),
      .chip_frame_take     (chip_frame_take),
      .chip_code_step      (chip_code_step),
      .chip_write_request  (chip_write_request[c]),
      .chip_write_data     (chip_write_data[c]),
      .return_read         (return_read),
      .return_frame_first  (return_frame_first),
      .return_frame_take   (return_frame_take),
      .return_code_step    (return_code_step),
      .return_code_restart (return_code_restart),
      .return_bank_valid   (return_bank_valid),
      .return_read_request (return_read_request[c]),
      .return_data_valid   (return_data_valid[c]),
      .return_data         (chip_read_data),
      .interp_step         (interp_step),
      .interp_offset       (interp_offset),
      .interp_next_offset  (interp_next_offset),
      .up_step             (up_step),
      .up_frame_take       (up_frame_take),
      .rebuilt_i           (rebuilt_i[c]),
      .rebuilt_q           (rebuilt_q[c]),
      .up_valid            (lane_up_valid[c]),
      .up_freq             (up_freq[c]),
      .up_xinit            (up_xinit[c])
    );

    // A zero chip needs no buffer access, which also keeps a read that meets a write off the port.
    assign lane_read[c] = return_read_request[c] & return_bank_valid;
  end

  // HOLDER STATUS
  // Every lane takes its set at the same strobes, so the lanes agree.
  assign taken = |lane_taken;
  assign correcting = &lane_up_valid;

  // OFFERED SET
  // A new set at the up-mix holders waits for the next stage's strobe of the same frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_offered <= 1'b0;
    end else if (slot_start && up_step && up_frame_take) begin
      up_offered <= 1'b1;
    end else if (up_taken) begin
      up_offered <= 1'b0;
    end
  end

  // CHIP BUFFER
  logic        engine_request;
  logic        engine_write;
  logic [7:0]  engine_address;
  logic [47:0] engine_write_data;
  logic        engine_grant;
  logic        engine_read_valid;

  cfr_chip_buffer #(
    .CARRIERS (CARRIERS)
  ) u_chip_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .accept            (accept),
    .slot_cycle        (slot_cycle),
    .lane_write        (chip_write_request),
    .lane_write_data   (chip_write_data),
    .write_bank        (chip_bank),
    .write_index       (chip_index),
    .lane_read         (lane_read),
    .read_slot         (return_read & return_bank_valid),
    .read_bank         (return_bank),
    .read_index        (return_index),
    .read_ahead        (read_ahead),
    .read_ahead_bank   (read_ahead_bank),
    .read_ahead_index  (read_ahead_index),
    .lane_read_valid   (return_data_valid),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_address    (engine_address),
    .engine_write_data (engine_write_data),
    .engine_grant      (engine_grant),
    .engine_read_valid (engine_read_valid),
    .read_data         (chip_read_data)
  );

  // TRANSFORM ENGINE, COEFFICIENT BUFFER AND CODE LIMITER
  logic        coeff_write;
  logic        coeff_read;
  logic [5:0]  coeff_address;
  logic [27:0] coeff_write_i;
  logic [27:0] coeff_write_q;
  logic        coeff_read_valid;
  logic [27:0] coeff_read_i;
  logic [27:0] coeff_read_q;
  logic        limited_valid;
  logic [28:0] limited_i;
  logic [28:0] limited_q;

  cfr_fht_engine #(
    .CARRIERS (CARRIERS)
  ) u_fht_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .window_start      (window_start),
    .window_bank       (window_bank),
    .window_deadline   (window_deadline),
    .window_late       (window_late),
    .engine_request    (engine_request),
    .engine_write      (engine_write),
    .engine_address    (engine_address),
    .engine_write_data (engine_write_data),
    .engine_grant      (engine_grant),
    .engine_read_valid (engine_read_valid),
    .chip_read_data    (chip_read_data),
    .coeff_write       (coeff_write),
    .coeff_read        (coeff_read),
    .coeff_address     (coeff_address),
    .coeff_write_i     (coeff_write_i),
    .coeff_write_q     (coeff_write_q),
    .limited_valid     (limited_valid),
    .limited_i         (limited_i),
    .limited_q         (limited_q)
  );

  cfr_coeff_buffer u_coeff_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (coeff_write),
    .read       (coeff_read),
    .address    (coeff_address),
    .write_i    (coeff_write_i),
    .write_q    (coeff_write_q),
    .read_valid (coeff_read_valid),
    .read_i     (coeff_read_i),
    .read_q     (coeff_read_q)
  );

  cfr_code_limiter #(
    .CARRIERS (CARRIERS)
  ) u_code_limiter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .limit_write        (limit_write),
    .limit_carrier      (limit_carrier),
    .limit_code         (limit_code),
    .limit_write_data   (limit_write_data),
    .limit_read_carrier (limit_read_carrier),
    .limit_read_code    (limit_read_code),
    .limit_read_data    (limit_read_data),
    .lookup             (coeff_read),
    .lookup_address     (coeff_address),
    .coefficient_valid  (coeff_read_valid),
    .coefficient_i      (coeff_read_i),
    .coefficient_q      (coeff_read_q),
    .limited_valid      (limited_valid),
    .limited_i          (limited_i),
    .limited_q          (limited_q)
  );

  // DELAY LINE
  logic [31:0] delayed_sample;
  logic        history_full;

  cfr_delay_line u_delay_line (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_cycle     (slot_cycle),
    .sample         ({sample_i, sample_q}),
    .delayed_sample (delayed_sample),
    .full           (history_full)
  );

  // OUTPUT
  cfr_combine #(
    .CARRIERS      (CARRIERS),
    .REBUILT_WIDTH (REBUILT_WIDTH)
  ) u_combine (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_start     (slot_start),
    .history_full   (history_full),
    .delayed_sample (delayed_sample),
    .rebuilt_i      (rebuilt_i),
    .rebuilt_q      (rebuilt_q),
    .output_symbol  (output_symbol),
    .output_frame   (output_frame),
    .out_valid      (out_valid),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_symbol     (out_symbol),
    .out_frame      (out_frame)
  );

  // ASSERTIONS
  // Lane chip-buffer accesses keep to their own phase, one access a cycle.
  logic [2*CARRIERS-1:0] lane_access;

  assign lane_access = {chip_write_request, lane_read};

  assert property (@(posedge clk) (lane_access & (lane_access - 1'b1)) == '0);

endmodule
