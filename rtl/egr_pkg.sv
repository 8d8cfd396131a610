package egr_pkg;

  // sizing
  localparam int CONTEXTS = 48;
  localparam int CTX_W = $clog2(CONTEXTS);
  localparam int PORTS = 8;
  localparam int PORT_W = 3;
  localparam int ENTRIES = 128;
  localparam int ENTRY_W = 7;
  localparam int RING_DEPTH = 32;
  localparam int CREDITS = 32;
  localparam int CREDIT_W = 6;
  localparam int HANDLE_W = 12;
  localparam int CELL_W = 8;
  localparam int GROUP_W = 10;
  localparam int CLASS_W = 3;
  localparam int COPIES_W = 4;
  localparam int SLICES = 8;
  localparam int SLICE_W = 64;
  localparam int DATA_W = 512;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_DSC_COUNT = 12'h010;
  localparam logic [11:0] REG_READ_COUNT = 12'h014;
  localparam logic [11:0] REG_CELL_COUNT = 12'h018;
  localparam logic [11:0] REG_RELEASE_COUNT = 12'h01C;
  localparam logic [11:0] REG_EMPTY_COUNT = 12'h020;
  localparam logic [11:0] REG_BAD_TAG_COUNT = 12'h024;
  localparam logic [11:0] REG_ZERO_COUNT = 12'h028;
  localparam logic [11:0] REG_CRD_RSVD_COUNT = 12'h02C;
  localparam logic [11:0] REG_CRD_BAD_COUNT = 12'h030;
  localparam logic [11:0] REG_CREDITS0 = 12'h034;
  localparam logic [11:0] REG_CREDITS1 = 12'h038;

  // ID value, low byte is the revision (0 base, 1 pfc)
  localparam logic [31:0] EGR_ID = 32'h4547_5200;

  localparam logic [7:0] SHARE_WAIT_RESET = 8'd64;

endpackage
