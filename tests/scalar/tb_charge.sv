// Testbench of oei_charge_front and oei_boys together: table load, jobs, packets and table reads.
module tb_charge;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         fe_job_valid = 1'b0;
  logic         fe_job_ready;
  logic         fe_job_half;
  logic [7:0]   fe_job_count;
  logic [191:0] fe_job_const;
  logic         cm_rd_req;
  logic [7:0]   cm_rd_addr;
  logic         cm_rd_gnt;
  logic         cm_rd_valid;
  logic [127:0] cm_rd_data;
  logic         lk_start;
  logic         lk_current;
  logic         lk_reg_enable;
  logic [4:0]   lk_reg_dest;
  logic         lk_packet_enable;
  logic [2:0]   lk_packet_slot;
  logic [1:0]   lk_packet_word;
  logic [31:0]  lk_data;
  logic         lk_ready;
  logic         pk_valid;
  logic         pk_ready;
  logic [255:0] pk_data;
  logic         tb_req = 1'b0;
  logic         tb_write = 1'b0;
  logic         tb_sel = 1'b0;
  logic [7:0]   tb_point = 8'd0;
  logic [127:0] tb_wdata = '0;
  logic         tb_gnt;
  logic         tb_rvalid;
  logic [127:0] tb_rdata;

  logic [127:0] charges [0:255];
  logic [127:0] table_rows [0:511];     // row 2k + sel
  logic [200:0] jobs [0:63];
  int           job_count;
  int           stall_percent;
  int           out;
  int           cycle = 0;
  int           packets = 0;
  int           expected_packets;
  int           table_errors = 0;
  int           row_errors = 0;
  int           table_reads = 0;
  int           first_packet = -1;
  logic [1:0]   read_pipe = 2'b00;
  logic [7:0]   read_address [2];
  logic         loading = 1'b1;
  logic [1:0]   tb_pipe = 2'b00;
  logic [8:0]   tb_expect [2];

  oei_charge_front u_front (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .fe_job_valid     (fe_job_valid),
    .fe_job_ready     (fe_job_ready),
    .fe_job_half      (fe_job_half),
    .fe_job_count     (fe_job_count),
    .fe_job_const     (fe_job_const),
    .cm_rd_req        (cm_rd_req),
    .cm_rd_addr       (cm_rd_addr),
    .cm_rd_gnt        (cm_rd_gnt),
    .cm_rd_valid      (cm_rd_valid),
    .cm_rd_data       (cm_rd_data),
    .lk_start         (lk_start),
    .lk_current       (lk_current),
    .lk_reg_enable    (lk_reg_enable),
    .lk_reg_dest      (lk_reg_dest),
    .lk_packet_enable (lk_packet_enable),
    .lk_packet_slot   (lk_packet_slot),
    .lk_packet_word   (lk_packet_word),
    .lk_data          (lk_data),
    .lk_ready         (lk_ready)
  );

  oei_boys u_boys (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .lk_start         (lk_start),
    .lk_current       (lk_current),
    .lk_reg_enable    (lk_reg_enable),
    .lk_reg_dest      (lk_reg_dest),
    .lk_packet_enable (lk_packet_enable),
    .lk_packet_slot   (lk_packet_slot),
    .lk_packet_word   (lk_packet_word),
    .lk_data          (lk_data),
    .lk_ready         (lk_ready),
    .pk_valid         (pk_valid),
    .pk_ready         (pk_ready),
    .pk_data          (pk_data),
    .tb_req           (tb_req),
    .tb_write         (tb_write),
    .tb_sel           (tb_sel),
    .tb_point         (tb_point),
    .tb_wdata         (tb_wdata),
    .tb_gnt           (tb_gnt),
    .tb_rvalid        (tb_rvalid),
    .tb_rdata         (tb_rdata)
  );

  always #5 clk = ~clk;

  // Charge memory port: granted at once, data two cycles after the grant
  assign cm_rd_gnt = cm_rd_req;

  always_ff @(posedge clk) begin
    read_pipe <= {read_pipe[0], cm_rd_req};
    read_address[0] <= cm_rd_addr;
    read_address[1] <= read_address[0];
    cycle <= cycle + 1;
  end

  always_comb begin
    cm_rd_valid = read_pipe[1];
    cm_rd_data = read_pipe[1] ? charges[read_address[1]] : 'x;
  end

  // Packets out, and table reads checked against the loaded rows
  always @(negedge clk) begin
    pk_ready = ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (!rst && pk_valid && pk_ready) begin
      $fwrite(out, "%0d %064x\n", cycle, pk_data);
      packets <= packets + 1;
      if (first_packet < 0) begin
        first_packet <= cycle;
      end
    end
    tb_pipe <= {tb_pipe[0], tb_req & tb_gnt & !tb_write};
    tb_expect[0] <= {tb_point, tb_sel};
    tb_expect[1] <= tb_expect[0];
    if (!rst && tb_rvalid) begin
      table_reads <= table_reads + 1;
      if (!tb_pipe[1] || tb_rdata !== table_rows[tb_expect[1]]) begin
        table_errors <= table_errors + 1;
      end
    end
  end

  // Each engine's row register changes only at the load that follows a read of its own engine,
  // three cycles after the read.
  logic [2:0]   own_read [2];
  logic [223:0] previous_row [2];

  always @(posedge clk) begin
    own_read[0] <= {own_read[0][1:0], u_boys.engine_read0};
    own_read[1] <= {own_read[1][1:0], u_boys.engine_read1};
    previous_row[0] <= u_boys.row0;
    previous_row[1] <= u_boys.row1;
    if (!rst && !loading) begin
      if (u_boys.row0 !== previous_row[0] && !own_read[0][2]) begin
        row_errors <= row_errors + 1;
      end
      if (u_boys.row1 !== previous_row[1] && !own_read[1][2]) begin
        row_errors <= row_errors + 1;
      end
    end
  end

  // Register port traffic: the whole table first, then random reads while jobs run
  task automatic table_access(input logic write, input logic [8:0] row);
    @(negedge clk);
    tb_req = 1'b1;
    tb_write = write;
    tb_sel = row[0];
    tb_point = row[8:1];
    tb_wdata = table_rows[row];
    while (!tb_gnt) @(negedge clk);
    @(negedge clk);
    tb_req = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("jobs=%d", job_count) || !$value$plusargs("stall=%d", stall_percent)
        || !$value$plusargs("packets=%d", expected_packets)) begin
      $fatal(1, "no +jobs, +stall or +packets");
    end
    $readmemh("charges.hex", charges);
    $readmemh("table.hex", table_rows);
    $readmemh("jobs.hex", jobs);
    out = $fopen("packets_out.txt", "w");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int row = 0; row < 512; row++) begin
      table_access(1'b1, 9'(row));
    end
    loading = 1'b0;
    fork
      begin
        for (int j = 0; j < job_count; j++) begin
          @(negedge clk);
          fe_job_valid = 1'b1;
          fe_job_half = jobs[j][200];
          fe_job_count = jobs[j][199:192];
          fe_job_const = jobs[j][191:0];
          #1;
          while (!fe_job_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          fe_job_valid = 1'b0;
        end
      end
      begin
        while (packets < expected_packets && cycle < 400000) begin
          repeat ($urandom_range(40, 1)) @(negedge clk);
          table_access(1'b0, 9'($urandom_range(511)));
        end
      end
    join
    while (packets < expected_packets && cycle < 400000) @(posedge clk);
    repeat (20) @(posedge clk);
    $fwrite(out, "cycles %0d first %0d packets %0d table_reads %0d table_errors %0d row_errors %0d\n",
            cycle, first_packet, packets, table_reads, table_errors, row_errors);
    $fclose(out);
    $finish;
  end

endmodule
