// Lane-to-bank crossbar: operand selection from the bank data and result routing to the bank write ports.
module oei_xbar
  import oei_pkg::*;
#(
  parameter int BANK_BITS = (BANKS > 4) ? 3 : 2
) (
  // READ SIDE, CYCLE 2
  input  logic [BANKS-1:0][63:0]          bank_data,
  input  logic [LANES-1:0][BANK_BITS-1:0] operand_b_bank,
  input  logic [LANES-1:0]                operand_b_word,
  input  logic [LANES-1:0]                operand_c_use,
  input  logic [LANES-1:0][BANK_BITS-1:0] operand_c_bank,
  input  logic [LANES-1:0]                operand_c_word,
  output logic [LANES-1:0][31:0]          operand_b,
  output logic [LANES-1:0][31:0]          operand_c,

  // WRITE SIDE, CYCLE 8
  input  logic [LANES-1:0]                write_valid,
  input  logic [LANES-1:0]                write_result,
  input  logic [LANES-1:0][BANK_BITS-1:0] write_bank,
  input  logic [LANES-1:0][5:0]           write_row,
  input  logic [LANES-1:0]                write_word,
  input  logic [LANES-1:0][31:0]          lane_result,
  input  logic                            load_valid,
  input  logic [BANK_BITS-1:0]            load_bank,
  input  logic [5:0]                      load_row,
  input  logic [1:0]                      load_mask,
  input  logic [63:0]                     load_data,
  output logic                            load_grant,
  output logic [BANKS-1:0]                next_write,
  output logic [BANKS-1:0][5:0]           next_write_row,
  output logic [BANKS-1:0][1:0]           next_write_word,
  output logic [BANKS-1:0][63:0]          next_write_data
);

  // OPERAND SELECT
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] b_row;
      logic [63:0] c_row;
      b_row = bank_data[operand_b_bank[l]];
      c_row = bank_data[operand_c_bank[l]];
      operand_b[l] = operand_b_word[l] ? b_row[63:32] : b_row[31:0];
      operand_c[l] = ~operand_c_use[l] ? 32'd0 : (operand_c_word[l] ? c_row[63:32] : c_row[31:0]);
    end
  end

  // RESULT ROUTING
  // The packet loader takes a bank's write port only in cycles the lanes leave it free.
  logic [BANKS-1:0] lane_write;

  always_comb begin
    lane_write = '0;
    next_write_row = '0;
    next_write_word = '0;
    next_write_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (write_valid[l] & ~write_result[l] & (int'(write_bank[l]) == k)) begin
          lane_write[k] = 1'b1;
          next_write_row[k] = next_write_row[k] | write_row[l];
          next_write_word[k] = next_write_word[k] | {write_word[l], ~write_word[l]};
          next_write_data[k] = next_write_data[k] | {lane_result[l], lane_result[l]};
        end
      end
      if (~lane_write[k] & load_valid & (int'(load_bank) == k)) begin
        next_write_row[k] = load_row;
        next_write_word[k] = load_mask;
        next_write_data[k] = load_data;
      end
    end
    next_write = lane_write;
    next_write[load_bank] = lane_write[load_bank] | load_valid;
    load_grant = load_valid & ~lane_write[load_bank];
  end

endmodule
