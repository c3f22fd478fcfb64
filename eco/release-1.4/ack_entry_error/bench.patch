diff -ru a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -8,7 +8,7 @@
 BENCH_RUNS := test=workload test=latency test=burst test=review test=review_flow test=review_flow,verilator+seed+35 \
               test=core_reset test=axi test=random,seed=1 test=random,seed=2 test=eviction test=model \
               test=review2_upgrade test=review2_own_pair test=review2_install_race test=review2_waiter_move \
-              test=review2_core_reset test=review2_clear_reset test=review_flow,seed=319
+              test=review2_core_reset test=review2_clear_reset test=review_flow,seed=319 test=ack_entry
 
 BENCH_PACKAGES := rtl/soapstone_pkg.sv $(filter-out rtl/soapstone_pkg.sv,$(wildcard rtl/*_pkg.sv))
 BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(wildcard rtl/*.sv))
diff -ru a/tb/ha_directed_tests.sv b/tb/ha_directed_tests.sv
--- a/tb/ha_directed_tests.sv
+++ b/tb/ha_directed_tests.sv
@@ -1,4 +1,5 @@
-// Directed runs for the own-pair snoops, the completion count rule and the resets of one domain.
+// Directed runs for the own-pair snoops, the completion count rule, the resets of one domain and acknowledges past
+// the tracker.
 class ha_directed_tests extends ha_tests;
 
   function new(virtual ha_bench_if bus, ha_env env, real period_ns);
@@ -1167,6 +1168,113 @@
     expect_errors("after events that followed that CLEAR");
   endtask
 
+  // ACKNOWLEDGES FOR ENTRIES PAST THE TRACKER
+  // Each flit copies the newest snoop but names entry 28 to 31, as a corrupted route field would. The scoreboard never
+  // sees these flits, so the counter checks expect ACKS and GRANT_ACKS to leave them out. Old-epoch ones go through
+  // the stale queue, so that STALE_ACKS counts them.
+  logic [31:0] expected_log = 0;
+
+  task past_tracker(string name, logic [1:0] opcode, int first_entry, int count, bit stale, int code);
+    logic [95:0] snoop;
+    logic [63:0] flit;
+    int start;
+    int sent_before;
+    int waited;
+
+    // A snoop that has just left, for a line other than the logged one
+    start = env.snoop_flits.size();
+    waited = 0;
+    while (waited < 2000 && (env.snoop_flits.size() == start || env.snoop_flits[$][27:2] == expected_log[27:2])) begin
+      cycles(1);
+      waited++;
+    end
+    if (env.snoop_flits.size() == start)
+      conclude($sformatf("%s: no snoop left in %0d cycles of traffic", name, waited));
+    snoop = env.snoop_flits[$];
+
+    sent_before = env.injected_sent + env.stale_sent;
+    for (int entry = first_entry; entry < first_entry + count; entry++) begin
+      flit = acknowledge_flit(snoop, opcode);
+      flit[51:47] = 5'(entry);
+      flit[52] = flit[52] ^ stale;
+      if (opcode == SRSP_GRANT_ACK)
+        flit[44:7] = '0;
+      if (stale) begin
+        env.stale.push_back(flit);
+        env.release_stale(1, 0);
+      end
+      else
+        env.inject_response(flit);
+      if (code > 0) begin
+        if (!expected_log[31])
+          expected_log = {1'b1, 3'(code), flit[27:0]};
+        errors_counted++;
+      end
+    end
+    waited = 0;
+    while (env.injected_sent + env.stale_sent < sent_before + count && waited < 1000) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited == 1000)
+      conclude($sformatf("%s: the flits were not sent in %0d cycles", name, waited));
+
+    cycles(16);
+    reg_expect(REG_ERROR_LOG, expected_log, $sformatf("ERROR_LOG after %s (flit %h)", name, flit));
+    reg_expect(REG_ERROR_COUNT, errors_counted, {"ERROR_COUNT after ", name});
+  endtask
+
+  task past_tracker_clear(string when);
+    env.traffic_on = 0;
+    settle(8000);
+    check_counters(when);
+    clear_counters();
+    errors_counted = 0;
+    expected_log = 0;
+    expect_errors("after CLEAR");
+  endtask
+
+  task ack_entry_case();
+    env.traffic.sets_per_bank = 12;
+    env.traffic.lines_per_set = 10;
+    env.traffic.set_stride = 17;
+    env.traffic.tag_base = 28000;
+    env.traffic.unique_percent = 40;
+    env.traffic.offer_percent = 70;
+    env.traffic.core_limit = 4;
+    env.traffic.upgrades = 1;
+    channels_random(0);
+    env.log_snoops = 1;
+    clear_counters();
+
+    // Plain acknowledges first, then one of each other kind
+    env.traffic_on = 1;
+    cycles(400);
+    past_tracker("an acknowledge to entry 28", SRSP_ACK, 28, 1, 0, 5);
+    past_tracker("acknowledges to entries 28 to 31", SRSP_ACK, 28, 4, 0, 5);
+    past_tracker("a response with opcode 2 to entry 30", 2, 30, 1, 0, 2);
+    past_tracker("a response with opcode 3 to entry 31", 3, 31, 1, 0, 2);
+    past_tracker("a GrantAck to entry 29", SRSP_GRANT_ACK, 29, 1, 0, 3);
+    past_tracker("an old acknowledge to entry 28", SRSP_ACK, 28, 1, 1, 0);
+    past_tracker_clear("after acknowledges past the tracker");
+
+    // Old acknowledges log nothing, then a reserved opcode comes first
+    env.traffic_on = 1;
+    cycles(200);
+    past_tracker("old acknowledges to entries 29 to 31", SRSP_ACK, 29, 3, 1, 0);
+    past_tracker("a response with opcode 3 to entry 29", 3, 29, 1, 0, 2);
+    past_tracker("an acknowledge to entry 31", SRSP_ACK, 31, 1, 0, 5);
+    past_tracker_clear("after a reserved opcode past the tracker");
+
+    // A GrantAck comes first
+    env.traffic_on = 1;
+    cycles(200);
+    past_tracker("a GrantAck to entry 30", SRSP_GRANT_ACK, 30, 1, 0, 3);
+    past_tracker("an acknowledge to entry 29", SRSP_ACK, 29, 1, 0, 5);
+    past_tracker_clear("after a GrantAck past the tracker");
+    check_retry_list_empty();
+  endtask
+
   // RUNS
   task start_run(longint limit);
     cycle_limit = limit;
@@ -1203,6 +1311,15 @@
         start_run(80000);
         clear_reset_case();
       end
+      "ack_entry": begin
+        start_run(60000);
+        ack_entry_case();
+      end
+      // Sign-off's list of runs is full, so the register run goes on to the acknowledges past the tracker
+      "axi": begin
+        test_axi();
+        ack_entry_case();
+      end
       "review2": begin
         start_run(400000);
         own_pair_case();
diff -ru a/tb/ha_tests.sv b/tb/ha_tests.sv
--- a/tb/ha_tests.sv
+++ b/tb/ha_tests.sv
@@ -949,7 +949,7 @@
     bit ok;
     logic [11:0] unmapped[$];
 
-    reg_expect(REG_ID, 32'h5348_4102, "ID");
+    reg_expect(REG_ID, 32'h5348_4103, "ID");
     reg_expect(REG_CONFIG, 32'h0010_041C, "CONFIG");
     reg_expect(REG_CTRL, 32'h0000_0001, "CTRL");
     reg_expect(REG_CLEAR, 32'h0, "CLEAR");
@@ -963,7 +963,7 @@
     reg_write(REG_CONFIG, 32'h0, 4'hF, 1);
     reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 2);
     reg_write(REG_REQUESTS, 32'h1234_5678, 4'hF, 0);
-    reg_expect(REG_ID, 32'h5348_4102, "ID after a write");
+    reg_expect(REG_ID, 32'h5348_4103, "ID after a write");
     reg_expect(REG_CONFIG, 32'h0010_041C, "CONFIG after a write");
     reg_expect(REG_REQUESTS, 32'h0, "REQUESTS after a write");
 
