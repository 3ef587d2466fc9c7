// ============================================================================
// plb_ingress.sv
// Coordinate stream input register with skid buffer
// ============================================================================

module plb_ingress
  import plb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   intake_open,
  input  logic                   crd_valid,
  output logic                   crd_ready,
  input  logic [CAND_DATA_W-1:0] crd_payload,
  input  logic [6*BOX_W-1:0]     crd_box,
  input  logic                   crd_iload,
  input  logic                   crd_last,
  output logic                   beat_valid,
  output logic [CAND_DATA_W-1:0] beat_payload,
  output logic [6*BOX_W-1:0]     beat_box,
  output logic                   beat_iload,
  output logic                   beat_last,
  input  logic                   beat_hold,
  output logic                   ingress_empty
);

  localparam int BEAT_W = CAND_DATA_W + 6 * BOX_W + 2;

  logic              ready_q;
  logic              beat_valid_q;
  logic              skid_valid_q;
  logic [BEAT_W-1:0] port_beat;
  logic [BEAT_W-1:0] beat_q;
  logic [BEAT_W-1:0] skid_q;
  logic              accept;
  logic              main_free;
  logic              main_load;
  logic              skid_load;
  logic              skid_valid_next;
  logic              main_clk;
  logic              skid_clk;

  assign port_beat = {crd_last, crd_iload, crd_box, crd_payload};
  assign accept    = crd_valid && ready_q;
  assign main_free = !beat_valid_q || !beat_hold;
  assign main_load = main_free && (skid_valid_q || accept);
  assign skid_load = accept && !main_free;

  // The skid takes the one beat that can arrive while the ready flop still
  // shows the previous cycle, so crd_ready never waits on the dispatcher.
  assign skid_valid_next = skid_valid_q ? !main_free : skid_load;

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q      <= 1'b0;
      beat_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= intake_open && !skid_valid_next;
      beat_valid_q <= main_free ? skid_valid_q || accept : 1'b1;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Input register
  plb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    beat_q <= skid_valid_q ? skid_q : port_beat;
  end

  // Skid register
  plb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= port_beat;
  end

  assign crd_ready     = ready_q;
  assign beat_valid    = beat_valid_q;
  assign {beat_last, beat_iload, beat_box, beat_payload} = beat_q;
  assign ingress_empty = !beat_valid_q && !skid_valid_q && !ready_q;

endmodule
