// Carrier NCO phase accumulator with the quarter-wave index of its cosine and sine.
module cfr_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,        // move on to the next sample
  input  logic [31:0] frequency,
  input  logic        sine,           // 0: index of the cosine, 1: of the sine
  output logic [8:0]  table_index,
  output logic        table_negate
);

  logic [31:0] phase;          // phase of the sample to mix next
  logic [9:0]  index_phase;
  logic [1:0]  quadrant;
  logic [7:0]  offset;

  // QUADRANT FOLDING
  // cos(p) is sin(p + 256), so the cosine looks up the following quadrant.
  assign index_phase = phase[31:22];
  assign quadrant = sine ? index_phase[9:8] : index_phase[9:8] + 2'd1;
  assign offset = index_phase[7:0];
  assign table_index = quadrant[0] ? 9'd256 - {1'b0, offset} : {1'b0, offset};
  assign table_negate = quadrant[1];

  // PHASE ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (advance) begin
      phase <= phase + frequency;
    end
  end

endmodule
