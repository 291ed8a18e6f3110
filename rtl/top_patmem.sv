// Pattern memory: two banks of four macros, the capture registers, the bank mux and the bus launch
//
// Bank b holds lines 512b to 512b+511, and column c holds vector c of each line. The macros sample the arbiter's
// choice at E2, their read data is captured beside them at E3, and the bank mux feeds the bus launch register at
// E4. Each loader write sends an invalidate down a pipeline of the same depth from its write edge, so it reaches
// the sites in order with the reads around it.
module top_patmem (
  input  logic            clk,
  input  logic            rst_n,

  // arbiter
  input  logic [1:0]      bank_enable,
  input  logic [1:0]      bank_write,
  input  logic [1:0][8:0] bank_address,
  input  logic            read_valid,
  input  logic [9:0]      read_line,
  input  logic            write_go,
  input  logic [9:0]      write_line,
  input  logic [255:0]    write_data,

  // BIST
  input  logic            bist_active,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [8:0]      bist_address,
  input  logic            bist_data,
  output logic [511:0]    bist_read_data,

  // reads between E2 and E4
  output logic            stage2_valid,
  output logic [9:0]      stage2_line,
  output logic            stage3_valid,
  output logic [9:0]      stage3_line,

  // pattern bus
  output logic            bus_valid,
  output logic [9:0]      bus_line,
  output logic [255:0]    bus_data,
  output logic            bus_inv_valid,
  output logic [9:0]      bus_inv_line,

  output logic            active
);

  logic [63:0]             bist_word;
  logic [1:0][3:0][63:0]   read_data;

  assign bist_word = {64{bist_data}};

  // macros
  sram_1p_512x64 u_bank0_col0 (
    .clk         (clk),
    .en          (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_address[0]),
    .wdata       (write_data[63:0]),
    .rdata       (read_data[0][0]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank0_col1 (
    .clk         (clk),
    .en          (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_address[0]),
    .wdata       (write_data[127:64]),
    .rdata       (read_data[0][1]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank0_col2 (
    .clk         (clk),
    .en          (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_address[0]),
    .wdata       (write_data[191:128]),
    .rdata       (read_data[0][2]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank0_col3 (
    .clk         (clk),
    .en          (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_address[0]),
    .wdata       (write_data[255:192]),
    .rdata       (read_data[0][3]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank1_col0 (
    .clk         (clk),
    .en          (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_address[1]),
    .wdata       (write_data[63:0]),
    .rdata       (read_data[1][0]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank1_col1 (
    .clk         (clk),
    .en          (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_address[1]),
    .wdata       (write_data[127:64]),
    .rdata       (read_data[1][1]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank1_col2 (
    .clk         (clk),
    .en          (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_address[1]),
    .wdata       (write_data[191:128]),
    .rdata       (read_data[1][2]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  sram_1p_512x64 u_bank1_col3 (
    .clk         (clk),
    .en          (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_address[1]),
    .wdata       (write_data[255:192]),
    .rdata       (read_data[1][3]),
    .bist_en     (bist_active),
    .bist_mem_en (bist_enable),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_word)
  );

  // E2: which banks read, and the line in flight
  logic [1:0] bank_read;
  logic       bist_read;

  assign bist_read = bist_active && bist_enable && !bist_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
      stage2_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_read[b] <= bank_enable[b] && !bank_write[b] || bist_read;
      end
      stage2_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stage2_line <= read_line;
    end
  end

  // E3: capture beside the macro pins
  logic [1:0][3:0][63:0] capture;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_read[b]) begin
        capture[b] <= read_data[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_line <= stage2_line;
    end
  end

  assign bist_read_data = capture;

  // E4: bank mux and bus launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      bus_line <= stage3_line;
      bus_data <= capture[stage3_line[9]];
    end
  end

  // invalidates, in step with the reads
  logic       inv2_valid;
  logic [9:0] inv2_line;
  logic       inv3_valid;
  logic [9:0] inv3_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv2_valid <= 1'b0;
      inv3_valid <= 1'b0;
      bus_inv_valid <= 1'b0;
    end else begin
      inv2_valid <= write_go;
      inv3_valid <= inv2_valid;
      bus_inv_valid <= inv3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      inv2_line <= write_line;
    end

    if (inv2_valid) begin
      inv3_line <= inv2_line;
    end

    if (inv3_valid) begin
      bus_inv_line <= inv3_line;
    end
  end

  assign active = stage2_valid || stage3_valid || bus_valid || inv2_valid || inv3_valid || bus_inv_valid ||
                  bank_read != 2'b00;

endmodule
