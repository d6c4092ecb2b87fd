// Symbol delay line in two register-file macros, with the word's flags carried in flops.
module cpe_delay_line
  import cpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic [WORD_BITS-1:0] write_word,
  input  logic                 write_valid,
  input  logic                 write_pilot,

  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_valid,
  output logic                 read_pilot
);

  localparam int ADDRESS_BITS = 6;
  localparam int HALF_WORD    = WORD_BITS / 2;

  // ADDRESSES
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address - ADDRESS_BITS'(DELAY_WORDS);

  // The address is unknown until the first reset edge.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (read_address != write_address)
        else $error("delay line read and write meet at address %0d", write_address);
    end
  end

  // MACROS
  cpe_sram_64x64 u_sram_x (
    .clk          (clk),
    .write_enable (1'b1),
    .write_addr   (write_address),
    .write_data   (write_word[HALF_WORD-1:0]),
    .read_enable  (1'b1),
    .read_addr    (read_address),
    .read_data    (read_word[HALF_WORD-1:0])
  );

  cpe_sram_64x64 u_sram_y (
    .clk          (clk),
    .write_enable (1'b1),
    .write_addr   (write_address),
    .write_data   (write_word[WORD_BITS-1:HALF_WORD]),
    .read_enable  (1'b1),
    .read_addr    (read_address),
    .read_data    (read_word[WORD_BITS-1:HALF_WORD])
  );

  // FLAGS
  logic [DELAY_WORDS:0] valid_delay;
  logic [DELAY_WORDS:0] pilot_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      pilot_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY_WORDS-1:0], write_valid};
      pilot_delay <= {pilot_delay[DELAY_WORDS-1:0], write_pilot};
    end
  end

  assign read_valid = valid_delay[DELAY_WORDS];
  assign read_pilot = pilot_delay[DELAY_WORDS];

endmodule
