// ============================================================================
// plb_pair_list.sv
// Double-buffered pair list: masks and metadata in SRAM
// ============================================================================

module plb_pair_list
  import plb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        work_idle,
  input  logic        write_valid,
  input  logic [63:0] write_mask,
  input  logic [31:0] write_meta,
  output logic        room_one,
  output logic        room_two,
  input  logic        read_issue,
  input  logic [7:0]  read_address,
  output logic [63:0] read_mask,
  output logic [31:0] read_meta,
  output logic        replay_active,
  output logic [8:0]  replay_count,
  input  logic        replay_done,
  output logic        lists_empty
);

  localparam logic [8:0] FULL = 9'(LIST_DEPTH);

  // A buffer is open (filling or free), closed and waiting, or in replay.
  // Only the fill buffer takes writes, so an open buffer that is not the
  // fill buffer is always empty.
  logic [8:0]  count [2];
  logic [1:0]  closed;
  logic        fill_select;
  logic        replay_select;
  logic        other_open;
  logic        fill_open;
  logic [8:0]  fill_count;
  logic        close_fill;
  logic [63:0] buffer_mask [2];
  logic [31:0] buffer_meta [2];

  assign fill_open  = !closed[fill_select];
  assign other_open = !closed[!fill_select];
  assign fill_count = count[fill_select];

  // Room for the next pair, or for it and one more still in flight
  assign room_one = (fill_open && fill_count < FULL) || other_open;
  assign room_two = (fill_open && fill_count < FULL - 9'd1) || other_open;

  // Close when full, or when idle and not empty: after the other buffer has
  // finished its replay, or at once while disabled
  assign close_fill = fill_open && (fill_count == FULL || (work_idle && fill_count != 9'd0 && (other_open || !enable)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count[0]      <= 9'd0;
      count[1]      <= 9'd0;
      closed        <= 2'b00;
      fill_select   <= 1'b0;
      replay_select <= 1'b0;
      replay_active <= 1'b0;
    end else begin
      // Fill
      if (write_valid) begin
        count[fill_select] <= fill_count + 9'd1;
      end
      if (close_fill) begin
        closed[fill_select] <= 1'b1;
      end
      if (closed[fill_select] && other_open) begin
        fill_select <= !fill_select;
      end

      // Replay in closing order: at most one buffer waits
      if (replay_done) begin
        replay_active          <= 1'b0;
        closed[replay_select]  <= 1'b0;
        count[replay_select]   <= 9'd0;
      end else if (!replay_active && closed != 2'b00) begin
        replay_active <= 1'b1;
        replay_select <= closed[1];
      end
    end
  end

  assign replay_count = count[replay_select];
  assign lists_empty  = closed == 2'b00 && count[0] == 9'd0 && count[1] == 9'd0;

  // ==========================================================================
  // SRAMs: a buffer is never read and written in the same cycle
  // ==========================================================================

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       write_here;
    logic       read_here;
    logic       chip_enable;
    logic [7:0] address;

    assign write_here  = write_valid && fill_select == 1'(buffer);
    assign read_here   = read_issue && replay_select == 1'(buffer);
    assign chip_enable = write_here || read_here;
    assign address     = write_here ? count[buffer][7:0] : read_address;

    plb_sram_256x64 u_mask (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_mask),
      .read_data    (buffer_mask[buffer])
    );

    plb_sram_256x32 u_meta (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_meta),
      .read_data    (buffer_meta[buffer])
    );
  end

  assign read_mask = buffer_mask[replay_select];
  assign read_meta = buffer_meta[replay_select];

endmodule
