// Result port against one of its mutants, on any writes and commits that the lanes can present.
module oei_result_miter #(
  parameter MUTANT = 1,
  parameter WORD = 21,
  parameter ASSUME_WRITES = 1,          // 0 drops the assumptions below, to see the proof fail
  parameter SLICE = 0                   // bit of the 32-bit words whose four rs_data bits are checked
) (
  input          clk,
  input          rst,
  input          scan_en,
  input  [2:0]   rw_en,
  input  [17:0]  rw_index,
  input  [95:0]  rw_data,
  input          rw_commit,
  input  [5:0]   rw_count,
  input  [15:0]  rw_tag,
  input          rs_ready
);

  // CLOCK AND RESET
  // The word registers of the copies take their gate enables as flip-flop enables, so the model
  // needs no multiclock and every step is one cycle of clk. Both copies start from zeros, and
  // rst is high in the first cycle.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always @(*) begin
    if (!reset_seen) begin
      assume (rst);
    end
  end

  // WRITES AND COMMITS, AS THE SCHEDULE CHECK PROVES THEM
  wire gold_rw_free;
  wire rw_free = gold_rw_free;

  `include "oei_result_writes.vh"

  always @(*) begin
    if (reset_seen && ASSUME_WRITES) begin
      assume (writes_while_free);
      assume (written_before_commit);
      if (MUTANT == 1) begin
        assume (!lane2_alone);
      end
    end
  end

  // RESULT PORT, RTL AND MUTANT
  wire         gold_rs_valid;
  wire         gold_rs_last;
  wire [15:0]  gold_rs_tag;
  wire [127:0] gold_rs_data;
  wire         gold_beat_pulse;
  wire         gold_busy;
  wire         mutant_rw_free;
  wire         mutant_rs_valid;
  wire         mutant_rs_last;
  wire [15:0]  mutant_rs_tag;
  wire [127:0] mutant_rs_data;
  wire         mutant_beat_pulse;
  wire         mutant_busy;

  oei_result_out_select u_gold (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .mutant     (2'd0),
    .rw_en      (rw_en),
    .rw_index   (rw_index),
    .rw_data    (rw_data),
    .rw_commit  (rw_commit),
    .rw_count   (rw_count),
    .rw_tag     (rw_tag),
    .rw_free    (gold_rw_free),
    .rs_valid   (gold_rs_valid),
    .rs_ready   (rs_ready),
    .rs_last    (gold_rs_last),
    .rs_tag     (gold_rs_tag),
    .rs_data    (gold_rs_data),
    .beat_pulse (gold_beat_pulse),
    .busy       (gold_busy)
  );

  oei_result_out_select u_mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .mutant     (MUTANT[1:0]),
    .rw_en      (rw_en),
    .rw_index   (rw_index),
    .rw_data    (rw_data),
    .rw_commit  (rw_commit),
    .rw_count   (rw_count),
    .rw_tag     (rw_tag),
    .rw_free    (mutant_rw_free),
    .rs_valid   (mutant_rs_valid),
    .rs_ready   (rs_ready),
    .rs_last    (mutant_rs_last),
    .rs_tag     (mutant_rs_tag),
    .rs_data    (mutant_rs_data),
    .beat_pulse (mutant_beat_pulse),
    .busy       (mutant_busy)
  );

  // EQUAL OUTPUTS IN EVERY STEP AFTER THE FIRST RESET
  // The data path of the result port only moves whole 32-bit words, so bit SLICE of every word
  // has its own flip-flops and multiplexers. Each task checks one such slice, which keeps the
  // other slices out of its cone, and the Makefile runs all 32.
  always @(*) begin
    if (reset_seen) begin
      assert (mutant_rw_free == gold_rw_free);
      assert (mutant_rs_valid == gold_rs_valid);
      assert (mutant_rs_last == gold_rs_last);
      assert (mutant_rs_tag == gold_rs_tag);
      assert (mutant_beat_pulse == gold_beat_pulse);
      assert (mutant_busy == gold_busy);
    end
  end

  genvar word;

  generate
    for (word = 0; word < 4; word = word + 1) begin : g_slice
      always @(*) begin
        if (reset_seen) begin
          assert (mutant_rs_data[32 * word + SLICE] == gold_rs_data[32 * word + SLICE]);
        end
      end
    end
  endgenerate

endmodule
