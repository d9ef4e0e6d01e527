// Testbench of oei_fp_engine: active and write-back checked every cycle against the operations in flight.
module tb_fp_engine;
  import oei_pkg::*;

  localparam int REGISTERS = 26;
  localparam int EXTERNAL = 23;
  localparam int STAGES = FMA_STAGES + 1;
  localparam int ONE_SOURCE = REGISTERS;        // external word 0 holds 1.0

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   issue = 1'b0;
  logic [2:0]             opcode = 3'd0;
  logic [5:0]             source_b = 6'(ONE_SOURCE);
  logic [2:0]             slot = 3'd0;
  logic [3:0]             tag = 4'd0;
  logic [32*EXTERNAL-1:0] external;
  logic [63:0]            a_used;
  logic [63:0]            b_used;
  logic                   result_valid;
  logic [31:0]            result;
  logic [8:0]             result_aux;
  logic                   result_point;
  logic [2:0]             result_slot;
  logic [3:0]             result_tag;
  logic                   active;

  oei_fp_engine #(
    .REGISTERS   (REGISTERS),
    .INDEX_WIDTH (6),
    .EXTERNAL    (EXTERNAL),
    .TAG_WIDTH   (4),
    .MISC_OPS    (5'b01001),
    .HAS_LINK    (1'b1)
  ) u_dut (
    .clk          (clk),
    .rst          (rst),
    .issue        (issue),
    .opcode       (opcode),
    .negate       (3'd0),
    .source_a     (6'(ONE_SOURCE)),
    .source_b     (source_b),
    .source_c     (6'd63),
    .dest_enable  (1'b0),
    .dest         (5'd0),
    .predicate    (2'd0),
    .slot         (slot),
    .tag          (tag),
    .external     (external),
    .a_used       (a_used),
    .b_used       (b_used),
    .c_used       (64'd0),
    .flags        (8'd0),
    .scale        (3'd0),
    .slot_scales  (64'd0),
    .link_enable  (1'b0),
    .link_dest    (5'd0),
    .link_data    (FP_ZERO),
    .result_valid (result_valid),
    .result       (result),
    .result_aux   (result_aux),
    .result_point (result_point),
    .result_slot  (result_slot),
    .result_tag   (result_tag),
    .active       (active)
  );

  always #5 clk = ~clk;

  // OPERANDS
  // Every FMA is 1.0 * b + 0 with b a whole number, so the result is b exactly and names the
  // operation along with its tag and slot.
  function automatic logic [31:0] whole_to_fp32(input int value);
    int top;
    top = $clog2(value + 1) - 1;
    return {1'b0, 8'(127 + top), 23'(value << (23 - top))};
  endfunction

  initial begin
    external[31:0] = FP_ONE;
    for (int k = 1; k < EXTERNAL; k++) begin
      external[32*k +: 32] = whole_to_fp32(k + 1);
    end
    a_used = 64'd1 << ONE_SOURCE;
    b_used = '0;
    for (int k = 1; k < EXTERNAL; k++) begin
      b_used[ONE_SOURCE + k] = 1'b1;
    end
  end

  // IN-FLIGHT MODEL
  typedef struct {
    int          retire;                      // cycle of result_valid
    logic [2:0]  opcode;
    logic [2:0]  slot;
    logic [3:0]  tag;
    logic [31:0] value;
  } operation_t;

  operation_t flight [$];
  int         cycle = 0;
  int         operations = 0;
  int         dropped = 0;
  int         resets = 0;
  int         active_cycles = 0;
  int         tail_cycles = 0;                 // only the last stage holds an operation
  int         longest_flight = 0;
  int         mismatches = 0;
  int         out;

  function automatic void mismatch(input string what);
    if (mismatches < 5) begin
      $display("cycle %0d: %s", cycle, what);
    end
    mismatches++;
  endfunction

  // Outputs are compared at the falling edge, before the next inputs are driven.
  function automatic void check();
    logic expected_active;
    logic expected_valid;
    operation_t head;

    expected_active = flight.size() != 0;
    expected_valid = expected_active && (flight[0].retire == cycle);
    if (expected_active) begin
      active_cycles++;
    end
    if (flight.size() > longest_flight) begin
      longest_flight = flight.size();
    end
    if ((flight.size() == 1) && expected_valid) begin
      tail_cycles++;
    end

    if (active !== expected_active) begin
      mismatch($sformatf("active %b with %0d operations in flight", active, flight.size()));
    end
    if (result_valid !== expected_valid) begin
      mismatch($sformatf("result_valid %b, expected %b", result_valid, expected_valid));
    end

    if (expected_valid) begin
      head = flight.pop_front();
      if (result_tag !== head.tag || result_slot !== head.slot) begin
        mismatch($sformatf("tag %h slot %0d, expected tag %h slot %0d", result_tag, result_slot,
                           head.tag, head.slot));
      end
      if (result_point !== (head.opcode == 3'd1)) begin
        mismatch($sformatf("result_point %b for opcode %0d", result_point, head.opcode));
      end
      if (head.opcode == 3'd0 && result !== head.value) begin
        mismatch($sformatf("result %h, expected %h", result, head.value));
      end
    end
    else if (result_point !== 1'b0) begin
      mismatch("result_point without a result");
    end
  endfunction

  // One cycle: compare, then drive the inputs for the next rising edge. A reset edge clears
  // every stage and drops an operation issued with it.
  task automatic step(input logic next_issue, input logic next_reset);
    int pick;
    operation_t operation;

    @(negedge clk);
    cycle++;
    check();

    rst = next_reset;
    issue = next_issue;
    if (next_reset) begin
      flight.delete();
    end
    if (next_issue) begin
      pick = $urandom_range(EXTERNAL - 1, 1);
      opcode = ($urandom_range(7) == 0) ? 3'd1 : 3'd0;
      source_b = 6'(ONE_SOURCE + pick);
      slot = 3'($urandom_range(7));
      tag = 4'(operations + dropped);
      operation.retire = cycle + STAGES;
      operation.opcode = opcode;
      operation.slot = slot;
      operation.tag = tag;
      operation.value = whole_to_fp32(pick + 1);
      if (next_reset) begin
        dropped++;
      end
      else begin
        flight.push_back(operation);
        operations++;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0);
  endtask

  task automatic burst(input int length);
    repeat (length) step(1'b1, 1'b0);
  endtask

  initial begin
    out = $fopen("engine_out.txt", "w");
    repeat (3) @(negedge clk);

    // Isolated operations
    for (int n = 0; n < 40; n++) begin
      burst(1);
      idle(STAGES - 1 + $urandom_range(6));
    end

    // Bursts with every gap from none to past the pipeline
    for (int n = 0; n < 240; n++) begin
      burst($urandom_range(24, 1));
      idle(n % 10);
    end

    // Random issue at several rates
    for (int segment = 0; segment < 10; segment++) begin
      for (int n = 0; n < 200; n++) begin
        step($urandom_range(99) < 10 + 20 * (segment % 5), 1'b0);
      end
    end

    // Resets in mid-burst, then an operation in the first cycle after each
    for (int n = 0; n < 24; n++) begin
      burst($urandom_range(10, 1));
      resets++;
      repeat ($urandom_range(3, 1)) step(1'($urandom_range(1)), 1'b1);
      burst(1);
      idle($urandom_range(8));
    end

    idle(STAGES + 2);
    $fwrite(out, "operations %0d cycles %0d active %0d tail %0d longest %0d resets %0d dropped %0d mismatches %0d\n",
            operations, cycle, active_cycles, tail_cycles, longest_flight, resets, dropped,
            mismatches);
    $fclose(out);
    $finish;
  end

endmodule
