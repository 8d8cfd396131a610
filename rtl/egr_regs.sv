module egr_regs
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // register access from the fabric side
  input  logic ra_req,
  input  logic ra_write,
  input  logic [11:0] ra_addr,
  input  logic [31:0] ra_wdata,
  output logic ra_ack,
  output logic [31:0] ra_rdata,

  // group table port
  output logic gt_req,
  output logic gt_write,
  output logic [7:0] gt_index,
  output logic [31:0] gt_wdata,
  input  logic [31:0] gt_rdata,
  input  logic gt_done,

  // configuration
  output logic [7:0] share_wait,

  // status
  input  logic st_clear_done,
  input  logic st_dsc_accept,
  input  logic st_dsc_zero,
  input  logic st_empty_mask,
  input  logic st_read,
  input  logic st_cell_out,
  input  logic st_release,
  input  logic st_bad_tag,
  input  logic st_crd_rsvd,
  input  logic st_crd_bad,
  input  logic [7:0] st_free_entries,
  input  logic [CTX_W:0] st_open_contexts,
  input  logic [PORTS-1:0][CREDIT_W-1:0] st_credits
);

  localparam int COUNTERS = 9;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXEC,
    GT_WAIT,
    ACK
  } state_t;

  state_t state;
  logic req_sync;
  logic capture;
  logic dropped;
  logic finish;
  logic group_access;

  // request synchronizer
  egr_sync u_req_sync (
    .clk(clk),
    .d(ra_req),
    .q(req_sync)
  );

  // held command, taken once the synchronized request is seen
  logic cmd_clk;
  logic cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;

  assign capture = state == IDLE && req_sync;

  egr_clock_gate u_cmd_gate (
    .clk(clk),
    .en(capture),
    .test_en(scan_en),
    .gclk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= ra_write;
    cmd_addr <= ra_addr;
    cmd_wdata <= ra_wdata;
  end

  assign group_access = cmd_addr[11:10] == 2'b01;

  // access sequence
  assign finish = (state == EXEC && !group_access) || (state == GT_WAIT && gt_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LOW;
      ra_ack <= 1'b0;
      gt_req <= 1'b0;
      dropped <= 1'b0;
    end else begin
      gt_req <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          dropped <= 1'b0;
          if (req_sync) begin
            state <= EXEC;
          end
        end
        EXEC, GT_WAIT: begin
          dropped <= dropped || !req_sync;
          if (state == EXEC && group_access) begin
            gt_req <= 1'b1;
            state <= GT_WAIT;
          end else if (finish) begin
            // a request withdrawn by a fabric reset is completed but not
            // acknowledged, so a stale acknowledge never meets a new request
            if (dropped || !req_sync) begin
              state <= IDLE;
            end else begin
              ra_ack <= 1'b1;
              state <= ACK;
            end
          end
        end
        ACK: begin
          if (!req_sync) begin
            ra_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  assign gt_write = cmd_write;
  assign gt_index = cmd_addr[9:2];
  assign gt_wdata = cmd_wdata;

  // register writes
  logic config_write;
  logic errors_write;
  logic share_wait_clk;

  assign config_write = state == EXEC && cmd_write && cmd_addr == REG_CONFIG;
  assign errors_write = state == EXEC && cmd_write && cmd_addr == REG_ERRORS;

  egr_clock_gate u_share_wait_gate (
    .clk(clk),
    .en(config_write || rst),
    .test_en(scan_en),
    .gclk(share_wait_clk)
  );

  always_ff @(posedge share_wait_clk) begin
    if (rst) begin
      share_wait <= SHARE_WAIT_RESET;
    end else begin
      share_wait <= cmd_wdata[7:0];
    end
  end

  // sticky errors, an event wins over a clear in the same cycle
  logic [3:0] error_event;
  logic [3:0] errors;

  assign error_event = {st_crd_bad, st_crd_rsvd, st_dsc_zero, st_bad_tag};

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (errors_write) begin
      errors <= (errors & ~cmd_wdata[3:0]) | error_event;
    end else begin
      errors <= errors | error_event;
    end
  end

  // event counters in address order from DSC_COUNT
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0][31:0] count;

  assign count_event = {
    st_crd_bad,
    st_crd_rsvd,
    st_dsc_zero,
    st_bad_tag,
    st_empty_mask,
    st_release,
    st_cell_out,
    st_read,
    st_dsc_accept
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic count_clk;

    egr_clock_gate u_gate (
      .clk(clk),
      .en(count_event[i] || rst),
      .test_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] credits_low;
  logic [31:0] credits_high;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credits_low[8*p +: 8] = {2'b00, st_credits[p]};
      credits_high[8*p +: 8] = {2'b00, st_credits[p+4]};
    end
  end

  always_comb begin
    case (cmd_addr)
      REG_ID: read_value = EGR_ID;
      REG_CONFIG: read_value = {24'd0, share_wait};
      REG_STATUS: read_value = {8'd0, {(7-CTX_W){1'b0}}, st_open_contexts, st_free_entries, 7'd0, st_clear_done};
      REG_ERRORS: read_value = {28'd0, errors};
      REG_DSC_COUNT: read_value = count[0];
      REG_READ_COUNT: read_value = count[1];
      REG_CELL_COUNT: read_value = count[2];
      REG_RELEASE_COUNT: read_value = count[3];
      REG_EMPTY_COUNT: read_value = count[4];
      REG_BAD_TAG_COUNT: read_value = count[5];
      REG_ZERO_COUNT: read_value = count[6];
      REG_CRD_RSVD_COUNT: read_value = count[7];
      REG_CRD_BAD_COUNT: read_value = count[8];
      REG_CREDITS0: read_value = credits_low;
      REG_CREDITS1: read_value = credits_high;
      default: read_value = '0;
    endcase
  end

  logic rdata_clk;

  egr_clock_gate u_rdata_gate (
    .clk(clk),
    .en(finish && !cmd_write),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (group_access) begin
      ra_rdata <= gt_rdata;
    end else begin
      ra_rdata <= read_value;
    end
  end

endmodule
