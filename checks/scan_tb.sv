// ============================================================================
// scan_tb.sv : shift test of every scan chain of one level
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam int EXTRA  = 64;
  localparam int LONGEST = 4096;

  logic              core_clk;
  logic              apb_pclk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int   chain_length [CHAINS];
  bit   chain_invert [CHAINS];
  bit   pattern      [CHAINS][LONGEST + EXTRA];
  logic observed     [CHAINS][LONGEST + EXTRA];
  int   cycles;
  int   errors;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Functional inputs are held at 0. Shift never reads them, and a known
  // value keeps unknowns out of the clock gates' enables.
`ifdef SCAN_TOP
  cfe_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .client_data   ('0),
    .client_valid  ('0),
    .map_req_valid ('0),
    .map_req_port  ('0),
    .map_blk_data  (),
    .map_blk_valid (),
    .map_blk_port  (),
    .map_fill      (),
    .map_proto     (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cfe_part dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b0),
    .client_data     ('0),
    .client_valid    ('0),
    .rd_req_valid    (1'b0),
    .rd_req_port     (1'b0),
    .rd_blk_data     (),
    .rd_blk_valid    (),
    .rd_blk_port     (),
    .fill            (),
    .proto           (),
    .cfg_enable      ('0),
    .cfg_adapt       ('0),
    .cfg_low         ('0),
    .cfg_high        ('0),
    .cfg_hysteresis  ('0),
    .cfg_force       ('0),
    .cfg_force_proto ('0),
    .sts_lock        (),
    .sts_lock_loss   (),
    .sts_delete      (),
    .sts_insert      (),
    .sts_overflow    (),
    .sts_underflow   (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  // Both clocks shift at 100 MHz. They share one waveform here, which shift
  // mode allows because no chain crosses between them.
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  always @(core_clk) apb_pclk = core_clk;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  initial begin
    errors = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "no +chain_length%0d", chain);
      if (!$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert))
        $fatal(1, "no +chain_invert%0d", chain);
      if (chain_length[chain] < 1 || chain_length[chain] > LONGEST)
        $fatal(1, "chain %0d: length %0d out of range", chain, chain_length[chain]);
      chain_invert[chain] = invert[0];
      if (chain_length[chain] > cycles) cycles = chain_length[chain];
    end
    cycles += EXTRA;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // A bit applied at falling edge n is on scan_out at falling edge
  // n + length. The chains start unknown and scan_in is unknown before the
  // pattern, so the first known bit also shows the length.
  initial begin
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = 'x;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int first_known;
      length = chain_length[chain];
      wrong = 0;
      first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++)
        if (first_known < 0 && !$isunknown(observed[chain][cycle])) first_known = cycle;
      for (int cycle = length; cycle < cycles; cycle++)
        if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ chain_invert[chain]))
          wrong++;
      $display("chain %2d  length %5d  inverted %0d  first known %5d  wrong bits %0d of %0d",
               chain, length, chain_invert[chain], first_known, wrong, cycles - length);
      if (wrong != 0) begin
        $error("chain %0d: %0d bits did not arrive after %0d flops", chain, wrong, length);
        errors++;
      end
      if (first_known != length) begin
        $error("chain %0d: first known bit after %0d shifts, expected %0d", chain, first_known, length);
        errors++;
      end
    end

    // Functional use holds every scan output at 0
    scan_mode = 1'b0;
    #1;
    if (scan_out !== '0) begin
      $error("scan_out is %b with scan_mode at 0", scan_out);
      errors++;
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
