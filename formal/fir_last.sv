// FIR and branch-metric unit, unmutated beside mutated, with the same inputs.
module fir_last (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               front_en,
  input  logic               context_load,
  input  logic [175:0]       context_fir_field,
  input  logic               sample_valid,
  input  logic [7:0]         sample_i,
  input  logic [7:0]         sample_q,
  input  logic               sample_last,
  input  logic               table_write,
  input  logic signed [10:0] table_re,
  input  logic signed [10:0] table_im
);

  localparam int NUM_TAPS = 8;

  // RESET IN THE FIRST CYCLE
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  (* keep *) logic assume_reset;
  assign assume_reset = !first || reset;

`ifdef SCAN_OFF
  (* keep *) logic assume_scan_off;
  assign assume_scan_off = !scan_en;
`endif

  // UNMUTATED
  logic              gold_y_valid;
  logic              gold_y_last;
  logic signed [7:0] gold_y_re;
  logic signed [7:0] gold_y_im;
  logic [175:0]      gold_held;
  logic              gold_bm_valid;
  logic              gold_bm_last;
  logic [31:0][9:0]  gold_metric;

  eq_fir #(
    .NUM_TAPS (NUM_TAPS)
  ) gold_fir (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .front_en          (front_en),
    .context_load      (context_load),
    .context_fir_field (context_fir_field),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_last       (sample_last),
    .y_valid           (gold_y_valid),
    .y_last            (gold_y_last),
    .y_re              (gold_y_re),
    .y_im              (gold_y_im),
    .held_fir_field    (gold_held)
  );

  eq_branch_metric gold_metric_unit (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .front_en      (front_en),
    .context_load  (context_load),
    .y_valid       (gold_y_valid),
    .y_last        (gold_y_last),
    .y_re          (gold_y_re),
    .y_im          (gold_y_im),
    .table_write   (table_write),
    .table_re      (table_re),
    .table_im      (table_im),
    .bm_valid      (gold_bm_valid),
    .bm_last       (gold_bm_last),
    .branch_metric (gold_metric)
  );

  // MUTATED
  logic              gate_y_valid;
  logic              gate_y_last;
  logic signed [7:0] gate_y_re;
  logic signed [7:0] gate_y_im;
  logic [175:0]      gate_held;
  logic              gate_bm_valid;
  logic              gate_bm_last;
  logic [31:0][9:0]  gate_metric;

  eq_fir_mutant #(
    .NUM_TAPS (NUM_TAPS)
  ) gate_fir (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .front_en          (front_en),
    .context_load      (context_load),
    .context_fir_field (context_fir_field),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_last       (sample_last),
    .y_valid           (gate_y_valid),
    .y_last            (gate_y_last),
    .y_re              (gate_y_re),
    .y_im              (gate_y_im),
    .held_fir_field    (gate_held)
  );

  eq_branch_metric gate_metric_unit (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .front_en      (front_en),
    .context_load  (context_load),
    .y_valid       (gate_y_valid),
    .y_last        (gate_y_last),
    .y_re          (gate_y_re),
    .y_im          (gate_y_im),
    .table_write   (table_write),
    .table_re      (table_re),
    .table_im      (table_im),
    .bm_valid      (gate_bm_valid),
    .bm_last       (gate_bm_last),
    .branch_metric (gate_metric)
  );

  // PORTS OF THE GROUP
  (* keep *) logic assert_port_y_valid, assert_port_y_re, assert_port_y_im, assert_port_held;
  (* keep *) logic assert_port_bm_valid, assert_port_bm_last, assert_port_metric;

  assign assert_port_y_valid = first || gold_y_valid == gate_y_valid;
  assign assert_port_y_re = first || gold_y_re == gate_y_re;
  assign assert_port_y_im = first || gold_y_im == gate_y_im;
  assign assert_port_held = first || gold_held == gate_held;
  assign assert_port_bm_valid = first || gold_bm_valid == gate_bm_valid;
  assign assert_port_bm_last = first || gold_bm_last == gate_bm_last;
  assign assert_port_metric = first || gold_metric == gate_metric;

`ifndef CONTROL
  // INVARIANTS
  // A reset or context load leaves the mutant's sum_last at product_last with the
  // product and sum stages empty, and the next control edge hands it to y_last beside
  // a y_valid of 0.
  (* keep *) logic assert_sum_last_apart, assert_y_last_apart;

  assign assert_sum_last_apart = gold_fir.sum_last == gate_fir.sum_last
                                 || (!gold_fir.sum_valid && !gold_fir.product_last && !gold_fir.sum_last);
  assign assert_y_last_apart = gold_y_last == gate_y_last || !gold_y_valid;
`endif

endmodule
