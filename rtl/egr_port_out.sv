module egr_port_out
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic al_valid,
  input  logic [ENTRY_W-1:0] al_entry,
  input  logic [PORTS-1:0] al_ports,

  input  logic [ENTRIES-1:0] filled,
  output logic rd_valid,
  output logic [ENTRY_W-1:0] rd_entry,
  input  logic [DATA_W-1:0] rd_data,
  input  logic rd_sop,
  input  logic rd_eop,
  input  logic [HANDLE_W-1:0] rd_handle,
  input  logic [COPIES_W-1:0] rd_copies,

  output logic cout_valid,
  output logic [PORT_W-1:0] cout_port,
  output logic cout_sop,
  output logic cout_eop,
  output logic [DATA_W-1:0] cout_data,

  output logic cd_valid,
  output logic [HANDLE_W-1:0] cd_handle,
  output logic [COPIES_W-1:0] cd_copies,
  output logic st_cell_out
);

  // port rings
  logic [PORTS-1:0] ready;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0][ENTRY_W-1:0] head;

  for (genvar p = 0; p < PORTS; p++) begin : g_ring
    egr_port_ring u_ring (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(al_valid & al_ports[p]),
      .push_entry(al_entry),
      .pop(grant[p]),
      .filled(filled),
      .ready(ready[p]),
      .head(head[p])
    );
  end

  // Round robin pick. ahead[q][p] is set when port q comes before port p in
  // the order that starts after the last granted port; it is decoded from
  // flops, so each grant is a single masked OR of the requests.
  function automatic logic [PORTS-1:0][PORTS-1:0] order_after(input int last);
    logic [PORTS-1:0][PORTS-1:0] order;
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        order[q][p] = ((q - last - 1) & (PORTS - 1)) < ((p - last - 1) & (PORTS - 1));
      end
    end
    return order;
  endfunction

  logic [PORTS-1:0] last;
  logic [PORTS-1:0][PORTS-1:0] ahead;
  logic [PORT_W-1:0] grant_port;

  always_comb begin
    ahead = '0;
    for (int p = 0; p < PORTS; p++) begin
      ahead = ahead | ({PORTS * PORTS{last[p]}} & order_after(p));
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    logic [PORTS-1:0] earlier;

    for (genvar q = 0; q < PORTS; q++) begin : g_earlier
      assign earlier[q] = ahead[q][p];
    end

    assign grant[p] = ready[p] & ((ready & earlier) == '0);
  end

  always_comb begin
    rd_entry = '0;
    grant_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      rd_entry = rd_entry | ({ENTRY_W{grant[p]}} & head[p]);
      grant_port = grant_port | ({PORT_W{grant[p]}} & PORT_W'(p));
    end
  end

  assign rd_valid = ready != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= PORTS'(1) << (PORTS - 1);
    end else if (rd_valid) begin
      last <= grant;
    end
  end

  // read and read data stages
  logic [1:0] stage_valid;
  logic [1:0][PORT_W-1:0] stage_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_port <= {stage_port[0], grant_port};
  end

  // output register
  logic out_clk;

  egr_clock_gate u_out_gate (
    .clk(clk),
    .en(stage_valid[1]),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    cout_data <= rd_data;
    cd_handle <= rd_handle;
    cd_copies <= rd_copies;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cout_valid <= 1'b0;
      cd_valid <= 1'b0;
      cout_port <= '0;
      cout_sop <= 1'b0;
      cout_eop <= 1'b0;
    end else begin
      cout_valid <= stage_valid[1];
      cd_valid <= stage_valid[1] & rd_eop;
      if (stage_valid[1]) begin
        cout_port <= stage_port[1];
        cout_sop <= rd_sop;
        cout_eop <= rd_eop;
      end
    end
  end

  assign st_cell_out = cout_valid;

  a_one_grant : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (grant & (grant - PORTS'(1))) == '0);

endmodule
