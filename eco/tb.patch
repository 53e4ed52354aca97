--- a/tb/evreux_csirx_tb.sv
+++ b/tb/evreux_csirx_tb.sv
@@ -2571,8 +2571,9 @@
       @(posedge core_clk);
     finish_checks(4'hF);
     core_wait(4);
-    if (irq !== 1'b1)
-      fail("irq low with error flags set and enabled after the AXI reset");
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS with only ECC corrected set after the AXI reset");
+    if (irq !== 1'b0)
+      fail("irq high with only ECC corrected set and enabled after the AXI reset");
     reg_write(REG_IRQ_ENABLE, 32'h00);
 
     // Both resets together, each at its minimum length, in mid-traffic
@@ -2857,8 +2858,9 @@
     reg_write(port_base(0) + ERROR_FLAGS, 32'hFFFF_FFFF, 4'b0000);
     reg_expect(port_base(0) + ERROR_FLAGS, 32'h0000_0001, 32'hFFFF_FFFF, "ERROR_FLAGS after a write without strobes");
     core_wait(6);
-    if (irq !== 1'b1)
-      fail("irq low with an error flag still set");
+    reg_expect(REG_IRQ_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "IRQ_STATUS with only ECC corrected left");
+    if (irq !== 1'b0)
+      fail("irq high with only ECC corrected left");
     reg_write(port_base(0) + ERROR_FLAGS, 32'h0000_0001, 4'b0100);
     reg_expect(port_base(0) + ERROR_FLAGS, 32'h0, 32'hFFFF_FFFF, "ERROR_FLAGS after clearing bit 0");
     core_wait(6);
@@ -2892,6 +2894,113 @@
     readers_hold = 0;
   endtask
 
+  // ERROR INTERRUPT
+  bit irq_quiet = 0;                   // irq must stay low while set
+  int irq_quiet_edges = 0;             // axi_clk edges at which it was not
+
+  always @(posedge axi_clk)
+    if (irq_quiet && irq !== 1'b0)
+      irq_quiet_edges++;
+
+  task automatic wait_irq(logic level, int cycles, string what);
+    int waited;
+    waited = 0;
+    while (irq !== level && waited < cycles) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (irq !== level)
+      fail($sformatf("%s: irq %b after %0d core cycles, expected %b", what, irq, cycles, level));
+  endtask
+
+  // One error flag of port P on top of ECC corrected: IRQ_STATUS bit 4 + P and irq follow it.
+  task automatic error_irq_flag(int p, int kind, int fault, int arg, int flag);
+    string what;
+    what = $sformatf("port %0d, ERROR_FLAGS bit %0d with bit 0", p, flag);
+    plan_clear(p);
+    plan_add(p, kind, 0, fault, arg, SKEW_RANDOM, 10);
+    run_plans(4'(1 << p));
+    core_wait(40);
+    if (irq !== 1'b1)
+      fail($sformatf("%s: irq low", what));
+    reg_expect(port_base(p) + ERROR_FLAGS, 32'h1 | (32'h1 << flag), 32'hFFFF_FFFF, what);
+    reg_expect(REG_IRQ_STATUS, 32'h1 << (4 + p), 32'hFFFF_FFFF, what);
+
+    what = $sformatf("port %0d, ERROR_FLAGS bit %0d cleared and bit 0 kept", p, flag);
+    reg_write(port_base(p) + ERROR_FLAGS, 32'h1 << flag);
+    wait_irq(1'b0, 6, what);
+    reg_expect(port_base(p) + ERROR_FLAGS, 32'h1, 32'hFFFF_FFFF, what);
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic test_error_irq();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit ok;
+    start_lanes(byte_nominal, 100.0);
+    core_wait(20);
+    go_deaf();
+    core_reset_pulse(4);
+    wake_up();
+    reg_write(REG_IRQ_ENABLE, 32'hFF);
+
+    for (int p = 0; p < 4; p++) begin
+      // ECC corrected alone
+      irq_quiet_edges = 0;
+      irq_quiet = 1;
+      plan_clear(p);
+      plan_add(p, ITEM_HEADER, 0, FAULT_NONE, quiet_corrected_case(), SKEW_RANDOM, 10);
+      run_plans(4'(1 << p));
+      core_wait(40);
+      reg_expect(port_base(p) + ERROR_FLAGS, 32'h1, 32'hFFFF_FFFF, $sformatf("port %0d ERROR_FLAGS after a corrected header", p));
+      reg_expect(port_base(p) + ECC_CORRECTED, 32'h1, 32'hFFFF_FFFF, $sformatf("port %0d ECC_CORRECTED after a corrected header", p));
+      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS with ECC corrected set on port %0d", p));
+      irq_quiet = 0;
+      if (irq_quiet_edges != 0)
+        fail($sformatf("port %0d: irq high at %0d axi_clk edges with only ECC corrected set", p, irq_quiet_edges));
+
+      // Header error (bit 1), then CRC error (bit 2)
+      error_irq_flag(p, ITEM_SHORT, FAULT_ECC2, 5 + 256 * 17, FLAG_HEADER);
+      error_irq_flag(p, ITEM_LONG, FAULT_CRC, 16, FLAG_CRC);
+      expect_flags[p] = 12'h001;
+      check_port_counts(p);
+    end
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS with ECC corrected set on every port");
+    if (irq !== 1'b0)
+      fail("irq high with ECC corrected set on every port");
+
+    // AXI reset with a CRC error of port 3 pending: every register is kept
+    plan_clear(3);
+    plan_add(3, ITEM_LONG, 0, FAULT_CRC, 16, SKEW_RANDOM, 10);
+    run_plans(4'h8);
+    core_wait(40);
+    reg_expect(REG_IRQ_STATUS, 32'h80, 32'hFFFF_FFFF, "IRQ_STATUS before the AXI reset");
+    axi_reset_pulse(4);
+    axi_acquire();
+    axi_read_raw(REG_IRQ_STATUS, data, response, ok);
+    axi_release();
+    if (!ok || response !== 2'b00 || data !== 32'h80)
+      fail($sformatf("IRQ_STATUS read right after the AXI reset: ok %b, response %b, data %h", ok, response, data));
+    wait_irq(1'b1, 8, "irq after the AXI reset, port 3 CRC error enabled");
+    reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'hFFFF_FFFF, "IRQ_ENABLE across the AXI reset");
+    for (int p = 0; p < 4; p++)
+      reg_expect(port_base(p) + ERROR_FLAGS, p == 3 ? 32'h5 : 32'h1, 32'hFFFF_FFFF,
+                 $sformatf("port %0d ERROR_FLAGS across the AXI reset", p));
+
+    // Core reset with those flags set
+    go_deaf();
+    core_reset_pulse(4);
+    axi_acquire();
+    axi_read_raw(REG_IRQ_STATUS, data, response, ok);
+    axi_release();
+    if (!ok || response !== 2'b00 || data !== 32'h0)
+      fail($sformatf("IRQ_STATUS read right after the core reset: ok %b, response %b, data %h", ok, response, data));
+    if (irq !== 1'b0)
+      fail("irq high after the core reset");
+    check_reset_values("after the core reset with error flags set");
+    wake_up();
+  endtask
+
   // MAIN
   initial begin
     int unsigned seed;
@@ -2932,8 +3041,12 @@
       "slow_lanes": test_slow_lanes();
       "numbering": test_numbering();
       "late_reader": test_late_reader();
+      "error_irq": test_error_irq();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    // +error_irq appends the error interrupt checks to another run, where the runs are capped at 12.
+    if (test_name != "error_irq" && $test$plusargs("error_irq"))
+      test_error_irq();
     core_wait(10);
     if (errors == 0)
       $display("BENCH PASS");
