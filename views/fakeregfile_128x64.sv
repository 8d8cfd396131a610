module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic ren_in,
  input  logic wclk,
  input  logic rclk
);

  logic [63:0] mem [128];
  logic [63:0] read_word;

  // time and address of each port's last access
  realtime write_time;
  realtime read_time;
  realtime collision_time;
  logic [6:0] write_addr;
  logic [6:0] read_addr;

  // a read and a write of one word at the same time give an all-X read until
  // the next read; time stamps are compared so that the order of the two
  // clock edges within one time step does not matter
  logic collision;

  assign collision = (read_time == write_time && read_addr == write_addr) || collision_time == read_time;
  assign rdata_out = collision ? 'x : read_word;

  // masked write
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time <= $realtime;
      write_addr <= waddr_in;
      if (read_time == write_time && read_addr == write_addr) begin
        collision_time <= write_time;
      end
    end else if (wen_in !== 1'b0 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= 'x;
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // read, output holds between reads
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_time <= $realtime;
      read_addr <= raddr_in;
      read_word <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      read_time <= $realtime;
      read_word <= 'x;
    end
  end

endmodule
