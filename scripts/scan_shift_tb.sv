// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [127:0] out_data;
  wire  [31:0] prdata;
  wire         out_valid;
  wire         out_last;
  wire         pready;
  wire         pslverr;
  wire         irq;

  ddm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_data   (128'b0),
    .out_ready (1'b0),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'b0),
    .pwdata    (32'b0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run both clocks in phase at the 40 ns shift period
  always #20 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  logic [7:0] pattern [0:65535];
  int cycles;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > 65536) begin
      $display("scan_shift: FAIL bad +cycles");
      $finish;
    end
    $readmemh("pattern.hex", pattern);
    trace = $fopen("trace.txt", "w");

    // hold both resets in shift mode
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(negedge clk);

    // apply one bit per chain on each falling edge and log what the chains return
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      $fwrite(trace, "%02x %02x\n", scan_in, scan_out);
      @(negedge clk);
    end
    $fclose(trace);
    $display("scan_shift: %0d shift cycles simulated", cycles);
    $finish;
  end

endmodule
