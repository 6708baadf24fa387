// Shift-mode flush of every scan chain of the pennon_hdr netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_dut.svh"

  localparam int MaxCycles = 1 << 16;

  logic [$bits(scan_in) - 1:0] stimulus [MaxCycles];
  int cycles;
  int half_period_ps;
  int response_file;
  string stimulus_path;
  string response_path;

  // shift mode
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_in = '0;
  end

  // Both clocks toggle in one process, so their rising edges fall in the same time step.
  initial begin
    pix_clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("half_period_ps=%d", half_period_ps)) half_period_ps = 20000;
    forever begin
      #(half_period_ps * 1ps);
      pix_clk = ~pix_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // Inputs change and outputs are sampled in the middle of the low phase.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) begin
      $display("SCAN BENCH ERROR: needs +stimulus, +response and +cycles up to %0d", MaxCycles);
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    response_file = $fopen(response_path, "w");
    #(half_period_ps * 1ps / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response_file, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(half_period_ps * 2ps);
    end
    $fclose(response_file);
    $display("SCAN BENCH DONE after %0d cycles", cycles);
    $finish;
  end

endmodule
