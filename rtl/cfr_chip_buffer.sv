// Error-chip buffer shared by the lanes at fixed phases and the transform engine in the other cycles.
module cfr_chip_buffer #(
  parameter int CARRIERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // LANE PORTS
  input  logic [CARRIERS-1:0]       lane_write,
  input  logic [CARRIERS-1:0]       lane_read,
  input  logic [CARRIERS-1:0][7:0]  lane_address,
  input  logic [CARRIERS-1:0][47:0] lane_write_data,
  output logic [CARRIERS-1:0]       lane_read_valid,

  // ENGINE PORT
  input  logic                      engine_request,
  input  logic                      engine_write,
  input  logic [7:0]                engine_address,
  input  logic [47:0]               engine_write_data,
  output logic                      engine_grant,
  output logic                      engine_read_valid,

  output logic [47:0]               read_data
);

  logic                lane_access;
  logic                memory_enable;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [47:0]         memory_write_data;
  logic [CARRIERS:0]   read_issued;     // lanes, then the engine in the top bit
  logic [CARRIERS:0]   read_returning;

  // PORT SELECTION
  assign lane_access = |(lane_write | lane_read);
  assign engine_grant = engine_request & ~lane_access;
  assign memory_enable = lane_access | engine_request;

  always_comb begin
    memory_write = engine_write;
    memory_address = engine_address;
    memory_write_data = engine_write_data;
    for (int c = 0; c < CARRIERS; c++) begin
      if (lane_write[c] || lane_read[c]) begin
        memory_write = lane_write[c];
        memory_address = lane_address[c];
        memory_write_data = lane_write_data[c];
      end
    end
  end

  cfr_sram_256x48 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (read_data)
  );

  // READ DATA OWNER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_returning <= '0;
    end else begin
      read_issued <= {engine_grant & ~engine_write, lane_read};
      read_returning <= read_issued;
    end
  end

  assign lane_read_valid = read_returning[CARRIERS-1:0];
  assign engine_read_valid = read_returning[CARRIERS];

  // ONE LANE A CYCLE
  assert property (@(posedge clk) ((lane_write | lane_read) & ((lane_write | lane_read) - CARRIERS'(1))) == '0);

endmodule
