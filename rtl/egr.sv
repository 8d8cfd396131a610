module egr
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // west: packet buffer
  output logic rdreq_valid,
  output logic [11:0] rdreq_handle,
  output logic [7:0] rdreq_cell,
  output logic [6:0] rdreq_tag,
  input  logic rdret_valid,
  input  logic [6:0] rdret_tag,
  input  logic [511:0] rdret_data,

  // east: MAC side
  output logic cout_valid,
  output logic [2:0] cout_port,
  output logic cout_sop,
  output logic cout_eop,
  output logic [511:0] cout_data,
  input  logic crd_valid,
  input  logic [2:0] crd_port,
  input  logic [3:0] crd_code,
  input  logic [15:0] crd_arg,

  // north: queue manager and buffer manager
  input  logic dsc_valid,
  input  logic [63:0] dsc_data,
  output logic dsc_ready,
  output logic rel_valid,
  output logic [11:0] rel_handle,

  // south: AHB-Lite slave
  input  logic hclk,
  input  logic hresetn,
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

  // south: scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset
  logic rst_n_sync;
  logic rst;

  egr_sync u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // descriptor intake to group table
  logic clear_done;
  logic lk_valid;
  logic lk_ready;
  logic [GROUP_W-1:0] lk_group;
  logic [HANDLE_W-1:0] lk_handle;
  logic [CELL_W-1:0] lk_ncells;
  logic [CLASS_W-1:0] lk_class;
  logic lk_zero;
  logic st_dsc_accept;
  logic st_dsc_zero;

  egr_dsc_in u_dsc_in (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept_en(clear_done),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_group(lk_group),
    .lk_handle(lk_handle),
    .lk_ncells(lk_ncells),
    .lk_class(lk_class),
    .lk_zero(lk_zero),
    .st_dsc_accept(st_dsc_accept),
    .st_dsc_zero(st_dsc_zero)
  );

  // group table to copy allocator
  logic gt_req;
  logic gt_write;
  logic [7:0] gt_index;
  logic [31:0] gt_wdata;
  logic [31:0] gt_rdata;
  logic gt_done;
  logic ga_valid;
  logic ga_ready;
  logic [PORTS-1:0] ga_mask;
  logic [HANDLE_W-1:0] ga_handle;
  logic [CELL_W-1:0] ga_ncells;
  logic [CLASS_W-1:0] ga_class;

  egr_group_table u_group_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_group(lk_group),
    .lk_handle(lk_handle),
    .lk_ncells(lk_ncells),
    .lk_class(lk_class),
    .lk_zero(lk_zero),
    .gt_req(gt_req),
    .gt_write(gt_write),
    .gt_index(gt_index),
    .gt_wdata(gt_wdata),
    .gt_rdata(gt_rdata),
    .gt_done(gt_done),
    .ga_valid(ga_valid),
    .ga_ready(ga_ready),
    .ga_mask(ga_mask),
    .ga_handle(ga_handle),
    .ga_ncells(ga_ncells),
    .ga_class(ga_class)
  );

  // copy allocator to scheduler
  logic [CONTEXTS-1:0] ctx_free;
  logic ca_open;
  logic [CTX_W-1:0] ca_ctx;
  logic ca_last;
  logic [PORT_W-1:0] ca_port;
  logic [HANDLE_W-1:0] ca_handle;
  logic [CELL_W-1:0] ca_ncells;
  logic [CLASS_W-1:0] ca_class;
  logic [COPIES_W-1:0] ca_copies;
  logic ca_rel_valid;
  logic [HANDLE_W-1:0] ca_rel_handle;
  logic rel_can_take;
  logic st_empty_mask;

  egr_copy_alloc u_copy_alloc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ga_valid(ga_valid),
    .ga_ready(ga_ready),
    .ga_mask(ga_mask),
    .ga_handle(ga_handle),
    .ga_ncells(ga_ncells),
    .ga_class(ga_class),
    .ctx_free(ctx_free),
    .ca_open(ca_open),
    .ca_ctx(ca_ctx),
    .ca_last(ca_last),
    .ca_port(ca_port),
    .ca_handle(ca_handle),
    .ca_ncells(ca_ncells),
    .ca_class(ca_class),
    .ca_copies(ca_copies),
    .ca_rel_valid(ca_rel_valid),
    .ca_rel_handle(ca_rel_handle),
    .rel_can_take(rel_can_take),
    .st_empty_mask(st_empty_mask)
  );

  // scheduler
  logic [PORTS-1:0][CREDIT_W-1:0] crd_inc;
  logic fr_valid;
  logic [ENTRY_W-1:0] fr_entry;
  logic [7:0] share_wait;
  logic al_valid;
  logic [ENTRY_W-1:0] al_entry;
  logic [PORTS-1:0] al_ports;
  logic [COPIES_W-1:0] al_share;
  logic al_sop;
  logic al_eop;
  logic [HANDLE_W-1:0] al_handle;
  logic [COPIES_W-1:0] al_copies;
  logic [7:0] st_free_entries;
  logic [CTX_W:0] st_open_contexts;
  logic [PORTS-1:0][CREDIT_W-1:0] st_credits;

  egr_sched u_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ctx_free(ctx_free),
    .ca_open(ca_open),
    .ca_ctx(ca_ctx),
    .ca_last(ca_last),
    .ca_port(ca_port),
    .ca_handle(ca_handle),
    .ca_ncells(ca_ncells),
    .ca_class(ca_class),
    .ca_copies(ca_copies),
    .crd_inc(crd_inc),
    .fr_valid(fr_valid),
    .fr_entry(fr_entry),
    .share_wait(share_wait),
    .rdreq_valid(rdreq_valid),
    .rdreq_handle(rdreq_handle),
    .rdreq_cell(rdreq_cell),
    .rdreq_tag(rdreq_tag),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .al_ports(al_ports),
    .al_share(al_share),
    .al_sop(al_sop),
    .al_eop(al_eop),
    .al_handle(al_handle),
    .al_copies(al_copies),
    .st_free_entries(st_free_entries),
    .st_open_contexts(st_open_contexts),
    .st_credits(st_credits)
  );

  // reorder store
  logic [ENTRIES-1:0] filled;
  logic rd_valid;
  logic [ENTRY_W-1:0] rd_entry;
  logic [DATA_W-1:0] rd_data;
  logic rd_sop;
  logic rd_eop;
  logic [HANDLE_W-1:0] rd_handle;
  logic [COPIES_W-1:0] rd_copies;
  logic st_bad_tag;

  egr_reorder u_reorder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rdret_valid(rdret_valid),
    .rdret_tag(rdret_tag),
    .rdret_data(rdret_data),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .al_share(al_share),
    .al_sop(al_sop),
    .al_eop(al_eop),
    .al_handle(al_handle),
    .al_copies(al_copies),
    .filled(filled),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_data(rd_data),
    .rd_sop(rd_sop),
    .rd_eop(rd_eop),
    .rd_handle(rd_handle),
    .rd_copies(rd_copies),
    .fr_valid(fr_valid),
    .fr_entry(fr_entry),
    .st_bad_tag(st_bad_tag)
  );

  // port rings and output
  logic cd_valid;
  logic [HANDLE_W-1:0] cd_handle;
  logic [COPIES_W-1:0] cd_copies;
  logic st_cell_out;

  egr_port_out u_port_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .al_valid(al_valid),
    .al_entry(al_entry),
    .al_ports(al_ports),
    .filled(filled),
    .rd_valid(rd_valid),
    .rd_entry(rd_entry),
    .rd_data(rd_data),
    .rd_sop(rd_sop),
    .rd_eop(rd_eop),
    .rd_handle(rd_handle),
    .rd_copies(rd_copies),
    .cout_valid(cout_valid),
    .cout_port(cout_port),
    .cout_sop(cout_sop),
    .cout_eop(cout_eop),
    .cout_data(cout_data),
    .cd_valid(cd_valid),
    .cd_handle(cd_handle),
    .cd_copies(cd_copies),
    .st_cell_out(st_cell_out)
  );

  // reference count and release queue
  logic st_release;

  egr_refcount u_refcount (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cd_valid(cd_valid),
    .cd_handle(cd_handle),
    .cd_copies(cd_copies),
    .ca_rel_valid(ca_rel_valid),
    .ca_rel_handle(ca_rel_handle),
    .rel_can_take(rel_can_take),
    .rel_valid(rel_valid),
    .rel_handle(rel_handle),
    .clear_done(clear_done),
    .st_release(st_release)
  );

  // credit return
  logic st_crd_rsvd;
  logic st_crd_bad;

  egr_credit u_credit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .crd_valid(crd_valid),
    .crd_port(crd_port),
    .crd_code(crd_code),
    .crd_arg(crd_arg),
    .crd_inc(crd_inc),
    .st_crd_rsvd(st_crd_rsvd),
    .st_crd_bad(st_crd_bad)
  );

  // register access, fabric side to core side
  logic ra_req;
  logic ra_write;
  logic [11:0] ra_addr;
  logic [31:0] ra_wdata;
  logic ra_ack;
  logic [31:0] ra_rdata;

  egr_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .core_rst(rst),
    .ra_req(ra_req),
    .ra_write(ra_write),
    .ra_addr(ra_addr),
    .ra_wdata(ra_wdata),
    .ra_ack(ra_ack),
    .ra_rdata(ra_rdata)
  );

  egr_regs u_regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ra_req(ra_req),
    .ra_write(ra_write),
    .ra_addr(ra_addr),
    .ra_wdata(ra_wdata),
    .ra_ack(ra_ack),
    .ra_rdata(ra_rdata),
    .gt_req(gt_req),
    .gt_write(gt_write),
    .gt_index(gt_index),
    .gt_wdata(gt_wdata),
    .gt_rdata(gt_rdata),
    .gt_done(gt_done),
    .share_wait(share_wait),
    .st_clear_done(clear_done),
    .st_dsc_accept(st_dsc_accept),
    .st_dsc_zero(st_dsc_zero),
    .st_empty_mask(st_empty_mask),
    .st_read(rdreq_valid),
    .st_cell_out(st_cell_out),
    .st_release(st_release),
    .st_bad_tag(st_bad_tag),
    .st_crd_rsvd(st_crd_rsvd),
    .st_crd_bad(st_crd_bad),
    .st_free_entries(st_free_entries),
    .st_open_contexts(st_open_contexts),
    .st_credits(st_credits)
  );

endmodule
