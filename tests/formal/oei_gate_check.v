// A word register behind the clock gate against the same register with the gate enable as its flip-flop enable.
module oei_gate_check #(
  parameter TEST_ENABLE = 1             // 0 leaves test_enable out of the flip-flop enable, to see the check fail
) (
  input        clk,
  input        enable,
  input        test_enable,
  input [31:0] data
);

  // CLOCK AND INPUTS
  // clk starts low. The inputs come from flip-flops on clk, so they change only in the step
  // where clk rises.
  reg first_step = 1'b1;
  reg past_clk = 1'b0;
  wire clk_rise = clk & !past_clk;

  always @($global_clock) begin
    first_step <= 1'b0;
    past_clk <= clk;
  end

  reg [33:0] past_inputs;
  wire [33:0] inputs = {enable, test_enable, data};

  always @($global_clock) begin
    past_inputs <= inputs;
  end

  always @(*) begin
    if (first_step) begin
      assume (!clk);
    end
    if (!first_step && !clk_rise) begin
      assume (inputs == past_inputs);
    end
  end

  // GATED AND ENABLED REGISTERS, BOTH FROM ZERO
  wire gated_clk;
  reg [31:0] gated_value = 32'd0;
  reg [31:0] enabled_value = 32'd0;

  oei_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_value <= data;
  end

  always @(posedge clk) begin
    if (enable | (TEST_ENABLE && test_enable)) begin
      enabled_value <= data;
    end
  end

  always @(*) begin
    assert (gated_value == enabled_value);
  end

endmodule
