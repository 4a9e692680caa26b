// Spectra buffer

module ddm_spectra_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [3:0]   wr_index,
  input  logic [6:0]   wr_bin,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic [3:0]   rd_index,
  input  logic [6:0]   rd_bin,
  output logic         rd_grant,
  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  localparam int Banks = 4;

  // Map gate slot and bin to bank and address
  logic [1:0] wr_bank;
  logic [1:0] rd_bank;
  logic [8:0] wr_address;
  logic [8:0] rd_address;

  assign wr_bank = {wr_index[0], wr_index[1] ^ wr_bin[0]};
  assign rd_bank = {rd_index[0], rd_index[1] ^ rd_bin[0]};
  assign wr_address = {wr_index[3:2], wr_bin};
  assign rd_address = {rd_index[3:2], rd_bin};

  // Give the write priority on its bank
  logic [Banks-1:0] bank_write;
  logic [Banks-1:0] bank_read;
  logic [Banks-1:0] bank_select;
  logic [8:0]       bank_address [Banks];

  assign rd_grant = rd_valid & ~(wr_valid & (wr_bank == rd_bank));

  always_comb begin
    for (int b = 0; b < Banks; b++) begin
      bank_write[b] = wr_valid & (wr_bank == 2'(b));
      bank_read[b] = rd_grant & (rd_bank == 2'(b));
      bank_select[b] = bank_write[b] | bank_read[b];
      bank_address[b] = bank_write[b] ? wr_address : rd_address;
    end
  end

  // Macros, bank b is u_bank<b>_low for bits 63:0 and u_bank<b>_high for bits 127:64
  logic [63:0] low_data [Banks];
  logic [63:0] high_data [Banks];

  ddm_sram_512x64 u_bank0_low (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (wr_data[63:0]),
    .read_data  (low_data[0])
  );

  ddm_sram_512x64 u_bank0_high (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (wr_data[127:64]),
    .read_data  (high_data[0])
  );

  ddm_sram_512x64 u_bank1_low (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (wr_data[63:0]),
    .read_data  (low_data[1])
  );

  ddm_sram_512x64 u_bank1_high (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (wr_data[127:64]),
    .read_data  (high_data[1])
  );

  ddm_sram_512x64 u_bank2_low (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write[2]),
    .read       (bank_read[2]),
    .address    (bank_address[2]),
    .write_data (wr_data[63:0]),
    .read_data  (low_data[2])
  );

  ddm_sram_512x64 u_bank2_high (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write[2]),
    .read       (bank_read[2]),
    .address    (bank_address[2]),
    .write_data (wr_data[127:64]),
    .read_data  (high_data[2])
  );

  ddm_sram_512x64 u_bank3_low (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write[3]),
    .read       (bank_read[3]),
    .address    (bank_address[3]),
    .write_data (wr_data[63:0]),
    .read_data  (low_data[3])
  );

  ddm_sram_512x64 u_bank3_high (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write[3]),
    .read       (bank_read[3]),
    .address    (bank_address[3]),
    .write_data (wr_data[127:64]),
    .read_data  (high_data[3])
  );

  // Register the bank of the granted read as a one-hot select
  logic [Banks-1:0] capture_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bank <= '0;
      rd_data_valid <= 1'b0;
    end else begin
      capture_bank <= bank_read;
      rd_data_valid <= |capture_bank;
    end
  end

  // Capture through the four-way select only
  // The capture register loads every cycle without an enable, because the macro output path leaves about 0.4 ns and an enable mux would take it. rd_data_valid qualifies the word.
  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < Banks; b++) begin
      selected = selected | ({high_data[b], low_data[b]} & {128{capture_bank[b]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= selected;
  end

endmodule
