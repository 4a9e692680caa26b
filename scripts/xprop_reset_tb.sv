// Reset X-propagation testbench

`timescale 1ns/1ps

module xprop_reset_tb;

  localparam int ResetCycles = 12;
  localparam int IdleCycles = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         in_valid;
  logic         in_sof;
  logic [127:0] in_data;
  logic         out_ready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire          out_valid;
  wire          out_last;
  wire  [127:0] out_data;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;
  wire  [7:0]   scan_out;

  ddm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_data   (in_data),
    .out_ready (out_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_data  (out_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the core clock at 8.68 ns and the APB clock at 20 ns, offset from each other
  always #4.34 clk = ~clk;
  initial begin
    #3;
    forever #10 pclk = ~pclk;
  end

  // Count unknown cycles per output
  localparam int Checks = 8;
  string names [Checks] = '{"out_valid", "out_last", "scan_out", "out_data while out_valid",
                            "pready", "pslverr", "irq", "prdata while pready"};
  int unknown [Checks];
  realtime first [Checks];
  int clk_cycles = 0;
  int pclk_cycles = 0;
  int data_checks = 0;
  int read_checks = 0;
  int failed;
  bit core_live = 1'b0;
  bit apb_live = 1'b0;

  task automatic sample(int check, bit bad);
    if (bad) begin
      if (unknown[check] == 0) first[check] = $realtime;
      unknown[check]++;
    end
  endtask

  always @(negedge clk) if (core_live) begin
    clk_cycles++;
    sample(0, $isunknown(out_valid));
    sample(1, $isunknown(out_last));
    sample(2, $isunknown(scan_out));
    if (out_valid === 1'b1) begin
      data_checks++;
      sample(3, $isunknown(out_data));
    end
  end

  always @(negedge pclk) if (apb_live) begin
    pclk_cycles++;
    sample(4, $isunknown(pready));
    sample(5, $isunknown(pslverr));
    sample(6, $isunknown(irq));
    if (pready === 1'b1) begin
      read_checks++;
      sample(7, $isunknown(prdata));
    end
  end

  initial begin
    // drive every input and hold both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("xprop_reset: resets held for %0d cycles of each clock", ResetCycles);
    fork
      begin
        repeat (ResetCycles) @(negedge clk);
        rst_n = 1'b1;
        core_live = 1'b1;
        $display("xprop_reset: rst_n released at %0.2f ns", $realtime);
      end
      begin
        repeat (ResetCycles) @(negedge pclk);
        presetn = 1'b1;
        apb_live = 1'b1;
        $display("xprop_reset: presetn released at %0.2f ns", $realtime);
      end
    join
    $display("xprop_reset: running %0d idle clk cycles", IdleCycles);

    repeat (IdleCycles) @(negedge clk);
    #1;
    failed = 0;
    for (int check = 0; check < Checks; check++) begin
      if (unknown[check] != 0) begin
        failed++;
        $display("xprop_reset: unknown %0s in %0d cycles after reset, first at %0.2f ns",
                 names[check], unknown[check], first[check]);
      end
    end
    $display("xprop_reset: checked %0d clk cycles, %0d pclk cycles, %0d with out_valid, %0d with pready",
             clk_cycles, pclk_cycles, data_checks, read_checks);
    $display("xprop_reset: outputs unknown after reset: %0d", failed);
    $finish;
  end

endmodule
