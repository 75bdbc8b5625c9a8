// Behavioral model of the kit SRAM for simulation: inputs latched on the rising edge, write and read on the falling edge
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  // port 0 inputs
  always_ff @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // port 1 inputs
  always_ff @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // port 0 write or read
  always_ff @(negedge clk0) begin
    if (select0 && write0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask0[byte_index]) begin
          memory[address0][byte_index*8 +: 8] <= data0[byte_index*8 +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // port 1 read
  always_ff @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule
