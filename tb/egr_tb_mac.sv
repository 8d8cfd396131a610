`timescale 1ns/1ps

module egr_tb_mac (
  input  logic cout_valid,
  input  logic [2:0] cout_port,
  input  logic cout_sop,
  input  logic cout_eop,
  input  logic [511:0] cout_data,
  output logic crd_valid,
  output logic [2:0] crd_port,
  output logic [3:0] crd_code,
  output logic [15:0] crd_arg
);

  import egr_ref_model_pkg::*;

  localparam int MODE_IMMEDIATE = 0;
  localparam int MODE_PACED = 1;
  localparam int MODE_HOLD = 2;
  localparam int MODE_RANDOM = 3;

  typedef struct {
    int port;
    int code;
    int arg;
  } credit_t;

  egr_ref_model model;

  int mode [8];
  int interval [8];
  int buffered [8];
  longint busy_until [8];
  int pending [8];
  int held [8];

  // credits the block may still hold, as far as the MAC has returned them
  int credit_view [8];
  int received [8];

  credit_t inject [$];
  int next_port = 0;
  bit enabled = 1'b1;
  longint last_credit = 0;

  // injected returns count as errors only where the block takes them
  bit count_injected = 1'b1;

  initial begin
    crd_valid = 1'b0;
    crd_port = '0;
    crd_code = '0;
    crd_arg = '0;
    for (int p = 0; p < 8; p++) begin
      mode[p] = MODE_IMMEDIATE;
      interval[p] = 12;
      received[p] = 0;
    end
    reset();
  end

  // the MAC side is reset with the slice
  function automatic void reset();
    for (int p = 0; p < 8; p++) begin
      buffered[p] = 0;
      busy_until[p] = 0;
      pending[p] = 0;
      held[p] = 0;
      credit_view[p] = CREDITS;
    end
    inject.delete();
  endfunction

  function automatic void set_mode(int port, int new_mode, int new_interval = 12);
    if (new_mode != MODE_HOLD && mode[port] == MODE_HOLD) begin
      pending[port] += held[port];
      held[port] = 0;
    end
    if (new_mode != MODE_PACED && mode[port] == MODE_PACED) begin
      pending[port] += buffered[port] + (busy_until[port] != 0);
      buffered[port] = 0;
      busy_until[port] = 0;
    end
    mode[port] = new_mode;
    interval[port] = new_interval;
  endfunction

  function automatic void set_all(int new_mode, int new_interval = 12);
    for (int p = 0; p < 8; p++) begin
      set_mode(p, new_mode, new_interval);
    end
  endfunction

  // return some held credits of a port
  function automatic void return_held(int port, int count);
    if (count > held[port]) begin
      count = held[port];
    end
    held[port] -= count;
    pending[port] += count;
  endfunction

  function automatic void inject_credit(int port, int code, int arg);
    credit_t item;
    item.port = port;
    item.code = code;
    item.arg = arg;
    inject.push_back(item);
  endfunction

  function automatic void drive_credit(int port, int code, int arg, longint now);
    last_credit = now;
    crd_valid = 1'b1;
    crd_port = port[2:0];
    crd_code = code[3:0];
    crd_arg = arg[15:0];
    if (code == 0 && arg >= 1 && arg <= 32) begin
      credit_view[port] = credit_view[port] + arg > CREDITS ? CREDITS : credit_view[port] + arg;
    end
  endfunction

  function automatic void drive(longint now);
    crd_valid = 1'b0;

    // a paced port sends one cell per interval and then frees its credit
    for (int p = 0; p < 8; p++) begin
      if (mode[p] == MODE_PACED) begin
        if (busy_until[p] != 0 && now >= busy_until[p]) begin
          pending[p]++;
          busy_until[p] = 0;
        end
        if (busy_until[p] == 0 && buffered[p] > 0) begin
          buffered[p]--;
          busy_until[p] = now + interval[p];
        end
      end
    end

    if (inject.size() > 0) begin
      credit_t item;
      item = inject.pop_front();
      drive_credit(item.port, item.code, item.arg, now);
      if (!count_injected) begin
      end else if (item.code != 0) begin
        model.count_crd_rsvd();
      end else if (item.arg < 1 || item.arg > 32) begin
        model.count_crd_bad();
      end
      return;
    end

    if (!enabled) begin
      return;
    end

    for (int i = 0; i < 8; i++) begin
      int p;
      p = (next_port + i) % 8;
      if (pending[p] > 0) begin
        int count;
        count = pending[p];
        if (mode[p] == MODE_RANDOM) begin
          if ($urandom_range(3, 0) != 0) begin
            continue;
          end
          count = $urandom_range(pending[p], 1);
        end
        if (count > 32) begin
          count = 32;
        end
        pending[p] -= count;
        drive_credit(p, 0, count, now);
        next_port = (p + 1) % 8;
        return;
      end
    end
  endfunction

  function automatic void sample(longint now);
    int p;
    if ($isunknown(cout_valid)) begin
      model.fail("cout_valid is unknown");
      return;
    end
    if (!cout_valid) begin
      return;
    end
    if ($isunknown({cout_port, cout_sop, cout_eop})) begin
      model.fail("cout control fields are unknown");
      return;
    end
    if ($isunknown(cout_data)) begin
      model.fail($sformatf("cout_data on port %0d is unknown", cout_port));
    end
    p = cout_port;
    received[p]++;
    credit_view[p]--;
    if (credit_view[p] < 0) begin
      model.fail($sformatf("port %0d sent a cell with no credit left", p));
      credit_view[p] = 0;
    end
    model.cell_out(p, cout_sop, cout_eop, cout_data);
    case (mode[p])
      MODE_PACED: buffered[p]++;
      MODE_HOLD: held[p]++;
      default: pending[p]++;
    endcase
  endfunction

  function automatic bit settled();
    for (int p = 0; p < 8; p++) begin
      if (pending[p] != 0 || buffered[p] != 0 || busy_until[p] != 0) begin
        return 1'b0;
      end
    end
    return inject.size() == 0;
  endfunction

endmodule
