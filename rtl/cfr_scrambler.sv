// Downlink scrambling code generator with its carrier-settings holder.
module cfr_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,         // this chip's code is used; move to the next chip
  input  logic        restart,         // with advance: first chip of a frame, restart first
  input  logic        take,            // with restart: the frame took a new set, so copy the source set
  input  logic        source_valid,
  input  logic [17:0] source_xinit,
  output logic        holder_valid,
  output logic [17:0] holder_xinit,
  output logic [1:0]  code,            // {zI, zQ} of the current chip, running on
  output logic [1:0]  restart_code     // {zI, zQ} of a chip that restarts the code
);

  logic [17:0] x;
  logic [17:0] y;
  logic [17:0] restart_xinit;
  logic [17:0] x_start;
  logic [17:0] y_start;

  localparam logic [17:0] X_Q_TAPS = 18'h08050;   // x[4], x[6], x[15]
  localparam logic [17:0] Y_Q_TAPS = 18'h0ff60;   // y[5], y[6], y[8] to y[15]

  function automatic logic [1:0] chip_code(input logic [17:0] x_state, input logic [17:0] y_state);
    logic z_i;
    logic z_q;
    z_i = x_state[0] ^ y_state[0];
    z_q = ^(x_state & X_Q_TAPS) ^ ^(y_state & Y_Q_TAPS);
    return {z_i, z_q};
  endfunction

  // CODE OF THE CURRENT CHIP
  // A frame that took no new set restarts from the set already held.
  assign restart_xinit = take ? source_xinit : holder_xinit;
  assign code = chip_code(x, y);
  assign restart_code = chip_code(restart_xinit, '1);

  // SHIFT REGISTERS AND HOLDER
  assign x_start = restart ? restart_xinit : x;
  assign y_start = restart ? '1 : y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 18'd1;
      y <= '1;
      holder_valid <= 1'b0;
      holder_xinit <= '0;
    end else if (advance) begin
      x <= {x_start[0] ^ x_start[7], x_start[17:1]};
      y <= {y_start[0] ^ y_start[5] ^ y_start[7] ^ y_start[10], y_start[17:1]};
      if (restart && take) begin
        holder_valid <= source_valid;
        holder_xinit <= source_xinit;
      end
    end
  end

endmodule
