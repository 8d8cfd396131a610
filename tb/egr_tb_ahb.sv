`timescale 1ns/1ps

module egr_tb_ahb (
  input  logic hclk,
  output logic hresetn,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  output logic hready,
  input  logic hreadyout,
  input  logic hresp,
  input  logic [31:0] hrdata
);

  import egr_ref_model_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int TIMEOUT = 400;

  // what a transfer's response is checked against
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;
  localparam int CHECK_ERROR_NOW = 4;

  egr_ref_model model;

  // transfers of one run, presented back to back
  bit op_sel [$];
  bit [1:0] op_trans [$];
  bit op_write [$];
  bit [11:0] op_addr [$];
  bit [2:0] op_size [$];
  bit [31:0] op_wdata [$];
  bit op_ready_low [$];
  int op_check [$];
  bit [31:0] op_expected [$];
  string op_what [$];

  bit [31:0] result_data [$];
  bit result_error [$];
  int result_waits [$];
  bit aborted = 1'b0;

  bit busy = 1'b0;
  bit monitor_on = 1'b0;
  int wait_bound = 0;
  event address_out;
  bit release_reset = 1'b0;
  bit hready_low = 1'b0;
  longint transfers = 0;

  assign hready = hready_low ? 1'b0 : hreadyout;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  function automatic void clear();
    op_sel.delete();
    op_trans.delete();
    op_write.delete();
    op_addr.delete();
    op_size.delete();
    op_wdata.delete();
    op_ready_low.delete();
    op_check.delete();
    op_expected.delete();
    op_what.delete();
    result_data.delete();
    result_error.delete();
    result_waits.delete();
  endfunction

  function automatic void add(bit write, bit [11:0] addr, bit [31:0] wdata = '0, bit [2:0] size = 3'b010,
                              bit [1:0] trans = NONSEQ, bit sel = 1'b1, bit ready_low = 1'b0);
    op_sel.push_back(sel);
    op_trans.push_back(trans);
    op_write.push_back(write);
    op_addr.push_back(addr);
    op_size.push_back(size);
    op_wdata.push_back(wdata);
    op_ready_low.push_back(ready_low);
    op_check.push_back(CHECK_NONE);
    op_expected.push_back('0);
    op_what.push_back("");
    result_data.push_back('0);
    result_error.push_back(1'b0);
    result_waits.push_back(0);
  endfunction

  function automatic void add_checked(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, int check,
                                      bit [31:0] expected, string what);
    add(write, addr, wdata, size);
    op_check[op_check.size() - 1] = check;
    op_expected[op_expected.size() - 1] = expected;
    op_what[op_what.size() - 1] = what;
  endfunction

  // OKAY transfers wait 1 to 23 cycles, refused ones get the two-cycle ERROR at once
  function automatic void judge(int index);
    string name;
    name = $sformatf("%s: %s of 0x%03h", op_what[index], op_write[index] ? "write" : "read", op_addr[index]);
    case (op_check[index])
      CHECK_OKAY, CHECK_VALUE: begin
        if (result_error[index]) begin
          model.fail($sformatf("%s ended with ERROR", name));
        end else if (result_waits[index] >= 24 || result_waits[index] == 0) begin
          model.fail($sformatf("%s took %0d wait states, 1 to 23 expected", name, result_waits[index]));
        end else if (op_check[index] == CHECK_VALUE && result_data[index] !== op_expected[index]) begin
          model.fail($sformatf("%s gave 0x%08h, expected 0x%08h", name, result_data[index], op_expected[index]));
        end
      end
      CHECK_ERROR, CHECK_ERROR_NOW: begin
        if (!result_error[index]) begin
          model.fail($sformatf("%s size %0d ended with OKAY, expected ERROR", name, op_size[index]));
        end else if (op_check[index] == CHECK_ERROR_NOW && result_waits[index] != 1) begin
          model.fail($sformatf("%s: ERROR after %0d wait states, expected the two-cycle response at once", name,
                               result_waits[index] - 1));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic bit is_transfer(int index);
    return op_sel[index] && op_trans[index][1] && !op_ready_low[index];
  endfunction

  // what software has written, as far as the bench relies on it
  function automatic void completed(int index);
    bit [11:0] addr;
    addr = op_addr[index];
    if (!is_transfer(index) || !op_write[index] || result_error[index]) begin
      return;
    end
    if (op_size[index] != 3'b010 || addr[1:0] != 2'b00) begin
      return;
    end
    if (addr >= 12'h400 && addr <= 12'h7fc) begin
      model.write_group((addr - 12'h400) >> 2, op_wdata[index]);
    end
    if (addr == 12'h00c) begin
      model.error_bits &= ~op_wdata[index][3:0];
    end
  endfunction

  // one process runs every transfer list, so callers stay small
  int requested = 0;
  int served = 0;

  task automatic run();
    requested++;
    wait (served == requested);
  endtask

  always begin
    wait (served != requested);
    serve();
    served++;
  end

  task automatic serve();
    int count;
    int address_index;
    int data_index;
    int error_cycles;
    busy = 1'b1;
    aborted = 1'b0;
    count = op_sel.size();
    address_index = 0;
    data_index = -1;
    error_cycles = 0;
    while (address_index < count || data_index >= 0) begin
      @(negedge hclk);

      // drive, the first address phase may share its edge with the end of a fabric reset
      if (release_reset) begin
        hresetn = 1'b1;
        release_reset = 1'b0;
      end
      if (address_index < count) begin
        hsel = op_sel[address_index];
        htrans = op_trans[address_index];
        hwrite = op_write[address_index];
        haddr = op_addr[address_index];
        hsize = op_size[address_index];
        hready_low = op_ready_low[address_index];
        if (address_index == 0) begin
          -> address_out;
        end
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
        hready_low = 1'b0;
      end
      if (data_index >= 0 && op_write[data_index]) begin
        hwdata = op_wdata[data_index];
      end
      #0.01;

      // the master is reset with the fabric
      if (!hresetn) begin
        aborted = 1'b1;
        hsel = 1'b0;
        htrans = IDLE;
        hready_low = 1'b0;
        break;
      end

      if ($isunknown({hreadyout, hresp})) begin
        model.fail("hreadyout or hresp is unknown");
      end

      // data phase
      if (data_index >= 0) begin
        if (hreadyout) begin
          result_error[data_index] = hresp;
          result_data[data_index] = hrdata;
          if (hresp && error_cycles != 1) begin
            model.fail($sformatf("AHB ERROR at 0x%03h without its first cycle", op_addr[data_index]));
          end
          if (!is_transfer(data_index) && (hresp || result_waits[data_index] != 0)) begin
            model.fail($sformatf("AHB idle or unselected cycle at 0x%03h did not get a zero-wait OKAY",
                                 op_addr[data_index]));
          end
          if (!(is_transfer(data_index) && !op_write[data_index]) && !hresp && hrdata !== '0) begin
            model.fail($sformatf("hrdata 0x%08h outside a read's last cycle", hrdata));
          end
          if (is_transfer(data_index) && !op_write[data_index] && !hresp && $isunknown(hrdata)) begin
            model.fail($sformatf("read data of 0x%03h is unknown", op_addr[data_index]));
          end
          completed(data_index);
          judge(data_index);
          transfers++;
          data_index = -1;
          error_cycles = 0;
        end else begin
          result_waits[data_index]++;
          if (hresp) begin
            error_cycles++;
            if (error_cycles > 1) begin
              model.fail("AHB ERROR first cycle repeated");
            end
          end else if (error_cycles != 0) begin
            model.fail("AHB ERROR response dropped hresp before hreadyout");
          end
          if (hrdata !== '0) begin
            model.fail($sformatf("hrdata 0x%08h in a wait state", hrdata));
          end
          if (wait_bound > 0 && result_waits[data_index] >= wait_bound) begin
            model.fail($sformatf("AHB slave hung: hreadyout low for %0d cycles at 0x%03h, at most %0d allowed",
                                 result_waits[data_index], op_addr[data_index], wait_bound - 1));
            aborted = 1'b1;
            hsel = 1'b0;
            htrans = IDLE;
            break;
          end
          if (result_waits[data_index] > TIMEOUT) begin
            model.fail($sformatf("AHB transfer at 0x%03h not finished after %0d cycles", op_addr[data_index],
                                 TIMEOUT));
            aborted = 1'b1;
            hsel = 1'b0;
            htrans = IDLE;
            break;
          end
          continue;
        end
      end else if (!hreadyout || hresp) begin
        model.fail("AHB slave not ready with no transfer in its data phase");
      end

      // address phase taken at the coming edge
      if (address_index < count) begin
        if (op_ready_low[address_index]) begin
          data_index = -1;
          result_error[address_index] = 1'b0;
        end else begin
          data_index = address_index;
        end
        address_index++;
      end
    end
    if (!aborted) begin
      @(negedge hclk);
      hsel = 1'b0;
      htrans = IDLE;
      hready_low = 1'b0;
    end
    busy = 1'b0;
  endtask

  task automatic access(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, output bit [31:0] rdata,
                        output bit error);
    clear();
    add(write, addr, wdata, size);
    run();
    rdata = result_data[0];
    error = result_error[0];
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] wdata, output bit error);
    bit [31:0] rdata;
    access(1'b1, addr, wdata, 3'b010, rdata, error);
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] rdata, output bit error);
    access(1'b0, addr, '0, 3'b010, rdata, error);
  endtask

  // hresetn low at the next edges, left low for the next run to release
  task automatic hold_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    repeat (cycles - 1) @(negedge hclk);
  endtask

  // hresetn low from the given edge after the next list's first address phase, released by the run after it
  task automatic cut(int edges, int cycles);
    @(address_out);
    repeat (edges) @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles - 1) @(negedge hclk);
  endtask

  // idle bus and reset outputs
  bit reset_sampled = 1'b0;
  bit busy_before = 1'b1;

  always @(negedge hclk) begin
    #0.01;
    if (monitor_on && !busy && !busy_before) begin
      if ($isunknown({hreadyout, hresp})) begin
        model.fail("hreadyout or hresp is unknown on an idle bus");
      end else if (!hreadyout || hresp) begin
        model.fail($sformatf("idle AHB bus shows hreadyout %0b hresp %0b%s", hreadyout, hresp,
                             reset_sampled ? " in fabric reset" : ""));
      end else if (hrdata !== '0) begin
        model.fail($sformatf("hrdata 0x%08h on an idle bus", hrdata));
      end
    end
    busy_before = busy;
    reset_sampled = !hresetn;
  end

endmodule
