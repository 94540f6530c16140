// Four-state netlist run from an all-unknown start: both resets are asserted with the clocks
// running, then released. The control outputs must be 0 or 1 from the first edge after assertion
// to the end, and every clock gate enable from the release to the end. +no_reset leaves the resets
// high, which must fail.
`timescale 1ns/1ps
module fourstate_tb;

  localparam real CLK_HALF = 4.1665;
  localparam real PCLK_HALF = 12.5;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RUN_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [15:0] coef_data = '0;
  logic [4:0]  coef_block = '0;
  logic        coef_last = 1'b0;
  logic        coef_valid = 1'b0;
  wire         coef_ready;
  logic [7:0]  mask_data = '0;
  logic        mask_last = 1'b0;
  logic        mask_valid = 1'b0;
  wire         mask_ready;
  wire  [31:0] cs_data;
  wire  [1:0]  cs_kind;
  wire  [5:0]  cs_block;
  wire         cs_last;
  wire         cs_valid;
  logic        cs_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  mortirolo_bpc dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  bit checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10) $display("FOURSTATE %0t: %s is %b", $time, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk) if (checking) begin
    core_samples++;
    note_unknown("coef_ready", coef_ready);
    note_unknown("mask_ready", mask_ready);
    note_unknown("cs_valid", cs_valid);
  end

  always @(negedge pclk) if (checking) begin
    apb_samples++;
    note_unknown("apb_pready", apb_pready);
    note_unknown("apb_pslverr", apb_pslverr);
  end

  // clock gate enables
  // The list of gates is written from the netlist into the build, because the instances follow
  // the RTL. An enable is sampled on the falling clock edge, while the gate's latch is open.
  bit gate_checking = 1'b0;
  int gate_sweeps = 0;
  int gate_samples = 0;
  int gate_unknown = 0;

  task automatic note_gate(string name, logic enable);
    gate_samples++;
    if ($isunknown(enable)) begin
      if (gate_unknown < 10) $display("FOURSTATE %0t: %s/GATE is %b", $time, name, enable);
      gate_unknown++;
    end
  endtask

  `include "fourstate_gates.svh"

  always @(negedge clk) if (gate_checking) begin
    gate_sweeps++;
    sample_gate_enables();
  end

  // flops of a respin change, with each reset alone after both
  // With WATCH_FLOPS, the run goes on with rst_n alone and then presetn alone, and the listed
  // flops must be known from WATCH_SETTLE core cycles after each release to the end of its
  // window. A flop without reset is loaded a few cycles after its domain's release.
  localparam int WATCH_SETTLE = 100;
  bit watch_checking = 1'b0;
  int watch_samples = 0;
  int watch_unknown = 0;

  task automatic note_flop(string name, logic value);
    watch_samples++;
    if ($isunknown(value)) begin
      if (watch_unknown < 10) $display("FOURSTATE %0t: %s is %b", $time, name, value);
      watch_unknown++;
    end
  endtask

`ifdef WATCH_FLOPS
  `include "fourstate_flops.svh"

  always @(negedge clk) if (watch_checking) sample_watched_flops();

  task automatic watch_window();
    repeat (WATCH_SETTLE) @(posedge clk);
    watch_checking = 1'b1;
    repeat (RUN_CLK_CYCLES - WATCH_SETTLE) @(posedge clk);
    watch_checking = 1'b0;
  endtask

  task automatic each_reset_alone();
    rst_n = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    rst_n = 1'b1;
    watch_window();
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    presetn = 1'b1;
    watch_window();
  endtask
`else
  task automatic watch_window();
    repeat (RUN_CLK_CYCLES) @(posedge clk);
  endtask

  task automatic each_reset_alone();
  endtask
`endif

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("no_reset");
    repeat (2) @(posedge pclk);
    if (!skip_reset) begin
      rst_n = 1'b0;
      presetn = 1'b0;
    end
    @(posedge clk);
    @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    gate_checking = 1'b1;
    watch_window();
    each_reset_alone();
    checking = 1'b0;
    gate_checking = 1'b0;
    $display("FOURSTATE %0d core and %0d APB samples, %0d unknown", core_samples, apb_samples, unknown);
    $display("FOURSTATE %0d clock gate enables, %0d samples, %0d unknown",
             gate_sweeps ? gate_samples / gate_sweeps : 0, gate_samples, gate_unknown);
`ifdef WATCH_FLOPS
    $display("FOURSTATE %0d samples of the change's flops, %0d unknown", watch_samples, watch_unknown);
    if (watch_samples == 0)
      watch_unknown++;
`endif
    if (core_samples < RUN_CLK_CYCLES || apb_samples < RUN_CLK_CYCLES / 4 || unknown != 0 ||
        gate_samples == 0 || gate_unknown != 0 || watch_unknown != 0)
      $error("FOURSTATE FAIL");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "FOURSTATE watchdog");
  end

endmodule
