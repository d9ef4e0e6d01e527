// Pair setup: product centre, prefactor and Hermite coefficients of one pair into its slot rows.
module oei_pair_setup
  import oei_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Jobs from the sequencer
  input  logic         ps_job_valid,
  output logic         ps_job_ready,
  input  logic [7:0]   ps_job_pair,
  input  logic [2:0]   ps_job_slot,
  output logic         ps_done,
  output logic [2:0]   ps_done_slot,
  output logic         ps_desc_done,

  // Pair memory reads
  output logic         pm_rd_req,
  output logic [7:0]   pm_rd_addr,
  input  logic         pm_rd_gnt,
  input  logic         pm_rd_valid,
  input  logic [255:0] pm_rd_data,

  // Coefficient rows
  output logic         cw_valid,
  output logic [5:0]   cw_row,
  output logic [255:0] cw_data,
  input  logic         cw_ready
);

  localparam int REGISTERS = 16;
  localparam int CONSTANTS = 24;

  // ==========================================================================
  // CLOCK GATE
  // ==========================================================================

  logic busy;
  logic gated_clk;

  oei_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // JOB CONTROL
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DESCRIPTOR,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  slot;
  logic [3:0]  row;
  logic [255:0] descriptor;
  logic        start;
  logic        fetching;
  logic        word_valid;
  logic        engine_active;
  logic        staging_empty;
  logic        row_accept;

  assign ps_job_ready = !rst & (state == IDLE);
  assign start = (state == DESCRIPTOR) & pm_rd_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      pm_rd_req <= 1'b0;
      ps_done <= 1'b0;
      ps_desc_done <= 1'b0;
    end
    else begin
      ps_done <= 1'b0;
      ps_desc_done <= 1'b0;
      case (state)
        IDLE: begin
          if (ps_job_valid) begin
            state <= REQUEST;
            pm_rd_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (pm_rd_gnt) begin
            state <= DESCRIPTOR;
            pm_rd_req <= 1'b0;
          end
        end
        DESCRIPTOR: begin
          if (pm_rd_valid) begin
            state <= RUN;
            ps_desc_done <= 1'b1;
          end
        end
        RUN: begin
          if (!fetching & !word_valid) begin
            state <= FINISH;
          end
        end
        default: begin
          if (!engine_active & staging_empty & (row == 4'd12)) begin
            state <= IDLE;
            ps_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ps_job_valid & ps_job_ready) begin
      pm_rd_addr <= ps_job_pair;
      slot <= ps_job_slot;
    end
    if (start) begin
      descriptor <= pm_rd_data;
    end
  end

  assign ps_done_slot = slot;

  // ==========================================================================
  // FETCH
  // ==========================================================================

  // The first op writing a slot row waits until the staging row is free and no staging write is
  // in flight. The engine issues in order with a fixed latency, so holding issue there cannot
  // reorder any result.
  logic        issue;
  logic [2:0]  opcode;
  logic [2:0]  negate;
  logic [5:0]  source_a;
  logic [5:0]  source_b;
  logic [5:0]  source_c;
  logic        dest_enable;
  logic [3:0]  dest;
  logic        stage_enable;
  logic [2:0]  stage_word;
  logic        wait_row;
  logic [8:0]  last_address;
  logic [32*CONSTANTS-1:0] constants;
  logic [63:0] a_used;
  logic [63:0] b_used;
  logic [63:0] c_used;
  logic [8:0]  pc;
  logic [8:0]  address;
  logic        hold;

  logic [3:0] staging_pending;

  assign hold = word_valid & wait_row & (!staging_empty | (staging_pending != 4'd0));
  assign address = start ? 9'd0 : pc;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetching <= 1'b0;
      word_valid <= 1'b0;
      pc <= 9'd0;
    end
    else if (!hold) begin
      word_valid <= start | fetching;
      if (start) begin
        fetching <= 1'b1;
        pc <= 9'd1;
      end
      else if (fetching) begin
        pc <= pc + 9'd1;
        fetching <= pc != last_address;
      end
    end
  end

  oei_setup_rom u_rom (
    .clk          (gated_clk),
    .hold         (hold),
    .address      (address),
    .issue        (issue),
    .opcode       (opcode),
    .negate       (negate),
    .source_a     (source_a),
    .source_b     (source_b),
    .source_c     (source_c),
    .dest_enable  (dest_enable),
    .dest         (dest),
    .stage_enable (stage_enable),
    .stage_word   (stage_word),
    .wait_row     (wait_row),
    .last_address (last_address),
    .a_used       (a_used),
    .b_used       (b_used),
    .c_used       (c_used),
    .constants    (constants)
  );

  // ==========================================================================
  // ENGINE
  // ==========================================================================

  logic        result_valid;
  logic [31:0] result;
  logic [3:0]  result_tag;
  logic [8:0]  unused_aux;
  logic        unused_point;
  logic [2:0]  unused_slot;

  oei_fp_engine #(
    .REGISTERS   (REGISTERS),
    .INDEX_WIDTH (6),
    .EXTERNAL    (8 + CONSTANTS),
    .TAG_WIDTH   (4),
    .MISC_OPS    (5'b10110),
    .HAS_LINK    (1'b0)
  ) u_engine (
    .clk          (gated_clk),
    .rst          (rst),
    .issue        (word_valid & issue & !hold),
    .opcode       (opcode),
    .negate       (negate),
    .source_a     (source_a),
    .source_b     (source_b),
    .source_c     (source_c),
    .dest_enable  (dest_enable),
    .dest         (dest),
    .predicate    (2'd0),
    .slot         (3'd0),
    .tag          ({stage_enable, stage_word}),
    .external     ({constants, descriptor}),
    .a_used       (a_used),
    .b_used       (b_used),
    .c_used       (c_used),
    .flags        (8'd0),
    .scale        (3'd0),
    .slot_scales  (64'd0),
    .link_enable  (1'b0),
    .link_dest    (4'd0),
    .link_data    (FP_ZERO),
    .result_valid (result_valid),
    .result       (result),
    .result_aux   (unused_aux),
    .result_point (unused_point),
    .result_slot  (unused_slot),
    .result_tag   (result_tag),
    .active       (engine_active)
  );

  // ==========================================================================
  // STAGING ROW
  // ==========================================================================

  logic [7:0] written;
  logic       stage_write;

  assign stage_write = result_valid & result_tag[3];
  assign staging_empty = written == 8'd0;
  assign cw_valid = written == 8'hFF;
  assign cw_row = {3'd0, slot} * 6'd12 + {2'd0, row};
  assign row_accept = cw_valid & cw_ready;

  // Write each word through a constant part-select. A variable base on the left side becomes a
  // select at a negative offset in the Yosys netlist, which Verilator reads as zero.
  always_ff @(posedge gated_clk) begin
    for (int word = 0; word < 8; word++) begin
      if (stage_write & (result_tag[2:0] == 3'(word))) begin
        cw_data[32*word +: 32] <= result;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      written <= 8'd0;
      row <= 4'd0;
      staging_pending <= 4'd0;
    end
    else begin
      staging_pending <= staging_pending + {3'd0, word_valid & issue & !hold & stage_enable} - {3'd0, stage_write};
      if (start) begin
        row <= 4'd0;
      end
      else if (row_accept) begin
        row <= row + 4'd1;
      end
      if (row_accept) begin
        written <= 8'd0;
      end
      else if (stage_write) begin
        written[result_tag[2:0]] <= 1'b1;
      end
    end
  end

  assign busy = ps_job_valid | (state != IDLE) | ps_done | ps_desc_done;

  // ==========================================================================
  // CHECKS
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(stage_write & cw_valid)) else $error("oei_pair_setup: write into a full staging row");
    end
  end

endmodule
