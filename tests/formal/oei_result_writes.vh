// WRITES AND COMMITS ON RW_*
wire [2:0] write_hits = {rw_en[2] && rw_index[17:12] == WORD, rw_en[1] && rw_index[11:6] == WORD,
                         rw_en[0] && rw_index[5:0] == WORD};
reg written = 1'b0;                      // word WORD presented since the last reset

always @(posedge clk) begin
  written <= !rst && (written || write_hits != 3'b000);
end

// A commit that sends word WORD comes after a write of that word since the reset.
wire written_before_commit = !(rw_commit && rw_count > WORD) || written || write_hits != 3'b000;

// Lane 2 writes word WORD while lanes 0 and 1 do not, the only case where oei_result_out.sv:79
// changes the data.
wire lane2_alone = write_hits == 3'b100;

// Result words are written and committed only while the result port reports its buffer free.
wire writes_while_free = !(rw_en != 3'b000 || rw_commit) || rw_free;
