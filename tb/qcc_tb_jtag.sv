// IEEE 1149.1 driver of the qcc testbench; every task starts and ends in Run-Test/Idle

module qcc_tb_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);
  import qcc_model_pkg::*;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // TMS and TDI change on the falling edge; TDO is taken on the rising edge
  // and must be 0 unless the TAP is in a shift state
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value, input bit shifting = 0);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!shifting && tdo !== 1'b0)
      fail("tdo is not 0 outside Shift-DR and Shift-IR");
  endtask

  task automatic go_idle();
    bit ignored;
    repeat (5)
      step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic idle(input int cycles);
    bit ignored;
    repeat (cycles)
      step(0, 0, ignored);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < 4; i++)
      step(i == 3, code[i], captured[i], 1);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  // core cycle of the last Capture-DR
  longint captured_at = 0;

  // from Run-Test/Idle through Capture-DR and Shift-DR into Update-DR
  task automatic scan_dr(input bit [63:0] data, input int length, output bit [63:0] captured);
    bit ignored;
    captured = '0;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    captured_at = core_cycle;
    for (int i = 0; i < length; i++)
      step(i == length - 1, data[i], captured[i], 1);
    step(1, 0, ignored);
  endtask

  // updated is the core cycle at which Update-DR was entered
  task automatic shift_dr(input bit [63:0] data, input int length, output bit [63:0] captured, output longint updated);
    bit ignored;
    scan_dr(data, length, captured);
    updated = core_cycle;
    step(0, 0, ignored);
  endtask

  // TCK stays low while this is set
  bit tck_stopped = 0;

  // A DR scan that stops TCK low after its falling edge in Update-DR, with
  // TMS already 0 for the step to Run-Test/Idle. stopped is the core cycle
  // of that falling edge. Call restart_tck to go on.
  task automatic shift_dr_stop(input bit [63:0] data, input int length, output bit [63:0] captured, output longint stopped);
    scan_dr(data, length, captured);
    @(negedge tck);
    tms <= 0;
    tdi <= 0;
    tck_stopped = 1;
    stopped = core_cycle;
  endtask

  task automatic restart_tck();
    tck_stopped = 0;
    @(posedge tck);
    if (tdo !== 1'b0)
      fail("tdo is not 0 outside Shift-DR and Shift-IR");
  endtask

  // through Exit1, Pause and Exit2 after bit pause_at, then on to the end
  task automatic shift_paused(input bit instruction, input bit [63:0] data, input int length, input int pause_at,
                              output bit [63:0] captured);
    bit ignored;
    captured = '0;
    step(1, 0, ignored);
    if (instruction)
      step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at, data[i], captured[i], 1);
      if (i == pause_at && i < length - 1) begin
        step(0, 0, ignored);
        step(0, 0, ignored);
        step(1, 0, ignored);
        step(0, 0, ignored);
      end
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  // Capture straight to Exit1 and Update, with nothing shifted
  task automatic skip_shift(input bit instruction);
    bit ignored;
    step(1, 0, ignored);
    if (instruction)
      step(1, 0, ignored);
    step(0, 0, ignored);
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

endmodule
