# make views, copy of flow/pin_order.tcl
# each edge holds segments {begin end ports}, whose ports are spread evenly between begin and end, given as
# shares of the edge: west and east edges from north to south, north and south edges from west to east.
# a bus range runs in the order written, so rdret_data[63:0] puts bit 63 first.

# west: packet buffer, data in slice order with each slice in the macros' bit order
set pin_order(west) {
  {0.010 0.990
    rdret_data[63:0] rdret_data[127:64] rdret_data[191:128] rdret_data[255:192]
    rdreq_valid rdreq_handle[11:0] rdreq_cell[7:0] rdreq_tag[6:0]
    rdret_valid rdret_tag[6:0]
    rdret_data[319:256] rdret_data[383:320] rdret_data[447:384] rdret_data[511:448]}
}

# east: MAC side, data in slice order with each slice in the macros' bit order
set pin_order(east) {
  {0.010 0.990
    cout_data[63:0] cout_data[127:64] cout_data[191:128] cout_data[255:192]
    cout_valid cout_port[2:0] cout_sop cout_eop
    crd_valid crd_port[2:0] crd_code[3:0] crd_arg[15:0]
    cout_data[319:256] cout_data[383:320] cout_data[447:384] cout_data[511:448]}
}

# north: descriptors west of the group table, releases above the reference-count pair
set pin_order(north) {
  {0.020 0.140 dsc_valid dsc_data[63:0] dsc_ready}
  {0.812 0.848 rel_valid rel_handle[11:0]}
}

# south: AHB-Lite in the west third, clock and reset in the central channel, scan in the east third
set pin_order(south) {
  {0.020 0.280
    hclk hresetn hsel htrans[1:0] hwrite hsize[2:0] hready haddr[11:0] hwdata[31:0]
    hreadyout hresp hrdata[31:0]}
  {0.493 0.493 rst_n}
  {0.500 0.500 clk}
  {0.720 0.980
    scan_en
    scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
    scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
    scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
    scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]}
}
