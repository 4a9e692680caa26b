// Spectra buffer unit testbench
`timescale 1ns/1ps

module ddm_spectra_buffer_tb;

  localparam int OpsCapacity = 65536;
  localparam int ResetCycles = 4;
  localparam int LeadCycles = 2;
  localparam int WatchdogMargin = 256;
  localparam int ProgressInterval = 1000;

  logic         clk;
  logic         rst_n;
  logic         wr_valid;
  logic [3:0]   wr_index;
  logic [6:0]   wr_bin;
  logic [127:0] wr_data;
  logic         rd_valid;
  logic [3:0]   rd_index;
  logic [6:0]   rd_bin;
  logic         rd_grant;
  logic         rd_data_valid;
  logic [127:0] rd_data;

  ddm_spectra_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_index      (wr_index),
    .wr_bin        (wr_bin),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_index      (rd_index),
    .rd_bin        (rd_bin),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  logic [31:0]  meta [0:3];
  logic [151:0] operations [0:OpsCapacity-1];
  logic [131:0] expected [0:OpsCapacity-1];

  string case_dir;
  real   period_ns;
  real   drive_delay;
  int    lines;
  bit    failed;
  int    grants;
  int    conflicts;
  int    reads;
  int    clk_edges;

  // Filler state for inputs that the design must ignore
  logic [63:0] filler;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endfunction

  function automatic logic [31:0] next_filler();
    filler ^= filler << 13;
    filler ^= filler >> 7;
    filler ^= filler << 17;
    return filler[63:32];
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Count the data lines of a hex file and reject any line that $readmemh would misread
  function automatic int count_lines(string path, int min_digits, int max_digits);
    int    handle;
    int    count;
    int    number;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    count = 0;
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r" ||
                                line[line.len()-1] == " " || line[line.len()-1] == "\t"))
        line = line.substr(0, line.len() - 2);
      while (line.len() > 0 && (line[0] == " " || line[0] == "\t"))
        line = line.substr(1, line.len() - 1);
      if (line.len() == 0)
        continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if (line.len() < min_digits || line.len() > max_digits) begin
        fail($sformatf("%s line %0d has %0d digits, expected %0d to %0d", path, number, line.len(),
                       min_digits, max_digits));
        return -1;
      end
      for (int position = 0; position < line.len(); position++) begin
        if (!is_hex_digit(line[position])) begin
          fail($sformatf("%s line %0d is not a hex value: %s", path, number, line));
          return -1;
        end
      end
      count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_case();
    string path;
    int    found;

    path = {case_dir, "/meta.hex"};
    found = count_lines(path, 1, 8);
    if (found < 1 || found > 4)
      fail($sformatf("%s has %0d lines, expected 1 to 4", path, found));
    $readmemh(path, meta, 0, found - 1);
    lines = meta[0];
    if (lines < 1 || lines > OpsCapacity)
      fail($sformatf("%s states %0d lines, the bench takes 1 to %0d", path, lines, OpsCapacity));

    path = {case_dir, "/ops.hex"};
    found = count_lines(path, 38, 38);
    if (found != lines)
      fail($sformatf("%s has %0d lines, meta.hex states %0d", path, found, lines));
    $readmemh(path, operations, 0, lines - 1);

    path = {case_dir, "/expect.hex"};
    found = count_lines(path, 33, 33);
    if (found != lines)
      fail($sformatf("%s has %0d lines, meta.hex states %0d", path, found, lines));
    $readmemh(path, expected, 0, lines - 1);
    for (int index = 0; index < lines; index++) begin
      if (expected[index][131:130] != 0)
        fail($sformatf("%s line %0d is wider than 130 bits", path, index + 1));
    end
  endtask

  task automatic apply_line(logic [151:0] line);
    logic [31:0] value;
    wr_valid = line[151];
    wr_index = line[150:147];
    wr_bin = line[146:140];
    wr_data = line[139:12];
    rd_valid = line[11];
    rd_index = line[10:7];
    rd_bin = line[6:0];

    // Fill the fields of an idle port
    if (!wr_valid) begin
      value = next_filler();
      {wr_index, wr_bin} = value[10:0];
      wr_data = {next_filler(), next_filler(), next_filler(), next_filler()};
    end
    if (!rd_valid) begin
      value = next_filler();
      {rd_index, rd_bin} = value[10:0];
    end
  endtask

  task automatic check_line(int index);
    logic [131:0] line;
    line = expected[index];
    if ($isunknown({rd_grant, rd_data_valid}))
      fail($sformatf("cycle %0d: rd_grant %b rd_data_valid %b unknown", index, rd_grant, rd_data_valid));
    if (rd_grant !== line[129])
      fail($sformatf("cycle %0d: rd_grant expected %b seen %b (rd %0d/%0d, wr_valid %b wr %0d/%0d)", index,
                     line[129], rd_grant, rd_index, rd_bin, wr_valid, wr_index, wr_bin));
    if (rd_data_valid !== line[128])
      fail($sformatf("cycle %0d: rd_data_valid expected %b seen %b", index, line[128], rd_data_valid));
    if (line[128] && rd_data !== line[127:0])
      fail($sformatf("cycle %0d: rd_data expected %h seen %h", index, line[127:0], rd_data));
    if (rd_valid) begin
      reads++;
      if (rd_grant)
        grants++;
      else
        conflicts++;
    end
  endtask

  task automatic watchdog();
    #((ResetCycles + LeadCycles + lines + WatchdogMargin) * period_ns);
    fail($sformatf("watchdog: the run passed %0d cycles", clk_edges));
  endtask

  initial begin
    failed = 1'b0;
    filler = 64'h9e37_79b9_7f4a_7c15;
    clk = 1'b0;
    rst_n = 1'b0;
    apply_line('0);
    grants = 0;
    conflicts = 0;
    reads = 0;
    clk_edges = 0;

    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/spectra_buffer";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");
    drive_delay = period_ns / 8.0;

    load_case();
    $display("spectra buffer: %s, %0d cycles, clk %0.3f ns", case_dir, lines, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      watchdog();
    join_none

    // Reset, then idle lead-in
    repeat (ResetCycles) @(posedge clk);
    #(drive_delay) rst_n = 1'b1;
    repeat (LeadCycles) @(posedge clk);

    // One operation per cycle, checked mid-cycle
    for (int index = 0; index < lines; index++) begin
      if (index > 0)
        @(posedge clk);
      clk_edges = index + 1;
      #(drive_delay);
      apply_line(operations[index]);
      @(negedge clk);
      check_line(index);
      if ((index + 1) % ProgressInterval == 0)
        $display("cycle %0d: %0d reads, %0d granted, %0d refused", index + 1, reads, grants, conflicts);
    end

    $display("spectra buffer: %0d cycles, %0d reads, %0d granted, %0d refused for a write to the same bank",
             lines, reads, grants, conflicts);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
