// Scan shift through every chain of the stitched netlist, checked at scan_out and in each flop.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  // CHAIN LIST
  // scan_chains.svh is written from the chain list for each run. It gives chain_length and the task
  // check_flops, which calls check_flop for every chain flop with its output.
  localparam int CHAINS = 8;
  `include "scan_chains.svh"

  // SHIFT PLAN
  localparam real PERIOD = 40.0;                // 25 MHz on both clocks
  localparam int HEAD = 24;                     // cycles of walking one ahead of the tail
  localparam int REPORT_LIMIT = 4;

  logic       sample_clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  beluga_cfr dut (
    .sample_clk   (sample_clk),
    .sample_rst_n (1'b1),                     // both resets held deasserted through shift
    .hclk         (hclk),
    .hresetn      (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_i         (16'd0),
    .in_q         (16'd0),
    .in_symbol    (1'b0),
    .in_frame     (1'b0),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .out_valid    (),
    .out_i        (),
    .out_q        (),
    .out_symbol   (),
    .out_frame    (),
    .hreadyout    (),
    .hrdata       (),
    .hresp        ()
  );

  always #(PERIOD / 2) begin
    sample_clk = ~sample_clk;
    hclk = ~hclk;
  end

  // STREAM
  // Each chain gets its walking one in a different cycle, so that two crossed chains of equal
  // length still fail. The tail runs in blocks of RUN ones and RUN zeros, which keeps the toggle
  // rate and the simulation time down. The flops are checked against the chain list in each of the
  // last RUN cycles, so that every pair of flops in the wrong order fails unless they stand a
  // multiple of 2 RUN apart.
  localparam int RUN = 4;

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < HEAD) return cycle == chain + 4;
    return 1'(((cycle + chain) / RUN) % 2);
  endfunction

  int shift_cycles;
  int cycle;
  int output_errors [CHAINS];
  int flop_errors [CHAINS];

  task automatic check_flop(int chain, int index, logic value, string name);
    logic expected;
    expected = stream_bit(chain, cycle - 1 - index);
    if (value !== expected) begin
      if (flop_errors[chain] < REPORT_LIMIT) begin
        $display("chain %0d cycle %0d: flop %0d (%s) holds %b, expected %b", chain, cycle, index, name,
                 value, expected);
      end
      flop_errors[chain]++;
    end
  endtask

  // SHIFT AND CHECK
  // Before the rising edge of cycle c, scan_out of a chain of length L carries the bit that entered
  // in cycle c - L.
  initial begin
    int longest;
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      output_errors[chain] = 0;
      flop_errors[chain] = 0;
    end
    shift_cycles = longest + HEAD;

    for (cycle = 0; cycle <= shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] && scan_out[chain] !== stream_bit(chain, cycle - chain_length[chain])) begin
          if (output_errors[chain] < REPORT_LIMIT) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     stream_bit(chain, cycle - chain_length[chain]));
          end
          output_errors[chain]++;
        end
        if (cycle < shift_cycles) scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle > shift_cycles - RUN) check_flops();
      if (cycle < shift_cycles) @(negedge sample_clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_errors[chain] == 0 && flop_errors[chain] == 0) begin
        $display("scan_shift_tb chain %0d PASS %0d flops, %0d bits checked at scan_out", chain,
                 chain_length[chain], shift_cycles + 1 - chain_length[chain]);
      end else begin
        $display("scan_shift_tb chain %0d FAIL %0d of %0d bits wrong at scan_out, %0d flop checks wrong",
                 chain, output_errors[chain], shift_cycles + 1 - chain_length[chain], flop_errors[chain]);
        failures++;
      end
    end
    $display("scan_shift_tb %0d cycles shifted", shift_cycles);
    $display("scan_shift_tb %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
