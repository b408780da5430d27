// ============================================================================
// bank.v : flit macro pairs of one bank and their control
// ============================================================================
module bank #(
  parameter PAIRS      = 1,
  parameter FIRST_PAIR = 0
) (
  input                    clk,
  input                    test_enable,

  // Drain read
  input                    read_valid,
  input  [2:0]             read_pair,
  input  [5:0]             read_address,

  // Arrival write
  input                    write_valid,
  input  [2:0]             write_pair,
  input  [5:0]             write_address,
  input  [511:0]           write_data,

  output [PAIRS*512-1:0]   read_data
);

  // Macro names carry the pair number, which is the bank number at eight
  // banks. The allocator never writes a bank on the edge that it is read.
  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : gen_pair
      localparam integer NUMBER = FIRST_PAIR + pair;

      wire       read_here  = read_valid & (read_pair == NUMBER[2:0]);
      wire       write_here = write_valid & (write_pair == NUMBER[2:0]);
      wire       enable     = read_here | write_here;
      wire [5:0] address    = write_here ? write_address : read_address;

      case (NUMBER)
        0: begin : gen_macro
          sram_64x256 u_flit_b0_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b0_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        1: begin : gen_macro
          sram_64x256 u_flit_b1_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b1_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        2: begin : gen_macro
          sram_64x256 u_flit_b2_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b2_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        3: begin : gen_macro
          sram_64x256 u_flit_b3_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b3_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        4: begin : gen_macro
          sram_64x256 u_flit_b4_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b4_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        5: begin : gen_macro
          sram_64x256 u_flit_b5_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b5_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        6: begin : gen_macro
          sram_64x256 u_flit_b6_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b6_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
        7: begin : gen_macro
          sram_64x256 u_flit_b7_lo (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (read_data[512*pair + 0 +: 256])
          );
          sram_64x256 u_flit_b7_hi (
            .clk         (clk),
            .test_enable (test_enable),
            .enable      (enable),
            .write       (write_here),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (read_data[512*pair + 256 +: 256])
          );
        end
      endcase
    end
  endgenerate

endmodule
