diff --git a/model/README.rst b/model/README.rst
index fb49d72..db115cf 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -7,8 +7,9 @@ decoder port. It is pure Python and is run from the repository root::
 
    python3 -m model.cli STREAM.hex --taps 10 [--trace]
 
-The output is one LLR a line as two hexadecimal digits, the 6-bit two's
-complement value (``03`` is +3 and ``21`` is -31). With ``--trace`` every
+The output is one LLR a line as two hexadecimal digits, the 6-bit code with
+the decided bit in bit 5 and the magnitude in bits 4 to 0 (``03`` is +3 and
+``3f`` is -31). With ``--trace`` every
 packet is listed with its link, length and settings, followed by one line a
 symbol with the FIR input and output, the 32 branch metrics, the survivor word,
 the best state, the table in force, the tentative bit, the LMS error and taps,
diff --git a/model/malaita_eq_model.py b/model/malaita_eq_model.py
index 0584ded..d202bfe 100644
--- a/model/malaita_eq_model.py
+++ b/model/malaita_eq_model.py
@@ -279,8 +279,8 @@ def final_decode(words, best, metrics, length):
 
 
 def llr(bit, reliability):
-    magnitude = 4 * reliability + 3
-    return -magnitude if bit else magnitude
+    """6-bit sign-magnitude code, the decided bit at bit 5 and 4 r + 3 below it."""
+    return (bit << 5) | (4 * reliability + 3)
 
 
 # CHANNEL UPDATE
@@ -366,6 +366,12 @@ class Receiver:
         if tag == TAG_RESERVED:
             return
 
+        # An unknown command is dropped like a reserved beat. Payload beats of a context write are not commands.
+        opcode = payload >> 12
+        command = tag == TAG_CONFIGURATION and not self.expect_payload
+        if command and opcode not in (OPCODE_CONTEXT_WRITE, OPCODE_REGISTER_WRITE):
+            return
+
         if tag != TAG_CONFIGURATION and self.expect_payload:
             self.pending = None
             self.expect_payload = False
@@ -392,7 +398,6 @@ class Receiver:
         if self.expect_payload:
             self._payload(payload)
             return
-        opcode = payload >> 12
         if opcode == OPCODE_CONTEXT_WRITE:
             self.pending = (payload & 0x3F, [])
             self.expect_payload = True
diff --git a/model/test_model.py b/model/test_model.py
index 114f55e..e174981 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -153,7 +153,14 @@ def test_final_competitors_pick_lowest_index():
 
 def test_llr_mapping():
     assert [llr(0, r) for r in range(8)] == [3, 7, 11, 15, 19, 23, 27, 31]
-    assert [llr(1, r) for r in range(8)] == [-3, -7, -11, -15, -19, -23, -27, -31]
+    assert [llr(1, r) for r in range(8)] == [35, 39, 43, 47, 51, 55, 59, 63]
+
+
+def test_llr_is_sign_magnitude():
+    for r in range(8):
+        assert llr(1, r) == 0x20 | llr(0, r)
+        assert llr(1, r) & 0x1F == 4 * r + 3
+        assert llr(0, r) & 0x3 == llr(1, r) & 0x3 == 0x3
 
 
 def test_twelve_tap_field_is_sign_extended():
@@ -185,7 +192,8 @@ def test_noisy_packet_llrs_in_range():
     receiver = fresh_receiver()
     start(receiver, 0, 500)
     send(receiver, samples)
-    magnitudes = {abs(value) for value in receiver.llrs}
+    assert all(0 <= value < 64 for value in receiver.llrs)
+    magnitudes = {value & 0x1F for value in receiver.llrs}
     assert magnitudes <= {4 * r + 3 for r in range(8)}
     assert len(magnitudes) > 2
 
@@ -267,7 +275,7 @@ def test_length_extension_opens_long_packet():
     start_long(receiver, 0, 2500)
     send(receiver, bpsk(bits))
     assert [packet["length"] for packet in receiver.packets] == [2500]
-    assert [1 if value < 0 else 0 for value in receiver.llrs] == bits
+    assert [value >> 5 for value in receiver.llrs] == bits
 
 
 def test_length_extension_with_zero_low_bits():
@@ -352,6 +360,89 @@ def test_reserved_beats_have_no_effect():
     assert len(run(True)[0]) == 30
 
 
+def unknown_command(receiver, opcode, link=0):
+    payload_beat(receiver, 2, (opcode << 12) | link)
+
+
+UNKNOWN_OPCODES = [0] + list(range(3, 16))
+
+
+@pytest.mark.parametrize("opcode", UNKNOWN_OPCODES)
+def test_unknown_command_inside_packet_is_ignored(opcode):
+    bits = random_bits(80, seed=4)
+    receiver = fresh_receiver()
+    start(receiver, 0, 80)
+    send(receiver, bpsk(bits[:30]))
+    unknown_command(receiver, opcode)
+    send(receiver, bpsk(bits[30:]))
+    assert [packet["length"] for packet in receiver.packets] == [80]
+    assert receiver.llrs == [llr(bit, 7) for bit in bits]
+
+
+def test_unknown_command_keeps_length_extension():
+    receiver = fresh_receiver()
+    payload_beat(receiver, 1, 1)
+    unknown_command(receiver, 0xF, 5)
+    start(receiver, 0, 6)
+    send(receiver, bpsk(random_bits(1030)))
+    assert [packet["length"] for packet in receiver.packets] == [1030]
+
+
+def test_unknown_command_while_configuration_waits():
+    def run(unknown):
+        receiver = fresh_receiver(trace=True)
+        start(receiver, 0, 300)
+        send(receiver, bpsk(random_bits(300, seed=8)))
+        write_context(receiver, 1, context_word(IDENTITY, ONE_TAP))
+        start(receiver, 1, 100)
+        send(receiver, bpsk(random_bits(40, seed=9)))
+        if unknown:
+            unknown_command(receiver, 0x3, 1)
+        send(receiver, bpsk(random_bits(60, seed=10)))
+        write_registers(receiver, 4, 1, 0)
+        start(receiver, 1, 30)
+        send(receiver, bpsk(random_bits(30, seed=11)))
+        return receiver
+
+    receiver = run(True)
+    assert [packet["length"] for packet in receiver.packets] == [300, 100, 30]
+    assert [packet["keep"] for packet in receiver.packets] == [1, 1, 0]
+    reference = run(False)
+    assert receiver.llrs == reference.llrs
+    assert receiver.packets == reference.packets
+    assert receiver.contexts == reference.contexts
+
+
+def test_unknown_commands_between_packets_have_no_effect():
+    def run(unknown):
+        receiver = Receiver(num_taps=10)
+        if unknown:
+            unknown_command(receiver, 0x0, 4)
+        write_context(receiver, 4, context_word(IDENTITY, ONE_TAP))
+        if unknown:
+            unknown_command(receiver, 0x7, 4)
+        write_registers(receiver, 5, 1, 1)
+        for count in range(3):
+            if unknown:
+                unknown_command(receiver, 0xF, count)
+            start(receiver, 4, 20)
+            send(receiver, bpsk(random_bits(20, seed=count)))
+        return receiver.llrs, receiver.packets, receiver.contexts
+
+    assert run(True) == run(False)
+    assert len(run(True)[0]) == 60
+
+
+def test_context_payload_with_command_bits_is_payload():
+    receiver = Receiver(num_taps=10)
+    word = context_word(IDENTITY, ONE_TAP)
+    for index, high in enumerate((0x0, 0x3, 0xF, 0x1, 0x2)):
+        word |= high << (16 * index + 12)
+    write_context(receiver, 2, word)
+    assert receiver.contexts == {2: word}
+    assert not receiver.expect_payload
+
+
 # ORDERING
 
 MISMATCHED = [(80, 10), (20, 0), (0, 0), (0, 0), (0, 0)]
@@ -473,7 +564,7 @@ def test_cli_prints_llrs(tmp_path, capsys):
     assert cli.main([str(stream), "--taps", "10"]) == 0
     printed = capsys.readouterr().out.split()
     assert printed == [format(value & 0x3F, "02x") for value in receiver.llrs]
-    assert printed[1] == "21"
+    assert printed[:2] == ["1f", "3f"]
 
 
 def test_cli_rejects_unparsed_line(tmp_path, capsys):
diff --git a/rtl/eq_egress.sv b/rtl/eq_egress.sv
index 0c940ec..867c03f 100644
--- a/rtl/eq_egress.sv
+++ b/rtl/eq_egress.sv
@@ -116,8 +116,14 @@ module eq_egress (
     end
   end
 
+  // The FIFO holds the reversal buffer's two's complement code. The port takes
+  // sign and magnitude, so the magnitude bits are turned back for a decided 1.
+  logic [5:2] fifo_word;
+
+  assign fifo_word = fifo[read_pointer][5:2];
+
   always_ff @(posedge clk) begin
-    dout_llr <= fifo[read_pointer];
+    dout_llr <= {fifo_word[5], fifo_word[4:2] ^ {3{fifo_word[5]}}, 2'b11};
   end
 
   fifo_bound: assert property (@(posedge clk) disable iff (reset) fifo_count <= 4'd8);
diff --git a/rtl/eq_ingress.sv b/rtl/eq_ingress.sv
index 65fa581..e27ba88 100644
--- a/rtl/eq_ingress.sv
+++ b/rtl/eq_ingress.sv
@@ -141,6 +141,7 @@ module eq_ingress (
   logic payload_last;
   logic register_stage;
   logic extension_set;
+  logic beat_ignored;         // reserved beat or unknown command
 
   assign payload_last = payload_index == 4'd15;
 
@@ -156,6 +157,7 @@ module eq_ingress (
     payload_write = 1'b0;
     register_stage = 1'b0;
     extension_set = 1'b0;
+    beat_ignored = 1'b0;
 
     if (head_valid) begin
       case (head_tag)
@@ -196,15 +198,16 @@ module eq_ingress (
               header_push_barrier = 1'b1;
             end
           end else begin
-            packet_close = packet_open;
             case (head_opcode)
               OPCODE_CONTEXT: begin
+                packet_close = packet_open;
                 if (!staging_full) begin
                   beat_pop = 1'b1;
                   collect_start = 1'b1;
                 end
               end
               OPCODE_REGISTER: begin
+                packet_close = packet_open;
                 if (!staging_full && header_room) begin
                   beat_pop = 1'b1;
                   register_stage = 1'b1;
@@ -214,13 +217,15 @@ module eq_ingress (
               end
               default: begin
                 beat_pop = 1'b1;
+                beat_ignored = 1'b1;
               end
             endcase
           end
         end
 
-        default: begin
+        TAG_RESERVED: begin
           beat_pop = 1'b1;
+          beat_ignored = 1'b1;
         end
 
       endcase
@@ -255,12 +260,12 @@ module eq_ingress (
   end
 
   // LENGTH EXTENSION
-  // Any beat other than a reserved one consumes a pending extension.
+  // Any beat other than a reserved one or an unknown command consumes a pending extension.
 
   always_ff @(posedge clk) begin
     if (reset) begin
       extension_valid <= 1'b0;
-    end else if (beat_pop && head_tag != TAG_RESERVED) begin
+    end else if (beat_pop && !beat_ignored) begin
       extension_valid <= extension_set;
     end
   end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 1d79554..d8dafa9 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -260,7 +260,7 @@ class Run:
         decided = self.model.llrs[first:]
         if judge and len(decided) == len(bits):
             self.judged += len(bits)
-            self.errors += sum((value < 0) != bit for value, bit in zip(decided, bits))
+            self.errors += sum((value >> 5) != bit for value, bit in zip(decided, bits))
         return waveform
 
     # control
@@ -457,6 +457,35 @@ def framing():
     for sample in run.link(5).samples(run.bits(1030)):
         run.data(sample)
     run.packet(5, 40)
+
+    # start(L=80), 30 data, unknown command, 50 data
+    run.start(6, 80)
+    for count, sample in enumerate(run.link(6).samples(run.bits(80))):
+        if count == 30:
+            run.beat(TAG_CONFIGURATION, 0x3000 | 6)
+        run.data(sample)
+    run.packet(6, 20)
+
+    # start(L=0, E=1), unknown command, start(L=6), 1,030 data
+    run.extension(1)
+    run.beat(TAG_CONFIGURATION, 0x9000 | 7)
+    run.start(7, 6)
+    for sample in run.link(7).samples(run.bits(1030)):
+        run.data(sample)
+
+    # context write waiting, start(L=100), 40 data, unknown command, 60 data, register write
+    # With dout_ready low the packet of 600 holds the front end, so the context write stays in the staging register
+    # while the unknown command passes, and the register write then waits at the head of the beat queue.
+    run.ready(READY_LOW_FOR, 1500)
+    run.packet(5, 600)
+    run.context_write(8, run.link(8).context())
+    run.start(8, 100)
+    for count, sample in enumerate(run.link(8).samples(run.bits(100))):
+        if count == 40:
+            run.beat(TAG_CONFIGURATION, 0xC000 | 8)
+        run.data(sample)
+    run.register_write(5, 1, 1)
+    run.packet(8, 30)
     run.finish()
     return run
 
