// ============================================================================
// plb_apb_regs.sv
// APB register file
// ============================================================================

module plb_apb_regs (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        clk_half_running,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        enable,
  output logic [17:0] list_cutoff,
  output logic [31:0] pair_cutoff,
  output logic        cfg_send,
  input  logic        cfg_busy,
  input  logic        report_valid,
  input  logic        report_clean,
  input  logic        report_drained,
  input  logic        report_chunk_error,
  input  logic        report_orphan_error,
  input  logic        report_cut,
  input  logic [15:0] error_count,
  input  logic [31:0] pair_count,
  input  logic [31:0] mask_count,
  input  logic [31:0] word_count,
  input  logic [31:0] drop_count
);

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_LIST_CUTOFF = 12'h008;
  localparam logic [11:0] ADDR_PAIR_CUTOFF = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_PAIR_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_MASK_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_WORD_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h020;

  logic        enable_q;
  logic [17:0] list_cutoff_q;
  logic [31:0] pair_cutoff_q;
  logic        idle_q;
  logic [2:0]  sticky_q;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_list;
  logic        hit_pair;
  logic        hit_counter;
  logic        cutoff_open;
  logic        config_write;
  logic        allowed;
  logic        perform;
  logic        error;
  logic [31:0] read_value;

  assign hit_ctrl    = apb_addr == ADDR_CTRL;
  assign hit_status  = apb_addr == ADDR_STATUS;
  assign hit_list    = apb_addr == ADDR_LIST_CUTOFF;
  assign hit_pair    = apb_addr == ADDR_PAIR_CUTOFF;
  assign hit_counter = apb_addr == ADDR_ERROR_COUNT || apb_addr == ADDR_PAIR_COUNT
                    || apb_addr == ADDR_MASK_COUNT || apb_addr == ADDR_WORD_COUNT
                    || apb_addr == ADDR_DROP_COUNT;

  // Cutoffs change only while the core is disabled and reported drained
  assign cutoff_open  = !enable_q && idle_q;
  assign config_write = apb_write && (hit_ctrl || (hit_list || hit_pair) && cutoff_open);

  // Every write waits while the clk half is in reset, and a configuration
  // write also waits for the transfer in flight.
  assign allowed = !apb_write || clk_half_running && !(config_write && cfg_busy);

  // The access is carried out in the first access cycle in which it is
  // allowed, and answered with apb_ready in the next.
  assign perform = apb_sel && apb_enable && !ready_q && allowed;
  assign error   = !(hit_ctrl || hit_status || hit_list || hit_pair || hit_counter)
                || apb_write && (hit_list || hit_pair) && !cutoff_open;

  always_comb begin
    read_value = '0;
    case (apb_addr)
      ADDR_CTRL:        read_value = {31'd0, enable_q};
      ADDR_STATUS:      read_value = {28'd0, sticky_q, idle_q};
      ADDR_LIST_CUTOFF: read_value = {14'd0, list_cutoff_q};
      ADDR_PAIR_CUTOFF: read_value = pair_cutoff_q;
      ADDR_ERROR_COUNT: read_value = {16'd0, error_count};
      ADDR_PAIR_COUNT:  read_value = pair_count;
      ADDR_MASK_COUNT:  read_value = mask_count;
      ADDR_WORD_COUNT:  read_value = word_count;
      ADDR_DROP_COUNT:  read_value = drop_count;
      default:          read_value = '0;
    endcase
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ready_q  <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      ready_q  <= perform;
      slverr_q <= perform && error;
      if (perform && !apb_write) begin
        rdata_q <= read_value;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0] reported;

  assign reported = report_valid ? {report_cut, report_orphan_error, report_chunk_error} : 3'd0;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      enable_q      <= 1'b0;
      list_cutoff_q <= '0;
      pair_cutoff_q <= '0;
      idle_q        <= 1'b0;
      sticky_q      <= '0;
    end else begin
      if (perform && apb_write && hit_ctrl) begin
        enable_q <= apb_wdata[0];
      end
      if (perform && config_write && hit_list) begin
        list_cutoff_q <= apb_wdata[17:0];
      end
      if (perform && config_write && hit_pair) begin
        pair_cutoff_q <= apb_wdata;
      end

      // A CTRL write wins over a drained report in the same cycle
      if (perform && apb_write && hit_ctrl) begin
        idle_q <= 1'b0;
      end else if (report_valid && report_clean && report_drained) begin
        idle_q <= 1'b1;
      end

      // A new event wins over a clear in the same cycle
      if (perform && apb_write && hit_status) begin
        sticky_q <= sticky_q & ~apb_wdata[3:1] | reported;
      end else begin
        sticky_q <= sticky_q | reported;
      end
    end
  end

  assign cfg_send    = perform && config_write;
  assign enable      = enable_q;
  assign list_cutoff = list_cutoff_q;
  assign pair_cutoff = pair_cutoff_q;
  assign apb_ready   = ready_q;
  assign apb_slverr  = slverr_q;
  assign apb_rdata   = rdata_q;

endmodule
