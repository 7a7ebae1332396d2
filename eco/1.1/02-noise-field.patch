diff --git a/model/README.rst b/model/README.rst
index b8c6918..97ec1e4 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -56,8 +56,8 @@ one sits in one place in the code.
   as a translated epoch (engine.py, ``translated_pass``).
 - ``Epow - Lpow`` and ``Ip*Qc - Qp*Ic`` are exact signed differences before
   the shift by 14 and the saturation to 18 bits (track.py).
-- The noise powers saturate to the unsigned 16-bit range, 0 to 65535
-  (track.py, ``sat_unsigned``).
+- The direct noise power saturates to the unsigned 16-bit range, 0 to
+  65535 (track.py, ``sat_unsigned``).
 - When a direct and a lag interval end in the same pass, the record takes
   the direct powers of that pass (track.py, ``DIRECT_BEFORE_LAG``).
 - The direct prompt and noise powers are 0 after a restart until the first
diff --git a/model/test_model.py b/model/test_model.py
index 610eee2..3ecc69d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,7 +2,7 @@ import unittest
 
 import numpy as np
 
-from . import ca, engine, packets, seeds
+from . import ca, engine, packets, seeds, track
 
 # First ten chips of each C/A code in octal (IS-GPS-200, table 3-Ia)
 FIRST_CHIPS = {
@@ -121,6 +121,29 @@ class LagBank(unittest.TestCase):
         self.assertEqual(int(context.bank[5, 1]), -32768)
 
 
+class NoisePowerField(unittest.TestCase):
+    def test_range_edges(self):
+        edges = {0: 0x0000, (1 << 14) - 1: 0x3FFF, 1 << 14: 0x4100, (1 << 20) - 1: 0x7FFF,
+                 1 << 20: 0x8100, (1 << 26) - 1: 0xBFFF, 1 << 26: 0xC100, 1 << 31: 0xE000}
+        for power, field in edges.items():
+            self.assertEqual(track.noise_power_field(power), field, hex(power))
+
+    def test_decoded_power(self):
+        rng = np.random.default_rng(5)
+        powers = [int(x) for x in rng.integers(0, 1 << 31, 20000, endpoint=True)]
+        powers += [int(x) for x in rng.integers(0, 1 << 16, 2000)]
+        for power in powers:
+            field = track.noise_power_field(power)
+            exponent = field >> 14
+            mantissa = field & 0x3FFF
+            decoded = mantissa << (6 * exponent)
+            self.assertTrue(decoded <= power < decoded + (1 << (6 * exponent)), power)
+            if exponent == 0:
+                self.assertEqual(decoded, power)
+            else:
+                self.assertGreaterEqual(mantissa, 1 << 8)
+
+
 class Records(unittest.TestCase):
     def test_pack_and_unpack(self):
         from .track import Record
diff --git a/model/track.py b/model/track.py
index e3ff3f3..2b1369a 100644
--- a/model/track.py
+++ b/model/track.py
@@ -6,6 +6,9 @@ from .engine import MASK, wrap
 
 MAX32 = (1 << 32) - 1
 WINDOW_CENTRE = 16
+NOISE_SHIFT = 8
+NOISE_MANTISSA_BITS = 14
+NOISE_EXPONENT_STEP = 6
 
 # With a direct and a lag interval ending in the same pass, the record takes the
 # direct powers of that same pass, because the direct end reaches the tracking
@@ -23,6 +26,15 @@ def sat_unsigned(value, bits):
     return min(value, (1 << bits) - 1)
 
 
+def noise_power_field(power):
+    """Exponent in bits 15:14 and mantissa in 13:0, the power being about mantissa * 64^exponent."""
+    assert 0 <= power <= 1 << 31
+    for exponent in range(3):
+        if power < 1 << (NOISE_MANTISSA_BITS + NOISE_EXPONENT_STEP * exponent):
+            return (exponent << NOISE_MANTISSA_BITS) | (power >> (NOISE_EXPONENT_STEP * exponent))
+    return (3 << NOISE_MANTISSA_BITS) | (power >> (3 * NOISE_EXPONENT_STEP))
+
+
 def gain(operand, coefficient):
     """18-bit signed operand times a 16-bit unsigned gain, arithmetic shift by 4."""
     assert -(1 << 17) <= operand < (1 << 17) and 0 <= coefficient < (1 << 16)
@@ -154,9 +166,11 @@ class SlotTracker:
                 fine = abs(numerator) // denominator
                 fine = -fine if numerator < 0 else fine
 
-        noise_i = sat(end.noise_i, 16)
-        noise_q = sat(end.noise_q, 16)
-        translated_noise = sat_unsigned((noise_i ** 2 + noise_q ** 2) >> 6, 16)
+        # Bits 23:8 of the 24-bit sums, so that neither they nor the power
+        # can saturate; the power goes into the record in floating form.
+        noise_i = end.noise_i >> NOISE_SHIFT
+        noise_q = end.noise_q >> NOISE_SHIFT
+        translated_noise = noise_power_field(noise_i ** 2 + noise_q ** 2)
 
         current_i = int(lag_i[peak])
         current_q = int(lag_q[peak])
diff --git a/rtl/ddt_track.sv b/rtl/ddt_track.sv
index 80148ea..b7e60be 100644
--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -85,7 +85,7 @@ module ddt_track
   localparam logic [4:0] OFF_PREV    = 5'd17;  // previous peak I and Q
   localparam logic [4:0] OFF_DN      = 5'd18;  // [15:0] direct noise power
   localparam logic [4:0] OFF_HEAD    = 5'd20;  // record: [31] first, [30:25] PRN, [24:1] block, [0] bank
-  localparam logic [4:0] OFF_TN      = 5'd26;  // record: saturated translated noise sums I and Q
+  localparam logic [4:0] OFF_TN      = 5'd26;  // record: bits 23:8 of the translated noise sums I and Q
   localparam logic [4:0] OFF_NCPEAK  = 5'd29;  // record: noncoherent power at the peak
   localparam logic [4:0] OFF_FINE    = 5'd30;  // record: [31:16] noise power, [12:5] fine delay, [4:0] peak
   // Record words 21 to 25 and 27 to 28 hold the code phases, the rates,
@@ -721,6 +721,8 @@ module ddt_track
   logic [31:0]        gain_base;
   logic [31:0]        gain_sum;
   logic [15:0]        pow_sat;
+  logic [2:0]         tn_zero;                 // acc_sum bits 31:26, 25:20 and 19:14 all zero
+  logic [15:0]        tn_field;
   logic [31:0]        tmp_a;
   logic [31:0]        tmp_b;
   logic [31:0]        tmp_e;
@@ -744,6 +746,21 @@ module ddt_track
     else pow_sat = 16'hffff;
   end
 
+  // TRANSLATED NOISE POWER FIELD
+  // The power goes into the record as {exponent, mantissa} with the mantissa
+  // shifted by 6 per exponent step, so the field holds the thermal floor
+  // exactly and reaches 2^31 without saturating.
+  assign tn_zero[2] = (acc_sum[31:26] == 6'd0);
+  assign tn_zero[1] = (acc_sum[25:20] == 6'd0);
+  assign tn_zero[0] = (acc_sum[19:14] == 6'd0);
+
+  always_comb begin
+    if (!tn_zero[2]) tn_field = {2'd3, acc_sum[31:18]};
+    else if (!tn_zero[1]) tn_field = {2'd2, acc_sum[25:12]};
+    else if (!tn_zero[0]) tn_field = {2'd1, acc_sum[19:6]};
+    else tn_field = {2'd0, acc_sum[13:0]};
+  end
+
   // FINE DELAY DIVIDER
   logic [32:0] fine_den;                     // never negative, since P[k*] is the largest
   logic [32:0] fine_num;
@@ -1138,7 +1155,9 @@ module ddt_track
               5'd9:  acc <= 39'(product);
               5'd10: freq_err <= sat18(21'(acc_diff >>> 14));
               5'd11: acc <= 39'(product);
-              5'd12: tn_pow <= pow_sat;
+              // Two squares of 16-bit values add up to at most 2^31, so bits
+              // 38:32 of acc_sum are 0 here.
+              5'd12: tn_pow <= tn_field;
               5'd13: acc <= 39'(product);
               5'd17: sc_tca <= gain_sum;
               5'd18: begin
@@ -1307,7 +1326,7 @@ module ddt_track
           end
           5'd5: begin
             b_st_addr  = state_address(b_g, OFF_TN);
-            b_st_wdata = {sat16(ctx_tn_i[b_e]), sat16(ctx_tn_q[b_e])};
+            b_st_wdata = {ctx_tn_i[b_e][23:8], ctx_tn_q[b_e][23:8]};
           end
           5'd6: begin
             b_st_addr  = state_address(b_g, record_offset(4'd6));
