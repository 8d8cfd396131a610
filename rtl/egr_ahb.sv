module egr_ahb (
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,

  // AHB-Lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // core reset, core clock domain
  input  logic core_rst,

  // register access to the core side
  output logic ra_req,
  output logic ra_write,
  output logic [11:0] ra_addr,
  output logic [31:0] ra_wdata,
  input  logic ra_ack,
  input  logic [31:0] ra_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic ack_sync;
  logic core_rst_sync;
  logic transfer;
  logic accept;
  logic launch;
  logic complete;
  logic load_rdata;
  logic rdata_shown;
  logic [2:0] quiet_count;
  logic settled;

  // acknowledge and core reset synchronizers
  egr_sync u_ack_sync (
    .clk(hclk),
    .d(ra_ack),
    .q(ack_sync)
  );

  egr_sync u_core_rst_sync (
    .clk(hclk),
    .d(core_rst),
    .q(core_rst_sync)
  );

  // address phase
  logic bad_access;

  assign transfer = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign bad_access = hsize != 3'b010 || haddr[1:0] != 2'b00 || core_rst_sync;
  assign accept = state == IDLE && transfer && !bad_access;

  logic addr_clk;
  logic held_write;
  logic [11:0] held_addr;

  egr_clock_gate u_addr_gate (
    .clk(hclk),
    .en(accept),
    .test_en(scan_en),
    .gclk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    held_write <= hwrite;
    held_addr <= haddr;
  end

  // after a fabric reset the core side may still finish a request that the
  // reset withdrew, so the first launch waits for seven quiet acknowledge
  // cycles, which cover that tail at any core clock above 200 MHz
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet_count <= '0;
    end else if (ack_sync && !settled) begin
      quiet_count <= '0;
    end else if (!settled) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign settled = quiet_count == 3'd7;

  // request to the core side, held until the acknowledge is seen
  logic request_clk;

  assign launch = state == LAUNCH && !core_rst_sync && settled && !ack_sync;

  egr_clock_gate u_request_gate (
    .clk(hclk),
    .en(launch),
    .test_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    ra_write <= held_write;
    ra_addr <= held_addr;
    ra_wdata <= hwdata;
  end

  assign complete = state == WAIT && ack_sync;
  assign load_rdata = complete && !ra_write;

  // data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ra_req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer && bad_access) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer) begin
            state <= LAUNCH;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        LAUNCH: begin
          if (core_rst_sync) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
            ra_req <= 1'b1;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= IDLE;
            ra_req <= 1'b0;
            hreadyout <= 1'b1;
          end else if (core_rst_sync) begin
            state <= ERROR;
            ra_req <= 1'b0;
            hresp <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // read data, driven only in the last cycle of a read
  logic rdata_clk;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rdata_shown <= 1'b0;
    end else begin
      rdata_shown <= load_rdata;
    end
  end

  egr_clock_gate u_rdata_gate (
    .clk(hclk),
    .en(load_rdata || rdata_shown || !hresetn),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (load_rdata && hresetn) begin
      hrdata <= ra_rdata;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
