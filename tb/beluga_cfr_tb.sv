module beluga_cfr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // BENCH SIZES
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_WRITES = 2048;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_UNDEFINED = 64;            // ranges of outputs that a case leaves undefined
  localparam int REPORT_LIMIT = 10;

  // COMPOSITE AND BUS TIMING
  localparam int LATENCY = 512;                 // samples, both stages
  localparam int STAGE_LATENCY = 256;
  localparam int OUTPUT_CYCLES = 3;             // y(n) leaves this many cycles after x(n + 512) is taken
  localparam int MIN_SPACING = 4;
  localparam int TIMEOUT_WAITS = 32;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SAMPLE_RATE_MHZ = 30.72;

  // BENCH ALLOWANCES
  localparam int LATE_GRACE = 16;               // cycles before a late output is called missing
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int EVENT_PAUSE = 400;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4346_5201;

  // STATUS BITS
  localparam logic [31:0] CORRECTING0 = 32'h0000_0001;
  localparam logic [31:0] CORRECTING1 = 32'h0000_0002;
  localparam logic [31:0] COMMIT_BUSY = 32'h0000_0004;
  localparam logic [31:0] COMMIT_PENDING = 32'h0000_0008;
  localparam logic [31:0] OVERRUN = 32'h0000_0100;
  localparam logic [31:0] SYMBOL_ERR0 = 32'h0000_0200;
  localparam logic [31:0] SYMBOL_ERR1 = 32'h0000_0400;
  localparam logic [31:0] FRAME_ERR0 = 32'h0000_0800;
  localparam logic [31:0] FRAME_ERR1 = 32'h0000_1000;
  localparam logic [31:0] WINDOW_LATE = 32'h0000_6000;

  // AHB-LITE CODES
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // PORTS
  logic        sample_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        in_symbol = 1'b0;
  logic        in_frame = 1'b0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_symbol;
  logic        out_frame;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        other_slave_ready = 1'b1;   // a second slave on the bus stretching its data phase

  assign hready = hreadyout & other_slave_ready;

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
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name = "workload";
  real    sample_period = 7.2338;
  int     failures = 0;
  int     kind_failures [string];
  int     carriers = 3;
  bit     monitor_armed = 1'b0;
  bit     print_figures = 1'b0;

  function automatic void fail(string kind, string message);
    failures++;
    if (!kind_failures.exists(kind)) begin
      kind_failures[kind] = 0;
    end
    kind_failures[kind]++;
    if (kind_failures[kind] <= REPORT_LIMIT) begin
      $display("MISMATCH %s %s at %.1f ns: %s", test_name, kind, $realtime, message);
    end
  endfunction

  function automatic string word_text(logic [33:0] word);
    return $sformatf("frame %0d symbol %0d i %0d q %0d", word[33], word[32],
                     $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  // CLOCKS
  bit     clocks_running = 1'b0;
  bit     sample_clock_enable = 1'b1;
  real    sample_half_period = 3.6169;
  longint sample_edge = 0;
  longint hclk_edge = 0;

  // A stopped sample clock stays low; the edge counters move before the edge so that
  // every process woken by an edge reads its number.
  always begin
    wait (clocks_running);
    #(sample_half_period);
    if (sample_clk) begin
      sample_clk = 1'b0;
    end else if (sample_clock_enable) begin
      sample_edge = sample_edge + 1;
      sample_clk = 1'b1;
    end
  end

  always begin
    wait (clocks_running);
    #(HCLK_PERIOD / 2.0);
    if (!hclk) begin
      hclk_edge = hclk_edge + 1;
    end
    hclk = ~hclk;
  end

  // INPUT BOOKKEEPING
  logic [33:0] stream_input [MAX_SAMPLES];      // {frame, symbol, i, q} by accepted index
  logic [33:0] stream_expected [MAX_SAMPLES];
  bit          stream_undefined [MAX_SAMPLES];  // output left undefined by a realignment
  int          stream_gap [MAX_SAMPLES];        // cycles to the next sample
  logic [2:0]  stream_drops [MAX_SAMPLES];      // extra pulses 1, 2 or 3 cycles after the sample
  int          stream_length = 0;
  int          expected_length = 0;
  bit          compare_data = 1'b0;

  longint      accepted_edge [MAX_SAMPLES];
  bit          accepted_after_pause [MAX_SAMPLES];
  int          accepted_count = 0;
  longint      last_accepted_edge = -100;
  int          pulse_index = -1;                // stream index of the pulse on the pins, -1 for junk
  bit          pause_before_next = 1'b0;
  int          edges_since_release = 0;
  bit          release_seen = 1'b0;
  longint      release_hclk_edge = 0;

  always @(negedge sample_rst_n) begin
    accepted_count = 0;
    last_accepted_edge = -100;
    output_count = 0;
    last_output = '0;
    release_seen = 1'b0;
  end

  always @(posedge sample_clk) begin
    if (!sample_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 16) begin
      edges_since_release = edges_since_release + 1;
      if (edges_since_release == 2) begin
        release_seen = 1'b1;
        release_hclk_edge = hclk_edge;
      end
    end

    // the port ignores in_valid until the third edge after the pin rises, or the first in test mode
    if (in_valid && sample_rst_n && edges_since_release >= (test_mode ? 1 : 3)) begin
      if (sample_edge - last_accepted_edge < longint'(MIN_SPACING)) begin
        if (pulse_index >= 0) begin
          fail("bench", $sformatf("stream sample %0d sent inside an overrun", pulse_index));
        end
      end else begin
        if (pulse_index != accepted_count) begin
          fail("bench", $sformatf("pulse %0d taken as sample %0d", pulse_index, accepted_count));
        end
        if (accepted_count < MAX_SAMPLES) begin
          accepted_edge[accepted_count] = sample_edge;
          accepted_after_pause[accepted_count] = pause_before_next;
        end
        pause_before_next = 1'b0;
        accepted_count++;
        last_accepted_edge = sample_edge;
      end
    end
  end

  // OUTPUT SCOREBOARD
  int          output_count = 0;
  logic [31:0] last_output = '0;
  logic [33:0] stream_output [MAX_SAMPLES];     // {frame, symbol, i, q} by output index
  int          latency_min = 1 << 30;
  int          latency_max = -1;
  int          compared_count = 0;
  int          skipped_count = 0;

  function automatic void check_output();
    int          k;
    longint      due;
    int          latency;
    logic [33:0] got;

    k = output_count;
    got = {out_frame, out_symbol, out_i, out_q};
    if (k + LATENCY >= accepted_count) begin
      fail("early_output", $sformatf("out_valid for y(%0d) at edge %0d, before x(%0d) was taken",
                                     k, sample_edge, k + LATENCY));
    end else begin
      due = accepted_edge[k + LATENCY] + longint'(OUTPUT_CYCLES);
      if (sample_edge != due) begin
        fail("output_timing", $sformatf("y(%0d) left %0d cycles after x(%0d) was taken, expected %0d",
                                        k, sample_edge - accepted_edge[k + LATENCY], k + LATENCY,
                                        OUTPUT_CYCLES));
      end
      latency = accepted_count - (k + 1);
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (compare_data && k < expected_length && stream_undefined[k]) begin
      skipped_count++;
    end else if (compare_data && k < expected_length) begin
      compared_count++;
      if (got !== stream_expected[k]) begin
        fail("data", $sformatf("output %0d: expected %s, got %s", k, word_text(stream_expected[k]),
                               word_text(got)));
      end
    end
    if (k < MAX_SAMPLES) begin
      stream_output[k] = got;
    end
    output_count++;
    last_output = {out_i, out_q};
  endfunction

  function automatic void check_missing_outputs();
    while (output_count + LATENCY < accepted_count && output_count < MAX_SAMPLES - LATENCY &&
           accepted_edge[output_count + LATENCY] + longint'(OUTPUT_CYCLES + LATE_GRACE) < sample_edge) begin
      fail("missing_output", $sformatf("y(%0d) due at edge %0d never left", output_count,
                                       accepted_edge[output_count + LATENCY] + OUTPUT_CYCLES));
      output_count++;
    end
  endfunction

  always @(negedge sample_clk) begin
    if (monitor_armed) begin
      if (scan_out !== 8'h00) begin
        fail("scan_out", $sformatf("scan_out 0x%02h in functional mode", scan_out));
      end
      if (!sample_rst_n) begin
        if (out_valid || out_symbol || out_frame || out_i != 0 || out_q != 0) begin
          fail("reset_outputs", "composite outputs not at their reset values while sample_rst_n is low");
        end
      end else begin
        check_missing_outputs();
        if (out_valid) begin
          check_output();
        end else if ({out_i, out_q} != last_output) begin
          fail("hold", $sformatf("out_i/out_q changed without out_valid after output %0d", output_count));
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (monitor_armed && !hresetn) begin
      if (!hreadyout || hresp || hrdata != 0) begin
        fail("ahb_reset_outputs", $sformatf("hreadyout %0d hresp %0d hrdata 0x%08h while hresetn is low",
                                            hreadyout, hresp, hrdata));
      end
    end
  end

  // AHB-LITE MASTER
  bit     ahb_lock = 1'b0;
  event   ahb_address_driven;
  event   ahb_address_taken;
  int     ahb_wait_cycles = 0;
  longint ahb_address_edge = 0;
  bit     ahb_aborted = 1'b0;

  task automatic ahb_acquire();
    while (ahb_lock) begin
      @(negedge hclk);
    end
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
  endtask

  // One transfer: address phase at the next falling edge, data phase until hreadyout.
  // The address lines carry other values during the data phase, so a slave that
  // decodes them late is caught. The master is one process that the tasks below
  // hand their transfers to.
  bit          request_valid = 1'b0;
  logic [11:0] request_address = '0;
  logic        request_write = 1'b0;
  logic [2:0]  request_size = SIZE_WORD;
  logic [31:0] request_data = '0;
  logic [1:0]  request_kind = TRANS_NONSEQ;
  logic [31:0] response_data = '0;
  bit          response_error = 1'b0;

  always begin : ahb_master
    int cycles;
    bit error_first;
    bit finished;

    wait (request_valid);
    response_data = '0;
    response_error = 1'b0;
    ahb_aborted = 1'b0;
    finished = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = request_kind;
    haddr = request_address;
    hwrite = request_write;
    hsize = request_size;
    -> ahb_address_driven;
    cycles = 0;
    while (hready !== 1'b1 && !finished) begin
      @(negedge hclk);
      cycles++;
      if (cycles > AHB_WAIT_LIMIT) begin
        fail("ahb_protocol", "hready low for good before an address phase");
        response_error = 1'b1;
        finished = 1'b1;
      end
    end
    if (!finished) begin
      @(posedge hclk);
      ahb_address_edge = hclk_edge;
      -> ahb_address_taken;

      @(negedge hclk);
      hsel = 1'b1;
      htrans = TRANS_IDLE;
      haddr = ~request_address;
      hwrite = ~request_write;
      hsize = 3'b000;
      hwdata = request_write ? request_data : ~request_data;
      cycles = 0;
      error_first = 1'b0;
      forever begin
        if (!hresetn) begin
          ahb_aborted = 1'b1;
          response_error = 1'b1;
          finished = 1'b1;
          break;
        end
        if (hreadyout) begin
          response_error = hresp;
          response_data = hrdata;
          if (hresp && !error_first) begin
            fail("ahb_protocol", $sformatf("one-cycle ERROR response at 0x%03h", request_address));
          end
          if (!hresp && error_first) begin
            fail("ahb_protocol", $sformatf("ERROR first cycle ended with OKAY at 0x%03h", request_address));
          end
          break;
        end
        if (hresp) begin
          if (error_first) begin
            fail("ahb_protocol", $sformatf("ERROR first cycle held at 0x%03h", request_address));
          end
          error_first = 1'b1;
        end else begin
          if (error_first) begin
            fail("ahb_protocol", $sformatf("ERROR first cycle fell back to waiting at 0x%03h", request_address));
          end
          cycles++;
        end
        if (cycles > AHB_WAIT_LIMIT) begin
          fail("ahb_hang", $sformatf("transfer at 0x%03h waited %0d cycles", request_address, cycles));
          response_error = 1'b1;
          break;
        end
        @(negedge hclk);
      end
      ahb_wait_cycles = cycles;
      if (!finished) begin
        @(posedge hclk);
      end
    end
    ahb_idle();
    request_valid = 1'b0;
  end

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                              input logic [31:0] data, input logic [1:0] kind,
                              output logic [31:0] read_data, output bit error);
    request_address = address;
    request_write = write;
    request_size = size;
    request_data = data;
    request_kind = kind;
    request_valid = 1'b1;
    wait (!request_valid);
    read_data = response_data;
    error = response_error;
  endtask

  // Checked register accesses go through one process as well: it takes the
  // bus, runs the transfer and judges the response.
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_VALUE = 1;
  localparam int EXPECT_ERROR = 2;

  bit          access_busy = 1'b0;
  bit          access_valid = 1'b0;
  logic [11:0] access_address = '0;
  logic        access_write = 1'b0;
  logic [2:0]  access_size = SIZE_WORD;
  logic [31:0] access_data = '0;
  int          access_expect = EXPECT_OKAY;
  string       access_what = "";
  logic [31:0] access_result = '0;

  always begin : access_server
    logic [31:0] data;
    bit          error;
    wait (access_valid);
    ahb_acquire();
    ahb_transfer(access_address, access_write, access_size, access_write ? access_data : '0, TRANS_NONSEQ,
                 data, error);
    ahb_release();
    case (access_expect)
      EXPECT_ERROR: begin
        if (!error) begin
          fail("error_response", $sformatf("%s: %s of 0x%03h size %0d answered OKAY", access_what,
                                           access_write ? "write" : "read", access_address, access_size));
        end
      end
      EXPECT_VALUE: begin
        if (error) begin
          fail("ahb_read", $sformatf("%s: read of 0x%03h answered ERROR", access_what, access_address));
        end else if (data !== access_data) begin
          fail("register", $sformatf("%s at 0x%03h: expected 0x%08h, got 0x%08h", access_what, access_address,
                                     access_data, data));
        end
      end
      default: begin
        if (error) begin
          fail(access_write ? "ahb_write" : "ahb_read", $sformatf("%s of 0x%03h answered ERROR",
                                                                  access_write ? "write" : "read", access_address));
        end
      end
    endcase
    access_result = data;
    access_valid = 1'b0;
  end

  task automatic register_access(input logic [11:0] address, input logic write, input logic [2:0] size,
                                 input logic [31:0] data, input int expect_kind, input string what,
                                 output logic [31:0] result);
    wait (!access_busy);
    access_busy = 1'b1;
    access_address = address;
    access_write = write;
    access_size = size;
    access_data = data;
    access_expect = expect_kind;
    access_what = what;
    access_valid = 1'b1;
    wait (!access_valid);
    result = access_result;
    access_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(address, 1'b1, SIZE_WORD, data, EXPECT_OKAY, "", unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    register_access(address, 1'b0, SIZE_WORD, '0, EXPECT_OKAY, "", data);
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] unused;
    register_access(address, 1'b0, SIZE_WORD, expected, EXPECT_VALUE, what, unused);
  endtask

  task automatic ahb_expect_error(input logic [11:0] address, input logic write, input logic [2:0] size,
                                  input string what);
    logic [31:0] unused;
    register_access(address, write, size, 32'hBAD0_0000 | 32'(address), EXPECT_ERROR, what, unused);
  endtask

  // ACTIONS TIMED BY A TRANSFER
  // A run arms one action before a transfer: at the falling edge that drives its
  // address, or 1 ns after the given number of hclk edges past its address phase.
  localparam int ACTION_NONE = 0;
  localparam int ACTION_SAMPLE_RESET = 1;
  localparam int ACTION_HCLK_RESET = 2;
  localparam int ACTION_STOP_CLOCK = 3;
  localparam int ACTION_START_CLOCK = 4;
  localparam int ACTION_SAMPLE_RELEASE = 5;
  localparam int AT_ADDRESS = -1;

  int armed_action = ACTION_NONE;
  int armed_delay = 0;

  always begin : armed_actions
    @(ahb_address_driven);
    if (armed_action != ACTION_NONE) begin
      if (armed_delay != AT_ADDRESS) begin
        @(ahb_address_taken);
        repeat (armed_delay) @(posedge hclk);
        #1;
      end
      case (armed_action)
        ACTION_SAMPLE_RESET: sample_rst_n = 1'b0;
        ACTION_HCLK_RESET: hresetn = 1'b0;
        ACTION_STOP_CLOCK: sample_clock_enable = 1'b0;
        ACTION_SAMPLE_RELEASE: sample_rst_n = 1'b1;
        default: sample_clock_enable = 1'b1;
      endcase
      armed_action = ACTION_NONE;
    end
  end

  function automatic void arm(int action, int delay);
    armed_action = action;
    armed_delay = delay;
  endfunction

  task automatic status_check(input logic [31:0] expected, input string what);
    ahb_check(ADDRESS_STATUS, expected, {"STATUS ", what});
  endtask

  task automatic status_read(output logic [31:0] status);
    ahb_read(ADDRESS_STATUS, status);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(negedge sample_clk);
  endtask

  // REGISTER ADDRESSES AND SHADOW
  logic [31:0] shadow [1024];                   // expected value by word address

  function automatic int word_index(logic [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic logic [11:0] threshold_address(int stage);
    return 12'h010 + 12'(4 * stage);
  endfunction

  function automatic logic [11:0] frequency_address(int carrier);
    return 12'h040 + 12'(8 * carrier);
  endfunction

  function automatic logic [11:0] code_address(int carrier);
    return 12'h044 + 12'(8 * carrier);
  endfunction

  function automatic logic [11:0] limit_address(int stage, int carrier, int code);
    return 12'h400 + 12'(256 * stage + 64 * carrier + 4 * code);
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == 12'h010 || address == 12'h014 || address >= 12'h400) begin
      return 32'h0000_FFFF;
    end
    if (address >= 12'h040 && address[2]) begin
      return 32'h0003_FFFF;
    end
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void shadow_reset();
    for (int word = 0; word < 1024; word++) begin
      shadow[word] = word == 4 || word == 5 || word >= 256 ? 32'h0000_FFFF : 32'h0;
    end
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    ahb_write(address, data);
    shadow[word_index(address)] = data & field_mask(address);
  endtask

  task automatic check_all_registers(input string what);
    ahb_check(ADDRESS_ID, ID_VALUE, {"ID ", what});
    ahb_check(ADDRESS_CONFIG, 32'h20 | 32'(carriers), {"CONFIG ", what});
    for (int s = 0; s < 2; s++) begin
      ahb_check(threshold_address(s), shadow[word_index(threshold_address(s))], {"THRESHOLD ", what});
    end
    for (int c = 0; c < carriers; c++) begin
      ahb_check(frequency_address(c), shadow[word_index(frequency_address(c))], {"NCO_FREQ ", what});
      ahb_check(code_address(c), shadow[word_index(code_address(c))], {"SCRAMBLE_CODE ", what});
    end
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < carriers; c++) begin
        for (int k = 0; k < 16; k++) begin
          ahb_check(limit_address(s, c, k), shadow[word_index(limit_address(s, c, k))], {"LIMIT ", what});
        end
      end
    end
  endtask

  // RESETS
  task automatic reset_both();
    stream_stop = 1'b1;
    wait (!stream_running);
    stream_stop = 1'b0;
    in_valid = 1'b0;
    pulse_index = -1;
    ahb_idle();
    #1;
    sample_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    monitor_armed = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    hclk_cycles(6);
    shadow_reset();
    begin_generated();
    read_carriers();
  endtask

  task automatic read_carriers();
    logic [31:0] config_word;
    ahb_read(ADDRESS_CONFIG, config_word);
    if (config_word[31:8] != 0 || config_word[7:4] != 4'd2 || config_word[3:0] < 4'd2 || config_word[3:0] > 4'd3) begin
      fail("register", $sformatf("CONFIG reads 0x%08h, expected 0x0000002N with N 2 or 3", config_word));
    end
    if (config_word[3:0] >= 4'd1 && config_word[3:0] <= 4'd4) begin
      carriers = int'(config_word[3:0]);
    end
  endtask

  // STREAM PLAYER
  bit  stream_stop = 1'b0;
  bit  stream_running = 1'b0;
  int  event_next = 0;
  real rate_cycles = 4.0;

  function automatic void begin_generated();
    stream_length = 0;
    expected_length = 0;
    event_count = 0;
    event_next = 0;
    compare_data = 1'b1;
  endfunction

  function automatic void append_sample(logic [33:0] word, int gap);
    if (stream_length >= MAX_SAMPLES) begin
      fail("bench", "stream longer than the bench holds");
      return;
    end
    stream_input[stream_length] = word;
    stream_expected[stream_length] = word;
    stream_gap[stream_length] = gap;
    stream_drops[stream_length] = 3'b000;
    stream_undefined[stream_length] = 1'b0;
    stream_length++;
    expected_length = stream_length;
  endfunction

  // Spacing at the composite rate: sample m goes out at edge round(m * rate_cycles).
  function automatic void set_rate_gaps(int first, int last);
    for (int m = first; m < last; m++) begin
      stream_gap[m] = int'($floor((m + 1 - first) * rate_cycles + 0.5)) - int'($floor((m - first) * rate_cycles + 0.5));
      if (stream_gap[m] < MIN_SPACING) begin
        stream_gap[m] = MIN_SPACING;
      end
    end
  endfunction

  task automatic drive_pulse(input logic [33:0] word, input int index);
    in_valid = 1'b1;
    {in_frame, in_symbol, in_i, in_q} = word;
    pulse_index = index;
    @(negedge sample_clk);
    in_valid = 1'b0;
    in_frame = 1'b0;
    in_symbol = 1'b0;
    pulse_index = -1;
  endtask

  // An event at the STATUS address is a read, whose data give COMMIT_BUSY and COMMIT_PENDING.
  task automatic play_event(input int index);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;
    address = case_events[index][43:32];
    data = case_events[index][31:0];
    sample_cycles(EVENT_PAUSE);
    if (address == ADDRESS_STATUS) begin
      status_read(status);
      if ((status & (COMMIT_BUSY | COMMIT_PENDING)) != data) begin
        fail("commit", $sformatf("STATUS 0x%08h before sample %0d, expected COMMIT_BUSY and COMMIT_PENDING 0x%08h",
                                 status, case_events[index][75:44], data));
      end
    end else begin
      ahb_write(address, data);
      shadow[word_index(address)] = data & field_mask(address);
    end
    if (address == ADDRESS_COMMIT && data[0]) begin
      wait_commit_pending();
    end
    sample_cycles(EVENT_PAUSE);
    pause_before_next = 1'b1;
  endtask

  // Sends stream samples first .. last - 1; the caller is at a falling edge of sample_clk.
  task automatic play_stream(input int first, input int last);
    stream_running = 1'b1;
    for (int m = first; m < last && !stream_stop; m++) begin
      while (event_next < event_count && case_events[event_next][75:44] == 32'(m)) begin
        play_event(event_next);
        event_next++;
      end
      drive_pulse(stream_input[m], m);
      for (int cycle = 1; cycle < stream_gap[m] && !stream_stop; cycle++) begin
        if (cycle <= 3 && stream_drops[m][cycle - 1]) begin
          in_valid = 1'b1;
          {in_frame, in_symbol, in_i, in_q} = {2'b11, ~stream_input[m][31:0]};
          pulse_index = -1;
        end
        @(negedge sample_clk);
        in_valid = 1'b0;
        in_frame = 1'b0;
        in_symbol = 1'b0;
      end
    end
    while (event_next < event_count && !stream_stop) begin
      play_event(event_next);
      event_next++;
    end
    in_valid = 1'b0;
    stream_running = 1'b0;
  endtask

  bit player_request = 1'b0;
  bit player_align = 1'b1;
  int player_first = 0;
  int player_last = 0;

  always begin : stream_player
    wait (player_request);
    if (player_align) begin
      @(negedge sample_clk);
    end
    play_stream(player_first, player_last);
    player_request = 1'b0;
  end

  task automatic start_stream(input int first, input int last);
    stream_running = 1'b1;
    player_first = first;
    player_last = last;
    player_align = 1'b1;
    player_request = 1'b1;
  endtask

  // Starts the stream at this falling edge of sample_clk, without waiting for the next.
  task automatic start_stream_now(input int first, input int last);
    stream_running = 1'b1;
    player_first = first;
    player_last = last;
    player_align = 1'b0;
    player_request = 1'b1;
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    wait (!stream_running);
    stream_stop = 1'b0;
  endtask

  task automatic wait_accepted(input int count);
    wait (accepted_count >= count || !stream_running);
    if (accepted_count < count) begin
      fail("bench", $sformatf("stream ended at %0d samples, waiting for %0d", accepted_count, count));
    end
  endtask

  // Waits for the stream's end and for every output that its samples owe.
  task automatic finish_stream();
    wait (!stream_running);
    sample_cycles(OUTPUT_CYCLES + LATE_GRACE + 8);
    if (output_count + LATENCY < accepted_count) begin
      fail("missing_output", $sformatf("%0d outputs for %0d samples", output_count, accepted_count));
    end
  endtask

  // TEST CASES FROM THE MODEL
  logic [31:0] case_header [6];
  logic [33:0] case_stimulus [MAX_SAMPLES];
  logic [33:0] case_expected [MAX_SAMPLES];
  logic [43:0] case_registers [MAX_WRITES];
  logic [75:0] case_events [MAX_EVENTS];
  logic [63:0] case_undefined [MAX_UNDEFINED];  // first and last output of each range
  int          case_inputs = 0;
  int          case_outputs = 0;
  int          register_count = 0;
  int          event_count = 0;
  int          undefined_count = 0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_inputs = 0;
    case_outputs = 0;
    register_count = 0;
    event_count = 0;
    event_next = 0;
    foreach (case_header[line]) begin
      case_header[line] = '0;
    end
    if (!file_exists({directory, "header.hex"})) begin
      fail("case", {"missing ", directory, "header.hex"});
      return;
    end
    $readmemh({directory, "header.hex"}, case_header);
    case_inputs = int'(case_header[0]);
    case_outputs = int'(case_header[1]);
    register_count = int'(case_header[2]);
    event_count = int'(case_header[3]);
    undefined_count = int'(case_header[5]);
    if (case_inputs <= 0 || case_inputs > MAX_SAMPLES || case_outputs < 0 || case_outputs > MAX_SAMPLES ||
        register_count > MAX_WRITES || event_count > MAX_EVENTS || undefined_count > MAX_UNDEFINED) begin
      fail("case", $sformatf("%s header out of range: %0d inputs, %0d outputs, %0d writes, %0d events, %0d undefined ranges",
                             name, case_inputs, case_outputs, register_count, event_count, undefined_count));
      case_inputs = 0;
      case_outputs = 0;
      register_count = 0;
      event_count = 0;
      undefined_count = 0;
      return;
    end
    if (int'(case_header[4]) != carriers) begin
      fail("case", $sformatf("%s was generated for %0d carriers, the design has %0d", name,
                             case_header[4], carriers));
    end
    if (case_outputs != case_inputs - LATENCY) begin
      $display("note: case %s lists %0d outputs for %0d inputs; outputs past the list are timed only",
               name, case_outputs, case_inputs);
    end
    foreach (case_stimulus[m]) begin
      case_stimulus[m] = '0;
      case_expected[m] = '0;
    end
    if (!file_exists({directory, "stimulus.hex"})) begin
      fail("case", {"missing ", directory, "stimulus.hex"});
    end else begin
      $readmemh({directory, "stimulus.hex"}, case_stimulus);
    end
    if (case_outputs > 0) begin
      if (!file_exists({directory, "expected.hex"})) begin
        fail("case", {"missing ", directory, "expected.hex"});
      end else begin
        $readmemh({directory, "expected.hex"}, case_expected);
      end
    end
    if (register_count > 0) begin
      if (!file_exists({directory, "registers.hex"})) begin
        fail("case", {"missing ", directory, "registers.hex"});
        register_count = 0;
      end else begin
        $readmemh({directory, "registers.hex"}, case_registers);
      end
    end
    if (event_count > 0) begin
      if (!file_exists({directory, "events.hex"})) begin
        fail("case", {"missing ", directory, "events.hex"});
        event_count = 0;
      end else begin
        $readmemh({directory, "events.hex"}, case_events);
      end
    end
    for (int m = 0; m < case_inputs; m++) begin
      stream_input[m] = case_stimulus[m];
      stream_expected[m] = case_expected[m];
      stream_gap[m] = MIN_SPACING;
      stream_drops[m] = 3'b000;
      stream_undefined[m] = 1'b0;
    end
    if (!file_exists({directory, "undefined.hex"})) begin
      fail("case", {"missing ", directory, "undefined.hex"});
    end else if (undefined_count > 0) begin
      $readmemh({directory, "undefined.hex"}, case_undefined);
    end
    for (int r = 0; r < undefined_count; r++) begin
      if (case_undefined[r][63:32] > case_undefined[r][31:0] || int'(case_undefined[r][31:0]) >= case_outputs) begin
        fail("case", $sformatf("%s: undefined range %0d to %0d outside its outputs", name,
                               case_undefined[r][63:32], case_undefined[r][31:0]));
        continue;
      end
      for (int k = int'(case_undefined[r][63:32]); k <= int'(case_undefined[r][31:0]); k++) begin
        stream_undefined[k] = 1'b1;
      end
    end
    stream_length = case_inputs;
    expected_length = case_outputs;
    compare_data = 1'b1;
  endtask

  task automatic wait_commit_pending();
    logic [31:0] status;
    int          longest;
    int          polls;
    longest = 0;
    for (int c = 0; c < carriers; c++) begin
      if (int'(shadow[word_index(code_address(c))]) > longest) begin
        longest = int'(shadow[word_index(code_address(c))]);
      end
    end
    polls = 0;
    forever begin
      status_read(status);
      if (!((status & COMMIT_BUSY) != 0) && ((status & COMMIT_PENDING) != 0)) begin
        break;
      end
      polls++;
      if (real'(polls) * 9.0 * HCLK_PERIOD > real'(longest + 4000) * sample_period) begin
        fail("commit", $sformatf("STATUS 0x%08h: commit of codes up to %0d never became pending", status, longest));
        break;
      end
      hclk_cycles(2);
    end
  endtask

  // Writes the case's registers after a reset, commits, and waits for the set.
  task automatic case_setup();
    for (int w = 0; w < register_count; w++) begin
      shadow_write(case_registers[w][43:32], case_registers[w][31:0]);
    end
    ahb_write(ADDRESS_COMMIT, 32'h1);
    wait_commit_pending();
  endtask

  task automatic check_clean_status(input logic [31:0] correcting, input string what);
    logic [31:0] status;
    status_read(status);
    if ((status & WINDOW_LATE) != 0) begin
      fail("window_late", $sformatf("STATUS 0x%08h %s", status, what));
    end
    if ((status & OVERRUN) != 0) begin
      fail("overrun", $sformatf("STATUS 0x%08h %s", status, what));
    end
    if ((status & (CORRECTING0 | CORRECTING1)) != correcting) begin
      fail("correcting", $sformatf("STATUS 0x%08h %s, CORRECTING expected %0d", status, what, correcting));
    end
  endtask

  // GENERATED STREAMS
  int unsigned noise_state = 32'h1234_5678;

  function automatic logic [15:0] noise16();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[23:8];
  endfunction

  // Random full-scale samples, in_frame at the first, in_symbol every 128.
  function automatic void append_noise(int count, int frame_first);
    for (int m = 0; m < count; m++) begin
      append_sample({m == 0 && frame_first != 0, m % 128 == 0, noise16(), noise16()}, MIN_SPACING);
    end
  endfunction

  // FIGURES
  task automatic print_run_figures();
    longint span;
    int     spacings;
    span = 0;
    spacings = 0;
    for (int m = 1; m < accepted_count && m < MAX_SAMPLES; m++) begin
      if (!accepted_after_pause[m]) begin
        span += accepted_edge[m] - accepted_edge[m - 1];
        spacings++;
      end
    end
    if (spacings == 0 || latency_max < 0) begin
      fail("figures", "no samples or outputs to measure");
      return;
    end
    $display("FIGURE cycles_per_sample %.4f", real'(span) / real'(spacings));
    $display("FIGURE latency_samples %0d", latency_max);
    if (latency_min != latency_max) begin
      fail("latency", $sformatf("latency varied from %0d to %0d samples", latency_min, latency_max));
    end
  endtask

  // WORKLOAD AND RATE
  task automatic run_case_stream(input string name, input bit at_rate);
    reset_both();
    load_case(name);
    case_setup();
    if (at_rate) begin
      set_rate_gaps(0, stream_length);
    end
    start_stream(0, stream_length);
    finish_stream();
    check_clean_status(CORRECTING0 | CORRECTING1, {"after case ", name});
  endtask

  task automatic run_workload();
    print_figures = 1'b1;
    run_case_stream("workload", 1'b0);
  endtask

  task automatic run_rate();
    rate_cycles = 1000.0 / SAMPLE_RATE_MHZ / sample_period;
    $display("rate: %.4f cycles a sample at %.4f ns", rate_cycles, sample_period);
    if (rate_cycles < MIN_SPACING) begin
      fail("rate", $sformatf("30.72 MSPS needs %.3f cycles a sample at %.4f ns", rate_cycles, sample_period));
    end
    print_figures = 1'b1;
    run_case_stream("workload", 1'b1);
  endtask

  task automatic run_frames();
    run_case_stream("frames", 1'b0);
  endtask

  // REGISTERS
  task automatic check_reset_values();
    ahb_check(ADDRESS_ID, ID_VALUE, "ID after reset");
    status_check(32'h0, "after reset");
    ahb_check(ADDRESS_COMMIT, 32'h0, "COMMIT after reset");
    check_all_registers("after reset");
  endtask

  task automatic write_pattern(input bit inverted);
    logic [31:0] value;
    for (int s = 0; s < 2; s++) begin
      value = 32'h5A5A_1234 + 32'h0101_1111 * 32'(s);
      shadow_write(threshold_address(s), inverted ? ~value : value);
    end
    for (int c = 0; c < carriers; c++) begin
      value = 32'h89AB_CDEF ^ (32'h1357_0246 * 32'(c + 1));
      shadow_write(frequency_address(c), inverted ? ~value : value);
      value = 32'hA5C3_0000 | 32'(17 * c + 5) << 4 | 32'(c);
      shadow_write(code_address(c), inverted ? ~value : value);
    end
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < carriers; c++) begin
        for (int k = 0; k < 16; k++) begin
          value = 32'h3C96_0000 | 32'(s) << 14 | 32'(c) << 12 | 32'(k) << 8 | 32'((37 * k + 11 * c + 5 * s) & 8'hFF);
          shadow_write(limit_address(s, c, k), inverted ? ~value : value);
        end
      end
    end
  endtask

  task automatic check_error_responses();
    logic [11:0] unmapped [$];

    // wrong sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size != int'(SIZE_WORD)) begin
        ahb_expect_error(threshold_address(0), 1'b1, 3'(size), "write of a wrong size");
        ahb_expect_error(threshold_address(1), 1'b0, 3'(size), "read of a wrong size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(threshold_address(0) + 12'(offset), 1'b1, SIZE_WORD, "unaligned write");
      ahb_expect_error(frequency_address(0) + 12'(offset), 1'b0, SIZE_WORD, "unaligned read");
    end

    // read-only registers
    ahb_expect_error(ADDRESS_ID, 1'b1, SIZE_WORD, "write to ID");
    ahb_expect_error(ADDRESS_CONFIG, 1'b1, SIZE_WORD, "write to CONFIG");

    // holes and carriers beyond CARRIERS
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h060, 12'h100, 12'h3FC,
                 12'h600, 12'h604, 12'h700, 12'h800, 12'hFFC};
    for (int c = carriers; c < 4; c++) begin
      unmapped.push_back(frequency_address(c));
      unmapped.push_back(code_address(c));
      for (int s = 0; s < 2; s++) begin
        unmapped.push_back(limit_address(s, c, 0));
        unmapped.push_back(limit_address(s, c, 15));
      end
    end
    foreach (unmapped[n]) begin
      ahb_expect_error(unmapped[n], 1'b1, SIZE_WORD, "write to no register");
      ahb_expect_error(unmapped[n], 1'b0, SIZE_WORD, "read of no register");
    end
    ahb_check(ADDRESS_ID, ID_VALUE, "ID after ERROR writes");
  endtask

  task automatic check_transfer_kinds();
    logic [31:0] data;
    bit          error;
    int          waits;

    // BUSY gets a zero-wait OKAY
    ahb_acquire();
    ahb_transfer(threshold_address(0), 1'b1, SIZE_WORD, 32'h0000_0BAD, TRANS_BUSY, data, error);
    waits = ahb_wait_cycles;
    ahb_release();
    if (error || waits != 0) begin
      fail("transfer_kind", $sformatf("BUSY transfer: error %0d after %0d wait states", error, waits));
    end

    // SEQ is a transfer like NONSEQ
    ahb_acquire();
    ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_SEQ, data, error);
    ahb_release();
    if (error || data != ID_VALUE) begin
      fail("transfer_kind", $sformatf("SEQ read of ID: error %0d data 0x%08h", error, data));
    end

    // A write to another slave, which then stretches its data phase while this
    // slave is addressed. The master withdraws that transfer before hready rises,
    // which AHB forbids, so that a slave sampling without hready would show it.
    ahb_acquire();
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_NONSEQ;
    haddr = threshold_address(0);
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    @(negedge hclk);
    other_slave_ready = 1'b0;
    htrans = TRANS_NONSEQ;
    hsel = 1'b1;
    haddr = threshold_address(1);
    hwrite = 1'b1;
    hwdata = 32'h0000_0BAD;
    hclk_cycles(3);
    if (!hreadyout) begin
      fail("transfer_kind", "hreadyout low while another slave owns the data phase");
    end
    other_slave_ready = 1'b1;
    htrans = TRANS_IDLE;
    hsel = 1'b0;
    @(negedge hclk);
    ahb_idle();
    ahb_release();
    hclk_cycles(2);

    // IDLE with hsel high does nothing
    ahb_acquire();
    ahb_transfer(threshold_address(1), 1'b1, SIZE_WORD, 32'h0000_0BAD, TRANS_IDLE, data, error);
    waits = ahb_wait_cycles;
    ahb_release();
    if (error || waits != 0) begin
      fail("transfer_kind", $sformatf("IDLE transfer: error %0d after %0d wait states", error, waits));
    end
    ahb_check(threshold_address(0), shadow[word_index(threshold_address(0))], "THRESHOLD after BUSY, IDLE and other-slave writes");
    ahb_check(threshold_address(1), shadow[word_index(threshold_address(1))], "THRESHOLD after a write held by another slave");
  endtask

  // Pass-through samples with an overrun, a misplaced symbol strobe and a frame
  // strobe at the second symbol; each stage's sticky bit is cleared on its own.
  task automatic check_sticky_bits();
    int first;
    first = stream_length;
    for (int m = 0; m < 760; m++) begin
      append_sample({m == 0 || m == 328, m == 0 || m == 200 || (m >= 328 && (m - 328) % 128 == 0) ||
                     (m < 200 && m % 128 == 0), noise16(), noise16()}, MIN_SPACING);
    end
    stream_drops[first + 40] = 3'b010;
    compare_data = 1'b1;
    start_stream(first, stream_length);

    wait_accepted(first + 60);
    status_check(OVERRUN, "after an overrun");
    ahb_write(ADDRESS_STATUS, 32'h0);
    status_check(OVERRUN, "after writing 0");
    ahb_write(ADDRESS_STATUS, ~OVERRUN);
    status_check(OVERRUN, "after writing 1 to every other bit");
    ahb_write(ADDRESS_STATUS, OVERRUN);
    status_check(32'h0, "after clearing OVERRUN");

    wait_accepted(first + 230);
    status_check(SYMBOL_ERR0, "after a misplaced symbol strobe in stage 0");
    wait_accepted(first + 360);
    status_check(SYMBOL_ERR0 | FRAME_ERR0, "after a frame strobe at symbol 1 in stage 0");
    ahb_write(ADDRESS_STATUS, SYMBOL_ERR0);
    status_check(FRAME_ERR0, "after clearing SYMBOL_ERR(0)");
    ahb_write(ADDRESS_STATUS, FRAME_ERR0);
    status_check(32'h0, "after clearing FRAME_ERR(0)");

    wait_accepted(first + 200 + STAGE_LATENCY + 40);
    status_check(SYMBOL_ERR1, "after the misplaced symbol strobe reached stage 1");
    wait_accepted(first + 328 + STAGE_LATENCY + 40);
    status_check(SYMBOL_ERR1 | FRAME_ERR1, "after the frame strobe reached stage 1");
    ahb_write(ADDRESS_STATUS, SYMBOL_ERR1 | FRAME_ERR1);
    status_check(32'h0, "after clearing stage 1's bits");
    finish_stream();
  endtask

  // A long code shift shows COMMIT_BUSY; a second commit restarts it.
  task automatic check_commit();
    localparam int LONG_CODE = 3000;
    logic [31:0] status;
    longint      start_edge;
    longint      busy_cycles;
    int          first;

    ahb_write(ADDRESS_COMMIT, 32'h0);
    hclk_cycles(8);
    status_check(32'h0, "after writing COMMIT with 0");

    shadow_write(frequency_address(0), 32'hD655_5555);
    shadow_write(code_address(0), 32'(LONG_CODE));
    for (int c = 1; c < carriers; c++) begin
      shadow_write(frequency_address(c), 32'h2AAA_AAAB * 32'(c));
      shadow_write(code_address(c), 32'(16 * c));
    end
    ahb_write(ADDRESS_COMMIT, 32'h1);
    status_check(COMMIT_BUSY, "just after COMMIT");
    ahb_check(ADDRESS_COMMIT, 32'h0, "COMMIT while busy");
    sample_cycles(LONG_CODE / 2);
    status_check(COMMIT_BUSY, "half way through the code shift");

    ahb_write(ADDRESS_COMMIT, 32'h1);
    start_edge = sample_edge;
    sample_cycles(LONG_CODE * 2 / 3);
    status_check(COMMIT_BUSY, "after a second COMMIT restarted the shift");
    forever begin
      status_read(status);
      if (!((status & COMMIT_BUSY) != 0)) begin
        break;
      end
      if (sample_edge - start_edge > longint'(LONG_CODE + 2000)) begin
        fail("commit", "COMMIT_BUSY never fell");
        break;
      end
    end
    busy_cycles = sample_edge - start_edge;
    if (busy_cycles < longint'(LONG_CODE - 40) || busy_cycles > longint'(LONG_CODE + 200)) begin
      fail("commit", $sformatf("COMMIT_BUSY lasted about %0d cycles for code %0d", busy_cycles, LONG_CODE));
    end
    if (status != COMMIT_PENDING) begin
      fail("commit", $sformatf("STATUS 0x%08h after the shift, expected COMMIT_PENDING alone", status));
    end

    // the set is taken at the next frame strobe; threshold 0xFFFF never clips, so y = x
    first = stream_length;
    append_noise(700, 1);
    compare_data = 1'b1;
    start_stream(first, stream_length);
    wait_accepted(first + 20);
    status_check(32'h0, "after the frame strobe took the set");
    wait_accepted(first + STAGE_LATENCY - 40);
    status_check(32'h0, "before the frame reached stage 0's up-mix");
    wait_accepted(first + STAGE_LATENCY + 40);
    status_check(CORRECTING0, "after the frame reached stage 0's up-mix");
    wait_accepted(first + LATENCY - 40);
    status_check(CORRECTING0, "before the frame reached stage 1's up-mix");
    wait_accepted(first + LATENCY + 40);
    status_check(CORRECTING0 | CORRECTING1, "after the frame reached stage 1's up-mix");
    finish_stream();
  endtask

  task automatic run_registers();
    reset_both();
    check_reset_values();
    write_pattern(1'b0);
    check_all_registers("after the first pattern");
    write_pattern(1'b1);
    check_all_registers("after the inverted pattern");
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    status_check(32'h0, "after writing ones with nothing set");
    check_error_responses();
    check_transfer_kinds();
    check_all_registers("after ERROR responses and other transfer kinds");

    reset_both();
    check_reset_values();
    check_sticky_bits();

    // the commit's frame strobe must be the first strobe since reset, or it is misplaced
    reset_both();
    check_commit();

    reset_both();
    load_case("limits");
    case_setup();
    start_stream(0, stream_length);
    finish_stream();
    check_clean_status(CORRECTING0 | CORRECTING1, "after case limits");
  endtask

  // SAMPLE-DOMAIN RESET
  // Called with sample_rst_n low: in_valid stays high in every cycle of the reset
  // and at the first two edges after the release, and the task returns at the
  // falling edge before the third, the first edge that may take a sample.
  task automatic sample_reset_pulse(input int low_cycles);
    @(negedge sample_clk);
    for (int n = 0; n < low_cycles + 2; n++) begin
      if (n == low_cycles) begin
        sample_rst_n = 1'b1;
      end
      in_valid = 1'b1;
      {in_frame, in_symbol, in_i, in_q} = {2'b11, noise16(), noise16()};
      pulse_index = -1;
      @(negedge sample_clk);
    end
    in_valid = 1'b0;
    in_frame = 1'b0;
    in_symbol = 1'b0;
  endtask

  // The pulse runs in its own process while the run checks the bus, and may
  // start the stream at the first edge that can take a sample.
  bit pulse_request = 1'b0;
  int pulse_cycles = 0;
  bit pulse_then_stream = 1'b0;

  always begin : reset_pulser
    wait (pulse_request);
    sample_reset_pulse(pulse_cycles);
    if (pulse_then_stream) begin
      start_stream_now(0, stream_length);
    end
    pulse_request = 1'b0;
  end

  function automatic void request_reset_pulse(int cycles, bit then_stream);
    pulse_cycles = cycles;
    pulse_then_stream = then_stream;
    pulse_request = 1'b1;
  endfunction

  // Back-to-back reads from the release until two in a row answer OKAY. The
  // slave cannot see the release before the second hclk edge after it, and
  // must have seen it by the third, so it answers from the fourth.
  task automatic poll_after_sample_reset(input string what);
    logic [31:0] data;
    bit          error;
    int          okay_run;
    longint      since_release;
    okay_run = 0;
    ahb_acquire();
    for (int attempt = 0; attempt < 40 && okay_run < 2; attempt++) begin
      ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, data, error);
      since_release = release_seen && release_hclk_edge <= ahb_address_edge ? ahb_address_edge - release_hclk_edge : -1;
      if (!error && data != ID_VALUE) begin
        fail("register", $sformatf("ID reads 0x%08h %s", data, what));
      end
      if (since_release < 0 && !error) begin
        fail("reset_response", {"OKAY while the sample domain was in reset ", what});
      end
      if (since_release >= 0 && since_release <= 2 && !error) begin
        fail("reset_response", $sformatf("OKAY %0d hclk edges after the internal release %s", since_release, what));
      end
      if (since_release >= 4 && error) begin
        fail("reset_response", $sformatf("ERROR %0d hclk edges after the internal release %s", since_release, what));
      end
      if (!error && okay_run == 0) begin
        $display("first OKAY %0d hclk edges after the internal release %s", since_release, what);
      end
      okay_run = error ? 0 : okay_run + 1;
    end
    ahb_release();
    if (okay_run < 2) begin
      fail("reset_response", {"slave never answered OKAY ", what});
    end
  endtask

  // Asserts sample_rst_n 1 ns after the address phase of a transfer, so the
  // register bank is in reset before the request reaches it.
  task automatic sample_reset_during(input logic [11:0] address, input logic write, input logic [31:0] data,
                                     input string what);
    logic [31:0] read_data;
    bit          error;
    ahb_acquire();
    arm(ACTION_SAMPLE_RESET, 0);
    ahb_transfer(address, write, SIZE_WORD, data, TRANS_NONSEQ, read_data, error);
    ahb_release();
    if (!error) begin
      fail("reset_response", {"transfer caught by the sample reset answered OKAY ", what});
    end
    stop_stream();
  endtask

  task automatic run_reset_sample();
    int first;

    // correcting traffic, reset mid-frame with a THRESHOLD write in flight
    reset_both();
    load_case("workload");
    case_setup();
    start_stream(0, stream_length);
    wait_accepted(1000);
    sample_reset_during(threshold_address(0), 1'b1, 32'h0000_1357, "with a write in flight");

    // pass-through samples from the first edge that may take one; no commit, so y = x
    begin_generated();
    append_noise(900, 1);
    stream_running = 1'b1;
    request_reset_pulse(40, 1'b1);
    ahb_expect_error(ADDRESS_ID, 1'b0, SIZE_WORD, "read during the sample reset");
    ahb_expect_error(threshold_address(1), 1'b1, SIZE_WORD, "write during the sample reset");
    wait (sample_rst_n);
    poll_after_sample_reset("after the first sample reset");
    status_check(32'h0, "after the sample reset, before any commit");
    ahb_check(threshold_address(0), 32'h0000_1357, "THRESHOLD(0) written by the request held over the reset");
    ahb_check(threshold_address(1), 32'h0000_FFFF, "THRESHOLD(1) after the reset");
    ahb_write(threshold_address(0), 32'h0000_FFFF);

    // second reset mid-frame with a read in flight, then the reset_tail case
    wait_accepted(800);
    sample_reset_during(ADDRESS_ID, 1'b0, 32'h0, "with a read in flight");
    request_reset_pulse(30, 1'b0);
    wait (sample_rst_n);
    poll_after_sample_reset("after the second sample reset");
    wait (!pulse_request);
    status_check(32'h0, "after the second sample reset");
    shadow_reset();
    load_case("reset_tail");
    case_setup();
    first = -1;
    for (int m = 0; m < stream_length; m++) begin
      if (stream_input[m][33]) begin
        first = m;
        break;
      end
    end
    start_stream(0, stream_length);
    if (first > 20) begin
      wait_accepted(first - 10);
      check_clean_status(32'h0, "before reset_tail's first frame strobe");
    end
    finish_stream();
    check_clean_status(first >= 0 && stream_length > first + LATENCY + 64 ? CORRECTING0 | CORRECTING1 : 32'h0,
                       "after case reset_tail");
    check_test_mode_reset();
    check_test_mode_short_reset();
  endtask

  // In test mode the internal reset follows the pin, so the first edge after the
  // release takes a sample and a pulse right behind it is an overrun.
  task automatic check_test_mode_reset();
    begin_generated();
    append_noise(1, 1);
    test_mode = 1'b1;
    #1;
    sample_rst_n = 1'b0;
    hclk_cycles(4);
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    drive_pulse(stream_input[0], 0);
    in_valid = 1'b1;
    pulse_index = -1;
    @(negedge sample_clk);
    in_valid = 1'b0;
    sample_cycles(4);
    test_mode = 1'b0;
    hclk_cycles(6);
    status_check(OVERRUN, "after pulses at the first two edges after a reset in test mode");
  endtask

  // A reset pulse in test mode, short enough to hold no sample clock edge, within
  // a sample cycle of the end of a write. The bank returns to its reset values and
  // must not perform the finished request a second time.
  bit short_reset_armed = 1'b0;

  always begin : short_reset_pulser
    wait (short_reset_armed);
    @(posedge hreadyout);
    @(negedge sample_clk);
    #0.5;
    sample_rst_n = 1'b0;
    #1;
    sample_rst_n = 1'b1;
    short_reset_armed = 1'b0;
  end

  task automatic check_test_mode_short_reset();
    test_mode = 1'b1;
    hclk_cycles(4);
    short_reset_armed = 1'b1;
    ahb_write(threshold_address(1), 32'h0000_2468);
    wait (!short_reset_armed);
    hclk_cycles(8);
    test_mode = 1'b0;
    hclk_cycles(6);
    shadow_reset();
    ahb_check(threshold_address(1), 32'h0000_FFFF, "THRESHOLD(1) after a test-mode reset right behind its write");
    status_check(32'h0, "after a test-mode reset right behind a write");
    check_all_registers("after a test-mode reset right behind a write");
  endtask

  // HCLK RESET
  // Resets the hclk domain one data cycle into a transfer, then writes another
  // register in the first cycle after hresetn rises.
  task automatic hclk_reset_during(input logic [11:0] held_address, input logic held_write,
                                   input logic [31:0] held_data, input logic [11:0] next_address,
                                   input logic [31:0] next_data, input string what);
    logic [31:0] data;
    bit          error;
    longint      rise_edge;
    ahb_acquire();
    arm(ACTION_HCLK_RESET, 1);
    ahb_transfer(held_address, held_write, SIZE_WORD, held_data, TRANS_NONSEQ, data, error);
    if (!ahb_aborted) begin
      fail("hclk_reset", {"transfer ended before the hclk reset ", what});
    end
    hclk_cycles(3);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rise_edge = hclk_edge;
    ahb_transfer(next_address, 1'b1, SIZE_WORD, next_data, TRANS_NONSEQ, data, error);
    if (ahb_address_edge != rise_edge + 1) begin
      fail("bench", "first transfer after hresetn missed its cycle");
    end
    if (error) begin
      fail("hclk_reset", {"write in the first cycle after hresetn rose answered ERROR ", what});
    end
    ahb_release();
  endtask

  // With the sample clock stopped no acknowledge can come, so the request is
  // surely up when hresetn falls. It must stay up and take effect once the
  // clock returns; the write in the first cycle after hresetn waits for the
  // old acknowledge and times out meanwhile.
  task automatic hclk_reset_with_clock_stopped();
    logic [31:0] data;
    bit          error;
    logic [11:0] held;
    logic [11:0] next;
    int          polls;
    longint      rise_edge;
    held = code_address(0);
    next = frequency_address(carriers - 1);
    ahb_acquire();
    stop_sample_clock();
    arm(ACTION_HCLK_RESET, 6);
    ahb_transfer(held, 1'b1, SIZE_WORD, 32'h0001_2345, TRANS_NONSEQ, data, error);
    hclk_cycles(3);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rise_edge = hclk_edge;
    ahb_transfer(next, 1'b1, SIZE_WORD, 32'h0BAD_0BAD, TRANS_NONSEQ, data, error);
    if (ahb_address_edge != rise_edge + 1) begin
      fail("bench", "first transfer after hresetn missed its cycle");
    end
    if (!error || ahb_wait_cycles != TIMEOUT_WAITS) begin
      fail("hclk_reset", $sformatf("write waiting for the old acknowledge: error %0d from data-phase cycle %0d, expected ERROR from cycle %0d",
                                   error, ahb_wait_cycles + 1, TIMEOUT_WAITS + 1));
    end
    sample_clock_enable = 1'b1;
    polls = 0;
    forever begin
      ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, data, error);
      polls++;
      if (!error || polls > 20) begin
        break;
      end
    end
    ahb_release();
    if (error) begin
      fail("hclk_reset", "slave still refusing transfers after the clock returned");
    end
    ahb_check(held, 32'h0001_2345, "SCRAMBLE_CODE(0) written by the request kept up over the hclk reset");
    ahb_check(next, shadow[word_index(next)], "NCO_FREQ untouched by the write that timed out");
    ahb_write(held, shadow[word_index(held)]);
  endtask

  task automatic run_reset_hclk();
    logic [31:0] data;
    logic [11:0] held;
    logic [11:0] next;
    reset_both();
    load_case("workload");
    case_setup();
    start_stream(0, stream_length);

    // write in flight, then a write in the first cycle
    wait_accepted(700);
    held = frequency_address(0);
    next = code_address(carriers - 1);
    hclk_reset_during(held, 1'b1, 32'h7E57_0001, next, 32'h0002_0305, "with a write in flight");
    ahb_read(held, data);
    if (data != shadow[word_index(held)] && data != 32'h7E57_0001) begin
      fail("hclk_reset", $sformatf("NCO_FREQ(0) reads 0x%08h, neither its value nor the write caught by the reset", data));
    end
    ahb_check(next, 32'h0002_0305, "SCRAMBLE_CODE written in the first cycle after hresetn");
    ahb_write(held, shadow[word_index(held)]);
    ahb_write(next, shadow[word_index(next)]);
    ahb_check(threshold_address(0), shadow[word_index(threshold_address(0))], "THRESHOLD(0) after an hclk reset");
    ahb_check(threshold_address(1), shadow[word_index(threshold_address(1))], "THRESHOLD(1) after an hclk reset");
    check_clean_status(CORRECTING0 | CORRECTING1, "after an hclk reset");

    // read in flight, then a write to a bank word in the first cycle
    wait_accepted(1300);
    held = threshold_address(1);
    next = frequency_address(carriers - 1);
    hclk_reset_during(held, 1'b0, 32'h0, next, 32'h0BAD_F00D, "with a read in flight");
    ahb_check(next, 32'h0BAD_F00D, "NCO_FREQ written in the first cycle after hresetn");
    ahb_check(held, shadow[word_index(held)], "THRESHOLD(1) after a read caught by an hclk reset");
    ahb_write(next, shadow[word_index(next)]);
    ahb_check(next, shadow[word_index(next)], "NCO_FREQ restored");

    wait_accepted(1700);
    hclk_reset_with_clock_stopped();
    finish_stream();
    check_clean_status(CORRECTING0 | CORRECTING1, "after case workload");
    both_resets_with_request_held();
    for (int delay = 0; delay < 4; delay++) begin
      write_before_sample_release(delay, 6);
      write_before_sample_release(delay, 12);
    end
  endtask

  // BOTH RESETS WITH A REQUEST HELD
  // A write request is left up three ways: by a sample reset right behind its
  // address phase, alone and then with hresetn asserted during it, and by a
  // timeout on the stopped sample clock with both resets falling together as at
  // power-up. The sample reset alone performs the write after it; with both
  // asserted the handshake clears and the write never reaches the register bank.
  task automatic both_resets_with_request_held();
    logic [31:0] data;
    bit          error;

    // sample reset alone
    write_held_by_sample_reset(threshold_address(1), 32'h0000_1357, "held over a sample reset");
    hclk_cycles(4);
    release_sample_reset();
    poll_after_sample_reset("after a sample reset holding a write");
    ahb_check(threshold_address(1), 32'h0000_1357, "THRESHOLD(1) written by the request held over a sample reset");

    // hresetn inside the sample reset
    write_held_by_sample_reset(threshold_address(0), 32'h0000_2468, "held when hresetn falls");
    hclk_cycles(2);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    hclk_cycles(3);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hclk_cycles(4);
    ahb_expect_error(threshold_address(1), 1'b1, SIZE_WORD, "write after hresetn, inside the sample reset");
    release_sample_reset();
    poll_after_sample_reset("after both resets caught a held write");
    shadow_reset();
    ahb_check(threshold_address(0), 32'h0000_FFFF, "THRESHOLD(0) after both resets caught a held write of it");
    check_all_registers("after both resets caught a held write");

    // timeout, then both resets together
    write_held_by_timeout(threshold_address(0), 32'h0000_2468);
    #1;
    sample_rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(3);
    sample_clock_enable = 1'b1;
    hclk_cycles(3);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
    hclk_cycles(6);
    shadow_reset();

    ahb_acquire();
    ahb_transfer(threshold_address(0), 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, data, error);
    ahb_release();
    if (error || ahb_wait_cycles >= TIMEOUT_WAITS) begin
      fail("both_resets", $sformatf("first read after both resets: error %0d after %0d wait states", error,
                                    ahb_wait_cycles));
    end else if (data != 32'h0000_FFFF) begin
      fail("both_resets", $sformatf("THRESHOLD(0) reads 0x%08h after both resets caught a timed-out write of it",
                                    data));
    end
    check_all_registers("after both resets caught a timed-out write");
    status_check(32'h0, "after both resets caught a timed-out write");
  endtask

  // HRESETN RELEASED FIRST
  // Both resets fall together, as at power-up, and hresetn rises while sample_rst_n stays low. A
  // write with its address phase delay cycles after the rise meets the sample domain in reset, and
  // sample_rst_n rises release_cycles after that address phase. The write must end with ERROR and
  // leave the register at its reset value, or wait until the slave knows the sample domain's state
  // and then end as that state calls for, the register agreeing with the answer.
  localparam logic [31:0] EARLY_WRITE_DATA = 32'hE55C_2B8B;

  task automatic write_before_sample_release(input int delay, input int release_cycles);
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    int          waits;
    longint      rise_edge;
    string       what;

    what = $sformatf("with its address phase %0d cycles after hresetn rose and sample_rst_n %0d cycles later",
                     delay, release_cycles);
    hclk_cycles(8);
    @(posedge hclk);
    #1;
    sample_rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(4);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rise_edge = hclk_edge;
    if (delay > 0) begin
      repeat (delay) @(posedge hclk);
      #1;
    end

    ahb_acquire();
    arm(ACTION_SAMPLE_RELEASE, release_cycles);
    ahb_transfer(frequency_address(0), 1'b1, SIZE_WORD, EARLY_WRITE_DATA, TRANS_NONSEQ, data, error);
    waits = ahb_wait_cycles;
    ahb_release();
    if (ahb_address_edge != rise_edge + 1 + longint'(delay)) begin
      fail("bench", $sformatf("write meant for cycle %0d after hresetn rose took cycle %0d", delay,
                              ahb_address_edge - rise_edge - 1));
    end
    wait (sample_rst_n);
    poll_after_sample_reset({"after a write ", what});
    ahb_read(frequency_address(0), value);
    if (waits >= TIMEOUT_WAITS) begin
      fail("reset_order", $sformatf("write %s timed out after %0d wait states", what, waits));
    end else if (error && value != 32'h0) begin
      fail("reset_order", $sformatf("write %s ended with ERROR after %0d wait states, but NCO_FREQ(0) reads 0x%08h",
                                    what, waits, value));
    end else if (!error && value != EARLY_WRITE_DATA) begin
      fail("reset_order", $sformatf("write %s ended with OKAY after %0d wait states, but NCO_FREQ(0) reads 0x%08h",
                                    what, waits, value));
    end
  endtask

  // The acknowledge of the transfer before falls some sample cycles after its
  // OKAY. Each held write waits for that first, so that it raises its request at
  // once instead of racing the reset or the timeout on the old acknowledge.
  task automatic write_held_by_sample_reset(input logic [11:0] address, input logic [31:0] data,
                                            input string what);
    logic [31:0] read_data;
    bit          error;
    hclk_cycles(8);
    ahb_acquire();
    arm(ACTION_SAMPLE_RESET, 0);
    ahb_transfer(address, 1'b1, SIZE_WORD, data, TRANS_NONSEQ, read_data, error);
    ahb_release();
    if (!error) begin
      fail("reset_response", {"write caught by the sample reset answered OKAY, ", what});
    end
  endtask

  task automatic release_sample_reset();
    @(negedge sample_clk);
    sample_rst_n = 1'b1;
  endtask

  // The immediate ERROR after the timeout shows that the request is kept up.
  task automatic write_held_by_timeout(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    hclk_cycles(8);
    ahb_acquire();
    stop_sample_clock();
    ahb_transfer(address, 1'b1, SIZE_WORD, data, TRANS_NONSEQ, read_data, error);
    if (!error || ahb_wait_cycles != TIMEOUT_WAITS) begin
      fail("both_resets", $sformatf("write with the sample clock stopped: error %0d from data-phase cycle %0d, expected ERROR from cycle %0d",
                                    error, ahb_wait_cycles + 1, TIMEOUT_WAITS + 1));
    end
    ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, read_data, error);
    ahb_release();
    if (!error || ahb_wait_cycles > 2) begin
      fail("both_resets", $sformatf("read after the timed-out write: error %0d after %0d wait states, expected an immediate ERROR",
                                    error, ahb_wait_cycles));
    end
  endtask

  // STOPPED SAMPLE CLOCK
  task automatic stop_sample_clock();
    sample_clock_enable = 1'b0;
    wait (!sample_clk);
    hclk_cycles(2);
  endtask

  task automatic run_clock_stop();
    logic [31:0] data;
    bit          error;
    logic [11:0] timed_out;
    logic [11:0] arriving;
    int          waits;
    int          polls;

    reset_both();
    load_case("workload");
    case_setup();
    start_stream(0, stream_length);

    // write with the clock stopped: ERROR after 32 cycles, then ERROR until the acknowledge
    wait_accepted(900);
    timed_out = frequency_address(1 % carriers);
    arriving = code_address(carriers - 1);
    ahb_acquire();
    stop_sample_clock();
    ahb_transfer(timed_out, 1'b1, SIZE_WORD, 32'h1111_2222, TRANS_NONSEQ, data, error);
    waits = ahb_wait_cycles;
    if (!error || waits != TIMEOUT_WAITS) begin
      fail("timeout", $sformatf("write with the sample clock stopped: error %0d from data-phase cycle %0d, expected ERROR from cycle %0d",
                                error, waits + 1, TIMEOUT_WAITS + 1));
    end
    for (int n = 0; n < 3; n++) begin
      ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, data, error);
      if (!error || ahb_wait_cycles > 2) begin
        fail("timeout", $sformatf("read after a timeout: error %0d after %0d wait states, expected an immediate ERROR",
                                  error, ahb_wait_cycles));
      end
    end

    // the clock returns in the cycle in which a new write arrives
    arm(ACTION_START_CLOCK, AT_ADDRESS);
    ahb_transfer(arriving, 1'b1, SIZE_WORD, 32'h0003_3333, TRANS_NONSEQ, data, error);
    if (!error) begin
      fail("timeout", "write arriving with the restarted clock answered OKAY before the acknowledge");
    end
    polls = 0;
    forever begin
      ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, data, error);
      polls++;
      if (!error || polls > 20) begin
        break;
      end
    end
    if (error || data != ID_VALUE) begin
      fail("timeout", $sformatf("slave still refusing %0d transfers after the clock returned", polls));
    end
    ahb_release();
    ahb_check(timed_out, 32'h1111_2222, "NCO_FREQ written by the timed-out request");
    ahb_check(arriving, shadow[word_index(arriving)], "SCRAMBLE_CODE untouched by the refused write");
    ahb_write(arriving, 32'h0003_3333);
    ahb_check(arriving, 32'h0003_3333, "SCRAMBLE_CODE written after recovery");
    ahb_check(timed_out, 32'h1111_2222, "NCO_FREQ after the next write");
    ahb_write(timed_out, shadow[word_index(timed_out)]);
    ahb_write(arriving, shadow[word_index(arriving)]);

    // clock stopped one cycle into a transfer, restarted with the bus idle
    wait_accepted(1500);
    timed_out = frequency_address(carriers - 1);
    ahb_acquire();
    arm(ACTION_STOP_CLOCK, 0);
    ahb_transfer(timed_out, 1'b1, SIZE_WORD, 32'h4444_5555, TRANS_NONSEQ, data, error);
    if (!error) begin
      fail("timeout", "write with the clock stopped in its data phase answered OKAY");
    end
    hclk_cycles(20);
    sample_clock_enable = 1'b1;
    polls = 0;
    forever begin
      ahb_transfer(ADDRESS_ID, 1'b0, SIZE_WORD, '0, TRANS_NONSEQ, data, error);
      polls++;
      if (!error || polls > 20) begin
        break;
      end
    end
    ahb_release();
    if (error) begin
      fail("timeout", "slave still refusing transfers after the clock returned");
    end
    ahb_check(timed_out, 32'h4444_5555, "NCO_FREQ written by the request held over the stop");
    ahb_write(timed_out, shadow[word_index(timed_out)]);

    finish_stream();
    check_clean_status(CORRECTING0 | CORRECTING1, "after case workload");
  endtask

  // STROBES AND EXTREMES
  // Symbol strobes of the strobes run: regular every 128, missing at 384,
  // misplaced at 1100, none for 256 samples, four in 40 samples, then a fifth
  // on their grid while they are still in stage 0's queue, which drops it.
  localparam int BURST_LAST = 1778;

  function automatic bit strobe_plan(int m);
    if (m < 1100) begin
      return m % 128 == 0 && m != 384;
    end
    if (m < 1620) begin
      return m == 1100 || m == 1228 || m == 1356;
    end
    if (m <= 1650) begin
      return m % 10 == 0;
    end
    return (m - 1650) % 128 == 0 && m != 1906;
  endfunction

  task automatic run_strobes();
    logic [31:0] status;

    reset_both();
    check_reset_values();
    for (int m = 0; m < 2300; m++) begin
      append_sample({m == 0 || m == 768, strobe_plan(m), noise16(), noise16()}, MIN_SPACING);
    end
    stream_expected[BURST_LAST][32] = 1'b0;
    stream_drops[100] = 3'b111;
    stream_drops[150] = 3'b010;
    compare_data = 1'b1;
    start_stream(0, stream_length);

    wait_accepted(200);
    status_check(OVERRUN, "after overruns at 1, 2 and 3 cycles");
    ahb_write(ADDRESS_STATUS, OVERRUN);
    status_check(32'h0, "after clearing OVERRUN");

    wait_accepted(410);
    status_check(SYMBOL_ERR0, "after a missing symbol strobe in stage 0");
    wait_accepted(384 + STAGE_LATENCY + 30);
    status_check(SYMBOL_ERR0 | SYMBOL_ERR1, "after the missing strobe reached stage 1");
    ahb_write(ADDRESS_STATUS, SYMBOL_ERR0 | SYMBOL_ERR1);

    wait_accepted(790);
    status_check(FRAME_ERR0, "after a frame strobe at symbol 6 in stage 0");
    wait_accepted(768 + STAGE_LATENCY + 30);
    status_check(FRAME_ERR0 | FRAME_ERR1, "after that frame strobe reached stage 1");
    ahb_write(ADDRESS_STATUS, FRAME_ERR0 | FRAME_ERR1);

    wait_accepted(1120);
    status_check(SYMBOL_ERR0, "after a misplaced symbol strobe in stage 0");
    wait_accepted(1100 + STAGE_LATENCY + 30);
    status_check(SYMBOL_ERR0 | SYMBOL_ERR1, "after the misplaced strobe reached stage 1");
    ahb_write(ADDRESS_STATUS, SYMBOL_ERR0 | SYMBOL_ERR1);

    // a fifth strobe within 256 samples leaves no output strobe
    wait_accepted(BURST_LAST + 20);
    status_read(status);
    if (!((status & SYMBOL_ERR0) != 0)) begin
      fail("strobe", $sformatf("STATUS 0x%08h after a fifth strobe within 256 samples", status));
    end
    wait_accepted(2180);
    status_read(status);
    if (!((status & SYMBOL_ERR1) != 0)) begin
      fail("strobe", $sformatf("STATUS 0x%08h after the strobe burst reached stage 1", status));
    end
    ahb_write(ADDRESS_STATUS, SYMBOL_ERR0 | SYMBOL_ERR1 | FRAME_ERR0 | FRAME_ERR1);
    finish_stream();
    status_check(32'h0, "after aligned strobes to the end");

    // threshold 0 with every limit 0, then threshold and limits at 0xFFFF: no error survives
    reset_both();
    shadow_write(threshold_address(0), 32'h0);
    shadow_write(threshold_address(1), 32'h0);
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < carriers; c++) begin
        for (int k = 0; k < 16; k++) begin
          shadow_write(limit_address(s, c, k), 32'h0);
        end
      end
    end
    for (int c = 0; c < carriers; c++) begin
      shadow_write(frequency_address(c), 32'hD655_5555 + 32'h2AAA_AAAB * 32'(c));
      shadow_write(code_address(c), 32'(16 * c));
    end
    ahb_write(ADDRESS_COMMIT, 32'h1);
    wait_commit_pending();
    append_noise(1700, 1);
    compare_data = 1'b1;
    start_stream(0, stream_length);
    wait_accepted(600);
    shadow_write(threshold_address(0), 32'hFFFF);
    shadow_write(threshold_address(1), 32'hFFFF);
    wait_accepted(1100);
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < carriers; c++) begin
        for (int k = 0; k < 16; k++) begin
          shadow_write(limit_address(s, c, k), 32'hFFFF);
        end
      end
    end
    finish_stream();
    check_clean_status(CORRECTING0 | CORRECTING1, "after the extremes");

    check_realignment_after_whole_symbol();
  endtask

  // REALIGNMENT AFTER A WHOLE SYMBOL
  // The second frame repeats the first, and each frequency is a multiple of 2^25, so its symbol 1
  // meets the same samples, phases and codes and must leave the same output. Its next symbol is cut
  // by a frame strobe 68 samples in, which moves the chip grid by half a chip while symbol 1's
  // return chips are still being read. Stage 1 never clips, so the output is stage 0's.
  localparam int REPEAT_AT = 384;
  localparam int REALIGN_AT = 708;
  localparam int REALIGN_LENGTH = 1200;
  localparam int COMPARED_FIRST = 128 + 24;     // outputs reached by symbol 1's chips alone
  localparam int COMPARED_LAST = 256 - 24 - 1;

  task automatic check_realignment_after_whole_symbol();
    int corrected;

    reset_both();
    shadow_write(threshold_address(0), 32'h5000);
    for (int c = 0; c < carriers; c++) begin
      shadow_write(frequency_address(c), 32'hD800_0000 + 32'h5000_0000 * 32'(c));
      shadow_write(code_address(c), 32'(16 * c + 5));
    end
    ahb_write(ADDRESS_COMMIT, 32'h1);
    wait_commit_pending();

    append_noise(REPEAT_AT, 1);
    for (int m = REPEAT_AT; m < REALIGN_AT; m++) begin
      append_sample(stream_input[m - REPEAT_AT], MIN_SPACING);
    end
    for (int m = REALIGN_AT; m < REALIGN_LENGTH; m++) begin
      append_sample({m == REALIGN_AT, (m - REALIGN_AT) % 128 == 0, noise16(), noise16()}, MIN_SPACING);
    end
    compare_data = 1'b0;
    start_stream(0, stream_length);
    finish_stream();
    status_check(CORRECTING0 | CORRECTING1 | SYMBOL_ERR0 | SYMBOL_ERR1 | FRAME_ERR0 | FRAME_ERR1,
                 "after a repeated frame and a realignment");

    corrected = 0;
    for (int n = COMPARED_FIRST; n <= COMPARED_LAST; n++) begin
      if (stream_output[n][31:0] != stream_input[n][31:0]) begin
        corrected++;
      end
      if (stream_output[n + REPEAT_AT] !== stream_output[n]) begin
        fail("realignment", $sformatf("output %0d: %s, but %s in the first frame", n + REPEAT_AT,
                                      word_text(stream_output[n + REPEAT_AT]), word_text(stream_output[n])));
      end
    end
    if (corrected == 0) begin
      fail("bench", "symbol 1 of the repeated frame was never corrected");
    end
  endtask

  // REALIGNMENT AGAINST THE MODEL
  // A strobe at position 1 to 120 of a symbol cuts it. A cut symbol has no window and its return
  // chips are zero, except its last chip where the strobe is 1 modulo 8 samples in, which is
  // undefined. A strobe at a position that is not a multiple of 8 moves the chip grid, and every
  // chip of a symbol with a window centred from 24 samples before it to 23 after it is undefined. An
  // undefined chip of a symbol with a window spreads through the limiter to all 16 chips, and every
  // output within 24 samples of an undefined chip is undefined, as are the 24 outputs before a strobe
  // that moves the grid. A stage's chips stay zero while its threshold is 0xFFFF, so a strobe before its first
  // clipping leaves nothing undefined. Stage 0's undefined outputs are stage 1's undefined inputs:
  // each spoils the whole symbol of every stage 1 chip within 24 samples of it, where that symbol
  // has a window. Those outputs are skipped, and every other output must equal the model's.
  // The return chips that the rescramblers read short after cuts of under 6 samples need no rule of
  // their own here. Their symbol always has a chip within 23 samples after a grid move, so it is
  // skipped already wherever the stage clips.
  localparam int LAST_WHOLE_POSITION = 120;     // a strobe after this position cuts nothing
  localparam int FILTER_REACH = 24;             // samples either side of a chip centre
  localparam int SAMPLES_PER_CHIP = 8;
  localparam int SAMPLES_PER_SYMBOL = 128;
  localparam int STROBE_QUEUE_DEPTH = 4;        // strobes that a stage holds within its latency
  localparam int READ_WRITE_DISTANCE = 198;     // chip c is read in the slot where chip c + 198 is written
  localparam int DIFFERENCE_GAP = 16;           // differing outputs closer than this share a line
  localparam int DIFFERENCE_LINES = 16;

  bit stage0_undefined [MAX_SAMPLES];
  bit stage_undefined [MAX_SAMPLES];
  bit chip_undefined [MAX_SAMPLES];             // by chip centre
  int chip_symbol [MAX_SAMPLES];                // symbol that holds the chip centred here, or -1
  int symbol_start [$];                         // symbols from the first strobe, each to the next start
  int symbol_end [$];

  // Symbols of the strobes that stage 0 keeps, which are all that stage 1 sees.
  function automatic void find_symbols();
    int kept [$];
    int recent;
    int start;
    bit aligned;

    symbol_start.delete();
    symbol_end.delete();
    for (int m = 0; m < stream_length; m++) begin
      if (stream_input[m][33] || stream_input[m][32]) begin
        recent = 0;
        foreach (kept[j]) begin
          recent += int'(m - kept[j] < STAGE_LATENCY);
        end
        if (recent < STROBE_QUEUE_DEPTH) begin
          kept.push_back(m);
        end
      end
    end
    aligned = 1'b0;
    start = 0;
    for (int m = 0; m <= stream_length; m++) begin
      if (m == stream_length || (kept.size() > 0 && kept[0] == m) ||
          (aligned && m - start == SAMPLES_PER_SYMBOL)) begin
        if (aligned) begin
          symbol_start.push_back(start);
          symbol_end.push_back(m);
        end
        if (kept.size() > 0 && kept[0] == m) begin
          void'(kept.pop_front());
          aligned = 1'b1;
        end
        start = m;
      end
    end
  endfunction

  // A symbol cut before its last chip has no window, unless the stage's input ends first.
  function automatic bit symbol_windowed(int s, int count);
    return symbol_end[s] >= count || symbol_end[s] - symbol_start[s] > LAST_WHOLE_POSITION;
  endfunction

  // Undefined outputs of one stage with count input samples, its first clipping at clipping_from,
  // and stage 0's undefined outputs as its undefined inputs where tainted is set.
  function automatic void derive_stage(int count, int clipping_from, bit tainted);
    int  last;
    int  ending;
    bit  spread;
    bit  held;

    foreach (stage_undefined[k]) begin
      stage_undefined[k] = tainted ? stage0_undefined[k] : 1'b0;
      chip_undefined[k] = 1'b0;
      chip_symbol[k] = -1;
    end
    foreach (symbol_start[s]) begin
      for (int centre = symbol_start[s]; centre < symbol_end[s] && centre - symbol_start[s] < SAMPLES_PER_SYMBOL;
           centre += SAMPLES_PER_CHIP) begin
        chip_symbol[centre] = s;
      end
    end

    // chips of symbols with a window across a strobe that moves the grid, and the last chip of a
    // symbol cut 1 modulo 8 samples in
    foreach (symbol_start[s]) begin
      if (symbol_end[s] < count && symbol_end[s] >= clipping_from &&
          (symbol_end[s] - symbol_start[s]) % SAMPLES_PER_CHIP != 0) begin
        for (int centre = symbol_end[s] - FILTER_REACH; centre < symbol_end[s] + FILTER_REACH; centre++) begin
          if (centre >= 0 && centre < MAX_SAMPLES && chip_symbol[centre] >= 0 &&
              symbol_windowed(chip_symbol[centre], count)) begin
            chip_undefined[centre] = 1'b1;
          end
        end
        if (!symbol_windowed(s, count) && (symbol_end[s] - symbol_start[s]) % SAMPLES_PER_CHIP == 1) begin
          chip_undefined[symbol_end[s] - 1] = 1'b1;
        end
      end
    end

    // through the limiter to every chip of a symbol with a window and an undefined chip, or a chip
    // over an undefined input
    foreach (symbol_start[s]) begin
      if (symbol_start[s] < count && symbol_windowed(s, count)) begin
        ending = symbol_end[s] < count ? symbol_end[s] : count;
        last = symbol_start[s] + SAMPLES_PER_SYMBOL;
        spread = 1'b0;
        for (int centre = symbol_start[s]; centre < ending && centre < last; centre += SAMPLES_PER_CHIP) begin
          spread |= chip_undefined[centre];
          if (tainted) begin
            for (int k = centre - FILTER_REACH; k <= centre + FILTER_REACH; k++) begin
              spread |= k >= 0 && k < MAX_SAMPLES && stage0_undefined[k];
            end
          end
        end
        for (int centre = symbol_start[s]; centre < ending && centre < last; centre += SAMPLES_PER_CHIP) begin
          chip_undefined[centre] |= spread;
        end
      end
    end

    // through the interpolator
    foreach (chip_undefined[centre]) begin
      if (chip_undefined[centre]) begin
        for (int k = centre - FILTER_REACH; k <= centre + FILTER_REACH; k++) begin
          if (k >= 0 && k < MAX_SAMPLES) begin
            stage_undefined[k] = 1'b1;
          end
        end
      end
    end

    // outputs that the interpolator forms across a grid move, where it can hold a nonzero chip: one of
    // a symbol with a window whose read no chip write takes the port from
    foreach (symbol_start[s]) begin
      if (symbol_end[s] < count && symbol_end[s] >= clipping_from &&
          (symbol_end[s] - symbol_start[s]) % SAMPLES_PER_CHIP != 0) begin
        held = 1'b0;
        for (int centre = symbol_end[s] - 2 * FILTER_REACH; centre <= symbol_end[s] + FILTER_REACH; centre++) begin
          if (centre >= 0 && centre + READ_WRITE_DISTANCE < MAX_SAMPLES && chip_symbol[centre] >= 0) begin
            held |= symbol_windowed(chip_symbol[centre], count) && chip_symbol[centre + READ_WRITE_DISTANCE] < 0;
          end
        end
        for (int k = symbol_end[s] - FILTER_REACH; k < symbol_end[s] && held; k++) begin
          if (k >= 0) begin
            stage_undefined[k] = 1'b1;
          end
        end
      end
    end
  endfunction

  // First sample that stage 0 clips at, from the case's threshold writes: the stream's length if its
  // threshold stays 0xFFFF.
  function automatic int stage0_clipping_from();
    for (int w = 0; w < register_count; w++) begin
      if (case_registers[w][43:32] == threshold_address(0) && case_registers[w][15:0] != 16'hFFFF) begin
        return 0;
      end
    end
    for (int e = 0; e < event_count; e++) begin
      if (case_events[e][43:32] == threshold_address(0) && case_events[e][15:0] != 16'hFFFF) begin
        return int'(case_events[e][75:44]);
      end
    end
    return stream_length;
  endfunction

  // The undefined outputs from the stimulus strobes alone, checked against the case's list.
  function automatic void check_undefined_list();
    int wrong;
    int undefined;

    find_symbols();
    derive_stage(stream_length, stage0_clipping_from(), 1'b0);
    foreach (stage0_undefined[k]) begin
      stage0_undefined[k] = stage_undefined[k];
    end
    derive_stage(stream_length - STAGE_LATENCY, 0, 1'b1);

    wrong = 0;
    undefined = 0;
    for (int k = 0; k < expected_length; k++) begin
      undefined += int'(stage_undefined[k]);
      if (stage_undefined[k] != stream_undefined[k]) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          fail("case", $sformatf("output %0d: the strobes leave it %0s, the case's list %0s", k,
                                 stage_undefined[k] ? "undefined" : "defined",
                                 stream_undefined[k] ? "undefined" : "defined"));
        end
      end
    end
    if (undefined == 0) begin
      fail("case", "no strobe moves the chip grid where a stage clips");
    end
  endfunction

  // The first output that differs from the model where the case defines it, port by port.
  function automatic void report_first_difference(string what);
    string ports;
    for (int k = 0; k < expected_length && k < output_count && k < MAX_SAMPLES; k++) begin
      if (!stream_undefined[k] && stream_output[k] !== stream_expected[k]) begin
        ports = "";
        if (stream_output[k][31:16] !== stream_expected[k][31:16]) begin
          ports = {ports, $sformatf(" out_i expected %0d got %0d", $signed(stream_expected[k][31:16]),
                                    $signed(stream_output[k][31:16]))};
        end
        if (stream_output[k][15:0] !== stream_expected[k][15:0]) begin
          ports = {ports, $sformatf(" out_q expected %0d got %0d", $signed(stream_expected[k][15:0]),
                                    $signed(stream_output[k][15:0]))};
        end
        if (stream_output[k][32] !== stream_expected[k][32]) begin
          ports = {ports, $sformatf(" out_symbol expected %0d got %0d", stream_expected[k][32], stream_output[k][32])};
        end
        if (stream_output[k][33] !== stream_expected[k][33]) begin
          ports = {ports, $sformatf(" out_frame expected %0d got %0d", stream_expected[k][33], stream_output[k][33])};
        end
        $display("%s: first differing output y(%0d), sample %0d:%s", what, k, k, ports);
        return;
      end
    end
  endfunction

  function automatic int component_difference(logic [15:0] got, logic [15:0] expected);
    int difference;
    difference = int'($signed(got)) - int'($signed(expected));
    return difference < 0 ? -difference : difference;
  endfunction

  // Differing outputs, grouped into ranges with their largest difference in LSB.
  function automatic void print_differences(string what);
    int first;
    int last;
    int largest;
    int lines;
    int difference;

    first = -1;
    last = -1;
    largest = 0;
    lines = 0;
    for (int k = 0; k <= expected_length; k++) begin
      difference = -1;
      if (k < expected_length && !stream_undefined[k] && stream_output[k] !== stream_expected[k]) begin
        difference = component_difference(stream_output[k][31:16], stream_expected[k][31:16]);
        if (component_difference(stream_output[k][15:0], stream_expected[k][15:0]) > difference) begin
          difference = component_difference(stream_output[k][15:0], stream_expected[k][15:0]);
        end
      end
      if (first >= 0 && (k == expected_length || (difference >= 0 && k - last > DIFFERENCE_GAP))) begin
        if (lines < DIFFERENCE_LINES) begin
          $display("%s: outputs %0d to %0d differ from the model by up to %0d LSB", what, first, last, largest);
        end
        lines++;
        first = -1;
      end
      if (difference >= 0) begin
        if (first < 0) begin
          first = k;
          largest = 0;
        end
        last = k;
        if (difference > largest) begin
          largest = difference;
        end
      end
    end
    if (lines > DIFFERENCE_LINES) begin
      $display("%s: %0d more ranges differ", what, lines - DIFFERENCE_LINES);
    end
  endfunction

  task automatic run_realign();
    reset_both();
    load_case("realign");
    check_undefined_list();
    case_setup();
    compared_count = 0;
    skipped_count = 0;
    start_stream(0, stream_length);
    finish_stream();
    status_check(CORRECTING0 | CORRECTING1 | SYMBOL_ERR0 | SYMBOL_ERR1 | FRAME_ERR0 | FRAME_ERR1,
                 "after the realignments");

    $display("realign: %0d outputs compared with the model, %0d skipped as undefined", compared_count,
             skipped_count);
    if (compared_count + skipped_count != expected_length) begin
      fail("bench", $sformatf("%0d outputs judged of %0d", compared_count + skipped_count, expected_length));
    end
    report_first_difference("realign");
    print_differences("realign");
  endtask

  // LATE FIRST STROBE
  // Each case starts at a sample-domain reset alone, with its first strobe at the sample that its name
  // gives, clipping in the samples before it and limits binding. No output is undefined.
  // The reset falls during an ID read, as in the reset_sample run.
  task automatic sample_reset_alone(input string what);
    sample_reset_during(ADDRESS_ID, 1'b0, 32'h0, what);
    request_reset_pulse(20, 1'b0);
    wait (sample_rst_n);
    poll_after_sample_reset(what);
    wait (!pulse_request);
    status_check(32'h0, what);
    shadow_reset();
  endtask

  // The first strobe is an in_frame at first, or an in_symbol there with the in_frame a chip later,
  // which cuts that one-chip symbol and sets SYMBOL_ERR in both stages.
  task automatic run_late_case(input string name, input int first, input bit symbol_first);
    int found;
    int frame_start;
    logic [31:0] errors;

    sample_reset_alone({"before case ", name});
    load_case(name);
    found = -1;
    for (int m = 0; m < stream_length && found < 0; m++) begin
      if (stream_input[m][33] || stream_input[m][32]) begin
        found = m;
      end
    end
    frame_start = symbol_first ? first + SAMPLES_PER_CHIP : first;
    if (found != first || stream_input[first][33] == symbol_first || !stream_input[frame_start][33] ||
        undefined_count != 0) begin
      fail("case", $sformatf("%s: first strobe at %0d, expected an %s at %0d and the in_frame at %0d, %0d undefined ranges",
                             name, found, symbol_first ? "in_symbol" : "in_frame", first, frame_start,
                             undefined_count));
    end
    errors = symbol_first ? SYMBOL_ERR0 | SYMBOL_ERR1 : 32'h0;
    case_setup();
    compared_count = 0;
    skipped_count = 0;
    start_stream(0, stream_length);
    finish_stream();
    status_check(CORRECTING0 | CORRECTING1 | errors, {"after case ", name});
    $display("%s: %0d outputs compared with the model", name, compared_count);
    if (compared_count != expected_length) begin
      fail("bench", $sformatf("%s: %0d outputs compared of %0d", name, compared_count, expected_length));
    end
    report_first_difference(name);
    print_differences(name);
  endtask

  task automatic run_late_strobe();
    reset_both();
    run_late_case("late_strobe_4", 4, 1'b0);
    run_late_case("late_strobe_15", 15, 1'b0);
    run_late_case("late_strobe_300", 300, 1'b0);
    run_late_case("late_symbol_23", 23, 1'b1);
  endtask

  // SHORT FRAMES AND CLIP EDGES
  // Cases that leave no output undefined, compared with the model output by output.
  function automatic void set_uneven_gaps(int first, int last);
    for (int m = first; m < last; m++) begin
      stream_gap[m] = m % 3 == 2 ? MIN_SPACING + 2 : MIN_SPACING;
    end
  endfunction

  task automatic run_compared_case(input string name, input bit uneven);
    reset_both();
    load_case(name);
    if (undefined_count != 0) begin
      fail("case", $sformatf("%s leaves %0d ranges of outputs undefined", name, undefined_count));
    end
    case_setup();
    if (uneven) begin
      set_uneven_gaps(0, stream_length);
    end
    compared_count = 0;
    skipped_count = 0;
    start_stream(0, stream_length);
    finish_stream();
    check_clean_status(CORRECTING0 | CORRECTING1, {"after case ", name});
    $display("%s: %0d outputs compared with the model", name, compared_count);
    if (compared_count != expected_length) begin
      fail("bench", $sformatf("%s: %0d outputs compared of %0d", name, compared_count, expected_length));
    end
    report_first_difference(name);
    print_differences(name);
  endtask

  // One-symbol frames, then an early frame strobe after frames of six symbols, at one sample every
  // four or six cycles.
  task automatic run_short_frames();
    run_compared_case("short_frames", 1'b1);
    run_compared_case("early_frame", 1'b1);
  endtask

  task automatic run_clip_edge();
    run_compared_case("clip_edge", 1'b0);
  endtask

  // WATCHDOG
  initial begin
    #3ms;
    fail("watchdog", $sformatf("run still going at %.0f ns: %0d samples taken, %0d outputs", $realtime,
                               accepted_count, output_count));
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // MAIN
  // Each run has its own process, which keeps every generated coroutine small.
  int run_number = 0;
  bit run_finished = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", sample_period));
    sample_half_period = sample_period / 2.0;
    shadow_reset();
    #1;
    clocks_running = 1'b1;
    case (test_name)
      "workload": run_number = 1;
      "rate": run_number = 2;
      "registers": run_number = 3;
      "reset_sample": run_number = 4;
      "reset_hclk": run_number = 5;
      "frames": run_number = 6;
      "clock_stop": run_number = 7;
      "strobes": run_number = 8;
      "realign": run_number = 9;
      "late_strobe": run_number = 10;
      "short_frames": run_number = 11;
      "clip_edge": run_number = 12;
      default: begin
        fail("bench", {"unknown test ", test_name});
        run_finished = 1'b1;
      end
    endcase
    wait (run_finished);

    if (print_figures) begin
      print_run_figures();
    end
    foreach (kind_failures[kind]) begin
      $display("checks failed: %s %0d", kind, kind_failures[kind]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    wait (run_number == 1);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 2);
    run_rate();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 3);
    run_registers();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 4);
    run_reset_sample();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 5);
    run_reset_hclk();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 6);
    run_frames();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 7);
    run_clock_stop();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 8);
    run_strobes();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 9);
    run_realign();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 10);
    run_late_strobe();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 11);
    run_short_frames();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_number == 12);
    run_clip_edge();
    run_finished = 1'b1;
  end

endmodule
