// ============================================================================
// plb_cand_queue.sv
// Candidate queue with bypass and the two i-slots
// ============================================================================

module plb_cand_queue
  import plb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   input_valid,
  input  logic [1:0]             input_kind,
  input  logic                   input_last,
  input  logic [CAND_DATA_W-1:0] input_data,
  input  logic                   take,
  input  logic                   slot_release,
  output logic                   queue_empty,
  output logic                   entry_valid,
  output logic                   entry_end,
  output logic                   entry_last,
  output logic [CAND_DATA_W-1:0] entry_data,
  output logic [CAND_DATA_W-1:0] slot_data,
  output logic                   slots_empty
);

  localparam int POINTER_W = $clog2(CAND_QUEUE_DEPTH);
  localparam int COUNT_W   = $clog2(CAND_QUEUE_DEPTH + 1);
  localparam int ENTRY_W   = CAND_DATA_W + 2;

  typedef logic [POINTER_W-1:0] pointer_t;

  // Beat decode
  logic input_entry;
  logic input_iload;
  logic input_end;

  assign input_end   = input_kind == KIND_END;
  assign input_entry = input_valid && (input_kind == KIND_CAND || input_end);
  assign input_iload = input_valid && input_kind == KIND_ILOAD;

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [ENTRY_W-1:0] entries [CAND_QUEUE_DEPTH];
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] input_word;
  pointer_t           write_pointer;
  pointer_t           read_pointer;
  logic [COUNT_W-1:0] count;
  logic               push;
  logic               pop;

  assign queue_empty = count == '0;
  assign push        = input_entry && !(queue_empty && take);
  assign pop         = take && !queue_empty;
  assign input_word  = {input_end, input_last, input_data};

  // The read mux covers only the entries that exist. At a depth that is not a
  // power of two, an indexed read past the last entry is unknown in the RTL,
  // and the equivalence check of the netlist then finds no answer.
  always_comb begin
    head = '0;
    for (int index = 0; index < CAND_QUEUE_DEPTH; index++) begin
      if (read_pointer == pointer_t'(index)) begin
        head = entries[index];
      end
    end
  end

  // Entry banks
  for (genvar index = 0; index < CAND_QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clk;

    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == pointer_t'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= input_word;
    end

    assign entries[index] = word;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == pointer_t'(CAND_QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == pointer_t'(CAND_QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Bypass when empty
  assign entry_valid = !queue_empty || input_entry;
  assign {entry_end, entry_last, entry_data} = queue_empty ? input_word : head;

  // ==========================================================================
  // i-slots
  // ==========================================================================

  logic [CAND_DATA_W-1:0] slots [2];
  logic                   slot_write_pointer;
  logic                   slot_read_pointer;
  logic [1:0]             slot_busy;

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic slot_clk;

    plb_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_iload && slot_write_pointer == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [CAND_DATA_W-1:0] word;

    always_ff @(posedge slot_clk) begin
      word <= input_data;
    end

    assign slots[index] = word;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_busy[index] <= 1'b0;
      end else if (input_iload && slot_write_pointer == 1'(index)) begin
        slot_busy[index] <= 1'b1;
      end else if (slot_release && slot_read_pointer == 1'(index)) begin
        slot_busy[index] <= 1'b0;
      end
    end
  end

  // Slots are loaded and read in turn
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write_pointer <= 1'b0;
      slot_read_pointer  <= 1'b0;
    end else begin
      slot_write_pointer <= slot_write_pointer ^ input_iload;
      slot_read_pointer  <= slot_read_pointer ^ slot_release;
    end
  end

  assign slot_data   = slots[slot_read_pointer];
  assign slots_empty = slot_busy == 2'b00;

endmodule
