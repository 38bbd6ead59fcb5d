// ===========================================================================
// mws_power_window.sv  activity dump of one power window
// ===========================================================================
`timescale 1ns/1ps

module mws_power_window;

  mws_tb bench ();

  real   start_ps;
  int    cycles;
  string file;
  int    errors;

  initial begin
    if (!$value$plusargs("window_start_ps=%f", start_ps))
      $fatal(1, "window_start_ps missing");
    if (!$value$plusargs("window_cycles=%d", cycles))
      $fatal(1, "window_cycles missing");
    if (!$value$plusargs("window_vcd=%s", file))
      $fatal(1, "window_vcd missing");

    // Window start
    #(start_ps * 1ps);
    if ($test$plusargs("window_after_irq")) begin
      @(posedge bench.irq);
      repeat (64) @(posedge bench.core_clk);
    end
    @(posedge bench.core_clk);
    #1ps;

    // Level 1 holds every net of the netlist. The insides of the cell
    // models are left out, because the layout has no names for them and
    // they make the dump six times larger.
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $display("POWER WINDOW START %0d", longint'($realtime / 1ps));

    // The run stops at the window end, because the rest of a band adds
    // nothing to the activity and takes most of the simulation time.
    repeat (cycles) @(posedge bench.core_clk);
    #1ps;
    $dumpflush;
    $display("POWER WINDOW END %0d", longint'($realtime / 1ps));

    // The testbench's own count, as it would close the run here
    errors = bench.errors + mws_sram_checker_pkg::errors;
    foreach (bench.checker_errors[i])
      errors += bench.checker_errors[i];
    $display("POWER WINDOW ROWS %0d", bench.rows_checked);
    $display("POWER WINDOW ERRORS %0d", errors);
    $finish;
  end

endmodule
