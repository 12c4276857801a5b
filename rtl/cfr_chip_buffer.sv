// Error-chip buffer shared by the lanes at fixed phases and the transform engine in the other cycles.
module cfr_chip_buffer #(
  parameter int CARRIERS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // SLOT TIMING
  // Only the phases before the last lane's read are used, so fewer carriers leave high bits unread.
  input  logic                      accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                slot_cycle,
  /* verilator lint_on UNUSEDSIGNAL */

  // LANE WRITES
  input  logic [CARRIERS-1:0]       lane_write,
  input  logic [CARRIERS-1:0][47:0] lane_write_data,
  input  logic                      write_bank,
  input  logic [3:0]                write_index,

  // LANE READS
  input  logic [CARRIERS-1:0]       lane_read,        // the lanes' own requests, checked against the schedule
  input  logic                      read_slot,        // this slot reads return chips
  input  logic                      read_bank,
  input  logic [3:0]                read_index,
  input  logic                      read_ahead,       // the next slot reads return chips
  input  logic                      read_ahead_bank,
  input  logic [3:0]                read_ahead_index,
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

  logic [CARRIERS-1:0] read_next;      // lane c reads in the next cycle
  logic                lane_known;      // a lane takes the next cycle, known without the accept
  logic                lane_next;
  logic                memory_enable;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [47:0]         memory_write_data;
  logic                enable_next;
  logic                write_next;
  logic [7:0]          address_next;
  logic [47:0]         write_data_next;
  logic                held_valid;      // an engine access displaced by the first lane's read
  logic                held_write;
  logic [7:0]          held_address;
  logic [47:0]         held_write_data;
  logic                held_issue;
  logic                engine_issue;
  logic [CARRIERS:0]   read_owner;      // lanes, then the engine in the top bit
  logic [CARRIERS:0]   read_issued;
  logic [CARRIERS:0]   read_returning;

  // NEXT CYCLE'S ACCESS
  // The port is decided a cycle ahead and its inputs come straight from registers. A lane's write
  // goes to the macro in the cycle after its request. A lane's read goes in its own phase, so that
  // its data keep their two-cycle latency: lane c's read is known in phase c - 1, and the first
  // lane's in the accept cycle from the sequencer's prepared next slot.
  for (genvar c = 0; c < CARRIERS; c++) begin : gen_read_next
    if (c == 0) begin : gen_first
      assign read_next[c] = accept & read_ahead;
    end else begin : gen_later
      assign read_next[c] = read_slot & slot_cycle[c-1];
    end
  end

  assign lane_known = (|lane_write) | (|(read_next & ~CARRIERS'(1)));
  assign lane_next = lane_known | read_next[0];

  // ENGINE GRANT
  // The grant leaves the accept out, which keeps the input valid off the engine's control. An
  // engine access granted in the cycle of an accept that opens a read slot waits in the held
  // register for the first cycle that no lane takes, and no grant is given while it waits.
  assign engine_grant = engine_request & ~held_valid & ~lane_known;
  assign held_issue = held_valid & ~lane_next;
  assign engine_issue = engine_grant & ~lane_next;

  always_comb begin
    enable_next = engine_issue | held_issue;
    write_next = held_valid ? held_write : engine_write;
    address_next = held_valid ? held_address : engine_address;
    write_data_next = held_valid ? held_write_data : engine_write_data;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (read_next[c]) begin
        enable_next = 1'b1;
        write_next = 1'b0;
        address_next = (c == 0) ? {1'b1, read_ahead_bank, 2'(c), read_ahead_index}
                                : {1'b1, read_bank, 2'(c), read_index};
      end
    end
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (lane_write[c]) begin
        enable_next = 1'b1;
        write_next = 1'b1;
        address_next = {1'b0, write_bank, 2'(c), write_index};
        write_data_next = lane_write_data[c];
      end
    end
  end

  // HELD ENGINE ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (engine_grant && read_next[0]) begin
      held_valid <= 1'b1;
    end else if (held_issue) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_grant) begin
      held_write <= engine_write;
      held_address <= engine_address;
      held_write_data <= engine_write_data;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_owner <= '0;
    end else begin
      memory_enable <= enable_next;
      memory_write <= write_next;
      read_owner <= {(engine_issue & ~engine_write) | (held_issue & ~held_write),
                     read_next & ~{CARRIERS{|lane_write}}};
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= address_next;
    memory_write_data <= write_data_next;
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
      read_issued <= read_owner;
      read_returning <= read_issued;
    end
  end

  assign lane_read_valid = read_returning[CARRIERS-1:0];
  assign engine_read_valid = read_returning[CARRIERS];

  // CHECKS
  // One lane a cycle, and every lane read comes in the cycle that the schedule gave it.
  assert property (@(posedge clk) ((lane_write | lane_read) & ((lane_write | lane_read) - CARRIERS'(1))) == '0);
  assert property (@(posedge clk) lane_read == read_owner[CARRIERS-1:0]);
  assert property (@(posedge clk) lane_read == '0 || read_slot);

endmodule
