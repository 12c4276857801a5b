// Two crest factor reduction stages in series with their AHB-Lite register access.
module beluga_cfr #(
  parameter int CARRIERS = 2
) (
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_symbol,
  input  logic        in_frame,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_symbol,
  output logic        out_frame,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,                  // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // The AHB slave also samples the internal sample reset, through its own
  // synchronizer, to answer ERROR while the sample domain is held in reset.
  // verilator lint_off SYNCASYNCNET
  logic        sample_reset_n;
  // verilator lint_on SYNCASYNCNET

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] read_data;

  logic [15:0] threshold [2];
  logic [1:0]  limit_write;
  logic [1:0]  limit_carrier;
  logic [3:0]  limit_code;
  logic [15:0] limit_write_data;
  logic [15:0] limit_read_data [2];

  logic        commit_pending;
  logic [31:0] commit_freq [CARRIERS];
  logic [17:0] commit_xinit [CARRIERS];
  logic        commit_taken;
  logic        commit_ready;
  logic        commit_offered;

  logic [1:0]  correcting;
  logic [1:0]  overrun;
  logic [1:0]  symbol_error;
  logic [1:0]  frame_error;
  logic [1:0]  window_late;

  logic        middle_valid;
  logic [15:0] middle_i;
  logic [15:0] middle_q;
  logic        middle_symbol;
  logic        middle_frame;
  logic        middle_set_offered;
  logic        middle_set_taken;
  logic [31:0] middle_freq [CARRIERS];
  logic [17:0] middle_xinit [CARRIERS];

  // RESETS
  cfr_reset_sync u_sample_reset_sync (
    .clk         (sample_clk),
    .async_rst_n (sample_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sample_reset_n)
  );

  // REGISTER ACCESS
  cfr_ahb_slave #(
    .CARRIERS (CARRIERS)
  ) u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .sample_reset_n     (sample_reset_n),
    .test_mode          (test_mode),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data)
  );

  cfr_config #(
    .CARRIERS (CARRIERS)
  ) u_config (
    .clk                (sample_clk),
    .rst_n              (sample_reset_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .threshold          (threshold),
    .limit_write        (limit_write),
    .limit_carrier      (limit_carrier),
    .limit_code         (limit_code),
    .limit_write_data   (limit_write_data),
    .limit_read_data    (limit_read_data),
    .commit_pending     (commit_pending),
    .commit_freq        (commit_freq),
    .commit_xinit       (commit_xinit),
    .commit_taken       (commit_taken),
    .correcting         (correcting),
    .overrun            (overrun),
    .symbol_error       (symbol_error),
    .frame_error        (frame_error),
    .window_late        (window_late)
  );

  // STAGES
  // A committed set waits while stage 0 still carries the set taken before it.
  assign commit_offered = commit_pending & commit_ready;

  cfr_stage #(
    .CARRIERS (CARRIERS)
  ) u_stage0 (
    .clk                (sample_clk),
    .rst_n              (sample_reset_n),
    .scan_enable        (scan_en),
    .in_valid           (in_valid),
    .in_i               (in_i),
    .in_q               (in_q),
    .in_symbol          (in_symbol),
    .in_frame           (in_frame),
    .out_valid          (middle_valid),
    .out_i              (middle_i),
    .out_q              (middle_q),
    .out_symbol         (middle_symbol),
    .out_frame          (middle_frame),
    .threshold          (threshold[0]),
    .limit_write        (limit_write[0]),
    .limit_carrier      (limit_carrier),
    .limit_code         (limit_code),
    .limit_write_data   (limit_write_data),
    .limit_read_carrier (limit_carrier),
    .limit_read_code    (limit_code),
    .limit_read_data    (limit_read_data[0]),
    .take_ready         (commit_ready),
    .source_valid       (commit_offered),
    .source_freq        (commit_freq),
    .source_xinit       (commit_xinit),
    .taken              (commit_taken),
    .up_offered         (middle_set_offered),
    .up_taken           (middle_set_taken),
    .up_freq            (middle_freq),
    .up_xinit           (middle_xinit),
    .correcting         (correcting[0]),
    .overrun            (overrun[0]),
    .symbol_error       (symbol_error[0]),
    .frame_error        (frame_error[0]),
    .window_late        (window_late[0])
  );

  // Nothing follows stage 1, so its up holder is left open. Stage 1 takes each set that stage 0
  // took at its strobe of the same frame.
  // verilator lint_off PINCONNECTEMPTY
  cfr_stage #(
    .CARRIERS (CARRIERS)
  ) u_stage1 (
    .clk                (sample_clk),
    .rst_n              (sample_reset_n),
    .scan_enable        (scan_en),
    .in_valid           (middle_valid),
    .in_i               (middle_i),
    .in_q               (middle_q),
    .in_symbol          (middle_symbol),
    .in_frame           (middle_frame),
    .out_valid          (out_valid),
    .out_i              (out_i),
    .out_q              (out_q),
    .out_symbol         (out_symbol),
    .out_frame          (out_frame),
    .threshold          (threshold[1]),
    .limit_write        (limit_write[1]),
    .limit_carrier      (limit_carrier),
    .limit_code         (limit_code),
    .limit_write_data   (limit_write_data),
    .limit_read_carrier (limit_carrier),
    .limit_read_code    (limit_code),
    .limit_read_data    (limit_read_data[1]),
    .take_ready         (),
    .source_valid       (middle_set_offered),
    .source_freq        (middle_freq),
    .source_xinit       (middle_xinit),
    .taken              (middle_set_taken),
    .up_offered         (),
    .up_taken           (1'b0),
    .up_freq            (),
    .up_xinit           (),
    .correcting         (correcting[1]),
    .overrun            (overrun[1]),
    .symbol_error       (symbol_error[1]),
    .frame_error        (frame_error[1]),
    .window_late        (window_late[1])
  );
  // verilator lint_on PINCONNECTEMPTY

  // SCAN
  assign scan_out = 8'd0;

endmodule
