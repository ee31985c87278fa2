// Add-compare-select unit, unmutated beside mutated, with the same inputs.
module acs (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             front_en,
  input  logic             context_load,
  input  logic             bm_valid,
  input  logic             bm_last,
  input  logic [31:0][9:0] branch_metric
);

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
  logic         gold_word_valid;
  logic         gold_word_last;
  logic [63:0]  gold_word;
  logic [3:0]   gold_word_best;
  logic [223:0] gold_final_metrics;

  eq_acs gold (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .front_en      (front_en),
    .context_load  (context_load),
    .bm_valid      (bm_valid),
    .bm_last       (bm_last),
    .branch_metric (branch_metric),
    .word_valid    (gold_word_valid),
    .word_last     (gold_word_last),
    .word          (gold_word),
    .word_best     (gold_word_best),
    .final_metrics (gold_final_metrics)
  );

  // MUTATED
  logic         gate_word_valid;
  logic         gate_word_last;
  logic [63:0]  gate_word;
  logic [3:0]   gate_word_best;
  logic [223:0] gate_final_metrics;

  eq_acs_mutant gate (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .front_en      (front_en),
    .context_load  (context_load),
    .bm_valid      (bm_valid),
    .bm_last       (bm_last),
    .branch_metric (branch_metric),
    .word_valid    (gate_word_valid),
    .word_last     (gate_word_last),
    .word          (gate_word),
    .word_best     (gate_word_best),
    .final_metrics (gate_final_metrics)
  );

  // SEQUENCER
  // After a reset edge the front enable stays low up to and including the cycle of the next
  // context load, and a context load finds no branch-metric word in the ACS (step_valid low).
  logic quiet = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= 1'b1;
    end else if (context_load) begin
      quiet <= 1'b0;
    end
  end

  (* keep *) logic assume_front_held, assume_load_empty;

  assign assume_front_held = reset || !quiet || !front_en;
  assign assume_load_empty = !context_load || !gold.step_valid;

  // PORTS
  (* keep *) logic assert_port_word_valid, assert_port_word_last, assert_port_word;
  (* keep *) logic assert_port_word_best, assert_port_final_metrics;

  assign assert_port_word_valid = first || gold_word_valid == gate_word_valid;
  assign assert_port_word_last = first || gold_word_last == gate_word_last;
  assign assert_port_word = first || gold_word == gate_word;
  assign assert_port_word_best = first || gold_word_best == gate_word_best;
  assign assert_port_final_metrics = first || gold_final_metrics == gate_final_metrics;

`ifndef CONTROL
  // INVARIANTS
  (* keep *) logic assert_quiet_empty, assert_search_apart;

  assign assert_quiet_empty = !quiet || !gold.step_valid;
  assign assert_search_apart = gold.search_valid == gate.search_valid || (quiet && !gold.search_valid);
`endif

endmodule
