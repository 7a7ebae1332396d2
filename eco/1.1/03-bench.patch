diff --git a/model/cases.py b/model/cases.py
index d58b164..25d97c2 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -9,9 +9,9 @@ os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
 import numpy as np
 
 from . import chip, packets as pk, seeds
-from .engine import SAMPLES
+from .engine import SAMPLES, wrap
 from .packets import unpack_record
-from .stimulus import Satellite, generate
+from .stimulus import CODE_PERIODS_PER_BIT, Satellite, generate
 
 # The fastest a testbench can send a packet of 8 writes at 50 MHz (52 bytes and one
 # idle cycle), and a slow rate; every case must give the same records at both.
@@ -24,6 +24,18 @@ MARGIN_BEFORE = 4
 MARGIN_AFTER = 12
 IGNORED_ADDRESS = 0x5000
 
+# 1023 chips in exactly 1024 samples, so that one code period is 16 blocks
+FAST_CODE_RATE = 0xFFC00000
+
+# Bits of case.hex word 5: the case has noise.hex, frequency.hex
+HAS_NOISE = 1
+HAS_FREQUENCY = 2
+
+# The testbench compares the translated noise fields of two records where both intervals'
+# noise sums have a power of at least 2^20 and one has at least four times the other's.
+ORDER_POWER = 1 << 20
+ORDER_RATIO = 4
+
 
 @dataclass
 class Assignment:
@@ -66,6 +78,14 @@ class Case:
     groups: list = field(default_factory=list)    # lists of writes, each starting a packet
     adc_delay_ps: int = 0
     skip_first_records: bool = False    # compare from the first full interval of every slot
+    true_translated: dict = field(default_factory=dict)    # global slot: translated carrier, Hz
+    frequency_threshold: float = 0.0    # Hz; smaller errors are not judged
+    margins: tuple = (MARGIN_BEFORE, MARGIN_AFTER)
+
+
+class FastSatellite(Satellite):
+    def chips_per_sample(self):
+        return FAST_CODE_RATE / seeds.TWO32
 
 
 # HOST SEEDS
@@ -74,7 +94,7 @@ def host_seeds(assignment, translator_offset):
     start = SAMPLES * assignment.start_block
     window = round(satellite.delay) - 16 + assignment.window_error
     doppler = satellite.doppler + assignment.doppler_error
-    return seeds.seed_set(
+    values = seeds.seed_set(
         prn=satellite.prn,
         code_phase=satellite.code_phase_at(start) + assignment.code_error,
         doppler=doppler,
@@ -85,6 +105,9 @@ def host_seeds(assignment, translator_offset):
         translated_carrier_phase=(satellite.translated_carrier_at(start, translator_offset)
                                   + assignment.phase_error),
         start_block=assignment.start_block)
+    if isinstance(satellite, FastSatellite):
+        values[3] = FAST_CODE_RATE
+    return values
 
 
 def setup_writes(assignments, loops, translator_offset):
@@ -257,34 +280,156 @@ def reseed_case():
     return case
 
 
+def place_bit_edge(satellite, block):
+    """Starts a data bit with the translated code period that is running at the block."""
+    period = int(np.floor(satellite.translated_code_phase_at(SAMPLES * block) / 1023))
+    satellite.bit_phase = (-period) % CODE_PERIODS_PER_BIT
+    return period
+
+
+def epoch_block(satellite, period):
+    """Block of the replica's translated epoch ahead of a code period of the translated copy.
+    With the window seeded exactly, lag 16 is that copy, so the replica runs 16 samples ahead."""
+    sample = satellite.delay + (period * 1023 - satellite.code_phase) / satellite.chips_per_sample()
+    replica = sample - (satellite.delay - round(satellite.delay) + 16)
+    return int(np.floor(replica / SAMPLES))
+
+
+def frequency_case():
+    start_block = 16
+    offset = 9400.0
+    # The translated carriers sit at 12.5 and 6.25 kHz, so a 16-block interval passes through
+    # four or two of the rotation's eight phase steps. A carrier within a few kHz of 0 stays on
+    # one step for most of an interval, and the peak phase then follows that step's error (up
+    # to 27 degrees) as well as the carrier, which the frequency loop takes for noise.
+    satellites = [
+        FastSatellite(prn=6, code_phase=100.0, doppler=3100.0, amplitude=2.0, carrier_phase=0.2,
+                      delay=21.1, carrier_phase_translated=0.6),
+        FastSatellite(prn=21, code_phase=600.0, doppler=-3150.0, amplitude=2.0, carrier_phase=0.7,
+                      delay=18.3, carrier_phase_translated=0.1),
+    ]
+    edges = []
+    for satellite, block in zip(satellites, (110, 190)):
+        period = place_bit_edge(satellite, block)
+        satellite.bit_flips = tuple(range(-1, 8))
+        edges.append([epoch_block(satellite, period + k * CODE_PERIODS_PER_BIT)
+                      for k in range(2)])
+    assignments = [
+        Assignment(partition=0, slot=0, satellite=satellites[0], start_block=start_block,
+                   offset_error=4000.0),
+        Assignment(partition=0, slot=1, satellite=satellites[1], start_block=start_block,
+                   offset_error=-4000.0),
+        Assignment(partition=0, slot=4, satellite=satellites[0], start_block=start_block,
+                   offset_error=-4000.0),
+        Assignment(partition=0, slot=5, satellite=satellites[1], start_block=start_block,
+                   offset_error=4000.0),
+    ]
+    loops = Loops(kp=0, ki=0, kc=0, kf=300, dshift=0)
+    case = Case(
+        name="frequency",
+        description=("Two satellites whose code runs at 1023 chips in 1024 samples, so that a "
+                     "lag interval is 16 blocks and a data bit 320 blocks, each tracked by two "
+                     "slots of partition 0 (PRN 6 in slots 0 and 4, PRN 21 in slots 1 and 5). "
+                     "Every data bit differs from the one before, and the translated copies "
+                     "change bit right after the lag intervals that end {edges}. TCA_OFFSET "
+                     "is seeded 4000 Hz off the translator's offset, high in slots 0 and 5 and "
+                     "low in slots 1 and 4. "
+                     "Loops are on with only the translated frequency gain (kf = 300), L = 1 "
+                     "and N = 1. Every trim step after the first two intervals must move the "
+                     "translated carrier toward the satellite's, while the error before the "
+                     "step and the one before that lie on the same side and beyond 1000 Hz."),
+        blocks=560, satellites=satellites, stimulus_seed=2006, noise=0.8,
+        translator_offset=offset, adc_delay_ps=16000)
+    # Lag intervals end every 16 blocks in two phases, 8 blocks apart, so the usual margins
+    # around the case's end do not fit.
+    case.margins = (3, 4)
+    case.groups = [setup_writes(assignments, loops, offset)]
+    case.true_translated = {a.global_slot: a.satellite.doppler + offset for a in assignments}
+    case.frequency_threshold = 1000.0
+    case.description = case.description.replace(
+        "{edges}", "in blocks {} and {} (PRN 6) and {} and {} (PRN 21)".format(*edges[0], *edges[1]))
+    return case
+
+
 CASES = {
     "workload": workload_case,
     "track": track_case,
     "strong": strong_case,
     "idle": idle_case,
     "reseed": reseed_case,
+    "frequency": frequency_case,
 }
 
 
 # LENGTH AND CHECKS
-def choose_blocks(end_blocks, target):
+def choose_blocks(end_blocks, target, margins):
+    before, after = margins
     for delta in sorted(range(-150, 151), key=abs):
         blocks = target + delta
-        if not any(blocks - MARGIN_BEFORE <= e < blocks + MARGIN_AFTER for e in end_blocks):
+        if not any(blocks - before <= e < blocks + after for e in end_blocks):
             return blocks
     raise RuntimeError("no case length clear of lag interval ends")
 
 
+def tap_noise(lag_end, partition, sums):
+    """Wraps a slot tracker's lag end so that it keeps the interval's translated noise sums."""
+    def tapped(registers, slot, prn, block, end):
+        sums[block, partition, slot] = (end.noise_i, end.noise_q)
+        return lag_end(registers, slot, prn, block, end)
+    return tapped
+
+
+def simulate_with_noise(adc_d, adc_t, packet_list):
+    """The records of chip.simulate, and the translated noise sums (24 bits) of each."""
+    model = chip.Chip()
+    sums = {}
+    for partition in model.partitions:
+        for tracker in partition.trackers:
+            tracker.lag_end = tap_noise(tracker.lag_end, partition.index, sums)
+    records = model.run(adc_d, adc_t, packet_list)
+    return records, [sums[block, partition, slot] for block, partition, slot, _ in records]
+
+
+def trim_steps(case, records):
+    """Trim steps that the testbench judges, and those among them that do not move the
+    translated carrier toward the satellite's, as (block, global slot, error, step) in Hz."""
+    to_hertz = chip.SAMPLE_RATE / seeds.TWO32
+    history = {}
+    judged = []
+    away = []
+    for block, partition, slot, beats in records:
+        g = 8 * partition + slot
+        if g not in case.true_translated:
+            continue
+        record = unpack_record(beats)
+        truth = seeds.doppler_rate(case.true_translated[g])
+        error = wrap(record.translated_rate - truth, 32) * to_hertz
+        trim = wrap(record.translated_rate - record.direct_rate, 32) * to_hertz
+        if record.first:
+            history[g] = []
+        errors = history[g]
+        if len(errors) >= 2:
+            before, last, last_trim = errors[-2][0], errors[-1][0], errors[-1][1]
+            if min(abs(before), abs(last)) > case.frequency_threshold and before * last > 0:
+                step = trim - last_trim
+                judged.append((block, g, last, step))
+                if not (step * last < 0 and abs(last + step) < abs(last)):
+                    away.append(judged[-1])
+        errors.append((error, trim))
+    return judged, away
+
+
 def build(case):
     packet_list = packetize(case.groups)
     long_blocks = case.blocks + 170
     adc_d, adc_t = generate(case.satellites, SAMPLES * long_blocks, case.stimulus_seed,
                             noise=case.noise, translator_offset=case.translator_offset)
-    long_records = chip.simulate(adc_d, adc_t, packet_list)
-    blocks = choose_blocks([r[0] for r in long_records], case.blocks)
+    long_records, long_noise = simulate_with_noise(adc_d, adc_t, packet_list)
+    blocks = choose_blocks([r[0] for r in long_records], case.blocks, case.margins)
     samples = SAMPLES * blocks
     adc_d, adc_t = adc_d[:samples], adc_t[:samples]
     records = [r for r in long_records if r[0] < blocks]
+    noise = long_noise[:len(records)]
 
     # the records depend on the samples before their block and not on packet timing
     for packet_time in (FASTEST_PACKET, SLOW_PACKET):
@@ -297,7 +442,7 @@ def build(case):
         for block, partition, slot, _ in records:
             first_ends.setdefault((partition, slot), block)
         compare_from = max(first_ends.values()) + 1
-    return adc_d, adc_t, packet_list, records, compare_from
+    return adc_d, adc_t, packet_list, records, noise, compare_from
 
 
 def write_hex(path, values, digits):
@@ -306,16 +451,49 @@ def write_hex(path, values, digits):
             out.write(f"{int(value):0{digits}X}\n")
 
 
+def noise_pairs(noise):
+    """Pairs of records whose translated noise fields the testbench compares."""
+    powers = [i * i + q * q for i, q in noise]
+    large = [p for p in powers if p >= ORDER_POWER]
+    return sum(1 for a in large for b in large if a >= ORDER_RATIO * b)
+
+
+def noise_lines(noise):
+    """A present flag over the I and Q noise sums of each record."""
+    return [(1 << 48) | ((i & 0xFFFFFF) << 24) | (q & 0xFFFFFF) for i, q in noise]
+
+
+def frequency_lines(case, judged):
+    """Threshold as a rate word, the fewest judged steps the testbench accepts, and for each
+    global slot a judged flag over the true translated carrier rate."""
+    lines = [seeds.doppler_rate(case.frequency_threshold), len(judged) * 3 // 4]
+    for g in range(32):
+        if g in case.true_translated:
+            lines.append((1 << 32) | seeds.doppler_rate(case.true_translated[g]))
+        else:
+            lines.append(0)
+    return lines
+
+
 def write_case(case, root):
-    adc_d, adc_t, packet_list, records, compare_from = build(case)
+    adc_d, adc_t, packet_list, records, noise, compare_from = build(case)
     folder = os.path.join(root, case.name)
     os.makedirs(folder, exist_ok=True)
-    header = [len(adc_d), len(records), case.adc_delay_ps, compare_from, 1]
+    flags = HAS_NOISE | (HAS_FREQUENCY if case.true_translated else 0)
+    compared = [n for r, n in zip(records, noise) if r[0] >= compare_from]
+    header = [len(adc_d), len(records), case.adc_delay_ps, compare_from, 1, flags,
+              noise_pairs(compared)]
     write_hex(os.path.join(folder, "case.hex"), header, 8)
     write_hex(os.path.join(folder, "adc_d.hex"), adc_d, 2)
     write_hex(os.path.join(folder, "adc_t.hex"), adc_t, 2)
     pk.write_writes_hex(os.path.join(folder, "writes.hex"), packet_list)
     pk.write_expect_hex(os.path.join(folder, "expect.hex"), records)
+    write_hex(os.path.join(folder, "noise.hex"), noise_lines(noise), 13)
+    if case.true_translated:
+        judged, away = trim_steps(case, records)
+        write_hex(os.path.join(folder, "frequency.hex"), frequency_lines(case, judged), 9)
+        print(f"{case.name}: {len(judged)} trim steps judged, {len(away)} of them not toward "
+              f"the true translated frequency")
 
     fourth = {}
     counts = {}
@@ -343,7 +521,7 @@ def check_case(folder):
     adc_t = np.array(read_hex("adc_t.hex"), dtype=np.uint8)
     packet_list = pk.read_writes_hex(os.path.join(folder, "writes.hex"))
     expected = pk.read_expect_hex(os.path.join(folder, "expect.hex"))
-    records = chip.simulate(adc_d, adc_t, packet_list)
+    records, noise = simulate_with_noise(adc_d, adc_t, packet_list)
     got = [(partition, beats) for _, partition, _, beats in records]
     problems = []
     if header[0] != len(adc_d) or len(adc_t) != len(adc_d):
@@ -352,6 +530,10 @@ def check_case(folder):
         problems.append("record count")
     if got != expected:
         problems.append("records")
+    compared = [n for r, n in zip(records, noise) if r[0] >= header[3]]
+    if (len(header) < 7 or not header[5] & HAS_NOISE or read_hex("noise.hex") != noise_lines(noise)
+            or header[6] != noise_pairs(compared)):
+        problems.append("noise sums")
     return problems
 
 
diff --git a/tb/ddt_tb.sv b/tb/ddt_tb.sv
index 47bb2cb..ad99673 100644
--- a/tb/ddt_tb.sv
+++ b/tb/ddt_tb.sv
@@ -63,6 +63,9 @@ module ddt_tb;
   real     core_period = 7.82;
   real     adc_phase = 20.332;                      // translated edges after direct edges, ns
   real     adc_period = 39.1;                       // both ADC clocks
+  real     adc_d_period = 0.0;                      // direct ADC clock alone, 0 for adc_period
+  real     adc_t_period = 0.0;                      // translated ADC clock alone, 0 for adc_period
+  bit      rate_case = 1'b0;                        // ADC rates apart: the adc_rates part judges the status words
   int      fail_count = 0;
   longint  core_cycles = 0;
   longint  cycles_since_release = 0;
@@ -163,7 +166,7 @@ module ddt_tb;
         #(adc_period / 2.0 - 5.0);
         adc_d_clk_r = 1'b0;
       end
-      next_edge = next_edge + adc_period;
+      next_edge = next_edge + ((adc_d_period > 0.0) ? adc_d_period : adc_period);
     end
   end
 
@@ -186,7 +189,7 @@ module ddt_tb;
         #(adc_period / 2.0 - 5.0);
         adc_t_clk_r = 1'b0;
       end
-      next_edge = next_edge + adc_period;
+      next_edge = next_edge + ((adc_t_period > 0.0) ? adc_t_period : adc_period);
     end
   end
 
@@ -732,9 +735,18 @@ module ddt_tb;
   endfunction
 
   // EXPECTED RECORDS OF A CASE
+  localparam int MAX_RECORDS = MAX_EXPECT / 6;
+  localparam logic [31:0] HAS_NOISE = 32'h1;        // case.hex word 5
+  localparam logic [31:0] HAS_FREQUENCY = 32'h2;
   logic [31:0] case_word [8];
   logic [63:0] expect_mem [MAX_EXPECT];
   logic [47:0] writes_mem [MAX_WRITES];
+  logic [48:0] noise_mem [MAX_RECORDS];             // present flag, translated noise sums I and Q
+  logic [32:0] frequency_mem [34];                  // threshold, fewest judged steps, per slot a flag and rate
+  bit          noise_judged = 1'b0;
+  bit          trim_judged = 1'b0;
+  longint      trim_threshold = 0;                  // rate units
+  int          trim_wanted = 0;
   int          exp_index [32][$];                   // per global slot, indices of beat 0 in expect_mem
   int          expected_total = 0;
   int          compared_total = 0;
@@ -781,6 +793,28 @@ module ddt_tb;
     $readmemh({case_dir, "/adc_t.hex"}, adc_t_mem, 0, case_samples - 1);
     $readmemh({case_dir, "/writes.hex"}, writes_mem);
     $readmemh({case_dir, "/expect.hex"}, expect_mem);
+    for (int i = 0; i < MAX_RECORDS; i++)
+      noise_mem[i] = 49'h0;
+    for (int i = 0; i < 34; i++)
+      frequency_mem[i] = 33'h0;
+    noise_judged = (case_word[5] & HAS_NOISE) != 0;
+    trim_judged = (case_word[5] & HAS_FREQUENCY) != 0;
+    if (noise_judged) begin
+      if (!file_exists({case_dir, "/noise.hex"}))
+        fail({"case file missing: ", case_dir, "/noise.hex"});
+      else if (case_word[1] > 0)
+        $readmemh({case_dir, "/noise.hex"}, noise_mem, 0, int'(case_word[1]) - 1);
+    end
+    if (trim_judged) begin
+      if (!file_exists({case_dir, "/frequency.hex"}))
+        fail({"case file missing: ", case_dir, "/frequency.hex"});
+      else
+        $readmemh({case_dir, "/frequency.hex"}, frequency_mem);
+      trim_threshold = longint'(frequency_mem[0][31:0]);
+      trim_wanted = int'(frequency_mem[1][31:0]);
+      if (trim_threshold == 0 || trim_wanted == 0)
+        fail("frequency.hex gives no threshold or no judged steps");
+    end
     n = 0;
     while (n + 5 < MAX_EXPECT && expect_mem[n] != 64'hFFFF_FFFF_FFFF_FFFF) begin
       g = int'(expect_mem[n][1:0]) * 8 + int'(expect_mem[n + 1][62:60]);
@@ -800,6 +834,12 @@ module ddt_tb;
       last_expected_block = case_samples / 64 - 1;
     if (n / 6 != int'(case_word[1]))
       fail($sformatf("expect.hex holds %0d records, case.hex says %0d", n / 6, case_word[1]));
+    if (noise_judged)
+      for (int i = 0; i < n / 6; i++)
+        if (!noise_mem[i][48]) begin
+          fail($sformatf("noise.hex holds %0d records, expect.hex %0d", i, n / 6));
+          break;
+        end
     note($sformatf("case %s: %0d samples, %0d records (%0d compared from block %0d), phase %0.3f ns, bit exact %0b",
                    case_dir, case_samples, n / 6, expected_total, first_compared_block, adc_phase, bit_exact));
   endfunction
@@ -822,6 +862,10 @@ module ddt_tb;
     end
     e = exp_index[g].pop_front();
     compared_total++;
+    if (noise_judged)
+      take_noise(r, b, (e - 1) / 6);
+    if (trim_judged)
+      judge_trim(r, b);
     mask = bit_exact ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_C000_0000;
     if ((r.beat[0] & mask) != (expect_mem[e] & mask))
       fail($sformatf("partition %0d slot %0d: beat 0 %h, expected %h", r.part, r.slot, r.beat[0], expect_mem[e]));
@@ -832,6 +876,96 @@ module ddt_tb;
                          r.beat[k], expect_mem[e + k]));
   endfunction
 
+  // TRANSLATED NOISE POWER
+  // The field must never saturate, and must rank two records as their translated noise sums do
+  // where those are large and far apart, whatever scale or form the field takes.
+  localparam real ORDER_POWER = 1048576.0;          // noise sums' power, I^2 + Q^2
+  localparam real ORDER_RATIO = 4.0;
+  int      noise_field [$];
+  real     noise_power [$];
+  string   noise_where [$];
+
+  function automatic void take_noise(record_t r, int b, int index);
+    logic signed [23:0] noise_i;
+    logic signed [23:0] noise_q;
+    string where;
+    noise_i = noise_mem[index][47:24];
+    noise_q = noise_mem[index][23:0];
+    where = $sformatf("partition %0d slot %0d block %0d", r.part, r.slot, b);
+    if (r.beat[3][31:16] == 16'hFFFF)
+      fail($sformatf("%s: translated noise power reads 65535, saturated", where));
+    noise_field.push_back(int'(r.beat[3][31:16]));
+    noise_power.push_back(real'(noise_i) * real'(noise_i) + real'(noise_q) * real'(noise_q));
+    noise_where.push_back(where);
+  endfunction
+
+  function automatic void judge_noise_order();
+    int pairs;
+    int largest;
+    pairs = 0;
+    largest = 0;
+    foreach (noise_field[i]) begin
+      if (noise_field[i] > largest)
+        largest = noise_field[i];
+      if (noise_power[i] < ORDER_POWER)
+        continue;
+      foreach (noise_field[j]) begin
+        if (noise_power[j] < ORDER_POWER || noise_power[i] < ORDER_RATIO * noise_power[j])
+          continue;
+        pairs++;
+        if (noise_field[i] <= noise_field[j])
+          fail($sformatf("%s: translated noise power %0d, not above %0d of %s at %0.1f times less noise",
+                         noise_where[i], noise_field[i], noise_field[j], noise_where[j],
+                         noise_power[i] / noise_power[j]));
+      end
+    end
+    note($sformatf("translated noise power: %0d records, largest %0d, %0d pairs ranked", noise_field.size(), largest,
+                   pairs));
+    if (pairs != int'(case_word[6]))
+      fail($sformatf("%0d pairs of translated noise powers ranked, the case gives %0d", pairs, case_word[6]));
+  endfunction
+
+  // TRANSLATED FREQUENCY LOOP
+  // Error is the record's translated carrier rate against the one that the case's stimulus sets.
+  // A trim step comes from the two lag intervals before it, so it is judged where the errors of
+  // both records before it lie beyond the case's threshold on one side; it must then reduce the
+  // error without passing the true rate.
+  localparam real HZ_PER_RATE = 25.575e6 / 4294967296.0;
+  int      trim_steps = 0;
+  int      trim_away = 0;
+  int      trim_seen [32];
+  longint  error_before [32];
+  longint  error_last [32];
+  logic [31:0] trim_last [32];
+
+  function automatic void judge_trim(record_t r, int b);
+    int g;
+    longint error;
+    longint step;
+    logic [31:0] trim;
+    g = r.part * 8 + r.slot;
+    if (!frequency_mem[g + 2][32])
+      return;
+    error = longint'($signed(r.beat[2][31:0] - frequency_mem[g + 2][31:0]));
+    trim = r.beat[2][31:0] - r.beat[2][63:32];
+    if (r.beat[0][63])
+      trim_seen[g] = 0;
+    if (trim_seen[g] >= 2 && error_before[g] * error_last[g] > 0 && (error_before[g] > trim_threshold ||
+        error_before[g] < -trim_threshold) && (error_last[g] > trim_threshold || error_last[g] < -trim_threshold)) begin
+      step = longint'($signed(trim - trim_last[g]));
+      trim_steps++;
+      if (!(step * error_last[g] < 0 && (step + error_last[g]) * error_last[g] > 0)) begin
+        trim_away++;
+        fail($sformatf("partition %0d slot %0d block %0d: trim stepped %0.1f Hz with the translated carrier %0.1f Hz off",
+                       r.part, r.slot, b, real'(step) * HZ_PER_RATE, real'(error_last[g]) * HZ_PER_RATE));
+      end
+    end
+    error_before[g] = error_last[g];
+    error_last[g] = error;
+    trim_last[g] = trim;
+    trim_seen[g]++;
+  endfunction
+
   // PACKET-OUT RECEIVER
   byte unsigned rx_bytes[$];
   bit      rx_active = 1'b0;
@@ -975,7 +1109,7 @@ module ddt_tb;
                      tsum_low, tsum_high));
     if (r.status1[63:32] != 32'h0)
       fail($sformatf("capture overflow counts %h, expected 0", r.status1[63:32]));
-    if (r.status1[31:16] != 16'h0)
+    if (r.status1[31:16] != 16'h0 && !rate_case)
       fail($sformatf("sequencer slip count %0d with equal ADC rates", $signed(r.status1[31:16])));
     if (int'(r.status1[15:8]) < expected_errors_lo || int'(r.status1[15:8]) > expected_errors_hi)
       fail($sformatf("packet-in error count %0d, expected %0d to %0d", r.status1[15:8], expected_errors_lo,
@@ -983,7 +1117,9 @@ module ddt_tb;
     if (r.status1[7:0] != 8'h0)
       fail($sformatf("records dropped for a full FIFO: %0d", r.status1[7:0]));
 
-    if (case_mode) begin
+    if (rate_case) begin
+      rate_packet(r);
+    end else if (case_mode) begin
       check_expected(r);
     end else begin
       check_turn(r);
@@ -1220,6 +1356,14 @@ module ddt_tb;
         @(posedge clk_core);
     note($sformatf("%0d records compared, %0d received before block %0d", compared_total, early_received,
                    first_compared_block));
+    if (noise_judged)
+      judge_noise_order();
+    if (trim_judged) begin
+      note($sformatf("%0d trim steps judged, %0d of them not toward the true translated frequency", trim_steps,
+                     trim_away));
+      if (trim_steps < trim_wanted)
+        fail($sformatf("only %0d trim steps judged, the case needs %0d", trim_steps, trim_wanted));
+    end
   endtask
 
   // OWN CONFIGURATION
@@ -1565,6 +1709,9 @@ module ddt_tb;
       if (records_total < b + 2)
         fail($sformatf("only %0d records after the ADC clocks restarted (case %0d)", records_total - b, which));
     end
+
+    // ADC rates apart, after a pin reset
+    adc_rate_run();
   endtask
 
   task automatic bad_packet(int kind);
@@ -2007,6 +2154,348 @@ module ddt_tb;
       fail($sformatf("only %0d packets judged after both capture resets in the scan configuration", scan_delayed));
   endtask
 
+  // ADC RATES AND BLOCK HOLDBACK
+  // The bench follows the sequencer's start rule on the ADC edges that it drives: block n starts
+  // at the first core edge, 288 or more after block n - 1's, by which both streams hold 64 readable
+  // samples, and its slip follows from the two counts there. That gives each block's end words, the
+  // core edges at which they arrived and the words that came after them, and every packet's
+  // time-offset sum and slip count must match. A word counts from the first core edge after the ADC
+  // edge that moves its pointer, the same offset for both streams, so the offset drops out.
+  localparam int HOLD_BOUND = 6;                    // words after a block's end word, specification's bound
+  localparam int HISTORY_WORDS = 16;                // arrival stamps the sequencer keeps per stream
+  localparam int START_SPACING = 288;               // four passes of 72 cycles
+
+  longint rate_core_edges = 0;
+  longint rate_edges [2][$];                        // per stream, first core edge after each ADC edge since rst_n rose
+  int     rate_blocks = 0;                          // blocks followed since rst_n rose
+  longint rate_last_start = 0;
+  int     rate_slips [$];                           // slip count after each block
+  longint rate_sums [$];                            // time-offset sum after each block
+  int     rate_phase = 0;
+  int     rate_hold_max [4][2];                     // per phase and stream
+  int     rate_packets = 0;
+  int     rate_behind = 0;                          // packets built before their newest block's sum or slip
+  int     rate_slips_up = 0;                        // blocks with a slip of +1
+  int     rate_diff_low = 0;                        // avail_t - avail_d at the decisions
+  int     rate_diff_high = 0;
+  int     rate_slips_down = 0;
+
+  always @(posedge clk_core)
+    rate_core_edges <= rate_core_edges + 1;
+
+  always @(posedge adc_d_clk)
+    if (rst_n)
+      rate_edges[0].push_back(rate_core_edges + 1);
+
+  always @(posedge adc_t_clk)
+    if (rst_n)
+      rate_edges[1].push_back(rate_core_edges + 1);
+
+  always @(negedge rst_n) begin
+    rate_edges[0].delete();
+    rate_edges[1].delete();
+    rate_blocks = 0;
+    rate_slips.delete();
+    rate_sums.delete();
+  end
+
+  // Word w is written at the edge after the one that takes its second sample, sample 2w + 1 at
+  // edge 2w + 4; its pointer moves one edge later. -1 while that edge has not come.
+  function automatic longint word_edge(int s, int w);
+    int e;
+    e = 2 * w + 5;
+    if (w < 0 || e >= rate_edges[s].size())
+      return -1;
+    return rate_edges[s][e];
+  endfunction
+
+  function automatic int words_by(int s, longint c);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = (rate_edges[s].size() - 4) / 2;
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (word_edge(s, middle) <= c)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low;
+  endfunction
+
+  // Follows the next block once its decision edge and three more edges have passed.
+  function automatic bit follow_block();
+    int n;
+    int first_t;
+    int last_d;
+    int last_t;
+    longint c;
+    int avail_d;
+    int avail_t;
+    int slip;
+    int end_sample [2];
+    int hold [2];
+    longint term;
+    n = rate_blocks;
+    first_t = 64 * n + ((n > 0) ? rate_slips[n - 1] : 0);
+    last_d = 32 * n + 31;
+    last_t = (first_t + 65) / 2 - 1;
+    if (word_edge(0, last_d) < 0 || word_edge(1, last_t) < 0)
+      return 1'b0;
+    c = (word_edge(0, last_d) > word_edge(1, last_t)) ? word_edge(0, last_d) : word_edge(1, last_t);
+    if (n > 0 && c < rate_last_start + START_SPACING)
+      c = rate_last_start + START_SPACING;
+    if (c + 3 >= rate_core_edges)
+      return 1'b0;
+
+    // Slip from the counts at the decision
+    avail_d = 2 * words_by(0, c) - 64 * n;
+    avail_t = 2 * words_by(1, c) - first_t;
+    slip = (avail_t - avail_d >= 4) ? 1 : ((avail_t - avail_d <= -4) ? -1 : 0);
+    if (avail_t - avail_d < rate_diff_low)
+      rate_diff_low = avail_t - avail_d;
+    if (avail_t - avail_d > rate_diff_high)
+      rate_diff_high = avail_t - avail_d;
+    end_sample[0] = 64 * n + 63;
+    end_sample[1] = first_t + slip + 63;
+
+    // Holdback at the stamp lookup, three edges after the decision
+    for (int s = 0; s < 2; s++) begin
+      hold[s] = words_by(s, c + 3) - 1 - end_sample[s] / 2;
+      if (hold[s] > rate_hold_max[rate_phase][s])
+        rate_hold_max[rate_phase][s] = hold[s];
+      if (hold[s] > HOLD_BOUND)
+        fail($sformatf("block %0d: %s end word held back by %0d words, bound %0d (count difference %0d)", n,
+                       (s == 0) ? "direct" : "translated", hold[s], HOLD_BOUND, avail_t - avail_d));
+    end
+
+    // A word whose block-end sample is its first counts five core cycles earlier.
+    term = word_edge(1, end_sample[1] / 2) - ((end_sample[1] % 2 == 0) ? 5 : 0) - word_edge(0, end_sample[0] / 2);
+    if (hold[0] >= HISTORY_WORDS || hold[1] >= HISTORY_WORDS)
+      term = 0;
+    rate_sums.push_back(((n > 0) ? rate_sums[n - 1] : 0) + term);
+    rate_slips.push_back(((n > 0) ? rate_slips[n - 1] : 0) + slip);
+    if (slip > 0)
+      rate_slips_up++;
+    if (slip < 0)
+      rate_slips_down++;
+    rate_last_start = c;
+    rate_blocks++;
+    return 1'b1;
+  endfunction
+
+  always @(posedge clk_core)
+    if (rate_case && rst_n)
+      while (follow_block())
+        ;
+
+  // Status words are taken while the sequencer's registers move, so a packet may carry its newest
+  // block with the sum or slip count of the block before.
+  function automatic void rate_packet(record_t r);
+    int newest;
+    longint tsum;
+    int slips;
+    bit sum_now;
+    bit slips_now;
+    newest = int'(r.status0[55:32]);
+    tsum = longint'($signed(r.status0[31:0]));
+    slips = int'($signed(r.status1[31:16]));
+    rate_packets++;
+    if (newest >= rate_blocks) begin
+      fail($sformatf("packet names block %0d, and the bench has followed %0d blocks", newest, rate_blocks));
+      return;
+    end
+    sum_now = (tsum == rate_sums[newest]);
+    slips_now = (slips == rate_slips[newest]);
+    if (sum_now && slips_now)
+      return;
+    if (newest > 0 && (sum_now || tsum == rate_sums[newest - 1]) && (slips_now || slips == rate_slips[newest - 1])) begin
+      rate_behind++;
+      return;
+    end
+    fail($sformatf("block %0d: time-offset sum %0d and slip count %0d, expected %0d and %0d (block before: %0d and %0d)",
+                   newest, tsum, slips, rate_sums[newest], rate_slips[newest], (newest > 0) ? rate_sums[newest - 1] : 0,
+                   (newest > 0) ? rate_slips[newest - 1] : 0));
+  endfunction
+
+  // Raw packets, kept out of the bench's register image, since slips move the records away from
+  // the image's predictions.
+  task automatic send_raw(ref write_t writes[$]);
+    byte unsigned bytes[$];
+    build_config(writes, bytes);
+    send_bytes(bytes);
+  endtask
+
+  // Packets of eight writes that change nothing, each after a single cycle with the frame low.
+  task automatic rate_traffic();
+    write_t writes[$];
+    byte unsigned bytes[$];
+    writes.push_back(wr(16'h4000, 32'hFFFF_FFFF));
+    for (int p = 0; p < 4; p++)
+      writes.push_back(wr(16'(p << 12) | 16'h0100, 32'h0));
+    for (int p = 0; p < 3; p++)
+      writes.push_back(wr(16'(p << 12) | 16'h0101, 32'h0));
+    build_config(writes, bytes);
+    while (rate_case && rst_n) begin
+      if (pkt_queue.size() < 4) begin
+        foreach (bytes[i])
+          pkt_queue.push_back(int'(bytes[i]));
+        pkt_queue.push_back(-1);
+      end
+      @(posedge pkt_in_clk);
+    end
+  endtask
+
+  // Direct and translated ADC periods of each phase, ns. Every period is a whole multiple of 4 ps,
+  // so no ADC edge meets a core edge.
+  task automatic adc_rate_run();
+    write_t writes[$];
+    real periods [4][2];
+    int phase_end [4];
+    string names [4];
+    periods = '{'{35.548, 36.100}, '{36.100, 35.548}, '{43.444, 44.116}, '{43.444, 42.780}};
+    phase_end = '{40, 64, 84, 104};
+    names = '{"direct 10% fast, translated 1.53% slower", "translated 10% fast, 1.55% faster than direct",
+              "direct 10% slow, translated 1.52% slower", "direct 10% slow, translated 1.55% faster"};
+    pin_reset(20.0, 4);
+    rate_case = 1'b1;
+    tsum_armed = 1'b0;
+    rate_packets = 0;
+    rate_behind = 0;
+    rate_slips_up = 0;
+    rate_slips_down = 0;
+    rate_diff_low = 0;
+    rate_diff_high = 0;
+    foreach (rate_hold_max[i])
+      rate_hold_max[i] = '{-1, -1};
+    rate_phase = 0;
+    adc_d_period = periods[0][0];
+    adc_t_period = periods[0][1];
+
+    // Every slot seeded at L = 2, so about one record comes a block
+    writes.push_back(wr(16'h4000, 32'hFFFF_FFFF));
+    for (int p = 0; p < 4; p++)
+      writes.push_back(wr(16'(p << 12) | 16'h0102, 32'h1));
+    send_raw(writes);
+    for (int g = 0; g < 32; g++) begin
+      writes.delete();
+      seed_writes(writes, g, 1 + (g * 7) % 32, 16, index_for_offset(g % 16), index_for_offset(g % 16), 1'b0);
+      send_raw(writes);
+    end
+    fork
+      rate_traffic();
+    join_none
+
+    for (int k = 0; k < 4; k++) begin
+      rate_phase = k;
+      adc_d_period = periods[k][0];
+      adc_t_period = periods[k][1];
+      wait_block(phase_end[k]);
+      note($sformatf("adc_rates phase %0d (%s): largest holdback %0d words direct, %0d translated", k, names[k],
+                     rate_hold_max[k][0], rate_hold_max[k][1]));
+    end
+    note($sformatf("adc_rates: %0d blocks followed, %0d packets compared (%0d built before their block's sum or slip), %0d slips up, %0d down, count difference %0d to %0d",
+                   rate_blocks, rate_packets, rate_behind, rate_slips_up, rate_slips_down, rate_diff_low, rate_diff_high));
+
+    // The phases must reach the holdback they are set up for, and slips must go both ways.
+    if (rate_packets < 60)
+      fail($sformatf("only %0d packets compared in the adc_rates part", rate_packets));
+    if (rate_hold_max[0][0] < 3 || rate_hold_max[1][1] < 2)
+      fail($sformatf("holdback of %0d direct and %0d translated words, 3 and 2 expected at the slip limit",
+                     rate_hold_max[0][0], rate_hold_max[1][1]));
+    if (rate_slips_up < 20 || rate_slips_down < 20)
+      fail($sformatf("only %0d slips up and %0d down", rate_slips_up, rate_slips_down));
+    adc_d_period = 0.0;
+    adc_t_period = 0.0;
+  endtask
+
+  // SCAN CONFIGURATION: TRANSLATED CAPTURE RESET ALONE
+  // In this configuration a capture reset must leave the capture's pointers alone. A capture that
+  // lost them would take a wrong freed count, stop writing and hold back the blocks several hundred
+  // cycles after the reset, when the rounds above have already ended. That shows for a reset from
+  // about 3200 to 4700 cycles after the release, once the buffer has wrapped, and outside a band of
+  // some 60 cycles before each block start (a sweep of the write cycle on the release RTL). Two more
+  // rounds repeat the first round's stimulus. The first takes every packet start until two packets
+  // have started 1200 cycles or more after cycle 4190. The second writes SOFT_RESET = 0x2 at that
+  // cycle. The direct stream still paces the blocks, so each packet must start at the same cycle.
+  localparam int SCAN_ALONE_WRITE = 4190;
+  localparam int SCAN_ALONE_FOLLOW = 1200;
+  bit           scan_alone = 1'b0;
+  int           scan_alone_seen = 0;
+  longint       scan_alone_starts[$];
+
+  // scan_packet counts a packet at its frame's fall, while scan_start still holds its first byte.
+  always @(posedge clk_core) begin
+    if (scan_alone && scan_packets != scan_alone_seen) begin
+      scan_alone_starts.push_back(scan_start);
+      scan_alone_seen = scan_packets;
+    end
+  end
+
+  task automatic scan_alone_run();
+    write_t writes[$];
+    longint reference[$];
+    int     followed;
+    int     timeout;
+    // The first round's schedule belongs to the rounds above; emptied, it judges no packet here.
+    scan_reference.delete();
+    for (int round = 0; round < 2; round++) begin
+      scan_alone = 1'b0;
+      scan_pin_reset();
+      scan_alone_starts.delete();
+      scan_alone_seen = 0;
+      scan_alone = 1'b1;
+      writes.delete();
+      writes.push_back(wr(16'h4000, 32'h1111_1111));
+      scan_send(writes);
+      for (int g = 0; g < 32; g += 4) begin
+        writes.delete();
+        seed_writes(writes, g, 1 + g, 2, index_for_offset(g % 16), index_for_offset(g % 16), 1'b0);
+        scan_send(writes);
+      end
+
+      while (cycles_since_release < SCAN_ALONE_WRITE)
+        @(posedge clk_core);
+      if (round == 1) begin
+        writes.delete();
+        writes.push_back(wr(16'h4001, 32'h2));
+        scan_send(writes);
+      end
+
+      timeout = 40000;
+      while (timeout > 0) begin
+        followed = 0;
+        foreach (scan_alone_starts[i])
+          if (scan_alone_starts[i] >= SCAN_ALONE_WRITE + SCAN_ALONE_FOLLOW)
+            followed++;
+        if (round == 0 ? (followed >= 2) : (scan_alone_starts.size() >= reference.size()))
+          break;
+        @(posedge clk_core);
+        timeout--;
+      end
+      if (timeout == 0 && round == 0)
+        fail($sformatf("scan configuration: %0d packets, %0d of them from cycle %0d on", scan_alone_starts.size(),
+                       followed, SCAN_ALONE_WRITE + SCAN_ALONE_FOLLOW));
+      if (timeout == 0 && round == 1)
+        fail($sformatf("scan configuration: %0d packets after a translated capture reset, %0d without it",
+                       scan_alone_starts.size(), reference.size()));
+      if (round == 0) begin
+        reference = scan_alone_starts;
+      end else begin
+        foreach (reference[i])
+          if (i < scan_alone_starts.size() && scan_alone_starts[i] != reference[i])
+            fail($sformatf("scan configuration: packet %0d starts at cycle %0d with a translated capture reset, %0d without",
+                           i, scan_alone_starts[i], reference[i]));
+      end
+    end
+    scan_alone = 1'b0;
+    scan_pin_reset();
+    note($sformatf("scan configuration: %0d packets compared with a translated capture reset, the last %0d cycles later",
+                   reference.size(), reference.size() > 0 ? reference[reference.size() - 1] - SCAN_ALONE_WRITE : 0));
+  endtask
+
   // RUN SELECTION
   initial begin
     clear_image();
@@ -2014,16 +2503,18 @@ module ddt_tb;
       sets[g].delete();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    case_dir = {"tests/cases/", test_name};
+    // release 1.1's cases stand beside its patched sources
+    case_dir = {"build/eco/src/tests/cases/", test_name};
     // The track case runs both ADCs 0.26% fast, so that block starts drift against the core clock
     // and the gaps between blocks change in length; its records must not change.
     if (test_name == "track")
       adc_period = 39.0;
     if (test_name == "workload" || test_name == "track" || test_name == "strong" || test_name == "idle" ||
-        test_name == "reseed") begin
+        test_name == "reseed" || test_name == "frequency") begin
       run_case();
     end else if (test_name == "scan_config") begin
       scan_config_run();
+      scan_alone_run();
     end else begin
       adc_phase = 20.332;
       time_sum_window();
@@ -2032,6 +2523,10 @@ module ddt_tb;
         "reset_soft": reset_soft_run();
         "reset_beat": reset_beat_run();
         "adc_clocks": adc_clock_run();
+        "adc_rates":  begin
+          watchdog_ns = 1.0e6;
+          adc_rate_run();
+        end
         "config":     config_run();
         "turn":       begin
           watchdog_ns = 1.0e6;
