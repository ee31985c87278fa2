// Sample buffer, unmutated beside mutated, with the same inputs.
module sample_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        front_en,
  input  logic        sample_write,
  input  logic [15:0] sample_write_data,
  input  logic        read_allow,
  input  logic        read_last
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
  logic       gold_sample_room;
  logic       gold_read_taken;
  logic       gold_read_next_valid;
  logic       gold_buffer_nonempty;
  logic       gold_buffer_pair;
  logic       gold_sample_valid;
  logic [7:0] gold_sample_i;
  logic [7:0] gold_sample_q;
  logic       gold_sample_last;

  eq_sample_buffer gold (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .front_en          (front_en),
    .sample_write      (sample_write),
    .sample_write_data (sample_write_data),
    .sample_room       (gold_sample_room),
    .read_allow        (read_allow),
    .read_last         (read_last),
    .read_taken        (gold_read_taken),
    .read_next_valid   (gold_read_next_valid),
    .buffer_nonempty   (gold_buffer_nonempty),
    .buffer_pair       (gold_buffer_pair),
    .sample_valid      (gold_sample_valid),
    .sample_i          (gold_sample_i),
    .sample_q          (gold_sample_q),
    .sample_last       (gold_sample_last)
  );

  // MUTATED
  logic       gate_sample_room;
  logic       gate_read_taken;
  logic       gate_read_next_valid;
  logic       gate_buffer_nonempty;
  logic       gate_buffer_pair;
  logic       gate_sample_valid;
  logic [7:0] gate_sample_i;
  logic [7:0] gate_sample_q;
  logic       gate_sample_last;

  eq_sample_buffer_mutant gate (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .front_en          (front_en),
    .sample_write      (sample_write),
    .sample_write_data (sample_write_data),
    .sample_room       (gate_sample_room),
    .read_allow        (read_allow),
    .read_last         (read_last),
    .read_taken        (gate_read_taken),
    .read_next_valid   (gate_read_next_valid),
    .buffer_nonempty   (gate_buffer_nonempty),
    .buffer_pair       (gate_buffer_pair),
    .sample_valid      (gate_sample_valid),
    .sample_i          (gate_sample_i),
    .sample_q          (gate_sample_q),
    .sample_last       (gate_sample_last)
  );

  // INGRESS
  // The ingress writes only while the buffer has room (the buffer's own assertion write_when_full).
  (* keep *) logic assume_room;

  assign assume_room = !sample_write || gold_sample_room;

  // PORTS
  // The sample register takes the read lane at every reset edge, and that lane may hold stale
  // data that differs between the two, so the sample is compared while it is valid.
  (* keep *) logic assert_port_sample_room, assert_port_read_taken, assert_port_read_next_valid;
  (* keep *) logic assert_port_buffer_nonempty, assert_port_buffer_pair, assert_port_sample_valid;
  (* keep *) logic assert_port_sample_last, assert_port_sample;

  assign assert_port_sample_room = first || gold_sample_room == gate_sample_room;
  assign assert_port_read_taken = first || gold_read_taken == gate_read_taken;
  assign assert_port_read_next_valid = first || gold_read_next_valid == gate_read_next_valid;
  assign assert_port_buffer_nonempty = first || gold_buffer_nonempty == gate_buffer_nonempty;
  assign assert_port_buffer_pair = first || gold_buffer_pair == gate_buffer_pair;
  assign assert_port_sample_valid = first || gold_sample_valid == gate_sample_valid;
  assign assert_port_sample_last = first || gold_sample_last == gate_sample_last;
  assign assert_port_sample = first || !gold_sample_valid || (gold_sample_i == gate_sample_i && gold_sample_q == gate_sample_q);

  // SHARED MACRO
  // The runs keep one copy of the register file, read by both units, which stands for the two
  // copies only while both write alike.
  (* keep *) logic assert_same_writes;

  assign assert_same_writes = gold.u_memory.u_macro.wen_in == gate.u_memory.u_macro.wen_in
                              && (!gold.u_memory.u_macro.wen_in
                                  || (gold.u_memory.u_macro.waddr_in == gate.u_memory.u_macro.waddr_in
                                      && gold.u_memory.u_macro.wmask_in == gate.u_memory.u_macro.wmask_in
                                      && (gold.u_memory.u_macro.wdata_in & gold.u_memory.u_macro.wmask_in)
                                         == (gate.u_memory.u_macro.wdata_in & gate.u_memory.u_macro.wmask_in)));

`ifndef CONTROL
  // INVARIANTS
  logic [9:0]  lead;              // write pointer ahead of the read pointer
  logic [1:0]  lane;
  logic        on_word;           // the fetched word is the word of the read pointer
  logic [9:0]  written;           // lanes of the fetched word that are written, counted from its lane 0
  logic [2:0]  low_count;
  logic [2:0]  high_count;
  logic [63:0] stored;

  assign lead = gold.write_pointer - gold.read_pointer;
  assign lane = gold.read_pointer[1:0];
  assign on_word = gold.fetch_word == gold.read_pointer[9:2];
  assign written = gold.write_pointer - {gold.fetch_word, 2'b00};
  assign low_count = gold.fetch_lanes < gate.fetch_lanes ? gold.fetch_lanes : gate.fetch_lanes;
  assign high_count = gold.fetch_lanes < gate.fetch_lanes ? gate.fetch_lanes : gold.fetch_lanes;
  assign stored = gold.u_memory.u_macro.mem[gold.fetch_word[6:0]];

  logic [3:0] gold_held;
  logic [3:0] gate_held;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [15:0] expected;

    assign expected = stored[16 * l +: 16];
    assign gold_held[l] = !(l >= lane && l < gold.fetch_lanes) || gold.u_memory.u_macro.rdata_out[16 * l +: 16] == expected;
    assign gate_held[l] = !(l >= lane && l < gate.fetch_lanes) || gate.u_memory.u_macro.rdata_out[16 * l +: 16] == expected;
  end

  (* keep *) logic assert_occupancy_count, assert_occupancy_limit, assert_count_limit;
  (* keep *) logic assert_lanes_written, assert_hit_same, assert_gold_lanes_held, assert_gate_lanes_held;

  assign assert_occupancy_count = first || gold.occupancy == lead + {9'd0, gold.write_pending};
  assign assert_occupancy_limit = first || (gold.occupancy <= 10'd512 && lead <= 10'd512);
  assign assert_count_limit = first || (gold.fetch_lanes <= 3'd4 && gate.fetch_lanes <= 3'd4);
  assign assert_lanes_written = first || !on_word || {7'd0, high_count} <= written;
  assign assert_hit_same = first || !on_word || {1'b0, lane} < low_count || {1'b0, lane} >= high_count;
  assign assert_gold_lanes_held = first || !on_word || &gold_held;
  assign assert_gate_lanes_held = first || !on_word || &gate_held;
`endif

endmodule
