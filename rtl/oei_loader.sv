// Charge packet loader: places the base values and distances of the next body while the current body runs.
module oei_loader
  import oei_pkg::*;
#(
  parameter int BANK_BITS = (BANKS > 4) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 pk_valid,
  output logic                 pk_ready,
  input  logic [255:0]         pk_data,              // {R4, R3, R2, R1, R0, Z_PC, Y_PC, X_PC}

  input  logic                 body_start,           // the loaded body has been taken
  output logic                 body_loaded,
  output logic                 busy,

  // base words to the crossbar
  output logic                 load_valid,
  output logic [BANK_BITS-1:0] load_bank,
  output logic [5:0]           load_row,
  output logic [1:0]           load_mask,            // words of the row written
  output logic [63:0]          load_data,
  input  logic                 load_grant,

  // distances to the lanes
  output logic [LANES-1:0]     xyz_write,
  output logic                 xyz_parity,
  output logic                 xyz_slot,
  output logic [95:0]          xyz_data
);

  localparam int LOAD_DELAY = 4;        // cycles after a body start before the other half may change

  // BODY BOOKKEEPING
  logic       parity;                   // half being filled
  logic       held;                     // a packet is being placed
  logic [1:0] step;                     // next base row of the held packet
  logic [3:0] charge;                   // packets of this body already taken
  logic [1:0] lane;
  logic       slot;
  logic [2:0] wait_count;
  logic       allowed;
  logic [255:0] packet;

  assign allowed = ~body_loaded & (wait_count == 3'd0);
  assign pk_ready = allowed & ~held & (charge < 4'(BODY_CHARGES));
  assign busy = held | body_loaded | (charge != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      held <= 1'b0;
      step <= '0;
      charge <= '0;
      lane <= '0;
      slot <= 1'b0;
      body_loaded <= 1'b0;
      wait_count <= '0;
    end else begin
      if (body_start) begin
        body_loaded <= 1'b0;
        wait_count <= 3'(LOAD_DELAY);
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (pk_valid & pk_ready) begin
        held <= 1'b1;
        step <= '0;
      end else if (held & load_grant) begin
        if (step == 2'd2) begin
          held <= 1'b0;
          if (charge == 4'(BODY_CHARGES - 1)) begin
            charge <= '0;
            lane <= '0;
            slot <= 1'b0;
            parity <= ~parity;
            body_loaded <= 1'b1;
          end else begin
            charge <= charge + 4'd1;
            if (lane == 2'(LANES - 1)) begin
              lane <= '0;
              slot <= 1'b1;
            end else begin
              lane <= lane + 2'd1;
            end
          end
        end
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pk_valid & pk_ready) begin
      packet <= pk_data;
    end
  end

  // BASE WORD PLACEMENT
  // Word q = 5 * slot + n of a lane's base rows holds R_n and sits in row 56 + q / 2, word q % 2.
  // A packet takes three row writes: slot 0 writes rows 56 and 57 whole and word 0 of row 58,
  // slot 1 word 1 of row 58 and rows 59 and 60 whole.
  logic [31:0] r [5];

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      r[n] = packet[96 + 32 * n +: 32];
    end
  end

  assign load_valid = held;
  assign load_bank = BANK_BITS'(2 * lane);
  assign load_row = {3'b111, (slot ? 3'd2 : 3'd0) + {1'b0, step}} ^ {2'b00, parity, 3'b000};

  always_comb begin
    load_mask = 2'b11;
    load_data = 64'd0;
    case ({slot, step})
      3'b000: load_data = {r[1], r[0]};
      3'b001: load_data = {r[3], r[2]};
      3'b010: begin
        load_mask = 2'b01;
        load_data = {32'd0, r[4]};
      end
      3'b100: begin
        load_mask = 2'b10;
        load_data = {r[0], 32'd0};
      end
      3'b101: load_data = {r[2], r[1]};
      3'b110: load_data = {r[4], r[3]};
      default: load_mask = 2'b00;
    endcase
  end

  // DISTANCES
  always_comb begin
    xyz_write = '0;
    xyz_write[lane] = held & load_grant & (step == 2'd2);
  end

  assign xyz_parity = parity;
  assign xyz_slot = slot;
  assign xyz_data = packet[95:0];

endmodule
