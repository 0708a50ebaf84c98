// Registers every tower row at the pins, tracks the rows of the open event
// and zeroes the masked towers on the way into the masked-row register. A
// valid start row opens an event and drops any partial one, the 48th row
// closes it and flips the event parity, and an abort from the settings copy
// drops whatever is open. The next row's position is a one-hot pointer, so
// the 48:1 mask select is a flat AND-OR per column.
module tower_ingest
  import isolation_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [ROW_DATA_BITS-1:0] tower_data,
  input  logic                     tower_valid,
  input  logic                     tower_start,
  input  logic [MASK_BITS-1:0]     mask,
  input  logic                     abort,
  output logic                     mask_boundary,
  output logic                     last_row_in,
  output logic                     row_valid,
  output logic                     row_first,
  output logic                     row_last,
  output logic                     row_parity,
  output logic [ROW_BITS-1:0]      row_index,
  output logic [ROW_DATA_BITS-1:0] row_data,
  output logic [COLS-1:0]          row_mask,
  output logic                     event_done,
  output logic                     event_parity
);

  // Input register
  logic [ROW_DATA_BITS-1:0] in_data;
  logic in_valid;
  logic in_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_data <= tower_data;
      in_valid <= tower_valid;
      in_start <= tower_start;
    end
  end

  // Row acceptance
  logic event_open;
  // One-hot index of the next row. Row 0 always comes with a start row and
  // takes the first mask row directly, so it has no pointer bit.
  logic [ROWS-1:1] next_row;
  logic parity;
  logic start_row;
  logic continue_row;
  logic final_row;
  logic accept_start;
  logic accept_continue;
  logic accept_final;

  assign start_row = in_valid & in_start;
  assign continue_row = in_valid & !in_start & event_open;
  assign final_row = continue_row & next_row[ROWS-1];
  assign accept_start = start_row & !abort;
  assign accept_continue = continue_row & !abort;
  assign accept_final = final_row & !abort;

  // Settings handshake
  // Neither output looks at abort, because the settings copy raises abort
  // only while mask_boundary is low and may derive one from the other.
  assign last_row_in = final_row;
  assign mask_boundary = final_row | (!event_open & !start_row);

  // Event state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      next_row <= '0;
      parity <= 1'b0;
    end else begin
      if (abort) begin
        event_open <= 1'b0;
      end else if (accept_start) begin
        event_open <= 1'b1;
        next_row <= (ROWS-1)'(1);
      end else if (accept_continue) begin
        event_open <= !next_row[ROWS-1];
        next_row <= next_row << 1;
      end

      if (accept_final) begin
        parity <= !parity;
      end
    end
  end

  // Mask and index of the row in the input register
  logic [COLS-1:0] pointed_mask;
  logic [ROW_BITS-1:0] pointed_index;
  logic [COLS-1:0] in_mask;
  logic [ROW_BITS-1:0] in_index;

  always_comb begin
    pointed_mask = '0;
    pointed_index = '0;
    for (int r = 1; r < ROWS; r++) begin
      pointed_mask = pointed_mask | (mask[r*COLS +: COLS] & {COLS{next_row[r]}});
      pointed_index = pointed_index | (ROW_BITS'(r) & {ROW_BITS{next_row[r]}});
    end
  end

  assign in_mask = in_start ? mask[COLS-1:0] : pointed_mask;
  assign in_index = in_start ? '0 : pointed_index;

  // Tower masking
  logic [ROW_DATA_BITS-1:0] masked_data;

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      masked_data[c*TOWER_BITS +: TOWER_BITS] = in_data[c*TOWER_BITS +: TOWER_BITS] & {TOWER_BITS{!in_mask[c]}};
    end
  end

  // Masked-row register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_parity <= 1'b0;
      row_index <= '0;
      row_data <= '0;
      row_mask <= '0;
    end else begin
      row_valid <= accept_start | accept_continue;
      row_first <= accept_start;
      row_last <= accept_final;
      row_parity <= parity;
      row_index <= in_index;
      row_data <= masked_data;
      row_mask <= in_mask;
    end
  end

  // Event completion
  assign event_done = row_last;
  assign event_parity = row_parity;

endmodule
