// Issue, operand read, FMA and special-op pipeline and register file of one scalar engine.
module oei_fp_engine
  import oei_pkg::*;
#(
  parameter int REGISTERS = 32,
  parameter int INDEX_WIDTH = 6,
  parameter int EXTERNAL = 16,           // words after the registers in the operand space
  parameter int TAG_WIDTH = 4,
  parameter logic [5:1] MISC_OPS = 5'b11111,   // special ops built in, bit n for opcode n
  parameter bit HAS_LINK = 1'b0,
  parameter bit HAS_SCALE = 1'b0,        // result times a power of 2^(slot_scales[slot] / 2)
  localparam int REGISTER_WIDTH = $clog2(REGISTERS),
  localparam int SOURCES = 1 << INDEX_WIDTH
) (
  input  logic                      clk,
  input  logic                      rst,

  // Instruction in its issue cycle
  input  logic                      issue,
  input  logic [2:0]                opcode,
  input  logic [2:0]                negate,           // a, b, c
  input  logic [INDEX_WIDTH-1:0]    source_a,
  input  logic [INDEX_WIDTH-1:0]    source_b,
  input  logic [INDEX_WIDTH-1:0]    source_c,
  input  logic                      dest_enable,
  input  logic [REGISTER_WIDTH-1:0] dest,
  input  logic [1:0]                predicate,
  input  logic [2:0]                slot,
  input  logic [TAG_WIDTH-1:0]      tag,
  input  logic [32*EXTERNAL-1:0]    external,
  input  logic [SOURCES-1:0]        a_used,           // operand sources the program reads, constant
  input  logic [SOURCES-1:0]        b_used,
  input  logic [SOURCES-1:0]        c_used,
  input  logic [7:0]                flags,            // per slot, read at write-back
  input  logic [2:0]                scale,
  input  logic [63:0]               slot_scales,      // per slot, read at issue

  // Second write port
  input  logic                      link_enable,
  input  logic [REGISTER_WIDTH-1:0] link_dest,
  input  logic [31:0]               link_data,

  // Write-back
  output logic                      result_valid,
  output logic [31:0]               result,
  output logic [8:0]                result_aux,
  output logic                      result_point,
  output logic [2:0]                result_slot,
  output logic [TAG_WIDTH-1:0]      result_tag,
  output logic                      active
);

  localparam int STAGES = FMA_STAGES + 1;

  // ==========================================================================
  // OPERAND READ
  // ==========================================================================

  logic [31:0] registers [REGISTERS];
  logic [31:0] sources [SOURCES];

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      if (i < REGISTERS) begin
        sources[i] = registers[i];
      end
      else if (i < REGISTERS + EXTERNAL) begin
        sources[i] = external[32*(i-REGISTERS) +: 32];
      end
      else begin
        sources[i] = FP_ZERO;
      end
    end
  end

  // Each port is an AND-OR over the sources that the program reads on it. The masks come from
  // the ROM as constants, so synthesis keeps only those inputs.
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;

  always_comb begin
    read_a = FP_ZERO;
    read_b = FP_ZERO;
    read_c = FP_ZERO;
    for (int i = 0; i < SOURCES; i++) begin
      read_a = read_a | (sources[i] & {32{a_used[i] & (source_a == INDEX_WIDTH'(i))}});
      read_b = read_b | (sources[i] & {32{b_used[i] & (source_b == INDEX_WIDTH'(i))}});
      read_c = read_c | (sources[i] & {32{c_used[i] & (source_c == INDEX_WIDTH'(i))}});
    end
  end

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_ff @(posedge clk) begin
    operand_a <= read_a ^ {negate[2], 31'd0};
    operand_b <= read_b ^ {negate[1], 31'd0};
    operand_c <= read_c ^ {negate[0], 31'd0};
  end

  // ==========================================================================
  // ARITHMETIC
  // ==========================================================================

  logic [31:0] fma_result;
  logic [31:0] misc_result;
  logic [8:0]  misc_aux;
  logic [2:0]  misc_opcode;

  oei_fma u_fma (
    .clk    (clk),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .result (fma_result)
  );

  if (MISC_OPS != 5'd0) begin : g_misc
    oei_fp_misc #(
      .POINT (MISC_OPS[1]),
      .FLOOR (MISC_OPS[2]),
      .LDEXP (MISC_OPS[3]),
      .RSQRT (MISC_OPS[4]),
      .RECIP (MISC_OPS[5])
    ) u_misc (
      .clk    (clk),
      .opcode (misc_opcode),
      .a      (operand_a),
      .b      (operand_b),
      .result (misc_result),
      .aux    (misc_aux)
    );
  end
  else begin : g_no_misc
    assign misc_result = FP_ZERO;
    assign misc_aux = 9'd0;
  end

  // ==========================================================================
  // CONTROL PIPELINE
  // ==========================================================================

  logic                      stage_valid [STAGES];
  logic [2:0]                stage_opcode [STAGES];
  logic                      stage_dest_enable [STAGES];
  logic [REGISTER_WIDTH-1:0] stage_dest [STAGES];
  logic [1:0]                stage_predicate [STAGES];
  logic [2:0]                stage_slot [STAGES];
  logic [TAG_WIDTH-1:0]      stage_tag [STAGES];
  logic signed [10:0]        stage_power [STAGES];

  // The power of two is formed at issue from the slot's even scale exponent a (at most 254),
  // which the program writes at least one write-back earlier. Codes 1 to 5 give 2^(-a/2) and
  // 2^(-na) for n = 1 to 4.
  logic [7:0]         issue_exponent;
  logic signed [10:0] issue_power;
  assign issue_exponent = slot_scales[8*slot +: 8];

  always_comb begin
    issue_power = 11'sd0;
    if (HAS_SCALE) begin
      case (scale)
        3'd1:    issue_power = -$signed({4'd0, issue_exponent[7:1]});
        3'd2:    issue_power = -$signed({3'd0, issue_exponent});
        3'd3:    issue_power = -$signed({2'd0, issue_exponent, 1'b0});
        3'd4:    issue_power = -($signed({3'd0, issue_exponent}) + $signed({2'd0, issue_exponent, 1'b0}));
        3'd5:    issue_power = -$signed({1'd0, issue_exponent, 2'b0});
        default: issue_power = 11'sd0;
      endcase
    end
  end

  assign misc_opcode = stage_opcode[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end
    else begin
      stage_valid[0] <= issue;
      for (int i = 1; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_opcode[0] <= opcode;
    stage_dest_enable[0] <= dest_enable;
    stage_dest[0] <= dest;
    stage_predicate[0] <= predicate;
    stage_slot[0] <= slot;
    stage_tag[0] <= tag;
    stage_power[0] <= issue_power;
    for (int i = 1; i < STAGES; i++) begin
      stage_opcode[i] <= stage_opcode[i-1];
      stage_dest_enable[i] <= stage_dest_enable[i-1];
      stage_dest[i] <= stage_dest[i-1];
      stage_predicate[i] <= stage_predicate[i-1];
      stage_slot[i] <= stage_slot[i-1];
      stage_tag[i] <= stage_tag[i-1];
      stage_power[i] <= stage_power[i-1];
    end
  end

  always_comb begin
    active = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      active = active | stage_valid[i];
    end
  end

  // ==========================================================================
  // WRITE-BACK
  // ==========================================================================

  localparam int LAST = STAGES - 1;

  logic flag;
  logic predicate_pass;
  assign flag = flags[stage_slot[LAST]];
  assign predicate_pass = (stage_predicate[LAST] == 2'd0)
                        | ((stage_predicate[LAST] == 2'd1) & flag)
                        | ((stage_predicate[LAST] == 2'd2) & !flag);

  // Scale by a power of two, exact unless the result leaves the normal range
  logic [31:0]        raw_result;
  logic [7:0]         raw_exponent;
  logic signed [10:0] scaled_exponent;
  assign raw_result = (stage_opcode[LAST] == 3'd0) ? fma_result : misc_result;
  assign raw_exponent = raw_result[30:23];
  assign scaled_exponent = $signed({3'd0, raw_exponent}) + stage_power[LAST];

  always_comb begin
    if (!HAS_SCALE | (raw_exponent == 8'd0) | (raw_exponent == 8'hFF)) begin
      result = raw_result;
    end
    else if (scaled_exponent >= 11'sd255) begin
      result = {raw_result[31], 8'hFF, 23'd0};
    end
    else if (scaled_exponent <= 11'sd0) begin
      result = {raw_result[31], 31'd0};
    end
    else begin
      result = {raw_result[31], scaled_exponent[7:0], raw_result[22:0]};
    end
  end

  assign result_valid = stage_valid[LAST];
  assign result_aux = misc_aux;
  assign result_point = MISC_OPS[1] & stage_valid[LAST] & (stage_opcode[LAST] == 3'd1);
  assign result_slot = stage_slot[LAST];
  assign result_tag = stage_tag[LAST];

  always_ff @(posedge clk) begin
    if (stage_valid[LAST] & stage_dest_enable[LAST] & predicate_pass) begin
      registers[stage_dest[LAST]] <= result;
    end
    if (HAS_LINK & link_enable) begin
      registers[link_dest] <= link_data;
    end
  end

endmodule
