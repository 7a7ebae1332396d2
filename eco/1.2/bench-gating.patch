--- a/tb/ddt_tb.sv
+++ b/tb/ddt_tb.sv
@@ -71,6 +71,7 @@
   longint  cycles_since_release = 0;
   bit      judge = 1'b0;                            // outputs are judged only after a reset has acted
   bit      case_mode = 1'b0;
+  bit      gating_check = 1'b0;                     // the gating part judges its own records
   bit      bit_exact = 1'b0;
   bit      direct_power_due = 1'b0;                 // records must carry a direct prompt power
   realtime watchdog_ns = 1.0e6;
@@ -1119,6 +1120,8 @@
 
     if (rate_case) begin
       rate_packet(r);
+    end else if (gating_check) begin
+      gating_records.push_back(r);
     end else if (case_mode) begin
       check_expected(r);
     end else begin
@@ -1844,6 +1847,9 @@
 
     // Measurement turn, after a pin reset.
     turn_run();
+
+    // Stopped engines and loads beside running slots, each after a pin reset.
+    gating_run();
   endtask
 
   // Local slots 0 and 5 seeded alike in every partition, so that their records come in bursts of
@@ -1867,6 +1873,306 @@
         expect_record(groups[i], set_end(groups[i], j), 24);
   endtask
 
+  // GATING PART OF THE CONFIG RUN
+  // Its seeds and SLOT_ENABLE writes go out as plain packets, kept out of the bench's image, and
+  // its records are collected in gating_records and judged at the end of each half; later ones
+  // are left alone. Every record still passes the packet and status checks.
+  record_t gating_records[$];
+
+  task automatic send_plain(ref write_t writes[$]);
+    byte unsigned bytes[$];
+    build_config(writes, bytes);
+    send_bytes(bytes);
+  endtask
+
+  task automatic plain_enable(logic [31:0] mask);
+    write_t writes[$];
+    writes.push_back(wr(16'h4000, mask));
+    send_plain(writes);
+  endtask
+
+  function automatic logic [31:0] gating_state(int chip);
+    return {2'b00, 10'h3FF, 10'h3FF, 10'(chip)};
+  endfunction
+
+  // Slot 0 of every engine at FAST_RATE ends a lag interval every 16 blocks. SLOT_ENABLE only
+  // gates clocks (interface note, Top registers: a slot works when its PRN seed is not 0 and
+  // its engine's clock runs), so once every slot of an engine is disabled its clock stops
+  // between blocks: the slot makes no record and its code stands still, and set again it goes
+  // on from where it stopped, so its interval ends move by the blocks that it missed. Engine 0
+  // of every partition stops for 40 blocks, then engine 1 for 40, each moving its interval ends
+  // by 8 blocks within the 16; a gate left open shows as records during the stop and ends that
+  // did not move.
+  localparam int GATE_INTERVAL = 16;
+  localparam int GATE_STOP = 24;                    // engine e stops at GATE_STOP + e * GATE_NEXT
+  localparam int GATE_NEXT = 48;                    // so that no interval ends near a stop or a restart
+  localparam int GATE_BLOCKS = 40;
+  localparam int GATE_AFTER = 56;                   // blocks watched after engine 1 goes on
+  localparam int GATE_SETTLE = 2;                   // the write's block, and the gate changing between blocks
+
+  task automatic engine_stop_part();
+    write_t writes[$];
+    logic [31:0] both;
+    int blocks [4][2][$];
+    int first;
+    int running;
+    int late;
+    int shift;
+    int stop_at;
+    int go_at;
+    int engine;
+    string list;
+    pin_reset(20.0, 4);
+    gating_check = 1'b1;
+    gating_records.delete();
+    both = 32'h0;
+    for (int p = 0; p < 4; p++)
+      for (int e = 0; e < 2; e++) begin
+        both[8 * p + 4 * e] = 1'b1;
+        writes.delete();
+        writes.push_back(wr(seed_addr(8 * p + 4 * e, 0), 32'(2 * p + e + 1)));
+        writes.push_back(wr(seed_addr(8 * p + 4 * e, 3), FAST_RATE));
+        writes.push_back(wr(seed_addr(8 * p + 4 * e, 5), gating_state(0)));
+        writes.push_back(wr(seed_addr(8 * p + 4 * e, 9), gating_state(0)));
+        writes.push_back(wr(seed_addr(8 * p + 4 * e, 11), 32'd0));
+        writes.push_back(wr(seed_addr(8 * p + 4 * e, 12), 32'd1));
+        send_plain(writes);
+      end
+    plain_enable(both);
+    wait_block(GATE_STOP);
+    plain_enable(both & 32'hFEFE_FEFE);
+    wait_block(GATE_STOP + GATE_BLOCKS);
+    plain_enable(both);
+    wait_block(GATE_STOP + GATE_NEXT);
+    plain_enable(both & 32'hEFEF_EFEF);
+    wait_block(GATE_STOP + GATE_NEXT + GATE_BLOCKS);
+    plain_enable(both);
+    wait_block(GATE_STOP + GATE_NEXT + GATE_BLOCKS + GATE_AFTER);
+    wait_cycles(3000);
+
+    foreach (gating_records[i]) begin
+      record_t r;
+      int b;
+      r = gating_records[i];
+      b = int'(r.beat[0][53:30]);
+      engine = r.slot / 4;
+      if (r.slot % 4 != 0 || int'(r.beat[0][59:54]) != 2 * r.part + engine + 1)
+        fail($sformatf("engine stop: record from partition %0d slot %0d with PRN %0d, which no seed set", r.part,
+                       r.slot, r.beat[0][59:54]));
+      else if (r.beat[0][63] != (blocks[r.part][engine].size() == 0))
+        fail($sformatf("engine stop: partition %0d engine %0d record of block %0d has the first flag at %0b",
+                       r.part, engine, b, r.beat[0][63]));
+      else
+        blocks[r.part][engine].push_back(b);
+    end
+    for (int p = 0; p < 4; p++)
+      for (int e = 0; e < 2; e++) begin
+        stop_at = GATE_STOP + e * GATE_NEXT;
+        go_at = stop_at + GATE_BLOCKS;
+        list = "";
+        foreach (blocks[p][e][i])
+          list = $sformatf("%s %0d", list, blocks[p][e][i]);
+        note($sformatf("engine stop: partition %0d engine %0d stopped in blocks %0d to %0d, records of blocks%s", p, e,
+                       stop_at + 1, go_at, list));
+        if (blocks[p][e].size() == 0 || blocks[p][e][0] >= GATE_STOP) begin
+          fail($sformatf("engine stop: partition %0d engine %0d has no record before block %0d", p, e, GATE_STOP));
+          continue;
+        end
+        first = blocks[p][e][0];
+        running = 0;
+        late = 0;
+        foreach (blocks[p][e][i]) begin
+          int b;
+          b = blocks[p][e][i];
+          if (b <= stop_at + GATE_SETTLE) begin
+            running++;
+            if ((b - first) % GATE_INTERVAL != 0)
+              fail($sformatf("engine stop: partition %0d engine %0d record of block %0d is not a whole number of intervals after block %0d",
+                             p, e, b, first));
+          end else if (b <= go_at + GATE_SETTLE) begin
+            fail($sformatf("engine stop: partition %0d engine %0d record of block %0d while every slot of the engine is disabled (blocks %0d to %0d)",
+                           p, e, b, stop_at + 1, go_at));
+          end else begin
+            late++;
+            shift = (b - first) % GATE_INTERVAL;
+            if (shift < GATE_BLOCKS % GATE_INTERVAL - GATE_SETTLE || shift > GATE_BLOCKS % GATE_INTERVAL + GATE_SETTLE)
+              fail($sformatf("engine stop: partition %0d engine %0d record of block %0d is %0d blocks off the intervals before the stop, expected %0d +- %0d",
+                             p, e, b, shift, GATE_BLOCKS % GATE_INTERVAL, GATE_SETTLE));
+          end
+        end
+        if (running < (stop_at - first) / GATE_INTERVAL)
+          fail($sformatf("engine stop: partition %0d engine %0d made only %0d records before its stop", p, e, running));
+        if (late < 2)
+          fail($sformatf("engine stop: partition %0d engine %0d made %0d records after SLOT_ENABLE was set again", p, e,
+                         late));
+      end
+  endtask
+
+  // Every partition gets the same sets, so its records must equal partition 0's beat for beat.
+  // Slots 0 and 2 of each engine run from block LB_RUN at FAST_RATE, their direct and lag
+  // intervals ending every 16 blocks (engine 1 half a period later, so that no record is
+  // dropped). Slot 1 of each engine is committed in block LB_COMMIT for block LB_LOAD at a
+  // quarter chip a sample, its translated code 8 chips before the epoch and its direct code a
+  // whole period from it, so its first lag interval ends in the pass that loads and no direct
+  // interval ends in the part. That first record must carry the first flag and zero direct
+  // powers (units note, Windows: the prompt and noise powers of a loaded slot read as 0 until
+  // written), while the engine's slot 0 has shown direct powers, and the COMMIT must not restart
+  // slot 0. With loops off every record carries the rates of its set (specification,
+  // Translated path). After the loads, partition 0 takes seed writes to slot 1 and partition 1
+  // to its idle slot 7, in full packets and never committed, which must change no record.
+  localparam int LB_RUN = 16;
+  localparam int LB_HALF = 8;
+  localparam int LB_COMMIT = 30;
+  localparam int LB_LOAD = 44;
+  localparam int LB_FLOOD = 46;
+  localparam int LB_END = 96;
+
+  function automatic logic [31:0] lb_dca(int slot);
+    return 32'h0123_4000 + 32'(slot) * 32'h0011_0100;
+  endfunction
+
+  function automatic logic [31:0] lb_tca(int slot);
+    return 32'h0000_2345 - 32'(slot) * 32'h0000_0210;
+  endfunction
+
+  function automatic void lb_set(ref write_t writes[$], input int g, input int prn, input logic [31:0] rate,
+                                 input int dchip, input int tchip, input int start);
+    writes.push_back(wr(seed_addr(g, 0), 32'(prn)));
+    writes.push_back(wr(seed_addr(g, 1), lb_dca(g % 8)));
+    writes.push_back(wr(seed_addr(g, 3), rate));
+    writes.push_back(wr(seed_addr(g, 5), gating_state(dchip)));
+    writes.push_back(wr(seed_addr(g, 6), lb_tca(g % 8)));
+    writes.push_back(wr(seed_addr(g, 9), gating_state(tchip)));
+    writes.push_back(wr(seed_addr(g, 11), 32'(start)));
+    writes.push_back(wr(seed_addr(g, 12), 32'd1));
+  endfunction
+
+  function automatic string lb_text(record_t r);
+    return $sformatf("%016x %016x %016x %016x %016x", r.beat[0], r.beat[1], r.beat[2], r.beat[3], r.beat[4]);
+  endfunction
+
+  task automatic load_beside_part();
+    write_t writes[$];
+    logic [31:0] mask;
+    int flood;
+    record_t own [4][$];
+    int running [4][8];
+    bit powers_seen [4][2];
+    bit loaded_seen [4][2];
+    int engine;
+    int differing;
+    pin_reset(20.0, 4);
+    gating_check = 1'b1;
+    gating_records.delete();
+    mask = 32'h0;
+    for (int p = 0; p < 4; p++)
+      for (int e = 0; e < 2; e++)
+        for (int s = 0; s < 3; s++)
+          mask[8 * p + 4 * e + s] = 1'b1;
+    plain_enable(mask);
+    for (int p = 0; p < 4; p++)
+      for (int e = 0; e < 2; e++)
+        for (int s = 0; s < 4; s += 2) begin
+          writes.delete();
+          lb_set(writes, 8 * p + 4 * e + s, 4 * e + s + 1, FAST_RATE, 1015 - 512 * e, 1015 - 512 * e, LB_RUN);
+          send_plain(writes);
+        end
+    if (block_estimate() >= LB_RUN - 1)
+      fail($sformatf("load beside: bench schedule, the running sets were written by block %0d for block %0d",
+                     block_estimate(), LB_RUN));
+    wait_block(LB_COMMIT);
+    for (int p = 0; p < 4; p++)
+      for (int e = 0; e < 2; e++) begin
+        writes.delete();
+        lb_set(writes, 8 * p + 4 * e + 1, 4 * e + 2, 32'h4000_0000, 0, 1015, LB_LOAD);
+        send_plain(writes);
+      end
+    if (block_estimate() >= LB_LOAD - 2)
+      fail($sformatf("load beside: bench schedule, the new sets were written by block %0d for block %0d",
+                     block_estimate(), LB_LOAD));
+    wait_block(LB_FLOOD);
+    flood = 0;
+    while (block_estimate() < LB_END) begin
+      writes.delete();
+      for (int i = 0; i < 8; i++) begin
+        writes.push_back(wr(seed_addr((flood / 8 % 2 == 0) ? 1 : 15, flood % 11), 32'h5A5A_0000 + 32'(flood)));
+        flood++;
+      end
+      send_plain(writes);
+    end
+    wait_cycles(3000);
+
+    foreach (gating_records[i]) begin
+      record_t r;
+      int b;
+      logic [31:0] dca;
+      r = gating_records[i];
+      b = int'(r.beat[0][53:30]);
+      engine = r.slot / 4;
+      own[r.part].push_back(r);
+      if (int'(r.beat[0][59:54]) != r.slot + 1)
+        fail($sformatf("load beside: partition %0d slot %0d record of block %0d has PRN %0d, expected %0d", r.part,
+                       r.slot, b, r.beat[0][59:54], r.slot + 1));
+      dca = lb_dca(r.slot);
+      if (r.beat[2] != {dca, dca + lb_tca(r.slot)})
+        fail($sformatf("load beside: partition %0d slot %0d record of block %0d has rates %h, expected %h", r.part,
+                       r.slot, b, r.beat[2], {dca, dca + lb_tca(r.slot)}));
+      if (r.slot % 4 == 0 || r.slot % 4 == 2) begin
+        if (r.beat[0][63] != (running[r.part][r.slot] == 0))
+          fail($sformatf("load beside: partition %0d slot %0d record of block %0d has the first flag at %0b", r.part,
+                         r.slot, b, r.beat[0][63]));
+        if (b < LB_RUN || (b - LB_RUN - LB_HALF * engine) % GATE_INTERVAL != 0)
+          fail($sformatf("load beside: partition %0d slot %0d record of block %0d is not a whole number of intervals after block %0d",
+                         r.part, r.slot, b, LB_RUN + LB_HALF * engine));
+        if (r.slot % 4 == 0 && b < LB_LOAD && (r.beat[3][15:0] != 0 || r.beat[4][31:0] != 0))
+          powers_seen[r.part][engine] = 1'b1;
+        running[r.part][r.slot]++;
+      end else if (r.slot % 4 == 3) begin
+        fail($sformatf("load beside: record from partition %0d slot %0d, which has no set", r.part, r.slot));
+      end else if (!loaded_seen[r.part][engine]) begin
+        loaded_seen[r.part][engine] = 1'b1;
+        if (!r.beat[0][63] || b != LB_LOAD || r.beat[3][15:0] != 0 || r.beat[4][31:0] != 0)
+          fail($sformatf("load beside: partition %0d slot %0d first record names block %0d with the first flag %0b, direct noise power %0d and prompt power %0d, expected block %0d, 1, 0 and 0",
+                         r.part, r.slot, b, r.beat[0][63], r.beat[3][15:0], r.beat[4][31:0], LB_LOAD));
+      end else begin
+        fail($sformatf("load beside: partition %0d slot %0d second record, of block %0d, before its next interval end",
+                       r.part, r.slot, b));
+      end
+    end
+    for (int p = 0; p < 4; p++)
+      for (int e = 0; e < 2; e++) begin
+        for (int s = 0; s < 4; s += 2)
+          if (running[p][4 * e + s] < (LB_END - LB_RUN) / GATE_INTERVAL - 1)
+            fail($sformatf("load beside: partition %0d slot %0d made only %0d records", p, 4 * e + s,
+                           running[p][4 * e + s]));
+        if (!powers_seen[p][e])
+          fail($sformatf("load beside: partition %0d slot %0d shows no direct powers before block %0d", p, 4 * e,
+                         LB_LOAD));
+        if (!loaded_seen[p][e])
+          fail($sformatf("load beside: partition %0d slot %0d made no record", p, 4 * e + 1));
+      end
+    for (int p = 1; p < 4; p++) begin
+      differing = 0;
+      if (own[p].size() != own[0].size())
+        fail($sformatf("load beside: partition %0d sent %0d records, partition 0 %0d", p, own[p].size(),
+                       own[0].size()));
+      for (int i = 0; i < own[p].size() && i < own[0].size(); i++)
+        if (lb_text(own[p][i]) != lb_text(own[0][i])) begin
+          differing++;
+          if (differing <= 2)
+            fail($sformatf("load beside: record %0d of partition %0d differs from partition 0's:\n  %s\n  %s", i, p,
+                           lb_text(own[p][i]), lb_text(own[0][i])));
+        end
+    end
+    note($sformatf("load beside: %0d records, %0d writes never committed", gating_records.size(), flood));
+  endtask
+
+  task automatic gating_run();
+    turn_check = 1'b0;
+    engine_stop_part();
+    load_beside_part();
+  endtask
+
   // Lag and direct intervals of nine code periods (L = 9) in one slot of every engine. The direct
   // epochs come two blocks ahead of the translated ones, so each record follows a direct interval.
   task automatic loop_length_run();
@@ -2532,6 +2838,10 @@
           watchdog_ns = 1.0e6;
           turn_run();
         end
+        "gating":     begin
+          watchdog_ns = 1.5e6;
+          gating_run();
+        end
         "loop_length": loop_length_run();
         default:      fail({"unknown test ", test_name});
       endcase
