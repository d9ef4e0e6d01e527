// Reciprocal of the pair setup, seed and two Newton steps, with the RTL seed table and its mutant side by side.
module recip_harness
  import oei_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] p,
  output logic [31:0] p_out,
  output logic [31:0] seed_gold,
  output logic [31:0] seed_mutant,
  output logic [31:0] ip_gold,
  output logic [31:0] ip_mutant
);

  // The pair setup program: y0 = seed(p), r0 = 1 - p y0, y1 = y0 + y0 r0, r1 = 1 - p y1,
  // ip = y1 + y1 r1. Each step takes FMA_STAGES cycles, as oei_fp_misc does.
  localparam int STEP = FMA_STAGES;
  localparam int TOTAL = 5 * STEP;
  localparam logic [2:0] OP_RECIP = 3'd5;

  logic [31:0] p_delay [TOTAL];

  always_ff @(posedge clk) begin
    p_delay[0] <= p;
    for (int i = 1; i < TOTAL; i++) begin
      p_delay[i] <= p_delay[i-1];
    end
  end

  assign p_out = p_delay[TOTAL-1];

  logic [31:0] seed [2];
  logic [31:0] ip [2];

  oei_fp_misc #(
    .POINT (1'b0),
    .FLOOR (1'b1),
    .LDEXP (1'b1),
    .RSQRT (1'b0),
    .RECIP (1'b1)
  ) u_misc_gold (
    .clk    (clk),
    .opcode (OP_RECIP),
    .a      (p),
    .b      (FP_ZERO),
    .result (seed[0]),
    .aux    ()
  );

  oei_fp_misc_mutant #(
    .POINT (1'b0),
    .FLOOR (1'b1),
    .LDEXP (1'b1),
    .RSQRT (1'b0),
    .RECIP (1'b1)
  ) u_misc_mutant (
    .clk    (clk),
    .opcode (OP_RECIP),
    .a      (p),
    .b      (FP_ZERO),
    .result (seed[1]),
    .aux    ()
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [31:0] r0;
    logic [31:0] y1;
    logic [31:0] r1;
    logic [31:0] y0_delay [STEP];
    logic [31:0] y1_delay [STEP];
    logic [31:0] seed_delay [4 * STEP];

    always_ff @(posedge clk) begin
      y0_delay[0] <= seed[copy];
      y1_delay[0] <= y1;
      seed_delay[0] <= seed[copy];
      for (int i = 1; i < STEP; i++) begin
        y0_delay[i] <= y0_delay[i-1];
        y1_delay[i] <= y1_delay[i-1];
      end
      for (int i = 1; i < 4 * STEP; i++) begin
        seed_delay[i] <= seed_delay[i-1];
      end
    end

    oei_fma u_r0 (
      .clk    (clk),
      .a      (p_delay[STEP-1] ^ 32'h8000_0000),
      .b      (seed[copy]),
      .c      (FP_ONE),
      .result (r0)
    );

    oei_fma u_y1 (
      .clk    (clk),
      .a      (y0_delay[STEP-1]),
      .b      (r0),
      .c      (y0_delay[STEP-1]),
      .result (y1)
    );

    oei_fma u_r1 (
      .clk    (clk),
      .a      (p_delay[3*STEP-1] ^ 32'h8000_0000),
      .b      (y1),
      .c      (FP_ONE),
      .result (r1)
    );

    oei_fma u_ip (
      .clk    (clk),
      .a      (y1_delay[STEP-1]),
      .b      (r1),
      .c      (y1_delay[STEP-1]),
      .result (ip[copy])
    );

    // seed of the same p as ip, for the count of differing seeds
    if (copy == 0) begin : g_gold
      assign seed_gold = seed_delay[4*STEP-1];
    end else begin : g_mutant
      assign seed_mutant = seed_delay[4*STEP-1];
    end
  end

  assign ip_gold = ip[0];
  assign ip_mutant = ip[1];

endmodule
