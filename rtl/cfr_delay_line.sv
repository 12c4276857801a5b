// Composite delay of 256 samples on the single-port SRAM, one write and one read a slot.
module cfr_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_cycle,       // phases 0 to 2 of the slot
  input  logic [31:0] sample,           // x(t) as {i, q}, held through slot t
  output logic [31:0] delayed_sample,   // x(t - 255), from the start of slot t + 1
  output logic        full
);

  logic [7:0]  address;                 // t mod 256 until the write, then t + 1
  logic [31:0] write_word;
  logic        memory_enable;

  // WRITE DATA PIPELINE
  // The macro stands at the far end of the stage, so the sample crosses in its own register and
  // is written in phase 1. The read follows in phase 2 and returns by phase 0 of the next slot.
  always_ff @(posedge clk) begin
    if (slot_cycle[0]) begin
      write_word <= sample;
    end
  end

  // ADDRESS AND FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 8'd0;
      full <= 1'b0;
    end else if (slot_cycle[1]) begin
      address <= address + 8'd1;
      if (address == 8'hff) begin
        full <= 1'b1;
      end
    end
  end

  // MEMORY
  assign memory_enable = slot_cycle[1] | slot_cycle[2];

  cfr_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (slot_cycle[1]),
    .address    (address),
    .write_data (write_word),
    .read_data  (delayed_sample)
  );

endmodule
