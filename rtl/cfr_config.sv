// Register bank on the sample clock, answering the AHB slave's requests.
module cfr_config #(
  parameter int CARRIERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [9:0]  request_address,            // word address
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic [15:0] threshold [2],
  output logic [1:0]  limit_write,                // one strobe per stage
  output logic [1:0]  limit_carrier,
  output logic [3:0]  limit_code,
  output logic [15:0] limit_write_data,
  input  logic [15:0] limit_read_data [2],

  output logic        commit_pending,
  output logic [31:0] commit_freq [CARRIERS],
  output logic [17:0] commit_xinit [CARRIERS],    // bit i is x[i] of the code generator
  input  logic        commit_taken,

  input  logic [1:0]  correcting,
  input  logic [1:0]  overrun,
  input  logic [1:0]  symbol_error,
  input  logic [1:0]  frame_error,
  input  logic [1:0]  window_late
);

  localparam logic [31:0] IDENTIFIER = 32'h4346_5201;

  logic        request_seen;
  logic        perform;
  logic        write;
  logic        limit_selected;
  logic        limit_stage;
  logic        carrier_selected;
  logic [1:0]  carrier;
  logic        code_selected;
  logic        control_selected;
  logic [2:0]  control_index;
  logic [31:0] register_value;
  logic [31:0] status_value;
  logic        commit_write;
  logic        status_write;
  logic        commit_busy;
  logic        shift_last;
  logic [31:0] nco_freq [CARRIERS];
  logic [17:0] scramble_code [CARRIERS];
  logic [17:0] shift_remaining [CARRIERS];
  logic [CARRIERS-1:0] shift_done;
  logic        overrun_flag;
  logic [1:0]  symbol_error_flag;
  logic [1:0]  frame_error_flag;
  logic [1:0]  window_late_flag;

  // HANDSHAKE
  // The payload is captured into this domain in the cycle after the synchronized request rises,
  // so the crossing ends on these registers and the decode below starts from them.
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        captured;

  cfr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured <= request_seen;
      acknowledge <= captured;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !captured) begin
      held_address <= request_address;
      held_write <= request_write;
      held_write_data <= request_write_data;
    end
  end

  assign perform = captured & ~acknowledge;
  assign write = perform & held_write;

  // ADDRESS DECODE
  assign control_selected = (held_address[9:3] == 7'h00);
  assign control_index = held_address[2:0];
  assign carrier_selected = (held_address[9:3] == 7'h02);
  assign carrier = held_address[2:1];
  assign code_selected = held_address[0];
  assign limit_selected = (held_address[9:7] == 3'b010);
  assign limit_stage = held_address[6];

  assign commit_write = write & control_selected & (control_index == 3'd3) & held_write_data[0];
  assign status_write = write & control_selected & (control_index == 3'd2);

  // THRESHOLDS
  for (genvar s = 0; s < 2; s++) begin : gen_threshold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold[s] <= 16'hFFFF;
      end else if (write && control_selected && control_index == 3'(4 + s)) begin
        threshold[s] <= held_write_data[15:0];
      end
    end
  end

  // LIMIT REGISTER FILES
  for (genvar s = 0; s < 2; s++) begin : gen_limit_write
    assign limit_write[s] = write & limit_selected & (limit_stage == 1'(s));
  end

  assign limit_carrier = held_address[5:4];
  assign limit_code = held_address[3:0];
  assign limit_write_data = held_write_data[15:0];

  // CARRIER BANK AND COMMIT SET
  for (genvar c = 0; c < CARRIERS; c++) begin : gen_carrier
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_freq[c] <= 32'd0;
        scramble_code[c] <= 18'd0;
      end else if (write && carrier_selected && carrier == 2'(c)) begin
        if (code_selected) begin
          scramble_code[c] <= held_write_data[17:0];
        end else begin
          nco_freq[c] <= held_write_data;
        end
      end
    end

    // The commit set is only offered while pending, so it needs no reset.
    always_ff @(posedge clk) begin
      if (commit_write) begin
        commit_freq[c] <= nco_freq[c];
        commit_xinit[c] <= 18'd1;
        shift_remaining[c] <= scramble_code[c];
      end else if (commit_busy && shift_remaining[c] != 18'd0) begin
        commit_xinit[c] <= {commit_xinit[c][0] ^ commit_xinit[c][7], commit_xinit[c][17:1]};
        shift_remaining[c] <= shift_remaining[c] - 18'd1;
      end
    end

    assign shift_done[c] = (shift_remaining[c][17:1] == 17'd0);
  end

  assign shift_last = &shift_done;

  // COMMIT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_busy <= 1'b1;
      commit_pending <= 1'b0;
    end else if (commit_busy && shift_last) begin
      commit_busy <= 1'b0;
      commit_pending <= 1'b1;
    end else if (commit_taken) begin
      commit_pending <= 1'b0;
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      symbol_error_flag <= 2'b00;
      frame_error_flag <= 2'b00;
      window_late_flag <= 2'b00;
    end else if (status_write) begin
      overrun_flag <= (|overrun) | (overrun_flag & ~held_write_data[8]);
      symbol_error_flag <= symbol_error | (symbol_error_flag & ~held_write_data[10:9]);
      frame_error_flag <= frame_error | (frame_error_flag & ~held_write_data[12:11]);
      window_late_flag <= window_late | (window_late_flag & ~held_write_data[14:13]);
    end else begin
      overrun_flag <= (|overrun) | overrun_flag;
      symbol_error_flag <= symbol_error | symbol_error_flag;
      frame_error_flag <= frame_error | frame_error_flag;
      window_late_flag <= window_late | window_late_flag;
    end
  end

  assign status_value = {17'd0, window_late_flag, frame_error_flag, symbol_error_flag, overrun_flag,
                         4'd0, commit_pending, commit_busy, correcting};

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    if (control_selected) begin
      case (control_index)
        3'd0: register_value = IDENTIFIER;
        3'd1: register_value = {24'd0, 4'd2, 4'(CARRIERS)};
        3'd2: register_value = status_value;
        3'd4: register_value = {16'd0, threshold[0]};
        3'd5: register_value = {16'd0, threshold[1]};
        default: register_value = 32'd0;
      endcase
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (carrier_selected && carrier == 2'(c)) begin
        register_value = code_selected ? {14'd0, scramble_code[c]} : nco_freq[c];
      end
    end
    if (limit_selected) begin
      register_value = {16'd0, limit_read_data[limit_stage]};
    end
  end

  // Read data is held with the acknowledge and needs no reset.
  always_ff @(posedge clk) begin
    if (perform && !held_write) begin
      read_data <= register_value;
    end
  end

endmodule
