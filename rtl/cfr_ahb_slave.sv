// AHB-Lite slave that carries register accesses to the sample clock domain.
module cfr_ahb_slave #(
  parameter int CARRIERS = 3
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,               // bit 0 only tells BUSY from IDLE, both a zero-wait OKAY
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        sample_reset_n,       // internal reset of the sample domain
  input  logic        test_mode,
  output logic        request,
  output logic [9:0]  request_address,      // word address
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        bank_ready;                // sample domain out of reset: asserts at once
  logic        bank_running;              // the same, through a plain synchronizer
  logic        handshake_reset_n;
  logic        acknowledge_synchronized;
  logic        acknowledge_seen;
  logic        draining;                  // request dropped, acknowledge not yet seen low
  logic        bank_idle;
  logic        transfer;
  logic        control_found;
  logic        carrier_found;
  logic        limit_found;
  logic        read_only;
  logic        access_error;
  logic [9:0]  access_address;
  logic        access_write;
  logic        capture;
  logic        load;
  logic        complete;
  logic        timeout;
  logic        started;                   // payload loaded for the waiting transfer
  logic        started_next;
  logic        abandoned;                 // a transfer timed out while its request was up
  logic        abandoned_next;
  logic        hreadyout_next;
  logic        hresp_next;
  logic [4:0]  wait_count;
  logic [4:0]  wait_count_next;

  // SAMPLE RESET STATE
  // The handshake state, both synchronizers included, clears only while both
  // domains are in reset, when hresetn holds every other register that reads
  // it. The state synchronizer then starts from "in reset", and over an
  // hresetn alone it keeps following the sample domain.
  cfr_reset_sync u_bank_reset_sync (
    .clk         (hclk),
    .async_rst_n (sample_reset_n),
    .test_mode   (test_mode),
    .sync_rst_n  (bank_ready)
  );

  assign handshake_reset_n = hresetn | bank_ready;

  cfr_sync u_bank_state_sync (
    .clk      (hclk),
    .rst_n    (handshake_reset_n),
    .async_in (sample_reset_n),
    .sync_out (bank_running)
  );

  // ACKNOWLEDGE
  // Ignored while the sample domain is seen in reset, so no transfer ends
  // with OKAY then.
  cfr_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (handshake_reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synchronized)
  );

  assign acknowledge_seen = acknowledge_synchronized & bank_running;

  // ADDRESS DECODE
  assign transfer = hsel & hready & htrans[1];

  assign control_found = (haddr[11:5] == 7'h00) & (haddr[4:2] <= 3'd5);
  assign read_only = (haddr[11:5] == 7'h00) & (haddr[4:3] == 2'b00);
  assign carrier_found = (haddr[11:5] == 7'h02) & ({1'b0, haddr[4:3]} < 3'(CARRIERS));
  assign limit_found = (haddr[11:9] == 3'b010) & ({1'b0, haddr[7:6]} < 3'(CARRIERS));

  assign access_error = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~(control_found | carrier_found | limit_found) | (hwrite & read_only);

  // TRANSFER CONTROL
  assign bank_idle = ~request & ~draining;
  assign timeout = (wait_count == 5'd31);

  always_comb begin
    hreadyout_next = hreadyout;
    hresp_next = hresp;
    wait_count_next = wait_count;
    started_next = started;
    abandoned_next = abandoned & (request | started);
    capture = 1'b0;
    load = 1'b0;
    complete = 1'b0;

    if (!hreadyout) begin
      if (hresp) begin
        hreadyout_next = 1'b1;
      end else if (started && request && acknowledge_seen) begin
        hreadyout_next = 1'b1;
        complete = 1'b1;
        started_next = 1'b0;
      end else if (!bank_running || timeout) begin
        hresp_next = 1'b1;
        started_next = 1'b0;
        abandoned_next = timeout & (request | started);
      end else begin
        wait_count_next = wait_count + 5'd1;
        if (!started && bank_idle) begin
          load = 1'b1;
          started_next = 1'b1;
        end
      end
    end else begin
      hresp_next = 1'b0;
      if (transfer) begin
        hreadyout_next = 1'b0;
        wait_count_next = 5'd0;
        if (access_error || !bank_running || abandoned) begin
          hresp_next = 1'b1;
        end else begin
          capture = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      wait_count <= 5'd0;
      started <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
      wait_count <= wait_count_next;
      started <= started_next;
      abandoned <= abandoned_next;
    end
  end

  // HANDSHAKE
  // The request clears only when both domains are in reset, so it completes
  // after an hresetn and is held over a sample reset. It rises the cycle after
  // its payload is loaded, so an hresetn during the load never raises it over
  // a partly loaded payload, and only while the sample domain is seen running,
  // so a transfer answered ERROR for a sample reset never raises it.
  always_ff @(posedge hclk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      request <= 1'b0;
      draining <= 1'b0;
    end else if (request) begin
      if (acknowledge_seen) begin
        request <= 1'b0;
        draining <= 1'b1;
      end
    end else if (draining) begin
      if (!acknowledge_seen) begin
        draining <= 1'b0;
      end
    end else if (started && bank_running) begin
      request <= 1'b1;
    end
  end

  // ADDRESS PHASE
  always_ff @(posedge hclk) begin
    if (capture) begin
      access_address <= haddr[11:2];
      access_write <= hwrite;
    end
  end

  // PAYLOAD
  // Held while the request is up, without reset.
  always_ff @(posedge hclk) begin
    if (load) begin
      request_address <= access_address;
      request_write <= access_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (load && access_write) begin
      request_write_data <= hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (complete && !request_write) begin
      hrdata <= read_data;
    end
  end

endmodule
