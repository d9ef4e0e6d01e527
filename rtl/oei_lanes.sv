// Coulomb lane array: program issue, scratch banks, crossbar, lanes, packet loader and job control.
module oei_lanes
  import oei_pkg::*;
#(
  parameter int BANK_BITS = (BANKS > 4) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // jobs
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [1:0]           job_la,
  input  logic [1:0]           job_lb,
  input  logic [2:0]           job_slot,
  input  logic [5:0]           job_bodies,
  input  logic [15:0]          job_tag,
  output logic                 job_done,
  output logic                 busy,

  // charge packets
  input  logic                 pk_valid,
  output logic                 pk_ready,
  input  logic [255:0]         pk_data,

  // coefficient rows
  output logic                 coef_read,
  output logic [5:0]           coef_row,
  input  logic [255:0]         coef_data,         // registered row, two cycles after coef_read

  // result buffer
  output logic [LANES-1:0]     rw_en,
  output logic [6*LANES-1:0]   rw_index,
  output logic [32*LANES-1:0]  rw_data,
  output logic                 rw_commit,
  output logic [5:0]           rw_count,
  output logic [15:0]          rw_tag,
  input  logic                 rw_free
);

  // CLOCK GATE
  logic gated_clk;
  logic job_busy;
  logic issue_active;
  logic loader_busy;

  assign busy = job_busy | issue_active | loader_busy;

  oei_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst | pk_valid | job_valid | rw_commit),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // JOB CONTROL
  logic                           body_request;
  logic                           body_first;
  logic [2:0]                     body_order;
  logic                           body_start;
  logic                           body_loaded;
  logic                           contract_request;
  logic [2:0]                     shell_class;
  logic                           contract_start;
  logic                           contract_finished;
  logic [5:0]                     slot_row;
  logic [3:0]                     program_coef_row;
  logic [LANES-1:0]               write_valid;
  logic [LANES-1:0]               write_result;
  logic [LANES-1:0][BANK_BITS-1:0] write_bank;
  logic [LANES-1:0][5:0]          write_row;
  logic [LANES-1:0]               write_word;
  logic [LANES-1:0][31:0]         lane_result;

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

  // ISSUE
  logic [BANKS-1:0]                bank_read;
  logic [BANKS-1:0][5:0]           bank_read_row;
  logic [LANES-1:0][4:0]           operand_a;
  logic [LANES-1:0]                operand_parity;
  logic [LANES-1:0][BANK_BITS-1:0] operand_b_bank;
  logic [LANES-1:0]                operand_b_word;
  logic [LANES-1:0]                operand_c_use;
  logic [LANES-1:0][BANK_BITS-1:0] operand_c_bank;
  logic [LANES-1:0]                operand_c_word;
  logic [LANES-1:0]                issue_valid;
  logic [LANES-1:0]                issue_result;
  logic [LANES-1:0][BANK_BITS-1:0] issue_bank;
  logic [LANES-1:0][5:0]           issue_row;
  logic [LANES-1:0]                issue_word;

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
    .coef_read         (coef_read),
    .coef_row          (program_coef_row),
    .bank_read         (bank_read),
    .bank_read_row     (bank_read_row),
    .operand_a         (operand_a),
    .operand_parity    (operand_parity),
    .operand_b_bank    (operand_b_bank),
    .operand_b_word    (operand_b_word),
    .operand_c_use     (operand_c_use),
    .operand_c_bank    (operand_c_bank),
    .operand_c_word    (operand_c_word),
    .issue_valid       (issue_valid),
    .issue_result      (issue_result),
    .issue_bank        (issue_bank),
    .issue_row         (issue_row),
    .issue_word        (issue_word),
    .write_valid       (write_valid),
    .write_result      (write_result),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_word        (write_word)
  );

  assign coef_row = slot_row + {2'b00, program_coef_row};

  // SCRATCH AND CROSSBAR
  logic [BANKS-1:0][63:0]  bank_data;
  logic [BANKS-1:0]        next_write;
  logic [BANKS-1:0][5:0]   next_write_row;
  logic [BANKS-1:0][1:0]   next_write_word;
  logic [BANKS-1:0][63:0]  next_write_data;
  logic [LANES-1:0][31:0]  operand_b;
  logic [LANES-1:0][31:0]  operand_c;
  logic                    load_valid;
  logic [BANK_BITS-1:0]    load_bank;
  logic [5:0]              load_row;
  logic [1:0]              load_mask;
  logic [63:0]             load_data;
  logic                    load_grant;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][5:0]   bank_write_row;
  logic [BANKS-1:0][1:0]   bank_write_word;

  oei_scratch u_scratch (
    .clk             (gated_clk),
    .rst             (rst),
    .bank_read       (bank_read),
    .bank_read_row   (bank_read_row),
    .bank_data       (bank_data),
    .next_write      (next_write),
    .next_write_row  (next_write_row),
    .next_write_word (next_write_word),
    .next_write_data (next_write_data),
    .write_enable    (bank_write),
    .write_row       (bank_write_row),
    .write_word      (bank_write_word)
  );

  oei_xbar u_xbar (
    .bank_data       (bank_data),
    .operand_b_bank  (operand_b_bank),
    .operand_b_word  (operand_b_word),
    .operand_c_use   (operand_c_use),
    .operand_c_bank  (operand_c_bank),
    .operand_c_word  (operand_c_word),
    .operand_b       (operand_b),
    .operand_c       (operand_c),
    .write_valid     (write_valid),
    .write_result    (write_result),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_word      (write_word),
    .lane_result     (lane_result),
    .load_valid      (load_valid),
    .load_bank       (load_bank),
    .load_row        (load_row),
    .load_mask       (load_mask),
    .load_data       (load_data),
    .load_grant      (load_grant),
    .next_write      (next_write),
    .next_write_row  (next_write_row),
    .next_write_word (next_write_word),
    .next_write_data (next_write_data)
  );

  // PACKET LOADER
  logic [LANES-1:0] xyz_write;
  logic             xyz_parity;
  logic             xyz_slot;
  logic [95:0]      xyz_data;

  oei_loader u_loader (
    .clk         (gated_clk),
    .rst         (rst),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .pk_data     (pk_data),
    .body_start  (body_start),
    .body_loaded (body_loaded),
    .busy        (loader_busy),
    .load_valid  (load_valid),
    .load_bank   (load_bank),
    .load_row    (load_row),
    .load_mask   (load_mask),
    .load_data   (load_data),
    .load_grant  (load_grant),
    .xyz_write   (xyz_write),
    .xyz_parity  (xyz_parity),
    .xyz_slot    (xyz_slot),
    .xyz_data    (xyz_data)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    oei_lane u_lane (
      .clk            (gated_clk),
      .xyz_write      (xyz_write[l]),
      .xyz_parity     (xyz_parity),
      .xyz_slot       (xyz_slot),
      .xyz_data       (xyz_data),
      .operand_a      (operand_a[l]),
      .operand_parity (operand_parity[l]),
      .operand_b      (operand_b[l]),
      .operand_c      (operand_c[l]),
      .coef_row       (coef_data),
      .result         (lane_result[l])
    );
  end

  // PLANNED WRITE CHECK
  // Each issued destination is delayed by its own chain and compared with the bank write nine cycles later.
  logic [8:0][BANKS-1:0]      planned;
  logic [8:0][BANKS-1:0][5:0] planned_row;
  logic [8:0][BANKS-1:0][1:0] planned_word;
  logic [BANKS-1:0]           issue_write;
  logic [BANKS-1:0][5:0]      issue_write_row;
  logic [BANKS-1:0][1:0]      issue_write_word;

  always_comb begin
    issue_write = '0;
    issue_write_row = '0;
    issue_write_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_valid[l] & ~issue_result[l]) begin
        issue_write[issue_bank[l]] = 1'b1;
        issue_write_row[issue_bank[l]] = issue_row[l];
        issue_write_word[issue_bank[l]] = {issue_word[l], ~issue_word[l]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      planned <= '0;
    end else begin
      planned[0] <= issue_write;
      for (int s = 1; s < 9; s++) begin
        planned[s] <= planned[s-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    planned_row[0] <= issue_write_row;
    planned_word[0] <= issue_write_word;
    for (int s = 1; s < 9; s++) begin
      planned_row[s] <= planned_row[s-1];
      planned_word[s] <= planned_word[s-1];
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      if (planned[8][k]) begin
        assert (bank_write[k] & (bank_write_row[k] == planned_row[8][k]) & (bank_write_word[k] == planned_word[8][k]))
          else $error("bank %0d misses the write planned nine cycles after its read", k);
      end
    end
  end

endmodule
