`timescale 1ns/1ps

module four_state_tb;

  localparam real SAMPLE_PERIOD = 7.2338;
  localparam real HCLK_PERIOD = 20.0;
  localparam int SAMPLES = 700;                 // past the 512 that fill both delay lines
  localparam int SPACING = 4;
  localparam int AHB_WAIT_LIMIT = 100;

  // PORTS
  reg         sample_clk = 1'b0;
  reg         sample_rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [15:0] in_i = 16'd0;
  reg  [15:0] in_q = 16'd0;
  reg         in_symbol = 1'b0;
  reg         in_frame = 1'b0;
  wire        out_valid;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_symbol;
  wire        out_frame;
  reg         hclk = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'b010;
  reg  [31:0] hwdata = 32'd0;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  beluga_cfr dut (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_symbol    (in_symbol),
    .in_frame     (in_frame),
    .out_valid    (out_valid),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_symbol   (out_symbol),
    .out_frame    (out_frame),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // CONTROL OUTPUT MONITOR
  // Armed once both resets have acted. From then on every output is judged at
  // the falling edge of its own clock.
  reg     checking = 1'b0;
  string  phase = "in reset";
  integer failures = 0;
  integer checks = 0;
  integer outputs = 0;

  task report_unknown(input string name, input [31:0] value);
    failures = failures + 1;
    if (failures <= 20) begin
      $display("four_state_tb unknown %s = %0b %s at %0.1f ns", name, value, phase, $realtime);
    end
  endtask

  always @(negedge sample_clk) begin
    if (checking) begin
      checks = checks + 1;
      if ((^out_valid) === 1'bx) report_unknown("out_valid", out_valid);
      if (out_valid === 1'b1) outputs = outputs + 1;
      if ((^out_symbol) === 1'bx) report_unknown("out_symbol", out_symbol);
      if ((^out_frame) === 1'bx) report_unknown("out_frame", out_frame);
      if ((^scan_out) === 1'bx) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      checks = checks + 1;
      if ((^hreadyout) === 1'bx) report_unknown("hreadyout", hreadyout);
      if ((^hresp) === 1'bx) report_unknown("hresp", hresp);
    end
  end

  // AHB-LITE MASTER
  task ahb_transfer(input [11:0] address, input write, input [31:0] data);
    integer waits;
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = 3'b010;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      waits = 0;
      while (hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      if (waits >= AHB_WAIT_LIMIT) begin
        failures = failures + 1;
        $display("four_state_tb transfer at 0x%03h never ended (hreadyout %b)", address, hreadyout);
      end
    end
  endtask

  // COMPOSITE TRAFFIC
  integer unsigned noise = 32'h1234_5678;

  task send_samples(input integer count);
    integer m;
    begin
      for (m = 0; m < count; m = m + 1) begin
        @(negedge sample_clk);
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        in_valid = 1'b1;
        in_i = noise[15:0];
        in_q = noise[31:16];
        in_symbol = (m % 128) == 0;
        in_frame = m == 0;
        @(negedge sample_clk);
        in_valid = 1'b0;
        in_symbol = 1'b0;
        in_frame = 1'b0;
        repeat (SPACING - 2) @(negedge sample_clk);
      end
    end
  endtask

  // MAIN
  // Both resets are asserted from time zero, as at power-up.
  initial begin
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    phase = "after reset";
    checking = 1'b1;
    repeat (8) @(negedge sample_clk);
    $display("four_state_tb after reset: %0d failures in %0d checks", failures, checks);

    phase = "during traffic";
    fork
      send_samples(SAMPLES);
      begin
        ahb_transfer(12'h010, 1'b1, 32'h0000_2000);
        ahb_transfer(12'h014, 1'b1, 32'h0000_2400);
        ahb_transfer(12'h040, 1'b1, 32'hEB2A_AAAB);
        ahb_transfer(12'h048, 1'b1, 32'h14D5_5555);
        ahb_transfer(12'h04C, 1'b1, 32'h0000_0010);
        ahb_transfer(12'h00C, 1'b1, 32'h0000_0001);
        ahb_transfer(12'h000, 1'b0, 32'h0);
        ahb_transfer(12'h008, 1'b0, 32'h0);
        ahb_transfer(12'h7FC, 1'b0, 32'h0);
        ahb_transfer(12'h011, 1'b1, 32'h0);
      end
    join
    repeat (16) @(negedge sample_clk);
    $display("four_state_tb after %0d samples of traffic: %0d failures in %0d checks, %0d output samples",
             SAMPLES, failures, checks, outputs);
    if (failures == 0) begin
      $display("four_state_tb PASS");
      $finish;
    end else begin
      $display("four_state_tb FAIL %0d unknown control outputs", failures);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #(SAMPLE_PERIOD * (SAMPLES * SPACING + 4000));
    $display("four_state_tb FAIL watchdog");
    $fatal(1);
  end

endmodule
