// ============================================================================
// xprop_tb.sv : control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int  PORTS          = 16;
  localparam int  CHANNELS       = 8;
  localparam real CORE_PERIOD    = 0.7407;
  localparam real APB_PERIOD     = 10.0;
  localparam int  RESET_SETTLE   = 8;
  localparam int  TRAFFIC_CYCLES = 3000;

  logic         core_clk;
  logic         core_rst_n;
  logic [511:0] client_data;
  logic [15:0]  client_valid;
  logic [7:0]   map_req_valid;
  logic [7:0]   map_req_port;
  logic [527:0] map_blk_data;
  logic [7:0]   map_blk_valid;
  logic [7:0]   map_blk_port;
  logic [127:0] map_fill;
  logic [31:0]  map_proto;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  bit     core_checking;
  bit     apb_checking;
  bit     traffic;
  int     errors;
  longint core_samples;
  longint apb_samples;
  longint blocks_seen;

  cfe_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic report(input string what);
    errors++;
    if (errors <= 20) $error("%t: %s", $time, what);
  endtask

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(map_blk_valid)) report($sformatf("map_blk_valid = %b", map_blk_valid));
      if ($isunknown(map_proto))     report($sformatf("map_proto = %h", map_proto));
      if ($isunknown(map_fill))      report($sformatf("map_fill = %h", map_fill));
      if ($isunknown(scan_out))      report($sformatf("scan_out = %b", scan_out));
      blocks_seen += $countones(map_blk_valid);
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_checking) begin
      apb_samples++;
      if ($isunknown(apb_pready))  report($sformatf("apb_pready = %b", apb_pready));
      if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr = %b", apb_pslverr));
    end
  end

  // ==========================================================================
  // Client and mapper traffic
  // ==========================================================================
  // Data is unknown whenever its valid is 0, and the request port whenever
  // its request is 0. Odd ports send nothing at all.
  always @(negedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (traffic && port % 2 == 0 && $urandom_range(1)) begin
        client_valid[port] = 1'b1;
        client_data[32 * port +: 32] = $urandom;
      end else begin
        client_valid[port] = 1'b0;
        client_data[32 * port +: 32] = 'x;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (traffic && $urandom_range(3) == 0) begin
        map_req_valid[channel] = 1'b1;
        map_req_port[channel]  = $urandom_range(1);
      end else begin
        map_req_valid[channel] = 1'b0;
        map_req_port[channel]  = 1'bx;
      end
    end
  end

  // ==========================================================================
  // APB transfers
  // ==========================================================================
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    apb_pstrb   = 'x;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 'x;
    apb_pstrb   <= write ? 4'hF : 4'hx;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
      if (wait_cycles > 100) begin
        report($sformatf("APB transfer to %h never ended", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
    apb_pstrb   <= 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, address, 'x, data, error);
    if (error !== 1'b0 || data !== value)
      report($sformatf("read %h gave %h (error %b), expected %h", address, data, error, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_transfer(write, address, 32'h1234_5678, data, error);
    if (error !== 1'b1) report($sformatf("transfer to %h ended without error", address));
  endtask

  task automatic register_traffic();
    logic [31:0] data;
    logic        error;
    expect_read(12'h400, 32'hCFE0_0016);
    apb_transfer(1'b1, 12'h404, 32'hA5C3_0F96, data, error);
    expect_read(12'h404, 32'hA5C3_0F96);
    apb_transfer(1'b1, 12'h084, 32'h0000_C040, data, error);
    expect_read(12'h084, 32'h0000_C040);
    apb_transfer(1'b0, 12'h010, 'x, data, error);
    expect_error(1'b0, 12'h0FC);
    expect_error(1'b0, 12'h402);
    expect_error(1'b1, 12'h410);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets are low from time 0, so the outputs must be known from
  // RESET_SETTLE cycles of each clock on, through traffic and a second core
  // reset in the middle of it.
  initial begin
    errors        = 0;
    core_samples  = 0;
    apb_samples   = 0;
    blocks_seen   = 0;
    core_checking = 1'b0;
    apb_checking  = 1'b0;
    traffic       = 1'b0;
    core_rst_n    = 1'b0;
    apb_presetn   = 1'b0;
    apb_pprot     = 'x;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 'x;
    apb_idle();

    fork
      begin
        repeat (RESET_SETTLE) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_SETTLE) @(posedge apb_pclk);
        apb_checking = 1'b1;
      end
    join

    repeat (2) @(negedge apb_pclk);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;

    // The APB side leaves reset three cycles after the pin, behind its
    // synchronizer and two stages, so the first transfer waits longer.
    repeat (RESET_SETTLE) @(negedge apb_pclk);
    traffic = 1'b1;

    fork
      repeat (TRAFFIC_CYCLES) @(negedge core_clk);
      register_traffic();
    join

    // Core reset in the middle of traffic, with a transfer inside it
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      repeat (300) @(negedge core_clk);
      expect_error(1'b0, 12'h400);
    join
    core_rst_n = 1'b1;
    repeat (1000) @(negedge core_clk);
    expect_read(12'h400, 32'hCFE0_0016);
    traffic = 1'b0;
    repeat (50) @(negedge core_clk);

    if (blocks_seen == 0) report("no block was read");
    $display("core samples %0d, APB samples %0d, blocks read %0d", core_samples, apb_samples, blocks_seen);
    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d unknown or wrong outputs", errors);
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog expired");
    $finish;
  end

endmodule
