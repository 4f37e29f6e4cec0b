--- a/tb/ldpc_tb.sv
+++ b/tb/ldpc_tb.sv
@@ -37,6 +37,7 @@
   localparam logic [31:0] target_mask = 32'h0000_ffff;
   localparam logic [31:0] status_idle = 32'h0000_00f0;
   localparam logic [31:0] status_core_reset = 32'h0000_0003;
+  localparam logic [31:0] status_flag = 32'h0000_0004;
 
   // limits of the specification
   localparam int pass_limit_cycles = 584;
@@ -53,6 +54,8 @@
   localparam int history_depth = 4096;
   localparam int idle_lag_cycles = 48;
   localparam int status_lag_cycles = 16;
+  localparam real flag_lag_ns = 24.0;
+  localparam int flag_offsets = 10;
 
   localparam int shape_normal = 0;
   localparam int shape_short = 1;
@@ -394,6 +397,11 @@
   int sealed_below = 0;
   int latest_from = 32'h7fff_ffff;
 
+  // failure flag model
+  bit flag_model = 1'b0;
+  bit flag_open = 1'b0;
+  realtime failure_times [$];
+
   // stream state
   job_t jobs [$];
   bit sender_busy = 1'b0;
@@ -472,6 +480,9 @@
     statistic_failures = '0;
     statistic_framing = '0;
     statistic_passes = '0;
+    flag_model = 1'b0;
+    flag_open = 1'b0;
+    failure_times.delete();
   endfunction
 
   function automatic void apply_write(input logic [15:0] address, input logic [31:0] data);
@@ -482,6 +493,35 @@
     change_setting();
   endfunction
 
+  // A failed codeword reaches the flag a few reg_clk cycles after its cd_last, so a STATUS read
+  // taken within flag_lag_ns of one may find the flag either way. When such a read finds it set,
+  // the model cannot tell whether the read cleared it and accepts either value at the next read.
+  function automatic void settle_flag(input realtime taken);
+    while (failure_times.size() != 0 && taken - failure_times[0] > flag_lag_ns) begin
+      void'(failure_times.pop_front());
+      flag_model = 1'b1;
+      flag_open = 1'b0;
+    end
+  endfunction
+
+  // STATUS[2] against the model, returned cleared for the callers, which judge the other fields
+  function automatic logic [31:0] judge_flag(input logic [31:0] status, input realtime taken);
+    bit crossing;
+    settle_flag(taken);
+    crossing = failure_times.size() != 0 && failure_times[0] < taken;
+    if ($isunknown(status[2]) || (!flag_open && (flag_model ? status[2] !== 1'b1 : !crossing && status[2] !== 1'b0)))
+      report($sformatf("STATUS reads %h, with bit 2 expected %b", status, flag_model));
+    if (crossing && status[2] === 1'b1) begin
+      while (failure_times.size() != 0 && failure_times[0] < taken)
+        void'(failure_times.pop_front());
+      flag_open = 1'b1;
+    end else begin
+      flag_open = 1'b0;
+    end
+    flag_model = 1'b0;
+    return status & ~status_flag;
+  endfunction
+
   // read data stream
   task automatic send(input job_t job);
     int length;
@@ -594,6 +634,8 @@
       statistic_failures = statistic_failures + cd_fail;
       statistic_framing = statistic_framing + (cd_passes == 4'd0);
       statistic_passes = statistic_passes + cd_passes;
+      if (cd_fail === 1'b1)
+        failure_times.push_back($realtime + skew);
     end
   endfunction
 
@@ -730,6 +772,11 @@
   // register port driver
   bit csr_busy = 1'b0;
 
+  // edge that took the request acknowledged at this sample
+  function automatic realtime taken_time();
+    return $realtime + skew - 2 * reg_half;
+  endfunction
+
   task automatic access(input bit now, input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
     int waited;
     bit acknowledged;
@@ -749,6 +796,8 @@
     end while (csr_ack !== 1'b1 && waited < 4000);
     result = csr_rdata;
     acknowledged = csr_ack === 1'b1;
+    if (acknowledged && !write && address[15:2] == address_status[15:2])
+      result = judge_flag(result, taken_time());
     @(reg_drive);
     csr_req = 1'b0;
     csr_busy = 1'b0;
@@ -798,6 +847,8 @@
         report($sformatf("chained register request to address %h not acknowledged", addresses[k]));
       else if (writes[k])
         apply_write(addresses[k], values[k]);
+      else if (addresses[k][15:2] == address_status[15:2])
+        results[k] = judge_flag(results[k], taken_time());
       @(reg_drive);
     end
     csr_req = 1'b0;
@@ -942,6 +993,7 @@
   // shows st_idle from up to status_lag_cycles before its acknowledge.
   task automatic watch_idle();
     longint taken;
+    logic [31:0] status;
     csr_busy = 1'b1;
     @(reg_drive);
     csr_req = 1'b1;
@@ -952,12 +1004,13 @@
       @(reg_sample);
       if (csr_ack !== 1'b1)
         continue;
-      if (csr_rdata[0] !== 1'b0 || csr_rdata[3:2] !== 2'b00 || csr_rdata[31:8] !== '0)
+      status = judge_flag(csr_rdata, taken_time());
+      if (status[0] !== 1'b0 || status[3:2] !== 2'b00 || status[31:8] !== '0)
         report($sformatf("STATUS reads %h while codewords are decoded", csr_rdata));
       for (int k = 0; k < expected.size(); k++) begin
         taken = last_in_cycle[expected[k].serial % history_depth];
         if (expected[k].engine >= 0 && core_cycle - status_lag_cycles - taken >= idle_lag_cycles && core_cycle - taken <= 2 * input_beats
-            && csr_rdata[4 + expected[k].engine] !== 1'b0)
+            && status[4 + expected[k].engine] !== 1'b0)
           report($sformatf("STATUS reads %h, with engine %0d idle %0d cycles after it was sent codeword %0d", csr_rdata, expected[k].engine, core_cycle - taken, expected[k].serial));
       end
     end
@@ -966,6 +1019,77 @@
     csr_busy = 1'b0;
   endtask
 
+  // failure flag
+  function automatic void check_model_flag(input bit value);
+    settle_flag($realtime);
+    if (flag_open || failure_times.size() != 0 || flag_model != value)
+      report($sformatf("bench fault: the failure flag model is not settled at %b", value));
+  endfunction
+
+  task automatic expect_flag(input bit value);
+    logic [31:0] status;
+    check_model_flag(value);
+    read_register(address_status, status);
+  endtask
+
+  task automatic hold_last_beat();
+    cd_hold = 1'b0;
+    do
+      @(posedge core_clk);
+    while (cd_beat != output_beats - 1);
+    cd_hold = 1'b1;
+  endtask
+
+  // STATUS read at every second reg_clk edge from now, csr_req held
+  task automatic poll_status(input int cycles, output int seen);
+    logic [31:0] status;
+    csr_busy = 1'b1;
+    csr_req = 1'b1;
+    csr_we = 1'b0;
+    csr_addr = address_status;
+    csr_wdata = '0;
+    seen = 0;
+    repeat (cycles) begin
+      @(reg_sample);
+      if (csr_ack !== 1'b1)
+        continue;
+      if (csr_rdata[2] === 1'b1)
+        seen++;
+      status = judge_flag(csr_rdata, taken_time());
+      if (status !== status_idle)
+        report($sformatf("STATUS reads %h while idle engines deliver a framing error", csr_rdata));
+    end
+    @(reg_drive);
+    csr_req = 1'b0;
+    csr_busy = 1'b0;
+  endtask
+
+  // failures counted at and between the edges of reads
+  // Each offset moves the last cd_ beat of a framing error one core_clk cycle later against reads
+  // taken at every second reg_clk edge. The offsets span more than two reg_clk cycles, so some
+  // failures are counted at the edge of a read, whose next read must then show the flag.
+  task automatic flag_edges();
+    int seen;
+    cd_stall_percent = 0;
+    for (int offset = 0; offset < flag_offsets; offset++) begin
+      queue_shape(set_workload, offset, shape_short, 1, 0);
+      hold_last_beat();
+      expect_flag(1'b0);
+      @(reg_drive);
+      fork
+        poll_status(16, seen);
+        begin
+          repeat (offset + 1)
+            @(posedge core_clk);
+          cd_hold = 1'b0;
+        end
+      join
+      if (seen != 1)
+        report($sformatf("%0d STATUS reads show the failure flag for one framing error delivered %0d cycles into the reads", seen, offset + 2));
+    end
+    expect_flag(1'b0);
+  endtask
+
   // first request after register reset
   task automatic check_first_access(input longint release_cycle);
     if (reg_rst_n !== 1'b1 || last_ack_cycle <= release_cycle)
@@ -1245,6 +1369,61 @@
     check_quiet();
     if (statistic_framing != 9)
       report($sformatf("%0d framing errors delivered, expected 9", statistic_framing));
+
+    // failure flag, nothing failed since the last read
+    rd_gap_percent = 0;
+    expect_flag(1'b0);
+
+    // set by a framing error, kept through reads of other registers, cleared by a read of STATUS
+    queue_shape(set_workload, 0, shape_short, 1, 0);
+    wait_done();
+    wait_cycles(guard_cycles);
+    read_expect(address_id, identity);
+    check_statistics();
+    expect_flag(1'b1);
+    expect_flag(1'b0);
+
+    // set by a failed codeword
+    write_register(address_config, 32'h0000_0071);
+    queue_codeword(set_workload, 1, 0);
+    wait_done();
+    wait_cycles(guard_cycles);
+    expect_flag(1'b1);
+    expect_flag(1'b0);
+
+    // left clear by a corrected codeword
+    write_register(address_config, config_default);
+    queue_codeword(set_workload, 2, 0);
+    wait_done();
+    wait_cycles(guard_cycles);
+    expect_flag(1'b0);
+
+    // several failures between two reads
+    write_register(address_config, 32'h0000_0071);
+    queue_shape(set_workload, 3, shape_long, 580, 0);
+    queue_codeword(set_workload, 4, 0);
+    queue_shape(set_workload, 5, shape_short, 200, 0);
+    queue_codeword(set_workload, 6, 0);
+    wait_done();
+    wait_cycles(guard_cycles);
+    expect_flag(1'b1);
+    expect_flag(1'b0);
+    check_statistics();
+
+    // writes to STATUS ignored
+    write_register(address_status, 32'hffff_ffff);
+    expect_flag(1'b0);
+    queue_shape(set_workload, 7, shape_short, 1, 0);
+    wait_done();
+    wait_cycles(guard_cycles);
+    write_register(address_status, 32'h0000_0000);
+    write_register(address_status, 32'hffff_ffff);
+    expect_flag(1'b1);
+    expect_flag(1'b0);
+
+    flag_edges();
+    write_register(address_config, config_default);
+    check_quiet();
   endtask
 
   task automatic test_config();
@@ -1451,6 +1630,39 @@
     expect_offer();
     check_quiet();
 
+    // flag set in mid-traffic, kept through a core reset
+    rd_gap_percent = 5;
+    write_register(address_config, 32'h0000_0071);
+    delivered = delivered_count;
+    for (int n = 0; n < 8; n++)
+      queue_codeword(set_workload, n, 0);
+    wait_delivered(delivered + 2);
+    core_reset_begin(1'b1);
+    check_model_flag(1'b1);
+    prepare_offer();
+    wait_cycles(40);
+    core_reset_end();
+    expect_offer();
+    check_status_any(1'b1);
+    expect_flag(1'b0);
+
+    // flag read and cleared during a core reset
+    delivered = delivered_count;
+    for (int n = 0; n < 6; n++)
+      queue_codeword(set_workload, n + 8, 0);
+    wait_delivered(delivered + 2);
+    core_reset_begin(1'b1);
+    wait_cycles(60);
+    check_model_flag(1'b1);
+    check_status_in_reset();
+    check_status_in_reset();
+    prepare_offer();
+    core_reset_end();
+    expect_offer();
+    check_status_any(1'b1);
+    write_register(address_config, config_default);
+    check_quiet();
+
     // core released before register domain
     queue_codeword(set_workload, 25, 0);
     queue_codeword(set_workload, 26, 0);
@@ -1590,6 +1802,45 @@
     register_reset_settle();
     check_quiet();
 
+    // flag set in mid-traffic, cleared by a register reset
+    rd_gap_percent = 5;
+    write_register(address_config, 32'h0000_0071);
+    delivered = delivered_count;
+    for (int n = 0; n < 12; n++)
+      queue_codeword(set_workload, n, 0);
+    wait_delivered(delivered + 2);
+    settle_flag($realtime);
+    if (!flag_model && failure_times.size() == 0)
+      report("bench fault: no failure counted before the register reset");
+    register_reset_begin(1'b1);
+    fork
+      begin
+        repeat (grace_edges + 2)
+          @(reg_drive);
+        access(1'b1, 1'b0, address_status, 32'h0, data);
+        if (data[1] !== 1'b1 || data[0] !== 1'b0 || data[31:8] !== '0 || data[3:2] !== '0)
+          report($sformatf("STATUS reads %h in the first cycle after the register reset", data));
+        check_first_access(release_cycle);
+      end
+      begin
+        // failures delivered in the reset are not counted and leave the flag clear
+        wait_cycles(guard_cycles);
+        cd_guard = 1'b0;
+        delivered = delivered_count;
+        wait_cycles(1200);
+        if (delivered_count == delivered)
+          report("bench fault: no codeword delivered during the register reset");
+        cd_guard = 1'b1;
+        wait_cycles(guard_cycles);
+        prepare_offer();
+        register_reset_end();
+        release_cycle = reg_cycle;
+        expect_offer();
+      end
+    join
+    register_reset_settle();
+    check_quiet();
+
     // reset while a result crosses
     for (int offset = 0; offset <= 5; offset += 5) begin
       delivered = delivered_count;
@@ -1648,10 +1899,10 @@
       "reuse": limit = 60;
       "phases": limit = 70;
       "backpressure": limit = 80;
-      "framing": limit = 30;
+      "framing": limit = 60;
       "config": limit = 45;
-      "core_reset": limit = 90;
-      "reg_reset": limit = 75;
+      "core_reset": limit = 110;
+      "reg_reset": limit = 90;
       default: limit = 10;
     endcase
     void'($value$plusargs("watchdog_us=%d", limit));
