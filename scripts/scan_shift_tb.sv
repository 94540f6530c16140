// Shifts a pseudo-random stream through every scan chain of the netlist and checks that each bit
// leaves its chain exactly as many shift clocks later as the chain has flops.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_SHIFTS = 64;
  localparam real HALF_PERIOD = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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
  logic        cs_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  mortirolo_bpc dut (.*);

  int length [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int errors [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    string lengths_file;
    int file;
    int longest;
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "SCAN no +lengths=FILE");
    file = $fopen(lengths_file, "r");
    if (file == 0) $fatal(1, "SCAN cannot open %s", lengths_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) $fatal(1, "SCAN %s has no length for chain %0d", lengths_file, chain);
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;

    // Both clocks pulse together. The chains never cross domains, so no chain sees the other clock.
    for (int shift = 1; shift <= longest + EXTRA_SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][shift - length[chain]]) begin
            if (errors[chain] < 5)
              $display("SCAN chain %0d shift %0d: out %b, expected %b", chain, shift, scan_out[chain], sent[chain][shift - length[chain]]);
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d compared %0d errors %0d", chain, length[chain], compared[chain], errors[chain]);
    foreach (errors[chain]) if (errors[chain] != 0) $error("SCAN chain %0d failed", chain);
    $finish;
  end

endmodule
