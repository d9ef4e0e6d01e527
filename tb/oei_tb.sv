// Self-checking top-level testbench of the oei engine, run from the case files of the model.
module oei_tb;
  import oei_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 16384;
  localparam int TABLE_WORDS = 2048;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam real REG_PERIOD = 10.0;            // ns, 100 MHz
  localparam real REG_PHASE = 3.7;              // first reg_clk rise, unrelated to clk
  localparam real CORE_RESET_NS = 40.0;         // minimum rst_n length
  localparam real REG_RESET_NS = 40.0;          // minimum reg_rst_n length
  localparam int CORE_ACT_CYCLES = 5;           // clk edges after rst_n falls before outputs are judged
  localparam int REG_ACT_CYCLES = 4;            // reg_clk edges after reg_rst_n falls
  localparam int RELEASE_LOW_CYCLES = 3;        // wk_ready stays low this many edges after rst_n rises
  localparam int REG_TIMEOUT = 400;             // reg_clk cycles for one handshake phase
  localparam real LIMIT_NS = 400000.0;          // longest wait for one case to go through

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_PAIRS_DONE = 16'h0010;
  localparam logic [15:0] ADDR_BLOCKS_DONE = 16'h0011;
  localparam logic [15:0] ADDR_BEATS_OUT = 16'h0012;
  localparam logic [15:0] ADDR_ERRORS = 16'h0013;
  localparam logic [15:0] ADDR_BUSY = 16'h0014;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h0E1A_0001;
  localparam int KNOWN_POINT = 120;

  // CLOCKS, RESETS AND PORTS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic wk_valid;
  logic wk_ready;
  logic [1:0] wk_kind;
  logic [255:0] wk_data;
  logic rs_valid;
  logic rs_ready;
  logic rs_last;
  logic [15:0] rs_tag;
  logic [127:0] rs_data;
  logic rp_req;
  logic rp_ack;
  logic rp_write;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;
  logic [31:0] rp_rdata;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  oei dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .wk_valid(wk_valid),
    .wk_ready(wk_ready),
    .wk_kind(wk_kind),
    .wk_data(wk_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_last(rs_last),
    .rs_tag(rs_tag),
    .rs_data(rs_data),
    .rp_req(rp_req),
    .rp_ack(rp_ack),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_rdata(rp_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  logic tests_go;
  string case_name;
  real clk_period;
  int seed;
  int error_count;
  logic [31:0] main_random;
  logic [31:0] work_random;
  logic [31:0] ready_random;
  longint core_cycle;

  // CASE DATA
  logic [259:0] work_beats [MAX_BEATS];   // kind digit, then wk_data
  logic [147:0] expected [MAX_RESULTS];   // rs_last digit, rs_tag, rs_data
  logic [259:0] stream [MAX_BEATS];       // beats as sent, with injected ones
  logic [32:0] table_file [TABLE_WORDS];  // bit 32 marks a missing line
  logic [31:0] table_words [TABLE_WORDS];
  logic [7:0] points [256];
  logic [255:0] descriptor_rows [256];
  logic point_used [256];
  int beat_count;
  int result_count;
  int stream_count;
  int point_count;

  // Totals the work stream should produce, from its own parse.
  int parsed_errors;
  int parsed_pairs;
  int parsed_pair_blocks;
  int parsed_beats;
  longint parsed_pair_charges;
  int first_charge_beat;

  // WORK DRIVER STATE
  int work_first;
  int work_end;
  int work_index;
  int work_gap_percent;
  logic work_restart;
  longint first_charge_cycle;
  real first_charge_time;

  // RESULT MONITOR STATE
  logic monitor_on;
  int result_index;
  int result_limit;
  int ready_mode;                          // 0 always ready, 1 random with long stalls
  logic ready_hold;                        // rs_ready held low
  longint last_result_cycle;
  real last_result_time;
  logic rs_held;
  logic [144:0] rs_held_beat;

  // RESET TRACKING
  int core_low_cycles;
  int core_high_cycles;
  logic core_reset_acted;
  int release_low_edges;
  int reg_low_cycles;
  int reg_high_cycles;
  logic reg_reset_acted;
  logic req_sampled;
  logic ack_sampled;

  // REGISTER HOST STATE
  logic traffic_request;                   // table accesses run beside the work stream
  logic poll_request;                      // counter reads run beside the work stream
  real req_rise_time;
  real ack_seen_time;
  int ack_wait_cycles;
  int transfer_cycles;

  // SHADOW OF THE TABLE
  logic [31:0] table_shadow [TABLE_WORDS];
  logic [31:0] pattern_words [TABLE_WORDS];
  logic [31:0] staging_shadow [8];

  // HELPERS

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + (xorshift(main_random) % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_wide(inout logic [31:0] state);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = xorshift(state);
    end
    return value;
  endfunction

  function automatic int class_values(int l);
    return (l == 0) ? 1 : (l == 1) ? 3 : 6;
  endfunction

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (error_count == 200) begin
      $display("ERROR too many errors, run stopped");
      finish_run();
    end
  endtask

  // The run ends at the end of this time step, so the caller is parked to keep anything
  // after it from printing.
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
    forever @(posedge clk);
  endtask

  task automatic note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endtask

  // CLOCKS

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(REG_PHASE);
        forever begin
          reg_clk = 1'b1;
          #(REG_PERIOD / 2.0);
          reg_clk = 1'b0;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // CASE FILES

  task automatic load_table_file();
    foreach (table_file[i]) table_file[i] = {1'b1, 32'h0};
    $readmemh("tests/cases/table.hex", table_file);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (table_file[i][32]) begin
        report_error($sformatf("tests/cases/table.hex is missing or short (line %0d)", i));
        finish_run();
      end
      table_words[i] = table_file[i][31:0];
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (work_beats[i]) work_beats[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    $readmemh({folder, "work.hex"}, work_beats);
    $readmemh({folder, "results.hex"}, expected);
    beat_count = 0;
    while (beat_count < MAX_BEATS && work_beats[beat_count][259:258] == 2'b00) begin
      beat_count++;
    end
    result_count = 0;
    while (result_count < MAX_RESULTS && expected[result_count][147:145] == 3'b000) begin
      result_count++;
    end
    if (beat_count == 0 || result_count == 0) begin
      report_error({"case ", name, " has no work beats or no results (missing files?)"});
      finish_run();
    end

    note($sformatf("case %s: %0d work beats, %0d result beats", name, beat_count, result_count));
  endtask

  function automatic logic [259:0] command_beat(logic [255:0] data);
    return {4'h2, data};
  endfunction

  function automatic logic [259:0] group_command(int first, int count, int la, int lb);
    logic [255:0] data;
    data = '0;
    data[3:0] = CMD_GROUP;
    data[15:8] = 8'(first);
    data[18:16] = 3'(count);
    data[21:20] = 2'(la);
    data[23:22] = 2'(lb);
    return command_beat(data);
  endfunction

  function automatic logic [259:0] block_command(int charges, logic last);
    logic [255:0] data;
    data = '0;
    data[3:0] = CMD_BLOCK;
    data[14:8] = 7'(charges - 1);
    data[15] = last;
    return command_beat(data);
  endfunction

  function automatic logic [259:0] pairs_command(int pointer);
    logic [255:0] data;
    data = '0;
    data[3:0] = CMD_PAIRS;
    data[15:8] = 8'(pointer);
    return command_beat(data);
  endfunction

  function automatic logic [259:0] reserved_beat();
    return {4'h3, random_wide(main_random)};
  endfunction

  function automatic logic [259:0] bad_opcode_beat();
    logic [255:0] data;
    data = random_wide(main_random);
    data[3:0] = 4'(pick(4, 15));
    return command_beat(data);
  endfunction

  task automatic stream_add(input logic [259:0] beat);
    if (stream_count >= MAX_BEATS) begin
      report_error("work stream too long for the bench");
      finish_run();
    end
    stream[stream_count] = beat;
    stream_count++;
  endtask

  // Build the stream from the case. With errors set, illegal beats are added where the
  // protocol says they change nothing: before the first beat (no group is open after reset),
  // between the charge beats of the dropped block and of the first block, and reserved and
  // unknown commands at the end. The GROUP and BLOCK commands inside a block are legal ones,
  // so they would open a group or start a block if the engine took them.
  // With rewrite set, every pair row is first filled with random descriptors, which the case
  // then overwrites, and right after the last GROUP the rows of that group are overwritten
  // again. Neither may change a result.
  task automatic build_stream(input logic with_errors, input logic lead_pairs, input logic rewrite = 1'b0);
    logic mid_block_done;
    int last_group;
    int pointer;
    int group_pointer;
    stream_count = 0;
    mid_block_done = 1'b0;
    last_group = -1;
    pointer = 0;
    group_pointer = 0;
    if (rewrite) begin
      for (int i = 0; i < beat_count; i++) begin
        if (work_beats[i][257:256] == KIND_PAIR) begin
          pointer = (pointer + 1) % 256;
        end else if (work_beats[i][257:256] == KIND_COMMAND && work_beats[i][3:0] == CMD_PAIRS) begin
          pointer = int'(work_beats[i][15:8]);
        end else if (work_beats[i][257:256] == KIND_COMMAND && work_beats[i][3:0] == CMD_GROUP) begin
          last_group = i;
          group_pointer = pointer;
        end
      end
      stream_add(pairs_command(0));
      for (int row = 0; row < 256; row++) begin
        stream_add({4'h0, random_wide(main_random)});
      end
      stream_add(pairs_command(0));
    end
    if (lead_pairs) begin
      stream_add(pairs_command(0));
    end
    if (with_errors) begin
      stream_add(reserved_beat());
      stream_add(bad_opcode_beat());
      stream_add(group_command(0, 0, 0, 0));
      stream_add(group_command(0, 6, 1, 1));
      stream_add(group_command(0, 2, 0, 1));
      stream_add(group_command(0, 1, 3, 0));
      stream_add({4'h1, random_wide(main_random)});
      stream_add(block_command(3, 1'b1));
      stream_add({4'h1, random_wide(main_random)});
      stream_add(group_command(0, 1, 0, 0));
      stream_add(block_command(2, 1'b0));
      stream_add({4'h1, random_wide(main_random)});
    end
    for (int i = 0; i < beat_count; i++) begin
      stream_add(work_beats[i]);
      if (i == last_group) begin
        stream_add(pairs_command(int'(work_beats[i][15:8])));
        for (int slot = 0; slot < int'(work_beats[i][18:16]); slot++) begin
          stream_add({4'h0, random_wide(main_random)});
        end
        stream_add(pairs_command(group_pointer));
      end
      if (with_errors && !mid_block_done && work_beats[i][257:256] == KIND_CHARGES && i + 1 < beat_count
          && work_beats[i + 1][257:256] == KIND_CHARGES) begin
        stream_add(reserved_beat());
        stream_add(group_command(pick(0, 255), pick(1, 5), 2, pick(0, 2)));
        stream_add(command_beat(256'(CMD_NOP)));
        stream_add(block_command(pick(1, 128), 1'(pick(0, 1))));
        mid_block_done = 1'b1;
      end
    end
    if (with_errors) begin
      stream_add(reserved_beat());
      stream_add(bad_opcode_beat());
    end
    parse_stream();
    find_points();
  endtask

  // Count what the stream must produce under the work protocol.
  task automatic parse_stream();
    logic group_open;
    int group_pairs;
    int group_values;
    int pending;
    logic block_legal;
    logic [1:0] kind;
    logic [255:0] data;
    int count;
    int la;
    int lb;
    parsed_errors = 0;
    parsed_pairs = 0;
    parsed_pair_blocks = 0;
    parsed_beats = 0;
    parsed_pair_charges = 0;
    first_charge_beat = -1;
    group_open = 1'b0;
    group_pairs = 0;
    group_values = 0;
    pending = 0;
    block_legal = 1'b0;
    for (int i = 0; i < stream_count; i++) begin
      kind = stream[i][257:256];
      data = stream[i][255:0];
      if (kind == KIND_CHARGES) begin
        if (pending > 0) begin
          pending--;
          if (block_legal && first_charge_beat < 0) begin
            first_charge_beat = i;
          end
        end else begin
          parsed_errors++;
        end
      end else if (kind == 2'd3) begin
        parsed_errors++;
      end else if (kind == KIND_COMMAND) begin
        case (data[3:0])
          CMD_NOP, CMD_PAIRS: begin
          end
          CMD_GROUP: begin
            count = int'(data[18:16]);
            la = int'(data[21:20]);
            lb = int'(data[23:22]);
            if (pending > 0 || count == 0 || count > 5 || la < lb || la == 3) begin
              parsed_errors++;
            end else begin
              group_open = 1'b1;
              group_pairs = count;
              group_values = class_values(la) * class_values(lb);
              parsed_pairs += count;
            end
          end
          CMD_BLOCK: begin
            if (pending > 0) begin
              parsed_errors++;
              continue;
            end
            count = int'(data[14:8]) + 1;
            pending = (count + 1) / 2;
            block_legal = group_open;
            if (!group_open) begin
              parsed_errors++;
            end else begin
              parsed_pair_blocks += group_pairs;
              parsed_beats += group_pairs * ((group_values + 3) / 4);
              parsed_pair_charges += longint'(group_pairs) * count;
              if (data[15]) begin
                group_open = 1'b0;
              end
            end
          end
          default: begin
            parsed_errors++;
          end
        endcase
      end
    end
    if (parsed_beats != result_count) begin
      report_error($sformatf("case %s: work stream implies %0d result beats, results.hex has %0d", case_name,
                             parsed_beats, result_count));
    end
  endtask

  // TABLE POINTS OF A STREAM
  // The table is loaded only where the stream can reach it: the point nearest each Boys
  // argument T = p |P - C|^2 and its two neighbours, which covers the FP32 rounding of T.
  // Blocks are padded with charges at the origin, so the origin is taken for every pair too.

  function automatic real fp_value(logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * (2.0 ** (real'(bits[30:23]) - 127.0));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  task automatic mark_point(input logic [255:0] descriptor, input logic [127:0] charge);
    real alpha;
    real beta;
    real p;
    real t;
    real distance [3];
    int nearest;
    alpha = fp_value(descriptor[127:96]);
    beta = fp_value(descriptor[255:224]);
    p = alpha + beta;
    if (!(p > 0.0)) begin
      return;
    end
    for (int axis = 0; axis < 3; axis++) begin
      distance[axis] = (alpha * fp_value(descriptor[32 * axis +: 32]) + beta * fp_value(descriptor[128 + 32 * axis +: 32]))
                       / p - fp_value(charge[32 * axis +: 32]);
    end
    t = p * (distance[0] * distance[0] + distance[1] * distance[1] + distance[2] * distance[2]);
    if (!(t >= 0.0 && t < 40.0)) begin
      return;
    end
    nearest = int'($floor(8.0 * t + 0.5));
    for (int k = nearest - 1; k <= nearest + 1; k++) begin
      if (k >= 0 && k <= 255) begin
        point_used[k] = 1'b1;
      end
    end
  endtask

  task automatic find_points();
    logic [255:0] group_rows [5];
    logic [255:0] data;
    logic [1:0] kind;
    logic group_open;
    logic block_legal;
    int group_pairs;
    int pending;
    int pointer;
    foreach (point_used[k]) point_used[k] = 1'b0;
    group_open = 1'b0;
    block_legal = 1'b0;
    group_pairs = 0;
    pending = 0;
    pointer = 0;
    for (int i = 0; i < stream_count; i++) begin
      kind = stream[i][257:256];
      data = stream[i][255:0];
      if (kind == KIND_PAIR) begin
        descriptor_rows[pointer] = data;
        pointer = (pointer + 1) % 256;
      end else if (kind == KIND_CHARGES && pending > 0) begin
        pending--;
        for (int slot = 0; slot < group_pairs && block_legal; slot++) begin
          mark_point(group_rows[slot], data[127:0]);
          mark_point(group_rows[slot], data[255:128]);
        end
      end else if (kind == KIND_COMMAND && data[3:0] == CMD_PAIRS) begin
        pointer = int'(data[15:8]);
      end else if (kind == KIND_COMMAND && data[3:0] == CMD_GROUP && pending == 0) begin
        if (data[18:16] != 0 && data[18:16] <= 5 && data[21:20] >= data[23:22] && data[21:20] != 3) begin
          group_open = 1'b1;
          group_pairs = int'(data[18:16]);
          for (int slot = 0; slot < group_pairs; slot++) begin
            group_rows[slot] = descriptor_rows[(int'(data[15:8]) + slot) % 256];
          end
        end
      end else if (kind == KIND_COMMAND && data[3:0] == CMD_BLOCK && pending == 0) begin
        pending = (int'(data[14:8]) + 2) / 2;
        block_legal = group_open;
        for (int slot = 0; slot < group_pairs && block_legal; slot++) begin
          mark_point(group_rows[slot], 128'h0);
        end
        if (data[15]) begin
          group_open = 1'b0;
        end
      end
    end
    point_count = 0;
    for (int k = 0; k < 256; k++) begin
      if (point_used[k]) begin
        points[point_count] = 8'(k);
        point_count++;
      end
    end
    note($sformatf("case %s: %0d beats in the stream, %0d table points to load", case_name, stream_count, point_count));
  endtask

  // WORK DRIVER
  // Beats change at the falling edge of clk and transfer at the rising edge. A beat stays
  // valid until it is taken, and gaps are only put between beats.
  task automatic run_work_driver();
    logic holding;
    holding = 1'b0;
    forever begin
      @(negedge clk);
      if (work_restart) begin
        work_index = work_first;
        work_restart = 1'b0;
        holding = 1'b0;
      end
      if (!holding) begin
        if (work_index < work_end && (work_gap_percent == 0 || (xorshift(work_random) % 100) >= work_gap_percent)) begin
          holding = 1'b1;
        end
      end
      if (holding) begin
        wk_valid = 1'b1;
        wk_kind = stream[work_index][257:256];
        wk_data = stream[work_index][255:0];
      end else begin
        wk_valid = 1'b0;
        wk_kind = 2'(xorshift(work_random));
        wk_data = random_wide(work_random);
      end
      @(posedge clk);
      if (wk_valid && wk_ready) begin
        if (work_index == first_charge_beat && first_charge_cycle < 0) begin
          first_charge_cycle = core_cycle;
          first_charge_time = $realtime;
        end
        work_index++;
        holding = 1'b0;
      end
    end
  endtask

  task automatic start_work(input int gap_percent);
    work_first = 0;
    work_end = stream_count;
    work_gap_percent = gap_percent;
    work_index = 0;
    work_restart = 1'b1;
    first_charge_cycle = -1;
  endtask

  task automatic wait_work_sent(input real limit_ns);
    real start;
    start = $realtime;
    while (work_index < work_end) begin
      @(posedge clk);
      if ($realtime - start > limit_ns) begin
        report_error($sformatf("work beats stalled at beat %0d of %0d", work_index, work_end));
        finish_run();
      end
    end
  endtask

  // RESULT MONITOR
  always @(negedge clk) begin
    if (ready_hold) begin
      rs_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      rs_ready <= 1'b1;
    end else begin
      rs_ready <= ready_next();
    end
  end

  int stall_left;

  function automatic logic ready_next();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if ((xorshift(ready_random) % 1000) < 4) begin
      stall_left = 50 + int'(xorshift(ready_random) % 1500);
      return 1'b0;
    end
    return (xorshift(ready_random) % 100) < 55;
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      check_result_port();
    end
  end

  task automatic check_result_port();
    logic [144:0] beat;
    beat = {rs_last, rs_tag, rs_data};

    // A stalled beat must hold until taken, unless a core reset came in between.
    if (rs_held && core_high_cycles > CORE_ACT_CYCLES) begin
      if (!rs_valid) begin
        report_error("rs_valid dropped before the beat was taken");
      end else if (beat !== rs_held_beat) begin
        report_error("result beat changed while stalled");
      end
    end

    if (rs_valid && rs_ready) begin
      if (result_index >= result_limit) begin
        report_error($sformatf("unexpected result beat tag %h last %b data %h", rs_tag, rs_last, rs_data));
      end else if (beat !== expected[result_index][144:0]) begin
        report_error($sformatf("%s result %0d: got last %b tag %h data %h, expected last %b tag %h data %h", case_name,
                               result_index, rs_last, rs_tag, rs_data, expected[result_index][144],
                               expected[result_index][143:128], expected[result_index][127:0]));
      end
      result_index++;
      last_result_cycle = core_cycle;
      last_result_time = $realtime;
    end
    rs_held = rs_valid && !rs_ready;
    rs_held_beat = beat;
  endtask

  task automatic expect_results();
    result_index = 0;
    result_limit = result_count;
  endtask

  task automatic wait_results(input real limit_ns);
    real start;
    start = $realtime;
    while (result_index < result_limit) begin
      @(posedge clk);
      if ($realtime - start > limit_ns) begin
        report_error($sformatf("%s: only %0d of %0d result beats arrived", case_name, result_index, result_limit));
        finish_run();
      end
    end

    // Strays would show within this window.
    repeat (200) @(posedge clk);
  endtask

  // RESET MONITORS
  // Outputs are judged only once a reset has been low long enough to act, so a random start
  // state in gate-level runs is never judged.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles <= core_low_cycles + 1;
      core_high_cycles <= 0;
      if (core_low_cycles >= CORE_ACT_CYCLES) begin
        core_reset_acted <= 1'b1;
        if (wk_ready) begin
          report_error("wk_ready high during core reset");
        end
        if (rs_valid) begin
          report_error("rs_valid high during core reset");
        end
      end
    end else begin
      core_low_cycles <= 0;
      core_high_cycles <= core_high_cycles + 1;
      if (core_reset_acted && core_high_cycles < release_low_edges && wk_ready) begin
        report_error("wk_ready high in the first cycles after core reset");
      end
      if (core_reset_acted && rs_valid && core_high_cycles < 4) begin
        report_error("rs_valid high right after core reset");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_cycles <= reg_low_cycles + 1;
      reg_high_cycles <= 0;
      if (reg_low_cycles >= REG_ACT_CYCLES) begin
        reg_reset_acted <= 1'b1;
        if (rp_ack) begin
          report_error("rp_ack high during register port reset");
        end
      end
    end else begin
      reg_low_cycles <= 0;
      reg_high_cycles <= reg_high_cycles + 1;
    end

    // Four-phase order: rp_ack rises only on a request and falls only once it is dropped.
    if (reg_reset_acted && reg_rst_n && reg_high_cycles > REG_ACT_CYCLES) begin
      if (rp_ack && !ack_sampled && !req_sampled) begin
        report_error("rp_ack rose with no request");
      end
      if (!rp_ack && ack_sampled && req_sampled) begin
        report_error("rp_ack fell while rp_req was high");
      end
    end
    req_sampled <= rp_req;
    ack_sampled <= rp_ack;
  end

  // REGISTER HOST
  // The host changes rp_* at the falling edge of reg_clk and samples rp_ack and rp_rdata at
  // the rising edge, so each side has half a period (the 5 ns port budget) to settle. The
  // host holds rp_req until it sees rp_ack, through any reset.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    rp_write = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    req_rise_time = $realtime;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!rp_ack && waited < REG_TIMEOUT);
    if (!rp_ack) begin
      report_error($sformatf("no rp_ack for %s of %h", write ? "write" : "read", address));
      finish_run();
    end
    read_data = rp_rdata;
    ack_seen_time = $realtime;
    ack_wait_cycles = waited;

    @(negedge reg_clk);
    rp_req = 1'b0;
    rp_write = 1'(xorshift(main_random));
    rp_addr = 16'(xorshift(main_random));
    rp_wdata = xorshift(main_random);
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack && waited < 2 * REG_TIMEOUT);
    if (rp_ack) begin
      report_error($sformatf("rp_ack stuck high after %s of %h", write ? "write" : "read", address));
      finish_run();
    end
    transfer_cycles = waited;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      report_error($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
    end
  endtask

  // TABLE ACCESS

  function automatic logic [15:0] table_address(int point, int word);
    return ADDR_TABLE + 16'(8 * point + word);
  endfunction

  // Model of the staging rule: a write lands in the staging register, and a write to word 3
  // or 7 copies that half of the staging register into the row its own address names.
  task automatic table_write(input int point, input int word, input logic [31:0] value);
    reg_write(table_address(point, word), value);
    staging_shadow[word] = value;
    if (word == 3 || word == 7) begin
      for (int w = word - 3; w <= word; w++) begin
        table_shadow[8 * point + w] = staging_shadow[w];
      end
    end
  endtask

  task automatic write_point(input int point, input logic shuffle, input logic use_pattern);
    int order [3];
    int swap;
    int other;
    for (int half = 0; half < 2; half++) begin
      order[0] = 0;
      order[1] = 1;
      order[2] = 2;
      if (shuffle) begin
        for (int i = 2; i > 0; i--) begin
          other = pick(0, i);
          swap = order[i];
          order[i] = order[other];
          order[other] = swap;
        end
      end
      for (int i = 0; i < 3; i++) begin
        table_write(point, 4 * half + order[i], table_value(point, 4 * half + order[i], use_pattern));
      end
      table_write(point, 4 * half + 3, table_value(point, 4 * half + 3, use_pattern));
    end
  endtask

  function automatic logic [31:0] table_value(int point, int word, logic use_pattern);
    return use_pattern ? pattern_words[8 * point + word] : table_words[8 * point + word];
  endfunction

  task automatic load_points(input logic shuffle);
    int order [256];
    int swap;
    int other;
    for (int i = 0; i < point_count; i++) begin
      order[i] = int'(points[i]);
    end
    if (shuffle) begin
      for (int i = point_count - 1; i > 0; i--) begin
        other = pick(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
    end
    for (int i = 0; i < point_count; i++) begin
      write_point(order[i], shuffle, 1'b0);
    end
  endtask

  task automatic check_table_rows(input int first, input int last, input string what);
    logic [31:0] data;
    for (int k = first; k <= last; k++) begin
      for (int w = 0; w < 8; w++) begin
        reg_read(table_address(k, w), data);
        if (data !== table_shadow[8 * k + w]) begin
          report_error($sformatf("%s: table point %0d word %0d reads %h, expected %h", what, k, w, data,
                                 table_shadow[8 * k + w]));
        end
      end
    end
  endtask

  // Table accesses while the Boys unit reads its memories, for as long as a stream runs.
  // Points that the stream never reaches get fresh rows. Points that it reaches are read, or
  // written again with the values they hold, so every result stays exact. Each read must
  // return the row as last committed. The loop is a process of its own and shares the
  // register host with the test only while the test waits for results.
  initial begin
    traffic_request = 1'b0;
    forever begin
      wait (traffic_request);
      table_accesses_in_flight(LIMIT_NS);
      traffic_request = 1'b0;
    end
  end

  task automatic table_accesses_in_flight(input real limit_ns);
    logic [31:0] data;
    real start;
    int point;
    int half;
    int reads;
    int commits;
    int rewrites;
    start = $realtime;
    reads = 0;
    commits = 0;
    rewrites = 0;
    while (work_index < work_end || result_index < result_limit) begin
      point = pick(0, 255);
      if (pick(0, 1) == 1) begin
        for (int tries = 0; tries < 8 && !point_used[point]; tries++) begin
          point = int'(points[pick(0, point_count - 1)]);
        end
      end
      if (point_used[point] && pick(0, 2) != 0) begin
        for (int w = 0; w < 8; w++) begin
          table_write(point, w, table_shadow[8 * point + w]);
        end
        rewrites++;
      end
      if (point_used[point]) begin
        for (int w = 0; w < 8; w++) begin
          reg_read(table_address(point, w), data);
          reads++;
          if (data !== table_shadow[8 * point + w]) begin
            report_error($sformatf("table point %0d word %0d reads %h while the engine works, expected %h", point, w,
                                   data, table_shadow[8 * point + w]));
          end
        end
      end else begin
        half = pick(0, 1);
        for (int w = 4 * half; w < 4 * half + 4; w++) begin
          table_write(point, w, xorshift(main_random));
        end
        commits++;
        for (int w = 4 * half; w < 4 * half + 4; w++) begin
          reg_read(table_address(point, w), data);
          reads++;
          if (data !== table_shadow[8 * point + w]) begin
            report_error($sformatf("table point %0d word %0d reads %h after a commit while the engine works, expected %h",
                                   point, w, data, table_shadow[8 * point + w]));
          end
        end
      end
      if ($realtime - start > limit_ns) begin
        report_error("table accesses outlast the stream");
        finish_run();
      end
    end
    note($sformatf("%0d table reads, %0d row commits and %0d rewrites of points in use while the engine worked",
                   reads, commits, rewrites));
  endtask

  // COUNTERS

  typedef struct {
    logic [31:0] pairs;
    logic [31:0] blocks;
    logic [31:0] beats;
    logic [31:0] errors;
  } counters_t;

  task automatic read_counters(output counters_t value);
    reg_read(ADDR_PAIRS_DONE, value.pairs);
    reg_read(ADDR_BLOCKS_DONE, value.blocks);
    reg_read(ADDR_BEATS_OUT, value.beats);
    reg_read(ADDR_ERRORS, value.errors);
  endtask

  task automatic wait_idle(input real limit_ns);
    logic [31:0] busy;
    real start;
    start = $realtime;
    busy = 32'h1;
    while (busy[0]) begin
      reg_read(ADDR_BUSY, busy);
      if ($realtime - start > limit_ns) begin
        report_error("BUSY stays set after the last result");
        finish_run();
      end
    end
    if (busy !== 32'h0) begin
      report_error($sformatf("BUSY reads %h, only bit 0 is defined", busy));
    end
  endtask

  task automatic check_counters(input counters_t baseline, input string what);
    counters_t after;
    read_counters(after);
    if (after.pairs - baseline.pairs != 32'(parsed_pairs)) begin
      report_error($sformatf("%s: PAIRS_DONE rose by %0d, expected %0d", what, after.pairs - baseline.pairs,
                             parsed_pairs));
    end
    if (after.blocks - baseline.blocks != 32'(parsed_pair_blocks)) begin
      report_error($sformatf("%s: BLOCKS_DONE rose by %0d, expected %0d", what, after.blocks - baseline.blocks,
                             parsed_pair_blocks));
    end
    if (after.beats - baseline.beats != 32'(result_count)) begin
      report_error($sformatf("%s: BEATS_OUT rose by %0d, expected %0d", what, after.beats - baseline.beats,
                             result_count));
    end
    if (after.errors - baseline.errors != 32'(parsed_errors)) begin
      report_error($sformatf("%s: ERRORS rose by %0d, expected %0d", what, after.errors - baseline.errors,
                             parsed_errors));
    end
  endtask

  // Reads of BEATS_OUT while results flow. A read must return a count between the beats seen
  // before rp_req rose and those seen when rp_ack came, and never less than the read before.
  logic [31:0] poll_baseline;

  initial begin
    poll_request = 1'b0;
    forever begin
      wait (poll_request);
      poll_counters(LIMIT_NS);
      poll_request = 1'b0;
    end
  end

  task automatic poll_counters(input real limit_ns);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] low;
    logic [31:0] high;
    real start;
    int polls;
    start = $realtime;
    previous = 32'h0;
    polls = 0;
    while (work_index < work_end || result_index < result_limit) begin
      low = 32'(result_index);
      reg_read(ADDR_BEATS_OUT, value);
      high = 32'(result_index);
      value = value - poll_baseline;
      polls++;
      if (value < low || value > high) begin
        report_error($sformatf("BEATS_OUT read %0d beats, outside the %0d to %0d seen around the read", value, low, high));
      end
      if (value < previous) begin
        report_error($sformatf("BEATS_OUT read %0d beats after %0d", value, previous));
      end
      previous = value;
      if ($realtime - start > limit_ns) begin
        report_error("counter reads outlast the stream");
        finish_run();
      end
    end
    note($sformatf("%0d reads of BEATS_OUT while results flowed", polls));
  endtask

  // CASE RUNS

  // Send a stream that build_stream has made, check every result beat and the counters.
  task automatic run_stream(input int gap_percent, input real limit_ns, input logic table_traffic = 1'b0,
                            input logic counter_polls = 1'b0);
    counters_t baseline;
    read_counters(baseline);
    poll_baseline = baseline.beats;
    expect_results();
    start_work(gap_percent);
    traffic_request = table_traffic;
    poll_request = counter_polls;
    wait_work_sent(limit_ns);
    wait_results(limit_ns);
    wait (!traffic_request && !poll_request);
    wait_idle(limit_ns);
    check_counters(baseline, case_name);
  endtask

  task automatic run_case(input string name, input logic with_errors, input logic lead_pairs,
                          input int gap_percent, input real limit_ns, input logic rewrite = 1'b0,
                          input logic counter_polls = 1'b0);
    load_case(name);
    build_stream(with_errors, lead_pairs, rewrite);
    load_points(1'b0);
    run_stream(gap_percent, limit_ns, 1'b0, counter_polls);
  endtask

  // RESETS

  // The engine drops everything it holds in a core reset, so the bench stops offering work
  // and expecting results once the reset has acted.
  task automatic stop_work();
    work_first = work_index;
    work_end = work_index;
    work_restart = 1'b1;
  endtask

  task automatic pulse_core_reset(input real delay_ns, input real length_ns);
    real fall;
    #(delay_ns);
    rst_n = 1'b0;
    fall = $realtime;
    repeat (CORE_ACT_CYCLES) @(posedge clk);
    stop_work();
    result_limit = result_index;
    #(fall + length_ns - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real delay_ns, input real length_ns);
    #(delay_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Both resets low from time zero, released in an order the seed picks.
  task automatic power_on_reset();
    real first;
    real second;
    first = 60.0 + real'(pick(0, 400)) / 10.0;
    second = real'(pick(0, 300)) / 10.0;
    #(first);
    if (pick(0, 1) == 1) begin
      rst_n = 1'b1;
      #(second);
      reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
      #(second);
      rst_n = 1'b1;
    end
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:2] !== 30'h0) begin
      report_error($sformatf("STATUS reads %h, bits above 1 must be zero", status));
    end
  endtask

  task automatic clear_abort();
    logic [31:0] status;
    reg_write(ADDR_STATUS, 32'h1);
    read_status(status);
    if (status[0] !== 1'b0) begin
      report_error("STATUS abort bit does not clear on a write of 1");
    end
  endtask

  // Fill staging words 0 to 2 with fresh values, so that a commit by word 3 is visible
  // against the row as it stands.
  task automatic prepare_commit(input int point, output logic [31:0] old_row [4], output logic [31:0] new_row [4]);
    for (int w = 0; w < 4; w++) begin
      reg_read(table_address(point, w), old_row[w]);
      table_shadow[8 * point + w] = old_row[w];
    end
    for (int w = 0; w < 3; w++) begin
      new_row[w] = ~old_row[w] ^ xorshift(main_random) & 32'hFFFF_0000;
      table_write(point, w, new_row[w]);
    end
    new_row[3] = ~old_row[3];
  endtask

  // Read the row back and decide whether the commit took place. A row that is neither the
  // old nor the committed one means a repeat or a stray write.
  task automatic commit_outcome(input int point, input logic [31:0] old_row [4], input logic [31:0] new_row [4],
                                input string what, output logic executed);
    logic [31:0] row [4];
    logic is_old;
    logic is_new;
    for (int w = 0; w < 4; w++) begin
      reg_read(table_address(point, w), row[w]);
    end
    is_old = 1'b1;
    is_new = 1'b1;
    for (int w = 0; w < 4; w++) begin
      is_old &= (row[w] === old_row[w]);
      is_new &= (row[w] === new_row[w]);
    end
    executed = is_new;
    if (!is_old && !is_new) begin
      report_error($sformatf("%s: point %0d row %h %h %h %h is neither the old nor the committed row", what, point,
                             row[3], row[2], row[1], row[0]));
    end
    for (int w = 0; w < 4; w++) begin
      table_shadow[8 * point + w] = row[w];
    end
  endtask

  // A row of known values that reads check against.
  task automatic write_known_point();
    for (int w = 0; w < 8; w++) begin
      table_write(KNOWN_POINT, w, 32'h5A00_0000 + 32'(w));
    end
  endtask

  // Core reset at every offset of one register transfer, in clk steps from rp_req rising to
  // past rp_ack falling. The transfer is a table commit, followed by a read of a known word
  // and a write. On odd steps these follow in the first reg_clk cycle after the reset and must
  // not be aborted. On even steps they follow at once, and STATUS is read between, so that
  // each abort is laid to its own transfer. A reserved work beat is offered once the reset
  // has acted and must be taken exactly once, after it.
  task automatic sweep_core_reset(input int steps);
    logic [31:0] old_row [4];
    logic [31:0] new_row [4];
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] known;
    logic commit_abort;
    logic follow_abort;
    logic executed;
    logic reset_done;
    logic after_reset;
    real offset;
    real reset_fall;
    real commit_ack;
    int point;
    for (int step = 0; step < steps; step++) begin
      point = 128 + (step % 96);
      prepare_commit(point, old_row, new_row);
      offset = real'(step) * clk_period + 0.29;
      after_reset = (step % 2 == 1);
      reset_done = 1'b0;
      reset_fall = 1.0e9;
      commit_abort = 1'b0;
      known = 32'h0;
      stream[0] = reserved_beat();
      stream_count = 1;
      fork
        begin
          reg_access(1'b1, table_address(point, 3), new_row[3], data);
          commit_ack = ack_seen_time;
          staging_shadow[3] = new_row[3];
          if (after_reset) begin
            wait (reset_done);
          end else begin
            read_status(status);
            commit_abort = status[0];
            if (commit_abort) begin
              clear_abort();
            end
          end
          reg_read(table_address(KNOWN_POINT, 1), known);
          table_write(point, 0, ~new_row[0]);
        end
        begin
          @(negedge reg_clk);
          #(offset);
          rst_n = 1'b0;
          reset_fall = $realtime;
          repeat (CORE_ACT_CYCLES) @(posedge clk);
          start_work(0);
          #(reset_fall + CORE_RESET_NS - $realtime);
          rst_n = 1'b1;
          reset_done = 1'b1;
        end
      join
      wait_work_sent(2000.0);
      repeat (10) @(posedge reg_clk);

      read_status(status);
      if (status[1] !== 1'b0) begin
        report_error("STATUS still shows the core in reset");
      end
      if (after_reset) begin
        commit_abort = status[0];
        follow_abort = 1'b0;
      end else begin
        follow_abort = status[0];
      end
      if (status[0] === 1'b1) begin
        clear_abort();
      end
      commit_outcome(point, old_row, new_row, $sformatf("core reset %0.2f ns into a table commit", offset), executed);
      if (commit_ack < reset_fall && commit_abort) begin
        report_error($sformatf("abort set at offset %0.2f ns although the commit ended before the reset", offset));
      end
      if (!commit_abort && !executed) begin
        report_error($sformatf("commit at offset %0.2f ns acknowledged without abort but not written", offset));
      end
      if (commit_abort && executed) begin
        report_error($sformatf("commit at offset %0.2f ns written although an abort was seen", offset));
        if (after_reset) begin
          note("the abort may also come from a request raised after the reset");
        end
      end
      if (!follow_abort && known !== table_shadow[8 * KNOWN_POINT + 1]) begin
        report_error($sformatf("read at offset %0.2f ns acknowledged without abort returned %h", offset, known));
      end

      // The reset clears the counters, and the reserved beat counts once.
      reg_read(ADDR_ERRORS, data);
      if (data !== 32'h1) begin
        report_error($sformatf("ERRORS reads %0d after a core reset and one reserved beat", data));
      end
    end
  endtask

  // Register port reset at every offset of one transfer. The host holds rp_req through the
  // reset, so a transfer that was not answered must be answered after it, with the abort bit.
  task automatic sweep_reg_reset(input int first_step, input int steps);
    logic [31:0] old_row [4];
    logic [31:0] new_row [4];
    logic [31:0] status;
    logic [31:0] data;
    logic executed;
    logic held;
    logic raised_in_reset;
    real offset;
    int point;
    for (int step = first_step; step < first_step + steps; step++) begin
      point = 128 + ((step - first_step) % 96);
      prepare_commit(point, old_row, new_row);
      offset = real'(step) * clk_period + 0.31;
      held = 1'b0;
      raised_in_reset = (offset < 0.0);
      fork
        begin
          if (raised_in_reset) begin
            wait (reg_low_cycles >= REG_ACT_CYCLES);
          end
          reg_access(1'b1, table_address(point, 3), new_row[3], data);
          staging_shadow[3] = new_row[3];
        end
        begin
          if (!raised_in_reset) begin
            @(negedge reg_clk);
            #(offset);
          end
          reg_rst_n = 1'b0;
          #(raised_in_reset ? REG_RESET_NS + 4.0 * REG_PERIOD : REG_RESET_NS);
          held = rp_req;
          reg_rst_n = 1'b1;
        end
      join

      read_status(status);
      commit_outcome(point, old_row, new_row, $sformatf("port reset %0.2f ns into a table commit", offset), executed);
      if (held && status[0] !== 1'b1) begin
        report_error($sformatf("request held through a port reset (offset %0.2f ns) answered without abort", offset));
      end
      if (!held && status[0] !== 1'b0) begin
        report_error($sformatf("abort set at offset %0.2f ns although the request ended before the reset did",
                               offset));
      end
      if (status[0] === 1'b0 && !executed) begin
        report_error($sformatf("commit at offset %0.2f ns acknowledged without abort but not written", offset));
      end
      if (raised_in_reset && executed) begin
        report_error("a request raised during the port reset was forwarded");
      end
      if (status[0] === 1'b1) begin
        clear_abort();
      end
    end
  endtask

  // A request in the first reg_clk cycle after reg_rst_n rises. Either it is taken, or it is
  // answered with abort and not forwarded, and it never runs twice.
  task automatic first_request_after_port_reset(input int count);
    logic [31:0] old_row [4];
    logic [31:0] new_row [4];
    logic [31:0] status;
    logic [31:0] data;
    logic executed;
    int point;
    for (int i = 0; i < count; i++) begin
      point = 224 + (i % 32);
      prepare_commit(point, old_row, new_row);
      @(negedge reg_clk);
      #(real'(pick(0, 900)) / 100.0);
      pulse_reg_reset(0.0, REG_RESET_NS);
      reg_access(1'b1, table_address(point, 3), new_row[3], data);
      staging_shadow[3] = new_row[3];
      read_status(status);
      commit_outcome(point, old_row, new_row, "request right after a port reset", executed);
      if (status[0] === 1'b1 && executed) begin
        report_error("request raised after the port reset was answered with abort but forwarded");
      end
      if (status[0] === 1'b0 && !executed) begin
        report_error("request raised after the port reset was acknowledged but not written");
      end
      if (status[0] === 1'b1) begin
        clear_abort();
      end
    end
  endtask

  // TESTS

  task automatic test_workload();
    string name;
    real cycles_per_charge;
    logic [31:0] busy;
    name = "workload";
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    load_case(name);
    build_stream(1'b0, 1'b0);
    load_points(1'b0);
    if (first_charge_beat < 0 || parsed_pair_charges == 0) begin
      report_error("workload case has no charges");
      finish_run();
    end
    expect_results();
    start_work(0);

    // A register read while the engine works must see it busy.
    repeat (200) @(posedge clk);
    reg_read(ADDR_BUSY, busy);
    if (busy !== 32'h1) begin
      report_error($sformatf("BUSY reads %h while the workload runs", busy));
    end
    wait_work_sent(LIMIT_NS);
    wait_results(LIMIT_NS);
    cycles_per_charge = real'(last_result_cycle - first_charge_cycle) / real'(parsed_pair_charges);
    $display("FIGURE dd_cycles_per_charge %0.3f", cycles_per_charge);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE workload_start_ns %0.1f", first_charge_time);
    $display("FIGURE workload_end_ns %0.1f", last_result_time);
    note($sformatf("%0d cycles for %0d pair-charges", last_result_cycle - first_charge_cycle, parsed_pair_charges));
    wait_idle(10000.0);
    check_counters_since_reset(name);
  endtask

  // After one case from reset, the counters hold exactly its totals.
  task automatic check_counters_since_reset(input string what);
    counters_t zero;
    zero.pairs = 0;
    zero.blocks = 0;
    zero.beats = 0;
    zero.errors = 0;
    check_counters(zero, what);
  endtask

  task automatic test_mixed();
    ready_mode = 0;
    run_case("mixed", 1'b0, 1'b0, 0, LIMIT_NS);
  endtask

  task automatic test_edges();
    run_case("boys_edges", 1'b0, 1'b0, 0, LIMIT_NS);
    run_case("kab", 1'b0, 1'b1, 0, LIMIT_NS);
    capture_run();
  endtask

  // Scan capture configuration: scan_mode high and scan_en low. The reset pins bypass their
  // synchronizers, so the core reset follows rst_n at the next edge. The mode changes while
  // the core is held in reset, as a tester does. The case runs again on the table already
  // loaded, and its results are checked without the register port, whose clock is clk now.
  // The stream of the last case is sent again as it stands, since it begins with PAIRS.
  task automatic capture_run();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_ACT_CYCLES) @(posedge clk);
    @(negedge clk);
    scan_mode = 1'b1;
    release_low_edges = 1;
    repeat (CORE_ACT_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Reset pulse of one cycle, seen at the next edge
    @(negedge clk);
    if (!wk_ready) begin
      report_error("wk_ready low in capture mode with no work offered");
    end
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (wk_ready) begin
      report_error("wk_ready still high one edge into a core reset in capture mode");
    end
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    expect_results();
    start_work(0);
    wait_work_sent(LIMIT_NS);
    wait_results(LIMIT_NS);
  endtask

  // Random back-pressure, one long hold of rs_ready and counter reads while results flow
  task automatic test_backpressure();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = "groups";
    end
    ready_mode = 1;
    fork
      run_case(name, 1'b0, 1'b0, 30, LIMIT_NS, 1'b0, 1'b1);
      hold_results();
    join
  endtask

  // Hold rs_ready low from the second result beat until the work port has refused a waiting
  // beat for HOLD_STALL cycles in a row. Every beat and result must come through afterwards.
  localparam int HOLD_STALL = 2000;

  task automatic hold_results();
    int stalled;
    int first_beat;
    longint start;
    wait (result_index >= 2);
    @(negedge clk);
    ready_hold = 1'b1;
    first_beat = work_index;
    start = core_cycle;
    stalled = 0;
    while (stalled < HOLD_STALL && work_index < work_end) begin
      @(posedge clk);
      stalled = (wk_valid && !wk_ready) ? stalled + 1 : 0;
    end
    note($sformatf("results held for %0d cycles at beat %0d, the work port took %0d beats meanwhile",
                   core_cycle - start, result_index, work_index - first_beat));
    if (stalled < HOLD_STALL) begin
      report_error("the work port did not stall while results were held");
    end
    @(negedge clk);
    ready_hold = 1'b0;
  endtask

  task automatic test_groups();
    ready_mode = 1;
    run_case("groups", 1'b1, 1'b0, 10, LIMIT_NS, 1'b1);
  endtask

  task automatic test_regport();

    // Identity, status and counters after reset
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    note($sformatf("ID read: rp_ack after %0d reg_clk cycles, transfer %0d cycles", ack_wait_cycles, transfer_cycles));
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(ADDR_PAIRS_DONE, 32'h0, "PAIRS_DONE after reset");
    note($sformatf("PAIRS_DONE read: rp_ack after %0d reg_clk cycles, transfer %0d cycles", ack_wait_cycles,
                   transfer_cycles));
    reg_expect(ADDR_BLOCKS_DONE, 32'h0, "BLOCKS_DONE after reset");
    reg_expect(ADDR_BEATS_OUT, 32'h0, "BEATS_OUT after reset");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after reset");
    reg_expect(ADDR_BUSY, 32'h0, "BUSY after reset");
    for (int a = 'h10; a <= 'h14; a++) begin
      reg_write(16'(a), xorshift(main_random));
    end
    reg_expect(ADDR_PAIRS_DONE, 32'h0, "PAIRS_DONE after a write");
    reg_expect(ADDR_ERRORS, 32'h0, "ERRORS after a write");
    reg_expect(ADDR_BUSY, 32'h0, "BUSY after a write");

    // Unused addresses
    check_unused(16'h0002);
    check_unused(16'h000F);
    check_unused(16'h0015);
    check_unused(16'h0FFF);
    check_unused(16'h1800);
    check_unused(16'h1FFF);
    check_unused(16'h8000);
    check_unused(16'hFFFF);

    // In-order load of a pattern, then the real table out of order over the same points,
    // each read back, then the integrals. The points are those of the case plus the rows
    // that the partial-row checks use.
    load_case("boys_edges");
    build_stream(1'b0, 1'b0);
    for (int k = 10; k <= 17; k++) begin
      if (!point_used[k]) begin
        points[point_count] = 8'(k);
        point_count++;
      end
    end
    for (int i = 0; i < TABLE_WORDS; i++) begin
      pattern_words[i] = xorshift(main_random);
    end
    for (int i = 0; i < point_count; i++) begin
      write_point(int'(points[i]), 1'b0, 1'b1);
    end
    check_point_rows("in-order load");
    check_partial_rows();
    load_points(1'b1);
    check_point_rows("out-of-order load");
    run_stream(0, LIMIT_NS, 1'b1);
  endtask

  task automatic check_point_rows(input string what);
    for (int i = 0; i < point_count; i++) begin
      check_table_rows(int'(points[i]), int'(points[i]), what);
    end
  endtask

  task automatic check_unused(input logic [15:0] address);
    reg_expect(address, 32'h0, "unused address");
    reg_write(address, xorshift(main_random));
    reg_expect(address, 32'h0, "unused address after a write");
  endtask

  task automatic check_partial_rows();
    logic [31:0] data;

    // Words written since the last commit replace staging words, the rest go in stale.
    table_write(10, 0, 32'hA000_0000);
    table_write(10, 1, 32'hA000_0001);
    table_write(10, 2, 32'hA000_0002);
    table_write(10, 3, 32'hA000_0003);
    table_write(11, 1, 32'hB000_0001);
    table_write(11, 3, 32'hB000_0003);
    check_table_rows(10, 11, "partial row, words 1 and 3");

    // The upper half commits on its own word 7.
    table_write(12, 4, 32'hC000_0004);
    table_write(12, 5, 32'hC000_0005);
    table_write(12, 6, 32'hC000_0006);
    table_write(12, 7, 32'hC000_0007);
    table_write(13, 7, 32'hD000_0007);
    check_table_rows(12, 13, "partial row, word 7 only");

    // A read returns the memory, not the staging register.
    table_write(14, 0, 32'hE000_0000);
    table_write(14, 4, 32'hE000_0004);
    check_table_rows(14, 14, "read of uncommitted words");

    // The commit goes to the row its own address names.
    table_write(15, 0, 32'hF000_0000);
    table_write(15, 1, 32'hF000_0001);
    table_write(15, 2, 32'hF000_0002);
    table_write(16, 3, 32'hF000_0003);
    check_table_rows(15, 16, "commit to another point");

    // Writes outside the table leave the staging register alone.
    for (int w = 0; w < 8; w++) begin
      reg_write(16'h1800 + 16'(w), xorshift(main_random));
    end
    table_write(17, 3, 32'h1700_0003);
    table_write(17, 7, 32'h1700_0007);
    check_table_rows(17, 17, "commit after writes outside the table");
    reg_read(16'h1800, data);
    if (data !== 32'h0) begin
      report_error("address past the table reads non-zero");
    end
  endtask

  // Case run under the resets, small enough to keep the runs short
  function automatic string traffic_case();
    string name;
    if (!$value$plusargs("traffic=%s", name)) begin
      name = "groups";
    end
    return name;
  endfunction

  task automatic test_reset_core();
    logic [31:0] status;
    logic [31:0] data;
    real fall;
    real release_time;
    real limit;
    int steps;
    int cut;

    // A long core reset shows live in STATUS, and reads of the port's own registers go on. A
    // table read raised during the reset waits for its end and is then answered normally.
    write_known_point();
    rst_n = 1'b0;
    repeat (40) @(posedge reg_clk);
    read_status(status);
    if (status[1] !== 1'b1) begin
      report_error("STATUS does not show the core in reset");
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    release_time = 0.0;
    fork
      reg_read(table_address(KNOWN_POINT, 2), data);
      begin
        repeat (20) @(posedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (release_time == 0.0 || ack_seen_time < release_time) begin
      report_error("table read raised during a core reset was answered before the reset ended");
    end
    if (data !== table_shadow[8 * KNOWN_POINT + 2]) begin
      report_error($sformatf("table read raised during a core reset returned %h", data));
    end
    repeat (20) @(posedge reg_clk);
    read_status(status);
    if (status !== 32'h0) begin
      report_error($sformatf("STATUS reads %h after a core reset with a table read waiting", status));
    end

    // Every offset of a register transfer, as long as a table write takes
    write_known_point();
    steps = transfer_cycles * int'(REG_PERIOD / clk_period) + 12;
    note($sformatf("core reset sweep over %0d offsets, transfer %0d reg_clk cycles", steps, transfer_cycles));
    sweep_core_reset(steps);

    // Mid-traffic: results and work beats both flowing
    ready_mode = 1;
    load_case(traffic_case());
    build_stream(1'b0, 1'b0);
    load_points(1'b0);
    expect_results();
    start_work(5);
    cut = result_count / 3 + 1;
    limit = $realtime + LIMIT_NS;
    while (result_index < cut) begin
      @(posedge clk);
      if ($realtime > limit) begin
        report_error("case did not reach the reset point");
        finish_run();
      end
    end
    if (work_index >= work_end) begin
      report_error("every work beat was taken before the reset point, the case is too short");
    end
    note($sformatf("core reset at result %0d, work beat %0d", result_index, work_index));
    @(negedge clk);
    rst_n = 1'b0;
    fall = $realtime;
    repeat (CORE_ACT_CYCLES) @(posedge clk);

    // The case starts again while the reset is still low, so its first beat is offered in the
    // first cycle after the reset.
    expect_results();
    start_work(5);
    #(fall + CORE_RESET_NS - $realtime);
    rst_n = 1'b1;
    wait_work_sent(LIMIT_NS);
    wait_results(LIMIT_NS);
    wait_idle(10000.0);
    check_counters_since_reset({case_name, " after a core reset"});
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    real limit;
    int steps;

    // Every offset of a register transfer, from a request raised during the reset to past the end
    write_known_point();
    steps = transfer_cycles * int'(REG_PERIOD / clk_period) + 12;
    note($sformatf("port reset sweep over %0d offsets, transfer %0d reg_clk cycles", steps, transfer_cycles));
    sweep_reg_reset(-2, 1);
    sweep_reg_reset(0, steps);
    first_request_after_port_reset(12);

    // Mid-traffic: port resets while the core works, with register reads in flight
    ready_mode = 1;
    load_case(traffic_case());
    build_stream(1'b0, 1'b0);
    load_points(1'b0);
    expect_results();
    start_work(5);
    limit = $realtime + LIMIT_NS;
    for (int i = 0; i < 6; i++) begin
      repeat (pick(100, 3000)) @(posedge clk);
      fork
        reg_read(ADDR_BEATS_OUT, data);
        pulse_reg_reset(real'(pick(0, 6000)) / 100.0, REG_RESET_NS);
      join
      if ($realtime > limit) begin
        report_error("case stalled during port resets");
        finish_run();
      end
    end
    if (work_index >= work_end) begin
      report_error("every work beat was taken before the last port reset, the case is too short");
    end
    wait_work_sent(LIMIT_NS);
    wait_results(LIMIT_NS);
    wait_idle(10000.0);
    read_status(data);
    if (data[0] === 1'b1) begin
      clear_abort();
    end

    // The core counters ignore the port reset.
    check_counters_since_reset({case_name, " across port resets"});
  endtask

  task automatic test_reset_both();
    string name;
    logic [31:0] data;
    logic [31:0] status;
    int order;
    real gap;
    if (!$value$plusargs("case=%s", name)) begin
      name = "kab";
    end

    // Random start states: traffic and a register transfer in flight when the resets come
    ready_mode = 1;
    load_case(traffic_case());
    build_stream(1'b0, 1'b0);
    load_points(1'b0);
    for (int event_number = 0; event_number < 3; event_number++) begin
      expect_results();
      start_work(10);
      repeat (pick(50, 4000)) @(posedge clk);
      order = pick(0, 2);
      gap = real'(pick(0, 3900)) / 100.0;
      fork
        reg_access(1'(pick(0, 1)), table_address(pick(0, 255), pick(0, 7)), xorshift(main_random), data);
        begin
          #(real'(pick(0, 8000)) / 100.0);
          if (order == 0) begin
            fork
              pulse_core_reset(0.0, CORE_RESET_NS);
              pulse_reg_reset(0.0, REG_RESET_NS);
            join
          end else if (order == 1) begin
            fork
              pulse_core_reset(0.0, CORE_RESET_NS);
              pulse_reg_reset(gap, REG_RESET_NS);
            join
          end else begin
            fork
              pulse_reg_reset(0.0, REG_RESET_NS);
              pulse_core_reset(gap, CORE_RESET_NS);
            join
          end
        end
      join
      note($sformatf("resets in order %0d, %0.2f ns apart, at result %0d", order, gap, result_index));
    end
    repeat (20) @(posedge reg_clk);
    read_status(status);
    if (status[1] !== 1'b0) begin
      report_error("STATUS shows the core in reset after both resets");
    end
    if (status[0] === 1'b1) begin
      clear_abort();
    end

    // One full case bit-exact from there
    wait_idle(10000.0);
    load_case(name);
    build_stream(1'b0, 1'b1);
    load_points(1'b0);
    run_stream(0, LIMIT_NS);
    check_counters_since_reset({name, " after both resets"});
  endtask

  // MAIN

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wk_valid = 1'b0;
    wk_kind = 2'd0;
    wk_data = '0;
    rs_ready = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 16'h0;
    rp_wdata = 32'h0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    error_count = 0;
    tests_go = 1'b0;
    core_cycle = 0;
    monitor_on = 1'b0;
    result_index = 0;
    result_limit = 0;
    ready_mode = 0;
    ready_hold = 1'b0;
    stall_left = 0;
    rs_held = 1'b0;
    rs_held_beat = '0;
    core_low_cycles = 0;
    core_high_cycles = 0;
    core_reset_acted = 1'b0;
    release_low_edges = RELEASE_LOW_CYCLES;
    reg_low_cycles = 0;
    reg_high_cycles = 0;
    reg_reset_acted = 1'b0;
    req_sampled = 1'b0;
    ack_sampled = 1'b0;
    work_first = 0;
    work_end = 0;
    work_index = 0;
    work_gap_percent = 0;
    work_restart = 1'b0;
    first_charge_cycle = -1;
    first_charge_beat = -1;
    stream_count = 0;
    for (int i = 0; i < 8; i++) begin
      staging_shadow[i] = 32'h0;
    end

    clk_period = 1.0666;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    main_random = 32'h9E37_79B9 ^ 32'(seed);
    work_random = 32'h7F4A_7C15 ^ (32'(seed) << 8);
    ready_random = 32'h2545_F491 ^ (32'(seed) << 16);
    void'(xorshift(main_random));
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));

    load_table_file();
    foreach (table_shadow[i]) table_shadow[i] = 32'h0;

    run_clocks();
    fork
      run_work_driver();
    join_none
    fork
      begin
        #(watchdog_ns(test_name));
        report_error($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    join_none

    power_on_reset();
    monitor_on = 1'b1;
    if (!(test_name inside {"workload", "mixed", "edges", "backpressure", "groups", "regport", "reset_core", "reset_reg",
                            "reset_both"})) begin
      report_error({"unknown test ", test_name});
      finish_run();
    end
    tests_go = 1'b1;
  end

  // TEST PROCESSES
  // The tests are spread over three processes because Verilator makes one C++ function of
  // each process, and the compiler slows down sharply on a very long one.
  initial begin
    wait (tests_go);
    if (test_name inside {"workload", "mixed", "edges", "backpressure", "groups"}) begin
      case (test_name)
        "workload": test_workload();
        "mixed": test_mixed();
        "edges": test_edges();
        "backpressure": test_backpressure();
        default: test_groups();
      endcase
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "regport") begin
      test_regport();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name inside {"reset_core", "reset_reg", "reset_both"}) begin
      case (test_name)
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        default: test_reset_both();
      endcase
      finish_run();
    end
  end

  function automatic real watchdog_ns(string name);
    return (name == "workload") ? 1.5e6 : 800000.0;
  endfunction

endmodule
