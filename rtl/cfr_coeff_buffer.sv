// Code-coefficient buffer, four carrier slots of sixteen codes, written by the engine and read by the limiter.
module cfr_coeff_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic        read,
  input  logic [5:0]  address,          // {carrier, code}
  input  logic [27:0] write_i,
  input  logic [27:0] write_q,

  output logic        read_valid,
  output logic [27:0] read_i,
  output logic [27:0] read_q
);

  logic [63:0] write_data;
  logic        read_issued;

  // The top four bits of each half only repeat the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // SIGN-EXTENDED WORD
  assign write_data = {{4{write_i[27]}}, write_i, {4{write_q[27]}}, write_q};

  cfr_sram_64x64 u_sram (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  assign read_i = read_data[59:32];
  assign read_q = read_data[27:0];

  // READ VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read & ~write;
      read_valid <= read_issued;
    end
  end

  assert property (@(posedge clk) !(write && read));

endmodule
