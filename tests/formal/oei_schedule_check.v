// What the lanes can present to the result port: job control and program issue of the lanes, with their clock gate.
module oei_schedule_check #(
  parameter WORD = 21,
  parameter GATED = 1,                // 0: no clock gate, one step per clk cycle, without multiclock
  parameter HANDSHAKE = 0             // 1: rw_free from a model of the result port, and only its check
) (
  input         clk,
  input         rst,
  input         scan_en,
  input         gate_extra,          // loader busy or a packet offered, which also open the lane clock
  input         job_valid,
  input  [1:0]  job_la,
  input  [1:0]  job_lb,
  input  [2:0]  job_slot,
  input  [5:0]  job_bodies,
  input  [15:0] job_tag,
  input         body_loaded,
  input  [95:0] lane_result,
  input         free_input            // rw_free, or in the handshake check its release
);

  // CLOCK AND RESET
  // The inputs come from flip-flops on clk, so they change only in the step where clk rises.
  // The trace starts with clk low and rst high, and rst stays high up to the first rising edge,
  // so that the clock gates are open for it, as after power-up. Without the gate every step is
  // a rising edge.
  reg first_step = 1'b1;
  reg past_clk = 1'b0;
  reg seen_edge = 1'b0;
  wire clk_rise = GATED ? clk & !past_clk : 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    past_clk <= clk;
    if (clk_rise) begin
      seen_edge <= 1'b1;
    end
  end

  reg [130:0] past_inputs;
  wire [130:0] inputs = {scan_en, gate_extra, job_valid, job_la, job_lb, job_slot, job_bodies, job_tag, body_loaded,
                         lane_result, free_input, rst};

  always @($global_clock) begin
    past_inputs <= inputs;
  end

  always @(*) begin
    if (first_step && GATED) begin
      assume (!clk);
    end
    if (!seen_edge) begin
      assume (rst);
    end
    if (seen_edge && !clk_rise) begin
      assume (inputs == past_inputs);
    end
  end

  // The work port opens only legal groups, and the sequencer takes la and lb from them.
  always @(*) begin
    assume (job_la != 2'd3 && job_lb <= job_la);
  end

  // LANE CLOCK GATE, AS IN OEI_LANES
  wire gated_clk;
  wire job_ready;
  wire job_done;
  wire job_busy;
  wire issue_active;
  wire rw_commit;

  generate
    if (GATED) begin : g_gate
      oei_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (job_busy | issue_active | gate_extra | rst | job_valid | rw_commit),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );
    end else begin : g_no_gate
      assign gated_clk = clk;
    end
  endgenerate

  // JOB CONTROL AND ISSUE
  wire        body_request;
  wire        body_first;
  wire [2:0]  body_order;
  wire        body_start;
  wire        contract_request;
  wire [2:0]  shell_class;
  wire        contract_start;
  wire        contract_finished;
  wire [5:0]  slot_row;
  wire [2:0]  write_valid;
  wire [2:0]  write_result;
  wire [8:0]  write_bank;
  wire [17:0] write_row;
  wire [2:0]  write_word;
  wire [2:0]  rw_en;
  wire [17:0] rw_index;
  wire [95:0] rw_data;
  wire [5:0]  rw_count;
  wire [15:0] rw_tag;
  wire        rw_free;

  // The result port clears rw_free at the edge after a commit, sets it in reset, and sets it
  // again some time after the commit, once its last beat is loaded. The model sets it again at
  // any edge the input chooses.
  reg free_model = 1'b1;

  always @(posedge clk) begin
    free_model <= rst || (!rw_commit && (free_model || free_input));
  end

  assign rw_free = HANDSHAKE ? free_model : free_input;

  oei_contract u_contract (
    .clk               (gated_clk),
    .rst               (rst),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_la            (job_la),
    .job_lb            (job_lb),
    .job_slot          (job_slot),
    .job_bodies        (job_bodies),
    .job_tag           (job_tag),
    .job_done          (job_done),
    .busy              (job_busy),
    .body_request      (body_request),
    .body_first        (body_first),
    .body_order        (body_order),
    .body_start        (body_start),
    .contract_request  (contract_request),
    .shell_class       (shell_class),
    .contract_start    (contract_start),
    .contract_finished (contract_finished),
    .slot_row          (slot_row),
    .write_valid       (write_valid),
    .write_result      (write_result),
    .write_row         (write_row),
    .lane_result       (lane_result),
    .rw_en             (rw_en),
    .rw_index          (rw_index),
    .rw_data           (rw_data),
    .rw_commit         (rw_commit),
    .rw_count          (rw_count),
    .rw_tag            (rw_tag),
    .rw_free           (rw_free)
  );

  oei_issue u_issue (
    .clk               (gated_clk),
    .rst               (rst),
    .body_request      (body_request),
    .body_first        (body_first),
    .body_order        (body_order),
    .body_loaded       (body_loaded),
    .body_start        (body_start),
    .contract_request  (contract_request),
    .shell_class       (shell_class),
    .contract_start    (contract_start),
    .contract_finished (contract_finished),
    .active            (issue_active),
    .coef_read         (),
    .coef_row          (),
    .bank_read         (),
    .bank_read_row     (),
    .operand_a         (),
    .operand_parity    (),
    .operand_b_bank    (),
    .operand_b_word    (),
    .operand_c_use     (),
    .operand_c_bank    (),
    .operand_c_word    (),
    .issue_valid       (),
    .issue_result      (),
    .issue_bank        (),
    .issue_row         (),
    .issue_word        (),
    .write_valid       (write_valid),
    .write_result      (write_result),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_word        (write_word)
  );

  // PROPERTIES OF THE RESULT WRITES
  `include "oei_result_writes.vh"

  always @(*) begin
    if (seen_edge && !HANDSHAKE) begin
      assert (written_before_commit);
      assert (!lane2_alone);
    end
    if (seen_edge && HANDSHAKE) begin
      assert (writes_while_free);
    end
  end

endmodule
